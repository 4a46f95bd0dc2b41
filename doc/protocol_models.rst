Protocol models
===============

The link replay, the snoop order and the core issue pipeline of
Sousaphone-HEX are model-checked in Murphi before their RTL is written. Each model is small, at the size where
requests first meet, and is checked by exhaustive search with rumur. A model
that finds a state its rules do not expect stops with an error trace.

You run the three models with ``make model``, which is not part of CI. The target
is in ``model/murphi/Makefile.inc``. It generates each verifier with
``rumur --threads 4 --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16``, runs it for at most 300 s and fails on an error or a
time-out. Logs are written to ``build/model/``.

.. list-table:: Results of the run ``make model`` (4 threads)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - ``link_replay``
     - 478,391
     - 2,359,229
     - 6 s
     - no error
   * - ``snoop_order``
     - 2,456
     - 4,330
     - under 1 s
     - no error
   * - ``issue_pipeline``
     - 2,216,231
     - 10,410,370
     - 159 s
     - no error

The whole target, generation and compile included, takes about three
minutes of wall time at four threads. Of the 159 s of ``issue_pipeline``, the
search took 42 s and the rest is rumur's proof of the liveness property,
which runs on one thread.

Link replay
-----------

``link_replay.m`` holds the device's transmit side with its retry buffer, the
lanes as one ordered channel of half-flits, the flit check and the commit of
messages. The device sends five data flits and then idle flits, numbered
modulo 8. Five is the fewest data flits at which the expected number wraps
while old copies are still on the lanes. Every data flit carries three messages: one wholly in half 0 (the
first DRS, or any NDR or BISnp in slots 0 to 3), the second DRS, whose header
is in half 0 and whose data ends in half 1, and one wholly in half 1. The
flit check keeps the expected flit, replay pending, consumed half 0 and the
state of a copy whose half 0 was accepted. It sends replay requests to the
device through a queue of two.

The channel may fail the CRC of any three halves. Two lane alignments may
each lose a run of halves without a CRC failure, and each resumes at a flit
start. A replay timeout may fire at any time while a replay is pending.

.. list-table:: Size of ``link_replay``
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Data flits
     - 5 (15 messages)
   * - Sequence numbers
     - 8
   * - Flits the device may run ahead of the expected flit
     - 3
   * - Flits kept in the retry buffer
     - 3
   * - Halves in flight on the lanes
     - 6
   * - CRC failures, lane alignments
     - 3, 2

These properties are checked:

* Every message is committed in send order and exactly once. A message that
  commits twice (a tag retired again by a replayed DRS) or out of order is an
  error.
* A sequence number that matches the expected one names the expected flit,
  and a replay request names a flit in the retry buffer that the device finds
  by its number alone.
* A half 0 taken as an old copy is from an earlier flit, and one taken as out
  of sequence is from a later flit.
* From every reachable state all messages can still be committed, so no
  loss, including an alignment loss with no CRC failure, leaves the link
  stuck.
* A half 1 is never accepted without its own half 0, and one that arrives
  without it belongs to an old copy or comes while a replay is pending.

The checks on the sequence number were also run broken once. With 6
sequence numbers the model stops on an old copy taken as out of sequence
(27,929 states), and so it does with 8 numbers and 4 flits kept in the retry
buffer (65,183 states).

The model leaves out the CRC and FEC arithmetic (a failure is a choice of the
channel), the credit word, data beats and lookups, the first flit after a core
reset (the model starts with the expected flit known), timing (the latency and
the value of ``REPLAY_TIMEOUT``), and a device that abandons a flit halfway,
which the flit check sees like an alignment loss.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

The specification leaves these points open. The model takes the following
choices, and the RTL must take the same ones:

* Half 0 of the expected flit is consumed from the moment it is accepted
  until half 1 of that flit is accepted (see counterexample L1).
* A half 0 that arrives while half 1 of the previous copy is due ends that
  copy. Its half 1 counts as lost, and the new half 0 is checked as usual.
* A failing or out-of-sequence half that arrives while a replay is pending
  makes no new request. Only the timeout repeats the request.
* The device replays from a flit boundary and keeps sending flits, idle flits
  when it has nothing else, so a loss is always followed by a later flit that
  shows the gap.
* A repeated request can reach the device after the link has recovered, and
  the device then goes back again. The flit check drops the old copies that
  follow with no request, as the specification requires. Asking again would
  send the device back once more whenever ``REPLAY_TIMEOUT`` is shorter than
  the round trip. In the model an old copy is 1 to 3 flits behind the
  expected one, less than half of its 8 sequence numbers, as 1 to 511 is of
  1,024. A copy is at most 3 flits behind, the flits kept in the retry
  buffer, and at most 2 ahead, one less than the device's lead, so the two
  never share a number. The RTL needs the same margin, which 256 flits kept
  give. The retry buffer must still hold every flit that a request on its
  way names (see counterexample L2). The model assumes this, and checks it
  with an assertion.
* A replay request that finds the queue full replaces the newest entry, which
  names the same or a later flit.

Snoop order
-----------

``snoop_order.m`` holds one line. The host side has the tracker (at most one
MemRd or MemWr in flight), the shadow meta-state with the expected meta-state
of a read, and the snoop table entry of the line. The device side has the
memory's meta-state, its outstanding BISnp and a held request. Messages go
through three channels: the host's messages to the device in one ordered
stream, S2M NDR and DRS in one ordered stream, and S2M BISnp on its own, so
that a BISnp can overtake or fall behind a completion. The host issues three
requests, each a MemRd or a MemWr of I, A or S, and the device sends three
snoops at any time that it has none outstanding. The device may serve a
request at once or hold it while a BISnp is outstanding, and it may answer
BIConflict at any later time. The line starts with the same meta-state on
both sides and a valid shadow line.

These properties are checked:

* Each DRS carries exactly the meta value that the host expects, in every
  legal order.
* When nothing is in flight, the host's shadow meta-state equals the device's
  meta-state.
* A message that the receiving state does not expect is an error: a
  completion or BIConflictAck for nothing in flight, a BISnp on a held snoop,
  a BIConflict or BIRsp with no BISnp outstanding, a second held request.
* From every reachable state the line can return to quiet, and no state
  is stuck.

The model leaves out other lines, the snoop table's capacity and its
overflow, tags and their reuse, line data (only the meta-state is compared),
credits, the shadow valid bit and the discard during ``RESPONSE_WAIT``.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

* The device takes the host's messages for a line in the order in which they
  leave the block, and the block sends a line's messages in the order in
  which it makes them. So a BIConflict never leaves ahead of the request that
  it conflicts with, and a request never leaves ahead of an earlier BIRsp for
  its line (counterexamples S1 and S3).
* A BIConflictAck that is committed ahead of a MemRd's completion makes the
  snoop's result that read's expected meta-state, and the value stays until
  the read completes, also through a later snoop (counterexample S2).
* A MemWr whose BIConflictAck came first leaves the shadow meta-state at the
  MemWr's value, so the Ack writes nothing.
* The device may send a BISnp in any meta-state, and on BIRsp it sets I or S
  whatever the state was.

Issue pipeline
--------------

``issue_pipeline.m`` is the core of the block cycle by cycle: one rule is one
``core_clk`` cycle of the generator, the tracker, the snoop table, the commit
and retire stages and one shadow bank, and the device and the link act
between cycles. It holds two lines of the same shadow bank and three tags,
tags 0 and 1 in tracker macro 0 and tag 2 in macro 1. The device rules are
those of ``snoop_order.m`` for each line: it serves a request at once or holds
it behind an outstanding BISnp, answers BIConflict with BIConflictAck after the
completions it has already made, and sets I or S on BIRsp. Its responses go
to the link in any order, and the block commits the oldest received message
at a verdict, up to two a cycle.

The block side keeps every table of the specification:

* the tracker entry and busy bit per tag, the line busy state and a
  completed bit per tag (see the decisions below)
* the free-tag pick as a register: the lowest free tag of the macro other
  than the previous issue's, else of that macro, never a tag taken in the
  current or the previous cycle, and a retired tag offered again from the
  second cycle after its retire
* the snoop table of four entries with its BIConflict tags
* the meta word of each line (meta-state and write count) behind one port,
  used in the order of the specification: a snoop or conflict update (read,
  then write in the next cycle), the meta write of a MemWr, and the
  issue-time read
* the queue of committed updates and of MemWr meta writes, and the BIRsp not
  yet made
* the bank's write register, which drains in a cycle with no check read of
  the data macros
* the Req, RwD and BIRsp credits
* the commit stage, a check-read stage and the retire stage, one entry per
  tracker macro each
* the two commit lanes, with the pair rule of the specification

.. list-table:: Cycles of one request in ``issue_pipeline``
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - t
     - Line drawn and checked, free tag taken, credit spent, issue-time meta
       read presented. This is the cycle in which the request is *issued*.
   * - t+1
     - Meta word returned; tracker entry, busy bit and line busy written at
       the end of the cycle; message made (field A); for a MemWr, the line
       enters the write register and the meta write is queued
   * - v
     - Verdict: the completion commits, the DRS meta value is compared with
       the expected meta-state
   * - v+1
     - Check read of the data macros, data compared
   * - v+2
     - Retire: busy bit and line busy cleared at the end of the cycle

A BIConflict takes the issue port and a tag in one cycle, ahead of a new
request, and only in a cycle with no request at t+1.

.. list-table:: Size of ``issue_pipeline``
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Lines (one bank), tags (macro 0, macro 1)
     - 2, 3 (2, 1)
   * - Requests issued, BISnp sent
     - 2, 2
   * - Credits Req, RwD, BIRsp
     - 2, 2, 1
   * - Snoop table entries
     - 4
   * - Meta values
     - lines start at A, a MemWr stores I or S
   * - Line data
     - one bit per line, the write count's low bit

These properties are checked:

* The generator never issues a request for a line with a request in flight,
  one at t+1 included, or with a held snoop.
* The meta value returned by an issue-time read equals the line's meta-state
  as the messages committed so far set it, so it is never older than a
  committed update.
* No tag is taken while it is in flight, and the write register is free when
  a MemWr reaches it.
* A cycle answers at most one BIConflictAck and resolves at most one snoop,
  and each commit lane makes at most one meta update.
* Each DRS carries the expected meta value, which is the device's meta-state
  when it served the read, and its data equals the shadow line at the check
  read.
* When a line is quiet, its meta word (state and write count) and its data
  equal the device's.
* From every reachable state every tag retires, every snoop table entry and
  queue empties and the channels drain (a liveness property), so nothing
  deadlocks.

The model was also run with each check broken once. Without the exclusion
of a tag taken in the previous cycle it stops on a tag issued twice (508
states), and with the device's BIRsp credit never returned it stops on the
liveness property.

``make model-bad`` runs the model with each rule of the second commit lane
turned off, and passes only when the model stops with the expected error.
With ``RULE_LANE_VIEW`` false, lane 1 works against the snoop table as it
stood before lane 0. MemWr requests are in flight on lines 0 and 1, and
BISnpData of line 0 and BISnpInv of line 1 commit in one cycle. Both
conflict and both take entry 0, so the snoop of line 0 is lost and never
answered, and the model stops on the liveness property (2,287,863 states,
178 s). With ``RULE_SPECIAL_PAIR`` false, two BIConflictAcks commit in one
cycle, and the model stops on its single Ack answer port (197,186 states).
The traces differ from run to run, because the search runs on four threads.

The model leaves out other banks and lines, the tracker macros' lookup
queues and their delay (commit and retire follow the verdict at fixed
cycles, two instead of four), the credit word of the flit (the device returns
a credit as it takes a message), ``MAX_OUTSTANDING`` and ``ISSUE_COUNT``,
transmit packing and ``tx_ready`` (a made message goes straight to the device
in order), the clear after reset and ``RESPONSE_WAIT`` (the model starts with
valid lines whose meta-state is A on both sides), the valid bit, snoop table
overflow, which the device rules never cause with two lines, and error
logging. Of the pair rule it leaves out the term of the latency monitor, and
the model decides each pair from the state of the cycle, where the RTL decides
it a cycle ahead. Its own lanes need no rule against a BIConflictAck ahead of
a DRS on its line, because lane 1 sees the resolve at once, and the rule is
kept only to match the RTL. Two snoops fill at most two entries of the meta
update queue and of the BIRsp queue, so the model's queues of two never
fill, and it does not check the generator's depths of eight updates and four
answers. A run with three requests and three tags searched 15.5 million
states in 235 s with no error, but the liveness proof did not finish within
the 300 s limit, so the model issues two requests. Four tags were not tried
for the same reason.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

The specification leaves these points open. The model takes the following
choices, and the RTL must take the same ones:

* A request is issued in the cycle in which it takes its tag and presents its
  issue-time meta read. Its tracker entry and line busy are written in the
  next cycle, which is why the line is blocked in the cycle after the issue
  and the pick excludes the tag taken in the previous cycle. The read is
  made only when the port is free, and the request waits otherwise.
* A request is in flight, for the snoop conflict and for the resolution of
  a BIConflictAck, from its issue until its completion is committed, and
  not until it retires (counterexamples P3 and P4). A completed bit per tag
  records the commit, and line busy still lasts until the retire.
* The line check of a cycle sees the update that a commit makes in that
  cycle.
* An update's read and write of the meta word take two consecutive cycles,
  and nothing uses the port between them.
* When a BIConflictAck comes before a MemRd's completion, the snoop's result
  is written over the read's expected meta-state in the tracker's per-tag
  state. The read's DRS is then *resolved*, and it makes the meta update when
  it commits.
* A request made in the same cycle as a BIRsp goes in field A and leaves
  first. The rules above make sure the two are never for the same line.
* Verdicts commit up to two messages a cycle, lane 0 then lane 1, and lane 1
  works against the snoop table and the line state as lane 0 leaves them.
  The second message waits when both retire a tag on one tracker macro,
  which also covers two messages for one tag, when a BIConflictAck is ahead
  of a DRS on its line, and when both are BIConflictAcks. A cycle can
  therefore make two meta updates and two BIRsp, which enter their queues in
  lane order.

Counterexamples
---------------

Each counterexample below was found by a run of the model before its fix.
In ``issue_pipeline.m`` the first six constants ``RULE_*`` turn the fixes of
P1 to P6 off again, in that order. The last two are the rules of the second
commit lane that ``make model-bad`` turns off.
Each is a scenario of the top-level testbench (see
``tests/cases/model_counterexamples.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Name
     - Trace
     - Fix
   * - L1
     - Half 0 of flit 0 is accepted and its first message commits. A lane
       alignment loses half 1 of flit 0, and the next half is half 0 of
       flit 1, which is out of sequence. A replay is requested from 0.
       Half 1 never failed, so half 0 was not consumed, and the replayed
       flit 0 commits its first message again (2,666 states, run of
       ``link_replay.m`` with the consumed rule of the specification).
     - Half 0 of the expected flit is consumed from its acceptance until its
       half 1 is accepted.
   * - L2
     - Flit 0 fails. The timeout repeats the request while the first is on
       its way. The device replays, the host accepts the replayed flits, and
       the device sends on. The repeated request then names flit 0, which the
       retry buffer has already dropped (2,328 states, first run of
       ``link_replay.m``, 3 data flits).
     - None in the block. The retry buffer must cover the flits sent during a
       request's round trip, including a repeated request. With 256 flits kept
       and a timeout of 512 cycles (64 flits) this holds. The model now
       assumes it.
   * - S1
     - The device sends BISnpData with nothing in flight. The host answers
       BIRspS, sets the shadow to S and issues a MemRd with expected S. The
       MemRd reaches the device ahead of the BIRsp, is served at once and
       returns I, which the host flags as a meta mismatch (151 states, run of
       ``snoop_order.m`` with a separate device channel per message class).
     - The device takes a line's messages in the order in which they leave
       the block, and a request never leaves ahead of an earlier BIRsp for
       its line.
   * - S2
     - A MemRd with expected A is held by the device behind BISnpInv. The
       BIConflictAck comes first, so the expected value becomes I. The device
       serves the read with I and sends a second BISnp, which the host
       commits before the DRS, so it sends a second BIConflict. The DRS
       then comes ahead of the second Ack, and the table's "expected at
       issue" gives A against the I received (390 states, run of
       ``snoop_order.m`` with the table's wording).
     - The completion is compared with the expected meta-state as it
       stands, which an earlier BIConflictAck that came first has set to
       its snoop's result.
   * - S3
     - A MemWr of I is issued while the shadow and the device are at S. A
       BISnpData makes the host send BIConflict, which reaches the device
       ahead of the MemWr. The device acknowledges at once. The MemWr then
       arrives and is served at once (I), and the BIRsp sets S. The host,
       with the Ack first, keeps I, so the two sides differ when quiet
       (572 states, run of ``snoop_order.m`` in which a BIConflict may pass
       a MemWr).
     - A BIConflict never leaves ahead of the request that it conflicts
       with.
   * - P1
     - A MemWr of line 0 waits in the write register while check reads of
       other lines keep the data macros busy. The device completes it, the
       tag retires and a MemRd of line 0 is issued. The DRS carries the new
       data, and the check read finds the old line (298,652 states, run of
       ``issue_pipeline.m`` with ``RULE_WRITE_BLOCK`` false).
     - A line is blocked for issue while the bank's write register holds it.
   * - P2
     - A MemWr of line 0 is issued in cycle t and one of line 1 in cycle t+1,
       because the write register is still free in t+1. The first enters the
       register at the end of t+1, so the second finds it full (102 states,
       ``RULE_WRITE_READY`` false).
     - A MemWr is issued only when the write register is free and no MemWr
       of the same bank is at t+1.
   * - P3
     - A MemWr of S is in flight on line 0. The device sends BISnpInv, then
       serves the MemWr, and both commit in one cycle, BISnp first, so the
       block sends BIConflict. The Ack commits while the MemWr's tag is still
       on its way to retire, so the block takes it as Ack first and keeps S.
       The device's BIRsp sets I (84,964 states, ``RULE_COMMIT_ORDER``
       false).
     - The order of commits decides the outcome. A request stops counting as
       in flight when its completion is committed.
   * - P4
     - A MemRd of line 1 is issued with expected A. In the next cycle,
       before its tracker entry is written, BISnpInv of line 1 commits, finds
       no request and is answered with BIRspI. The device holds the MemRd
       behind the snoop and serves it with I (11,381 states,
       ``RULE_PIPELINE_CONFLICT`` false).
     - A BISnp that commits while a request for its line is at t+1 is a
       conflict.
   * - P5
     - BISnpData of line 1 commits with no BIRsp credit, so its BIRspS waits.
       The meta update is written and line 1 is free again, so a MemRd with
       expected S is made ahead of the BIRsp. The device serves it at once
       with I (889,824 states, ``RULE_BIRSP_BLOCK`` false).
     - A line is blocked for issue until its BIRsp has been made.
   * - P6
     - A MemWr of I on line 0 is issued while the meta port is busy with an
       update of line 1, so its meta write waits. Its Cmp commits, then
       BISnpData of line 0 finds no request and queues an update to S. The
       update has priority over the waiting MemWr meta write, which then
       writes I and the old write count back. The device holds S (179,151
       states, ``RULE_META_WRITE_ORDER`` false).
     - An update of a line waits until the MemWr meta write of that line that
       was queued before it is written.
