Run route_7: the shift hold margin on every port's paths, and the ECO's eased guard
==================================================================================

``make signoff`` from a fresh clone of ``75db257`` in a build folder that
began empty, with no restart, 8 threads (12 for detailed routing). The RTL
and every stage up to the trees are those of run route_6. Setup is at SS
with OCV derates and hold at FF; figures before ``9_droute`` come from
placement or global-route parasitics, later ones from extraction.

.. image:: route_7.png
   :width: 100%

The picture is drawn by ``scripts/layout_picture.py`` from the DEF of
``10_eco`` (routed, before fill).

What changed since run route_6
------------------------------

- Shift repair (``7_hold``): the second hold repair, at a 40 ps margin,
  covers the paths of every port, not those of the scan ports alone, since
  route_6 missed shift hold by 7.3 ps at FF on ``hwdata[19]`` into the AHB
  block. It put in 132 buffers (route_6: 13) and left the ports' paths at
  40.0 ps or more at FF on the placement estimate, the worst on
  ``rx_data3[18]``.
- ECO guard: a worst slack within 0.1 ps of the one before, with a smaller
  sum over the failing endpoints, no longer counts as worse; route_6's
  guard rejected swaps that took TNS from -0.809 to -0.704 ns.

Stages
------

.. list-table:: ``core_clk`` at SS
   :header-rows: 1

   * - Step
     - WNS (ps), TNS (ns)
     - Notes
   * - Global and detailed placement, trees (506, 31 and 29 s)
     - as route_6
     - the same netlist and trees as route_6
   * - Shift repair (279 s)
     -
     - 3,967 hold buffers at the 5 ps margin, then 132 on the ports' paths
   * - Functional repair (1,021 s)
     - -110.3, -3.0
     - as route_6; hold +5.0 ps
   * - Global route, before its repair
     - -70.6
     - route_6: -71.6
   * - Global route, after repair and the incremental route (2,489 s)
     - -35.8, -0.64
     - 254 slew misses; 241 resized for setup (180 by flavour); 1,205 hold
       buffers on functional endpoints and 468 on the rest; hold +4.4 ps;
       0 overflow, 955,722 um

Detailed route and ECO
----------------------

``9_droute``, 12 threads, alone on the machine, 1,295 s, 0 violations,
788,952 um of wire and 1,055,822 vias; the router's peak 17.8 GB.

::

   ECO before: setup WNS -64.5 ps on 50 endpoints TNS -1.018 ns, hold WNS 0.0 ps on 0 endpoints TNS 0.000 ns, slew violations 0
   ECO setup round 1: 50 failing paths, 6 cells faster
   ECO setup round 2: 47 failing paths, 0 cells faster
   ECO after, extracted: setup WNS -64.5 ps on 47 endpoints TNS -0.891 ns, hold WNS 0.0 ps on 0 endpoints TNS 0.000 ns, slew violations 0
   ECO result kept

The eased guard kept the swaps. No functional hold miss and no slew miss is
left after routing. The worst path is ``u_tracker.g_pick[1].took_other``
to ``u_checker.slot_pair[6]``: the tracker's registered select, through the
pick mux and the issued tag, into the checker's pair check against every
slot. In route_6 the same check was worst from ``u_generator.answer_line``.

Whole sign-off run
------------------

``signoff run signoff/sousaphone_hex.toml -j 8 --record`` (signoff 1.6d),
from the same make, 1,353 s:

::

   SIGNOFF OPEN sousaphone_hex (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack OPEN, 40 of 42 items: setup func SS -64.5 ps,
  ``u_tracker.g_pick[1].took_other`` to ``u_checker.slot_pair[6]``, 47 of
  35,148 endpoints, -0.89 ns; hold shift FF -3.6 ps from ``scan_in[22]`` to
  ``u_bank1.write_line_data[127]`` (1 endpoint). Functional hold, every
  other shift hold item, output hold and the port budgets pass.
- Every other check passes: drc, lvs, routing, equiv, gatesim 24/24, bench
  21/21, coverage, mutants 27 of 30 and 20 of 20, electrical (no slew miss),
  clocks, power 98.5 mW, ir 1.34% on VDD and 1.11% on VSS, sdc, crossings
  and the rest.

Own reports (``scripts/release_checks.sh``):

- clock report at SS FAIL: ``core_clk`` skew 69.8 ps (329.9 to 399.8 ps)
  passes, insertion 399.8 ps and memory pins 390.8 ps miss 350;
- clock report at FF PASS: 49.7 ps, 262.4 ps; every ``rx_clkN`` passes at
  both corners;
- cell report PASS: SLVT 15.7% of 84,164 cells, 2,155 clock cells, all LVT;
- Gray report PASS, 10 of 10: SS worst 132.2 ps (spread 30.1 ps), FF worst
  71.0 ps;
- scan shift through every chain of the routed netlist PASS, 24 of 24;
- four-state reset PASS on the RTL and on the routed netlist.

What failed or went unchecked
-----------------------------

- Setup on the checker's pair check (-64.5 ps) stands: the flavour-only ECO
  has no faster cell there, and the path needs a change at its cause in the
  RTL or a placement of the pair logic beside the tracker's pick.
- One shift hold path from ``scan_in[22]`` misses by 3.6 ps at FF, past the
  40 ps margin that the repair left on the placement estimate.
- Release 1.0 stays at ``fb1e827`` (run route_5); this run's hand-off is
  the candidate for the next release, whose documents have not yet been
  moved to it.
