Integration notes
=================

The device carries four copies of ``sousaphone_hex``, one for each x4 port of
the bifurcated x16 link. Each copy is a hard block that sits between its PHY
quad to the south and the fabric and transmit flit layer to the north. These
notes give what you need to place, power, clock and time a copy in the device
top.

These notes describe the routed database of run ``route_18``: release
2.0's design with the alignment mend of commit ``bbbfc91``, built with the
flow of commit ``67b7e4e``. Every figure below comes from that run. Its
sign-off verdict is ``SIGNOFF PASS sousaphone_hex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Figures that
rest on the memories' typical-only views are estimates.

The build of run ``route_18`` adds to release 2.0 one mend of the RTL and
changes no port, pin, outline, clock, constraint or rule of the interface.
After a flush the block now starts to read its lanes as soon as every lane
shows a flit start, where it used to wait for the hold after the flush. So
lanes that restart on one SKP ordered set early in that hold no longer
overflow an elastic buffer, and the block no longer flushes again, counts
``REALIGNS`` and asks for a replay after such an alignment (Sousaphone-HEX
interface, section Lane receive). A device top built for release 2.0 takes
this build as it is, with its new abstract, timing views and figures.

Release 2.0 changes no port, pin, outline, clock or constraint from release
1.1, so a device top built for 1.1 takes it as it is, with its new abstract,
timing views and figures. Inside the block, the receive latency is at most 8
core cycles on every legal sequence (1.1 reaches 10 on one). Four rules of
the interface changed, and the device top and its software must allow for
them:

- A MemRd is made only while it leaves a Req credit, so traffic with reads
  needs a ``CREDIT_INIT`` Req count of at least 2. With 1, the generator
  stops at its first MemRd.
- A BISnp committed after ``core_rst_n`` is released, during the clear or
  ``RESPONSE_WAIT``, is answered once ``ENABLE`` has loaded the credits.
- The messages behind a flit's second DRS commit with half 1, and a lost
  half 1 brings them back from the returned copy.
- The link partner must be reset with ``core_rst_n``, and it sends only idle
  flits until the block has aligned its lanes (see *Resets*).

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die (the abstract's outline)
     - 436.860 x 110.970 um, fixed at RTL freeze
   * - Core
     - 434.700 x 108.810 um, 1.080 um inside the die on every side
   * - Signal layers
     - M1 to M7, with every pin on M5
   * - Supply layers
     - M8 and M9, with the supply pins on the M9 straps
   * - Macros
     - 12 SRAM macros inside the core

Place each copy in R0, with its south edge towards the PHY. The lane pins
follow the PHY's lane order from west to east, lane 0 at the west end, and
each lane's pins must sit under its own PHY lane. You may use MY only under a
PHY quad whose lanes run from east to west, because mirroring reverses the
lane order on the south edge and moves the AHB pins to the east end. R180 and
MX are not allowed, because they turn the lane and clock pins away from the
PHY.

Pins
----

Every pin is 0.024 x 0.240 um on M5 and touches the die edge. Take the exact
positions from the abstract. The positions below are those that the
floorplan script sets, as x from the west edge of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Pins
     - Edge
     - Centre (um)
     - Pitch (um)
   * - Lane N: ``rx_dataN[31:0]``, ``rx_validN``, ``rx_startN``,
       ``rx_skpN``, ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN[63:32]``, in that
       order
     - south
     - 55.4, 164.1, 272.8 and 381.4 for lanes 0 to 3
     - 0.288
   * - ``core_rst_n``, ``core_clk``, ``scan_clk``
     - south
     - 218.4
     - 1.008
   * - ``tx_data[255:0]``, ``tx_valid``, ``tx_ready``, ``tx_replay_req``,
       ``tx_replay_seq[9:0]``
     - north
     - 218.4
     - 0.288
   * - ``scan_mode``, ``scan_en``, ``scan_in[23:0]``
     - north
     - west of the transmit pins
     - 0.288
   * - ``scan_out[23:0]``
     - north
     - east of the transmit pins
     - 0.288
   * - AHB-Lite (``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``,
       ``hsize``, ``hready``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``,
       ``hrdata``)
     - north
     - from 1.6 eastwards
     - 0.192

Each ``rx_clkN`` stands in the middle of its lane's pins, and ``core_clk``
enters at mid-south between the two middle lanes.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/flow/views/``. ``make signoff`` runs it too. The target fails when a
view is missing or empty, when an abstract pin is off the edge, and when a
supply is not a pin on the M9 straps. Run ``route_18`` wrote all eleven views
from its routed database, with the Liberty views at SS, TT and FF each in a
session of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``sousaphone_hex.gds``
     - Layout with fill, a copy of the flow's final GDS. The memories are
       empty cells, because the kit ships no layout for them.
   * - ``sousaphone_hex.lef``
     - Abstract: the outline, every signal pin on its edge and layer, ``VDD``
       and ``VSS`` as pins on their M9 straps, and obstructions on M1 to M8
       over the whole outline
   * - ``sousaphone_hex.v``
     - Routed netlist without fill, tap and decap cells, for timing and
       simulation
   * - ``sousaphone_hex_physical.v``
     - Routed netlist with every fill, tap and decap cell and the supply
       connections, for LVS
   * - ``sousaphone_hex_SS.lib``, ``sousaphone_hex_TT.lib``,
       ``sousaphone_hex_FF.lib``
     - Timing views of functional mode, each from extracted parasitics in a
       session with only its corner loaded
   * - ``sousaphone_hex_SS.spef``, ``sousaphone_hex_FF.spef``
     - Extracted parasitics
   * - ``sousaphone_hex_func.sdc``, ``sousaphone_hex_shift.sdc``
     - The constraints of each mode, flat, with every object resolved
   * - ``gray_table.rst``
     - The Gray pointer table, written by ``make gray-report``

The abstract blocks M8 as well as M1 to M7, because the block's own M8 straps
lie under it. M9 is left free between the supply straps, so that your straps
can join them.

The timing views are written from a copy of the functional constraints
without ``set_driving_cell``, because the view would otherwise count the
port's driver into every arc. Each view holds the clock insertion inside the
block in its arcs, so your tree sees each clock pin as a sink with that
latency.

The kit has one set of extraction rules, so both SPEF files hold the same
wires, and the corners differ only in their cells. The port delays of the
flat SDC files count from a register clock pin inside the block, chosen at SS
as the one nearest the mean arrival. Prefix their object names with the
instance's path when you time the device flat.

Power
-----

The block's supply pins are its M9 straps. They run north to south over the
height of the core, 1.6 um wide, with a ``VDD`` and a ``VSS`` strap in every
12 um. Feed every strap of both rails from your grid on M9, either at the
north and south edges or by straps of your own laid over them. The drop below
was measured with every strap fed.

The requirement allows a static drop of 2% of the supply on each rail. The
block is held to 1.5% inside its own grid, measured from its M9 straps, which
leaves 0.5% (3.5 mV at 0.7 V) for your grid between the bumps and those
straps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure, at the workload
     - Run ``route_18``
   * - Power of one copy
     - 101.1 mW (estimate, the memories draw 63.4 mW of it)
   * - Current on each of ``VDD`` and ``VSS``
     - about 144 mA (estimate, 101.1 mW at 0.7 V)
   * - Static drop inside the block, ``VDD``
     - 1.17% (8.16 mV)
   * - Static drop inside the block, ``VSS``
     - 1.27% (8.88 mV)

The four copies together draw about 578 mA on each rail (estimate,
run ``route_18``).

Clocks
------

Each clock enters at one pin and reaches its registers through the block's
own tree, which starts at that clock's scan mux.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 26 26

   * - Clock
     - Pin
     - Period
     - Insertion at SS, run ``route_18``
     - Insertion at FF, run ``route_18``
   * - ``core_clk``
     - south, middle
     - 1.0 ns
     - 277.4 to 349.3 ps over every sink, mean 313.1 ps (71.8 ps of skew); memory clock pins 292.7 to 349.3 ps
     - 193.0 to 249.6 ps over every sink, mean 221.9 ps (56.6 ps of skew); memory clock pins 205.9 to 249.6 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - south, in each lane's pins
     - 0.9997 ns
     - at most 216.3 ps (skew at most 23.6 ps)
     - at most 130.3 ps (skew at most 13.2 ps)
   * - ``hclk``
     - north, west end
     - 4.0 ns
     - 177.9 to 280.0 ps, mean 265.4 ps
     - 109.5 to 167.0 ps, mean 159.3 ps
   * - ``scan_clk`` (shift mode)
     - south, middle
     - 10 ns
     - 194.5 to 443.9 ps, mean 350.2 ps
     - 116.0 to 282.4 ps, mean 232.3 ps

The targets are 80 ps of skew and 350 ps of insertion for ``core_clk`` and
each ``rx_clkN``. Every clock meets both targets at SS and FF in run ``route_18``, ``core_clk``'s insertion by 0.7 ps at SS. The timing views of this build
carry the insertion of run ``route_18``. ``hclk`` and ``scan_clk`` have no
target of their own. The clock report gives their insertion so that you can
balance against it, ``scan_clk`` in shift mode, where it drives every
register of the block through the root muxes.

The clocks are asynchronous to each other, so you need not balance one
against another. Balance each one against the registers outside that it
meets.

- ``core_clk``: the transmit budgets count from the mean arrival at the
  block's registers. Balance the transmit flit layer's registers against
  that arrival, which the timing view gives as the insertion in its arcs.
- ``rx_clkN``: the lane inputs are timed against the clock at the block's
  pin, 400 ps after it. Route each lane's data and its ``rx_clkN`` from the
  PHY with matched delays, so that this relation holds at the pins.
- ``hclk``: the AHB budgets count from the mean arrival at the block's
  registers. Balance the fabric's AHB registers against it, as for
  ``core_clk``.
- ``scan_clk``: every scan port counts from the mean arrival in shift mode.
  Balance the tester's scan path against it.

The four copies share no path inside the device, so their trees need not
match each other.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Domain
     - Entry into the block
   * - ``core_rst_n``
     - ``core_clk``
     - Asynchronous. A ``hex_reset_sync`` in the core and one on each lane's
       write side take it, clear at once and release on the second edge of
       their clock.
   * - ``rx_rst_nN``
     - ``rx_clkN``
     - Asynchronous, taken as ``core_rst_n`` is, on lane N's write side and
       on its read side in the core
   * - ``hresetn``
     - ``hclk``
     - Used directly as a synchronous reset, so it must be released on an
       ``hclk`` edge and meet the AHB input budget

Reset the link partner (the transmit flit layer and the device) together with
``core_rst_n``. The block drops lane beats and sends nothing while the core is
in reset. After ``core_rst_n`` is released, the partner sends only idle flits
until the block has aligned its lanes, which takes at most 548 core cycles
from the release (Sousaphone-HEX interface, section Resets). Until that
alignment the block has no expected sequence number, so a flit that it misses
is never replayed. A BISnp that arrives after the alignment is answered, but
one that the device sent during the reset or before the alignment may never be
received. A flit layer that keeps running would take the next header beats as
the data of a MemWr that the reset cut short. The partner's reset must
therefore drop any message of which the flit layer holds only part, and the
device must abandon its open BISnps and the credits that it still owes. You
may assert and release ``hresetn`` alone at any time. A lane reset
(``rx_rst_nN``) in traffic must last at most 1,400 ns, so that the device's
retry buffer still holds the flits that it cuts off, and the way of a replay
request to the device and of a flit back to the lane pins must fit in the
margin that this leaves (Sousaphone-HEX interface, section Device behaviour).
Hold each reset for at least 4 cycles of every running clock of the domains
that it resets and of the far domain of each FIFO that it empties
(Sousaphone-HEX interface, section Resets). Both sides of a lane's elastic
buffer stay in reset while either ``core_rst_n`` or ``rx_rst_nN`` is asserted,
and a lane whose ``rx_clkN`` starts only after its reset has ended still
starts in reset and comes up on its own. When ``core_rst_n`` ends, the core
copies the configuration from the AHB block before it issues anything.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Clock domain
     - Flops, run ``route_18``
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``, one chain a lane
     - 878 each
   * - 4
     - ``hclk``
     - 416
   * - 5 to 23
     - ``core_clk``
     - 671 or 672 each

Hold ``scan_mode`` at 1 for the whole of a test, so that every domain root in
the block runs from ``scan_clk`` at up to 100 MHz. ``scan_en`` at 1 shifts,
and it is also the test enable of every clock gate. Chain K runs from
``scan_in[K]`` to ``scan_out[K]``. The scan flops (SDFHx1) have only QN, so
every flop inverts the data that it passes on, and a chain of odd length
delivers its input inverted. The lane chains set the shift length. No
synchronizer stage is on a chain.

Port budgets
------------

The block was closed against these budgets. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. Except at the lane
inputs, a delay counts from the mean arrival of its clock at the block's
registers.

In run ``route_18`` every budget is met in both modes at SS, TT and FF, with extracted parasitics and 5% OCV. The worst setup slack is 0.05 ps (functional mode, SS), and the worst hold slack 3.0 ps in the functional mode and 3.0 ps in shift mode (FF). The worst output is ``tx_valid``, with 17.3 ps of setup at SS, and the worst output hold 36.5 ps at FF (``hreadyout``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 23 23

   * - Ports
     - Mode
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``rx_dataN``, ``rx_validN``, ``rx_startN``, ``rx_skpN``
     - func
     - ``rx_clkN``
     - 400 ps, 400 ps, against the pin
     -
   * - ``tx_data``, ``tx_valid``, ``tx_replay_req``, ``tx_replay_seq``
     - func
     - ``core_clk``
     -
     - 0, 500 ps
   * - ``tx_ready``
     - func
     - ``core_clk``
     - 0, 500 ps
     -
   * - AHB inputs, ``hresetn`` included
     - func
     - ``hclk``
     - 0, 1.8 ns
     -
   * - AHB outputs
     - func
     - ``hclk``
     -
     - 0, 2.0 ns
   * - ``scan_mode``, ``scan_en``, ``scan_clk``
     - func
     - ``core_clk``
     - 0, 200 ps
     -
   * - ``scan_in[K]``, ``scan_out[K]``
     - func
     - chain K's clock
     - 0, 20% of the period
     - 0, 20% of the period
   * - ``core_rst_n``, ``rx_rst_nN``
     - func
     - ``core_clk``, ``rx_clkN``
     - 0, bounded by the reset crossing below
     -
   * - Every other port
     - shift
     - ``scan_clk``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - ``core_rst_n``, ``rx_rst_nN``
     - shift
     - ``scan_clk``
     - 0, bounded by the reset crossing below
     -

Timing exceptions
-----------------

These are every exception in the constraints. Lane rows stand for lanes 0 to
3 (N), and each crossing row is a ``set_max_delay -ignore_clock_latency``
with a ``set_false_path -hold`` on the same paths. The crossings are read in
both modes. In shift mode every clock is ``scan_clk``, so each crossing then
lies inside one clock, and the last column names what shows it safe there.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 28 24

   * - Exception
     - Mode
     - Clocks (from, to)
     - Reason
     - Inside one clock, shown by
   * - ``set_case_analysis 0 scan_mode``
     - func
     - every root mux
     - ``scan_mode`` is static in operation, and ``scan_clk`` runs only in
       shift
     -
   * - ``set_case_analysis 0 scan_en``
     - func
     - every scan flop and clock gate
     - ``scan_en`` is static low outside shift
     -
   * - ``set_case_analysis 1 scan_mode``
     - shift
     - every root mux
     - ``scan_mode`` is held at 1 through a shift
     -
   * - ``core_rst_n`` and ``rx_rst_nN`` to every reset-synchronizer stage,
       1.0 ns
     - func, shift
     - the reset's input clock to each synchronizer's clock, ``core_clk`` to
       ``core_clk`` and ``rx_clkN`` to ``rx_clkN`` among them
     - The raw reset is asynchronous and only the two-stage reset
       synchronizers sample it, so it needs only a recovery bound
     - The sign-off crossings check (scheme reset) shows that each raw reset
       reaches only reset-synchronizer stages, and the floorplan check's
       ``chain_synchronizers`` that no synchronizer stage is on a chain
   * - ``u_laneN.write_gray`` to ``u_laneN.u_write_gray_sync`` first stage,
       600 ps
     - func, shift
     - ``rx_clkN`` to ``core_clk``
     - Gray-coded pointer through two flops; each bit needs only its skew
       bound
     - ``chain_synchronizers`` and ``chain_ends``: no first stage is on a
       chain, feeds a scan input or ends one
   * - ``u_laneN.read_gray`` to ``u_laneN.u_read_gray_sync`` first stage,
       600 ps
     - func, shift
     - ``core_clk`` to ``rx_clkN``
     - as above
     - as above
   * - ``u_laneN`` entries to the read side and ``u_deskew``, 1.0 ns
     - func, shift
     - ``rx_clkN`` to ``core_clk``
     - An entry is read only once the synchronized write pointer shows it
       written, so it holds still while read
     - The read side takes its scan input while ``scan_en`` is 1, and the
       scan-shift simulation passes every chain
   * - ``u_laneN.read_epoch`` to its synchronizer, 1.0 ns
     - func, shift
     - ``core_clk`` to ``rx_clkN``
     - Flush toggle through two flops
     - ``chain_synchronizers`` and ``chain_ends``
   * - ``u_laneN.write_overflow`` to its synchronizer, 1.0 ns
     - func, shift
     - ``rx_clkN`` to ``core_clk``
     - Sticky flag through two flops, set until the next flush
     - ``chain_synchronizers`` and ``chain_ends``
   * - ``u_laneN.write_up`` to its synchronizer, 1.0 ns
     - func, shift
     - ``rx_clkN`` to ``core_clk``
     - Release level of the write side through two flops
     - ``chain_synchronizers`` and ``chain_ends``
   * - ``u_ahb_regs.config_data`` to ``u_core_regs.cfg_*``, 1.0 ns
     - func, shift
     - ``hclk`` to ``core_clk``
     - The held copy stays still from its toggle until the core has answered
     - The copy takes its scan input while ``scan_en`` is 1, and the
       scan-shift simulation passes every chain
   * - Configuration, snapshot and status toggles to their synchronizers,
       1.0 ns
     - func, shift
     - ``hclk`` to ``core_clk``
     - Each toggle is a level between requests, through two flops
     - ``chain_synchronizers`` and ``chain_ends``
   * - Their answers (``config_seen``, ``config_request``,
       ``snapshot_seen``, ``status_seen``) to their synchronizers, 1.0 ns
     - func, shift
     - ``core_clk`` to ``hclk``
     - as above
     - ``chain_synchronizers`` and ``chain_ends``
   * - ``u_core_regs.bank`` to ``u_ahb_regs.hrdata``, 1.0 ns
     - func, shift
     - ``core_clk`` to ``hclk``
     - The snapshot is read only after its answer has crossed back, and it
       does not change until the next request
     - The read register takes its scan input while ``scan_en`` is 1, and
       the scan-shift simulation passes every chain
   * - ``u_core_regs.status_word`` to ``u_ahb_regs.status_sample``, 1.0 ns
     - func, shift
     - ``core_clk`` to ``hclk``
     - as above
     - as above
   * - Error log write pointer to its synchronizer's first stage, 600 ps
     - func, shift
     - ``core_clk`` to ``hclk``
     - Gray-coded pointer through two flops. Synthesis merges its top bit
       with the binary count, so the bound names only the first stage.
     - ``chain_synchronizers`` and ``chain_ends``
   * - Error log read pointer to its synchronizer's first stage, 600 ps
     - func, shift
     - ``hclk`` to ``core_clk``
     - as above
     - ``chain_synchronizers`` and ``chain_ends``
   * - Error log records to ``u_ahb_regs.hrdata``, 1.0 ns
     - func, shift
     - ``core_clk`` to ``hclk``
     - A record is read only once the synchronized write pointer shows it
       written
     - The read register takes its scan input while ``scan_en`` is 1, and
       the scan-shift simulation passes every chain
   * - ``write_pending`` and ``write_held`` of the error log to their
       synchronizers, 1.0 ns
     - func, shift
     - ``core_clk`` to ``hclk``
     - Reset handshake levels through two flops
     - ``chain_synchronizers`` and ``chain_ends``
   * - ``read_pending`` and ``read_held`` of the error log to their
       synchronizers, 1.0 ns
     - func, shift
     - ``hclk`` to ``core_clk``
     - as above
     - ``chain_synchronizers`` and ``chain_ends``

The floorplan check (``make check-floorplan``) runs ``chain_synchronizers``
and ``chain_ends`` on every placed database, and ``make check-floorplan-bad``
plants such chains and expects both to fail. In run
``route_18`` the scan-shift simulation passed 24 of 24 chains on the routed
netlist (1,006 shift cycles), and the sign-off crossings check passed 15 of
15 items.

Gray pointer buses
------------------

Every Gray pointer bus must have each bit within 600 ps and a spread under
150 ps across its bits, from extracted parasitics at SS and FF. ``make
gray-report`` measures the ten buses and writes their table to
``build/flow/views/gray_table.rst`` with the views.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run ``route_18``
   * - Buses measured and passing
     - 10 of 10
   * - Worst bit at SS
     - 134.6 ps (``log_read_gray``)
   * - Widest spread at SS
     - 34.5 ps
   * - Worst bit at FF
     - 71.8 ps

The table below is ``gray_table.rst`` of run ``route_18``, as ``make
gray-report`` wrote it.

.. list-table:: Gray pointer buses, run ``route_18``, extracted, each bit within 600 ps and under 150 ps of spread
   :header-rows: 1

   * - Bus
     - Crossing
     - Bits
     - SS worst bit (ps)
     - SS spread (ps)
     - FF worst bit (ps)
     - FF spread (ps)
     - Result
   * - ``lane0_write_gray``
     - rx_clk0 to core_clk
     - 5
     - 101.6
     - 14.2
     - 51.6
     - 7.2
     - PASS
   * - ``lane0_read_gray``
     - core_clk to rx_clk0
     - 5
     - 103.6
     - 6.1
     - 53.3
     - 3.2
     - PASS
   * - ``lane1_write_gray``
     - rx_clk1 to core_clk
     - 5
     - 100.5
     - 14.3
     - 51.1
     - 6.9
     - PASS
   * - ``lane1_read_gray``
     - core_clk to rx_clk1
     - 5
     - 104.0
     - 5.9
     - 53.2
     - 2.7
     - PASS
   * - ``lane2_write_gray``
     - rx_clk2 to core_clk
     - 5
     - 103.6
     - 15.2
     - 52.4
     - 7.3
     - PASS
   * - ``lane2_read_gray``
     - core_clk to rx_clk2
     - 5
     - 105.7
     - 4.7
     - 54.1
     - 2.5
     - PASS
   * - ``lane3_write_gray``
     - rx_clk3 to core_clk
     - 5
     - 100.7
     - 14.8
     - 51.3
     - 7.2
     - PASS
   * - ``lane3_read_gray``
     - core_clk to rx_clk3
     - 5
     - 108.7
     - 8.7
     - 55.5
     - 4.4
     - PASS
   * - ``log_write_gray``
     - core_clk to hclk
     - 5
     - 93.3
     - 3.7
     - 47.6
     - 2.0
     - PASS
   * - ``log_read_gray``
     - hclk to core_clk
     - 5
     - 134.6
     - 34.5
     - 71.8
     - 20.7
     - PASS

SS from build/flow/final.odb, parasitics from build/flow/final.spef.
FF from build/flow/final.odb, parasitics from build/flow/final.spef.
