Run route_4: fixed-depth clock trees routed, margins at the global-route repair, and the ECO by cell flavour
=========================================================================================================

``make signoff`` in a build folder that began empty, 8 threads (12 for
detailed routing), from a clone of ``386ad7d``. The make was stopped twice
and started again in the same folder, so no stage that had finished ran
again; each time the files that changed were read only by stages that had
not yet run:

- at 20:28, during the global route: ``flow/eco.tcl`` replaced by the one of
  ``00479b9`` (the ECO by cell flavour, below);
- at 20:46, during the global route's hold repair: ``flow/route_global.tcl``
  of ``09380ac`` (the wider hold margin on functional endpoints only, below).
  A settings edit of ``b785cc1`` made the make start the clock trees again;
  it was stopped before ``7_cts`` was written, the settings were put back to
  their content at ``386ad7d`` (``09380ac``), and the trees' digest file was
  written again from that content, so the trees and both repairs were not
  rebuilt.

Every stage's inputs are therefore the content of ``09380ac``; the flow is
deterministic at a fixed thread count, so a clean run of ``09380ac`` is
expected to give the same database, but that run has not been made. Setup
is at SS with OCV derates and hold at FF. Figures before ``9_droute`` come
from placement or global-route parasitics, later ones from extraction with
the kit's rules.

.. image:: route_4.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of ``10_eco`` (routed, before fill).

What changed since run route_3
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - Clock trees
     - ``flow/cts.tcl`` builds each tree itself at a fixed depth, clones
       clock gates per register group (``c860d6b``)
     - run ``cts_2``: 82.7 ps skew at SS on the placement estimate against
       122.4 ps for the tree builder's trees
   * - Global-route repair
     - slew margin 15% of the limit; hold margin 20 ps on functional
       endpoints, then 5 ps on every endpoint
     - route_3 read 58 slew misses at global route and 326 after
       extraction, hold +3.9 ps against -11.2 ps
   * - ECO
     - cell flavour swaps only, on the extraction, no cell moved, no wire
       changed; kept only if no class gets worse
     - route_3's ECO buffered on the placement estimate (-30.3 to -80.6 ps);
       its detailed route on the routed block reached 1,397,774 violations
       and 43 GB at 30% of its first pass (``386ad7d`` on route_3's database)
   * - Detailed route
     - 12 threads
     - the machine is otherwise idle during routing

Placement to global route
-------------------------

The stages up to ``6_dplace`` repeat run route_3 exactly (-53.9 ps after
global placement, -92.6 ps after detailed placement, 82,397 cells, 54%).

.. list-table:: ``core_clk`` at SS
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Notes
   * - Trees (``7_cts``, 34 s)
     -
     -
     - 187 gates cloned on ``core_clk``, 53 on the lane clocks; 372 clock
       cells made LVT
   * - Shift repair (``7_hold``, 298 s)
     -
     -
     - 4,503 hold misses, 4,350 hold buffers (route_3: 7,993 and 8,366)
   * - Functional repair (``7_repair``, 2,972 s)
     - -118.3
     - -9.1
     - before repair -276.1 ps on a clock gate's enable in the checker;
       1,891 cells resized, 42 hold buffers; hold +5.0 ps (route_3: -93.1
       ps, 1,236 s)
   * - Global route, before repair
     - -53.8
     - -1.31
     - hold -10.1 ps
   * - Global route, after repair and the incremental route (2,798 s)
     - -49.1
     - -1.17
     - 289 slew misses, 531 buffers in 265 nets, 49 resized; 67 setup
       buffers, 219 resized (165 by flavour); 371 hold buffers on functional
       endpoints and 389 on the rest; hold -8.5 ps on ``scan_in[19]``;
       0 overflow, 966,635 um

The first try of the 20 ps hold margin on every endpoint found 11,331
endpoints under it; of the 170 that the repair's log named in its first
1,640 buffers, 167 were scan links (Q to SI). It was stopped, and the margin
now applies to functional endpoints only (``flow/route_global.tcl``).

The worst path is still ``u_generator.issue_stage_line`` to
``u_tracker.pick_index[12]``, the tracker's one-cycle pick, at every stage
from the functional repair on. The trees made it worse than in route_3
(-118.3 against -93.1 ps after the functional repair, -49.1 against -22.5
ps at global route).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              890883        314914           35.35%             0 /  0 /  0
   M3             1181740        306763           25.96%             0 /  0 /  0
   M4              925948        251406           27.15%             0 /  0 /  0
   M5             1034777        100477            9.71%             0 /  0 /  0
   M6              788648        327341           41.51%             0 /  0 /  0
   M7              698246         69380            9.94%             0 /  0 /  0

Clock trees
-----------

On ``7_repair`` with the placement estimate (``scripts/clock_report.tcl``),
``core_clk`` reads skew 105.0 ps (350.1 to 455.1 ps) and insertion 455.1 ps
at SS, and skew 69.3 ps with insertion 297.1 ps at FF (pass); memory pins
45.2 ps apart at FF, 14.1 ps after the registers' mean. Each ``rx_clkN``
passes (at most 17.0 ps and 231.2 ps at SS). Straight after the tree (run
``cts_2``) the same script read 82.7 ps and 424.4 ps at SS, so the repairs
and legalization after it added about 22 ps of skew and 31 ps of insertion.

Detailed route
--------------

``9_droute``, 12 threads, M2 to M7, 1,494 s for the stage (21 min 36 s of
routing after 2 min 25 s of pin access), 0 violations, 797,801 um of wire
and 1,063,043 vias. Peak memory 18.1 GB (route_3: 6,543 s and 36.7 GB at 8
threads).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Wall time
     - Memory after it
   * - 0
     - 30,110
     - 8 min 29 s
     - 15.6 GB (peak 16.8)
   * - 1
     - 4,747
     - 7 min 11 s
     - 16.0 GB (peak 18.1)
   * - 2
     - 3,401
     - 3 min 57 s
     - 15.1 GB
   * - 3
     - 172
     - 1 min 34 s
     - 15.1 GB
   * - 4
     - 3
     - 20 s
     - 15.1 GB
   * - 5
     - 0
     - 1 s
     - 15.1 GB

At 10% of its first pass the router held 6.8 GB here, against 10.6 GB on
the global route of run ``place_3`` at 4 threads and 11.4 GB at 8. This run
differs from that one in its clock trees (no non-default rules; the tree
builder's had 226 nets with one), in 4,500 fewer hold buffers and in the
thread count. Taking the 226 rules off ``place_3``'s nets before routing
left the memory as it was (10.6 GB at 10% of the first pass, 4 threads), so
the rules are not the cause; what is has not been isolated.

The ECO stage
-------------

``flow/eco.tcl`` of ``00479b9``, alone, on the extraction of ``9_droute``:

::

   ECO before: setup WNS -64.1 ps on 49 endpoints TNS -1.781 ns, hold WNS -4.8 ps on 9 endpoints TNS -0.018 ns, slew violations 0
   ECO setup round 1: 49 failing paths, 11 cells faster
   ECO setup round 2: 49 failing paths, 8 cells faster
   ECO setup round 3: 47 failing paths, 0 cells faster
   ECO hold round 1: 9 failing paths, 2 cells slower
   ECO hold round 2: 8 failing paths, 0 cells slower
   ECO slew round 1: 0 drivers, 0 cells faster
   ECO after, extracted: setup WNS -50.6 ps on 47 endpoints TNS -0.982 ns, hold WNS -2.0 ps on 8 endpoints TNS -0.010 ns, slew violations 0
   ECO result kept

No slew miss was left after routing: the 15% margin at global route served.
The setup misses are the tracker's pick, whose cells are SLVT already. The
hold misses left are scan links (Q to SI), which have no cell to swap. One
cell was swapped twice (21 swaps on 20 cells).

This first ECO wrote its database after ``extract_parasitics`` in the same
session, which drops the wires' patches, and its sign-off run failed
``drc`` (26,846 minimum-area misses on M2, 27,766 via enclosures on V1),
``routing`` (corner spacing on M2 to M7) and ``lvs`` (24 wires missing
from the GDS). The extraction now has a session of its own
(``flow/eco_extract.tcl``, ``0fb1967``) and the ECO ran again from
``9_droute``; the figures below are from that second ECO, whose swaps and
timing are the same.

Whole sign-off run
------------------

``signoff run signoff/sousaphone_hex.toml -j 8 --record`` (signoff 1.6d)
from ``make signoff`` in the clone at ``46696a9``, 1,354 s:

::

   SIGNOFF OPEN sousaphone_hex (not signed off): 26 passed; open: slack

- PASS: drc, lvs, routing, equiv, gatesim 24/24, bench 21/21, coverage,
  mutants, electrical (no slew miss), clocks (no clock pin over 60 ps at
  TT), power, ir, size, placement, crossings and the rest.
- OPEN slack: setup func SS -50.6 ps on ``u_generator.issue_stage_line[0]``
  to ``u_tracker.pick_index[12]`` (47 endpoints, -0.98 ns); hold func FF
  -2.0 ps on scan links; hold shift on scan inputs at SS -19.6 ps, TT
  -13.5 ps, FF -12.6 ps; ``scan_out[2]`` output hold at TT -4.6 ps.

Own reports on the hand-off (``scripts/release_checks.sh``): clock report
FAIL at SS (``core_clk`` skew 98.9 ps, insertion 436.7 ps, memory pins
408.1 ps), PASS at FF (63.2 ps, 280.6 ps); cell report, Gray report, scan
shift through every chain, four-state reset on the RTL and on the routed
netlist PASS. ``make views`` wrote 11 of 11 views.

What failed or went unchecked
-----------------------------

- Setup on the tracker's pick and the scan-port hold misses stand; the ECO
  can only swap flavours.
- ``core_clk`` misses skew and insertion at SS.
- The make was restarted three times (see the top), so no single clean
  ``make signoff`` of one commit ran.
