Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan added five cases (R13 to R17). The protocol models and
the specification work added R18 to R24, and the testbench added R25 and
R26. Release 2.0 changed the commit queue, and the directed tests, the
reading of the changed plan by a reviewer who had no part in it, and the
protocol models added R27 to R32, and the checker unit bench at 500 seeds added R33. Tests on legal device behaviour and power-up added R34 to R36. Each row gives the failing case, its severity, the fix, and the
testbench run (``+test=NAME``), model or flow run that covers it. High means
that the block could not meet a requirement as planned, medium that it would
only with luck or rework.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flit 100's first half passes and its DRS for tag 17 retires, tag 17 is
       reissued, the second half fails and the flit is replayed; the replayed
       DRS meets the new request's entry and retires it early.
     - high
     - The flit check keeps the expected sequence, drops every half until the
       requested flit returns, and skips the messages of a consumed half 0.
     - ``replay``; model ``link_replay``
   * - R2
     - A lane reset alone makes the write pointer jump and the core read stale
       beats; a core reset alone lets the write side overrun; ``hresetn``
       alone brings back read log records; a core reset loses the
       configuration.
     - high
     - Both sides of every Gray FIFO are held in reset while either domain is;
       the side that stays up shows empty; lanes realign after a lane reset;
       the core asks for a fresh configuration copy.
     - ``lane_reset``, ``core_reset``, ``ahb``, ``power_up``
   * - R3
     - With lanes 4 ns apart the earliest lane needs 8 entries, and depths 9
       to 12 with a plain reflected Gray count wrap with a three-bit change.
     - high
     - ``EB_DEPTH`` floor of 10; pointers over the middle of the reflected
       sequence.
     - ``workload`` at 4 ns and 300 ppm; pointer assertions in the lane
       slice
   * - R4
     - A write in the first ``hclk`` cycle after ``hresetn`` rises meets an
       AHB block still held by a reset synchronizer and is lost.
     - high
     - ``hresetn`` is used directly as a synchronous reset.
     - ``ahb``
   * - R5
     - A BISnp on a line with a read in flight: one legal order of the
       answers is flagged as an error, the other leaves the shadow meta-state
       wrong.
     - high
     - BIConflict and the outcome table of the specification's *Snoops*.
     - ``snoop``, ``snoop_issue``; model ``snoop_order``
   * - R6
     - Two completions of one cycle need tracker macro 0's single read port.
     - high
     - A lookup queue of four per macro, the half's first message ahead.
     - ``tracker``, ``workload`` (latency figure)
   * - R7
     - At full load a line crosses the half boundary in every flit and would
       retire on the first half's CRC.
     - medium
     - The second DRS commits on half 1's verdict.
     - ``workload``, ``replay``
   * - R8
     - A check read and a generator write need the same single-port bank.
     - medium
     - Check reads first; writes wait in the bank's write register; the meta
       port order is stated.
     - ``workload`` with writes
   * - R9
     - Two failing completions of one cycle against a log that takes one
       record a cycle.
     - medium
     - Two-entry stage and a saturating lost count.
     - ``errors``
   * - R10
     - The middle region held 55 to 78% of its area in cells.
     - high
     - Banks moved outward; area table per region.
     - First placement (``runs/``)
   * - R11
     - ``core_clk`` insertion with RVT clock cells is about 390 ps.
     - medium
     - LVT clock cells; insertion budget of 350 ps; taps off the macros.
     - Clock-tree run with the skew and insertion report
   * - R12
     - ``hresetn`` held with no write leaves a configuration register behind
       a shut clock gate with its old value.
     - medium
     - Each domain's reset is ORed into every clock-gate enable.
     - ``ahb``; four-state reset simulation
   * - R13
     - A lane restarts while the link runs: lanes 0 to 2 store flit N+1 and
       lane 3 flit N, deskew pairs different flits and never recovers.
     - high
     - Each alignment flushes all lanes; a lane stores nothing until a flit
       start after a SKP ordered set; a lane nearly full while another shows
       no start flushes again.
     - ``lane_reset``, ``power_up``
   * - R14
     - 128 write completions arrive two a cycle, all for tracker macro 0, and
       overflow a lookup queue of four.
     - high
     - Completions without data do not use the tracker macros; their checks
       use the per-tag state in flops.
     - ``tracker``
   * - R15
     - Flits lost while a lane resets show no CRC failure and are never
       requested; a returned flit with a bad first half hangs the link.
     - high
     - A sequence gap is a failure; a replay request is repeated after
       ``REPLAY_TIMEOUT``.
     - ``lane_reset``, ``replay``; model ``link_replay``
   * - R16
     - No unit counts M2S credits, and a request waiting for credit blocks a
       BIRsp behind it.
     - high
     - Credits per class from the credit word; a message is made only with
       credit; ``tx_ready`` never depends on credits.
     - ``credits``
   * - R17
     - After a core reset, new tags meet responses to old requests, and
       shadow lines stay valid with data that the device never got.
     - high
     - The valid bits are cleared after a core reset, and responses are
       discarded for ``RESPONSE_WAIT`` cycles.
     - ``core_reset``
   * - R18
     - Half 0 of flit k is accepted, a lane alignment loses half 1, the gap
       requests flit k again, and its first message commits twice.
     - high
     - Half 0 is consumed from its acceptance until its half 1 is accepted.
     - model ``link_replay`` (counterexample L1); ``lane_reset``,
       ``counterexamples``
   * - R19
     - BIRspS and a following MemRd of the same line reach the device in the
       other order, and the read returns the old meta value.
     - medium
     - The messages of one line leave in the order made, and the device takes
       them in that order.
     - model ``snoop_order`` (S1); ``snoop``, ``counterexamples``
   * - R20
     - A second snoop on a line after an Ack that came ahead of the read:
       the read is compared with the meta value expected at issue.
     - medium
     - The snoop's result becomes the read's expected meta-state.
     - model ``snoop_order`` (S2); ``counterexamples``
   * - R21
     - A BIConflict overtakes a MemWr that waits for RwD credit, and host and
       device end with different meta-states.
     - medium
     - A message is made only with credit, and messages leave in order.
     - model ``snoop_order`` (S3); ``credits``, ``counterexamples`` (the
       case cannot arise in this RTL, which makes no MemWr without credit)
   * - R22
     - One alignment can lose up to 128 flits waiting for a SKP ordered set,
       and a second flush as many again, beyond a 256-flit retry buffer.
     - medium
     - SKP ordered sets at least once every 32 flits.
     - ``lane_reset``
   * - R23
     - On the replay of a flit whose half 0 was consumed, the headers of the
       second and third DRS lie in the skipped half, and their data in half 1
       would have no header.
     - high
     - Only messages wholly in half 0 are skipped; the second and third DRS
       are taken from the returned copy.
     - ``replay``; model ``link_replay``
   * - R24
     - An issue-time meta read of a line whose snoop update is still in its
       read-modify-write returns the old meta-state; a line or tag issued in
       the previous cycle still looks free.
     - medium
     - The line is blocked until its update is written and in the cycle after
       its issue; the free-tag pick skips tags issued in the last two cycles.
     - model ``issue_pipeline``; ``snoop``, ``snoop_issue``
   * - R25
     - A repeated replay request reaches the device after the link has
       recovered; every old copy that it sends back asks for a replay again,
       and the link keeps going back while ``REPLAY_TIMEOUT`` is shorter than
       the round trip.
     - medium
     - An old copy 1 to 511 flits behind the expected one is dropped without
       a request.
     - ``counterexamples`` (L2); model ``link_replay``
   * - R26
     - A BISnp commits in the cycle in which a request for its line is issued;
       the checker sees the line free, answers BIRsp, and the device serves
       the held request with the snoop's result against the old expected
       meta-state.
     - medium
     - The checker shows the lines of BISnp in its commit lanes, and the
       generator issues none of them.
     - ``snoop_issue``
   * - R27
     - A flit of eight retires on tracker macro 0 with its second DRS in
       slot 1, then back to back a flit of two Cmp, a DRS and a resolved DRS
       on macro 0 and three BISnps ahead of a BIConflictAck: with one BISnp,
       BIConflictAck or resolved DRS committed a cycle, the Ack retires 10
       cycles after its half's last beat, against 8.
     - high
     - Lane 1 works against the snoop table and line states as lane 0 leaves
       them, with two snoop answer and two meta update ports, and only two
       BIConflictAcks are kept apart.
     - ``make test-receive-latency`` and its six cases (8 cycles at most);
       ``tracker``; model ``issue_pipeline``
   * - R28
     - Read with the plan's latency table, a third DRS is ready only at
       cycle 6 after half 1's last beat, so a flit of three DRS and a Cmp on
       macro 0, three BISnps and a Cmp reaches 9 cycles, and a stream of such
       flits breaks the count's first step.
     - medium
     - None in the RTL, which has the three DRS of a full flit ready at
       cycles 0, 4 and 5; the plan now gives those times beside the table.
     - ``make test-receive-latency-full-drs``, ``-full-drs-after``
   * - R29
     - The plan said that every item behind a flit's second DRS waits for
       half 1; with half 1 failed or lost, a half-0 Cmp and BISnp behind it
       would never commit, and the returned copy skips them.
     - medium
     - Wording. The items wait for the second DRS, which is dropped when
       half 1 fails or a later half's verdict shows it lost, and they then
       commit.
     - ``make test-receive-latency-half1-failed``, ``-half1-lost``
   * - R30
     - A BISnp that commits in the cycle in which the next pair is decided
       might leave a DRS and a BIConflictAck behind it paired on stale flags,
       with two resolves in one cycle.
     - low
     - None. The pair is decided on each slot's state after the deciding
       cycle, and a DRS never resolves; only a BIConflictAck does, and two of
       them never pair.
     - ``make test-receive-latency-pair-resolve``
   * - R31
     - The plan's latency table follows a DRS whose data ends in its half's
       last beat, which is the third DRS, and that message lies in both
       halves and is never timed.
     - low
     - The commit queue section gives the ready times that the count uses.
     - Plan review only
   * - R32
     - A DRS ahead of its request takes a record that old copies left with a
       resolved state; its tag is then issued on another line, and its commit
       writes that old state to the new line's meta-state.
     - medium
     - The record follows the issue of its own tag, one between the lookup
       and the tracker entry included.
     - ``make test-record-state-early``
   * - R33
     - A read that the device serves before the BIConflictAck for its line
       is the second DRS of a flit, the Ack stands later in half 0, and
       half 1 is lost. The Ack commits on half 0's verdict, and the DRS,
       taken again from the returned copy, commits after it as a resolved
       read and logs a meta-state error on legal traffic.
     - medium
     - Every message at or behind a flit's second DRS commits with half 1,
       so a lost half 1 drops them all and the returned copy brings them
       back in slot order.
     - ``counterexamples`` (ack behind DRS), ``make
       test-receive-latency-ack-behind-drs-failed`` and ``-lost``,
       ``hex_checker_tb`` at seeds 1 to 200
   * - R34
     - The device takes a MemRd with the block's only Req credit, sends a
       BISnp for its line and holds the read and its credit until the
       BIRsp. The block needs a BIConflict, which needs a Req credit, and
       both sides wait for ever. Req counts of 2 to 4 do the same once held
       reads hold every credit.
     - high
     - A MemRd is made only while it leaves a Req credit, which the
       BIConflict then finds.
     - ``credits`` (held reads, Req 1 to 4), and the device's check that
       no MemRd spends the last Req credit in every run
   * - R35
     - A BISnp arrives after a core reset, during the clear or
       ``RESPONSE_WAIT``. The checker treats it as a response and discards
       it, so it is never answered and the device can never snoop the line
       again.
     - high
     - A BISnp takes effect while the core is not ready, and its BIRsp
       leaves once ``ENABLE`` has loaded the credits.
     - ``core_reset`` (BISnp after a core reset), ``hex_checker_tb``
   * - R36
     - A lane clock starts only after its reset was released. The first
       edge of the lane's pointer crossing checks compares power-up
       contents and stops the simulation, although the lane comes up.
     - low
     - Each crossing check arms only once its flag has been low since
       power-up. The checks are simulation code, so the netlist is unchanged.
     - ``make test-lane-late-clock`` (lane unit bench, from a failing
       power-up state), ``power_up`` (lane 2's clock late)
