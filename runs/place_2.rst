Run place_2: retimed RTL with stitched scan chains
==================================================

``make place`` on commit ``3e1e47a`` (the tree was copied out and built in a
folder of its own), 8 threads, SS corner with OCV derates and setup
uncertainty, wires estimated from placement. It follows the fixes that
``place_1`` called for, and adds the scan-stitch stage after global
placement.

.. image:: place_2.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_1
     - place_2
   * - Synthesized cells
     - 77,689
     - 76,366 (tracker 21,480, checker 19,967)
   * - Placed cells (taps included)
     - 98,895, of which about 16,000 scan tie cells
     - 82,512, scan ties removed
   * - Core (um)
     - 432.7 x 108.3
     - 434.6 x 108.8
   * - Utilization at floorplan, placed
     - 54.0%, 55%
     - 54.0%, 53%
   * - core_clk WNS after global placement
     - -323.4 ps
     - -4.1 ps
   * - core_clk WNS, TNS after detailed placement
     - -328.9 ps, -514 ns
     - -15.1 ps, -0.19 ns
   * - rx_clk0..3, hclk WNS
     - +479.7 ps or more, +1,132.6 ps
     - +369.4 ps or more, +1,064.8 ps
   * - SLVT share
     - 12.3%
     - 13.2%

Scan chains after the stitch: 24 chains, 878 flops on each lane chain, 416
on ``hclk`` and 19 ``core_clk`` chains of 664 to 665 flops; 16,558 tie cells
removed from the scan inputs and 24 from ``scan_out``.

The worst path after detailed placement::

   core_clk  -15.1 ps  flit_check_reset -> tx_replay_req

Diagnosis and fix
-----------------

Four changes removed the misses of ``place_1``. Each unit takes its reset
from a register of its own one cycle after the synchronizer, and the copies
carry a keep attribute so that synthesis does not merge them. The tracker
registers its side-table and line-state reads, the generator registers its
line check, and the checker's commit queue decides a cycle ahead. The
testbench's latency figure stayed at 7 cycles and its throughput at 31.859
bytes a cycle.

The worst path left is the reset term that holds ``tx_replay_req`` low in
reset, into the port's 500 ps output budget. It is within the placement
target of -50 ps, and the clock tree's insertion delay and hold buffers are
not in yet, so the next stages will move it.

Wall time: synthesis 128 s + 16 s, scan replacement 11 s, floorplan 10 s,
grid 4 s, global placement 368 s, stitch 2 s, detailed placement 25 s.

Not checked in this run: hold, clock tree, routing, extracted parasitics and
the shift mode's timing.
