Run route_10: hold buffers placed and routed on the routed block
================================================================

Run route_8's build folder, carried on at ``006573e`` from the new stage
``10_eco_route``: make compared every earlier stage's inputs by content,
found them unchanged and reran none of them, so the database up to the
flavour ECO is route_8's. The new stage, the final database, GDS, views,
the whole sign-off run and the own reports ran in that make
(``make signoff`` in a fresh clone of ``006573e``). This is not a run from
an empty build folder. The recorded sign-off (below) is the same build
judged again from the project's folder at the commit that takes the slack
row out of the pending list.

.. image:: route_10.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of
``10_eco_route`` (routed, before fill).

The hold ECO stage
------------------

``flow/eco_route.tcl``, driven by ``scripts/eco_route.sh``, on the
extraction of route_8's detailed route:

::

   ECO route: 54 endpoints under 3.0 ps of hold at FF in shift.sdc
   ECO route: 54 endpoints under 3.0 ps of hold at FF in func.sdc
   ECO route: 54 endpoints get a HB1xp67_ASAP7_75t_R
   ECO route: 54 buffers, 108 nets touched, 53 wires destroyed
   ECO route: written
   eco_route: attempt 1: [INFO DRT-0199]   Number of violations = 0.

Every old cell was held in place while the buffers were legalized; the
touched nets were routed again inside an incremental global route and by
the detailed router (12 threads, 1,003 s for the stage, five passes from
104 violations in pass 0 down to 0, router peak 20.9 GB, alone on the
machine but for run route_9's views). The router works over the whole die
even for these nets, so its memory is that of a whole-block route.

Sign-off of the same make (``006573e``)
---------------------------------------

``signoff run ... -j 8 --record``, 1,301 s:

::

   SIGNOFF FAIL sousaphone_hex (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack, 42 of 43 items: every setup and hold item passes (setup +0.1 ps at
  SS, hold +3.1 ps at FF in both modes, +7.6 ps at TT, +13.8 ps at SS); the
  one failure is the pending row ``sousaphone_hex:slack``, under which
  nothing failed any more.
- Every other check passes: drc, lvs, routing, equiv, gatesim 24/24, bench
  21/21, coverage 99.55% of lines and 98.97% of branches, mutants 26 of 30
  and 20 of 20 in control, electrical (worst slew 0.314 ns at SS),
  clocks, power 98.8 mW, ir 1.26% VDD (8.84 mV) and 0.98% VSS (6.83 mV).

Own reports:

- clock report at SS FAIL: ``core_clk`` skew 90.8 ps (312.0 to 402.8 ps)
  against 80, insertion 402.8 ps and memory pins 373.7 ps against 350;
  every ``rx_clkN`` passes (at most 18.3 ps and 245.5 ps);
- clock report at FF PASS: ``core_clk`` 67.8 ps and 270.8 ps, memory pins
  246.3 ps; every ``rx_clkN`` passes;
- cell report PASS: SLVT 14.7% of 85,571 cells; 1,982 clock cells, all LVT;
- Gray report PASS, 10 of 10: SS worst 140.0 ps (spread 38.3 ps on the log
  FIFO's read pointer), FF worst 74.9 ps;
- scan shift through every chain of the routed netlist PASS, 24 of 24;
- four-state reset PASS on the RTL and on the routed netlist.

Recorded sign-off
-----------------

At ``528ff02`` (``signoff/pending`` without the slack row), ``make
signoff`` in the project's folder with the build folder of this run: make
reran no stage but the views (which it always rebuilds), then
``signoff run signoff/sousaphone_hex.toml -j 8 --record``, 1,261 s:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 281 s
   SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the row in ``runs/signoff.csv``.

The own reports of the same make (``scripts/release_checks.sh``) read as in
the make of ``006573e`` above: clock report FAIL (at SS only), cell, Gray,
scan shift 24 of 24 and four-state reset on the RTL and the netlist PASS::

   release checks: failed: clock_report

What failed or went unchecked
-----------------------------

- ``core_clk``'s skew (90.8 ps) and insertion (402.8 ps) at SS miss the
  plan's 80 and 350 ps; three attempts are listed in ``signoff/pending``
  (``clock_tree_report``). FF passes.
- The ECO route's memory equals a whole-block detailed route
  (``eco_stage``).
