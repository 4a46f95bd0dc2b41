// Header and data unpack

module hex_unpack (
  input  logic            core_clock,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            fc_valid,
  input  logic [255:0]    fc_data,
  input  logic [2:0]      fc_index,
  input  logic [3:0]      fc_flit_id,
  input  logic            fc_drop,
  input  logic            fc_consumed,
  output logic [1:0]      msg_valid,
  output logic [1:0][3:0] msg_kind,
  output logic [1:0][7:0] msg_tag,
  output logic [1:0][1:0] msg_meta,
  output logic [1:0][8:0] msg_line,
  output logic [1:0]      msg_snoop_type,
  output logic [1:0][7:0] msg_bi_id,
  output logic [1:0][3:0] msg_flit_id,
  output logic [1:0]      msg_half,
  output logic [1:0][1:0] msg_drs_index,
  output logic [1:0]      msg_first,
  output logic            data_valid,
  output logic [1:0]      data_drs_index,
  output logic            data_part,
  output logic [3:0]      data_flit_id,
  output logic [255:0]    data_beat
);

  localparam logic [3:0] KIND_EMPTY = 4'd0;
  localparam logic [3:0] KIND_CMP = 4'd1;
  localparam logic [3:0] KIND_CONFLICT_ACK = 4'd2;
  localparam logic [3:0] KIND_DRS = 4'd3;
  localparam logic [3:0] KIND_SNOOP = 4'd4;
  localparam logic [3:0] KIND_BAD = 4'd15;

  // Decode the slots of a control beat

  logic            control_beat;
  logic            beat_half;
  logic [3:0][3:0] raw_kind;
  logic [3:0]      raw_drs;
  logic [3:0][1:0] drs_before;
  logic [3:0][3:0] slot_kind;
  logic [3:0]      slot_emit;
  logic [3:0]      slot_timed;
  logic [3:0]      slot_first;
  logic [3:0]      slot_commit_half;
  logic [1:0]      drs_total;

  assign control_beat = fc_valid && !fc_drop && (fc_index[1:0] == 2'd0);
  assign beat_half = fc_index[2];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      raw_kind[s] = fc_data[32 * s + 63 -: 4];
      raw_drs[s] = (raw_kind[s] == KIND_DRS);
    end
  end

  // Count DRS headers ahead of each slot
  assign drs_before[0] = 2'd0;
  assign drs_before[1] = {1'b0, raw_drs[0]};
  assign drs_before[2] = {raw_drs[0] && raw_drs[1], raw_drs[0] ^ raw_drs[1]};
  assign drs_before[3] = drs_before[2] + {1'b0, raw_drs[2]};

  // Count the DRS that own data beats, three at most
  assign drs_total = (drs_before[3] == 2'd3) ? 2'd3 : drs_before[3] + {1'b0, raw_drs[3]};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (raw_kind[s])
        KIND_EMPTY: slot_kind[s] = KIND_EMPTY;
        KIND_CMP: slot_kind[s] = KIND_CMP;
        KIND_CONFLICT_ACK: slot_kind[s] = KIND_CONFLICT_ACK;
        KIND_SNOOP: slot_kind[s] = KIND_SNOOP;
        KIND_DRS: slot_kind[s] = (beat_half || (drs_before[s] == 2'd3)) ? KIND_BAD : KIND_DRS;
        default: slot_kind[s] = KIND_BAD;
      endcase
    end
  end

  // Mark commit half, skipped slots and the timed slot. A flit's second DRS ends in half 1, and
  // the messages behind it commit with half 1 too, so that a lost half 1 takes them all and the
  // returned copy brings them back in slot order.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_commit_half[s] = beat_half || (drs_before[s] > 2'd1) || (raw_drs[s] && (drs_before[s] != 2'd0));
      slot_emit[s] = (slot_kind[s] != KIND_EMPTY) && !(fc_consumed && !slot_commit_half[s]);
      slot_timed[s] = slot_emit[s] && (beat_half || !slot_commit_half[s]) &&
                      ((slot_kind[s] == KIND_CMP) || (slot_kind[s] == KIND_CONFLICT_ACK) || ((slot_kind[s] == KIND_DRS) && (drs_before[s] == 2'd0)));
    end
  end

  assign slot_first[0] = slot_timed[0];
  assign slot_first[1] = slot_timed[1] && !slot_timed[0];
  assign slot_first[2] = slot_timed[2] && !slot_timed[1] && !slot_timed[0];
  assign slot_first[3] = slot_timed[3] && !slot_timed[2] && !slot_timed[1] && !slot_timed[0];

  // Hold the second pair of slots for a cycle

  logic             pair_pending;
  logic             header_load;
  logic             header_clock;
  logic [1:0][17:0] hold_fields;
  logic [1:0][3:0]  hold_kind;
  logic [1:0]       hold_emit;
  logic [1:0]       hold_first;
  logic [1:0]       hold_commit_half;
  logic [1:0][1:0]  hold_drs_index;
  logic             hold_half;
  logic [3:0]       hold_flit_id;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      pair_pending <= 1'b0;
    end else begin
      pair_pending <= control_beat;
    end
  end

  assign header_load = control_beat || pair_pending || core_reset;

  hex_clock_gate u_header_clock_gate (
    .clk         (core_clock),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (control_beat) begin
      for (int m = 0; m < 2; m++) begin
        hold_fields[m] <= fc_data[32 * m + 96 +: 18];
      end
    end
  end

  always_ff @(posedge header_clock) begin
    if (core_reset) begin
      hold_kind <= '0;
      hold_emit <= '0;
      hold_first <= '0;
      hold_commit_half <= '0;
      hold_drs_index <= '0;
      hold_half <= 1'b0;
      hold_flit_id <= 4'd0;
    end else if (control_beat) begin
      for (int m = 0; m < 2; m++) begin
        hold_kind[m] <= slot_kind[m + 2];
        hold_emit[m] <= slot_emit[m + 2];
        hold_first[m] <= slot_first[m + 2];
        hold_commit_half[m] <= slot_commit_half[m + 2];
        hold_drs_index[m] <= drs_before[m + 2];
      end
      hold_half <= beat_half;
      hold_flit_id <= fc_flit_id;
    end
  end

  // Register two messages a cycle

  logic [1:0][17:0] message_fields;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      msg_valid <= 2'b00;
    end else if (control_beat) begin
      msg_valid <= slot_emit[1:0];
    end else if (pair_pending) begin
      msg_valid <= hold_emit;
    end else begin
      msg_valid <= 2'b00;
    end
  end

  always_ff @(posedge header_clock) begin
    if (control_beat) begin
      for (int m = 0; m < 2; m++) begin
        message_fields[m] <= fc_data[32 * m + 32 +: 18];
      end
    end else if (pair_pending) begin
      message_fields <= hold_fields;
    end
  end

  always_ff @(posedge header_clock) begin
    if (core_reset) begin
      msg_kind <= '0;
      msg_first <= '0;
      msg_half <= '0;
      msg_drs_index <= '0;
      msg_flit_id <= '0;
    end else if (control_beat) begin
      msg_kind <= slot_kind[1:0];
      msg_first <= slot_first[1:0];
      msg_half <= slot_commit_half[1:0];
      msg_drs_index <= drs_before[1:0];
      msg_flit_id[0] <= fc_flit_id;
      msg_flit_id[1] <= fc_flit_id;
    end else if (pair_pending) begin
      msg_kind <= hold_kind;
      msg_first <= hold_first;
      msg_half <= hold_commit_half;
      msg_drs_index <= hold_drs_index;
      msg_flit_id[0] <= hold_flit_id;
      msg_flit_id[1] <= hold_flit_id;
    end
  end

  // Slice header fields
  for (genvar m = 0; m < 2; m++) begin : g_fields
    assign msg_tag[m] = message_fields[m][7:0];
    assign msg_meta[m] = message_fields[m][9:8];
    assign msg_line[m] = message_fields[m][8:0];
    assign msg_snoop_type[m] = message_fields[m][9];
    assign msg_bi_id[m] = message_fields[m][17:10];
  end

  // Pass the DRS data beats

  logic [1:0] drs_count;
  logic       drs_skip_first;
  logic [1:0] beat_drs;
  logic       beat_part;
  logic       beat_used;
  logic       data_load;
  logic       data_clock;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      drs_count <= 2'd0;
      drs_skip_first <= 1'b0;
    end else if (control_beat && !beat_half) begin
      drs_count <= drs_total;
      drs_skip_first <= fc_consumed;
    end
  end

  // Map beats 1, 2, 3, 5, 6, 7 to three lines of two parts
  always_comb begin
    beat_drs = 2'd0;
    beat_part = 1'b0;
    beat_used = 1'b0;
    case (fc_index)
      3'd1: begin
        beat_drs = 2'd0;
        beat_part = 1'b0;
        beat_used = (drs_count != 2'd0) && !drs_skip_first;
      end
      3'd2: begin
        beat_drs = 2'd0;
        beat_part = 1'b1;
        beat_used = (drs_count != 2'd0) && !drs_skip_first;
      end
      3'd3: begin
        beat_drs = 2'd1;
        beat_part = 1'b0;
        beat_used = drs_count[1];
      end
      3'd5: begin
        beat_drs = 2'd1;
        beat_part = 1'b1;
        beat_used = drs_count[1];
      end
      3'd6: begin
        beat_drs = 2'd2;
        beat_part = 1'b0;
        beat_used = (drs_count == 2'd3);
      end
      3'd7: begin
        beat_drs = 2'd2;
        beat_part = 1'b1;
        beat_used = (drs_count == 2'd3);
      end
      default: begin
        beat_used = 1'b0;
      end
    endcase
  end

  assign data_load = fc_valid && !fc_drop && beat_used;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= data_load;
    end
  end

  hex_clock_gate u_data_clock_gate (
    .clk         (core_clock),
    .enable      (data_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_beat <= fc_data;
  end

  always_ff @(posedge data_clock) begin
    if (core_reset) begin
      data_drs_index <= 2'd0;
      data_part <= 1'b0;
      data_flit_id <= 4'd0;
    end else begin
      data_drs_index <= beat_drs;
      data_part <= beat_part;
      data_flit_id <= fc_flit_id;
    end
  end

endmodule
