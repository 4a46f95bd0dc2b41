Run place_5: the pair flag off the side table read, judged to detailed route
=============================================================================

``make cts`` from synthesis at commit ``384ea18``, then its global and
detailed route (``8_groute``, ``9_droute``), 8 threads and 12 for detailed
routing, with the flow of route_14 (no port register fence). The commit follows run ``route_15``,
whose functional repair ended 104.6 ps short at SS on the tracker's side
table read of the item entering the commit queue, into its pair flag.

The change
----------

A slot gets no pair flag in the cycle in which it is written. Its flag is
worked out in the next cycle from the slot's own state, so the side table
read of the entering item ends in the slot's own flags and tag line, and
the pair rule reads only registered slots and the late issue. An item can
then go as lane 1 from the second cycle after it enters the queue. The
items that the plan's count pairs have been in the queue longer than that,
and the 13 directed receive latency cases give the same figures as before
(8 cycles at most, 7 at slot 6). Checker seeds 1 to 40, the record-state
tests and the top-level bench (12 of 12 runs) pass, and every bad input
fails as it must.

Results
-------

.. list-table:: Worst setup slack and TNS of ``core_clk`` at SS (ps, ns)
   :header-rows: 1

   * - Stage
     - route_14 (``bf8f1e2``)
     - route_15 (``6caa807``)
     - place_5 (``384ea18``)
   * - Global placement
     - -15.2, -1.8
     - -31.6
     - -22.5
   * - Detailed placement
     - -29.7, -7.1
     - -62.2, -11.3
     - -58.3, -8.0
   * - Functional repair (trees built)
     - +8.6, 0
     - -104.6, -5.66
     - -28.1, -0.36

After detailed placement the pair flags are at -19.6 ps (route_15 -62.2 ps),
and the worst path is the side table read into the slot's tag line::

   core_clk       -58.3 ps  u_tracker.side_low[0]$_DFF_P_/QN -> u_checker.slot_tag_line[107]$_DFFE_PP_/D

After functional repair the worst path is inside the tracker, from the
free-tag pick to a row's clock gate, a path that route_14 also met at its
global route::

   core_clk       -28.1 ps  u_tracker.g_pick[1].took_other$_SDFF_PP0_/QN -> u_tracker.g_row[241].u_row_clock_gate.u_icg/ENA

Hold after repair is +5.0 ps at FF. Stage wall times: trees 45 s, shift
repair 428 s, functional repair 935 s.

The repair no longer ends on the commit queue, but it is 36.7 ps and 0.36 ns
behind route_14 at this stage.

Global route
------------

The global route with its repair and incremental route (2,382 s) ends with
0 overflow and 964,148 um of wire, and with setup met on the global-route
parasitics::

   Worst setup slack per clock (global route after repair, SS):
     core_clk        10.7 ps  u_flit_check.cycle_count[4]$_SDFF_PP0_/QN -> u_checker.latency_cycles[4]$_DFF_P_/D
   Worst hold slack per clock (global route after repair, FF):
     core_clk         4.8 ps  u_tracker.g_row[219].row_kind[1]$_DFF_P_/QN -> u_tracker.g_row[59].row_line[5]$_DFF_P_/SI

Route_14 had +8.3 ps and +4.5 ps at the same point, with 979,384 um of wire.
Every ``rx_clkN`` has at least 267.6 ps of setup and 5.0 ps of hold, and
``hclk`` 621.9 ps and 5.1 ps.

Detailed routing
----------------

The detailed route of this database at 12 threads (2,680 s) ended with 0
violations, 796,309 um of wire and 1,064,777 vias, at a router peak of
18.6 GB (route_14: 0 violations, 809,179 um, 1,078,920 vias, 18.1 GB)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:55:15, elapsed time = 00:38:29, memory = 15239.54 (MB), peak = 18600.29 (MB)

Its timing on extracted parasitics, the ECO stages, the views and sign-off
were not run. No release run of this commit has been made yet, and the port
register fence, which main adds to the floorplan, was not in this run.
