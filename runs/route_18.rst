Run route_18: the alignment mend with core_clk's tree at seven levels
======================================================================

Release 2.0's design with the alignment mend of ``bbbfc91`` (run
route_17's RTL), built again from run route_17's detailed placement with
two changes of the flow:

- ``6b07f57``: the ECO route stage moves each register that launches a
  setup miss left by the flavour ECO to an earlier ungated leaf of its own
  tree near it and makes it one flavour faster, gives each hold miss the
  smallest delay cell that covers it, and finds a drive buffer's driver by
  its timing cell (route_17's first ECO route stopped there).
- ``67b7e4e``: the tree builder's fourth level takes up to 9 children, so
  that route_17's 66 third-level buffers make 8 groups and ``core_clk``'s
  tree keeps seven buffers after the root mux (route_17 had eight, and
  364.7 ps of insertion at SS).

The build folder is a copy of route_17's, in a fresh clone of ``67b7e4e``.
Make found synthesis, scan replacement, floorplan, grid and both placements
up to date, since their inputs are the same at both commits, and ran every
stage from the clock trees on, then sign-off and the own reports. 8
threads, 12 for detailed routing and the ECO route.

.. image:: route_18.png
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
   * - Synthesis to detailed placement
     - from route_17
     - 77,712 cells; ``core_clk`` -50.6 ps at SS after detailed placement
   * - Trees
     - 30
     - ``u_core``: 4,673 registers, 12 memories, 490 gates, 6 levels and
       the root (7 in route_17)
   * - Shift repair, functional repair
     - 233, 657
     - ``core_clk`` -31.7 ps at SS on the placement estimate (TNS -1.040
       ns), ``u_tracker.g_pick[1].took_other`` to a row clock gate
   * - Global route with its repair and the incremental route
     - 2,174
     - 0 overflow, 1,020,300 um; setup -0.6 ps at SS (TNS -0.001 ns), hold
       +5.0 ps at FF
   * - Detailed route
     - 1,559
     - 0 violations, 842,647 um, 1,113,493 vias, router peak 18.2 GB
   * - ECO extraction, flavour ECO
     - 55, 127
     - routed: setup -44.3 ps on 81 endpoints (TNS -0.959 ns), hold -3.6 ps
       on 5; 173 swaps, then setup -16.8 ps on 6 endpoints
   * - ECO route
     - 982
     - 4 launch registers one flavour faster, 2 of them on an earlier leaf; 32 delay cells and 1 drive buffer; 0 violations at the first attempt, 842,695 um, router peak 21.1 GB
   * - Final, GDS, views
     - 65, 19, 475
     - Liberty at SS, TT and FF, each in a session of its own

The launch clock step of the ECO route::

   ECO route: launch u_tracker.g_pick[1].took_other$_SDFF_PP0_ at -16.8 ps: clknet_u_core_leaf_235 to clknet_u_core_leaf_245 (28.8 ps earlier, room 206.9 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: launch u_flit_check.control1$_SDFFE_PP0P_ at -1.1 ps: clknet_u_core_leaf_153 to clknet_u_core_leaf_153 (0.0 ps earlier, room 384.1 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: launch u_tracker.g_pick[0].took_other$_SDFF_PP0_ at -15.3 ps: clknet_u_core_leaf_244 to clknet_u_core_leaf_258 (7.1 ps earlier, room 233.0 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: launch u_tracker.tags_in_flight[2]$_SDFF_PP0_ at -9.0 ps: clknet_u_core_leaf_76 to clknet_u_core_leaf_76 (0.0 ps earlier, room 128.2 ps), SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO route: after the moves, setup at SS: 0 endpoints fail, worst 0.0 ps (the moved clock nets on estimates)
   ECO route: after the moves, hold at FF: 6 endpoints fail, worst -21.6 ps (the moved clock nets on estimates)

The hold search then found 32 endpoints under 3 ps at FF in the shift
mode and 32 in the functional mode, and 32 got a delay cell:
``u_tracker.last_macro``'s scan input, behind the moved
``g_pick[1].took_other`` at -21.6 ps, a HB3xp67, and the others a HB1xp67.

Sign-off
--------

``scripts/release_checks.sh`` ran ``signoff run --record`` beside the own
reports, in the run's checkout, which has no locked limits beside it::

   SIGNOFF PASS sousaphone_hex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``--record`` wrote ``runs/signoff.csv``, committed with this record.)

- Setup: +0.05 ps at SS (``u_checker.head_slot[6]`` to
  ``u_checker.held_bi_id[1]``), +137.5 ps at TT, +198.6 ps at FF; shift
  mode +297.7 ps at SS.
- Hold: +3.0 ps at FF in both modes (``u_core_regs.bank[40]`` to an event
  counter's scan input), +6.5 ps at TT, +7.5 ps at SS.
- Outputs: worst setup +17.3 ps at SS (``tx_valid`` from
  ``generator_reset``), worst hold +36.5 ps at FF (``hreadyout``).
- Electrical: 0 pins over a limit; worst slew 0.316 ns at SS (limit 0.32).
- Function: bench 21 of 21 (receive latency 7 cycles in the workload, 8 at
  most over every run, 31.875 bytes a cycle), coverage 99.69% of lines and
  99.15% of branches, mutants 27 of 30 and 20 of 20 in control (survivors
  0, 23 and 29).
- Power 101.1 mW at TT on the workload (clock network 10.9 mW); static drop
  1.17% on VDD (8.16 mV) and 1.27% on VSS (8.88 mV), against 1.5%.
- 85,604 placed cells, 14,359 um2 of cells, 842,695 um of wire.

The margins are very thin: setup 0.05 ps at SS and ``core_clk``'s
insertion 0.7 ps under its limit.

Own reports
-----------

::

   === clock_report passed in 354 s
   === cell_report passed in 12 s
   === gray_report passed in 191 s
   === scan_shift passed in 323 s
   release checks: failed: none
   7 passed, 0 failed

- Clock report PASS at SS and FF and in shift mode. ``core_clk``: 7
  buffers and gates from the root mux to every sink, 71.8 ps of skew and
  349.3 ps of insertion at SS (at ``u_tracker.u_table0``'s clock pin;
  memory pins 292.7 to 349.3 ps), 56.6 ps and 249.6 ps at FF.
  ``rx_clk0`` to ``rx_clk3``: at most 23.6 ps and 216.3 ps at SS, 13.2 ps
  and 130.3 ps at FF. ``hclk``: 177.9 to 280.0 ps at SS, 109.5 to 167.0 ps
  at FF. ``scan_clk`` in shift mode: 194.5 to 443.9 ps at SS, 116.0 to
  282.4 ps at FF.
- Cell report PASS: SLVT 17.1% of 85,604 cells; 2,177 clock cells, none
  RVT, each in its tree's flavour; starting utilization 54.5%.
- Gray report PASS, 10 of 10: SS worst 134.6 ps, widest spread 34.5 ps; FF
  worst 71.8 ps.
- Scan shift PASS through 24 of 24 chains; four-state reset PASS on the RTL
  and on the routed netlist.
- ``scripts/port_fence_report.tcl`` on ``final.odb``: 769 of 769 cells
  inside ``port_flops``; 236 registers 8.5 um from their output pins on
  average and 31.3 um at most.

At the record's commit
----------------------

``signoff run signoff/sousaphone_hex.toml --only lock`` in the main
checkout, where the locked limits are beside it, passed its 2 items
(``SIGNOFF PARTIAL``, since it runs only that check). ``make signoff`` was
not run again at that commit, which adds to ``67b7e4e`` only records and
documents.

What was not run
----------------

No stage before the clock trees ran in this run: they are route_17's, made
at ``bbbfc91`` from the same inputs. ``make proof-receive-latency``'s
induction was not run again on this RTL. The sign-off ran in the run's
checkout, without the locked limits beside it; ``signoff run --only lock``
compared them at the commit that records this run (see *At the record's
commit*).
