Run route_15: release 2.0 candidate, stopped after functional repair
====================================================================

``make signoff`` at commit ``6caa807`` in a fresh clone of main, with an empty
build folder, 8 threads. The commit holds release 2.0's RTL (the commit queue
with a second snoop port, the DRS record that follows its tag) as judged in
run ``place_4``, with the flow of route_14 unchanged. The run was stopped in
global route, because functional repair left setup 104.6 ps short at SS,
which no later stage of this flow has recovered.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Synthesis, flavours, scan, floorplan, grid
     - 209, 30, 17, 21, 7
     - 79,642 cells after synthesis; 52.9% of the fixed core
   * - Global and detailed placement
     - 938, 43
     - -31.6 ps and -62.2 ps at SS, as ``place_4`` at ``5ba46bf``
   * - Trees, shift repair, functional repair
     - 47, 507, 1,677
     - ``core_clk`` -104.6 ps at SS (TNS -5.66 ns) on the placement
       estimate, against route_14's +8.6 ps; hold +5.0 ps at FF
   * - Global route
     - stopped
     -

The stages shared the machine with unit tests and the CI sequence, which ran
at low priority, so the wall times are longer than route_14's.

The path
--------

The repair ends on the path that route_14 closed by 0.5 ps, the tracker's
side table read of the item entering the commit queue, into the pair flag::

   core_clk      -104.6 ps  u_tracker.side_low[1]$_DFF_P_/QN -> u_checker.slot_pair[13]$_DFF_P_/D

An OpenSTA report on ``7_repair.odb`` with propagated clocks and placement
parasitics gives -141.5 ps for it, against -12.7 ps for route_14's worst
pair path on its own ``7_repair.odb`` with the same script. The launch clock
is 426.9 ps at the side table flop and the capture clock 321.6 ps at the
pair flag. The data path takes 995 ps: five buffers and clones on
``side_low`` (270 ps), the side table pick, a 31.7 fF wire towards the
checker (123.8 ps at the gate it drives), then the intake item's retire
flags and the pair terms. The side table flops moved east against route_14
(centroid 361.9 um against 331.2 um), while the pair flags stayed near
148 um, so the path crosses about 210 um.

The pair rule itself is no longer than route_14's, but it takes the new
item's side table read in the cycle in which the item is written. The fix
that followed (run ``place_5``) gives a slot no pair flag in the cycle in
which it is written and works its flag out in the next cycle from the slot's
own state, so the side table read ends in the slot flags alone.

An earlier release run at ``3ad5de9`` (the RTL of ``ee59733``) was stopped in
global placement when ``place_4`` showed ``5ba46bf`` 38.7 ps better after
detailed placement.

What was not run
----------------

Global and detailed routing, the ECO stages, the views, sign-off and the own
reports did not run on this RTL. The CI sequence on a fresh clone of
``2d45048``, which has this RTL, passed 7 of 7 steps. Its first step,
``signoff run --only lock,design,bench,mutants,coverage``, gave bench 21 of
21 (``bench_max_rx_latency_cycles`` 8, the workload's receive latency 7),
99.56% of lines and 99.0% of branches, and mutants 27 of 30 with 20 of 20 in
control (survivors 0, 24 and 26).
