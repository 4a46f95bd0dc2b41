Sousaphone-HEX plan
===================

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the validation
device. The device carries four copies, one per port of a bifurcated x16 link.
The block acts as host to a Type 3 memory expander over 256-byte flits at
64 GT/s. It is one flat level, ``sousaphone_hex``, in ASAP7 with a 1.0 GHz
core clock, about 50,000 placed cells and 12 SRAM macros, in an outline of
about 4:1 between the PHY (south) and the fabric and transmit flit layer
(north).

What is seen at the ports and registers is specified in ``interface.rst``.
This document gives the units, the floorplan, the clocks, resets and scan, and
derives the main sizes and margins. ``integration.rst`` says how the block is
placed in the device top.

Data flow
---------

The core datapath carries one 256-bit beat a cycle, which is the link rate:
four lanes of 64 bits at 1.0 GHz, or 32 bytes a cycle. A flit is eight beats
and a half is four.

Each lane slice writes its beats into an elastic buffer on its own recovered
clock. The deskew reads the four buffers in lockstep on ``core_clk``. The flit
check registers each beat, computes the CRC of each half and the FEC
syndrome, and gives each half its verdict. The unpack takes up to two headers
a cycle from the control beats and passes the data beats of read completions
to the shadow banks. The tracker looks up each completion's tag, the shadow
bank compares its line, and the checker commits every message of an accepted
half in link order. The generator issues reads and writes, answers snoops and
packs transmit beats. The AHB block on ``hclk`` holds the configuration and
counters and reads the error log.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Function
   * - ``hex_lane_rx`` (4)
     - ``rx_clkN``, ``core_clk``
     - Input registers, SKP removal, elastic buffer of ``EB_DEPTH`` entries,
       Gray pointers with two-stage synchronizers both ways, flush and hunt
   * - ``hex_deskew``
     - ``core_clk``
     - Lane alignment, lockstep read with one cycle of lookahead
   * - ``hex_flit_check``
     - ``core_clk``
     - CRC per half, FEC syndrome, sequence, replay request and timeout
   * - ``hex_unpack``
     - ``core_clk``
     - Two headers a cycle, DRS data beats
   * - ``hex_tracker``
     - ``core_clk``
     - 256 tags in two 128x64 two-port macros, per-tag state, lookup queues,
       free-tag pick
   * - ``hex_shadow_bank`` (2)
     - ``core_clk``
     - 256 lines of 512 bits and a meta word each, write register, the
       512-bit compare beside the macros
   * - ``hex_checker``
     - ``core_clk``
     - Commit in link order, retire, snoop table, latency monitor, error log
       stage
   * - ``hex_generator``
     - ``core_clk``
     - Seeded requests, credits, BIRsp and BIConflict, transmit beats, meta
       port
   * - ``hex_core_regs``
     - ``core_clk``
     - Configuration copy, counters and snapshot
   * - ``hex_log_fifo``
     - ``core_clk``, ``hclk``
     - Error log, asynchronous FIFO of 16 records
   * - ``hex_ahb_regs``
     - ``hclk``
     - AHB-Lite slave and registers

Kit cells stand behind wrappers: ``hex_sram_256x128``, ``hex_sram_256x32``,
``hex_regfile_128x64``, ``hex_clock_gate`` (ICG with test enable),
``hex_clock_mux``, ``hex_sync`` and ``hex_reset_sync``.

Receive latency
~~~~~~~~~~~~~~~

The budget is 8 core cycles from the elastic-buffer read of a half's last beat
to the retire of the first message that lies wholly in the half. The stages
are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Elastic-buffer read register, in the lane slice
   * - 1
     - Lane beats registered at the flit check, after up to 150 um of wire
   * - 2
     - CRC term of the last beat registered; header slots of the half decoded
   * - 3
     - Half's CRC compared (verdict); tracker read presented with the decoded
       tag
   * - 4
     - Tracker entry registered; shadow read presented with its address
   * - 5
     - Shadow line out of the macros; 512-bit compare in the bank
   * - 6
     - Compare result at the checker
   * - 7
     - Retire: tag freed, counters and error log written

Headers stand in the half's first beat, so their lookups start three cycles
before the verdict. The first message of a half is therefore looked up and
compared by the time its half is accepted, and it retires with one cycle of
margin. A DRS whose data ends in the half's last beat is the worst case, and
it is the one that the table follows.

Commit queue
~~~~~~~~~~~~

The table above follows one message. A message also waits for the items
ahead of it in the checker's commit queue, which commits in link order, two
items a cycle at most (lanes 0 and 1). The count below gives the worst legal
sequence, with cycle 0 as the elastic-buffer read of the last beat of the
half that is timed, and *T* as that read for half 1 of a flit.

An item is ready once its half has its verdict, which is cycle 4 after that
half's last beat. The second DRS of a flit waits for half 1, because its data
ends there, and the items behind it in slot order commit with half 1 too. A
third DRS also waits for its compare and is ready at cycle 5. These are the times of
the RTL, which make test-receive-latency shows: the three DRS at the head of
its first full flit commit at cycles 0, 4 and 5 after that flit's last beat.
They are earlier than the last rows of the table above, which give one
message's stage budget with a cycle of margin. When half 1 fails or is lost
(a verdict comes for a later half), the second DRS and every item behind it
are dropped, and the returned copy brings them back in slot order.

Lane 1 commits beside lane 0 unless the pair rule refuses it. The rule
refuses two retires on one tracker macro, which the requirements fix, two
items that are each timed by the latency monitor, two messages for one tag, a
BIConflictAck ahead of a DRS on its line, and two BIConflictAcks.

Before release 2.0 the last rule covered any two items that were each a
BISnp, a BIConflictAck or a resolved DRS, because the checker had one port for
their effects. The worst sequence was then 10 cycles. A flit of eight retires on
macro 0, whose second DRS stands in slot 1, commits its last seven items in
cycles *T*-4 to *T*+2 of the next flit, one a cycle. That next flit holds two
Cmp, a DRS and a resolved DRS on macro 0 in half 0, then three BISnps ahead of
a BIConflictAck in half 1, so its eight items take *T*+3 to *T*+10 and the
BIConflictAck, the first tag retire of half 1, comes at cycle 10. The device
then has four BISnps unanswered, the most that it may
(Sousaphone-HEX interface, section Device behaviour).

Lane 1 now works against the snoop table and line states as lane 0 leaves
them, so a BISnp commits beside any item that the rule allows. The checker has
two snoop answer ports and two meta update ports to the generator, in lane
order, and one port for the BIConflictAck's answer and resolve, which is why
two of them never pair. The bound then follows in three steps.

1. Every item of a flit has committed by cycle *T*\ +10 of that flit. Assume
   it for the flit before, whose *T* is 8 cycles earlier, so the queue is free
   from *T*\ +3. An item ahead of the flit's second DRS in half 0 is ready
   by *T*, and any other item by *T*\ +4, or *T*\ +5 for a third DRS, so
   item *i* is ready by *T*\ +3+\ *i* for every *i* >= 1. Item 0 is ready by
   *T*, or by *T*\ +4 when half 0 holds no message, and the flit then has
   four items at most. The queue commits at least one ready item a cycle, so
   item 7 commits by *T*\ +10.
2. Half 1. Its timed item is item *k* (slot 4 to 7), and the items from slot 4
   up to it are BISnps, because every other legal message there retires a
   tag. With one item a cycle from *T*\ +3, *k* = 4 or 5 commits by cycle 8.
   For *k* = 6 or 7 the BISnps pair with each other or with their
   neighbours, and whatever lane item 4 takes, two of the items 3 to 7 go as
   lane 1, so item 7 commits by *T*\ +8. Two BISnps for one line cannot be
   in the queue together, because the device sends the second only after the
   BIRsp of the first, which leaves after its commit.
3. Half 0. Its timed item is item *j* (0 to 3): a DRS can't stand ahead of
   the first DRS, so the items ahead of it are BISnps. Half 0's last beat is
   read at *T*\ -4 and its items are ready by *T*, so from *T*\ +3 items 0
   and 1, then 2 and 3, commit as pairs, and item *j* commits by *T*\ +4,
   cycle 8 of half 0.

Both halves reach 8 cycles. Half 1 does so with the sequence above, and half 0
with three BISnps and a Cmp in slots 0 to 3 behind the same flit of eight
retires. The queue holds at most the three items that the previous flit has
left at *T* and the eight of the flit, against its 16 entries. The count
covers back-to-back accepted flits. A rejected half commits nothing, and its
items leave two a cycle.

Each sequence that sets the bound is a directed test (``make
test-receive-latency`` and its cases, 8 cycles at most), and the top-level
testbench drives the half-1 sequence in its ``tracker`` run. ``make
proof-receive-latency`` states the bound for every sequence of accepted flits
back to back over the unpack, tracker and checker, with the interface's flit
rules as assumptions and everything else free. Its induction did not close in
an hour, so the bound is not proved. On the RTL as built, a bounded run from
reset found no counterexample in 32 cycles of flits back to back, which
covers the half-1 sequence above, a bounded run with idle cycles anywhere
found none in 20 cycles, and the cover reaches a figure of 8.

The change adds a second snoop table lookup behind lane 0's and second
pushes into the generator's answer FIFO and meta update queue. The pair rule
is decided a cycle ahead and registered, on the critical path of route_14
(``u_tracker.side_low[0]`` to ``u_checker.slot_pair[3]``). Its last term now
takes only the class and verdict of two BIConflictAcks, where it used to take
the resolved state of a DRS's record, which depends on the late issue. A slot
gets no pair flag in the cycle in which it is written, and its flag is worked
out in the next cycle from the slot's own state, so the tracker's side table
read of the entering item ends in the slot flags. An item can therefore go as
lane 1 from the second cycle after it enters the queue. The count is not
changed by this, because the items that it pairs (items 3 to 7 of half 1 and
items 0 to 3 of half 0) enter the queue at least two cycles before they
commit: a half's headers stand in its first beat and enter one a cycle,
while its items wait for its verdict.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

The requirements accept 6 to 12 entries, for 2 to 8 ns of lane skew, and the
testbench runs with lanes 4 ns apart. The buffer is full as the write side
sees it, and that view lags the reads. While the core waits for the latest
lane's flit start, the earliest lane collects its lead of 4 beats, 3 more
while the latest lane's pointer crosses two synchronizer stages and the read
decision, 3 more while the read pointer crosses back to the write side (its
Gray register and two stages), and 1 for 300 ppm of drift between SKP ordered
sets (at most 256 beats apart, 0.15 beats between two lanes, rounded up).
That is 11 entries. One more covers the SKP ordered sets' length, which
differs from lane to lane by a beat. The depth is therefore 12, the top of the
accepted range.

The plan's first count of 8 (floor 10) left out the read pointer's way back.
A unit run of one lane slice and the deskew at 10 entries, lanes 4 ns apart
and ``rx_clk`` 300 ppm fast, overflowed the earliest lane three times in
11 us, and passed at 12 entries.

The pointers count over ``2 x EB_DEPTH`` codes from the middle of the
reflected Gray sequence (for 12, indices 4 to 27 of the 5-bit sequence), so
every step and the wrap change one bit.

Floorplan
---------

The core is about 4:1, with the PHY to the south and the fabric and transmit
flit layer to the north. Its size is derived from the first synthesis at a
starting utilization of 52% (see *Size*). The 84 um data macros nearly span
the height, so they stand as columns flush with the north edge, above a south
strip of about 14 um that runs the whole length. The PHY lanes sit at 1/8,
3/8, 5/8 and 7/8 of the width.

.. list-table:: Regions (x as a share of the core width)
   :header-rows: 1
   :widths: 16 84

   * - x
     - Region
   * - 0 to 5%
     - AHB block, configuration, counters and error log, under the AHB pins
   * - 5 to 31%
     - Shadow bank 0: four data macros in two facing pairs (MY then R0), each
       pair around a 14 um channel that holds the bank's write register, hold
       buffers and compare; lane 0 slice in the south strip above its pins
   * - 31 to 69%
     - Lanes 1 and 2 above their pins; deskew, flit check, unpack, tracker
       macros, checker, generator and both meta macros; transmit pins above,
       ``core_clk`` and ``scan_clk`` below. The two tracker tables stand back
       to back at the centre of the north edge, pins outwards, and each meta
       macro one 14 um channel further out, pins towards its bank, so that
       east-west wires pass under all four. Stacked in one column, the four
       left the middle 26 um of height for east-west wires, and global
       routing overflowed there (run ``cts_1``).
   * - 69 to 95%
     - Shadow bank 1, mirrored; lane 3 slice in the south strip
   * - 95 to 100%
     - Spare, for repair and hold buffers of lane 3 and bank 1

Each lane slice sits above its own pins, with the write side, both
synchronizers and the read side together, so the Gray buses stay short. The
lane beats run to the middle through the south strip on M2 and M4, and over
the macros on M6. The macros' pins are all on M4 along one long edge, so the
macros stay unrotated (R0 or MY) and face a logic channel.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Source
     - Period
     - Serves
   * - ``core_clk``
     - PHY transmit PLL
     - 1.0 ns
     - Every core unit and the SRAM macros
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY CDR, one per lane
     - 0.9997 ns (1.0 GHz +300 ppm)
     - The write side of one lane slice
   * - ``hclk``
     - fabric
     - 4.0 ns
     - The AHB block and the log FIFO's read side
   * - ``scan_clk``
     - tester
     - 10 ns
     - Every domain in scan shift

``core_clk`` enters at mid-south, passes its scan mux, and drives a balanced
trunk that runs east and west along the core on M6, with taps in the bank
channels, the south strip and the middle, never over a macro. Each tap feeds a
local tree, and the SRAM clock pins hang on the register tree. The targets are
80 ps of skew and 350 ps of insertion at every corner. RVT clock cells give
about 390 ps at SS over the 260 um to the farthest sink, so clock buffers,
muxes and gates are LVT, or SLVT where a stage of the ``core_clk`` tree needs
it to meet 350 ps at SS. SLVT clock cells count in the 25% share, and no
clock cell is RVT.

.. list-table:: Clock insertion budget at SS
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - Scan mux
     - 50
   * - Trunk, two stages to the tap
     - 110
   * - Tap to leaf
     - 140
   * - Margin
     - 50
   * - Total
     - 350

The trunk as planned, LVT buffers along the south strip with the tree
builder under each tap, was slower than the budget, because the tree builder
adds its own root under every tap (run ``cts_2``, attempt 1). The flow now
builds each clock's tree itself at a fixed depth: leaves of at most 24
registers within 40 um, levels split at the median, gates standing in for a
buffer at their own level and cloned where their registers spread, and the
two levels under the root kept in the south strip, so that the trunk runs
level east and west and climbs once. Every sink is seven cells after the mux.
On the placement estimate it gives 82.7 ps of skew and 424.4 ps of insertion
at SS and passes at FF. Routed and extracted, release 1.0 (run ``route_5``)
reads 98.9 ps and 436.7 ps at SS and 63.2 ps and 280.6 ps at FF; run
``route_6``, whose core tree came out one level shallower after an RTL
change, reads 67.7 ps and 397.0 ps at SS, so skew is met at both corners
there and insertion at SS is 47 ps over the budget. Run ``route_3`` still
used the tree builder from each root mux (132.9 ps and 440.2 ps at SS,
routed).

Run ``route_11``, the signed-off block, reads 90.8 ps and 402.8 ps at SS and
67.8 ps and 270.8 ps at FF. Its clock report measures the latest path
against the budget: the mux 31.3 ps of its 50, the trunk (root and the two
strip levels) 148.6 ps against 110, and four stages from tap to leaf 222.9
ps against 140, since every sink is seven cells after the mux at 31 to 76 ps
a stage. A rule of twice the width and spacing on the 15 top nets took only
4.7 ps off (run ``cts_3``), so insertion follows the count of stages, not
the wires. The skew at SS comes from thin branches: the earliest register
sits on a leaf with one register under a second level with two children.
Both misses are listed in ``signoff/pending``.

Every stage of that path is a cell delay that SLVT shortens, so the
``core_clk`` tree now uses SLVT for its mux, buffers and gates, and ICGx5
for its gates. The other trees stay LVT. On route_11's placed block the
placement estimate moves from 87.4 ps and 412.0 ps to 68.1 ps and 349.5 ps
at SS (run ``cts_4``, which also lists the variants that lost). The end taps
still sit about 20 ps behind the middle ones, from the 252 um of trunk wire
between the mux and an end tap. Routed and extracted, run ``route_12`` reads
78.4 ps and 344.9 ps at SS and 62.3 ps and 249.9 ps at FF, so both targets
are met at both corners, with 1.6 ps of skew and 5.1 ps of insertion to
spare instead of the budget's 50 ps of margin. The trunk takes 128.1 ps of
its 110 and the tap to leaf 190.6 ps of its 140. The shorter tree also takes
OCV off the clock paths: the functional repair ended at +8.6 ps on the
placement estimate, against -12.5 ps in route_11.

Each ``rx_clkN`` serves only its lane's write side, 878 flops at 12 entries,
and has the same targets. ``hclk`` serves the AHB block at the west end.

Every domain root has a ``hex_clock_mux`` that selects ``scan_clk`` when
``scan_mode`` is 1. In shift mode all six roots run from ``scan_clk`` at
100 MHz. The shift constraints hold ``scan_mode`` at 1 and leave ``scan_en``
free, because an ICG whose test enable is held at 1 passes no edge in the
timer and would leave its registers untimed. Chains never cross a domain: one
chain for each lane (878 flops), one for ``hclk`` (416), and 19 on
``core_clk`` of 664 or 665 flops, 24 in all (run ``place_2``). The lane
chains set the shift length. Scan flops are SDFHx1, which has only QN, so the chains invert. ASAP7 has
no scan flop with an asynchronous reset, so the logic uses synchronous resets
from a per-domain ``hex_reset_sync``, and only the synchronizers' own stages
stay off the chains. Those stages clear asynchronously and release on the
second clock edge (DFFASRHQNx1), because a lane clock that starts after its
reset has ended would otherwise never see the reset. No chain ends on a synchronizer's first stage.

Clock gates (``hex_clock_gate``, with the test enable on ``scan_en``) stand on
each elastic-buffer entry, the shadow banks' write registers, the error log,
the configuration registers and other wide registers that are often idle.
Each domain's reset is ORed into every clock-gate enable, so registers behind
a closed gate still reset.

Both sides of every Gray FIFO are held in reset while either domain is,
because a pointer that jumps to 0 on one side changes several bits at once.
``hresetn`` is deasserted synchronously by the fabric, so the AHB block uses it
directly as a synchronous reset, timed as an AHB input.

The core reset's synchronizer drives one register for each core unit, placed
near it, and every unit takes its reset from that register, one cycle after
the synchronizer. The copies are kept apart in synthesis, so that no single
flop drives the synchronous reset of about 16,000 flops across the core.

Timing budgets
--------------

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
Port budgets count from the mean clock arrival at the registers, except the
lane inputs, which are timed against the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - func
     - shift
   * - ``core_clk``
     - 1.0 ns, setup uncertainty 30 ps, hold 10 ps
     - not created
   * - ``rx_clk0`` to ``rx_clk3``
     - 0.9997 ns, 30 ps, 10 ps
     - not created
   * - ``hclk``
     - 4.0 ns, 120 ps, 10 ps
     - not created
   * - ``scan_clk``
     - not created
     - 10 ns, 30 ps, 10 ps
   * - ``rx_*`` inputs
     - 400 ps after ``rx_clkN`` at its pin
     - 20% of the period
   * - ``tx_*``
     - outputs due 500 ps before ``core_clk``; ``tx_ready`` 500 ps after it
     - 20%
   * - AHB
     - inputs 1.8 ns, outputs 2.0 ns
     - 20%
   * - ``scan_*``
     - 20% of the delay's clock
     - 20%
   * - Every port
     - driven by BUFx4_ASAP7_75t_R, outputs load 10 fF
     - the same

``tx_ready`` has no budget in the requirements. It gets the same half cycle
as the transmit outputs, because the transmit flit layer launches it from a
register on ``core_clk``.

Lane input hold is timed against the pin. With the data 400 ps after the
clock at the pin and about 350 ps of insertion to the capture flop, hold has
about 40 ps before the hold uncertainty and derates.

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. The Gray pointer buses use 600 ps, and every other
crossing 1.0 ns.

Power
-----

The grid has M1 and M2 rails and M5 to M9 straps. The block's supply pins are
its M9 straps. Signals route on M1 to M7, and M7 carries little signal wire, so
its straps are as dense as those on M5 and M6.

.. list-table:: Supply straps (each pair is one VDD and one VSS strap)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M5
     - 0.12
     - 5.4, and 1.08 over the tracker and meta memories
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 5.4
   * - M8
     - 1.6
     - 8.0
   * - M9
     - 1.6
     - 12.0

The static drop limit of the requirements is 2% of the supply on each rail.
The block's own grid is given 1.5%, measured from its M9 straps, and the
device top's grid the other 0.5%, because their drops add. The drop is taken
at the sustained workload's power. Each memory draws its Liberty power at the
workload's activity plus a fixed 2.5 mW for each fakeram_256x128 and 1 mW for
each other macro. In run ``route_1`` that came to 5.3 mW for each data macro,
3.8 mW for each meta macro and 6.5 mW for each tracker table, 64 mW of the
block's 101 mW.

The drop concentrates at the tracker tables, which stand back to back at the
centre of the north edge. On the ``route_1`` grid (M7 at 21.6 um, M8 and M9 at
24 um, M5 at 5.4 um everywhere) it read 3.28% on VDD there. An estimate on the
same database with the grid above gave 0.79%, and sign-off on run ``route_2``
read 1.16% on VDD and 1.02% on VSS.

Size
----

The requirements plan about 50,000 placed cells. The first synthesis of the
whole RTL gave 77,689 cells (run ``place_1`` in ``runs/``), so the planned
size is corrected to about 80,000 synthesized cells and, with buffers and
taps, about 85,000 placed. The tracker (25,500 cells) and the checker
(16,500) are the excess over the plan. Completions without data are answered
from per-tag state in flops (R14), which costs about 4,300 flops with their
256:1 and 512:1 reads, and the checker commits in link order with a snoop
table, which the snoop outcomes of the specification need. Either could be
made smaller only by giving back the fix of R14 or an outcome of the
specification, and nothing was added to reach a size. The lane
slices (four of about 2,200 cells at 12 entries), the flit check with its
CRC (5,200) and the banks' 512-bit compares (2,300 each) are as planned. The
outline is derived from the cell area and the 12,500 um2 of macros at 52%
utilization and 4:1.
