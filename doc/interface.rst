Sousaphone-HEX interface
========================

Sousaphone-HEX is the host side of one x4 CXL.mem port. It receives 256-byte
flits from a Type 3 memory expander on four lanes, checks each 128-byte half,
matches every response with the request that caused it, and checks read data
against its own shadow copy of a 32 KB window. It sends seeded reads and
writes, and answers the device's back-invalidate snoops, as 32-byte transmit
beats. This document gives what is seen at the ports and registers, fully
enough to verify the block from. The plan (``plan.rst``) gives the floorplan,
clocking and budgets.

All multi-bit fields are little-endian: bit 0 is the least significant bit,
byte 0 is bits 7:0, and word *w* of a beat is bits ``32w+31:32w``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``rx_clkN`` (N = 0 to 3)
     - in
     -
     - Recovered clock of lane N, 1.0 GHz +/-300 ppm, asynchronous to
       ``core_clk`` and to the other lanes
   * - ``rx_rst_nN``
     - in
     - async
     - Reset of lane N's write side, active low
   * - ``rx_dataN[63:0]``
     - in
     - ``rx_clkN``
     - Lane beat: bytes ``8N`` to ``8N+7`` of a 32-byte flit beat
   * - ``rx_validN``
     - in
     - ``rx_clkN``
     - Beat valid; a beat with ``rx_validN`` low is ignored
   * - ``rx_startN``
     - in
     - ``rx_clkN``
     - The beat is beat 0 of a flit
   * - ``rx_skpN``
     - in
     - ``rx_clkN``
     - The beat belongs to a SKP ordered set and carries no flit data
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``tx_data[255:0]``
     - out
     - ``core_clk``
     - Transmit beat (header or write data)
   * - ``tx_valid``
     - out
     - ``core_clk``
     - Transmit beat valid
   * - ``tx_ready``
     - in
     - ``core_clk``
     - The transmit flit layer takes the beat in this cycle
   * - ``tx_replay_req``
     - out
     - ``core_clk``
     - One-cycle pulse: ask the device to replay from ``tx_replay_seq``
   * - ``tx_replay_seq[9:0]``
     - out
     - ``core_clk``
     - Sequence number of the first flit to replay, valid with
       ``tx_replay_req``
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 250 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB reset, active low, deasserted synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 100 MHz; every domain root is muxed to it
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` at every domain root
   * - ``scan_en``
     - in
     - ``scan_clk``
     - Shift enable; also the test enable of every clock gate
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - ``scan_clk``
     - Scan chains; each ``scan_out`` bit shows its chain's last flop, and
       the device leaves it unused in functional mode

In functional mode ``scan_mode`` and ``scan_en`` are 0.

Lane receive
------------

A flit is 256 bytes, sent as eight beats of 32 bytes. Beat *b* of a flit is
made of beat *b* of each lane: lane N carries bytes ``8N`` to ``8N+7`` of the
beat. Beat 0 of every flit has ``rx_startN`` set on every lane.

The device follows these rules on every lane.

* Beats of one flit are sent on consecutive ``rx_clkN`` cycles with
  ``rx_validN`` high, except that a lane may drop ``rx_validN`` for a cycle
  between flits.
* SKP ordered sets are sent between flits only, at the same flit boundary on
  all four lanes, at least once every 32 flits and at least 4 flits apart. A
  SKP ordered set is 1 to 4 beats with ``rx_skpN`` and ``rx_validN`` high, and
  its length may differ from lane to lane, because each lane matches its own
  clock to the common flit stream with it.
* The lanes may be up to 4 ns apart (lane-to-lane skew) at the pins. Each
  ``rx_clkN`` may be up to 300 ppm fast or slow against ``core_clk``.

The block drops SKP beats and stores flit beats in an elastic buffer of
``EB_DEPTH`` entries per lane (12 as built). The core reads the four lanes in
lockstep, one 256-bit beat a cycle, whenever all four have a beat. It aligns
the lanes after reset, after a lane reset, after an overflow and whenever the
start flags of a read beat disagree. To align, it flushes all four buffers,
and each lane then stores nothing until it has seen a SKP ordered set and then
a flit start. So every lane restarts at the same flit. If the four lanes do
not all show a flit start while a lane's buffer is nearly full, the lanes were
restarted on different SKP ordered sets and the block flushes again.

An alignment takes at most 540 core cycles from its flush to the first beat
that the core reads. Each lane starts to look for a SKP ordered set 5 cycles
after the flush and finds one within 264 cycles (32 flits, the set and the
skew). When the lanes restart on different sets, a lane that restarted fills
and the block flushes again within 18 cycles of its flit start. That flush
reaches every lane before the next set, which is at least 4 flits away, so all
four restart on it. Two such waits, the 5 cycles before the first, and 7
cycles to write, synchronize and read the first beat give the 540 cycles.

``REALIGNS`` counts every flush except the first after a core reset. A lane
reset counts one flush, however long it lasts, because the block flushes once
when every lane is up again, and the other lanes' overflows meanwhile cause no
flush of their own. A lane that is released while the alignment after a core
reset still waits for it adds no count.

Flits lost while the block aligns are requested again through the replay (see
*Flit check*). An alignment loses no message as long as the limits under
*Device behaviour* are kept, except the first alignment after a core reset.
Until that alignment the block has no expected sequence number, so it cannot
ask for the flits that it misses, and the link partner sends only idle flits
until then (see *Resets*).

Flit format
-----------

A flit has two halves of four beats: beats 0 to 3 are half 0 and beats 4 to 7
are half 1. Beat 0 and beat 4 are control beats. The other six beats are data
beats, which carry the data of read completions.

.. list-table:: Control beat of half *h* (eight 32-bit words)
   :header-rows: 1
   :widths: 12 30 58

   * - Word
     - Half 0
     - Half 1
   * - 0
     - Flit word: ``[9:0]`` sequence number, ``[31:10]`` 0
     - Credit word: ``[7:0]`` Req credits returned, ``[15:8]`` RwD credits
       returned, ``[23:16]`` BIRsp credits returned, ``[31:24]`` 0
   * - 1 to 4
     - Header slots 0 to 3
     - Header slots 4 to 7
   * - 5
     - 0
     - 0
   * - 6
     - 0
     - FEC word
   * - 7
     - CRC of half 0
     - CRC of half 1

Every flit carries a sequence number, and flits are sent in sequence modulo
1024. A flit with all header slots empty is an idle flit; it is checked and
sequenced like any other.

**CRC.** Each half carries CRC-32 (polynomial ``0x04C11DB7``) over its 1024
bits with word 7 of its control beat taken as 0. The register starts at
``0xFFFFFFFF`` and the bits are taken most significant first: beat 0 of the
half first, and within a beat from bit 255 down to bit 0. For each bit *d*,
``crc = (crc << 1) ^ ((crc[31] ^ d) ? 0x04C11DB7 : 0)``. No final inversion is
applied. The stored CRC equals the register after the last bit.

**FEC.** The FEC word is the XOR of the 61 words that are neither CRC words
nor the FEC word. The block computes the syndrome, which is the XOR of the 62
words that are not CRC words, and counts flits whose syndrome is non-zero in
``FEC_COUNT``. The syndrome is counted only, and a flit is dropped only for a
CRC failure.

**Data beats.** A flit carries up to three read completions with data (DRS).
The *i*-th DRS header of the flit, counted in slot order, takes data beats
``D[2i]`` and ``D[2i+1]`` with ``D = (1, 2, 3, 5, 6, 7)``, so the first line
lies in half 0, the second crosses the half boundary (beats 3 and 5) and the
third lies in half 1. The first data beat holds bytes 0 to 31 of the line and
the second bytes 32 to 63. Data beats that no DRS uses are ignored.

Header slots
~~~~~~~~~~~~

A header slot is 32 bits. Bits ``[31:28]`` give the kind.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Kind
     - Message
     - Fields
   * - 0
     - empty
     - all 0
   * - 1
     - NDR Cmp
     - ``[7:0]`` tag. Completion of a MemWr.
   * - 2
     - NDR BIConflictAck
     - ``[7:0]`` tag of the BIConflict that it answers
   * - 3
     - DRS MemData
     - ``[7:0]`` tag, ``[9:8]`` meta value. Completion of a MemRd; data in
       the data beats
   * - 4
     - BISnp
     - ``[8:0]`` line, ``[9]`` type (0 BISnpInv, 1 BISnpData), ``[17:10]``
       BI-ID
   * - others
     - reserved
     -

Bits not listed are 0. DRS headers may stand only in slots 0 to 3 (half 0),
and at most three in a flit. NDR and BISnp headers may stand in any slot.

Meta values follow the CXL meta0-state encoding: 0 Invalid (I), 2 Any (A),
3 Shared (S). The value 1 is reserved.

A *line* is a 64-byte line of the window, numbered 0 to 511. Line ``L`` is at
address ``WINDOW_BASE + 64 L``. Bit 0 of the line selects the shadow bank.

Transmit beats
--------------

A beat moves when ``tx_valid`` and ``tx_ready`` are both high. ``tx_valid``
stays high and ``tx_data`` stays unchanged until the beat moves.
``tx_ready`` may change in any cycle; the block never lets its own credit
state or any other internal state wait on ``tx_ready`` in a way that blocks a
BIRsp behind a request.

A header beat holds two header fields: field A in words 0 and 1 and field B in
words 2 and 3. Words 4 to 7 are 0. A field with opcode 0 is empty; field A is
never empty. A header beat with a MemWr in a field is followed at once by that
write's two data beats (bytes 0 to 31, then 32 to 63); with two MemWr, field
A's data comes first.

.. list-table:: Header field (64 bits)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[3:0]``
     - Opcode: 0 empty, 1 MemRd, 2 MemWr, 3 BIRsp, 4 BIConflict
   * - ``[11:4]``
     - Tag (MemRd, MemWr, BIConflict) or BI-ID (BIRsp)
   * - ``[13:12]``
     - Meta value to store (MemWr); 0 otherwise
   * - ``[14]``
     - BIRsp response: 0 BIRspI, 1 BIRspS
   * - ``[31:15]``
     - 0
   * - ``[63:32]``
     - Line address: address bits ``[37:6]`` (MemRd, MemWr, BIConflict); 0
       for BIRsp

Field B holds only a BIRsp. So a request and a snoop answer can go in one
beat.

Messages leave in the order in which the generator makes them. The messages of
one line therefore leave in order: a BIConflict never leaves ahead of the
request that it conflicts with, and a request never leaves ahead of an earlier
BIRsp for its line.

Message classes and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Messages
     - Credit per message
   * - Req
     - MemRd, BIConflict
     - 1
   * - RwD
     - MemWr
     - 1
   * - BIRsp
     - BIRsp
     - 1

When the generator is enabled, each class's credit count is loaded from
``CREDIT_INIT``. Software must enable it again only after every credit that
it spent has come back, since the reload does not count credits still owed.
The generator makes a message only when its class has a credit, and spends
the credit when it makes the message. A MemWr, a BIRsp and a BIConflict each
need one credit of their class. A MemRd is made only while it leaves at least
one Req credit. A BIConflict therefore always finds a Req credit once the
device has returned the credit of the previous BIConflict, which it does
because a device never holds a BIConflict. A MemRd that lacks its credits
waits at the issue stage, and no request passes it, so with a Req count of 1
the generator stops at its first MemRd and makes no further request. BIRsps
and BIConflicts still leave then. A message that has been
made never waits for a credit, so a BIRsp never waits behind a request that
lacks credit. Credits come back in the credit word of half 1 of every flit
that is accepted. A count that would pass 255 is held at 255 and logs a
*credit overflow* error. ``tx_ready`` never depends on credits.

Device behaviour
----------------

The device is a memory of 512 lines, each with 64 bytes of data and a
meta-state.

* MemWr stores the data and the meta value, then sends NDR Cmp with the tag.
* MemRd sends DRS MemData with the line's data and its meta-state.
* BISnp asks the host to give up its copy of a line. The device sends at most
  one BISnp for a line until it has its BIRsp, and at most four BISnp that are
  not yet answered. On BIRsp it sets the line's meta-state to I (BISnpInv) or S
  (BISnpData).
* A request for a line with a BISnp not yet answered may be served at once, or
  held until the BIRsp. A held request is served after the snoop takes
  effect.
* BIConflict for a line is answered with BIConflictAck, which is sent after
  the completion of every request for that line that the device has already
  served, and never waits for a held request.

* The device takes the block's messages for one line in the order in which
  they leave the block.

The device returns responses in any order. It sends a flit in every flit time,
idle flits when it has nothing else. Sequence numbers, CRC, FEC and credits
are as above. On ``tx_replay_req`` it sends again every flit from
``tx_replay_seq`` on, in order. Its retry buffer keeps at least the last 256
flits, which it sends in no less than 2,048 core cycles. The buffer holds every
flit that a replay request can name, a repeated request included, under the
limits below. Longer lane resets, longer alignments and larger values of
``REPLAY_TIMEOUT`` are not allowed.

* A lane reset in traffic must last at most 1,400 ns, from the first
  ``rx_rst_nN`` that falls to the last that rises. The first lost flit reaches
  the pins at most 12 cycles before the reset starts, and the request for it
  leaves at most 558 cycles after the reset ends (8 cycles to bring the lanes
  up, 540 for the alignment, and 10 for half 0 and its verdict). That is 1,970
  cycles in all, which leaves 78 cycles for the request to reach the device
  and for a flit to come from the device to the pins.
* An alignment must take at most 540 core cycles, which it does while the
  device keeps the SKP spacing given under *Lane receive*. The figure for a
  lane reset counts one such alignment.
* ``REPLAY_TIMEOUT`` must be at most 2,040. A repeated request names the same
  flit as the request before it, which the device started to send again when
  that request arrived, so the repeat must reach the device within 255 flits
  of it.

Receive path
------------

Flit check
~~~~~~~~~~

The block keeps the expected sequence number. After a core reset the first
flit whose half 0 passes its CRC sets it. A half is *accepted* when its CRC
passes, its flit is the expected one and no replay is pending, and, for half 1,
half 0 of the same copy was accepted or had been consumed before. When half 1
is accepted, the expected number advances.

A half 0 that passes with a sequence number 1 to 511 behind the expected one
is an old copy, sent again after a repeated request, and is dropped without a
request. When a half fails its CRC, or a half 0 passes with any other sequence
number that is not the expected one, the block drops that half and requests a
replay from the expected number (``tx_replay_req`` for one cycle). It then drops every half
until the expected flit returns with half 0 good. If it does not return within
``REPLAY_TIMEOUT`` core cycles of the request, the request is made again. A
repeat waits for the ``REPLAY_TIMEOUT`` that was in force when the request
before it was made.

Half 0 of the expected flit is *consumed* from its acceptance until half 1 of
that flit is accepted, whether its half 1 then fails its CRC or is lost in a
lane alignment. A half 0 that arrives while half 1 of the previous copy is due
ends that copy, and its half 1 counts as lost. A half that fails, or is out of
sequence, while a replay is pending makes no new request; only the timeout
repeats it. When the consumed flit returns, the messages of half 0 that commit
with half 1 are taken from it (see *Messages and retire*). The other messages
of half 0 have already taken effect and are skipped.

The returned copy of a consumed half 0 ends the replay but is not accepted
again, and it counts in neither ``HALVES_OK`` nor ``HALVES_BAD``. A
``REPLAY_TIMEOUT`` of 0 acts as 1. Until the first good half 0 after a core
reset has set the expected number, a failing half requests nothing, because
there is no number to name. ``FEC_COUNT`` counts every complete flit copy
received, dropped and repeated copies included. A slot of kind 0 is empty
whatever its other bits hold, and bits that a header does not list are
ignored.

Messages and retire
~~~~~~~~~~~~~~~~~~~

A message takes effect (is *committed*) only when every half that holds it is
accepted: a header and its data. Messages are decoded and looked up before
their halves are accepted, because a lookup changes nothing. Committed
messages take effect in slot order of the accepted stream, and a DRS takes its
place in that order at its header.

Every message of half 0 that stands in slot order at or behind the flit's
second DRS commits with half 1, on half 1's verdict, because the data of that
DRS crosses into half 1. When half 1 fails its CRC or is lost, those messages
are dropped with it and are taken, in slot order, from the returned copy of
the flit, whose half 0 is otherwise not taken again. Committed messages
therefore keep slot order across a lost half 1.

.. list-table:: Checks on commit
   :header-rows: 1
   :widths: 20 80

   * - Message
     - Check and effect
   * - NDR Cmp
     - The tag must be in flight as a MemWr. The tag retires and its line is
       free.
   * - DRS MemData
     - The tag must be in flight as a MemRd. If the shadow line is valid, the
       data must equal the shadow line and the meta value must equal the
       expected meta-state. The tag retires and its line is free.
   * - NDR BIConflictAck
     - The tag must be in flight as a BIConflict. The snoop is resolved (see
       *Snoops*), the tag retires.
   * - BISnp
     - Answered as in *Snoops*.

A message that fails a check logs an error record (see *Error log*), and a
tag that is in flight still retires. A DRS whose data and meta value are both
wrong logs one record, with code 1. A DRS whose tag is not in flight when it
is looked up gets no data check. A message for a tag that is not in flight,
or of the wrong kind for the tag, retires nothing.

Each tracker macro and each shadow bank does one lookup a cycle. The
lookups of one cycle that need the same macro wait in that macro's queue of
four, in which a half's first message goes ahead of older entries. NDR
messages do not use the tracker macros, so a burst of completions without data
never waits for a lookup.

**Receive latency.** From the elastic-buffer read of a half's last beat to the
retire of the first message that lies wholly in that half, and that retires a
tag, the block takes at most 8 core cycles. A message of half 0 that commits
with half 1 is not the one timed for half 0, since the first DRS stands ahead
of it. ``LATENCY`` reports the largest and the last such figure.

Snoops
~~~~~~

On commit of BISnp for line L:

* If no request for L is in flight, the block sends BIRsp (BIRspI for
  BISnpInv, BIRspS for BISnpData) with the BI-ID, and the shadow meta-state of
  L becomes I or S.
* If a request for L is in flight, the block sends BIConflict for L with a tag
  of its own, and holds the snoop in its snoop table (four entries).

On commit of BIConflictAck for that tag, the block sends the BIRsp for the
held snoop. Whichever of the completion and the BIConflictAck is committed
first decides the outcome.

.. list-table:: BISnp on a line with a request in flight
   :header-rows: 1
   :widths: 16 28 28 28

   * - Request
     - Order
     - Expected meta value of the completion
     - Final shadow meta-state
   * - MemRd
     - completion, then Ack
     - the expected meta-state as it stands
     - the snoop's result
   * - MemRd
     - Ack, then completion
     - the snoop's result
     - the snoop's result
   * - MemWr
     - completion, then Ack
     - (NDR carries none)
     - the snoop's result
   * - MemWr
     - Ack, then completion
     - (NDR carries none)
     - the MemWr's meta value

When a BIConflictAck is committed ahead of a MemRd's completion, the snoop's
result is written over that read's expected meta-state in the per-tag state,
so the completion and a later snoop on the same line start from it.

The generator issues nothing for a line while a request for it is in flight
or its snoop is held. A BISnp for a line whose snoop is already held, or a
BISnp when the snoop table is full, logs a *snoop overflow* error and is not
answered.

A BISnp committed after a core reset, during the clear or during
``RESPONSE_WAIT``, takes effect as it would later. The shadow line takes the
snoop's state, or the snoop is logged as a snoop overflow, and it counts in
``SNOOPS``. Its BIRsp leaves once ``ENABLE`` has loaded the credits. A BISnp
that the device sent while the block was in reset is never received, and one
sent after the reset but before the block has aligned its lanes may never be
received either. This is why the link partner must be reset with
``core_rst_n`` and then send only idle flits until that alignment (see
*Resets*).

Generator
---------

When ``CTRL.ENABLE`` is 1 the generator issues requests until
``ISSUE_COUNT`` requests have been issued (0 means no limit). The count is
taken when ``ENABLE`` rises, and a later write to ``ISSUE_COUNT`` applies from
the next enable. Each request is a MemWr with probability
``MIX.WRITE_SHARE`` / 256, else a MemRd. Its line is drawn from the seeded
sequence and redrawn while a request for it is in flight or its snoop is held.

Tag bit 7 selects the tracker macro, so tags 0 to 127 are in macro 0 and tags
128 to 255 in macro 1. A request or a BIConflict takes the lowest free tag of
the macro that the previous tag issued did not use, or of the other macro
when that one is full. The first request after a core reset takes a tag of
macro 0. A request issues only while fewer than ``MAX_OUTSTANDING`` tags are
in flight, BIConflict tags included. A BIConflict is not held back by
``MAX_OUTSTANDING``, so that a device that holds its reads until the BIRsp
still gets its answer. A tag that retires can be picked again from the second
cycle after its retire, including when two tags retire in one cycle.

A request is *issued* in the cycle in which it takes its tag and starts its
issue-time meta read, and it is in flight from that cycle. For a BISnp and a
BIConflictAck, a request counts as in flight until its completion is
committed; its line stays busy for issue until it retires.

A line is also blocked for issue:

* from the commit of a snoop or conflict update of its meta-state until that
  update has been written and the snoop's BIRsp has been made;
* while its bank's write register holds a MemWr of that line;
* in the cycle after a request for it was issued.

The free-tag pick never offers a tag that was issued in the current or the
previous cycle.

Write data and meta value come from the seeded sequence. On issue of a MemWr
the shadow line takes the data, the meta-state takes the MemWr's meta value,
the valid bit is set and the line's write count advances. On issue of a MemRd
the expected meta-state is the shadow meta-state of the line at issue.

The seeded sequence is a 32-bit Galois LFSR with polynomial
``x^32 + x^22 + x^2 + x + 1`` (feedback mask ``0x80200003``), loaded from
``SEED`` (0 is replaced by 1) when ``CTRL.ENABLE`` rises, and stepped 16
times for each candidate request, so that no two candidates share bits. The
testbench need not predict it.

After a core reset the generator clears every shadow valid bit, takes the
fresh configuration and waits ``RESPONSE_WAIT`` core cycles before it issues
anything. Counted in core cycles after ``core_rst_n`` rises, the clear takes
256 cycles and ends at cycle 259. The wait runs from cycle 260 to cycle
``RESPONSE_WAIT`` + 261. With ``ENABLE`` set and no BIRsp waiting, the first
request leaves at cycle ``RESPONSE_WAIT`` + 267. BIRsps waiting when the wait
ends leave first, and the first request follows them. While ``hresetn`` is
held the wait starts only when the configuration arrives. Until the wait
ends the block discards every completion, BIConflictAck and credit return, so
that responses already on their way to requests issued before the reset
cannot meet new tags.
``RESPONSE_WAIT`` must exceed the device's longest response time, replays
included. A BISnp is not discarded (see *Snoops*).

Shadow store
~~~~~~~~~~~~

Each bank holds 256 lines of 512 bits and a 32-bit meta word per line:
``[1:0]`` meta-state, ``[2]`` valid, ``[10:3]`` write count, ``[31:11]`` 0.
A check read of the data macros has priority over a generator write, which
waits in the bank's write register. The meta macro is used in this order of
priority: the clear after reset, snoop and conflict updates, the meta write of
a MemWr, and the issue-time read of a request. An update of a line waits
until any MemWr meta write of that line that was queued before it is written.
An update is a read-modify-write that keeps the valid bit and write count.

Registers
---------

The registers are 32-bit words on the AHB-Lite slave. Only word accesses
(``hsize`` = 2) to a mapped address are accepted; any other transfer gets a
two-cycle ERROR response and changes nothing. The slave has no wait states.
Writes to read-only registers are ignored. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48455801
     - Block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ENABLE: generator enabled
   * - 0x008
     - ``SEED``
     - RW
     - 1
     - LFSR seed
   * - 0x00C
     - ``MIX``
     - RW
     - 0x80
     - ``[7:0]`` WRITE_SHARE
   * - 0x010
     - ``WINDOW_BASE``
     - RW
     - 0
     - ``[22:0]`` address bits ``[37:15]`` of the window
   * - 0x014
     - ``CREDIT_INIT``
     - RW
     - 0x204040
     - ``[7:0]`` Req, ``[15:8]`` RwD, ``[23:16]`` BIRsp. Traffic with reads
       needs a Req count of at least 2.
   * - 0x018
     - ``REPLAY_TIMEOUT``
     - RW
     - 512
     - ``[15:0]`` core cycles before a replay request is repeated, at most
       2,040 (see *Device behaviour*)
   * - 0x01C
     - ``MAX_OUTSTANDING``
     - RW
     - 256
     - ``[8:0]`` requests issue only while fewer tags than this are in
       flight, BIConflict tags included (0 stops issue). A BIConflict is not
       held back.
   * - 0x020
     - ``ISSUE_COUNT``
     - RW
     - 0
     - requests to issue, 0 for no limit, taken when ``ENABLE`` rises
   * - 0x024
     - ``RESPONSE_WAIT``
     - RW
     - 1024
     - ``[15:0]`` core cycles after the clear that follows a core reset, with
       no issue and with responses discarded
   * - 0x040
     - ``SNAPSHOT``
     - RW
     - 0
     - Write: capture every counter. Read: ``[0]`` capture in progress
   * - 0x044
     - ``CYCLES``
     - RO
     - 0
     - core cycles since the core left reset
   * - 0x048
     - ``HALVES_OK``
     - RO
     - 0
     - halves accepted
   * - 0x04C
     - ``HALVES_BAD``
     - RO
     - 0
     - halves that failed their CRC
   * - 0x050
     - ``FEC_COUNT``
     - RO
     - 0
     - flits with a non-zero FEC syndrome
   * - 0x054
     - ``REPLAYS``
     - RO
     - 0
     - replay requests made
   * - 0x058
     - ``READS``
     - RO
     - 0
     - MemRd issued
   * - 0x05C
     - ``WRITES``
     - RO
     - 0
     - MemWr issued
   * - 0x060
     - ``DRS_COUNT``
     - RO
     - 0
     - DRS committed
   * - 0x064
     - ``NDR_COUNT``
     - RO
     - 0
     - NDR committed
   * - 0x068
     - ``SNOOPS``
     - RO
     - 0
     - BISnp committed
   * - 0x06C
     - ``CONFLICTS``
     - RO
     - 0
     - BIConflict sent
   * - 0x070
     - ``ERRORS``
     - RO
     - 0
     - error records made, logged or lost
   * - 0x074
     - ``LATENCY``
     - RO
     - 0
     - ``[7:0]`` largest receive latency, ``[15:8]`` last, in core cycles
   * - 0x078
     - ``REALIGNS``
     - RO
     - 0
     - lane flushes, after the first one that follows a core reset (see
       *Lane receive*)
   * - 0x07C
     - ``STATUS``
     - RO
     -
     - ``[0]`` lanes aligned, ``[4:1]`` lane N up, ``[5]`` core ready,
       ``[6]`` replay pending, ``[16:8]`` tags in flight (live, synchronized)
   * - 0x080
     - ``LOG_STATUS``
     - RO
     - 0
     - ``[4:0]`` records in the log, ``[31:16]`` records lost (saturating)
   * - 0x084
     - ``LOG_LOW``
     - RO
     - 0
     - bits 31:0 of the oldest record
   * - 0x088
     - ``LOG_HIGH``
     - RO
     - 0
     - bits 63:32 of the oldest record
   * - 0x08C
     - ``LOG_POP``
     - WO
     -
     - Write: drop the oldest record

Counters are 32 bits and wrap. They count in the core domain, and the values
read are those of the last snapshot. A counter read while a capture is in
progress returns 0. A snapshot completes within 16 ``hclk``
cycles of the write to ``SNAPSHOT`` while ``core_clk`` runs. A snapshot written
while the core is in reset completes in the same way, with every counter 0.

A write to a configuration register (0x004 to 0x024) takes effect in the core
domain within 16 ``hclk`` cycles. When the core leaves reset it takes a fresh
copy of every configuration register before it issues anything.

Error log
~~~~~~~~~

The log holds 16 records of 64 bits. It takes one record a cycle through a
stage of two entries that keeps the older record. A record that finds the
stage full is lost and counted in ``LOG_STATUS``; ``ERRORS`` counts every
record, logged or lost.

.. list-table:: Error record
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - ``[3:0]``
     - Code: 1 data mismatch, 2 meta mismatch, 3 tag not in flight, 4 wrong
       response for the tag, 5 bad header (reserved kind, a DRS in half 1 or a
       fourth DRS), 6 credit overflow, 7 snoop overflow
   * - ``[11:4]``
     - Tag (or BI-ID for code 7)
   * - ``[20:12]``
     - Line
   * - ``[22:21]``
     - Expected meta value
   * - ``[24:23]``
     - Received meta value
   * - ``[31:25]``
     - 0
   * - ``[63:32]``
     - Core cycle count when the record was made

Each code fills the fields below. Every other field is 0, and a value
given for a DRS is 0 in the record of an NDR.

.. list-table:: Fields of each code
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Code
     - ``[11:4]``
     - ``[20:12]``
     - ``[22:21]``
     - ``[24:23]``
   * - 1, 2
     - tag
     - the tag's line
     - expected meta value
     - received meta value
   * - 3
     - tag
     - 0
     - 0
     - the DRS's received meta value
   * - 4
     - tag
     - the tag's line
     - 0
     - the DRS's received meta value
   * - 5, 6
     - 0
     - 0
     - 0
     - 0
   * - 7
     - BI-ID
     - line
     - 0
     - 0

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rx_rst_nN``
     - Lane N's elastic buffer, both sides, is held empty; the lane's beats are
       dropped. When it ends, the block aligns all lanes again and asks for a
       replay of the flits that were lost.
   * - ``core_rst_n``
     - Every core unit resets. Every elastic buffer and the error log FIFO are
       held empty on both sides, and lane beats are dropped. Tags, credits,
       counters, the snoop table, the BIRsps not yet sent and the expected
       sequence number are cleared. No transmit beat or replay request is sent.
       When it ends, the block aligns its lanes, at most 548 core cycles after
       ``core_rst_n`` rises (8 to bring the lanes up and 540 for the
       alignment, see *Lane receive*), and the first good half 0 after that
       sets the expected number. A flit that reaches the pins during the reset
       or before that alignment may never be read, and it is never replayed,
       so the link partner sends only idle flits in the first 548 core cycles
       after ``core_rst_n`` rises. The core takes a fresh copy of the
       configuration, clears the shadow valid bits and waits
       ``RESPONSE_WAIT`` cycles before issue (see *Generator*). The link
       partner must be reset with ``core_rst_n``. Its transmit flit layer
       drops a message of which it holds only part, such as a MemWr header
       without its data beats, and the device abandons its open BISnps and
       the credits that it still owes. ``RESPONSE_WAIT`` then covers only the
       responses already on their way.
   * - ``hresetn``
     - The registers take their reset values, and the log is emptied on both
       sides. The core's two-entry stage keeps its records, and the records in
       it and the first that reach it during the reset, two in all, enter the
       log when ``hresetn`` ends. The rest are lost and counted in
       ``LOG_STATUS``, whose lost count starts again from 0 at the reset. When
       it ends, the AHB block sends the reset values to the core, so the
       generator stops. A transfer in the first ``hclk`` cycle after
       ``hresetn`` rises is accepted.

Each reset must be held for at least 4 cycles of every running clock of the
domains that it resets, and of the far domain of each FIFO that it empties.
Each reset synchronizer clears at once when its reset falls, with or without
a clock, so a lane whose ``rx_clkN`` starts only after ``rx_rst_nN`` has been
released still starts in reset and comes up on its own.

No port accepts a transfer into logic that is in reset: lane beats are
dropped, ``tx_valid`` and ``tx_replay_req`` are 0 from the third core cycle
after ``core_rst_n`` falls, and AHB writes during ``hresetn`` are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two headers of one cycle need the same tracker macro or bank
     - Both are looked up, one a cycle, in link order, except that a half's
       first message goes first. Their commits keep link order.
   * - A check read and a generator write on one bank in one cycle
     - The check read goes first; the write waits in the bank's write
       register. The generator issues no further write to that bank until the
       register is free, counting a MemWr issued in the previous cycle. A line
       is blocked for issue while the write register holds it, so a read never
       finds the old line.
   * - A BISnp for a line with a request in flight
     - BIConflict, then the outcome in the table under *Snoops*.
   * - Two retires in one cycle, one per macro
     - Both retire; both tags can be picked again from the second cycle after.
   * - Two failing messages in one cycle against the error log
     - Both enter the two-entry stage; the older goes first. A record that
       finds the stage full is lost and counted.
   * - Replay of a flit whose half 0 was consumed
     - The messages of half 0 ahead of the second DRS are skipped. The second
       DRS and every message of half 0 behind it are taken, in slot order,
       from the returned copy.
   * - A completion, BIConflictAck or credit return before the wait after a
       core reset ends
     - Discarded.
   * - A BISnp committed during the clear or the wait after a core reset
     - Takes effect as it would later. Its BIRsp leaves once ``ENABLE`` has
       loaded the credits.
   * - AHB write to a configuration register while the core is in reset
     - Accepted; the core takes it when it leaves reset.
