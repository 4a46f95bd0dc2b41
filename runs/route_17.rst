Run route_17: the alignment mend from synthesis, the launch clock ECO, and an eighth tree level
==============================================================================================

``make signoff`` in a fresh clone whose build folder began empty, first at
commit ``bbbfc91`` and then, after its ECO route stopped, at ``6b07f57`` on
the same build. ``bbbfc91`` holds release 2.0's design with one mend of the
RTL: the deskew starts the alignment as soon as every lane shows a flit
start, from the second cycle after a flush, where it used to wait for the
hold after the flush (``EB_DEPTH`` + 6 cycles). Lanes that had restarted on
a SKP ordered set early in the hold kept filling until it ended, the write
side, which sees the reads three cycles late, took a nearly full buffer as
full once the reads began, and the block flushed again, counted a
realignment and asked for a replay of a flit that it had already taken.
The bench's new alignment items fail on the RTL before the mend (``make
bench-align-hold-bad``) and pass on it. ``6b07f57`` changes only the ECO
route stage. Every stage before it had the same inputs at both commits, so
make kept them. 8 threads, 12 for detailed routing and the ECO route.

This run is not the hand-off: its tree put ``core_clk``'s insertion over
the 350 ps target (see *Own reports*). Run route_18 takes the same
database from detailed placement with the tree mended.

.. image:: route_17.png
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
     - 131, 15, 13, 11, 3
     - 77,712 cells, SLVT 20.5% after mapping
   * - Global and detailed placement, trees
     - 449, 4 (scan stitching), 34, 33
     - ``core_clk`` -50.6 ps at SS after detailed placement; ``u_core``
       tree of 7 levels and the root (6 in route_16)
   * - Shift repair, functional repair
     - 238, 588
     - ``core_clk`` -27.7 ps at SS on the placement estimate (TNS -0.348
       ns), ``u_tracker.g_pick[0].took_other`` to a row clock gate
   * - Global route with its repair and the incremental route
     - 2,113
     - 0 overflow, 1,013,767 um; setup -4.7 ps at SS, hold +5.0 ps at FF
   * - Detailed route
     - 1,904
     - 0 violations, 838,593 um, 1,106,709 vias, router peak 18.4 GB
   * - ECO extraction, flavour ECO
     - 60, 143
     - routed: setup -43.2 ps on 149 endpoints (TNS -1.538 ns), hold -4.8
       ps on 4; 309 swaps, then setup -36.2 ps on 23 endpoints, every one
       launched by ``u_tracker.g_pick[1].took_other``
   * - ECO route at ``bbbfc91``
     - stopped
     - ``invalid command name "NULL"`` in the drive buffer search, on a
       driver with brackets in its name
   * - ECO route at ``6b07f57``
     - 1,687
     - 4 launch registers moved, 30 delay cells and 1 drive buffer; two
       retries for scan-enable pins without an access point (DRT-1231),
       then 0 violations, router peak 21.3 GB
   * - Final, GDS, views
     - 60, 14, 407
     - Liberty at SS, TT and FF, each in a session of its own

The worst routed paths all started at one register whose leaf buffer had
the latest clock of its neighbourhood: 351.1 ps at SS, against 316 to 322
ps for the leaves within 20 um. Its own inputs had 275 ps of setup to
spare. The flavour ECO had no faster cell left on those paths. ``6b07f57``
therefore gives the ECO route stage a launch clock step. It moves each
register that launches a setup miss to the ungated leaf of its tree within
30 um whose clock covers the miss with 10 ps to spare, as far as its input
slack allows with 30 ps kept, and it makes such a scan flop one flavour
faster. It also gives each hold miss the smallest of HB1xp67 to HB4xp67
that covers it, and it takes the drive buffer's driver from its timing cell.
The step's log::

   ECO route: launch u_tracker.g_pick[1].took_other$_SDFF_PP0_ at -36.2 ps: clknet_u_core_leaf_235 to clknet_u_core_leaf_250 (34.8 ps earlier, room 245.3 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: launch u_tracker.last_macro$_SDFFE_PP1P_ at -11.8 ps: clknet_u_core_leaf_235 to clknet_u_core_leaf_242 (28.5 ps earlier, room 219.3 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: launch u_checker.meta_update[1]$_SDFF_PP0_ at -7.2 ps: clknet_u_core_leaf_93 to clknet_u_core_leaf_121 (21.8 ps earlier, room 66.0 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: launch u_tracker.g_pick[0].took_other$_SDFF_PP0_ at -5.4 ps: clknet_u_core_leaf_244 to clknet_u_core_leaf_258 (6.9 ps earlier, room 235.7 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: after the moves, setup at SS: 0 endpoints fail, worst 0.0 ps (the moved clock nets on estimates)
   ECO route: after the moves, hold at FF: 6 endpoints fail, worst -16.5 ps (the moved clock nets on estimates)
   ECO route: u_checker.held_line[6]$_DFFE_PP_/SI at -16.5 ps of hold gets a HB3xp67_ASAP7_75t_R
   ECO route: u_tracker.tag_busy[133]$_SDFF_PP0_/SI at -13.8 ps of hold gets a HB2xp67_ASAP7_75t_R

Sign-off
--------

``scripts/release_checks.sh`` ran ``signoff run --record`` in the run's
checkout, which has no locked limits beside it::

   SIGNOFF PASS sousaphone_hex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Setup: +0.2 ps at SS (``u_generator.issue_stage_line[1]`` to
  ``u_checker.slot_pair[4]``), +171.4 ps at TT, +241.2 ps at FF; shift mode
  +334.4 ps at SS.
- Hold: +3.0 ps at FF in both modes (``u_flit_check.fc_data[18]`` to the
  checker's ``slot_item[280]`` scan input), +8.5 ps at TT, +18.0 ps at SS.
- Outputs: worst setup +52.3 ps at SS (``tx_valid``), worst hold +41.8 ps at
  FF (``hreadyout``).
- Electrical: 0 pins over a limit; worst slew 0.316 ns at SS (limit 0.32).
- Function: bench 21 of 21 (receive latency 7 cycles in the workload, 8 at
  most over every run, 31.875 bytes a cycle), coverage 99.69% of lines and
  99.15% of branches, mutants 27 of 30 and 20 of 20 in control (survivors
  0, 23 and 29, as at release 2.0).
- Power 101.1 mW at TT on the workload (clock network 11.0 mW); static drop
  1.17% on VDD (8.19 mV) and 1.27% on VSS (8.91 mV), against 1.5%.
- 85,524 placed cells, 14,350 um2 of cells, 838,756 um of wire.

Own reports
-----------

::

   === clock_report FAILED in 277 s
   === cell_report passed in 8 s
   release checks: failed: clock_report
   6 passed, 1 failed

- Clock report FAIL at SS: ``core_clk`` insertion 364.7 ps at
  ``u_tracker.line_state[271]`` (mean 330.3 ps, limit 350), memory pins
  316.2 to 357.7 ps (limit 350); skew 68.2 ps (limit 80). FF and shift mode
  pass (``core_clk`` 259.0 ps and 53.2 ps at FF). The ``u_core`` tree has
  8 buffers and gates from the root mux to every sink, one more than in
  route_16: the 80 um span of the third level split most groups of 12
  second-level buffers in two, so 66 third-level buffers came out (40 in
  route_16), the fourth level's limit of 8 made 10 groups of them, and one
  more level of 2 was needed to reach the root. ``67b7e4e`` lets the fourth
  level take 9, and run route_18 builds the tree again from this run's
  detailed placement.
- Cell report PASS: SLVT 17.1% of 85,524 cells; 2,185 clock cells, none
  RVT, each in its tree's flavour; starting utilization 54.5%.
- Gray report PASS, 10 of 10, and the scan shift simulation and the
  four-state reset simulations on the RTL and the routed netlist pass.
