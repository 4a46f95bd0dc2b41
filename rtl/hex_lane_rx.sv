// Lane receive slice

module hex_lane_rx #(
  parameter int EB_DEPTH = 10
) (
  input  logic                               rx_clk,
  input  logic                               rx_rst_n,
  input  logic [63:0]                        rx_data,
  input  logic                               rx_valid,
  input  logic                               rx_start,
  input  logic                               rx_skp,
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  input  logic                               flush_epoch,
  input  logic                               pop,
  output logic                               lane_up,
  output logic                               head_valid,
  output logic                               head_start,
  output logic                               second_valid,
  output logic [$clog2(EB_DEPTH + 1) - 1:0]  occupancy,
  output logic [63:0]                        read_data,
  output logic                               read_start,
  output logic                               read_valid,
  output logic                               overflow
);

  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int ADDRESS_BITS = $clog2(EB_DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(EB_DEPTH + 1);
  localparam int GRAY_FIRST = 2 ** (POINTER_BITS - 1) - EB_DEPTH;
  localparam int ENTRY_BITS = 66;
  localparam int EPOCH_BIT = 65;
  localparam int START_BIT = 64;

  // Pointer positions are a lap bit and an entry address. The codes are
  // taken from the middle of the reflected Gray sequence, so the step from
  // the last position back to the first also changes exactly one bit.
  function automatic logic [POINTER_BITS-1:0] gray_of(
    input logic                    lap,
    input logic [ADDRESS_BITS-1:0] address
  );
    logic [POINTER_BITS-1:0] index;
    index = POINTER_BITS'(GRAY_FIRST) + POINTER_BITS'(address);
    if (lap)
      index = index + POINTER_BITS'(EB_DEPTH);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] position_of(
    input logic [POINTER_BITS-1:0] code
  );
    logic [POINTER_BITS-1:0] index;
    logic [POINTER_BITS-1:0] offset;
    index[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      index[i] = index[i + 1] ^ code[i];
    offset = index - POINTER_BITS'(GRAY_FIRST);
    if (offset >= POINTER_BITS'(EB_DEPTH))
      return {1'b1, ADDRESS_BITS'(offset - POINTER_BITS'(EB_DEPTH))};
    return {1'b0, ADDRESS_BITS'(offset)};
  endfunction

  // Registers that cross
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    read_epoch;

  // Write side, on rx_clk
  logic write_rx_reset;
  logic write_core_reset;
  logic write_up;

  hex_reset_sync u_write_rx_reset_sync (
    .clk        (rx_clk),
    .reset_n_in (rx_rst_n),
    .reset_out  (write_rx_reset)
  );

  hex_reset_sync u_write_core_reset_sync (
    .clk        (rx_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (write_core_reset)
  );

  // Hold the write side while either domain is in reset. The flag falls
  // one cycle before the write pointer returns to its first code, so the
  // read side stops trusting the pointer before it can see the jump.
  always_ff @(posedge rx_clk)
    write_up <= !(write_rx_reset || write_core_reset);

  // Register the lane inputs
  logic [63:0] input_data;
  logic        input_valid;
  logic        input_start;
  logic        input_skp;

  always_ff @(posedge rx_clk) begin
    input_data <= rx_data;
    input_valid <= rx_valid;
    input_start <= rx_start;
    input_skp <= rx_skp;
  end

  // Epoch from the core
  logic epoch_synced;
  logic write_epoch;
  logic new_epoch;

  hex_sync #(
    .WIDTH (1)
  ) u_epoch_sync (
    .clk (rx_clk),
    .d   (read_epoch),
    .q   (epoch_synced)
  );

  always_ff @(posedge rx_clk)
    write_epoch <= epoch_synced;

  assign new_epoch = epoch_synced != write_epoch;

  // Hunt for a SKP beat and then a flit start
  logic skp_beat;
  logic data_beat;
  logic hunt_skp;
  logic hunt_start;

  assign skp_beat = input_valid && input_skp;
  assign data_beat = input_valid && !input_skp;

  always_ff @(posedge rx_clk) begin
    if (!write_up || new_epoch) begin
      hunt_skp <= 1'b1;
      hunt_start <= 1'b0;
    end
    else if (hunt_skp && skp_beat) begin
      hunt_skp <= 1'b0;
      hunt_start <= 1'b1;
    end
    else if (hunt_start && data_beat && input_start) begin
      hunt_start <= 1'b0;
    end
  end

  // Write request and full check
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] full_gray;
  logic                    write_request;
  logic                    write_full;
  logic                    write_enable;

  hex_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign write_request = data_beat && !new_epoch && !hunt_skp && (input_start || !hunt_start);
  assign write_full = read_gray_synced == full_gray;
  assign write_enable = write_up && write_request && !write_full;

  // Sticky overflow, cleared by the next flush
  logic write_overflow;
  logic overflow_synced;

  always_ff @(posedge rx_clk) begin
    if (!write_up || new_epoch)
      write_overflow <= 1'b0;
    else if (write_request && write_full)
      write_overflow <= 1'b1;
  end

  // Write pointer. full_gray holds the code that the read pointer has when
  // the buffer is full: the same entry on the other lap.
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] write_address_next;
  logic                    write_lap;
  logic                    write_lap_next;

  assign write_address_next = (write_address == ADDRESS_BITS'(EB_DEPTH - 1)) ? '0 : write_address + 1'b1;
  assign write_lap_next = write_lap ^ (write_address == ADDRESS_BITS'(EB_DEPTH - 1));

  always_ff @(posedge rx_clk) begin
    if (!write_up) begin
      write_address <= '0;
      write_lap <= 1'b0;
      write_gray <= gray_of(1'b0, '0);
      full_gray <= gray_of(1'b1, '0);
    end
    else if (write_enable) begin
      write_address <= write_address_next;
      write_lap <= write_lap_next;
      write_gray <= gray_of(write_lap_next, write_address_next);
      full_gray <= gray_of(!write_lap_next, write_address_next);
    end
  end

  // Buffer entries, each behind its own clock gate. The entries have no
  // reset: the read side reads one only after the synchronized write
  // pointer has passed it, and clearing them in a write-side reset would
  // race the read side's last reads before it sees the reset.
  logic [EB_DEPTH-1:0][ENTRY_BITS-1:0] entries;

  for (genvar k = 0; k < EB_DEPTH; k++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    hex_clock_gate u_entry_clock_gate (
      .clk         (rx_clk),
      .enable      (write_enable && write_address == ADDRESS_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= {write_epoch, input_start, input_data};

    assign entries[k] = value;
  end

  // Read side, on core_clk
  logic read_core_reset;
  logic read_rx_reset;
  logic read_reset;
  logic write_up_synced;
  logic write_reset_seen;
  logic read_up;

  hex_reset_sync u_read_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (read_core_reset)
  );

  hex_reset_sync u_read_rx_reset_sync (
    .clk        (core_clk),
    .reset_n_in (rx_rst_n),
    .reset_out  (read_rx_reset)
  );

  hex_sync #(
    .WIDTH (1)
  ) u_write_up_sync (
    .clk (core_clk),
    .d   (write_up),
    .q   (write_up_synced)
  );

  assign read_reset = read_core_reset || read_rx_reset;

  // Trust the write side only after it has been seen in reset. A lane
  // whose rx_clk has never run keeps a write_up flag that never moved, so
  // its random or unknown value must not bring the read side up.
  always_ff @(posedge core_clk) begin
    if (write_up_synced == 1'b0)
      write_reset_seen <= 1'b1;
    else if (read_reset)
      write_reset_seen <= 1'b0;
  end

  logic read_up_next;

  assign read_up_next = !read_reset && write_up_synced && write_reset_seen;

  always_ff @(posedge core_clk)
    read_up <= read_up_next;

  assign lane_up = read_up;

  // Write pointer from the write side
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [ADDRESS_BITS-1:0] write_address_synced;
  logic                    write_lap_synced;

  hex_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign {write_lap_synced, write_address_synced} = position_of(write_gray_synced);

  // Local copy of the epoch. The deskew never reads the heads in the cycle
  // after a flush, so the extra cycle costs nothing, and it keeps the wire
  // from the deskew out of the head_valid path.
  always_ff @(posedge core_clk)
    read_epoch <= flush_epoch;

  // Read pointer, as a one-hot entry select and as Gray codes of this
  // position and the next
  logic [EB_DEPTH-1:0]     read_select;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] read_address_next;
  logic [ADDRESS_BITS-1:0] read_address_after;
  logic                    read_lap;
  logic                    read_lap_next;
  logic                    read_lap_after;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic                    advance;

  assign read_address_next = (read_address == ADDRESS_BITS'(EB_DEPTH - 1)) ? '0 : read_address + 1'b1;
  assign read_lap_next = read_lap ^ (read_address == ADDRESS_BITS'(EB_DEPTH - 1));
  assign read_address_after = (read_address_next == ADDRESS_BITS'(EB_DEPTH - 1)) ? '0 : read_address_next + 1'b1;
  assign read_lap_after = read_lap_next ^ (read_address_next == ADDRESS_BITS'(EB_DEPTH - 1));

  always_ff @(posedge core_clk) begin
    if (!read_up) begin
      read_select <= EB_DEPTH'(1);
      read_address <= '0;
      read_lap <= 1'b0;
      read_gray <= gray_of(1'b0, '0);
      read_gray_next <= gray_of(1'b0, ADDRESS_BITS'(1));
    end
    else if (advance) begin
      read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
      read_address <= read_address_next;
      read_lap <= read_lap_next;
      read_gray <= read_gray_next;
      read_gray_next <= gray_of(read_lap_after, read_address_after);
    end
  end

  // Head entry
  logic [EB_DEPTH-1:0]       entry_fresh;
  logic [EB_DEPTH-1:0]       entry_start;
  logic [EB_DEPTH-1:0][63:0] selected_data;
  logic [63:0]               head_data;
  logic                      empty;
  logic                      head_fresh;
  logic                      discard;

  for (genvar k = 0; k < EB_DEPTH; k++) begin : g_head
    assign entry_fresh[k] = entries[k][EPOCH_BIT] == read_epoch;
    assign entry_start[k] = entries[k][START_BIT];
    assign selected_data[k] = entries[k][63:0] & {64{read_select[k]}};
  end

  always_comb begin
    head_data = '0;
    for (int k = 0; k < EB_DEPTH; k++)
      head_data = head_data | selected_data[k];
  end

  assign empty = write_gray_synced == read_gray;
  assign head_fresh = |(read_select & entry_fresh);
  assign head_start = |(read_select & entry_start);
  assign head_valid = read_up && !empty && head_fresh;
  assign second_valid = read_up && !empty && write_gray_synced != read_gray_next;

  // Discard stale entries, one a cycle
  assign discard = read_up && !empty && !head_fresh;
  assign advance = pop || discard;

  // Occupancy, registered because only the slower alignment checks use it.
  // It clears together with lane_up.
  logic [OCCUPANCY_BITS-1:0] occupancy_same_lap;
  logic [OCCUPANCY_BITS-1:0] occupancy_other_lap;

  assign occupancy_same_lap = OCCUPANCY_BITS'(write_address_synced) - OCCUPANCY_BITS'(read_address);
  assign occupancy_other_lap = OCCUPANCY_BITS'(write_address_synced) + OCCUPANCY_BITS'(EB_DEPTH) - OCCUPANCY_BITS'(read_address);

  always_ff @(posedge core_clk) begin
    if (!read_up || !read_up_next)
      occupancy <= '0;
    else if (write_lap_synced == read_lap)
      occupancy <= occupancy_same_lap;
    else
      occupancy <= occupancy_other_lap;
  end

  // Read register, pipeline cycle 0
  logic read_clk;

  hex_clock_gate u_read_clock_gate (
    .clk         (core_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= head_data;

  always_ff @(posedge core_clk) begin
    read_valid <= read_up && pop;
    read_start <= read_up && pop && head_start;
  end

  // Overflow to the core
  hex_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (core_clk),
    .d   (write_overflow),
    .q   (overflow_synced)
  );

  assign overflow = read_up && overflow_synced;

`ifndef SYNTHESIS
  // Check that each synchronized pointer changes at most one bit for each
  // edge of its source clock. The source edges are counted alongside the
  // synchronizer stages, so both samples of a check refer to the same
  // instants.
  int unsigned rx_edges;
  int unsigned core_edges;

  always @(posedge rx_clk)
    rx_edges <= rx_edges + 1;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  int unsigned             rx_edges_stage1;
  int unsigned             rx_edges_stage2;
  int unsigned             rx_edges_checked;
  logic [POINTER_BITS-1:0] write_gray_checked;
  logic [POINTER_BITS-1:0] write_gray_change;
  logic                    write_check_armed;
  logic                    read_up_seen_low = 1'b0;

  // Icarus miscounts $countones of an expression, so count a net
  assign write_gray_change = write_gray_synced ^ write_gray_checked;

  always @(posedge core_clk) begin
    rx_edges_stage1 <= rx_edges;
    rx_edges_stage2 <= rx_edges_stage1;
    rx_edges_checked <= rx_edges_stage2;
    write_gray_checked <= write_gray_synced;
    write_check_armed <= read_up;
    if (!read_up)
      read_up_seen_low <= 1'b1;

    // Arm only once the flag has been low since power-up, since its first
    // samples compare power-up contents
    if (write_check_armed && read_up && read_up_seen_low) begin
      assert ($countones(write_gray_change) <= rx_edges_stage2 - rx_edges_checked)
      else $error("write_gray crossed from %b to %b over %0d rx_clk edges", write_gray_checked, write_gray_synced, rx_edges_stage2 - rx_edges_checked);
    end
  end

  int unsigned             core_edges_stage1;
  int unsigned             core_edges_stage2;
  int unsigned             core_edges_checked;
  logic [POINTER_BITS-1:0] read_gray_checked;
  logic [POINTER_BITS-1:0] read_gray_change;
  logic                    read_check_armed;
  logic                    write_up_seen_low = 1'b0;

  assign read_gray_change = read_gray_synced ^ read_gray_checked;

  always @(posedge rx_clk) begin
    core_edges_stage1 <= core_edges;
    core_edges_stage2 <= core_edges_stage1;
    core_edges_checked <= core_edges_stage2;
    read_gray_checked <= read_gray_synced;
    read_check_armed <= write_up;
    if (!write_up)
      write_up_seen_low <= 1'b1;
    if (read_check_armed && write_up && write_up_seen_low) begin
      assert ($countones(read_gray_change) <= core_edges_stage2 - core_edges_checked)
      else $error("read_gray crossed from %b to %b over %0d core_clk edges", read_gray_checked, read_gray_synced, core_edges_stage2 - core_edges_checked);
    end
  end
`endif

endmodule
