// Response checker

module hex_checker (
  input  logic             core_clock,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [31:0]      cycle_count,
  input  logic             core_ready,
  input  logic [1:0]       msg_valid,
  input  logic [1:0][3:0]  msg_kind,
  input  logic [1:0][7:0]  msg_tag,
  input  logic [1:0][1:0]  msg_meta,
  input  logic [1:0][8:0]  msg_line,
  input  logic [1:0]       msg_snoop_type,
  input  logic [1:0][7:0]  msg_bi_id,
  input  logic [1:0][3:0]  msg_flit_id,
  input  logic [1:0]       msg_half,
  input  logic [1:0][1:0]  msg_drs_index,
  input  logic [1:0]       msg_first,
  input  logic             data_valid,
  input  logic [1:0]       data_drs_index,
  input  logic             data_part,
  input  logic [3:0]       data_flit_id,
  input  logic [255:0]     data_beat,
  input  logic             verdict_valid,
  input  logic             verdict_half,
  input  logic [3:0]       verdict_flit_id,
  input  logic             verdict_accept,
  input  logic [7:0]       verdict_stamp,
  input  logic             issue_valid,
  input  logic [7:0]       issue_tag,
  input  logic [1:0]       issue_kind,
  input  logic [8:0]       issue_line,
  input  logic             credit_overflow,
  output logic [1:0]       lookup_valid,
  output logic [1:0][7:0]  lookup_tag,
  output logic [1:0]       lookup_first,
  output logic [1:0][3:0]  lookup_id,
  input  logic [1:0]       entry_valid,
  input  logic [1:0][3:0]  entry_id,
  input  logic [1:0][63:0] entry_data,
  input  logic [1:0]       entry_busy,
  output logic [7:0]       side_tag,
  input  logic             side_busy,
  input  logic [1:0]       side_kind,
  input  logic [8:0]       side_line,
  output logic [8:0]       busy_line,
  input  logic             busy_value,
  output logic [8:0]       state_line,
  input  logic [1:0]       state_value,
  output logic [1:0]       retire_valid,
  output logic [1:0][7:0]  retire_tag,
  output logic [1:0]       retire_free,
  output logic [1:0][8:0]  retire_line,
  output logic             resolve_valid,
  output logic [8:0]       resolve_line,
  output logic             resolve_share,
  output logic [3:0]       held_valid,
  output logic [3:0][8:0]  held_line,
  output logic [1:0]       check_valid,
  output logic             check_part,
  output logic [7:0]       check_row,
  output logic [255:0]     check_data,
  input  logic [1:0]       result_valid,
  input  logic [1:0][1:0]  result_equal,
  output logic             snoop_commit,
  output logic [8:0]       snoop_line,
  output logic             snoop_type,
  output logic [7:0]       snoop_bi_id,
  output logic             snoop_conflict,
  output logic             snoop_overflow,
  output logic             ack_commit,
  output logic [8:0]       ack_line,
  output logic             ack_type,
  output logic [7:0]       ack_bi_id,
  output logic             meta_update,
  output logic [8:0]       meta_update_line,
  output logic [1:0]       meta_update_state,
  output logic [1:0]       event_drs,
  output logic [1:0]       event_ndr,
  output logic [2:0]       event_error,
  output logic [2:0]       event_lost,
  output logic             latency_valid,
  output logic [7:0]       latency_cycles,
  output logic             log_valid,
  output logic [63:0]      log_record,
  input  logic             log_full
);

  localparam int QUEUE_DEPTH = 16;
  localparam int INTAKE_DEPTH = 3;

  // Message item: class, slot fields, copy, commit half, DRS index, first
  localparam int ITEM_BITS = 29;
  localparam int ITEM_CLASS = 0;
  localparam int ITEM_FIELDS = 3;
  localparam int ITEM_FLIT = 21;
  localparam int ITEM_HALF = 25;
  localparam int ITEM_DRS = 26;
  localparam int ITEM_FIRST = 28;

  localparam logic [2:0] CLASS_CMP = 3'd1;
  localparam logic [2:0] CLASS_ACK = 3'd2;
  localparam logic [2:0] CLASS_DRS = 3'd3;
  localparam logic [2:0] CLASS_SNOOP = 3'd4;
  localparam logic [2:0] CLASS_BAD = 3'd5;

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_CONFLICT = 2'd3;

  localparam logic [1:0] LINE_IDLE = 2'd0;
  localparam logic [1:0] LINE_BUSY = 2'd1;

  localparam logic [1:0] META_I = 2'd0;
  localparam logic [1:0] META_S = 2'd3;

  localparam logic [3:0] CODE_DATA = 4'd1;
  localparam logic [3:0] CODE_META = 4'd2;
  localparam logic [3:0] CODE_NOT_IN_FLIGHT = 4'd3;
  localparam logic [3:0] CODE_WRONG_RESPONSE = 4'd4;
  localparam logic [3:0] CODE_BAD_HEADER = 4'd5;
  localparam logic [3:0] CODE_CREDIT_OVERFLOW = 4'd6;
  localparam logic [3:0] CODE_SNOOP_OVERFLOW = 4'd7;

  function automatic logic [2:0] message_class(input logic [3:0] kind);
    case (kind)
      4'd1: return CLASS_CMP;
      4'd2: return CLASS_ACK;
      4'd3: return CLASS_DRS;
      4'd4: return CLASS_SNOOP;
      default: return CLASS_BAD;
    endcase
  endfunction

  // Verdict of a half 1 to 15 halves after the awaited one means it was lost
  function automatic logic half_after(input logic [4:0] latest, input logic [4:0] awaited);
    logic [4:0] distance;
    distance = latest - awaited;
    return (distance != 5'd0) && !distance[4];
  endfunction

  function automatic logic [63:0] make_record(input logic [3:0] code, input logic [7:0] tag, input logic [8:0] line,
                                              input logic [1:0] expected, input logic [1:0] received,
                                              input logic [31:0] stamp);
    return {stamp, 7'd0, received, expected, line, tag, code};
  endfunction

  function automatic logic tag_retired(input logic [7:0] tag, input logic [1:0] valid, input logic [1:0][7:0] retired);
    return (valid[0] && (retired[0] == tag)) || (valid[1] && (retired[1] == tag));
  endfunction

  function automatic logic line_freed(input logic [8:0] line, input logic [1:0] frees, input logic [1:0][8:0] freed);
    return (frees[0] && (freed[0] == line)) || (frees[1] && (freed[1] == line));
  endfunction

  // Events of this cycle, for the copies of tag and line state

  logic       issue_busy_line;
  logic [1:0] retire_frees;

  assign issue_busy_line = issue_valid && ((issue_kind == KIND_READ) || (issue_kind == KIND_WRITE));
  assign retire_frees = retire_valid & retire_free;

  // Verdict table, by copy and half

  logic [15:0] verdict_known;
  logic [15:0] verdict_epoch;
  logic [15:0] verdict_pass;
  logic [7:0]  verdict_time [0:15];
  logic        latest_valid;
  logic [4:0]  latest_half;
  logic [4:0]  incoming_half;
  logic [3:0]  incoming_index;

  logic [2:0]  stale_copy;

  assign incoming_half = {verdict_flit_id, verdict_half};
  assign incoming_index = {verdict_flit_id[2:0], verdict_half};
  assign stale_copy = verdict_flit_id[2:0] ^ 3'b100;

  // Forget the copy four ahead, whose messages have not come yet
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      verdict_known <= '0;
      latest_valid <= 1'b0;
      latest_half <= 5'd0;
    end else if (verdict_valid) begin
      verdict_known[incoming_index] <= 1'b1;
      verdict_known[{stale_copy, 1'b0}] <= 1'b0;
      verdict_known[{stale_copy, 1'b1}] <= 1'b0;
      latest_valid <= 1'b1;
      latest_half <= incoming_half;
    end
  end

  always_ff @(posedge core_clock) begin
    if (verdict_valid) begin
      verdict_epoch[incoming_index] <= verdict_flit_id[3];
      verdict_pass[incoming_index] <= verdict_accept;
      verdict_time[incoming_index] <= verdict_stamp;
    end
  end

  // Lookups go straight to the tracker queues

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign lookup_valid[k] = msg_valid[k] && (msg_kind[k] == 4'd3);
    assign lookup_tag[k] = msg_tag[k];
    assign lookup_first[k] = msg_first[k];
    assign lookup_id[k] = {1'b0, msg_flit_id[k][0], msg_drs_index[k]};
  end

  // Intake: one message a cycle reads the side table, in link order

  logic [1:0][ITEM_BITS-1:0]            arriving_item;
  logic [INTAKE_DEPTH-1:0][ITEM_BITS-1:0] waiting_item;
  logic [1:0]                           waiting_count;
  logic [INTAKE_DEPTH+1:0][ITEM_BITS-1:0] order_item;
  logic [2:0]                           order_total;
  logic                                 intake_valid;
  logic [ITEM_BITS-1:0]                 intake_item;

  for (genvar k = 0; k < 2; k++) begin : g_arriving
    assign arriving_item[k] = {msg_first[k], msg_drs_index[k], msg_half[k], msg_flit_id[k], msg_bi_id[k], msg_snoop_type[k],
                               msg_line[k], message_class(msg_kind[k])};
  end

  always_comb begin
    order_total = 3'd0;
    for (int i = 0; i < INTAKE_DEPTH + 2; i++) begin
      order_item[i] = '0;
    end
    for (int i = 0; i < INTAKE_DEPTH; i++) begin
      if (i < waiting_count) begin
        order_item[order_total] = waiting_item[i];
        order_total = order_total + 3'd1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (msg_valid[k]) begin
        order_item[order_total] = arriving_item[k];
        order_total = order_total + 3'd1;
      end
    end
  end

  assign side_tag = order_item[0][ITEM_FIELDS +: 8];
  assign busy_line = order_item[0][ITEM_FIELDS +: 9];

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      waiting_count <= 2'd0;
      intake_valid <= 1'b0;
    end else begin
      waiting_count <= (order_total == 3'd0) ? 2'd0 : order_total[1:0] - 2'd1;
      intake_valid <= (order_total != 3'd0);
    end
  end

  always_ff @(posedge core_clock) begin
    for (int i = 0; i < INTAKE_DEPTH; i++) begin
      waiting_item[i] <= order_item[i + 1];
    end
    intake_item <= order_item[0];
  end

  // DRS records, by copy parity and DRS index

  logic [7:0]      record_seen;
  logic [7:0][3:0] record_flit;
  logic [7:0]      record_found;
  logic [7:0]      record_skip;
  logic [7:0][8:0] record_line;
  logic [7:0][1:0] record_expected;
  logic [7:0]      record_checked;
  logic [7:0][1:0] record_parts;
  logic [7:0]      record_equal;
  logic [7:0][1:0] record_state;

  // Check pipeline: the bank reads in the cycle of the request
  logic         request_valid;
  logic [8:0]   request_line;
  logic         request_part;
  logic [2:0]   request_id;
  logic         compare_stage_valid;
  logic [2:0]   compare_stage_id;
  logic         compare_stage_part;
  logic         compare_stage_bank;
  logic         compare_equal;
  logic         compare_last;

  assign compare_equal = compare_stage_bank ? (result_equal[1] == 2'b11) : (result_equal[0] == 2'b11);
  assign compare_last = compare_stage_valid && ((record_parts[compare_stage_id] | (2'b01 << compare_stage_part)) == 2'b11);

  for (genvar r = 0; r < 8; r++) begin : g_record
    logic [1:0] allocate;
    logic [1:0] found;
    logic       state_read;
    logic       compared;
    logic [1:0] state_now;
    logic [1:0] state_next;

    assign allocate[0] = lookup_valid[0] && (lookup_id[0][2:0] == r);
    assign allocate[1] = lookup_valid[1] && (lookup_id[1][2:0] == r);
    assign found[0] = entry_valid[0] && (entry_id[0][2:0] == r);
    assign found[1] = entry_valid[1] && (entry_id[1][2:0] == r);
    assign state_read = compare_stage_valid && (compare_stage_id == r);
    assign compared = compare_stage_valid && (compare_stage_id == r);

    // Keep the line state copy current with this cycle's events
    assign state_now = state_read ? state_value : record_state[r];

    always_comb begin
      state_next = state_now;
      if (line_freed(record_line[r], retire_frees, retire_line)) begin
        state_next = LINE_IDLE;
      end else if (issue_busy_line && (issue_line == record_line[r])) begin
        state_next = LINE_BUSY;
      end else if (resolve_valid && (resolve_line == record_line[r]) && (state_now != LINE_IDLE)) begin
        state_next = {1'b1, resolve_share};
      end
    end

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        record_seen[r] <= 1'b0;
        record_found[r] <= 1'b0;
        record_parts[r] <= 2'b00;
        record_equal[r] <= 1'b0;
      end else if (allocate != 2'b00) begin
        record_seen[r] <= 1'b1;
        record_found[r] <= 1'b0;
        record_parts[r] <= 2'b00;
        record_equal[r] <= 1'b1;
      end else begin
        // A tag that is not in flight needs no data check
        if (found != 2'b00) begin
          record_found[r] <= 1'b1;
          if (!(found[0] ? entry_busy[0] : entry_busy[1])) begin
            record_parts[r] <= 2'b11;
          end
        end
        if (compared) begin
          record_parts[r] <= record_parts[r] | (2'b01 << compare_stage_part);
          record_equal[r] <= record_equal[r] && compare_equal;
        end
      end
    end

    // Rows of tags that are not in flight are never read, so their line is taken as 0
    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        record_flit[r] <= 4'd0;
        record_skip[r] <= 1'b0;
        record_line[r] <= 9'd0;
        record_expected[r] <= 2'd0;
        record_checked[r] <= 1'b0;
        record_state[r] <= LINE_IDLE;
      end else begin
        if (allocate[0]) begin
          record_flit[r] <= msg_flit_id[0];
        end else if (allocate[1]) begin
          record_flit[r] <= msg_flit_id[1];
        end
        if (allocate != 2'b00) begin
          record_skip[r] <= 1'b0;
        end else if (found[0]) begin
          record_skip[r] <= !entry_busy[0];
        end else if (found[1]) begin
          record_skip[r] <= !entry_busy[1];
        end
        if (found[0]) begin
          record_line[r] <= entry_busy[0] ? entry_data[0][8:0] : 9'd0;
          record_expected[r] <= entry_busy[0] ? entry_data[0][12:11] : 2'd0;
          record_checked[r] <= entry_busy[0] && entry_data[0][13];
        end else if (found[1]) begin
          record_line[r] <= entry_busy[1] ? entry_data[1][8:0] : 9'd0;
          record_expected[r] <= entry_busy[1] ? entry_data[1][12:11] : 2'd0;
          record_checked[r] <= entry_busy[1] && entry_data[1][13];
        end
        record_state[r] <= state_next;
      end
    end
  end

  // Data beats wait here until their line is known

  logic [1:0][255:0] beat_data;
  logic [1:0][2:0]   beat_id;
  logic [1:0]        beat_part;
  logic [1:0][3:0]   beat_flit;
  logic              beat_read;
  logic              beat_write;
  logic [1:0]        beat_count;
  logic              beat_push;
  logic              beat_pop;

  logic         head_from_buffer;
  logic         head_present;
  logic [2:0]   head_id;
  logic [3:0]   head_flit;
  logic         head_part;
  logic [255:0] head_data;
  logic         head_belongs;
  logic         head_allocating;
  logic         head_skip;
  logic [1:0]   head_bypass;
  logic         head_known;
  logic [8:0]   head_line;
  logic         head_issue;
  logic         head_drop;

  assign head_from_buffer = (beat_count != 2'd0);
  assign head_present = head_from_buffer || data_valid;
  assign head_id = head_from_buffer ? beat_id[beat_read] : {data_flit_id[0], data_drs_index};
  assign head_flit = head_from_buffer ? beat_flit[beat_read] : data_flit_id;
  assign head_part = head_from_buffer ? beat_part[beat_read] : data_part;
  assign head_data = head_from_buffer ? beat_data[beat_read] : data_beat;

  // A beat that comes with its own header finds an old record of the same copy number
  assign head_allocating = (lookup_valid[0] && (lookup_id[0][2:0] == head_id)) || (lookup_valid[1] && (lookup_id[1][2:0] == head_id));

  // The line comes from the record or straight from the tracker macro
  assign head_belongs = record_seen[head_id] && (record_flit[head_id] == head_flit) && !head_allocating;
  assign head_bypass[0] = entry_valid[0] && (entry_id[0][2:0] == head_id);
  assign head_bypass[1] = entry_valid[1] && (entry_id[1][2:0] == head_id);
  assign head_skip = head_belongs && ((record_found[head_id] && record_skip[head_id]) ||
                                      (head_bypass[0] && !entry_busy[0]) || (head_bypass[1] && !entry_busy[1]));
  assign head_known = head_belongs && (record_found[head_id] || (head_bypass != 2'b00)) && !head_skip;
  assign head_issue = head_present && head_known;
  assign head_drop = (head_from_buffer && !head_belongs) || (head_present && head_skip);

  always_comb begin
    if (head_bypass[0] && entry_busy[0]) begin
      head_line = entry_data[0][8:0];
    end else if (head_bypass[1] && entry_busy[1]) begin
      head_line = entry_data[1][8:0];
    end else begin
      head_line = record_line[head_id];
    end
  end

  assign beat_pop = head_from_buffer && (head_issue || head_drop);
  assign beat_push = data_valid && (head_from_buffer || !(head_issue || head_drop));

  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic         slot_load;
    logic         slot_clock;
    logic [255:0] slot_data;
    logic [2:0]   slot_id;
    logic         slot_part;
    logic [3:0]   slot_flit;

    assign slot_load = (beat_push && (beat_write == b)) || core_reset;

    hex_clock_gate u_beat_clock_gate (
      .clk         (core_clock),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= data_beat;
      slot_id <= {data_flit_id[0], data_drs_index};
      slot_part <= data_part;
      slot_flit <= data_flit_id;
    end

    assign beat_data[b] = slot_data;
    assign beat_id[b] = slot_id;
    assign beat_part[b] = slot_part;
    assign beat_flit[b] = slot_flit;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      beat_read <= 1'b0;
      beat_write <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      if (beat_pop) begin
        beat_read <= !beat_read;
      end
      if (beat_push) begin
        beat_write <= !beat_write;
      end
      beat_count <= beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
    end
  end

  // Check requests to the banks, straight from the head beat

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      compare_stage_valid <= 1'b0;
    end else begin
      request_valid <= head_issue;
      compare_stage_valid <= request_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    request_line <= head_line;
    request_part <= head_part;
    request_id <= head_id;
    compare_stage_id <= request_id;
    compare_stage_part <= request_part;
    compare_stage_bank <= request_line[0];
  end

  assign check_valid[0] = head_issue && !head_line[0];
  assign check_valid[1] = head_issue && head_line[0];
  assign check_part = head_part;
  assign check_row = head_line[8:1];
  assign check_data = head_data;
  assign state_line = request_line;

  // Commit queue in link order, entry QUEUE_DEPTH is the intake register

  logic [4:0]                          queue_count;
  logic [QUEUE_DEPTH-1:0][ITEM_BITS-1:0] queue_item;
  logic [QUEUE_DEPTH-1:0]              queue_busy;
  logic [QUEUE_DEPTH-1:0][1:0]         queue_kind;
  logic [QUEUE_DEPTH-1:0][8:0]         queue_tag_line;
  logic [QUEUE_DEPTH-1:0]              queue_line_busy;
  logic [QUEUE_DEPTH-1:0]              queue_decided;
  logic [QUEUE_DEPTH-1:0]              queue_accept;
  logic [QUEUE_DEPTH-1:0]              queue_data_done;

  logic [QUEUE_DEPTH:0][ITEM_BITS-1:0] all_item;
  logic [QUEUE_DEPTH:0]                base_busy;
  logic [QUEUE_DEPTH:0][1:0]           base_kind;
  logic [QUEUE_DEPTH:0][8:0]           base_tag_line;
  logic [QUEUE_DEPTH:0]                base_line_busy;
  logic [QUEUE_DEPTH:0]                base_decided;
  logic [QUEUE_DEPTH:0]                base_accept;
  logic [QUEUE_DEPTH:0]                base_data_done;
  logic [QUEUE_DEPTH:0]                now_busy;
  logic [QUEUE_DEPTH:0][1:0]           now_kind;
  logic [QUEUE_DEPTH:0][8:0]           now_tag_line;
  logic [QUEUE_DEPTH:0]                now_line_busy;
  logic [QUEUE_DEPTH:0]                now_decided;
  logic [QUEUE_DEPTH:0]                now_accept;
  logic [QUEUE_DEPTH:0]                now_data_done;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_base
    assign all_item[i] = queue_item[i];
    assign base_busy[i] = queue_busy[i];
    assign base_kind[i] = queue_kind[i];
    assign base_tag_line[i] = queue_tag_line[i];
    assign base_line_busy[i] = queue_line_busy[i];
    assign base_decided[i] = queue_decided[i];
    assign base_accept[i] = queue_accept[i];
    assign base_data_done[i] = queue_data_done[i];
  end

  // The intake register takes its state from the tracker reads
  logic [3:0] intake_verdict;

  assign intake_verdict = {intake_item[ITEM_FLIT +: 3], intake_item[ITEM_HALF]};
  assign all_item[QUEUE_DEPTH] = intake_item;
  assign base_busy[QUEUE_DEPTH] = side_busy;
  assign base_kind[QUEUE_DEPTH] = side_kind;
  assign base_tag_line[QUEUE_DEPTH] = side_line;
  assign base_line_busy[QUEUE_DEPTH] = busy_value;
  assign base_decided[QUEUE_DEPTH] = verdict_known[intake_verdict] && (verdict_epoch[intake_verdict] == intake_item[ITEM_FLIT + 3]);
  assign base_accept[QUEUE_DEPTH] = verdict_pass[intake_verdict];
  assign base_data_done[QUEUE_DEPTH] = 1'b0;

  // Bring every copy up to the end of this cycle
  for (genvar i = 0; i <= QUEUE_DEPTH; i++) begin : g_copy
    logic [7:0] tag;
    logic [8:0] line;
    logic [4:0] awaited;
    logic [2:0] record_index;
    logic       is_drs;

    assign tag = all_item[i][ITEM_FIELDS +: 8];
    assign line = all_item[i][ITEM_FIELDS +: 9];
    assign awaited = {all_item[i][ITEM_FLIT +: 4], all_item[i][ITEM_HALF]};
    assign record_index = {all_item[i][ITEM_FLIT], all_item[i][ITEM_DRS +: 2]};
    assign is_drs = (all_item[i][ITEM_CLASS +: 3] == CLASS_DRS);

    always_comb begin
      now_busy[i] = base_busy[i];
      now_kind[i] = base_kind[i];
      now_tag_line[i] = base_tag_line[i];
      if (issue_valid && (issue_tag == tag)) begin
        now_busy[i] = 1'b1;
        now_kind[i] = issue_kind;
        now_tag_line[i] = issue_line;
      end else if (tag_retired(tag, retire_valid, retire_tag)) begin
        now_busy[i] = 1'b0;
      end

      now_line_busy[i] = base_line_busy[i];
      if (line_freed(line, retire_frees, retire_line)) begin
        now_line_busy[i] = 1'b0;
      end else if (issue_busy_line && (issue_line == line)) begin
        now_line_busy[i] = 1'b1;
      end

      // A verdict for a later half means the awaited half was lost
      now_decided[i] = base_decided[i];
      now_accept[i] = base_accept[i];
      if (!base_decided[i]) begin
        if (verdict_valid && (incoming_half == awaited)) begin
          now_decided[i] = 1'b1;
          now_accept[i] = verdict_accept;
        end else if ((verdict_valid && half_after(incoming_half, awaited)) || (latest_valid && half_after(latest_half, awaited))) begin
          now_decided[i] = 1'b1;
          now_accept[i] = 1'b0;
        end
      end

      now_data_done[i] = base_data_done[i];
      if (is_drs && record_seen[record_index] && (record_flit[record_index] == awaited[4:1])) begin
        if ((compare_last && (compare_stage_id == record_index)) || (record_parts[record_index] == 2'b11)) begin
          now_data_done[i] = 1'b1;
        end
      end
    end
  end

  // Head of the queue: lanes 0 and 1

  logic [1:0]      lane_present;
  logic [1:0][2:0] lane_class;
  logic [1:0][7:0] lane_tag;
  logic [1:0][1:0] lane_meta;
  logic [1:0][8:0] lane_line;
  logic [1:0]      lane_type;
  logic [1:0][7:0] lane_bi_id;
  logic [1:0][2:0] lane_record;
  logic [1:0]      lane_effective;
  logic [1:0]      lane_ready;
  logic [1:0]      lane_retires;
  logic [1:0]      lane_special;
  logic [1:0]      lane_timed;
  logic [1:0]      lane_tagged;
  logic [1:0]      lane_commit;
  logic [1:0]      lane_resolved;
  logic [1:0]      lane_mismatch;
  logic [1:0][1:0] lane_expected;
  logic [1:0]      lane_checked;
  logic [1:0]      lane_equal;
  logic [1:0][7:0] lane_stamp;
  logic [1:0][8:0] lane_record_line;

  for (genvar e = 0; e < 2; e++) begin : g_lane
    logic [1:0] state;
    logic       kind_matches;

    assign lane_present[e] = (queue_count > e);
    assign lane_class[e] = queue_item[e][ITEM_CLASS +: 3];
    assign lane_tag[e] = queue_item[e][ITEM_FIELDS +: 8];
    assign lane_meta[e] = queue_item[e][ITEM_FIELDS + 8 +: 2];
    assign lane_line[e] = queue_item[e][ITEM_FIELDS +: 9];
    assign lane_type[e] = queue_item[e][ITEM_FIELDS + 9];
    assign lane_bi_id[e] = queue_item[e][ITEM_FIELDS + 10 +: 8];
    assign lane_record[e] = {queue_item[e][ITEM_FLIT], queue_item[e][ITEM_DRS +: 2]};
    assign lane_stamp[e] = verdict_time[{queue_item[e][ITEM_FLIT +: 3], queue_item[e][ITEM_HALF]}];

    assign lane_mismatch[e] = !(record_seen[lane_record[e]] && (record_flit[lane_record[e]] == queue_item[e][ITEM_FLIT +: 4]));
    assign state = record_state[lane_record[e]];
    assign lane_resolved[e] = (lane_class[e] == CLASS_DRS) && state[1];
    assign lane_expected[e] = lane_resolved[e] ? (state[0] ? META_S : META_I) : record_expected[lane_record[e]];
    assign lane_checked[e] = record_checked[lane_record[e]];
    assign lane_equal[e] = record_equal[lane_record[e]] && !lane_mismatch[e];
    assign lane_record_line[e] = record_line[lane_record[e]];
    assign lane_effective[e] = lane_present[e] && core_ready && queue_decided[e] && queue_accept[e];

    // Discard at once while the core is not ready
    assign lane_ready[e] = lane_present[e] && (!core_ready || (queue_decided[e] &&
                           (!queue_accept[e] || (lane_class[e] != CLASS_DRS) || queue_data_done[e] || lane_mismatch[e])));

    always_comb begin
      case (lane_class[e])
        CLASS_CMP: kind_matches = (queue_kind[e] == KIND_WRITE);
        CLASS_DRS: kind_matches = (queue_kind[e] == KIND_READ);
        CLASS_ACK: kind_matches = (queue_kind[e] == KIND_CONFLICT);
        default: kind_matches = 1'b0;
      endcase
    end

    assign lane_tagged[e] = (lane_class[e] == CLASS_CMP) || (lane_class[e] == CLASS_DRS) || (lane_class[e] == CLASS_ACK);
    assign lane_retires[e] = lane_effective[e] && queue_busy[e] && kind_matches;
    assign lane_timed[e] = lane_retires[e] && queue_item[e][ITEM_FIRST];
    assign lane_special[e] = lane_effective[e] && ((lane_class[e] == CLASS_SNOOP) || (lane_class[e] == CLASS_ACK) || lane_resolved[e]);
  end

  // Lane 1 goes with lane 0 only when the two cannot interact
  logic lane_pair_ok;
  logic lane_pair_both;

  assign lane_pair_both = lane_effective[0] && lane_effective[1];
  assign lane_pair_ok = !(lane_retires[0] && lane_retires[1] && (lane_tag[0][7] == lane_tag[1][7])) &&
                        !(lane_special[0] && lane_special[1]) &&
                        !(lane_timed[0] && lane_timed[1]) &&
                        !(lane_pair_both && lane_tagged[0] && lane_tagged[1] && (lane_tag[0] == lane_tag[1])) &&
                        !(lane_pair_both && (lane_class[0] == CLASS_ACK) && (lane_class[1] == CLASS_DRS) &&
                          (queue_tag_line[0] == lane_record_line[1]));

  assign lane_commit[0] = lane_ready[0];
  assign lane_commit[1] = lane_ready[0] && lane_ready[1] && lane_pair_ok;

  // Snoop table

  logic [3:0]      held_type;
  logic [3:0][7:0] held_bi_id;
  logic [3:0]      held_done;

  // Effects of each committing lane

  logic [1:0]       lane_record_valid;
  logic [1:0][63:0] lane_record_value;
  logic [1:0]       lane_drs_event;
  logic [1:0]       lane_ndr_event;
  logic [1:0]       lane_retire;
  logic [1:0]       lane_free;
  logic             snoop_now;
  logic             snoop_now_conflict;
  logic             snoop_now_overflow;
  logic [8:0]       snoop_now_line;
  logic             snoop_now_type;
  logic [7:0]       snoop_now_bi_id;
  logic             snoop_now_done;
  logic             ack_now;
  logic [3:0]       ack_now_entry;
  logic             meta_now;
  logic [8:0]       meta_now_line;
  logic [1:0]       meta_now_state;
  logic             resolve_now;
  logic [8:0]       resolve_now_line;
  logic             resolve_now_share;
  logic             latency_now;
  logic [7:0]       latency_now_cycles;
  logic [3:0]       held_match;
  logic             request_done;
  logic             forward_free;
  logic             line_busy_now;

  always_comb begin
    lane_record_valid = 2'b00;
    lane_record_value = '0;
    lane_drs_event = 2'b00;
    lane_ndr_event = 2'b00;
    lane_retire = 2'b00;
    lane_free = 2'b00;
    snoop_now = 1'b0;
    snoop_now_conflict = 1'b0;
    snoop_now_overflow = 1'b0;
    snoop_now_line = 9'd0;
    snoop_now_type = 1'b0;
    snoop_now_bi_id = 8'd0;
    snoop_now_done = 1'b0;
    ack_now = 1'b0;
    ack_now_entry = 4'd0;
    meta_now = 1'b0;
    meta_now_line = 9'd0;
    meta_now_state = META_I;
    resolve_now = 1'b0;
    resolve_now_line = 9'd0;
    resolve_now_share = 1'b0;
    latency_now = 1'b0;
    latency_now_cycles = 8'd0;
    held_match = 4'd0;
    request_done = 1'b0;
    forward_free = 1'b0;
    line_busy_now = 1'b0;

    for (int e = 0; e < 2; e++) begin
      // Lane 0 may free the line that lane 1 looks at
      forward_free = (e == 1) && lane_retire[0] && lane_free[0];

      if (lane_commit[e] && lane_effective[e]) begin
        case (lane_class[e])
          CLASS_CMP: begin
            lane_ndr_event[e] = 1'b1;
            if (!queue_busy[e]) begin
              lane_record_valid[e] = 1'b1;
              lane_record_value[e] = make_record(CODE_NOT_IN_FLIGHT, lane_tag[e], 9'd0, META_I, META_I, cycle_count);
            end else if (queue_kind[e] != KIND_WRITE) begin
              lane_record_valid[e] = 1'b1;
              lane_record_value[e] = make_record(CODE_WRONG_RESPONSE, lane_tag[e], queue_tag_line[e], META_I, META_I, cycle_count);
            end else begin
              lane_retire[e] = 1'b1;
              lane_free[e] = 1'b1;
            end
          end

          CLASS_DRS: begin
            lane_drs_event[e] = 1'b1;
            if (!queue_busy[e]) begin
              lane_record_valid[e] = 1'b1;
              lane_record_value[e] = make_record(CODE_NOT_IN_FLIGHT, lane_tag[e], 9'd0, META_I, lane_meta[e], cycle_count);
            end else if (queue_kind[e] != KIND_READ) begin
              lane_record_valid[e] = 1'b1;
              lane_record_value[e] = make_record(CODE_WRONG_RESPONSE, lane_tag[e], queue_tag_line[e], META_I, lane_meta[e], cycle_count);
            end else begin
              lane_retire[e] = 1'b1;
              lane_free[e] = 1'b1;
              if (lane_checked[e] && !lane_equal[e]) begin
                lane_record_valid[e] = 1'b1;
                lane_record_value[e] = make_record(CODE_DATA, lane_tag[e], queue_tag_line[e], lane_expected[e], lane_meta[e], cycle_count);
              end else if (lane_checked[e] && (lane_meta[e] != lane_expected[e])) begin
                lane_record_valid[e] = 1'b1;
                lane_record_value[e] = make_record(CODE_META, lane_tag[e], queue_tag_line[e], lane_expected[e], lane_meta[e], cycle_count);
              end
              // The snoop's update waited for this completion
              if (lane_resolved[e]) begin
                meta_now = 1'b1;
                meta_now_line = queue_tag_line[e];
                meta_now_state = lane_expected[e];
              end
            end
          end

          CLASS_ACK: begin
            lane_ndr_event[e] = 1'b1;
            if (!queue_busy[e]) begin
              lane_record_valid[e] = 1'b1;
              lane_record_value[e] = make_record(CODE_NOT_IN_FLIGHT, lane_tag[e], 9'd0, META_I, META_I, cycle_count);
            end else if (queue_kind[e] != KIND_CONFLICT) begin
              lane_record_valid[e] = 1'b1;
              lane_record_value[e] = make_record(CODE_WRONG_RESPONSE, lane_tag[e], queue_tag_line[e], META_I, META_I, cycle_count);
            end else begin
              lane_retire[e] = 1'b1;
              for (int s = 0; s < 4; s++) begin
                held_match[s] = held_valid[s] && (held_line[s] == queue_tag_line[e]);
              end
              for (int s = 3; s >= 0; s--) begin
                if (held_match[s]) begin
                  ack_now_entry = 4'd1 << s;
                  request_done = held_done[s] || (forward_free && (queue_tag_line[0] == queue_tag_line[e]));
                  snoop_now_type = held_type[s];
                  snoop_now_bi_id = held_bi_id[s];
                end
              end
              if (held_match != 4'd0) begin
                ack_now = 1'b1;
                snoop_now_line = queue_tag_line[e];
                if (request_done) begin
                  meta_now = 1'b1;
                  meta_now_line = queue_tag_line[e];
                  meta_now_state = snoop_now_type ? META_S : META_I;
                end else begin
                  resolve_now = 1'b1;
                  resolve_now_line = queue_tag_line[e];
                  resolve_now_share = snoop_now_type;
                end
              end
            end
          end

          CLASS_SNOOP: begin
            snoop_now = 1'b1;
            snoop_now_line = lane_line[e];
            snoop_now_type = lane_type[e];
            snoop_now_bi_id = lane_bi_id[e];
            for (int s = 0; s < 4; s++) begin
              held_match[s] = held_valid[s] && (held_line[s] == lane_line[e]);
            end
            line_busy_now = queue_line_busy[e] && !(forward_free && (queue_tag_line[0] == lane_line[e]));
            if ((held_match != 4'd0) || (held_valid == 4'b1111)) begin
              snoop_now_overflow = 1'b1;
              lane_record_valid[e] = 1'b1;
              lane_record_value[e] = make_record(CODE_SNOOP_OVERFLOW, lane_bi_id[e], lane_line[e], META_I, META_I, cycle_count);
            end else if (line_busy_now) begin
              snoop_now_conflict = 1'b1;
            end else begin
              meta_now = 1'b1;
              meta_now_line = lane_line[e];
              meta_now_state = lane_type[e] ? META_S : META_I;
            end
          end

          default: begin
            lane_record_valid[e] = 1'b1;
            lane_record_value[e] = make_record(CODE_BAD_HEADER, 8'd0, 9'd0, META_I, META_I, cycle_count);
          end
        endcase

        if (lane_timed[e]) begin
          latency_now = 1'b1;
          latency_now_cycles = cycle_count[7:0] - lane_stamp[e];
        end
      end
    end

    // A held snoop whose request completes in lane 1 of the same cycle
    snoop_now_done = lane_retire[1] && lane_free[1] && (queue_tag_line[1] == snoop_now_line);
  end

  // Retire and resolve to the tracker

  for (genvar e = 0; e < 2; e++) begin : g_retire
    assign retire_valid[e] = lane_retire[e];
    assign retire_tag[e] = lane_tag[e];
    assign retire_free[e] = lane_free[e];
    assign retire_line[e] = queue_tag_line[e];
  end

  assign resolve_valid = resolve_now;
  assign resolve_line = resolve_now_line;
  assign resolve_share = resolve_now_share;

  // Snoop table update, the lowest free entry takes a new snoop

  logic [3:0] free_entry;

  always_comb begin
    free_entry = 4'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!held_valid[s]) begin
        free_entry = 4'd1 << s;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_held
    logic allocate;
    logic freed;

    assign allocate = snoop_now_conflict && free_entry[s];
    assign freed = line_freed(held_line[s], retire_frees, retire_line);

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        held_valid[s] <= 1'b0;
        held_done[s] <= 1'b0;
      end else if (allocate) begin
        held_valid[s] <= 1'b1;
        held_done[s] <= snoop_now_done;
      end else begin
        if (ack_now && ack_now_entry[s]) begin
          held_valid[s] <= 1'b0;
        end
        if (freed) begin
          held_done[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge core_clock) begin
      if (allocate) begin
        held_line[s] <= snoop_now_line;
        held_type[s] <= snoop_now_type;
        held_bi_id[s] <= snoop_now_bi_id;
      end
    end
  end

  // Queue shift and append

  logic [1:0] commit_count;
  logic [4:0] kept_count;

  assign commit_count = {1'b0, lane_commit[0]} + {1'b0, lane_commit[1]};
  assign kept_count = queue_count - {3'd0, commit_count};

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      queue_count <= 5'd0;
    end else begin
      queue_count <= kept_count + {4'd0, intake_valid};
    end
  end

  always_ff @(posedge core_clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((i == kept_count) && intake_valid) begin
        queue_item[i] <= intake_item;
        queue_busy[i] <= now_busy[QUEUE_DEPTH];
        queue_kind[i] <= now_kind[QUEUE_DEPTH];
        queue_tag_line[i] <= now_tag_line[QUEUE_DEPTH];
        queue_line_busy[i] <= now_line_busy[QUEUE_DEPTH];
        queue_decided[i] <= now_decided[QUEUE_DEPTH];
        queue_accept[i] <= now_accept[QUEUE_DEPTH];
        queue_data_done[i] <= now_data_done[QUEUE_DEPTH];
      end else if (i + commit_count < QUEUE_DEPTH) begin
        queue_item[i] <= queue_item[i + commit_count];
        queue_busy[i] <= now_busy[i + commit_count];
        queue_kind[i] <= now_kind[i + commit_count];
        queue_tag_line[i] <= now_tag_line[i + commit_count];
        queue_line_busy[i] <= now_line_busy[i + commit_count];
        queue_decided[i] <= now_decided[i + commit_count];
        queue_accept[i] <= now_accept[i + commit_count];
        queue_data_done[i] <= now_data_done[i + commit_count];
      end
    end
  end

  // Error log stage of two entries, the older record first

  logic [1:0][63:0] stage_record;
  logic [1:0]       stage_count;
  logic [2:0]       made_valid;
  logic [2:0][63:0] made_record;
  logic [2:0]       made_lost;
  logic             stage_pop;
  logic             stage_load;
  logic             stage_clock;
  logic [1:0][63:0] stage_next;
  logic [1:0]       stage_count_next;
  logic [1:0]       stage_fill;

  assign made_valid[0] = lane_record_valid[0];
  assign made_valid[1] = lane_record_valid[1];
  assign made_valid[2] = credit_overflow && core_ready;
  assign made_record[0] = lane_record_value[0];
  assign made_record[1] = lane_record_value[1];
  assign made_record[2] = make_record(CODE_CREDIT_OVERFLOW, 8'd0, 9'd0, META_I, META_I, cycle_count);
  assign stage_pop = (stage_count != 2'd0) && !log_full;

  always_comb begin
    stage_next = stage_record;
    made_lost = 3'b000;
    if (stage_pop) begin
      stage_next[0] = stage_record[1];
    end
    stage_fill = stage_count - {1'b0, stage_pop};
    for (int n = 0; n < 3; n++) begin
      if (made_valid[n]) begin
        if (stage_fill != 2'd2) begin
          stage_next[stage_fill[0]] = made_record[n];
          stage_fill = stage_fill + 2'd1;
        end else begin
          made_lost[n] = 1'b1;
        end
      end
    end
    stage_count_next = stage_fill;
  end

  assign stage_load = stage_pop || (made_valid != 3'b000) || core_reset;

  hex_clock_gate u_stage_clock_gate (
    .clk         (core_clock),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_record <= stage_next;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      stage_count <= 2'd0;
    end else begin
      stage_count <= stage_count_next;
    end
  end

  assign log_valid = stage_pop;
  assign log_record = stage_record[0];

  // Registered outputs to the generator and the counters

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      snoop_commit <= 1'b0;
      ack_commit <= 1'b0;
      meta_update <= 1'b0;
      event_drs <= 2'b00;
      event_ndr <= 2'b00;
      event_error <= 3'b000;
      event_lost <= 3'b000;
      latency_valid <= 1'b0;
    end else begin
      snoop_commit <= snoop_now;
      ack_commit <= ack_now;
      meta_update <= meta_now;
      event_drs <= lane_drs_event;
      event_ndr <= lane_ndr_event;
      event_error <= made_valid;
      event_lost <= made_lost;
      latency_valid <= latency_now;
    end
  end

  always_ff @(posedge core_clock) begin
    snoop_line <= snoop_now_line;
    snoop_type <= snoop_now_type;
    snoop_bi_id <= snoop_now_bi_id;
    snoop_conflict <= snoop_now_conflict;
    snoop_overflow <= snoop_now_overflow;
    ack_line <= snoop_now_line;
    ack_type <= snoop_now_type;
    ack_bi_id <= snoop_now_bi_id;
    meta_update_line <= meta_now_line;
    meta_update_state <= meta_now_state;
    latency_cycles <= latency_now_cycles;
  end

`ifndef SYNTHESIS
  // Capacities, pairing and data of every committed DRS
  always @(posedge core_clock) begin
    if (!core_reset) begin
      assert (kept_count + intake_valid <= QUEUE_DEPTH)
      else $error("commit queue overflow");
      assert (order_total <= INTAKE_DEPTH + 1)
      else $error("intake buffer overflow");
      assert (!(beat_push && !beat_pop && (beat_count == 2'd2)))
      else $error("data beat buffer overflow");
      assert (!(lane_retire[0] && lane_retire[1] && (lane_tag[0][7] == lane_tag[1][7])))
      else $error("two retires on one tracker macro");
      for (int e = 0; e < 2; e++) begin
        if (lane_commit[e] && lane_effective[e] && (lane_class[e] == CLASS_DRS)) begin
          assert (!lane_mismatch[e])
          else $error("DRS record of lane %0d was reused before its commit", e);
        end
      end
      if (compare_stage_valid) begin
        assert (result_valid[compare_stage_bank])
        else $error("bank %0d returned no compare result", compare_stage_bank);
      end
    end
  end
`endif

endmodule
