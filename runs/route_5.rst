Run route_5: one clean ``make signoff`` of the route_4 flow
===========================================================

``make signoff`` from a fresh clone of ``fb1e827`` in a build folder that
began empty, with no restart: the same content at every stage as run
route_4, whose make had been stopped and started three times. Detailed
routing at 12 threads as pinned in the settings; for most of its 25 minutes
the detailed route of run route_6 ran beside it on the same machine.

Purpose: show that the flow repeats route_4 exactly from one command, so
that its figures stand for a clean run of one commit. This run is release
1.0.

.. image:: route_5.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of
``10_eco`` (routed, before fill); it is the same file, byte for byte, as
route_4's.

Result
------

Every stage gave route_4's figures to the digit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Figures
   * - Synthesis
     - 109
     -
   * - Global placement
     - 455
     - the tracker's pick worst, as in route_4
   * - Detailed placement
     - 24
     - -92.6 ps, 82,409 cells with the 99 scan link buffers, 53.5%
   * - Trees, shift repair
     - 26, 223
     - 4,503 hold misses, 4,350 hold buffers
   * - Functional repair
     - 3,265
     - -276.1 ps before (checker clock-gate enable), -118.3 ps after, TNS
       -9.14 ns
   * - Global route and its repair
     - 2,318
     - -53.8 ps before, -49.1 ps after (TNS -1.17 ns), hold -8.5 ps on
       ``scan_in[19]``, 0 overflow, 966,635 um
   * - Detailed route
     - 1,493
     - 0 violations, 797,801 um, 1,063,043 vias; the router's peak 17.8 GB
   * - ECO
     - 41 + 133
     - setup -64.1 to -50.6 ps (47 endpoints), hold -4.8 to -2.0 ps, 20 cells
       swapped, kept
   * - Final, GDS, views
     - 47, 13, 400
     - 11 of 11 views

Whole sign-off run
------------------

``signoff run signoff/sousaphone_hex.toml -j 8 --record`` (signoff 1.6d),
from the same make, 1,482 s:

::

   SIGNOFF OPEN sousaphone_hex (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock and record checks read not applicable because the clone sat in a
folder of its own on the machine; in the project's checkout the lock check
runs. Slack, 35 of 42 items:

- setup func SS -50.6 ps, ``u_generator.issue_stage_line[0]`` to
  ``u_tracker.pick_index[12]``, 47 of 35,083 endpoints, -0.98 ns;
- hold func FF -2.0 ps on a scan link, 7 endpoints;
- hold shift on scan inputs: SS -19.6 ps (``scan_in[18]``, 2 endpoints),
  TT -13.5 ps (3), FF -12.6 ps (10);
- output hold shift on ``scan_out[2]``: TT -4.6 ps, FF -8.5 ps.

Every other check passes, as in route_4: drc, lvs, routing, equiv, gatesim
24/24, bench 21/21, coverage, mutants, electrical, clocks, power, ir, sdc,
crossings and the rest. Own reports (``scripts/release_checks.sh``): clock
report FAIL at SS (``core_clk`` skew 98.9 ps, 337.8 to 436.7 ps; insertion
436.7 ps), PASS at FF (63.2 ps, 280.6 ps); cell report, Gray report, scan
shift through every chain, four-state reset on the RTL and on the routed
netlist PASS.

The hand-off of this run is release 1.0. Run route_6, with the tracker and
shift-hold changes, ran beside it; its verdict was worse (an electrical
failure besides slack, ``runs/route_6.rst``), so it is not the release.
