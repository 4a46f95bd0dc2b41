Run route_16: release 2.0 with the interface mends, one clean make signoff
==========================================================================

``make signoff`` at commit ``8757bc5``, in a fresh clone of main whose build
folder began empty, with no restart. The commit holds release 2.0's RTL
(route_15 and place_5) and four mends of the RTL, each with a failing test
behind it:

- A MemRd is made only while it leaves a Req credit, so that a device that
  holds reads and their credits until the BIRsp of a snoop on their line no
  longer starves that snoop's BIConflict (the ``credits`` run's held-read
  item: no BIConflict and no BIRsp at CREDIT_INIT Req 1 to 4).
- A BISnp that commits after a core reset, during the clear or
  ``RESPONSE_WAIT``, takes effect, and its BIRsp leaves once the credits are
  loaded (the ``core_reset`` run's item: three BISnps never answered).
- Every message at or behind a flit's second DRS commits with half 1, so a
  failed or lost half 1 drops them with that DRS and the returned copy
  brings them back in slot order (``make
  test-receive-latency-ack-behind-drs-failed``: the BIConflictAck committed
  ahead of the read served before it, and a meta-state error on legal
  traffic).
- The lane slice's two pointer crossing checks arm only once their flag has
  been low since power-up (``make test-lane-late-clock``: the read check
  stopped the simulation at a lane clock that starts after its reset). They
  are simulation code, so this one leaves the netlist as it was.

The flow is route_14's with the port register fence of run place_ports
(``port_flops``), which this is the first run to take through routing.
8 threads, 12 for detailed routing and the ECO route.

.. image:: route_16.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from a DEF of
``10_eco_route.odb``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Synthesis, flavours, scan, floorplan, grid
     - 149, 16, 11, 11, 4
     - 77,913 cells, SLVT 20.2% after mapping
   * - Global and detailed placement, trees
     - 592 (with scan stitching), 44, 45
     - ``core_clk`` -64.5 ps at SS after detailed placement
   * - Shift repair, functional repair
     - 319, 498
     - ``core_clk`` -24.7 ps at SS on the placement estimate (TNS -0.098 ns), ``u_tracker.g_pick[1].took_other`` to a row clock gate
   * - Global route with its repair and the incremental route
     - 2,235
     - 0 overflow, 989,155 um; setup +7.8 ps at SS, hold +4.3 ps at FF
   * - Detailed route
     - 2,055
     - 0 violations, 819,169 um, 1,074,851 vias, router peak 18.1 GB
   * - ECO extraction, flavour ECO
     - 71, 161
     - routed: setup -10.2 ps on 11 endpoints, hold -8.0 ps on 38; 57 swaps, then setup met and hold unchanged
   * - ECO route
     - 996
     - 77 hold buffers and 0 drive buffers, 0 violations at the first attempt, router peak 20.6 GB
   * - Final, GDS, views
     - 68, see below
     - Liberty at SS, TT and FF, each in a session of its own

Functional repair and the global route come out a little better than
place_5's (-28.1 ps and +10.7 ps there), with the same worst path inside the
tracker after repair. The fence holds the 769 cells of ``port_flops``
through every stage::

   Port fence: 769 cells, 769 inside port_flops; 235 registers reach an output pin, 8.5 um mean and 79.3 um largest from cell centre to pin centre (Manhattan)

(``scripts/port_fence_report.tcl`` on ``final.odb``; on ``6_dplace.odb`` it
gives 236 registers, 8.6 um and 79.3 um.) The ports are judged by sign-off's
slack items below.

Sign-off
--------

``scripts/release_checks.sh`` ran ``signoff run --record`` beside the own
reports, in the run's checkout, which has no locked limits beside it, so the
lock was not compared there (the sign-off at the release commit below
compares it)::

   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  bench        21 of 21 items passed, 140 s
   PASS  crossings    15 of 15 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 352 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  slack        42 of 42 items passed, 366 s
   PASS  power        8 of 8 items passed, 507 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 940 s
   PASS  routing      6 of 6 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1246 s
   PASS  rtl          7 of 7 items passed, 1348 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS sousaphone_hex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``parasitics``, ``corners``, ``macros``, ``constrained``, ``clocks``,
``exceptions`` and ``sdc`` passed as well.) ``--record`` wrote
``runs/signoff.csv``.

- Setup: +3.2 ps at SS (``u_tracker.u_table1`` read data to
  ``u_checker.slot_pair[3]``, the pair flag of route_14's worst path), +166.4
  ps at TT, +216.3 ps at FF; shift mode +402.5 ps at SS.
- Hold: +2.9 ps at FF in both modes (``u_unpack.data_beat[21]`` to the
  checker's beat buffer), +8.4 ps at TT, +18.2 ps at SS.
- Outputs: worst setup +75.4 ps at SS (``tx_replay_req`` from
  ``flit_check_reset``), worst hold +44.1 ps at FF (``tx_data[14]``).
- Electrical: 0 pins over a limit; worst slew 0.312 ns at SS (limit 0.32).
- Function: bench 21 of 21 (receive latency 7 cycles in the workload, 8 at
  most over every run, 31.875 bytes a cycle), coverage 99.56% of lines and
  99.0% of branches, mutants 27 of 30 and 20 of 20 in control (survivors 0,
  23 and 29, as on main before the mends).
- Power 100.3 mW at TT on the workload (clock network 10.5 mW); static drop
  1.32% on VDD (9.25 mV) and 1.19% on VSS (8.31 mV), against 1.5%.
- 84,750 placed cells, 14,215 um2 of cells, 819,210 um of wire.

Own reports
-----------

::

   === clock_report passed in 324 s
   === cell_report passed in 9 s
   === gray_report passed in 157 s
   === scan_shift passed in 301 s
   === reset_four_state passed in 14 s
   === reset_four_state_netlist passed in 39 s

- Clock report PASS at SS and FF and in shift mode. ``core_clk``: 67.5 ps
  of skew and 344.2 ps of insertion at SS (memory pins 303.4 to 328.5 ps),
  50.6 ps and 243.2 ps at FF. ``rx_clk0`` to ``rx_clk3``: at most 26.4 ps
  and 237.4 ps at SS, 13.0 ps and 143.3 ps at FF. ``hclk``: 184.4 to
  289.3 ps at SS, 115.3 to 173.4 ps at FF. ``scan_clk`` in shift mode:
  181.1 to 446.6 ps at SS, 106.2 to 286.1 ps at FF.
- Cell report PASS: SLVT 16.5% of 84,750 cells; 1,970 clock cells, none
  RVT, each in its tree's flavour; starting utilization 54.5%.
- Gray report PASS, 10 of 10: SS worst 170.2 ps, widest spread 27.6 ps; FF
  worst 90.9 ps.
- Scan shift PASS through 24 of 24 chains (1,006 cycles); four-state reset
  PASS on the RTL and on the routed netlist.

At the release commit
---------------------

``make signoff`` ran again on this build at ``fbc68fb``, which adds to
``8757bc5`` the testbench items and unit cases of the four mends, the
refreshed unit benches and the documents, in a checkout with the locked
limits beside it. Make found every stage to GDS up to date, since their
inputs had not changed, and redid the views, sign-off and the own reports::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        21 of 21 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1125 s
   === signoff passed in 1172 s
   release checks: failed: none
   7 passed, 0 failed
   SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing, clock, power and size figure came out as above, and
``runs/signoff.csv`` did not change. The bench's new items raise coverage
to 99.69% of lines and 99.14% of branches; mutants stay 27 of 30 with the
same survivors. The commit tagged ``v2.0`` differs from ``fbc68fb`` only in
this record, the runs table, the README, the integration notes, the plan,
``signoff/pending`` and ``runs/signoff.csv``.

What was not run
----------------

``make proof-receive-latency``'s induction was not run again on this RTL,
only its bounded runs, cover and bad input (``signoff/pending``,
``receive_latency_proof``). The CI sequence ran on ``fbc68fb`` (``.ci/run``
on a fresh clone with an empty ``HOME``, 7 of 7 steps in 1,226 s).
