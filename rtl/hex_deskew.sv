// Lane-to-lane deskew

module hex_deskew #(
  parameter int EB_DEPTH = 10
) (
  input  logic                                    core_clk,
  input  logic                                    core_reset,
  input  logic [3:0]                              lane_up,
  input  logic [3:0]                              head_valid,
  input  logic [3:0]                              head_start,
  input  logic [3:0]                              second_valid,
  input  logic [3:0][$clog2(EB_DEPTH + 1) - 1:0]  occupancy,
  input  logic [3:0][63:0]                        read_data,
  input  logic [3:0]                              read_start,
  input  logic [3:0]                              read_valid,
  input  logic [3:0]                              overflow,
  output logic                                    pop,
  output logic                                    flush_epoch,
  output logic [255:0]                            beat_data,
  output logic                                    beat_valid,
  output logic                                    beat_start,
  output logic                                    aligned,
  output logic                                    realign
);

  localparam int OCCUPANCY_BITS = $clog2(EB_DEPTH + 1);

  // Hold after a flush, in which no error is judged and no flush starts.
  // The lanes start discarding one cycle after the flush, one entry a
  // cycle. Until the new epoch reaches the write side (the lane's epoch
  // register and up to three rx_clk cycles) beats are still written under
  // the old one, so at most EB_DEPTH + 4 entries are discarded, the last
  // one EB_DEPTH + 5 cycles after the flush. The overflow flags clear
  // within nine cycles. One cycle of margin is added.
  //
  // The alignment does not wait for the hold. A lane that restarted early
  // in it would otherwise fill while the core waits, and the write side,
  // which sees the reads three cycles late, would take it as full once the
  // reads begin. Only the cycle right after the flush is barred, in which
  // the lanes' copy of the epoch is still the old one and a stale entry
  // would pass as fresh. From the next cycle a fresh head is an entry
  // written under the new epoch, after its lane's SKP ordered set and flit
  // start, and the stale entries ahead of it have been discarded. Flushes
  // still wait for the hold, so no entry of the epoch before the old one,
  // which carries the same epoch bit, is left to pass as fresh.
  localparam int HOLD_CYCLES = EB_DEPTH + 6;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  logic [HOLD_BITS-1:0] hold_count;
  logic                 flush_request;
  logic                 flushed_last;

  // Lane conditions
  logic [3:0] lane_at_start;
  logic [3:0] lane_ready;
  logic [3:0] lane_deep;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lane_at_start[i] = head_valid[i] && head_start[i];
    assign lane_ready[i] = second_valid[i] || (head_valid[i] && !pop);
    assign lane_deep[i] = head_valid[i] && (occupancy[i] >= OCCUPANCY_BITS'(EB_DEPTH - 1));
  end

  logic all_up;
  logic hold_done;
  logic all_at_start;

  assign all_up = &lane_up;
  assign hold_done = hold_count == '0;
  assign all_at_start = &lane_at_start;

  // Delivered beat, straight from the lane read registers
  logic delivered;
  logic starts_agree;

  assign delivered = &read_valid;
  assign starts_agree = (read_start == 4'b0000) || (read_start == 4'b1111);
  assign beat_data = read_data;
  assign beat_valid = aligned && delivered && starts_agree;
  assign beat_start = read_start[0];

  // Errors that call for a realignment. The four starts were not within the
  // skew limit when one lane is nearly full while another has no start.
  logic start_mismatch;
  logic align_timeout;
  logic lane_overflow;
  logic error;

  assign start_mismatch = aligned && delivered && !starts_agree;
  assign align_timeout = !aligned && (|lane_deep) && !all_at_start;
  assign lane_overflow = |overflow;
  assign error = all_up && hold_done && !flush_request && (start_mismatch || align_timeout || lane_overflow);

  // Flush, then align
  logic flush_now;
  logic go;

  assign flush_now = !aligned && flush_request && all_up && hold_done;
  assign go = !aligned && !flush_request && all_up && !flushed_last && all_at_start && !lane_overflow;

  // Flush request, held while any lane is down
  always_ff @(posedge core_clk) begin
    if (core_reset)
      flush_request <= 1'b1;
    else if (error || !all_up)
      flush_request <= 1'b1;
    else if (flush_now)
      flush_request <= 1'b0;
  end

  // Epoch and hold counter, and the cycle right after a flush
  always_ff @(posedge core_clk) begin
    if (core_reset)
      flushed_last <= 1'b0;
    else
      flushed_last <= flush_now;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flush_epoch <= 1'b0;
      hold_count <= '0;
    end
    else if (flush_now) begin
      flush_epoch <= !flush_epoch;
      hold_count <= HOLD_BITS'(HOLD_CYCLES);
    end
    else if (!hold_done) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Alignment state and lockstep pop. The pop decision is registered, so it
  // looks one cycle ahead: a lane can be popped next cycle if it holds two
  // entries, or one that is not being popped now.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aligned <= 1'b0;
      pop <= 1'b0;
    end
    else if (aligned) begin
      if (error || !all_up) begin
        aligned <= 1'b0;
        pop <= 1'b0;
      end
      else begin
        pop <= &lane_ready;
      end
    end
    else if (go) begin
      aligned <= 1'b1;
      pop <= 1'b1;
    end
  end

  // Count every flush but the first after a core reset
  logic flushed_once;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flushed_once <= 1'b0;
      realign <= 1'b0;
    end
    else begin
      if (flush_now)
        flushed_once <= 1'b1;
      realign <= flush_now && flushed_once;
    end
  end

endmodule
