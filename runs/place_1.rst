Run place_1: first placement of the whole RTL
=============================================

The first run of the flow through detailed placement on the whole RTL, at
the real 1.0 GHz clock, on the tree between commits ``23c712a`` and
``fffa3ca`` (the RTL of ``fffa3ca`` less the old-copy rule of the flit check
and the flush count of the deskew, which touch neither of the failing path
groups). ``make place``, 8 threads, SS corner with OCV derates and setup
uncertainty, wires estimated from placement.

.. image:: place_1.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 77,689 (tracker 25,534, checker 16,513, lanes 4 x 2,159)
   * - Core, die (um)
     - 432.7 x 108.3, 434.9 x 110.4
   * - Utilization at floorplan, placed
     - 54.0%, 55%
   * - Placed cells
     - 98,895, of which about 16,000 tie cells on the unstitched scan inputs
       and 1,996 taps
   * - SLVT share
     - 12.3%
   * - core_clk WNS, TNS (global placement)
     - -323.4 ps, -504 ns
   * - core_clk WNS, TNS (detailed placement)
     - -328.9 ps, -514 ns
   * - rx_clk0..3, hclk WNS
     - +479.7 ps or more, +1,132.6 ps
   * - Wall time
     - synthesis 114 s + 15 s, scan 10 s, floorplan 8 s, grid 3 s, global
       placement 502 s, detailed placement 28 s

Worst path groups on ``core_clk`` after detailed placement (worst slack in ps,
endpoints, startpoint to endpoint register), from a path count over 4,000
failing endpoints::

   -328.9     2 u_core_reset_sync.stage2_reg -> u_tracker.pick_valid[*]
   -292.9     1 u_unpack.msg_valid[*] -> u_tracker.busy_raw
   -267.3    16 u_checker.queue_item[*] -> u_checker.queue_decided[*]
   -255.7   464 u_checker.queue_item[*] -> u_checker.queue_item[*]
   -242.8   653 u_checker.queue_tag_line[*] -> u_tracker.line_state[*]
   -238.3     1 u_generator.query_candidate[*] -> u_generator.issue_stage_blocked
   -228.9   256 u_core_reset_sync.stage2_reg -> u_tracker.g_row[*].u_row_clock_gate.u_icg
   -199.0     1 u_core_reset_sync.stage2_reg -> tx_valid
   -168.4    50 u_checker.beat_read -> u_bank0.compare_data[*]

Diagnosis
---------

Three causes make up almost all of the misses. The synchronous core reset
leaves one synchronizer flop and fans out to about 16,000 flops and 256 clock
gates over the whole 430 um length, so its buffer tree alone takes most of
the cycle. The tracker reads its 256-entry side table and 512-entry line
state straight from unpack's and the checker's registers through 256:1 and
512:1 multiplexers. The checker's commit queue decides, updates and shifts
its entries in one cycle. The lane clocks and ``hclk`` have wide margins.

The layout picture shows the middle region full, with the tracker and meta
macros stacked at mid-width and the south strip crowded under bank 0.

Fix
---

The next RTL gives every unit its reset from a local register one cycle after
the synchronizer, registers the side-table and line-state reads and the
generator's line check, and splits the commit queue's decision over two
cycles, within the receive-latency budget of 8 cycles.

Not checked in this run: hold (no clock tree yet), routing, and scan chains,
which were not stitched.
