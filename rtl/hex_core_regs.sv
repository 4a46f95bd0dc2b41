// Core-side configuration and counters

module hex_core_regs (
  input  logic              core_clock,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              config_toggle,
  input  logic [160:0]      config_data,
  output logic              config_seen,
  output logic              config_request,
  output logic              cfg_enable,
  output logic [31:0]       cfg_seed,
  output logic [7:0]        cfg_write_share,
  output logic [22:0]       cfg_window_base,
  output logic [23:0]       cfg_credit_init,
  output logic [15:0]       cfg_replay_timeout,
  output logic [8:0]        cfg_max_outstanding,
  output logic [31:0]       cfg_issue_count,
  output logic [15:0]       cfg_response_wait,
  output logic              cfg_valid,
  input  logic              snapshot_toggle,
  output logic              snapshot_seen,
  output logic [13:0][31:0] snapshot_words,
  input  logic              status_toggle,
  output logic              status_seen,
  output logic [31:0]       status_word,
  input  logic [31:0]       cycle_count,
  input  logic              event_half_ok,
  input  logic              event_half_bad,
  input  logic              event_fec_nonzero,
  input  logic              event_replay,
  input  logic              event_realign,
  input  logic              event_read,
  input  logic              event_write,
  input  logic              event_conflict,
  input  logic [1:0]        event_drs,
  input  logic [1:0]        event_ndr,
  input  logic [1:0]        event_snoop,
  input  logic [2:0]        event_error,
  input  logic [2:0]        event_lost,
  input  logic              latency_valid,
  input  logic [7:0]        latency_cycles,
  input  logic              log_reset_seen,
  input  logic              lanes_aligned,
  input  logic [3:0]        lane_up,
  input  logic              core_ready,
  input  logic              replay_pending,
  input  logic [8:0]        tags_in_flight
);

  // Snapshot word numbers, in register order from CYCLES
  localparam int WORD_CYCLES = 0;
  localparam int WORD_LATENCY = 12;

  // Configuration copy from the AHB block
  logic config_synced;
  logic config_capture;

  hex_sync #(
    .WIDTH (1)
  ) u_config_sync (
    .clk (core_clock),
    .d   (config_toggle),
    .q   (config_synced)
  );

  // Follow the toggle in reset too, so only a change made after the reset
  // is taken, and the AHB block sees its toggle answered
  always_ff @(posedge core_clock)
    config_seen <= config_synced;

  assign config_capture = (config_synced != config_seen) && !core_reset;

  logic config_clock;

  hex_clock_gate u_config_clock_gate (
    .clk         (core_clock),
    .enable      (config_capture || core_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (core_reset) begin
      cfg_enable <= 1'b0;
      cfg_seed <= 32'd1;
      cfg_write_share <= 8'h80;
      cfg_window_base <= 23'd0;
      cfg_credit_init <= 24'h204040;
      cfg_replay_timeout <= 16'd512;
      cfg_max_outstanding <= 9'd256;
      cfg_issue_count <= 32'd0;
      cfg_response_wait <= 16'd1024;
    end
    else begin
      {cfg_response_wait, cfg_issue_count, cfg_max_outstanding, cfg_replay_timeout, cfg_credit_init, cfg_window_base, cfg_write_share, cfg_seed, cfg_enable} <= config_data;
    end
  end

  // Ask for a fresh copy until one has arrived since the reset
  always_ff @(posedge core_clock) begin
    if (core_reset)
      cfg_valid <= 1'b0;
    else if (config_capture)
      cfg_valid <= 1'b1;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset || config_capture)
      config_request <= 1'b0;
    else
      config_request <= !cfg_valid;
  end

  // Event counts per counter, three at most a cycle
  logic [13:0][1:0] increment;

  assign increment[WORD_CYCLES] = 2'd0;
  assign increment[1] = {1'b0, event_half_ok};
  assign increment[2] = {1'b0, event_half_bad};
  assign increment[3] = {1'b0, event_fec_nonzero};
  assign increment[4] = {1'b0, event_replay};
  assign increment[5] = {1'b0, event_read};
  assign increment[6] = {1'b0, event_write};
  assign increment[7] = {1'b0, event_drs[0]} + {1'b0, event_drs[1]};
  assign increment[8] = {1'b0, event_ndr[0]} + {1'b0, event_ndr[1]};
  assign increment[9] = {1'b0, event_snoop[0]} + {1'b0, event_snoop[1]};
  assign increment[10] = {1'b0, event_conflict};
  assign increment[11] = {1'b0, event_error[0]} + {1'b0, event_error[1]} + {1'b0, event_error[2]};
  assign increment[WORD_LATENCY] = 2'd0;
  assign increment[13] = {1'b0, event_realign};

  // Counters, each behind its own clock gate
  logic [13:0][31:0] live;

  for (genvar w = 0; w < 14; w++) begin : g_counter
    if (w == WORD_CYCLES) begin : g_cycles
      assign live[w] = cycle_count;
    end
    else if (w == WORD_LATENCY) begin : g_latency
      logic       latency_clock;
      logic [7:0] largest;
      logic [7:0] last;

      hex_clock_gate u_latency_clock_gate (
        .clk         (core_clock),
        .enable      (latency_valid || core_reset),
        .test_enable (scan_en),
        .gated_clk   (latency_clock)
      );

      always_ff @(posedge latency_clock) begin
        if (core_reset) begin
          largest <= 8'd0;
          last <= 8'd0;
        end
        else begin
          last <= latency_cycles;
          if (latency_cycles > largest)
            largest <= latency_cycles;
        end
      end

      assign live[w] = {16'd0, last, largest};
    end
    else begin : g_events
      logic        count_clock;
      logic [31:0] count;

      hex_clock_gate u_count_clock_gate (
        .clk         (core_clock),
        .enable      ((increment[w] != 2'd0) || core_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
      );

      always_ff @(posedge count_clock) begin
        if (core_reset)
          count <= 32'd0;
        else
          count <= count + {30'd0, increment[w]};
      end

      assign live[w] = count;
    end
  end

  // Snapshot toggle from the AHB block
  logic snapshot_synced;
  logic snapshot_capture;

  hex_sync #(
    .WIDTH (1)
  ) u_snapshot_sync (
    .clk (core_clock),
    .d   (snapshot_toggle),
    .q   (snapshot_synced)
  );

  always_ff @(posedge core_clock)
    snapshot_seen <= snapshot_synced;

  assign snapshot_capture = snapshot_synced != snapshot_seen;

  // Capture every counter at once. The bank has no reset because the AHB
  // block reads it at any time between captures; it shows its values only
  // after a capture since its own reset.
  logic snapshot_clock;

  hex_clock_gate u_snapshot_clock_gate (
    .clk         (core_clock),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  logic [13:0][31:0] bank;

  always_ff @(posedge snapshot_clock)
    bank <= live;

  assign snapshot_words = bank;

  // Lost records, saturating. An AHB reset empties the log, so the count
  // restarts when the log's read side is seen entering its reset.
  logic        log_reset_seen_last;
  logic        lost_restart;
  logic [15:0] lost_base;
  logic [16:0] lost_sum;
  logic [15:0] lost_count;
  logic        lost_clock;

  always_ff @(posedge core_clock)
    log_reset_seen_last <= log_reset_seen;

  assign lost_restart = log_reset_seen && !log_reset_seen_last;
  assign lost_base = lost_restart ? 16'd0 : lost_count;
  assign lost_sum = {1'b0, lost_base} + {16'd0, event_lost[0]} + {16'd0, event_lost[1]} + {16'd0, event_lost[2]};

  hex_clock_gate u_lost_clock_gate (
    .clk         (core_clock),
    .enable      ((event_lost != 3'd0) || lost_restart || core_reset),
    .test_enable (scan_en),
    .gated_clk   (lost_clock)
  );

  always_ff @(posedge lost_clock) begin
    if (core_reset)
      lost_count <= 16'd0;
    else if (lost_sum[16])
      lost_count <= 16'hFFFF;
    else
      lost_count <= lost_sum[15:0];
  end

  // Status sample for the AHB block, taken when it asks
  logic status_synced;
  logic status_capture;
  logic status_clock;

  hex_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk (core_clock),
    .d   (status_toggle),
    .q   (status_synced)
  );

  always_ff @(posedge core_clock)
    status_seen <= status_synced;

  assign status_capture = status_synced != status_seen;

  hex_clock_gate u_status_clock_gate (
    .clk         (core_clock),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock)
    status_word <= {lost_count, tags_in_flight, replay_pending, core_ready, lane_up, lanes_aligned};

endmodule
