Run route_14: release 1.1, one clean make signoff
=================================================

``make signoff`` at commit ``bf8f1e2``, in a checkout of main whose build
folder began empty, with no restart. The flow is that of route_13
(``core_clk``'s tree in SLVT with ICGx5 gates, and the ECO route's drive
buffers), and the commit adds only tests, records and documents to it.
8 threads, 12 for detailed routing and the ECO route.

.. image:: route_14.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of
``10_eco_route``.

Repeatability
-------------

The run repeats route_12 and route_13 exactly. ``1_synth.v`` and every
database up to ``7_repair.odb`` have route_12's SHA-256. From global
route on, the files differ from route_12's by 12 bytes in 100 MB, but the
logs are the same line for line, and a dump of every instance (master,
location, orientation) and every net of ``8_repair.odb`` is identical. The
ECO stages made the same choices as route_13::

   ECO after, extracted: setup WNS -3.8 ps on 1 endpoints TNS -0.004 ns, hold WNS -4.8 ps on 23 endpoints TNS -0.041 ns, slew violations 1
   ECO route: 52 hold buffers and 3 drive buffers, 110 nets touched, 54 wires destroyed
   eco_route: attempt 1: [INFO DRT-0199]   Number of violations = 0.

``10_eco_route.odb`` and ``final.odb`` then have route_13's SHA-256, so the
picture is route_13's as well.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Synthesis, flavours, scan, floorplan, grid
     - 173, 24, 16, 11, 4
     - as route_12
   * - Global and detailed placement, trees
     - 681, 47, 49
     - as route_12
   * - Shift repair, functional repair
     - 416, 1,533
     - ``core_clk`` +8.6 ps at SS on the placement estimate
   * - Global route with its repair and the incremental route
     - 2,461
     - 0 overflow, 979,384 um
   * - Detailed route
     - 2,565
     - 0 violations, 809,179 um, 1,078,920 vias, router peak 18.1 GB
   * - ECO extraction, flavour ECO
     - 63, 184
     - 83 swaps; setup -3.8 ps on one endpoint, one pin over its slew limit
   * - ECO route
     - 1,622
     - 52 hold and 3 drive buffers, 0 violations at the first attempt, router peak 20.6 GB
   * - Final, GDS, views
     - 68, 20, 530
     - Liberty at SS, TT and FF, each in a session of its own

Sign-off
--------

``scripts/release_checks.sh`` ran ``signoff run --record`` beside the own
reports, in the checkout at ``bf8f1e2``, where the lock is compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        21 of 21 items passed, 179 s
   PASS  crossings    15 of 15 items passed, 263 s
   PASS  electrical   13 of 13 items passed, 427 s
   PASS  slack        42 of 42 items passed, 437 s
   PASS  gatesim      24 of 24 items passed, 1652 s
   PASS  mutants      2 of 2 items passed, 2145 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` byte for byte as route_13's
sign-off had written it, so the file did not change.

- Setup: +0.5 ps at SS (``u_tracker.side_low[0]`` to
  ``u_checker.slot_pair[3]``), +192.4 ps at TT, +248.1 ps at FF.
- Hold: +3.0 ps at FF in both modes (a scan link in the log FIFO), +7.8 ps
  at TT, +15.0 ps at SS.
- Electrical: 0 pins over a limit; worst slew 0.318 ns at SS (limit 0.32).
- clocks, sdc, crossings (15 of 15), constrained, exceptions, drc, lvs,
  routing, placement, grid, macros, equiv, rtl, goals: pass.
- Function: bench 21 of 21 (receive latency 7 cycles, 31.875 bytes a
  cycle), coverage 99.55% of lines and 98.97% of branches, mutants 27 of
  30 and 20 of 20 in control (survivors 0, 25 and 29).
- Power 100.3 mW at TT on the workload (clock network 10.5 mW); static drop
  1.30% on VDD (9.08 mV) and 1.11% on VSS (7.77 mV), against 1.5%.
- 85,222 placed cells, 14,187 um2 of cells, 809,126 um of wire.

Own reports
-----------

::

   === clock_report passed in 450 s
   === cell_report passed in 20 s
   === gray_report passed in 222 s
   === scan_shift passed in 332 s
   === reset_four_state passed in 27 s
   === reset_four_state_netlist passed in 72 s
   === signoff passed in 2414 s
   release checks: failed: none
   7 passed, 0 failed

- Clock report PASS at SS and FF and in shift mode: ``core_clk`` 78.4 ps
  and 344.9 ps at SS (memory pins 318.9 ps), 62.4 ps and 250.0 ps at FF;
  every ``rx_clkN`` at most 19.4 ps and 246.2 ps; ``hclk`` 283.9 ps at
  most at SS; ``scan_clk`` 416.3 ps at most in shift mode at SS.
- Cell report PASS: SLVT 16.3% of 85,222 cells; 1,982 clock cells, none
  RVT, each in its tree's flavour.
- Gray report PASS, 10 of 10: SS worst 139.3 ps, widest spread 37.7 ps;
  FF worst 74.6 ps.
- Scan shift PASS through 24 of 24 chains (1,006 cycles); four-state reset
  PASS on the RTL and on the routed netlist.

At the release commit
---------------------

``make signoff`` ran again on this build at ``3b3c0d9``, which adds to
``bf8f1e2`` the directed checker tests, their pending rows and this
record. Make found every stage to GDS up to date, since their inputs had
not changed, and redid the views, sign-off and the own reports::

   === signoff passed in 2519 s
   release checks: failed: none
   7 passed, 0 failed
   SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure above came out the same, and ``runs/signoff.csv`` again did
not change. The commit tagged ``v1.1`` differs from ``3b3c0d9`` only in
this record and the README.

What was not run
----------------

The tests that came after ``bf8f1e2`` (the directed checker tests
``make test-record-state`` and ``make test-receive-latency``) are outside
sign-off and were run on their own. The receive latency test fails, as
listed in ``signoff/pending`` (``receive_latency``). The margins are as
route_13's: setup +0.5 ps at SS, ``core_clk`` skew 1.6 ps and insertion
5.1 ps under their targets at SS.
