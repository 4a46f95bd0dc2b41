Runs
====

One row for each flow run that decided something. Slack is the worst on
``core_clk`` at SS with OCV derates, in ps; TNS in ns. Hold, overflow and DRC
are blank until the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place_1
     - fffa3ca (see record)
     - detailed placement
     - -328.9
     - -514
     -
     -
     -
     - 13,224
     - place_1.rst
   * - place_2
     - 3e1e47a
     - detailed placement
     - -15.1
     - -0.19
     -
     -
     -
     - 12,788
     - place_2.rst
   * - cts_1
     - 4922cd8
     - global route, 2 overflows
     - -14.4
     - -0.04
     - -78.0 (func), +3.0 (shift)
     - 2 (8,372 before iterations)
     -
     - 27,494 with memories
     - cts_1.rst
   * - route_1
     - e7705a5
     - GDS and whole sign-off, no ECO
     - -320.2
     - -96.7
     - -28.5 (func), -29.8 (shift)
     - 0
     - 0 (routing), drc passes
     - 27,631 with memories (global route)
     - route_1.rst
   * - route_2
     - 7f189fb
     - GDS and whole sign-off, no ECO
     - -188.8
     - -81.3
     - -40.8 (func and shift)
     - 0
     - 0 (routing), drc passes
     - 14,526 (cells)
     - route_2.rst
   * - place_3
     - 3bcd4ec (see record)
     - global route, plain
     - -98.7
     - -8.6
     - +2.8 (func)
     - 0
     -
     - 14,745 (cells)
     - place_3.rst
   * - route_3
     - 7bc9930 (flow of 5f558c5)
     - GDS and whole sign-off, ECO stopped
     - -30.3
     - -0.40
     - -11.2 (func and shift)
     - 0
     - 0 (routing), drc passes
     - 14,535 (cells)
     - route_3.rst
   * - cts_2
     - c860d6b
     - clock trees, three attempts
     - see record
     -
     -
     -
     -
     -
     - cts_2.rst
   * - route_4
     - 46696a9 (stages of 09380ac; make restarted, see record)
     - GDS, ECO by flavour and whole sign-off
     - -50.6
     - -0.98
     - -2.0 (func), -19.6 (shift, SS)
     - 0
     - 0 (routing), drc passes
     - 14,138 (cells)
     - route_4.rst
   * - route_5
     - fb1e827 (release 1.0)
     - one clean ``make signoff``: GDS, ECO, views, whole sign-off, own reports
     - -50.6
     - -0.98
     - -2.0 (func), -19.6 (shift, SS)
     - 0
     - 0 (routing), drc passes
     - 14,138 (cells)
     - route_5.rst
   * - route_6
     - c5d4ef5
     - one clean ``make signoff``: GDS, ECO (rejected), views, whole sign-off, own reports
     - -60.4
     - -0.81
     - -2.6 (func), -7.3 (shift, FF)
     - 0
     - 0 (routing), drc passes
     - 14,079 (cells)
     - route_6.rst
   * - route_7
     - 75db257
     - one clean ``make signoff``: GDS, ECO (kept), views, whole sign-off, own reports
     - -64.5
     - -0.89
     - 0 (func), -3.6 (shift, FF)
     - 0
     - 0 (routing), drc passes
     - 14,091 (cells)
     - route_7.rst
   * - route_8
     - 124c8a0
     - one clean ``make signoff``: GDS, ECO (kept), views, whole sign-off, own reports
     - +0.1
     - 0
     - -5.6 (func and shift, FF; 25 scan links)
     - 0
     - 0 (routing), drc passes
     - 14,216 (cells)
     - route_8.rst
   * - route_9
     - 0d32a6c
     - one clean ``make signoff``, clock tree trial (not taken)
     - +2.0
     - 0
     - -1.5 (func), -8.7 (shift, FF)
     - 0
     - 0 (routing), drc passes
     - 14,228 (cells)
     - route_9.rst
   * - route_10
     - 006573e
     - route_8's build carried on from the hold ECO stage (54 buffers routed), whole sign-off, own reports
     - +0.1
     - 0
     - +3.1 (FF, both modes)
     - 0
     - 0 (routing and ECO route), drc passes
     - 14,219 (cells)
     - route_10.rst
   * - cts_3
     - b5726bf
     - probe: the clock nets of route_11's trees routed alone, with and without a wider rule on the top 15 nets (not taken)
     -
     -
     -
     -
     -
     -
     - cts_3.rst
   * - route_11
     - b5726bf
     - one clean ``make signoff``: GDS, both ECO stages, views, recorded sign-off (SIGNOFF PASS), own reports
     - +0.1
     - 0
     - +3.1 (FF, both modes)
     - 0
     - 0 (routing and ECO route), drc passes
     - 14,219 (cells)
     - route_11.rst
   * - cts_4
     - ddd30aa
     - probe at the tree stage on route_11's placed block: core_clk in SLVT and six variants (variant b taken)
     -
     -
     -
     -
     -
     -
     - cts_4.rst
   * - route_12
     - ddd30aa
     - one clean ``make signoff`` with core_clk in SLVT: clock report passes; SIGNOFF FAIL on slack and electrical
     - -3.8
     - -0.004
     - +3.0 (FF, both modes)
     - 0
     - 0 (routing and ECO route), drc passes
     - 14,186 (cells)
     - route_12.rst
   * - route_13
     - fe881d2
     - route_12 restarted from the ECO route, with drive buffers on long nets; sign-off run again at ed53146
     - +0.5
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0 (ECO route), drc passes
     - 14,187 (cells)
     - route_13.rst
   * - route_14
     - bf8f1e2
     - one clean ``make signoff``, release 1.1: SIGNOFF PASS, databases as route_13's from the ECO route on
     - +0.5
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0 (routing and ECO route), drc passes
     - 14,187 (cells)
     - route_14.rst
   * - place_ports
     - c04b3be
     - detailed placement, with the port register fence, beside the same commit without it
     - -30.2
     - -7.05
     -
     -
     -
     - 12,730
     - place_ports.rst
   * - place_4
     - 5ba46bf (see record)
     - detailed placement, release 2.0's commit queue against route_14
     - -62.2
     - -11.3
     -
     -
     -
     - 25,546 (design)
     - place_4.rst
   * - route_15
     - 6caa807
     - functional repair, release 2.0 candidate; stopped in global route
     - -104.6
     - -5.66
     - +5.0 (FF)
     -
     -
     - 26,799 (design)
     - route_15.rst
   * - place_5
     - 384ea18
     - detailed route, pair flag off the side table read (functional repair -28.1 ps, TNS -0.36 ns; slack from the global route)
     - +10.7
     - 0
     - +4.8 (FF)
     - 0
     - 0 (routing)
     - 26,664 (design, after repair)
     - place_5.rst
   * - route_16
     - 8757bc5
     - one clean ``make signoff``, release 2.0 with the interface mends and the port register fence: SIGNOFF PASS
     - +3.2
     - 0
     - +2.9 (FF, both modes)
     - 0
     - 0 (routing and ECO route), drc passes
     - 14,215 (cells)
     - route_16.rst
   * - route_17
     - bbbfc91, then 6b07f57 from the ECO route
     - ``make signoff`` from an empty build, the alignment mend; the first ECO route stopped (routed -36.2 ps after the flavour ECO), the launch clock ECO then met timing: SIGNOFF PASS, but ``core_clk`` insertion 364.7 ps at SS with an eighth tree level
     - +0.2
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0 (routing and ECO route), drc passes
     - 14,350 (cells)
     - route_17.rst
   * - route_18
     - 67b7e4e, from route_17's detailed placement
     - the alignment mend with ``core_clk``'s tree at seven levels and the launch clock ECO: SIGNOFF PASS, own reports 7 of 7, insertion 349.3 ps at SS
     - +0.05
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0 (routing and ECO route), drc passes
     - 14,359 (cells)
     - route_18.rst

The CI sequence (``.ci/run`` on a fresh clone of ``0addf1d`` with an empty
``HOME``) passed all five steps in about 14 minutes: function sign-off with
mutants 163 s, flow through global placement and scan stitching 511 s, early
sign-off, and the own checks on bad inputs.
