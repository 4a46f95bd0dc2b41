Integration notes
=================

The device carries four copies of ``sousaphone_hex``, one for each x4 port of
the bifurcated x16 link. Each copy is a hard block that sits between its PHY
quad to the south and the fabric and transmit flit layer to the north. This
note says what you need to place and time a copy in the device top.

Views
-----

The hand-off views are written from the routed block. The flow reaches
detailed placement today, so none of them is built yet; this is the set that
the hand-off stage will write.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Use
   * - ``sousaphone_hex.gds``
     - Layout, streamed with the platform's layer map
   * - ``sousaphone_hex.lef``
     - Abstract: outline, pins on their edges, M1 to M7 obstructions, supply
       pins on the M9 straps
   * - ``sousaphone_hex_SS.lib``, ``sousaphone_hex_FF.lib``,
       ``sousaphone_hex_TT.lib``
     - Timing views, each written in a session with only that corner loaded
   * - ``sousaphone_hex.v``
     - Final netlist
   * - ``sousaphone_hex_SS.spef``, ``sousaphone_hex_FF.spef``
     - Extracted parasitics
   * - ``func.sdc``, ``shift.sdc``
     - Constraints by mode

The timing views are written from an SDC without ``set_driving_cell``, because
the view would otherwise count the port's driver into every arc.

Placement
---------

The block is about 4:1 and must be placed unrotated, with its south edge
towards the PHY. Lane N's pins sit under PHY lane N, in the PHY's lane order,
and ``core_clk`` and ``scan_clk`` enter at mid-south. The transmit beats, the
replay request, the AHB-Lite slave and the scan control pins are on the north
edge, with the AHB pins at the west end.

Signals inside the block use M1 to M7. M8 and M9 carry power, and the block's
supply pins are its M9 straps (VDD and VSS). Join them with the device grid on
M9 over the whole length of the block.

Power
-----

The static drop limit is 2% of the supply per rail. The block's own grid is
given 1.5% from its M9 straps, so the device grid must deliver the supply to
those straps within 0.5%.

Clocks and resets
-----------------

``core_clk`` is the PHY transmit PLL's clock at the line rate / 64. Each
``rx_clkN`` comes from lane N's CDR and is asynchronous to ``core_clk`` and to
the other lanes. ``hclk`` is the fabric's 250 MHz clock. Insertion delay inside
the block is at most 350 ps for every clock, so the device top can balance the
four copies against its own registers from the block's Liberty view.

``core_rst_n`` and ``rx_rst_nN`` may be asserted and released at any time,
independently. ``hresetn`` must be released synchronously to ``hclk``, as
AHB-Lite requires, because the AHB block uses it directly as a synchronous
reset.

Scan
----

The block has full scan with 24 chains: chains 0 to 3 on the lanes' write
sides, chain 4 on ``hclk`` and chains 5 to 23 on ``core_clk``. In shift mode
``scan_mode`` is 1 and every domain root inside the block runs from
``scan_clk``. ``scan_en`` is also the test enable of every clock gate. Every
SDFHx1 has only QN, so each flop inverts the data that it passes on; a chain
of N flops delivers its input at ``scan_out`` after N cycles, inverted when N
is odd. The chain lengths are in the stitch report of each run.

Port timing
-----------

The port budgets are those of the plan's timing budgets. The lane inputs are
timed 400 ps after their ``rx_clkN`` at the pin. Transmit outputs are due
500 ps before ``core_clk``, and ``tx_ready`` must arrive within 500 ps after
it. AHB inputs arrive 1.8 ns after ``hclk`` and outputs are due 2.0 ns after
it.
