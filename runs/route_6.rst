Run route_6: the tracker's pick selected after its flops, and a wider shift hold margin on the scan ports
========================================================================================================

``make signoff`` from a fresh clone of ``c5d4ef5`` in a build folder that
began empty, with no restart, 8 threads (12 for detailed routing, which for
most of its 26 minutes shared the machine with that of run route_5). Setup
is at SS with OCV derates and hold at FF. Figures before ``9_droute`` come
from placement or global-route parasitics, later ones from extraction with
the kit's rules.

.. image:: route_6.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of
``10_eco`` (routed, before fill).

What changed since run route_4
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - RTL, tracker
     - both pick candidates of each macro held in flops, and the issue's
       registered flag selects between them after the flops (``b9b345b``)
     - the issue decision selected the next pick at 16 flop inputs; it was
       the worst path of run route_4 at every stage from the functional
       repair on (-50.6 ps at sign-off)
   * - Shift repair (``7_hold``)
     - a second hold repair with a 40 ps margin on the paths between the
       scan ports and the registers only, last in its session
       (``b9b345b``, ``c5d4ef5``)
     - route_4 missed shift-mode hold on ``scan_in`` by up to 19.6 ps at SS
       and on ``scan_out[2]`` by 4.6 ps at TT, against the 5 ps margin of
       the repair at placement
   * - ECO
     - unchanged; a trial that let the hold swap slow a launching scan flop
       made hold worse on the placement estimate (-13.4 to -37.3 ps: a slower
       flop needs more hold time at its own scan input) and was taken out
       before this run
     -

The first start of this run (from ``b9b345b``) stopped in ``7_hold``: taking
the new false paths off again with ``unset_path_exceptions -from (every
register) -to (every register)`` grew the session past 46 GB and the kernel
killed it. The repair now comes last in its session, with no
``unset_path_exceptions``. The build folder was emptied and this run began
again from a fresh clone.

Placement to global route
-------------------------

.. list-table:: ``core_clk`` at SS, this run against run route_5 (the same flow as route_4)
   :header-rows: 1

   * - Step
     - route_6 WNS (ps), TNS (ns)
     - route_5 WNS (ps), TNS (ns)
     - Notes
   * - Synthesis
     -
     -
     - 76,293 cells (hex_tracker 21,423 against 21,480), 19.0% SLVT
   * - Global placement (439 s)
     - -69.6, -13.4
     - -53.9, -4.2
     - worst now ``took_other`` to ``u_checker.slot_pair[6]``: the issue's
       tag comes out one select later and feeds the checker's pair check
   * - Detailed placement (28 s)
     - -78.7, -22.4
     - -92.6, -12.3
     - 82,229 cells with 88 scan link buffers, 53.4%
   * - Trees (26 s), shift repair (226 s)
     -
     -
     - 215 gates cloned on ``core_clk`` (187); 4,265 hold misses and 3,967
       buffers (4,503 and 4,350), then 13 endpoints under 40 ps on the scan
       ports' paths and 13 buffers, which left them at 43.9 ps at FF
   * - Functional repair (954 s; 3,265 s)
     - -110.3, -3.0
     - -118.3, -9.1
     - before repair -238.0 ps on the checker's clock-gate enable (-276.1);
       1,308 cells resized, 39 hold buffers
   * - Global route, before its repair
     - -71.6, -1.48
     - -53.8, -1.31
     - hold -10.8 ps (-10.1)
   * - Global route, after repair and the incremental route (2,401 s; 2,318 s)
     - -34.2, -0.54
     - -49.1, -1.17
     - 256 slew misses, 40 resized; 285 resized for setup (228 by flavour);
       1,207 hold buffers on functional endpoints and 480 on the rest
       (371 and 389); hold +4.0 ps (-8.5 ps on ``scan_in[19]``); 0 overflow,
       951,478 um

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              890717        315149           35.38%             0 /  0 /  0
   M3             1181740        304796           25.79%             0 /  0 /  0
   M4              925948        247440           26.72%             0 /  0 /  0
   M5             1034777         94889            9.17%             0 /  0 /  0
   M6              788648        325028           41.21%             0 /  0 /  0
   M7              698246         60782            8.70%             0 /  0 /  0

Detailed route and ECO
----------------------

``9_droute``, 12 threads, 1,542 s, 0 violations, 785,150 um of wire and
1,053,748 vias; the router's peak 17.7 GB (route_5: 1,493 s, 17.8 GB, both
routes side by side on the machine).

::

   ECO before: setup WNS -60.4 ps on 36 endpoints TNS -0.809 ns, hold WNS -2.6 ps on 7 endpoints TNS -0.008 ns, slew violations 1
   ECO setup round 1: 36 failing paths, 11 cells faster
   ECO setup round 2: 35 failing paths, 0 cells faster
   ECO hold round 1: 7 failing paths, 0 cells slower
   ECO slew round 1: 1 drivers, 0 cells faster
   ECO after, extracted: setup WNS -60.4 ps on 35 endpoints TNS -0.704 ns, hold WNS -2.6 ps on 7 endpoints TNS -0.008 ns, slew violations 1
   ECO result rejected (setup -60.4 ps from -60.4 ps): 9_droute.odb goes on unchanged

The extraction read the worst path 26 ps worse than the global route's
estimate: ``u_generator.answer_line[7]`` to ``u_checker.slot_pair[6]``, the
checker's pair check, whose compare of the issued line and tag with every
slot now carries the tracker's select. The tracker's own pick is no longer
among the worst. The ECO's guard compares the worst slack alone, so a swap
set that took TNS from -0.809 to -0.704 ns but left the worst path a
fraction of a picosecond worse was rejected, and the hand-off is
``9_droute`` plus fill. Hold: the misses left at FF are scan links (Q to
SI), as in route_4.

Whole sign-off run
------------------

``signoff run signoff/sousaphone_hex.toml -j 8 --record`` (signoff 1.6d),
from the same make, 1,441 s:

::

   SIGNOFF FAIL sousaphone_hex (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- electrical FAIL: one pin over the slew limit at SS in both modes,
  ``_068431_/A1`` (an ``OA21x2``) at 0.3211 ns against 0.32 ns. Its driver
  is an ``OR3x1`` that is SLVT already, so the flavour-only ECO had no swap
  for it ("1 drivers, 0 cells faster"); a larger drive would change the
  footprint.
- slack OPEN, 39 of 42 items: setup func SS -60.4 ps,
  ``u_generator.answer_line[7]`` to ``u_checker.slot_pair[6]``, 36 of
  35,148 endpoints, -0.81 ns; hold func FF -2.6 ps on a scan link
  (``u_checker.verdict_time[53]`` to ``[38]``, 7 endpoints); hold shift FF
  -7.3 ps from ``hwdata[19]`` to ``u_ahb_regs.seed[19]`` (24 endpoints).
  Shift hold at SS and TT and every output hold pass: the scan ports'
  misses of route_4 and route_5 are gone. The AHB inputs, which the new
  repair left out as functional ports, now miss at FF; the flow of
  ``75db257`` gives every port's paths the margin.
- Every other check passes: drc, lvs, routing, equiv, gatesim 24/24, bench
  21/21, coverage (99.55% of lines), mutants 27 of 30 and 20 of 20, clocks,
  power 98.5 mW, ir 1.33% on VDD and 1.11% on VSS (route_5: 1.12% and
  0.90%), sdc, crossings and the rest.

Own reports (``scripts/release_checks.sh``):

.. list-table::
   :header-rows: 1

   * - Report
     - route_6
     - route_5
   * - Clock report at SS, ``core_clk``
     - FAIL: skew 67.7 ps (329.3 to 397.0 ps) passes, insertion 397.0 ps
       and memory pins 394.6 ps miss 350
     - FAIL: skew 98.9 ps, insertion 436.7 ps
   * - Clock report at FF, ``core_clk``
     - PASS: 43.5 ps, 257.8 ps
     - PASS: 63.2 ps, 280.6 ps
   * - Each ``rx_clkN``
     - PASS at both corners (at most 24.0 ps and 241.6 ps at SS)
     - PASS
   * - Cell report
     - PASS: SLVT 15.8% of 84,065 cells; 2,155 clock cells, all LVT
     - PASS: 15.5% of 84,365; 2,091
   * - Gray report, 10 buses
     - PASS: SS worst 133.2 ps (``log_read_gray``, spread 30.7 ps), FF
       worst 71.6 ps
     - PASS: SS 134.4 ps (spread 33.2 ps), FF 71.7 ps
   * - Scan shift through every chain, routed netlist
     - PASS, 24 of 24
     - PASS, 24 of 24
   * - Four-state reset, RTL and routed netlist
     - PASS, PASS
     - PASS, PASS

The trees of this run have six levels under the root on ``core_clk``
against seven in route_5: the RTL change added 18 registers to the core
tree (4,580 against 4,562), and the tree script's grouping came out one
level shallower with 215 cloned gates (187). That took 40 ps off the
insertion and 31 ps off the skew at SS. The skew target is met at both
corners for the first time on routed parasitics; insertion at SS still
misses by 47 ps.

What failed or went unchecked
-----------------------------

- Setup on the checker's pair check, scan-link hold, AHB input hold in
  shift mode at FF, and one slew pin stand; the ECO can only swap flavours
  and rejected its swaps on an exact comparison (its guard is eased in
  ``75db257``).
- ``core_clk`` misses insertion at SS.
- This run is not the release: its verdict line has a failure where that of
  run route_5 has none.

