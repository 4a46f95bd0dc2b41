// Flit check unit test

`timescale 1ns / 1ps

module hex_flit_check_tb;

  logic         core_clock;
  logic         core_reset;
  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_start;
  logic         aligned;
  logic [15:0]  cfg_replay_timeout;
  logic         fc_valid;
  logic [255:0] fc_data;
  logic [2:0]   fc_index;
  logic [3:0]   fc_flit_id;
  logic         fc_drop;
  logic         fc_consumed;
  logic         verdict_valid;
  logic         verdict_half;
  logic [3:0]   verdict_flit_id;
  logic         verdict_accept;
  logic [7:0]   verdict_stamp;
  logic         credit_valid;
  logic [7:0]   credit_req;
  logic [7:0]   credit_rwd;
  logic [7:0]   credit_birsp;
  logic         event_half_ok;
  logic         event_half_bad;
  logic         event_fec_nonzero;
  logic         event_replay;
  logic         replay_pending;
  logic         tx_replay_req;
  logic [9:0]   tx_replay_seq;
  logic [31:0]  cycle_count;

  hex_flit_check dut (
    .core_clock         (core_clock),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .beat_data          (beat_data),
    .beat_valid         (beat_valid),
    .beat_start         (beat_start),
    .aligned            (aligned),
    .cfg_replay_timeout (cfg_replay_timeout),
    .fc_valid           (fc_valid),
    .fc_data            (fc_data),
    .fc_index           (fc_index),
    .fc_flit_id         (fc_flit_id),
    .fc_drop            (fc_drop),
    .fc_consumed        (fc_consumed),
    .verdict_valid      (verdict_valid),
    .verdict_half       (verdict_half),
    .verdict_flit_id    (verdict_flit_id),
    .verdict_accept     (verdict_accept),
    .verdict_stamp      (verdict_stamp),
    .credit_valid       (credit_valid),
    .credit_req         (credit_req),
    .credit_rwd         (credit_rwd),
    .credit_birsp       (credit_birsp),
    .event_half_ok      (event_half_ok),
    .event_half_bad     (event_half_bad),
    .event_fec_nonzero  (event_fec_nonzero),
    .event_replay       (event_replay),
    .replay_pending     (replay_pending),
    .tx_replay_req      (tx_replay_req),
    .tx_replay_seq      (tx_replay_seq),
    .cycle_count        (cycle_count)
  );

  initial core_clock = 1'b0;
  always #0.5 core_clock = !core_clock;

  typedef logic [7:0][255:0] flit_t;

  // Bit-serial CRC of one half, written from the definition
  function automatic logic [31:0] reference_crc(input flit_t flit, input int half);
    logic [31:0] crc;
    logic        bit_in;
    crc = 32'hFFFFFFFF;
    for (int b = 4 * half; b < 4 * half + 4; b++) begin
      for (int i = 255; i >= 0; i--) begin
        bit_in = flit[b][i];
        if ((b == 4 * half) && (i >= 224)) begin
          bit_in = 1'b0;
        end
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ bit_in) ? 32'h04C11DB7 : 32'h0);
      end
    end
    return crc;
  endfunction

  // Syndrome over every word but the two CRC words
  function automatic logic [31:0] reference_syndrome(input flit_t flit);
    logic [31:0] syndrome;
    syndrome = 32'd0;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 8; w++) begin
        if (!(((b == 0) || (b == 4)) && (w == 7))) begin
          syndrome = syndrome ^ flit[b][32 * w +: 32];
        end
      end
    end
    return syndrome;
  endfunction

  // Build a flit with a good CRC in each half
  function automatic flit_t build_flit(input logic [9:0] seq, input logic fec_bad);
    flit_t       flit;
    logic [31:0] fec;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 8; w++) begin
        flit[b][32 * w +: 32] = $urandom;
      end
    end
    flit[0][31:0] = {22'd0, seq};
    flit[0][191:160] = 32'd0;
    flit[0][223:192] = 32'd0;
    flit[4][31:0] = {8'd0, 24'($urandom)};
    flit[4][191:160] = 32'd0;
    flit[4][223:192] = 32'd0;
    fec = reference_syndrome(flit);
    if (fec_bad) begin
      fec = fec ^ (32'd1 << $urandom_range(0, 31));
    end
    flit[4][223:192] = fec;
    flit[0][255:224] = reference_crc(flit, 0);
    flit[4][255:224] = reference_crc(flit, 1);
    return flit;
  endfunction

  // Flip one bit of a half
  function automatic flit_t corrupt(input flit_t flit, input int half);
    int b;
    int i;
    b = 4 * half + $urandom_range(0, 3);
    i = $urandom_range(0, 255);
    flit[b][i] = !flit[b][i];
    return flit;
  endfunction

  // Scenario settings and tallies

  int     corrupt_percent;
  int     abandon_percent;
  int     restart_percent;
  int     duplicate_percent;
  int     ignore_percent;
  int     gap_percent;
  int     stray_percent;
  int     tally_flits;
  int     tally_abandons;
  int     tally_restarts;
  int     tally_duplicates;
  int     tally_ignored;
  int     tally_accepted;
  int     tally_bad;
  int     tally_requests;
  int     tally_timeouts;
  int     tally_skipped;
  int     tally_fec;
  int     tally_residues;
  int     tally_verdicts;
  int     tally_fc;
  int     tally_wraps;
  int     tally_strays;
  int     tally_old_copies;
  int     tally_behind_511;
  int     tally_behind_512;
  int     tally_pending_resets;
  int     errors;
  longint cycle;

  // Device side: replays from the requested flit after a delay

  logic       replay_scheduled;
  logic [9:0] replay_seq;
  longint     replay_at;

  task automatic step();
    @(posedge core_clock);
    #0.2;
  endtask

  task automatic idle_inputs();
    beat_valid = 1'b0;
    beat_start = 1'b0;
    beat_data = {8{$urandom}};
  endtask

  task automatic send_flits(input int count);
    logic [9:0] seq;
    seq = 10'($urandom);
    for (int f = 0; f < count; f++) begin
      flit_t      flit;
      int         stop_beat;
      logic       abandon;
      logic       restart;
      logic       stray;
      logic [9:0] distance;
      if (replay_scheduled && (cycle >= replay_at)) begin
        seq = replay_seq;
        replay_scheduled = 1'b0;
      end

      // Pick an old or far copy, weighted to both sides of 511 behind
      stray = ($urandom_range(0, 99) < stray_percent);
      distance = 10'd0;
      if (stray) begin
        case ($urandom_range(0, 9))
          0, 1, 2: distance = 10'($urandom_range(1, 4));
          3, 4:    distance = 10'($urandom_range(1, 511));
          5, 6:    distance = 10'd511;
          7, 8:    distance = 10'd512;
          default: distance = 10'($urandom_range(513, 1023));
        endcase
      end
      flit = build_flit(seq - distance, ($urandom_range(0, 99) < 5));
      for (int h = 0; h < 2; h++) begin
        if ($urandom_range(0, 99) < corrupt_percent) begin
          flit = corrupt(flit, h);
        end
      end
      abandon = !stray && ($urandom_range(0, 99) < abandon_percent);
      restart = !stray && !abandon && ($urandom_range(0, 99) < restart_percent);
      stop_beat = (abandon || restart) ? $urandom_range(1, 7) : 8;
      for (int b = 0; b < stop_beat; b++) begin
        while ($urandom_range(0, 99) < gap_percent) begin
          idle_inputs();
          step();
        end
        beat_valid = 1'b1;
        beat_start = (b == 0);
        beat_data = flit[b];
        step();
      end
      tally_flits++;
      if (stray) begin
        tally_strays++;
      end else if (abandon) begin
        tally_abandons++;
        idle_inputs();
        aligned = 1'b0;
        repeat ($urandom_range(1, 6)) step();
        aligned = 1'b1;
        seq = seq + 10'($urandom_range(1, 4));
      end else if (restart) begin
        tally_restarts++;
        seq = seq + 10'($urandom_range(0, 2));
      end else if ($urandom_range(0, 99) < duplicate_percent) begin
        tally_duplicates++;
      end else begin
        seq = seq + 10'd1;
        if (seq == 10'd0) begin
          tally_wraps++;
        end
      end
    end
    idle_inputs();
  endtask

  // Reference model of the flit check

  typedef struct {
    longint      due;
    logic        half;
    logic [3:0]  flit_id;
    logic        complete;
    logic        crc_ok;
    logic [9:0]  seq;
    logic [23:0] credit;
    logic [7:0]  stamp;
    logic        fec_nonzero;
    logic [31:0] residue;
  } half_end_t;

  typedef struct {
    longint       due;
    logic [255:0] data;
    logic [2:0]   index;
    logic [3:0]   flit_id;
    logic         drop;
    logic         consumed;
  } fc_beat_t;

  half_end_t   verdict_queue[$];
  half_end_t   residue_queue[$];
  fc_beat_t    fc_queue[$];

  logic        ref_expected_valid;
  logic [9:0]  ref_expected;
  logic        ref_pending;
  logic        ref_consumed;
  logic        ref_copy_ok;
  longint      ref_deadline;
  logic [15:0] ref_timeout_before;
  logic [31:0] ref_count;
  logic        ref_copy_open;
  logic [2:0]  ref_next_index;
  logic [3:0]  ref_flit_id;
  logic        ref_drop;
  logic        ref_consumed_copy;
  flit_t       ref_flit;
  logic        reset_seen;

  task automatic clear_reference();
    ref_expected_valid = 1'b0;
    ref_expected = 10'd0;
    ref_pending = 1'b0;
    ref_consumed = 1'b0;
    ref_copy_ok = 1'b0;
    ref_deadline = 0;
    ref_timeout_before = cfg_replay_timeout;
    ref_count = 32'd0;
    ref_copy_open = 1'b0;
    ref_next_index = 3'd0;
    ref_flit_id = 4'd0;
    ref_drop = 1'b0;
    ref_consumed_copy = 1'b0;
    verdict_queue.delete();
    residue_queue.delete();
    fc_queue.delete();
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Queue the end of a half seen at the flit check input
  task automatic end_half(input logic half, input logic complete);
    half_end_t half_end;
    half_end.due = cycle + 3;
    half_end.half = half;
    half_end.flit_id = ref_flit_id;
    half_end.complete = complete;
    half_end.crc_ok = complete && (reference_crc(ref_flit, int'(half)) == ref_flit[4 * half][255:224]);
    half_end.seq = ref_flit[0][9:0];
    half_end.credit = ref_flit[4][23:0];
    half_end.stamp = ref_count[7:0];
    half_end.fec_nonzero = complete && half && (reference_syndrome(ref_flit) != 32'd0);
    half_end.residue = reference_crc(ref_flit, int'(half)) ^ ref_flit[4 * half][255:224];
    verdict_queue.push_back(half_end);
    if (complete) begin
      half_end.due = cycle + 2;
      residue_queue.push_back(half_end);
    end
  endtask

  // Apply the rules to a half at its verdict cycle
  task automatic judge(input half_end_t half_end, output logic accept, output logic request, output logic bad,
                       output logic credit);
    logic       seq_hit;
    logic [9:0] behind;
    logic       old_copy;
    accept = 1'b0;
    request = 1'b0;
    bad = half_end.complete && !half_end.crc_ok;
    credit = 1'b0;
    seq_hit = ref_expected_valid && (half_end.seq == ref_expected);
    behind = ref_expected - half_end.seq;
    old_copy = ref_expected_valid && half_end.complete && !half_end.half && half_end.crc_ok && (behind >= 10'd1) &&
               (behind <= 10'd511);
    if (old_copy) begin
      tally_old_copies++;
      if (behind == 10'd511) begin
        tally_behind_511++;
      end
    end else if (ref_expected_valid && half_end.complete && !half_end.half && half_end.crc_ok && (behind == 10'd512)) begin
      tally_behind_512++;
    end
    if (!half_end.complete) begin
      ref_copy_ok = 1'b0;
    end else if (!half_end.half) begin
      if (old_copy) begin
        ref_copy_ok = 1'b0;
      end else if (!half_end.crc_ok || (ref_expected_valid && !seq_hit)) begin
        ref_copy_ok = 1'b0;
        request = ref_expected_valid && !ref_pending;
      end else if (!ref_expected_valid) begin
        accept = 1'b1;
        ref_expected_valid = 1'b1;
        ref_expected = half_end.seq;
        ref_consumed = 1'b1;
        ref_copy_ok = 1'b1;
      end else begin
        ref_pending = 1'b0;
        ref_copy_ok = 1'b1;
        accept = !ref_consumed;
        if (ref_consumed) begin
          tally_skipped++;
        end
        ref_consumed = 1'b1;
      end
    end else begin
      if (!half_end.crc_ok) begin
        request = ref_expected_valid && !ref_pending;
      end else if (ref_copy_ok && !ref_pending) begin
        accept = 1'b1;
        credit = 1'b1;
        ref_expected = ref_expected + 10'd1;
        ref_consumed = 1'b0;
      end
      ref_copy_ok = 1'b0;
    end
    if (request) begin
      ref_pending = 1'b1;
    end
  endtask

  always @(posedge core_clock) begin
    logic        want_verdict;
    logic        want_accept;
    logic        want_request;
    logic        want_bad;
    logic        want_credit;
    logic        want_fec;
    half_end_t   half_end;
    logic [15:0] timeout;
    if (core_reset) begin
      if (ref_pending) begin
        tally_pending_resets++;
      end
      check(!tx_replay_req, "tx_replay_req during core reset");
      clear_reference();
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      // Verdict due in this cycle
      want_verdict = 1'b0;
      want_accept = 1'b0;
      want_request = 1'b0;
      want_bad = 1'b0;
      want_credit = 1'b0;
      want_fec = 1'b0;
      if ((verdict_queue.size() != 0) && (verdict_queue[0].due == cycle)) begin
        half_end = verdict_queue.pop_front();
        want_verdict = 1'b1;
        want_fec = half_end.fec_nonzero;
        judge(half_end, want_accept, want_request, want_bad, want_credit);
        tally_verdicts++;
        check(verdict_valid && (verdict_half == half_end.half) && (verdict_flit_id == half_end.flit_id) &&
              (verdict_accept == want_accept),
              $sformatf("verdict valid %0d half %0d flit %0d accept %0d, want half %0d flit %0d accept %0d",
                        verdict_valid, verdict_half, verdict_flit_id, verdict_accept, half_end.half, half_end.flit_id,
                        want_accept));
        if (half_end.complete) begin
          check(verdict_stamp == half_end.stamp, $sformatf("stamp %0d, want %0d", verdict_stamp, half_end.stamp));
        end
        if (want_credit) begin
          check({credit_birsp, credit_rwd, credit_req} == half_end.credit, "credit word");
        end
      end else begin
        check(!verdict_valid, "verdict with no half due");
      end

      // Timeout repeats the request while the replay is pending; the wait
      // is the setting of the cycle before the request
      timeout = (ref_timeout_before == 16'd0) ? 16'd1 : ref_timeout_before;
      if (want_request) begin
        ref_deadline = cycle + longint'(timeout);
        tally_requests++;
      end else if (ref_pending && (cycle == ref_deadline)) begin
        want_request = 1'b1;
        ref_deadline = cycle + longint'(timeout);
        tally_timeouts++;
      end
      ref_timeout_before = cfg_replay_timeout;
      check(tx_replay_req == want_request, $sformatf("tx_replay_req %0d, want %0d", tx_replay_req, want_request));
      check(event_replay == want_request, "event_replay");
      if (want_request) begin
        check(tx_replay_seq == ref_expected, $sformatf("tx_replay_seq %0d, want %0d", tx_replay_seq, ref_expected));
      end
      check(replay_pending == ref_pending, $sformatf("replay_pending %0d, want %0d", replay_pending, ref_pending));
      check(credit_valid == want_credit, "credit_valid");
      check(event_half_ok == want_accept, "event_half_ok");
      check(event_half_bad == want_bad, "event_half_bad");
      check(event_fec_nonzero == want_fec, "event_fec_nonzero");
      check(cycle_count == ref_count, $sformatf("cycle_count %0d, want %0d", cycle_count, ref_count));
      if (want_accept) begin
        tally_accepted++;
      end
      if (want_bad) begin
        tally_bad++;
      end
      if (want_fec) begin
        tally_fec++;
      end

      // Parallel CRC against the bit-serial one
      if ((residue_queue.size() != 0) && (residue_queue[0].due == cycle)) begin
        half_end = residue_queue.pop_front();
        check(dut.crc_residue == half_end.residue,
              $sformatf("CRC residue %h, want %h", dut.crc_residue, half_end.residue));
        tally_residues++;
      end

      // Beat stream
      if ((fc_queue.size() != 0) && (fc_queue[0].due == cycle)) begin
        fc_beat_t want;
        want = fc_queue.pop_front();
        check(fc_valid && (fc_data == want.data) && (fc_index == want.index) && (fc_flit_id == want.flit_id) &&
              (fc_drop == want.drop) && (fc_consumed == want.consumed),
              $sformatf("fc valid %0d index %0d flit %0d drop %0d consumed %0d, want index %0d flit %0d drop %0d consumed %0d",
                        fc_valid, fc_index, fc_flit_id, fc_drop, fc_consumed, want.index, want.flit_id, want.drop,
                        want.consumed));
        tally_fc++;
      end else begin
        check(!fc_valid, "fc_valid with no beat due");
      end

      // Input beat of this cycle
      if (ref_copy_open && (!aligned || (beat_valid && beat_start))) begin
        if (ref_next_index != 3'd4) begin
          end_half(ref_next_index[2], 1'b0);
        end
        ref_copy_open = 1'b0;
        ref_next_index = 3'd0;
      end
      if (aligned && beat_valid && (beat_start || ref_copy_open)) begin
        fc_beat_t beat;
        logic [2:0] index;
        index = beat_start ? 3'd0 : ref_next_index;
        if (beat_start) begin
          ref_flit_id = ref_flit_id + 4'd1;
          ref_drop = ref_pending && !(beat_data[9:0] == ref_expected);
          ref_consumed_copy = ref_consumed && ref_expected_valid && (beat_data[9:0] == ref_expected);
        end
        ref_flit[index] = beat_data;
        beat.due = cycle + 1;
        beat.data = beat_data;
        beat.index = index;
        beat.flit_id = ref_flit_id;
        beat.drop = ref_drop;
        beat.consumed = ref_consumed_copy;
        fc_queue.push_back(beat);
        if (index[1:0] == 2'd3) begin
          end_half(index[2], 1'b1);
        end
        ref_copy_open = (index != 3'd7);
        ref_next_index = index + 3'd1;
      end
      ref_count = ref_count + 32'd1;
    end
    cycle = cycle + 1;
  end

  // Device replays on request, sometimes losing one
  always @(posedge core_clock) begin
    if (core_reset) begin
      replay_scheduled = 1'b0;
    end else if (tx_replay_req && !replay_scheduled) begin
      if ($urandom_range(0, 99) < ignore_percent) begin
        tally_ignored++;
      end else begin
        replay_scheduled = 1'b1;
        replay_seq = tx_replay_seq;
        replay_at = cycle + longint'($urandom_range(4, 40));
      end
    end
  end

  task automatic pulse_reset();
    core_reset = 1'b1;
    repeat (3) step();
    core_reset = 1'b0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    reset_seen = 1'b0;
    replay_scheduled = 1'b0;
    aligned = 1'b1;
    idle_inputs();
    cfg_replay_timeout = 16'd150;
    corrupt_percent = 0;
    abandon_percent = 0;
    restart_percent = 0;
    duplicate_percent = 0;
    ignore_percent = 0;
    gap_percent = 0;
    stray_percent = 0;
    pulse_reset();

    $display("flit check: clean link, back-to-back beats");
    send_flits(1500);

    $display("flit check: CRC failures, gaps, lost requests");
    corrupt_percent = 4;
    gap_percent = 10;
    ignore_percent = 15;
    send_flits(6000);

    $display("flit check: old and far copies, 1 to 1023 behind");
    stray_percent = 4;
    send_flits(3000);

    $display("flit check: alignment losses, restarted and repeated flits");
    abandon_percent = 2;
    restart_percent = 2;
    duplicate_percent = 2;
    send_flits(6000);

    $display("flit check: core reset in mid-traffic, timeout 0");
    fork
      send_flits(1500);
      begin
        repeat (1000) step();
        pulse_reset();
        cfg_replay_timeout = 16'd0;
      end
    join
    cfg_replay_timeout = 16'd97;
    send_flits(1500);

    $display("flit check: core resets while a replay is pending, timeout 1");
    cfg_replay_timeout = 16'd1;
    fork
      send_flits(2000);
      begin
        repeat (20) begin
          repeat ($urandom_range(50, 400)) step();

          // Wait for a pending replay, bounded so a silent unit cannot hang the run
          for (int w = 0; (w < 2000) && !replay_pending; w++) begin
            step();
          end
          repeat ($urandom_range(0, 3)) step();
          pulse_reset();
        end
      end
    join

    repeat (20) step();
    if (verdict_queue.size() != 0) begin
      $display("ERROR: %0d verdicts never came", verdict_queue.size());
      errors++;
    end

    // Check coverage of the replay rules
    if ((tally_old_copies == 0) || (tally_behind_511 == 0) || (tally_behind_512 == 0) || (tally_pending_resets == 0)) begin
      $display("ERROR: not covered: %0d old copies, %0d at 511 behind, %0d at 512 behind, %0d resets while pending",
               tally_old_copies, tally_behind_511, tally_behind_512, tally_pending_resets);
      errors++;
    end
    $display("flit check: %0d flits sent, %0d abandoned, %0d restarted, %0d repeated, %0d sequence wraps",
             tally_flits, tally_abandons, tally_restarts, tally_duplicates, tally_wraps);
    $display("flit check: %0d stray copies sent, %0d old copies dropped without a request (%0d at 511 behind), %0d at 512 behind",
             tally_strays, tally_old_copies, tally_behind_511, tally_behind_512);
    $display("flit check: %0d core resets while a replay was pending", tally_pending_resets);
    $display("flit check: %0d verdicts, %0d accepted, %0d failed CRC, %0d consumed halves skipped, %0d FEC syndromes",
             tally_verdicts, tally_accepted, tally_bad, tally_skipped, tally_fec);
    $display("flit check: %0d replay requests, %0d repeated by timeout, %0d lost by the device",
             tally_requests, tally_timeouts, tally_ignored);
    $display("flit check: %0d CRC residues against the bit-serial CRC, %0d beats on the stream", tally_residues, tally_fc);
    if (errors == 0) begin
      $display("UNIT PASS hex_flit_check");
    end else begin
      $display("UNIT FAIL hex_flit_check: %0d errors", errors);
    end
    $finish;
  end

endmodule
