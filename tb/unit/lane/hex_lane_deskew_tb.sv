// Four lanes and deskew unit testbench
`timescale 1ns/1fs

module hex_lane_deskew_tb #(
  parameter int EB_DEPTH = 10
);

  localparam int OCCUPANCY_BITS = $clog2(EB_DEPTH + 1);

  // A SKP ordered set of one beat after every 128 flits, the longest gap
  // allowed, so the clock offset builds up as far as it can
  localparam int SKP_INTERVAL_FLITS = 128;
  localparam int FLIT_BEATS = 8;
  localparam int SCHEDULE_BEATS = SKP_INTERVAL_FLITS * FLIT_BEATS + 1;
  localparam int SCHEDULE_SHIFT = SCHEDULE_BEATS - 150;
  localparam int FIRST_EDGE = 40;

  // Event times in ns
  localparam real MISMATCH_NS = 3000.0;
  localparam real LANE_RESET_NS = 5500.0;
  localparam real CORE_RESET_NS = 8000.0;
  localparam real END_NS = 11000.0;
  localparam real SKEW_LIMIT_END_NS = 4000.0;
  localparam int RELOCK_LIMIT = SCHEDULE_BEATS + 100;

  real   rx_period_ns = 0.9997;
  real   late_lane_ns = 4.0;
  string test_name = "events";
  logic  settings_ready = 1'b0;

  // Lane delays, 4 ns between the earliest and the latest lane, or lane 1
  // past the skew limit in the run skew_limit
  function automatic real lane_delay_ns(input int lane);
    case (lane)
      0: return 0.0;
      1: return late_lane_ns;
      2: return 1.3;
      default: return 2.7;
    endcase
  endfunction

  // Beat n of the stream on one lane
  function automatic logic [65:0] beat_of(input int unsigned n, input int lane);
    int unsigned position;
    int unsigned offset;
    int unsigned flit;
    int unsigned beat;
    position = n + SCHEDULE_SHIFT;
    offset = position % SCHEDULE_BEATS;
    if (offset >= SKP_INTERVAL_FLITS * FLIT_BEATS)
      return {1'b1, 1'b0, 8'(lane), 56'h5C5C_5C5C_5C5C_5C};
    flit = (position / SCHEDULE_BEATS) * SKP_INTERVAL_FLITS + offset / FLIT_BEATS;
    beat = offset % FLIT_BEATS;
    return {1'b0, beat == 0, 8'(lane), 8'(beat), flit, 16'(flit * 7 + lane * 3 + beat)};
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

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        rx_clk = 1'b0;
    logic [63:0] rx_data = '0;
    logic        rx_valid = 1'b0;
    logic        rx_start = 1'b0;
    logic        rx_skp = 1'b0;
    int unsigned edge_count = 0;

    initial begin
      wait (settings_ready);
      #(0.37 + lane_delay_ns(k));
      forever #(rx_period_ns / 2.0) rx_clk = !rx_clk;
    end

    // Send the same stream on every lane, each on its own clock
    always @(posedge rx_clk) begin
      logic [65:0] beat;
      edge_count <= edge_count + 1;
      beat = beat_of(edge_count - FIRST_EDGE, k);
      rx_valid <= edge_count >= FIRST_EDGE;
      rx_skp <= beat[65];
      rx_start <= beat[64];
      rx_data <= beat[63:0];
      if (k == 1 && inject_mismatch && !beat[65] && !beat[64]) begin
        rx_start <= 1'b1;
        inject_mismatch <= 1'b0;
      end
    end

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
    if ($value$plusargs("test=%s", test_name) && test_name == "skew_limit")
      late_lane_ns = 12.0;
    settings_ready = 1'b1;
    $display("lane and deskew test %s: EB_DEPTH %0d, rx_clk period %0.1f ps, core_clk 1000.0 ps, lanes 0 to 3 delayed 0.0, %0.1f, 1.3, 2.7 ns",
             test_name, EB_DEPTH, rx_period_ns * 1000.0, late_lane_ns);

    #20 rx_rst_n = 4'b1111;
    #5 core_rst_n = 1'b1;

    if (test_name == "skew_limit")
      run_skew_limit();
    else
      run_events();

    $display("  beats delivered %0d in %0d aligned cycles, %0d alignments, %0d realign events, longest realignment %0d cycles",
             delivered, aligned_cycles, alignments, realign_count, longest_unaligned);
    $display("  peak occupancy per lane %0d %0d %0d %0d of %0d", occupancy_peak[0], occupancy_peak[1], occupancy_peak[2], occupancy_peak[3], EB_DEPTH);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
