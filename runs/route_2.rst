Run route_2: a tree for tracker_reset, a denser grid, shorter clock edges, delay cells for hold
===============================================================================================

``make BUILD=... route`` from a clean build folder with the flow and RTL of
commit ``7f189fb``, 8 threads, then fill, GDS, the whole sign-off run and the
own reports. Setup is at SS with OCV derates and hold at FF. Figures before
``9_droute`` come from placement or global-route parasitics, later ones from
extraction with the kit's rules.

.. image:: route_2.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of
``9_droute`` (routed, before fill).

Causes found in run route_1
---------------------------

The whole sign-off run of ``route_1`` missed setup by 320 ps, slew on 685
pins, clock slew on 640 and static drop by 1.28 points. Reading its routed
database gave one cause for each:

- ``tracker_reset`` reached the 256 tracker row gates through a chain of six
  ``BUFx24`` along the rows, each driving 47 to 80 loads, which placement
  repair had built for slew. The last row gate saw it 800 ps after the clock
  at placement and 1,565 ps after it at sign-off. The same chain gave the
  second group of slew misses (net ``net42518``, 0.56 ns at 79 loads).
- ``scan_mode`` ran unbuffered from its north pin to the select pins of all
  six root muxes (0.59 ns), because ``buffer_ports`` leaves out an input under
  case analysis and repair left the constant net alone.
- The static drop sat at the tracker tables, two 6.5 mW memories back to back
  at the centre of the north edge, with one M7 strap pair every 21.6 um and
  M8 and M9 every 24 um. A PSM estimate by hand on the ``route_1`` database,
  with the workload's macro powers and the cells' power spread evenly, read
  3.24% against sign-off's 3.28%. The same estimate read 1.46% with M7 at
  5.4 um and M8 at 12 um, and 0.79% with M8 at 8 um, M9 at 12 um and M5
  straps every 1.08 um over the tracker and meta memories. The last grid is
  the one built now; M7 carries 1% of the signal wire, so its straps cost
  little.
- The clock pins over 60 ps hung on clock gates that drove up to 32 flops
  directly (the event counters, 115 ps), on lane gates lifted onto the root
  mux's output (``AO22x2``, 141 ps), on taps that fed eight gates spread over
  80 um (185 ps), and on the leaves of small gated trees. Gates now get a
  subtree above 12 sinks (was 32), a lifted gate stops below the root mux,
  and a tap feeds four gates. At TT on ``7_cts`` (placement estimate) the
  register clock pins over 60 ps went from 443 (worst 147.3 ps) to 189 (worst
  126.7 ps), and ``core_clk`` skew at SS from 140.8 to 110.4 ps. The tree
  builder's sink clustering limits (30 um, 12 sinks) changed nothing (191).

The fixes, in order of the stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Effect where it was measured
   * - Grid
     - M7 straps every 5.4 um, M8 every 8 um, M9 every 12 um, M5 every 1.08 um
       over the tracker and meta memories
     - drop estimate 3.24% to 0.79% on the ``route_1`` database
   * - Global placement
     - a fanout limit of 48 for repair only; ``scan_mode`` buffered beside
       each root mux and at its pin, and out of case analysis for
       ``repair_design``
     - tracker row gates -10.7 to +88.8 ps before setup repair (on
       ``6_dplace``); ``scan_mode`` pins 0.59 ns to 15 ps
   * - Trees
     - subtrees above 12 sinks, four gates a tap, no gate on a root mux
     - as in the list above
   * - Hold repair, every session
     - ``HB1xp67`` to ``HB4xp67`` allowed
     - shift session 14,607 to 8,734 hold buffers, at +3.4 ps

The RTL changed once since ``route_1``: the reset synchronizers clear
asynchronously (``d4c3ddc``), for the gate-level ``power_up`` run from all
ones. The commit message gives the bench, mutant and coverage figures.

An earlier try of the new repair order
--------------------------------------

Before these fixes, the flow of ``1bcbd7d`` (shift repair first, then the
functional repair) ran from the ``route_1`` trees: shift hold -85.2 ps after
its repair (480 s), functional setup -49.3 ps and TNS -0.36 ns after
``7_repair`` (1,577 s). Its global-route repair started at -136.7 ps and
stood at -57.5 ps (TNS -6.8 ns) after 1,020 iterations, when the run was
stopped to free the cores for this one.

Placement to repair
-------------------

.. list-table:: ``core_clk`` at SS, placement estimate
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Notes
   * - Global placement, after repair
     - -45.9
     -
     - 4,513 buffers in 1,060 nets by ``repair_design``; 7 ``scan_mode``
       buffers
   * - Detailed placement
     - -55.0
     -
     - 81,604 cells, 53.1%, 24 chains
   * - Shift repair (``7_hold``, 253 s)
     -
     -
     - 8,434 hold misses, 8,734 hold buffers, shift hold +3.4 ps
   * - Functional repair (``7_repair``, 1,085 s)
     - -45.9
     - -0.73
     - 96 hold buffers, functional hold +5.0 ps; 87,697 cells without taps
       (route_1 before global route: about 95,000)

Global route
------------

The route before the repair ended with no overflow after 10 extra
iterations. On its parasitics the functional repair's -45.9 ps read
-319.9 ps, with a TNS of -55.4 ns, on the generator's transmit data
(``u_generator.data_left[0]`` to ``u_generator.tx_data[37]``): the placement
estimate is far lighter than the routed wires of this long outline, as in run
``route_1``.

.. list-table:: ``core_clk``, global-route estimate (stage ``8_groute``, 3,032 s)
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - Routed, before repair
     - -319.9
     - -55.4
     - -75.1 (``hclk``), -62.3 (``core_clk``)
   * - After ``repair_design`` (320 buffers on 163 nets), setup repair (101
       buffers, 843 cells resized, 734 of them to another flavour) and hold
       repair (837 hold buffers)
     - -95.0, on ``u_tracker.pick_index``
     - -2.4 (endpoints), 49 endpoints left
     -
   * - Routed again from scratch after legalization
     - -195.6, ``log_fifo_reset`` to ``u_checker.stage_record[57]``
     - -50.5
     - -45.9

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              891527        378791           42.49%             0 /  0 /  0
   M3             1181740        376209           31.84%             0 /  0 /  0
   M4              925948        279300           30.16%             0 /  0 /  0
   M5             1034777        118321           11.43%             0 /  0 /  0
   M6              788648        258291           32.75%             0 /  0 /  0
   M7              698246         10580            1.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 994342 um

The repair's gains did not survive the second route. The likely cause, which
this run did not check, is that the resizer timed the nets that it changed on
placement estimates, because the session held no incremental route, so it
stopped at -95 ps on figures lighter than the route that followed. A trial of the same stage with ``global_route
-start_incremental`` around the repair, on this run's ``7_repair`` with the
non-default rules taken off (226 nets) and 6 threads beside the detailed
route, reached -81.0 ps in its setup repair; ``global_route
-end_incremental`` then stopped on GRT-0116 ("Global routing finished with
congestion"), because the incremental route does not accept congestion.
Detailed routing went on from the stage above. A repair that sees routed
parasitics throughout is the next change: either the incremental route with
congestion allowed, or the routed-database ECO.

Detailed route
--------------

``9_droute`` on the route above, 8 threads, M2 to M7, 4,896 s with pin
access. Passes 0 and 1 shared the cores with the six-thread trial above.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Wall time
     - Peak memory
   * - 0
     - 34,805
     - 24 min 35 s
     - 34.3 GB
   * - 1
     - 5,370
     - 27 min 32 s
     - 36.7 GB
   * - 2
     - 4,313
     - 16 min 34 s
     - 36.8 GB
   * - 3
     - 150
     - 8 min 2 s
     -
   * - 4
     - 0
     - 45 s
     -

The route ended with no violation, 819,769 um of wire and 1,044,184 vias.

Hand-off from the routed database, no ECO
-----------------------------------------

The ECO stage was not run: its detailed route needs about 37 GB and over half
an hour, which did not fit before the records were due. ``flow/final.tcl``
with ``FINAL_INPUT=9_droute.odb`` (fill and extraction, 48 s) and
``flow/gds.sh`` (12 s) made the hand-off that the sign-off run and the own
reports read.

Own reports on the hand-off
---------------------------

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - Clock, SS (extracted)
     - FAIL: ``core_clk`` skew 145.0 ps (323.2 to 468.2), insertion 468.2 ps,
       memory pins 426.8 ps (their skew, 72.5 ps, now passes); every
       ``rx_clkN`` passes, at most 53.5 ps and 195.5 ps (route_1: 167.2 ps
       and 480.4 ps for ``core_clk``)
   * - Clock, FF (extracted)
     - FAIL: ``core_clk`` skew 121.1 ps (192.3 to 313.4); insertion passes
   * - Gray pointers, SS and FF (extracted)
     - PASS: 10 of 10 buses; SS worst 118.7 ps (``log_write_gray``), widest
       spread 15.5 ps; FF worst 60.1 ps
   * - Cells, floorplan
     - PASS: starting utilization 54.0%, SLVT 15.7%
   * - Cells, routed
     - SLVT 15.4% of 89,577 cells passes; ``clock_cell_vt`` FAILS: 3 of
       2,480 clock cells are RVT (``input17167``, ``load_slew43092``,
       ``wire43091``), which the ECO's swap would make LVT
   * - Scan shift, routed netlist
     - PASS: 24 of 24 chains, 218 s
   * - Four-state reset, RTL
     - PASS, 10 s

Whole sign-off run
------------------

``signoff run signoff/sousaphone_hex.toml -j 6`` (signoff 1.6d), both modes,
on ``final.odb``, ``final.gds`` and ``1_synth.v`` of this run, from the
project's checkout with the lock beside it, 1,520 s:

::

   SIGNOFF FAIL sousaphone_hex (not signed off): 23 passed; failed: gatesim, ir;
   open: slack, clocks, electrical, record

Both failures are pending rows that no longer fail: ``synth/test=power_up``
passes from every fill after the reset-synchronizer change, and the drop is
within the limit. The rows are removed, and ``--only gatesim,ir`` on the same
hand-off then passed both (gatesim 24 of 24 items, 283 s; ir 2 of 2, 546 s),
so every remaining miss is a pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, equiv, crossings, lvs,
       coverage, parasitics, corners, bench, constrained, exceptions, sdc,
       routing, macros, power, rtl, drc, mutants, goals
     - PASS; power 101.3 mW on the workload (macros 63.4 mW); mutants 26 of
       30 (86.7%), control 20 of 20; coverage 99.5% of lines and 98.9% of
       branches; 89,577 placed cells
   * - ir
     - 1.16% on VDD (8.1 mV) and 1.02% on VSS, fed over the 36 M9 pin shapes
       of each rail (route_1: 3.28% and 2.86%)
   * - gatesim
     - 24 of 25 items; the 25th is the stale pending row
   * - slack (34 of 42)
     - setup func SS -188.8 ps, ``log_fifo_reset`` to
       ``u_checker.stage_record[55]``, 1,436 of 34,807 endpoints, -81.3 ns;
       TT +73.7 ps, FF +149.1 ps; output ``tx_replay_seq[6]`` -4.9 ps; hold
       -27.7 ps at SS, -40.8 ps at FF in both modes (124 and 129 endpoints),
       on scan inputs
   * - electrical (7 of 13)
     - slew over 0.32 ns: 937 pins at SS (worst ``fanout39993/A``, 0.48 ns, a
       buffer of the placement fanout repair), 61 at TT, 59 at FF
   * - clocks (23 of 25)
     - clock slew at TT, 348 of 16,738 clock pins over 60 ps (route_1: 640),
       worst 236.6 ps at ``u_ahb_regs.config_word[2]``
   * - record
     - no row in ``runs/signoff.csv``; due once the block passes

Figures: die 436.860 x 110.970 um (48,478 um2), core 434.700 x 108.810 um,
76,351 synthesized cells, cell area 14,526 um2, 57.6% utilization, 819,769 um
of wire.

What failed or went unchecked
-----------------------------

- The ECO stage did not run, so setup, hold, slew and the three RVT clock
  cells stand as routed.
- The setup and slew misses come after a global-route repair that timed its
  own changes without routes (see above); this was reasoned from the figures
  and not traced net by net.
- The four-state reset simulation ran on the RTL only; on the netlist
  ``tx_valid`` still reads unknown (``signoff/pending``).
- The remaining clock-slew misses were not traced in this run.

Stage wall times
----------------

8 threads: synthesis 94 s and the flavour pass 12 s, scan replacement 8 s,
floorplan 9 s, grid 2 s, global placement 391 s, stitching 3 s, detailed
placement 23 s, trees 90 s, shift repair 253 s, functional repair 1,085 s,
global route with its repair 3,032 s, detailed route 4,896 s, final 48 s, GDS
12 s; the whole sign-off run 1,520 s at ``-j 6``.
