Run route_8: the checker's pair decision and the generator's line compare fixed at their cause
==============================================================================================

``make signoff`` from a fresh clone of ``124c8a0`` in a build folder that
began empty, with no restart, 8 threads (12 for detailed routing). Setup is
at SS with OCV derates and hold at FF; figures before ``9_droute`` come from
placement or global-route parasitics, later ones from extraction.

.. image:: route_8.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of
``10_eco`` (routed, before fill).

What changed since run route_7
------------------------------

- RTL (``124c8a0``): route_7's worst paths ran from the issue (the tracker's
  ``took_other`` and the generator's ``issue_stage_line``) into the
  checker's slot flags, -64.5 ps and -47.0 ps. The checker now works out its
  pair decision for each of the four cases of this cycle's issue hitting the
  tags of the two slots, and the two issue flags select last; the line
  state behind the special flag is worked out with and without an issue,
  and ``issue_valid`` selects. The generator compares the staged line with
  the last one a cycle ahead, in a flop. Each selected value is the one of
  the expression that it replaces; a bench assertion checks the new flop
  against the compare. Function sign-off passed before the run: bench 21 of
  21, coverage, mutants 26 of 30 and 20 of 20 in control.
- Shift repair: the port margin is 50 ps (route_7 missed one path from
  ``scan_in[22]`` by 3.6 ps at FF with 40 ps).

Stages
------

.. list-table:: ``core_clk`` at SS
   :header-rows: 1

   * - Step
     - WNS (ps), TNS (ns)
     - Notes
   * - Synthesis, global and detailed placement, trees (99, 396, 22 and 23 s)
     -
     - 77,600 cells synthesized; six levels and the root on ``core_clk``
   * - Shift repair (224 s)
     -
     - hold at the 5 ps margin, then the ports' paths at 50 ps
   * - Functional repair (1,051 s; route_7: 3,265 s)
     - -12.5
     - before repair -210.5 ps; route_7 -110.3 ps after repair; hold +5.0 ps
   * - Global route, before its repair
     - -19.0
     - route_7: -70.6
   * - Global route, after repair and the incremental route (1,799 s)
     - +4.6
     - hold +4.2 ps; 0 overflow, 979,043 um

Detailed route and ECO
----------------------

``9_droute``, 12 threads, 1,460 s (beside run route_9's global route),
0 violations, 808,739 um of wire and 1,081,430 vias; the router's peak
18.1 GB.

::

   ECO before: setup WNS -11.4 ps on 10 endpoints TNS -0.053 ns, hold WNS -5.6 ps on 25 endpoints TNS -0.052 ns, slew violations 0
   ECO after, extracted: setup WNS 0.0 ps on 0 endpoints TNS 0.000 ns, hold WNS -5.6 ps on 25 endpoints TNS -0.049 ns, slew violations 0
   ECO result kept

Routing took setup from +4.6 to -11.4 ps and hold from +4.2 to -5.6 ps; the
flavour swaps (36 setup, 1 hold) mended setup. The 25 hold misses are scan
links, a flop's output straight into the next flop's scan input, where the
flavour ECO has no cell to swap.

Whole sign-off run
------------------

``signoff run signoff/sousaphone_hex.toml -j 8 --record`` (signoff 1.6d),
from the same make, 1,694 s:

::

   SIGNOFF OPEN sousaphone_hex (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack OPEN, 38 of 42 items: every setup item passes (worst +0.1 ps at
  SS); hold misses on scan links, FF -5.6 ps (25 endpoints, -0.049 ns, in
  both modes) from ``u_deskew.flushed_once`` to ``u_deskew.hold_count[1]``'s
  scan input, and TT -0.4 ps (1 endpoint).
- Every other check passes: drc, lvs, routing, equiv, gatesim 24/24, bench
  21/21, coverage, mutants 26 of 30 and 20 of 20, electrical, clocks, power
  98.8 mW, ir 1.26%, sdc, crossings and the rest.

Own reports: clock report at SS FAIL (``core_clk`` skew 90.8 ps against 80,
insertion 402.8 ps and memory pins 373.7 ps against 350), at FF PASS (67.8
ps, 270.8 ps); cell, Gray, scan shift 24 of 24 and four-state reset (RTL and
netlist) PASS.

What followed
-------------

The scan-link hold misses need cells, so the ECO gained a stage that places
and routes hold buffers (``flow/eco_route.tcl``): run route_10.
