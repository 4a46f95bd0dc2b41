// Tag tracker

module hex_tracker (
  input  logic             core_clock,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [15:0]      cycle_count,
  input  logic             issue_valid,
  input  logic [7:0]       issue_tag,
  input  logic [1:0]       issue_kind,
  input  logic [8:0]       issue_line,
  input  logic [1:0]       issue_meta,
  input  logic             issue_valid_bit,
  input  logic [7:0]       issue_write_count,
  output logic             free_tag_valid,
  output logic [7:0]       free_tag,
  output logic [8:0]       tags_in_flight,
  input  logic [8:0]       query_line,
  output logic             query_blocked,
  input  logic [3:0]       held_valid,
  input  logic [3:0][8:0]  held_line,
  input  logic [1:0]       update_valid,
  input  logic [1:0][8:0]  update_line,
  input  logic [1:0]       lookup_valid,
  input  logic [1:0][7:0]  lookup_tag,
  input  logic [1:0]       lookup_first,
  input  logic [1:0][3:0]  lookup_id,
  output logic [1:0]       entry_valid,
  output logic [1:0][3:0]  entry_id,
  output logic [1:0][63:0] entry_data,
  output logic [1:0]       entry_busy,
  input  logic [7:0]       side_tag,
  output logic             side_busy,
  output logic [1:0]       side_kind,
  output logic [8:0]       side_line,
  input  logic [8:0]       busy_line,
  output logic             busy_value,
  input  logic [8:0]       state_line,
  output logic [1:0]       state_value,
  input  logic [1:0]       retire_valid,
  input  logic [1:0][7:0]  retire_tag,
  input  logic [1:0]       retire_free,
  input  logic [1:0][8:0]  retire_line,
  input  logic             resolve_valid,
  input  logic [8:0]       resolve_line,
  input  logic             resolve_share
);

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  localparam logic [1:0] LINE_IDLE = 2'd0;
  localparam logic [1:0] LINE_BUSY = 2'd1;

  // Decode the events of this cycle

  logic         issue_busy_line;
  logic [1:0]   retire_frees;
  logic [255:0] tag_issue_hit;
  logic [255:0] tag_retire_hit;
  logic [511:0] line_issue_hit;
  logic [511:0] line_retire_hit;
  logic [511:0] line_resolve_hit;
  logic [15:0]  issue_tag_high;
  logic [15:0]  issue_tag_low;
  logic [1:0][15:0] retire_tag_high;
  logic [1:0][15:0] retire_tag_low;
  logic [31:0]  issue_line_high;
  logic [15:0]  issue_line_low;
  logic [1:0][31:0] retire_line_high;
  logic [1:0][15:0] retire_line_low;
  logic [31:0]  resolve_line_high;
  logic [15:0]  resolve_line_low;

  assign issue_busy_line = issue_valid && ((issue_kind == KIND_READ) || (issue_kind == KIND_WRITE));
  assign retire_frees = retire_valid & retire_free;

  // A resolve is written a cycle after it arrives, which keeps the commit decision off the line
  // table. Its line is busy, so no issue can meet it, and the state read applies it while it waits.
  logic              pending_valid;
  logic [8:0]        pending_line;
  logic              pending_share;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= resolve_valid;
    end
    pending_line <= resolve_line;
    pending_share <= resolve_share;
  end

  // Predecode tags by nibble and lines by 5 and 4 bits
  for (genvar n = 0; n < 16; n++) begin : g_predecode_low
    assign issue_tag_low[n] = (issue_tag[3:0] == n);
    assign issue_tag_high[n] = issue_valid && (issue_tag[7:4] == n);
    assign retire_tag_low[0][n] = (retire_tag[0][3:0] == n);
    assign retire_tag_high[0][n] = retire_valid[0] && (retire_tag[0][7:4] == n);
    assign retire_tag_low[1][n] = (retire_tag[1][3:0] == n);
    assign retire_tag_high[1][n] = retire_valid[1] && (retire_tag[1][7:4] == n);
    assign issue_line_low[n] = (issue_line[3:0] == n);
    assign retire_line_low[0][n] = (retire_line[0][3:0] == n);
    assign retire_line_low[1][n] = (retire_line[1][3:0] == n);
    assign resolve_line_low[n] = (pending_line[3:0] == n);
  end

  for (genvar n = 0; n < 32; n++) begin : g_predecode_high
    assign issue_line_high[n] = issue_busy_line && (issue_line[8:4] == n);
    assign retire_line_high[0][n] = retire_frees[0] && (retire_line[0][8:4] == n);
    assign retire_line_high[1][n] = retire_frees[1] && (retire_line[1][8:4] == n);
    assign resolve_line_high[n] = pending_valid && (pending_line[8:4] == n);
  end

  for (genvar t = 0; t < 256; t++) begin : g_tag_decode
    assign tag_issue_hit[t] = issue_tag_high[t / 16] && issue_tag_low[t % 16];
    assign tag_retire_hit[t] = (retire_tag_high[0][t / 16] && retire_tag_low[0][t % 16]) ||
                               (retire_tag_high[1][t / 16] && retire_tag_low[1][t % 16]);
  end

  for (genvar l = 0; l < 512; l++) begin : g_line_decode
    assign line_issue_hit[l] = issue_line_high[l / 16] && issue_line_low[l % 16];
    assign line_retire_hit[l] = (retire_line_high[0][l / 16] && retire_line_low[0][l % 16]) ||
                                (retire_line_high[1][l / 16] && retire_line_low[1][l % 16]);
    assign line_resolve_hit[l] = resolve_line_high[l / 16] && resolve_line_low[l % 16];
  end

  // Tag busy bits

  logic [255:0] tag_busy;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      tag_busy <= '0;
    end else begin
      tag_busy <= tag_issue_hit | (tag_busy & ~tag_retire_hit);
    end
  end

  // Tag kind and line, one gated row per tag

  logic [255:0][1:0] tag_kind;
  logic [255:0][8:0] tag_line;
  logic [1:0]        row_kind_next;
  logic [8:0]        row_line_next;

  // Every row loads during reset, so one shared value clears them all
  assign row_kind_next = core_reset ? 2'd0 : issue_kind;
  assign row_line_next = core_reset ? 9'd0 : issue_line;

  for (genvar t = 0; t < 256; t++) begin : g_row
    logic       row_load;
    logic       row_clock;
    logic [1:0] row_kind;
    logic [8:0] row_line;

    assign row_load = tag_issue_hit[t] || core_reset;

    hex_clock_gate u_row_clock_gate (
      .clk         (core_clock),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_kind <= row_kind_next;
      row_line <= row_line_next;
    end

    assign tag_kind[t] = row_kind;
    assign tag_line[t] = row_line;
  end

  // Line state: idle, busy, or busy with a snoop resolved to I or S

  logic [511:0][1:0] line_state;
  logic [511:0]      line_busy;

  for (genvar l = 0; l < 512; l++) begin : g_line
    assign line_busy[l] = (line_state[l] != LINE_IDLE);

    always_ff @(posedge core_clock) begin
      if (core_reset || line_retire_hit[l]) begin
        line_state[l] <= LINE_IDLE;
      end else if (line_issue_hit[l]) begin
        line_state[l] <= LINE_BUSY;
      end else if (line_resolve_hit[l] && line_busy[l]) begin
        line_state[l] <= {1'b1, pending_share};
      end
    end
  end

  // Wide reads are AND-OR trees on a predecoded select, so that no address bit drives the whole table

  function automatic logic [511:0] line_select(input logic [8:0] line);
    logic [31:0] high;
    logic [15:0] low;
    for (int n = 0; n < 32; n++) begin
      high[n] = (line[8:4] == n);
    end
    for (int n = 0; n < 16; n++) begin
      low[n] = (line[3:0] == n);
    end
    for (int l = 0; l < 512; l++) begin
      line_select[l] = high[l / 16] && low[l % 16];
    end
  endfunction

  function automatic logic [255:0] tag_select(input logic [7:0] tag);
    logic [15:0] high;
    logic [15:0] low;
    for (int n = 0; n < 16; n++) begin
      high[n] = (tag[7:4] == n);
      low[n] = (tag[3:0] == n);
    end
    for (int t = 0; t < 256; t++) begin
      tag_select[t] = high[t / 16] && low[t % 16];
    end
  endfunction

  logic [511:0] state_low_plane;
  logic [511:0] state_high_plane;

  for (genvar l = 0; l < 512; l++) begin : g_state_plane
    assign state_low_plane[l] = line_state[l][0];
    assign state_high_plane[l] = line_state[l][1];
  end

  // Line query for the generator

  logic [3:0]   held_hit;
  logic [511:0] query_select;
  logic         query_busy;

  for (genvar s = 0; s < 4; s++) begin : g_held
    assign held_hit[s] = held_valid[s] && (held_line[s] == query_line);
  end

  assign query_select = line_select(query_line);
  assign query_busy = |(line_busy & query_select);
  assign query_blocked = query_busy || (held_hit != 4'd0) || (update_valid[0] && (update_line[0] == query_line)) ||
                         (update_valid[1] && (update_line[1] == query_line));

  // Side table read, corrected to the state after this cycle. The read takes two steps: the cycle of
  // the request registers the sixteen tags that share its high nibble, and the next cycle picks one.

  logic       side_raw_busy;
  logic [1:0] side_raw_kind;
  logic [8:0] side_raw_line;
  logic       side_issued;
  logic       side_retired;
  logic [1:0] issue_kind_read;
  logic [8:0] issue_line_read;

  logic [15:0]       side_high;
  logic [3:0]        side_low;
  logic [15:0]       side_row_busy;
  logic [15:0][1:0]  side_row_kind;
  logic [15:0][8:0]  side_row_line;

  for (genvar n = 0; n < 16; n++) begin : g_side_high
    assign side_high[n] = (side_tag[7:4] == n);
  end

  for (genvar j = 0; j < 16; j++) begin : g_side_row
    logic [15:0]      busy_column;
    logic [1:0][15:0] kind_column;
    logic [8:0][15:0] line_column;

    for (genvar n = 0; n < 16; n++) begin : g_column
      assign busy_column[n] = tag_busy[16 * n + j];
      for (genvar b = 0; b < 2; b++) begin : g_kind_bit
        assign kind_column[b][n] = tag_kind[16 * n + j][b];
      end
      for (genvar b = 0; b < 9; b++) begin : g_line_bit
        assign line_column[b][n] = tag_line[16 * n + j][b];
      end
    end

    always_ff @(posedge core_clock) begin
      side_row_busy[j] <= |(busy_column & side_high);
      for (int b = 0; b < 2; b++) begin
        side_row_kind[j][b] <= |(kind_column[b] & side_high);
      end
      for (int b = 0; b < 9; b++) begin
        side_row_line[j][b] <= |(line_column[b] & side_high);
      end
    end
  end

  always_ff @(posedge core_clock) begin
    side_low <= side_tag[3:0];
    side_issued <= issue_valid && (issue_tag == side_tag);
    side_retired <= (retire_valid[0] && (retire_tag[0] == side_tag)) || (retire_valid[1] && (retire_tag[1] == side_tag));
    issue_kind_read <= issue_kind;
    issue_line_read <= issue_line;
  end

  assign side_raw_busy = side_row_busy[side_low];
  assign side_raw_kind = side_row_kind[side_low];
  assign side_raw_line = side_row_line[side_low];
  assign side_busy = side_issued || (side_raw_busy && !side_retired);
  assign side_kind = side_issued ? issue_kind_read : side_raw_kind;
  assign side_line = side_issued ? issue_line_read : side_raw_line;

  // Line busy and line state reads, corrected the same way. The busy read takes two steps like the
  // side table read, and the state read also applies a resolve that is still waiting.

  logic       busy_raw;
  logic       busy_issued;
  logic       busy_retired;
  logic [1:0] state_raw;
  logic [1:0] state_waiting;
  logic       state_issued;
  logic       state_retired;
  logic       state_resolved;
  logic       state_pending;
  logic       resolve_share_read;
  logic       pending_share_read;

  logic [31:0]  busy_high;
  logic [3:0]   busy_low;
  logic [15:0]  busy_row;
  logic [511:0] state_select;

  for (genvar n = 0; n < 32; n++) begin : g_busy_high
    assign busy_high[n] = (busy_line[8:4] == n);
  end

  for (genvar j = 0; j < 16; j++) begin : g_busy_row
    logic [31:0] column;

    for (genvar n = 0; n < 32; n++) begin : g_column
      assign column[n] = line_busy[16 * n + j];
    end

    always_ff @(posedge core_clock) begin
      busy_row[j] <= |(column & busy_high);
    end
  end

  assign state_select = line_select(state_line);

  always_ff @(posedge core_clock) begin
    busy_low <= busy_line[3:0];
    busy_issued <= issue_busy_line && (issue_line == busy_line);
    busy_retired <= (retire_frees[0] && (retire_line[0] == busy_line)) || (retire_frees[1] && (retire_line[1] == busy_line));
    state_raw[0] <= |(state_low_plane & state_select);
    state_raw[1] <= |(state_high_plane & state_select);
    state_issued <= issue_busy_line && (issue_line == state_line);
    state_retired <= (retire_frees[0] && (retire_line[0] == state_line)) || (retire_frees[1] && (retire_line[1] == state_line));
    state_resolved <= resolve_valid && (resolve_line == state_line);
    state_pending <= pending_valid && (pending_line == state_line);
    resolve_share_read <= resolve_share;
    pending_share_read <= pending_share;
  end

  assign busy_raw = busy_row[busy_low];
  assign busy_value = !busy_retired && (busy_issued || busy_raw);
  assign state_waiting = (state_pending && (state_raw != LINE_IDLE)) ? {1'b1, pending_share_read} : state_raw;

  always_comb begin
    if (state_retired) begin
      state_value = LINE_IDLE;
    end else if (state_issued) begin
      state_value = LINE_BUSY;
    end else if (state_resolved && (state_waiting != LINE_IDLE)) begin
      state_value = {1'b1, resolve_share_read};
    end else begin
      state_value = state_waiting;
    end
  end

  // Free-tag pick, one registered candidate per macro

  logic [1:0]        pick_valid;
  logic [1:0][6:0]   pick_index;
  logic              last_macro;
  logic [1:0][127:0] offered;
  logic [1:0][7:0]   lowest_free;
  logic [1:0][7:0]   lowest_other;
  logic [1:0]        issue_in_macro;

  logic [3:0][127:0] pick_candidates;
  logic [3:0][7:0]   pick_lowest;

  // Lowest set bit by a tree of pairs: node j has children 2j and 2j+1
  for (genvar p = 0; p < 4; p++) begin : g_encoder
    logic [255:1]      node_valid;
    logic [255:1][6:0] node_index;

    for (genvar n = 0; n < 128; n++) begin : g_leaf
      assign node_valid[128 + n] = pick_candidates[p][n];
      assign node_index[128 + n] = n;
    end

    for (genvar j = 1; j < 128; j++) begin : g_node
      assign node_valid[j] = node_valid[2 * j] || node_valid[2 * j + 1];
      assign node_index[j] = node_valid[2 * j] ? node_index[2 * j] : node_index[2 * j + 1];
    end

    assign pick_lowest[p] = {node_valid[1], node_index[1]};
  end

  for (genvar m = 0; m < 2; m++) begin : g_pick
    // Leave out the offered tag in case it is issued this cycle
    assign offered[m] = pick_valid[m] ? (128'd1 << pick_index[m]) : 128'd0;
    assign pick_candidates[2 * m] = ~tag_busy[128 * m +: 128];
    assign pick_candidates[2 * m + 1] = ~tag_busy[128 * m +: 128] & ~offered[m];
    assign lowest_free[m] = pick_lowest[2 * m];
    assign lowest_other[m] = pick_lowest[2 * m + 1];
    assign issue_in_macro[m] = issue_valid && (issue_tag[7] == m);

    // Both candidates are registered and the issue only selects between
    // them after the flops: the issue decision arrives late from the
    // generator, and as the select of 16 flop inputs it was the worst
    // setup path of the block in run route_4 (u_generator.issue_stage_line
    // to pick_index, -50.6 ps at SS). The offered tag is the same in every
    // cycle as with the select before the flops.
    logic [7:0] free_held;
    logic [7:0] other_held;
    logic       took_other;

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        free_held <= 8'd0;
        other_held <= 8'd0;
        took_other <= 1'b0;
      end else begin
        free_held <= lowest_free[m];
        other_held <= lowest_other[m];
        took_other <= issue_in_macro[m];
      end
    end

    assign pick_valid[m] = took_other ? other_held[7] : free_held[7];
    assign pick_index[m] = took_other ? other_held[6:0] : free_held[6:0];
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      last_macro <= 1'b1;
    end else if (issue_valid) begin
      last_macro <= issue_tag[7];
    end
  end

  // Offer the other macro than the last issue, else the same one
  logic preferred_macro;
  logic chosen_macro;

  assign preferred_macro = !last_macro;
  assign chosen_macro = pick_valid[preferred_macro] ? preferred_macro : last_macro;
  assign free_tag_valid = pick_valid != 2'b00;
  assign free_tag = {chosen_macro, pick_index[chosen_macro]};

  // Tags in flight

  logic [8:0] flight_issued;
  logic [8:0] flight_less_one;
  logic [8:0] flight_less_two;

  assign flight_issued = tags_in_flight + {8'd0, issue_valid};
  assign flight_less_one = flight_issued - 9'd1;
  assign flight_less_two = flight_issued - 9'd2;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      tags_in_flight <= 9'd0;
    end else if (retire_valid == 2'b11) begin
      tags_in_flight <= flight_less_two;
    end else if (retire_valid != 2'b00) begin
      tags_in_flight <= flight_less_one;
    end else begin
      tags_in_flight <= flight_issued;
    end
  end

  // Lookup queues, one per macro. Each item carries its tag's busy bit, which is read in parallel
  // with the ordering and kept current while the item waits.

  localparam int LOOKUP_BITS = 15;

  // Item: address, read id, busy, then hits of this cycle's issue and retires
  function automatic logic [2:0] event_hits(input logic [7:0] tag, input logic [7:0] issued_tag, input logic [1:0][7:0] retired_tag);
    return {retired_tag[1] == tag, retired_tag[0] == tag, issued_tag == tag};
  endfunction

  logic [1:0][LOOKUP_BITS-1:0] lookup_item;
  logic [1:0]                  lookup_busy;
  logic [1:0]                  read_enable;
  logic [1:0][6:0]             read_address;
  logic [1:0][3:0]             read_id;
  logic [1:0][2:0]             order_total;

  for (genvar k = 0; k < 2; k++) begin : g_lookup_item
    assign lookup_busy[k] = |(tag_busy & tag_select(lookup_tag[k]));
    assign lookup_item[k] = {event_hits(lookup_tag[k], issue_tag, retire_tag), lookup_busy[k], lookup_id[k], lookup_tag[k][6:0]};
  end

  for (genvar m = 0; m < 2; m++) begin : g_queue
    logic [1:0]                  request;
    logic [1:0]                  front_request;
    logic [1:0]                  back_request;
    logic [1:0]                  front_count;
    logic [1:0]                  back_count;
    logic [1:0][LOOKUP_BITS-1:0] front_item;
    logic [1:0][LOOKUP_BITS-1:0] back_item;
    logic [3:0][LOOKUP_BITS-1:0] waiting_item;
    logic [5:0][LOOKUP_BITS-1:0] stored_item;
    logic [4:0][LOOKUP_BITS-1:0] order_item;
    logic [3:0][LOOKUP_BITS-4:0] queue_item;
    logic [2:0]                  queue_count;
    logic [2:0]                  total;

    assign request[0] = lookup_valid[0] && (lookup_tag[0][7] == m);
    assign request[1] = lookup_valid[1] && (lookup_tag[1][7] == m);

    for (genvar i = 0; i < 4; i++) begin : g_wait
      assign waiting_item[i] = {event_hits({m[0], queue_item[i][6:0]}, issue_tag, retire_tag), queue_item[i]};
    end

    // Order: a half's first message, the queue, then the other new requests
    assign front_request = request & lookup_first;
    assign back_request = request & ~lookup_first;
    assign front_count = {1'b0, front_request[0]} + {1'b0, front_request[1]};
    assign back_count = {1'b0, back_request[0]} + {1'b0, back_request[1]};
    assign front_item[0] = front_request[0] ? lookup_item[0] : lookup_item[1];
    assign front_item[1] = lookup_item[1];
    assign back_item[0] = back_request[0] ? lookup_item[0] : lookup_item[1];
    assign back_item[1] = lookup_item[1];
    assign total = {1'b0, front_count} + queue_count + {1'b0, back_count};

    // The queue followed by the other new requests
    always_comb begin
      for (int j = 0; j < 6; j++) begin
        if (j < queue_count) begin
          stored_item[j] = waiting_item[j];
        end else if (j == queue_count) begin
          stored_item[j] = back_item[0];
        end else begin
          stored_item[j] = back_item[1];
        end
      end
    end

    always_comb begin
      for (int p = 0; p < 5; p++) begin
        if (p < front_count) begin
          order_item[p] = front_item[p];
        end else begin
          order_item[p] = stored_item[p - front_count];
        end
      end
    end

    assign order_total[m] = total;
    assign read_enable[m] = (request != 2'b00) || (queue_count != 3'd0);
    assign read_address[m] = order_item[0][6:0];
    assign read_id[m] = order_item[0][10:7];

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        queue_count <= 3'd0;
      end else if (read_enable[m]) begin
        queue_count <= total - 3'd1;
      end
    end

    // Follow each waiting tag through this cycle's issue and retires
    always_ff @(posedge core_clock) begin
      for (int i = 0; i < 4; i++) begin
        queue_item[i] <= {(issue_valid && order_item[i + 1][12]) ||
                          (order_item[i + 1][11] && !((retire_valid[0] && order_item[i + 1][13]) || (retire_valid[1] && order_item[i + 1][14]))),
                          order_item[i + 1][10:0]};
      end
    end

    // Tell whether the tag was in flight, so a stale row is never used
    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        entry_valid[m] <= 1'b0;
      end else begin
        entry_valid[m] <= read_enable[m];
      end
      entry_id[m] <= read_id[m];
      entry_busy[m] <= order_item[0][11];
    end
  end

  // Tracker macros, tag bit 7 picks the macro

  logic [1:0]       write_enable;
  logic [63:0]      write_entry;

  assign write_enable[0] = issue_valid && !issue_tag[7];
  assign write_enable[1] = issue_valid && issue_tag[7];
  assign write_entry = {26'd0, cycle_count, issue_write_count, issue_valid_bit, issue_meta, issue_kind, issue_line};

  hex_regfile_128x64 u_table0 (
    .write_clk     (core_clock),
    .write_enable  (write_enable[0]),
    .write_address (issue_tag[6:0]),
    .write_data    (write_entry),
    .read_clk      (core_clock),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (entry_data[0])
  );

  hex_regfile_128x64 u_table1 (
    .write_clk     (core_clock),
    .write_enable  (write_enable[1]),
    .write_address (issue_tag[6:0]),
    .write_data    (write_entry),
    .read_clk      (core_clock),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (entry_data[1])
  );

`ifndef SYNTHESIS
  // Issue and retire rules
  always @(posedge core_clock) begin
    if (!core_reset) begin
      if (issue_valid) begin
        assert (!tag_busy[issue_tag])
        else $error("tag %0d issued while busy", issue_tag);
        assert (free_tag_valid && (issue_tag == free_tag))
        else $error("tag %0d issued, the pick offered %0d (valid %b)", issue_tag, free_tag, free_tag_valid);
      end
      if (issue_busy_line) begin
        assert (!line_busy[issue_line])
        else $error("line %0d issued while a request for it is in flight", issue_line);
        for (int s = 0; s < 4; s++) begin
          assert (!(held_valid[s] && (held_line[s] == issue_line)))
          else $error("line %0d issued while its snoop is held", issue_line);
        end
      end
      if (resolve_valid) begin
        assert (!(issue_busy_line && (issue_line == resolve_line)))
        else $error("line %0d resolved in the cycle of its issue", resolve_line);
      end
      assert (!((retire_valid == 2'b11) && (retire_tag[0][7] == retire_tag[1][7])))
      else $error("two retires on tracker macro %0d in one cycle", retire_tag[0][7]);
      for (int k = 0; k < 2; k++) begin
        if (retire_valid[k]) begin
          assert (tag_busy[retire_tag[k]])
          else $error("tag %0d retired while free", retire_tag[k]);
        end
      end
      for (int m = 0; m < 2; m++) begin
        assert (order_total[m] <= 3'd5)
        else $error("lookup queue %0d overflow", m);
      end
    end
  end
`endif

endmodule
