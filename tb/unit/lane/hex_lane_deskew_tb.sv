// Four lanes and deskew unit testbench
`timescale 1ns/1fs

module hex_lane_deskew_tb #(
  parameter int EB_DEPTH = 10
);

  localparam int OCCUPANCY_BITS = $clog2(EB_DEPTH + 1);

  // A SKP ordered set before every 32nd flit. The stream reserves 1 to 4
  // SKP beats in turn, and each lane stretches its own set to match its clock.
  localparam int SKP_INTERVAL_FLITS = 32;
  localparam int FLIT_BEATS = 8;
  localparam int SKP_MAX_BEATS = 4;
  localparam real STREAM_START_NS = 40.0;

  // Event times in ns
  localparam real MISMATCH_NS = 3000.0;
  localparam real LANE_RESET_NS = 5500.0;
  localparam real CORE_RESET_NS = 8000.0;
  localparam real END_NS = 11000.0;
  localparam real SKEW_LIMIT_END_NS = 4000.0;
  localparam int RESTART_RELEASES = 26;
  localparam real RESTART_SETTLE_NS = 700.0;
  localparam int RELOCK_LIMIT = SKP_INTERVAL_FLITS * FLIT_BEATS + SKP_MAX_BEATS + 100;

  real   rx_period_ns = 0.9997;
  real   lane_period_ns[4];
  real   stream_period_ns;
  real   delivery_bound;
  int    lane_ppm[4];
  bit    mixed_ppm = 1'b0;
  real   late_lane_ns = 4.0;
  real   skew_scale = 1.0;
  string test_name = "events";
  int    skp_longest = SKP_MAX_BEATS;
  logic  settings_ready = 1'b0;

  // Lane delays, 4 ns between the earliest and the latest lane, or lane 1
  // past the skew limit in the run skew_limit
  function automatic real lane_delay_ns(input int lane);
    case (lane)
      0: return 0.0;
      1: return late_lane_ns;
      2: return 1.3 * skew_scale;
      default: return 2.7 * skew_scale;
    endcase
  endfunction

  // SKP beats reserved before flit f, which starts an interval
  function automatic int skp_reserved(input int unsigned flit);
    return 1 + (flit / SKP_INTERVAL_FLITS) % SKP_MAX_BEATS;
  endfunction

  // Stream time of flit f's start, before the lane delay
  function automatic real flit_start_ns(input int unsigned flit);
    int unsigned interval;
    int unsigned skp_beats;
    interval = flit / SKP_INTERVAL_FLITS;
    skp_beats = 0;
    for (int unsigned i = 0; i <= interval; i++)
      skp_beats += 1 + i % skp_longest;
    return STREAM_START_NS + (flit * FLIT_BEATS + skp_beats) * stream_period_ns;
  endfunction

  function automatic logic [65:0] skp_of(input int lane);
    return {1'b1, 1'b0, 8'(lane), 56'h5C5C_5C5C_5C5C_5C};
  endfunction

  function automatic logic [65:0] beat_of(input int unsigned flit, input int unsigned beat, input int lane);
    return {1'b0, beat == 0, 8'(lane), 8'(beat), 32'(flit), 16'(flit * 7 + lane * 3 + beat)};
  endfunction

  // Clocks and resets
  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  logic       core_reset;

  always #0.5 core_clk = !core_clk;

  hex_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  // Lanes and their device side
  logic                           pop;
  logic                           flush_epoch;
  logic [3:0]                     lane_up;
  logic [3:0]                     head_valid;
  logic [3:0]                     head_start;
  logic [3:0]                     second_valid;
  logic [3:0][OCCUPANCY_BITS-1:0] occupancy;
  logic [3:0][63:0]               read_data;
  logic [3:0]                     read_start;
  logic [3:0]                     read_valid;
  logic [3:0]                     overflow;
  logic                           inject_mismatch = 1'b0;
  bit                             watch_flush = 1'b0;
  real                            watched_flush_ns = -1.0;
  real                            skp_after_flush_ns[4] = '{-1.0, -1.0, -1.0, -1.0};

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        rx_clk = 1'b0;
    logic [63:0] rx_data = '0;
    logic        rx_valid = 1'b0;
    logic        rx_start = 1'b0;
    logic        rx_skp = 1'b0;
    int unsigned flit = 0;
    int unsigned beat = 0;
    bit          in_flit = 1'b0;
    int          skp_sent = 0;
    int          idle_run = 0;

    initial begin
      wait (settings_ready);
      #(0.37 + lane_delay_ns(k));
      forever #(lane_period_ns[k] / 2.0) rx_clk = !rx_clk;
    end

    // Send the common flit stream on each lane's own clock, with SKP beats
    // at each interval until the next flit is due
    always @(posedge rx_clk) begin
      logic [65:0] next_beat;
      bit          send;
      real         due;
      send = 1'b1;
      due = flit_start_ns(flit) + lane_delay_ns(k);
      if (in_flit) begin
        next_beat = beat_of(flit, beat, k);
        beat++;
        if (beat == FLIT_BEATS) begin
          in_flit = 1'b0;
          flit++;
          skp_sent = 0;
        end
      end
      else if ($realtime < STREAM_START_NS + lane_delay_ns(k) - 1.0) begin
        send = 1'b0;
      end
      else if (flit % SKP_INTERVAL_FLITS == 0 && skp_sent == 0) begin
        next_beat = skp_of(k);
        skp_sent++;
      end
      else if ($realtime + 0.001 >= due) begin
        next_beat = beat_of(flit, 0, k);
        in_flit = 1'b1;
        beat = 1;
        skp_sent = 0;
      end
      else if (flit % SKP_INTERVAL_FLITS == 0 && skp_sent < skp_longest) begin
        next_beat = skp_of(k);
        skp_sent++;
      end
      else begin
        send = 1'b0;
      end

      // Check the stimulus against the lane rules
      if (send || $realtime < STREAM_START_NS + 10.0)
        idle_run = 0;
      else
        idle_run++;
      if (idle_run > 1)
        fail($sformatf("stimulus: lane %0d idle for %0d cycles before flit %0d", k, idle_run, flit));

      rx_valid <= send;
      rx_skp <= send && next_beat[65];
      rx_start <= send && next_beat[64];
      rx_data <= send ? next_beat[63:0] : '0;
      if (k == 1 && inject_mismatch && send && !next_beat[65] && !next_beat[64]) begin
        rx_start <= 1'b1;
        inject_mismatch <= 1'b0;
      end
    end

    // Note the first SKP ordered set at the pins after a watched flush
    always @(posedge rx_skp)
      if (watched_flush_ns >= 0.0 && skp_after_flush_ns[k] < 0.0)
        skp_after_flush_ns[k] = $realtime;

    hex_lane_rx #(
      .EB_DEPTH (EB_DEPTH)
    ) u_lane (
      .rx_clk      (rx_clk),
      .rx_rst_n    (rx_rst_n[k]),
      .rx_data     (rx_data),
      .rx_valid    (rx_valid),
      .rx_start    (rx_start),
      .rx_skp      (rx_skp),
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (1'b0),
      .flush_epoch (flush_epoch),
      .pop         (pop),
      .lane_up     (lane_up[k]),
      .head_valid  (head_valid[k]),
      .head_start  (head_start[k]),
      .second_valid (second_valid[k]),
      .occupancy   (occupancy[k]),
      .read_data   (read_data[k]),
      .read_start  (read_start[k]),
      .read_valid  (read_valid[k]),
      .overflow    (overflow[k])
    );
  end

  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_start;
  logic         aligned;
  logic         realign;

  hex_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .lane_up     (lane_up),
    .head_valid  (head_valid),
    .head_start  (head_start),
    .second_valid (second_valid),
    .occupancy   (occupancy),
    .read_data   (read_data),
    .read_start  (read_start),
    .read_valid  (read_valid),
    .overflow    (overflow),
    .pop         (pop),
    .flush_epoch (flush_epoch),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .aligned     (aligned),
    .realign     (realign)
  );

  // Check the delivered stream
  int unsigned errors = 0;
  int unsigned delivered = 0;
  int unsigned aligned_cycles = 0;
  int unsigned realign_count = 0;
  int unsigned alignments = 0;
  int unsigned unaligned_run = 0;
  int unsigned longest_unaligned = 0;
  int unsigned last_flit = 0;
  int unsigned last_beat = 0;
  logic [3:0]  overflow_before = '0;
  logic [3:0][OCCUPANCY_BITS-1:0] occupancy_before = '0;
  logic [3:0]  overflow_judged = '0;
  logic [3:0][OCCUPANCY_BITS-1:0] occupancy_judged = '0;
  logic [3:0]  first_realign_overflow = '0;
  logic        first_realign_deep = 1'b0;
  logic        restart = 1'b1;
  logic        started = 1'b0;
  logic [3:0][OCCUPANCY_BITS-1:0] occupancy_peak = '0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t ns: %s", $time, message);
  endtask

  always @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (occupancy[k] > occupancy_peak[k])
        occupancy_peak[k] <= occupancy[k];
    end

    // The realign pulse comes from the flush, which follows the deskew's
    // flush request by a cycle, so report the lanes as the deskew judged
    // them two cycles earlier
    if (realign) begin
      if (realign_count == 0) begin
        first_realign_overflow = overflow_judged;
        first_realign_deep = 1'b0;
        for (int k = 0; k < 4; k++)
          first_realign_deep |= occupancy_judged[k] >= OCCUPANCY_BITS'(EB_DEPTH - 1);
      end
      realign_count++;
      $display("  %0t ns: realign event, overflow %b, occupancy %0d %0d %0d %0d", $time, overflow_judged,
               occupancy_judged[0], occupancy_judged[1], occupancy_judged[2], occupancy_judged[3]);
    end
    overflow_judged = overflow_before;
    occupancy_judged = occupancy_before;
    overflow_before = overflow;
    occupancy_before = occupancy;

    if (aligned) begin
      aligned_cycles++;
      if (unaligned_run > longest_unaligned)
        longest_unaligned = unaligned_run;
      unaligned_run = 0;
    end
    else if (started) begin
      unaligned_run++;
    end

    if (beat_valid) begin
      int unsigned flit;
      int unsigned beat;
      flit = beat_data[47:16];
      beat = 32'(beat_data[55:48]);
      for (int k = 0; k < 4; k++) begin
        if (beat_data[64 * k + 63 -: 8] != 8'(k) || beat_data[64 * k + 55 -: 8] != 8'(beat) || beat_data[64 * k + 47 -: 32] != flit
            || beat_data[64 * k + 15 -: 16] != 16'(flit * 7 + k * 3 + beat))
          fail($sformatf("lane %0d beat %h does not match lane 0 flit %0d beat %0d", k, beat_data[64 * k +: 64], flit, beat));
      end
      if (beat_start != (beat == 0))
        fail($sformatf("beat_start %b on beat %0d", beat_start, beat));
      if (restart) begin
        if (beat != 0 || (started && flit <= last_flit))
          fail($sformatf("realigned stream resumes at flit %0d beat %0d after flit %0d", flit, beat, last_flit));
        alignments++;
        $display("  %0t ns: aligned, stream resumes at flit %0d", $time, flit);
      end
      else if (!((beat == last_beat + 1 && flit == last_flit) || (beat == 0 && last_beat == FLIT_BEATS - 1 && flit == last_flit + 1))) begin
        fail($sformatf("flit %0d beat %0d follows flit %0d beat %0d", flit, beat, last_flit, last_beat));
      end
      last_flit = flit;
      last_beat = beat;
      restart = 1'b0;
      started = 1'b1;
      delivered++;
    end

    if (!aligned)
      restart = 1'b1;
  end

  // Watch the realignment time after each event
  always @(posedge core_clk) begin
    if (test_name != "skew_limit" && unaligned_run > RELOCK_LIMIT && unaligned_run % 1000 == 1)
      fail($sformatf("not aligned for %0d cycles", unaligned_run));
  end

  // Events in mid-traffic: a forced start flag, a lane reset, a core reset
  task automatic run_events();
    #(MISMATCH_NS - 25.0);
    $display("  %0t ns: start flag forced on lane 1 in mid-flit", $time);
    inject_mismatch = 1'b1;

    #(LANE_RESET_NS - MISMATCH_NS);
    $display("  %0t ns: rx_rst_n2 asserted for 40 ns", $time);
    rx_rst_n[2] = 1'b0;
    #40 rx_rst_n[2] = 1'b1;

    #(CORE_RESET_NS - LANE_RESET_NS - 40.0);
    $display("  %0t ns: core_rst_n asserted for 20 ns", $time);
    core_rst_n = 1'b0;
    #20 core_rst_n = 1'b1;

    #(END_NS - CORE_RESET_NS - 20.0);
    if (!aligned)
      fail("not aligned at the end");
    if (alignments != 4)
      fail($sformatf("%0d alignments, expected 4 (start, forced flag, lane reset, core reset)", alignments));
    // Every flush but the first after a core reset is a realign event, so
    // the flushes after the start and after the core reset are not counted
    if (realign_count != 2)
      fail($sformatf("%0d realign events, expected 2 (forced flag, lane reset)", realign_count));
    if (delivered * 100 < aligned_cycles * 99)
      fail("fewer than 99 beats delivered per 100 aligned cycles");

    // Check the rate that the lane rules leave. An interval of 32 flits takes 256 flit beats and up
    // to 4 SKP beats of the slowest lane, so a correct design delivers at least 256 / 260 of a beat
    // per stream period: 98.42% of core cycles at 1000.3 ps with the stream 100 ppm slower still.
    // The 99% check above asks more than that whenever a SKP ordered set has 3 or 4 beats.
    if (delivered < aligned_cycles * delivery_bound)
      fail($sformatf("%0d beats delivered in %0d aligned cycles, under the bound of %0.4f a cycle", delivered,
                     aligned_cycles, delivery_bound));
  endtask

  // Note the first flush once watched, and not the epoch's return to 0 in a
  // core reset
  always @(flush_epoch)
    if (watch_flush && !core_reset) begin
      watched_flush_ns = $realtime;
      watch_flush = 1'b0;
    end

  // Lane resets and core resets in turn, each released offset ns before a
  // flit behind a SKP ordered set of one reserved beat, over a sweep of
  // offsets. Where the set reaches every lane at least 5 cycles after the
  // flush, when each lane looks for one, all four restart on it, and the block
  // must align without another flush: one realign event for a lane reset,
  // none for a core reset.
  task automatic run_restart();
    int unsigned flit;
    int unsigned judged = 0;
    int unsigned events_before;
    int unsigned events;
    real offset;
    real release_ns;
    real flush_ns;
    real first;
    real last;
    real arrival;
    int lane;
    bit core;
    string what;
    string note;

    // Wait for the first alignment
    wait (aligned);
    for (int i = 0; i < RESTART_RELEASES; i++) begin
      core = i % 2;
      lane = (i / 2) % 4;
      offset = 10.0 + 0.25 * i;

      // Pick the next flit far enough ahead behind a set of one reserved beat
      flit = (int'(($realtime - STREAM_START_NS) / (FLIT_BEATS * stream_period_ns)) / SKP_INTERVAL_FLITS + 1) *
             SKP_INTERVAL_FLITS;
      while (flit_start_ns(flit) - offset - 20.0 < $realtime || (flit / SKP_INTERVAL_FLITS) % skp_longest != 0)
        flit += SKP_INTERVAL_FLITS;
      release_ns = flit_start_ns(flit) + lane_delay_ns(0) - offset;

      // Reset for 8 ns up to the release
      #(release_ns - 8.0 - $realtime);
      events_before = realign_count;
      watched_flush_ns = -1.0;
      skp_after_flush_ns = '{-1.0, -1.0, -1.0, -1.0};
      if (core)
        core_rst_n = 1'b0;
      else
        rx_rst_n[lane] = 1'b0;
      #8.0;
      core_rst_n = 1'b1;
      rx_rst_n = 4'b1111;
      watch_flush = 1'b1;
      #(RESTART_SETTLE_NS);
      events = realign_count - events_before;

      // Judge only when every lane met the set after it looked for one
      flush_ns = watched_flush_ns;
      first = 1.0e9;
      last = -1.0e9;
      for (int k = 0; k < 4; k++) begin
        arrival = skp_after_flush_ns[k];
        if (arrival < first)
          first = arrival;
        if (arrival > last)
          last = arrival;
      end
      if (core)
        what = "core reset";
      else
        what = $sformatf("lane %0d reset", lane);
      note = "";
      if (flush_ns < 0.0) begin
        fail($sformatf("restart %0d: no flush after the release", i));
      end
      else if (first >= flush_ns + 5.0) begin
        judged++;
        if (events != (core ? 0 : 1))
          fail($sformatf("restart %0d: %s, SKP at the lanes %0.1f to %0.1f cycles after the flush: %0d realign events, %0d expected",
                         i, what, first - flush_ns, last - flush_ns, events, core ? 0 : 1));
      end
      else begin
        note = ", not judged";
      end
      $display("  %0t ns: restart %0d, %s released %0.1f ns before flit %0d, flush %0.1f ns later, SKP at the lanes %0.1f to %0.1f cycles after it, %0d realign events%s",
               $time, i, what, offset, flit, flush_ns - release_ns, first - flush_ns, last - flush_ns, events, note);
    end
    if (!aligned)
      fail("not aligned at the end");
    if (judged < 4)
      fail($sformatf("only %0d restarts met the set after the flush, 4 or more needed", judged));
    $display("  %0d of %0d restarts judged", judged, RESTART_RELEASES);
  endtask

  // Lane 1 past the skew limit: the deskew must give up on each attempt
  // before any lane overflows, and deliver nothing
  task automatic run_skew_limit();
    #(SKEW_LIMIT_END_NS - 25.0);
    if (delivered != 0)
      fail($sformatf("%0d beats delivered with lane 1 %0.1f ns late", delivered, late_lane_ns));
    if (realign_count < 2)
      fail($sformatf("%0d realign events with lane 1 %0.1f ns late, expected one for each SKP", realign_count, late_lane_ns));
    if (first_realign_overflow != 4'b0000 || !first_realign_deep)
      fail($sformatf("first realignment not from a lane at EB_DEPTH - 1 (overflow %b)", first_realign_overflow));
  endtask

  initial begin
    $timeformat(-9, 1, "", 0);
    if ($value$plusargs("rx_period_ps=%f", rx_period_ns))
      rx_period_ns = rx_period_ns / 1000.0;
    mixed_ppm = $test$plusargs("mixed_ppm");

    // Set the lane clocks, each at +300 or -300 ppm in turn when mixed
    stream_period_ns = 0.0;
    for (int k = 0; k < 4; k++) begin
      lane_ppm[k] = mixed_ppm ? (k % 2 == 0 ? 300 : -300) : 0;
      lane_period_ns[k] = mixed_ppm ? 1.0 / (1.0 + lane_ppm[k] * 1.0e-6) : rx_period_ns;
      if (lane_period_ns[k] > stream_period_ns)
        stream_period_ns = lane_period_ns[k];
    end
    stream_period_ns = stream_period_ns * 1.0001;
    delivery_bound = real'(FLIT_BEATS * SKP_INTERVAL_FLITS) / ((FLIT_BEATS * SKP_INTERVAL_FLITS + SKP_MAX_BEATS) * stream_period_ns);

    // Stretch the SKP ordered sets past the lane rules, a bad input for the rate check
    void'($value$plusargs("skp_longest=%d", skp_longest));
    if ($value$plusargs("test=%s", test_name) && test_name == "skew_limit")
      late_lane_ns = 12.0;

    // Restarts with the lanes as far apart as the depth takes, up to 4 ns
    if (test_name == "restart") begin
      late_lane_ns = (EB_DEPTH >= 12) ? 4.0 : (EB_DEPTH > 8) ? EB_DEPTH - 8.0 : 0.0;
      void'($value$plusargs("skew_ns=%f", late_lane_ns));
      skew_scale = late_lane_ns / 4.0;
    end
    settings_ready = 1'b1;
    $display("lane and deskew test %s: EB_DEPTH %0d, rx_clk periods %0.1f %0.1f %0.1f %0.1f ps, core_clk 1000.0 ps, lanes 0 to 3 delayed 0.0, %0.1f, %0.1f, %0.1f ns, SKP every %0d flits",
             test_name, EB_DEPTH, lane_period_ns[0] * 1000.0, lane_period_ns[1] * 1000.0, lane_period_ns[2] * 1000.0,
             lane_period_ns[3] * 1000.0, late_lane_ns, lane_delay_ns(2), lane_delay_ns(3), SKP_INTERVAL_FLITS);

    #20 rx_rst_n = 4'b1111;
    #5 core_rst_n = 1'b1;

    if (test_name == "skew_limit")
      run_skew_limit();
    else if (test_name == "restart")
      run_restart();
    else
      run_events();

    $display("  beats delivered %0d in %0d aligned cycles, %0d alignments, %0d realign events, longest realignment %0d cycles",
             delivered, aligned_cycles, alignments, realign_count, longest_unaligned);
    if (aligned_cycles != 0)
      $display("  delivery %0.4f beats a cycle, bound %0.4f", real'(delivered) / aligned_cycles, delivery_bound);
    $display("  peak occupancy per lane %0d %0d %0d %0d of %0d", occupancy_peak[0], occupancy_peak[1], occupancy_peak[2], occupancy_peak[3], EB_DEPTH);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
