// Flit check

module hex_flit_check (
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [255:0] beat_data,
  input  logic         beat_valid,
  input  logic         beat_start,
  input  logic         aligned,
  input  logic [15:0]  cfg_replay_timeout,
  output logic         fc_valid,
  output logic [255:0] fc_data,
  output logic [2:0]   fc_index,
  output logic [3:0]   fc_flit_id,
  output logic         fc_drop,
  output logic         fc_consumed,
  output logic         verdict_valid,
  output logic         verdict_half,
  output logic [3:0]   verdict_flit_id,
  output logic         verdict_accept,
  output logic [7:0]   verdict_stamp,
  output logic         credit_valid,
  output logic [7:0]   credit_req,
  output logic [7:0]   credit_rwd,
  output logic [7:0]   credit_birsp,
  output logic         event_half_ok,
  output logic         event_half_bad,
  output logic         event_fec_nonzero,
  output logic         event_replay,
  output logic         replay_pending,
  output logic         tx_replay_req,
  output logic [9:0]   tx_replay_seq,
  output logic [31:0]  cycle_count
);

  // Define the CRC-32 bit by bit

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [255:0] beat);
    logic [31:0] crc;
    crc = state;
    for (int i = 255; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ beat[i]) ? CRC_POLY : 32'd0);
    end
    return crc;
  endfunction

  // The serial update is linear in the state and the beat together, so a
  // beat moves the state to STATE * state ^ BEAT * beat. Column k of each
  // matrix is the serial update of unit vector k, so the matrices follow
  // from crc_serial alone.
  function automatic logic [32*256-1:0] beat_rows();
    logic [32*256-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int k = 0; k < 256; k++) begin
      column = crc_serial(32'd0, 256'd1 << k);
      for (int r = 0; r < 32; r++) begin
        rows[256 * r + k] = column[r];
      end
    end
    return rows;
  endfunction

  function automatic logic [32*32-1:0] state_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int k = 0; k < 32; k++) begin
      column = crc_serial(32'd1 << k, 256'd0);
      for (int r = 0; r < 32; r++) begin
        rows[32 * r + k] = column[r];
      end
    end
    return rows;
  endfunction

  localparam logic [32*256-1:0] BEAT_ROWS = beat_rows();
  localparam logic [32*32-1:0] STATE_ROWS = state_rows();
  localparam logic [31:0] AHEAD_INIT = crc_serial(CRC_INIT, 256'd0);

  // Link state, written by the verdict stage

  logic        expected_valid;
  logic [9:0]  expected_seq;
  logic        half0_consumed;
  logic        copy_accepted;
  logic [15:0] replay_wait;

  // Place the beat in its flit copy (cycle 0)

  logic       copy_open;
  logic [2:0] next_index;
  logic       start_beat;
  logic       take_beat;
  logic [2:0] beat_index;
  logic       abandon;
  logic       abandon_verdict;
  logic       last_beat;
  logic       seq_hit;

  assign start_beat = aligned && beat_valid && beat_start;
  assign take_beat = aligned && beat_valid && (beat_start || copy_open);
  assign beat_index = beat_start ? 3'd0 : next_index;

  // End a copy cut short by a new flit start or an alignment loss. A half
  // whose control beat came gets a failing verdict, so that its decoded
  // messages are discarded.
  assign abandon = copy_open && (start_beat || !aligned);
  assign abandon_verdict = abandon && (next_index != 3'd4);
  assign last_beat = take_beat && (beat_index[1:0] == 2'd3);

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      copy_open <= 1'b0;
      next_index <= 3'd0;
    end else if (take_beat) begin
      copy_open <= (beat_index != 3'd7);
      next_index <= beat_index + 3'd1;
    end else if (!aligned) begin
      copy_open <= 1'b0;
      next_index <= 3'd0;
    end
  end

  // Predict the copy's fate from its sequence number
  assign seq_hit = expected_valid && (beat_data[9:0] == expected_seq);

  // Register the beat (cycle 1)

  logic       control1;
  logic       last1;
  logic       end1_valid;
  logic       end1_abandon;
  logic       end1_half;
  logic [3:0] end1_flit_id;
  logic [7:0] end1_stamp;
  logic       beat_clock;

  hex_clock_gate u_beat_clock_gate (
    .clk         (core_clock),
    .enable      (beat_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    fc_data <= beat_data;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      fc_valid <= 1'b0;
      fc_index <= 3'd0;
      control1 <= 1'b0;
      last1 <= 1'b0;
      fc_flit_id <= 4'd0;
      fc_drop <= 1'b0;
      fc_consumed <= 1'b0;
    end else begin
      fc_valid <= take_beat;
      if (take_beat) begin
        fc_index <= beat_index;
        control1 <= (beat_index[1:0] == 2'd0);
        last1 <= (beat_index[1:0] == 2'd3);
      end
      if (start_beat) begin
        fc_flit_id <= fc_flit_id + 4'd1;
        fc_drop <= replay_pending && !seq_hit;
        fc_consumed <= half0_consumed && seq_hit;
      end
    end
  end

  // Only the valid flags of the pipeline reset, which keeps the reset
  // net small; the fields that they qualify load without it
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      end1_valid <= 1'b0;
      end1_abandon <= 1'b0;
    end else begin
      end1_valid <= last_beat || abandon_verdict;
      end1_abandon <= abandon_verdict;
    end
  end

  always_ff @(posedge core_clock) begin
    end1_half <= abandon_verdict ? next_index[2] : beat_index[2];
    end1_flit_id <= fc_flit_id;
    end1_stamp <= cycle_count[7:0];
  end

  // Hold the control beat's CRC, sequence and credit words

  logic        control_load;
  logic        control_clock;
  logic [31:0] stored_crc;
  logic [9:0]  flit_seq;
  logic [23:0] credit_word;

  assign control_load = fc_valid && control1;

  hex_clock_gate u_control_clock_gate (
    .clk         (core_clock),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    stored_crc <= fc_data[255:224];
    if (!fc_index[2]) begin
      flit_seq <= fc_data[9:0];
    end
    if (fc_index[2]) begin
      credit_word <= fc_data[23:0];
    end
  end

  // Compute the beat's CRC term, with the stored CRC folded into the last

  logic [255:0] crc_beat;
  logic [31:0]  beat_term;
  logic [31:0]  check_term;

  assign crc_beat = {fc_data[255:224] & {32{!control1}}, fc_data[223:0]};

  for (genvar r = 0; r < 32; r++) begin : g_beat_term
    assign beat_term[r] = ^(crc_beat & BEAT_ROWS[256 * r +: 256]);
  end

  assign check_term = beat_term ^ (stored_crc & {32{last1}});

  // Fold the FEC syndrome over every word but the CRC words

  logic [31:0] beat_fold;
  logic [31:0] syndrome;
  logic [31:0] syndrome_next;
  logic        fec_nonzero;

  always_comb begin
    beat_fold = crc_beat[255:224];
    for (int w = 0; w < 7; w++) begin
      beat_fold = beat_fold ^ fc_data[32 * w +: 32];
    end
  end

  assign syndrome_next = ((fc_index == 3'd0) ? 32'd0 : syndrome) ^ beat_fold;

  always_ff @(posedge core_clock) begin
    if (fc_valid) begin
      syndrome <= syndrome_next;
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      fec_nonzero <= 1'b0;
    end else begin
      fec_nonzero <= fc_valid && (fc_index == 3'd7) && (syndrome_next != 32'd0);
    end
  end

  // Register the CRC term and the half's end (cycle 2)

  logic [31:0] term2;
  logic        term2_valid;
  logic        term2_first;
  logic        seq_match2;
  logic [9:0]  seq2;
  logic        end2_valid;
  logic        end2_abandon;
  logic        end2_half;
  logic [3:0]  end2_flit_id;
  logic [7:0]  end2_stamp;
  logic        seq_behind2;
  logic [9:0]  seq_distance;

  // Copies up to 511 flits behind the expected one are old duplicates
  assign seq_distance = expected_seq - flit_seq;

  always_ff @(posedge core_clock) begin
    term2 <= check_term;
    seq2 <= flit_seq;
    end2_half <= end1_half;
    end2_flit_id <= end1_flit_id;
    end2_stamp <= end1_stamp;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      term2_valid <= 1'b0;
      term2_first <= 1'b0;
      seq_match2 <= 1'b0;
      seq_behind2 <= 1'b0;
      end2_valid <= 1'b0;
      end2_abandon <= 1'b0;
    end else begin
      term2_valid <= fc_valid;
      term2_first <= control1;
      seq_match2 <= (flit_seq == expected_seq);
      seq_behind2 <= (seq_distance != 10'd0) && !seq_distance[9];
      end2_valid <= end1_valid;
      end2_abandon <= end1_abandon;
    end
  end

  // Running CRC, kept one state step ahead so that the last beat only
  // needs an XOR and a zero test
  logic [31:0] crc_ahead;
  logic [31:0] crc_residue;
  logic [31:0] ahead_next;
  logic        crc_ok;

  assign crc_residue = (term2_first ? AHEAD_INIT : crc_ahead) ^ term2;

  // A last beat is never a half's first, so its check skips the mux
  assign crc_ok = ((crc_ahead ^ term2) == 32'd0);

  for (genvar r = 0; r < 32; r++) begin : g_ahead
    assign ahead_next[r] = ^(crc_residue & STATE_ROWS[32 * r +: 32]);
  end

  always_ff @(posedge core_clock) begin
    if (term2_valid) begin
      crc_ahead <= ahead_next;
    end
  end

  // Judge the half

  logic complete;
  logic good;
  logic first_flit;
  logic seq_good;
  logic half0_accept;
  logic half1_accept;
  logic accept;
  logic failure;
  logic request_new;
  logic request_again;
  logic request;

  assign complete = end2_valid && !end2_abandon;
  assign good = complete && crc_ok;
  assign first_flit = good && !end2_half && !expected_valid;
  assign seq_good = good && !end2_half && expected_valid && seq_match2;

  // A consumed half 0 ends the replay but is dropped again
  assign half0_accept = first_flit || (seq_good && !half0_consumed);
  assign half1_accept = good && end2_half && copy_accepted && !replay_pending;
  assign accept = half0_accept || half1_accept;

  // An old duplicate is dropped without a request, since asking again would
  // send the device back once more and the link would never catch up
  assign failure = (complete && !crc_ok) || (good && !end2_half && expected_valid && !seq_match2 && !seq_behind2);
  assign request_new = failure && expected_valid && !replay_pending;

  // Repeat the request when the wait runs out, unless this verdict ends it.
  // The wait is loaded in the cycle after a request, so in that cycle a
  // wait of 0 or 1 is taken from the setting.
  logic timeout_short;
  logic wait_over;
  logic replay_request;

  assign wait_over = replay_request ? timeout_short : (replay_wait[15:1] == 15'd0);
  assign request_again = replay_pending && !seq_good && wait_over;
  assign request = request_new || request_again;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      expected_valid <= 1'b0;
      expected_seq <= 10'd0;
      half0_consumed <= 1'b0;
      copy_accepted <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      if (first_flit) begin
        expected_valid <= 1'b1;
        expected_seq <= seq2;
      end else if (half1_accept) begin
        expected_seq <= expected_seq + 10'd1;
      end
      if (half0_accept) begin
        half0_consumed <= 1'b1;
      end else if (half1_accept) begin
        half0_consumed <= 1'b0;
      end
      if (end2_valid) begin
        copy_accepted <= first_flit || seq_good;
      end
      if (request_new) begin
        replay_pending <= 1'b1;
      end else if (seq_good) begin
        replay_pending <= 1'b0;
      end
    end
  end

  // Send the replay request and time it
  logic [15:0] timeout_less_one;

  always_ff @(posedge core_clock) begin
    timeout_less_one <= cfg_replay_timeout - 16'd1;
    timeout_short <= (cfg_replay_timeout[15:1] == 15'd0);
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      replay_wait <= 16'd0;
      replay_request <= 1'b0;
      tx_replay_seq <= 10'd0;
    end else begin
      if (replay_request) begin
        replay_wait <= timeout_less_one;
      end else if (replay_wait != 16'd0) begin
        replay_wait <= replay_wait - 16'd1;
      end
      replay_request <= request;
      tx_replay_seq <= expected_seq;
    end
  end

  // The register clears only at the next edge, so the port is also held
  // low combinationally while the unit is in reset
  assign tx_replay_req = replay_request && !core_reset;
  assign event_replay = tx_replay_req;

  // Register the verdict, credits and events (cycle 3)

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      verdict_valid <= 1'b0;
      verdict_accept <= 1'b0;
      credit_valid <= 1'b0;
      event_half_ok <= 1'b0;
      event_half_bad <= 1'b0;
      event_fec_nonzero <= 1'b0;
    end else begin
      verdict_valid <= end2_valid;
      verdict_accept <= accept;
      credit_valid <= half1_accept;
      event_half_ok <= accept;
      event_half_bad <= complete && !crc_ok;
      event_fec_nonzero <= fec_nonzero;
    end
  end

  always_ff @(posedge core_clock) begin
    verdict_half <= end2_half;
    verdict_flit_id <= end2_flit_id;
    verdict_stamp <= end2_stamp;
    {credit_birsp, credit_rwd, credit_req} <= credit_word;
  end

  // Count core cycles in two halves, with the carry registered a cycle ahead
  logic low_carry;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      cycle_count <= 32'd0;
      low_carry <= 1'b0;
    end else begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      cycle_count[31:16] <= cycle_count[31:16] + {15'd0, low_carry};
      low_carry <= (cycle_count[15:0] == 16'hFFFE);
    end
  end

endmodule
