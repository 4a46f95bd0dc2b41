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
  output logic [1:0]       snoop_commit,
  output logic [1:0][8:0]  snoop_line,
  output logic [1:0]       snoop_type,
  output logic [1:0][7:0]  snoop_bi_id,
  output logic [1:0]       snoop_conflict,
  output logic [1:0]       snoop_overflow,
  output logic             ack_commit,
  output logic [8:0]       ack_line,
  output logic             ack_type,
  output logic [7:0]       ack_bi_id,
  output logic [1:0]       meta_update,
  output logic [1:0][8:0]  meta_update_line,
  output logic [1:0][1:0]  meta_update_state,
  output logic [1:0]       event_drs,
  output logic [1:0]       event_ndr,
  output logic [2:0]       event_error,
  output logic [2:0]       event_lost,
  output logic             latency_valid,
  output logic [7:0]       latency_cycles,
  output logic             log_valid,
  output logic [63:0]      log_record,
  input  logic             log_full,
  output logic [1:0]       snoop_near_valid,
  output logic [1:0][8:0]  snoop_near_line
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

  function automatic logic kind_matches(input logic [2:0] class_code, input logic [1:0] kind);
    case (class_code)
      CLASS_CMP: return (kind == KIND_WRITE);
      CLASS_DRS: return (kind == KIND_READ);
      CLASS_ACK: return (kind == KIND_CONFLICT);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic tag_retired(input logic [7:0] tag, input logic [1:0] valid, input logic [1:0][7:0] retired);
    return (valid[0] && (retired[0] == tag)) || (valid[1] && (retired[1] == tag));
  endfunction

  function automatic logic line_freed(input logic [8:0] line, input logic [1:0] frees, input logic [1:0][8:0] freed);
    return (frees[0] && (freed[0] == line)) || (frees[1] && (freed[1] == line));
  endfunction

  // Events of this cycle, for the copies of tag and line state

  logic       issue_busy_kind;
  logic       issue_busy_line;
  logic [1:0] retire_frees;

  assign issue_busy_kind = (issue_kind == KIND_READ) || (issue_kind == KIND_WRITE);
  assign issue_busy_line = issue_valid && issue_busy_kind;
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

  // Cycles since each half's last beat, subtracted before any lane picks one
  logic [15:0][7:0] verdict_age;

  for (genvar j = 0; j < 16; j++) begin : g_age
    assign verdict_age[j] = cycle_count[7:0] - verdict_time[j];
  end

  // Lookups go straight to the tracker queues

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign lookup_valid[k] = msg_valid[k] && (msg_kind[k] == 4'd3);
    assign lookup_tag[k] = msg_tag[k];
    assign lookup_first[k] = msg_first[k];
    assign lookup_id[k] = {1'b0, msg_flit_id[k][0], msg_drs_index[k]};
  end

  // Intake: one message a cycle reads the side table, in link order

  logic [1:0][ITEM_BITS-1:0]              arriving_item;
  logic [1:0][ITEM_BITS-1:0]              arriving_order;
  logic [1:0]                             arriving_count;
  logic [INTAKE_DEPTH-1:0][ITEM_BITS-1:0] waiting_item;
  logic [1:0]                             waiting_count;
  logic [INTAKE_DEPTH:0][ITEM_BITS-1:0]   order_item;
  logic [2:0]                             order_total;
  logic                                   intake_valid;
  logic [ITEM_BITS-1:0]                   intake_item;

  for (genvar k = 0; k < 2; k++) begin : g_arriving
    assign arriving_item[k] = {msg_first[k], msg_drs_index[k], msg_half[k], msg_flit_id[k], msg_bi_id[k], msg_snoop_type[k],
                               msg_line[k], message_class(msg_kind[k])};
  end

  assign arriving_order[0] = msg_valid[0] ? arriving_item[0] : arriving_item[1];
  assign arriving_order[1] = arriving_item[1];
  assign arriving_count = {1'b0, msg_valid[0]} + {1'b0, msg_valid[1]};
  assign order_total = {1'b0, waiting_count} + {1'b0, arriving_count};

  // Waiting messages first, then the arrivals
  always_comb begin
    for (int p = 0; p <= INTAKE_DEPTH; p++) begin
      if (p < waiting_count) begin
        order_item[p] = waiting_item[p];
      end else if (p < order_total) begin
        order_item[p] = arriving_order[p - waiting_count];
      end else begin
        order_item[p] = '0;
      end
    end
  end

  // The side table read takes the first message, with no idle case, to keep its address short. Its
  // select has its own register, apart from the waiting count, so that it drives few loads.
  logic [1:0] waiting_next;
  logic       side_from_waiting;
  logic [8:0] side_field;

  assign waiting_next = (order_total == 3'd0) ? 2'd0 : order_total[1:0] - 2'd1;
  assign side_field = side_from_waiting ? waiting_item[0][ITEM_FIELDS +: 9] : arriving_order[0][ITEM_FIELDS +: 9];
  assign side_tag = side_field[7:0];
  assign busy_line = side_field;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      waiting_count <= 2'd0;
      side_from_waiting <= 1'b0;
      intake_valid <= 1'b0;
    end else begin
      waiting_count <= waiting_next;
      side_from_waiting <= (waiting_next != 2'd0);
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
  logic [7:0][1:0] record_state_next;
  logic [7:0][7:0] record_tag;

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

    // A DRS whose tag is not in flight at its lookup has no state read, and
    // its tag may be issued before the DRS commits. The record starts from an
    // idle line and follows that issue, so that the commit never sees the
    // state of the record's previous line.
    logic skip_found;
    logic skip_now;
    logic issued_tag;
    logic follow;

    assign skip_found = (found[0] && !entry_busy[0]) || (!found[0] && found[1] && !entry_busy[1]);
    assign skip_now = skip_found || ((found == 2'b00) && record_found[r] && record_skip[r]);
    assign issued_tag = issue_busy_line && (issue_tag == record_tag[r]);
    assign follow = skip_now && issued_tag;

    // Keep the line state copy current with this cycle's events
    assign state_now = state_read ? state_value : record_state[r];

    // The next state is worked out for a cycle with an issue and for one
    // without, and the issue only selects between them, since it is decided
    // late in the cycle
    logic [1:0] state_quiet;
    logic [1:0] state_issued;

    assign record_state_next[r] = issue_valid ? state_issued : state_quiet;
    assign state_next = record_state_next[r];

    always_comb begin
      state_quiet = state_now;
      if (skip_found) begin
        state_quiet = LINE_IDLE;
      end else if (line_freed(record_line[r], retire_frees, retire_line)) begin
        state_quiet = LINE_IDLE;
      end else if (resolve_valid && (resolve_line == record_line[r]) && (state_now != LINE_IDLE)) begin
        state_quiet = {1'b1, resolve_share};
      end
    end

    always_comb begin
      state_issued = state_quiet;
      if (follow) begin
        state_issued = LINE_BUSY;
      end else if (!line_freed(record_line[r], retire_frees, retire_line) && issue_busy_kind && (issue_line == record_line[r])) begin
        state_issued = LINE_BUSY;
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
        record_tag[r] <= 8'd0;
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
        if (allocate[0]) begin
          record_tag[r] <= lookup_tag[0];
        end else if (allocate[1]) begin
          record_tag[r] <= lookup_tag[1];
        end
        if (follow) begin
          record_line[r] <= issue_line;
        end else if (found[0]) begin
          record_line[r] <= entry_busy[0] ? entry_data[0][8:0] : 9'd0;
        end else if (found[1]) begin
          record_line[r] <= entry_busy[1] ? entry_data[1][8:0] : 9'd0;
        end
        if (found[0]) begin
          record_expected[r] <= entry_busy[0] ? entry_data[0][12:11] : 2'd0;
          record_checked[r] <= entry_busy[0] && entry_data[0][13];
        end else if (found[1]) begin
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

  // Judge the buffered and the arriving beat in parallel
  logic [1:0][2:0] candidate_id;
  logic [1:0][3:0] candidate_flit;
  logic [1:0]      candidate_part;
  logic [1:0]      candidate_belongs;
  logic [1:0]      candidate_skip;
  logic [1:0]      candidate_known;
  logic [1:0][8:0] candidate_line;

  assign candidate_id[0] = beat_id[beat_read];
  assign candidate_flit[0] = beat_flit[beat_read];
  assign candidate_part[0] = beat_part[beat_read];
  assign candidate_id[1] = {data_flit_id[0], data_drs_index};
  assign candidate_flit[1] = data_flit_id;
  assign candidate_part[1] = data_part;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [7:0] id_select;
    logic [7:0] flit_match;
    logic       allocating;
    logic [1:0] bypass;
    logic       found_here;
    logic       skip_here;
    logic [8:0] line_here;

    for (genvar r = 0; r < 8; r++) begin : g_record_match
      assign id_select[r] = (candidate_id[c] == r);
      assign flit_match[r] = record_seen[r] && (record_flit[r] == candidate_flit[c]);
    end

    // A beat that comes with its own header finds an old record of the same copy number
    assign allocating = (lookup_valid[0] && (lookup_id[0][2:0] == candidate_id[c])) ||
                        (lookup_valid[1] && (lookup_id[1][2:0] == candidate_id[c]));

    assign found_here = |(record_found & id_select);
    assign skip_here = |(record_found & record_skip & id_select);

    always_comb begin
      line_here = 9'd0;
      for (int r = 0; r < 8; r++) begin
        line_here = line_here | ({9{id_select[r]}} & record_line[r]);
      end
    end

    // The line comes from the record or straight from the tracker macro
    assign candidate_belongs[c] = ((flit_match & id_select) != 8'd0) && !allocating;
    assign bypass[0] = entry_valid[0] && (entry_id[0][2:0] == candidate_id[c]);
    assign bypass[1] = entry_valid[1] && (entry_id[1][2:0] == candidate_id[c]);
    assign candidate_skip[c] = candidate_belongs[c] && (skip_here || (bypass[0] && !entry_busy[0]) || (bypass[1] && !entry_busy[1]));
    assign candidate_known[c] = candidate_belongs[c] && (found_here || (bypass != 2'b00)) && !candidate_skip[c];

    always_comb begin
      if (bypass[0] && entry_busy[0]) begin
        candidate_line[c] = entry_data[0][8:0];
      end else if (bypass[1] && entry_busy[1]) begin
        candidate_line[c] = entry_data[1][8:0];
      end else begin
        candidate_line[c] = line_here;
      end
    end
  end

  logic         head_from_buffer;
  logic         head_issue;
  logic         head_drop;
  logic [2:0]   head_id;
  logic         head_part;
  logic [8:0]   head_line;
  logic [255:0] head_data;

  assign head_from_buffer = (beat_count != 2'd0);
  assign head_issue = head_from_buffer ? candidate_known[0] : (data_valid && candidate_known[1]);
  assign head_drop = head_from_buffer ? (!candidate_belongs[0] || candidate_skip[0]) : (data_valid && candidate_skip[1]);
  assign head_id = head_from_buffer ? candidate_id[0] : candidate_id[1];
  assign head_part = head_from_buffer ? candidate_part[0] : candidate_part[1];
  assign head_line = head_from_buffer ? candidate_line[0] : candidate_line[1];

  assign beat_pop = head_from_buffer && (head_issue || head_drop);
  assign beat_push = data_valid && (head_from_buffer || !(head_issue || head_drop));

  // Each group of sixteen data bits picks its head beat with its own copy of the beat pointer and
  // count. The copies are kept by their own feedback, so synthesis cannot merge them, and each one
  // drives only the multiplexers of its group.
  localparam int DATA_GROUPS = 16;

  logic [DATA_GROUPS-1:0]      group_read;
  logic [DATA_GROUPS-1:0][1:0] group_count;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data_group
    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        group_read[g] <= 1'b0;
        group_count[g] <= 2'd0;
      end else begin
        if (beat_pop) begin
          group_read[g] <= !group_read[g];
        end
        group_count[g] <= group_count[g] + {1'b0, beat_push} - {1'b0, beat_pop};
      end
    end

    assign head_data[16 * g +: 16] = (group_count[g] != 2'd0) ? beat_data[group_read[g]][16 * g +: 16] : data_beat[16 * g +: 16];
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

  // The received half-line goes to the banks a cycle after the read, when the macro data is out
  logic         request_clock;
  logic [255:0] request_data;

  hex_clock_gate u_request_clock_gate (
    .clk         (core_clock),
    .enable      (head_issue || core_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_data <= head_data;
  end

  assign check_valid[0] = head_issue && !head_line[0];
  assign check_valid[1] = head_issue && head_line[0];
  assign check_part = head_part;
  assign check_row = head_line[8:1];
  assign check_data = request_data;
  assign state_line = request_line;

  // Commit queue in link order. The slots form a ring and are updated in place, so a commit moves
  // only the head and the decision drives few loads.

  logic [4:0]                            queue_count;
  logic [QUEUE_DEPTH-1:0]                head_slot;
  logic [QUEUE_DEPTH-1:0]                second_slot;
  logic [QUEUE_DEPTH-1:0]                near_slot;
  logic [QUEUE_DEPTH-1:0]                decide_slot_low;
  logic [QUEUE_DEPTH-1:0]                tail_slot;
  logic [QUEUE_DEPTH-1:0][ITEM_BITS-1:0] slot_item;
  logic [QUEUE_DEPTH-1:0]                slot_busy;
  logic [QUEUE_DEPTH-1:0][1:0]           slot_kind;
  logic [QUEUE_DEPTH-1:0][8:0]           slot_tag_line;
  logic [QUEUE_DEPTH-1:0]                slot_line_busy;
  logic [QUEUE_DEPTH-1:0]                slot_decided;
  logic [QUEUE_DEPTH-1:0]                slot_accept;
  logic [QUEUE_DEPTH-1:0]                slot_data_done;
  logic [QUEUE_DEPTH-1:0]                slot_mismatch;
  logic [QUEUE_DEPTH-1:0][8:0]           slot_record_line;
  logic [QUEUE_DEPTH-1:0]                slot_ready;
  logic [QUEUE_DEPTH-1:0]                slot_effective;
  logic [QUEUE_DEPTH-1:0]                slot_retires;
  logic [QUEUE_DEPTH-1:0]                slot_frees;
  logic [QUEUE_DEPTH-1:0]                slot_timed;
  logic [QUEUE_DEPTH-1:0]                slot_pair;

  // Position QUEUE_DEPTH is the intake register, which takes its state from the tracker reads
  logic [QUEUE_DEPTH:0][ITEM_BITS-1:0] all_item;
  logic [QUEUE_DEPTH:0]                base_busy;
  logic [QUEUE_DEPTH:0][1:0]           base_kind;
  logic [QUEUE_DEPTH:0][8:0]           base_tag_line;
  logic [QUEUE_DEPTH:0]                base_line_busy;
  logic [QUEUE_DEPTH:0]                base_decided;
  logic [QUEUE_DEPTH:0]                base_accept;
  logic [QUEUE_DEPTH:0]                base_data_done;
  logic [QUEUE_DEPTH:0]                base_mismatch;
  logic [QUEUE_DEPTH:0][8:0]           base_record_line;
  logic [QUEUE_DEPTH:0]                now_busy;
  logic [QUEUE_DEPTH:0][1:0]           now_kind;
  logic [QUEUE_DEPTH:0][8:0]           now_tag_line;
  logic [QUEUE_DEPTH:0]                now_line_busy;
  logic [QUEUE_DEPTH:0]                now_decided;
  logic [QUEUE_DEPTH:0]                now_accept;
  logic [QUEUE_DEPTH:0]                now_data_done;
  logic [QUEUE_DEPTH:0]                now_mismatch;
  logic [QUEUE_DEPTH:0][8:0]           now_record_line;
  logic [QUEUE_DEPTH:0]                now_ready;
  logic [QUEUE_DEPTH:0]                now_effective;
  logic [QUEUE_DEPTH:0]                now_issued;
  logic [QUEUE_DEPTH:0]                now_retires;
  logic [QUEUE_DEPTH:0]                now_frees;
  logic [QUEUE_DEPTH:0]                now_timed;
  logic [QUEUE_DEPTH:0]                now_ack;
  logic [QUEUE_DEPTH:0][1:0]           retires_if;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_slot_base
    assign all_item[k] = slot_item[k];
    assign base_busy[k] = slot_busy[k];
    assign base_kind[k] = slot_kind[k];
    assign base_tag_line[k] = slot_tag_line[k];
    assign base_line_busy[k] = slot_line_busy[k];
    assign base_decided[k] = slot_decided[k];
    assign base_accept[k] = slot_accept[k];
    assign base_data_done[k] = slot_data_done[k];
    assign base_mismatch[k] = slot_mismatch[k];
    assign base_record_line[k] = slot_record_line[k];
  end

  logic [3:0] intake_verdict;
  logic [2:0] intake_record;

  assign intake_verdict = {intake_item[ITEM_FLIT +: 3], intake_item[ITEM_HALF]};
  assign intake_record = {intake_item[ITEM_FLIT], intake_item[ITEM_DRS +: 2]};
  assign all_item[QUEUE_DEPTH] = intake_item;
  assign base_busy[QUEUE_DEPTH] = side_busy;
  assign base_kind[QUEUE_DEPTH] = side_kind;
  assign base_tag_line[QUEUE_DEPTH] = side_line;
  assign base_line_busy[QUEUE_DEPTH] = busy_value;
  assign base_decided[QUEUE_DEPTH] = verdict_known[intake_verdict] && (verdict_epoch[intake_verdict] == intake_item[ITEM_FLIT + 3]);
  assign base_accept[QUEUE_DEPTH] = verdict_pass[intake_verdict];
  assign base_data_done[QUEUE_DEPTH] = 1'b0;
  assign base_mismatch[QUEUE_DEPTH] = !(record_seen[intake_record] && (record_flit[intake_record] == intake_item[ITEM_FLIT +: 4]));
  assign base_record_line[QUEUE_DEPTH] = record_line[intake_record];

  // Bring every slot and the intake up to the end of this cycle
  for (genvar i = 0; i <= QUEUE_DEPTH; i++) begin : g_copy
    logic [2:0] class_code;
    logic [7:0] tag;
    logic [8:0] line;
    logic [4:0] awaited;
    logic [2:0] record_index;
    logic       is_drs;
    logic [1:0] allocate;
    logic [1:0] found;
    logic       retired;
    logic       base_matches;
    logic       issue_matches;

    assign class_code = all_item[i][ITEM_CLASS +: 3];
    assign tag = all_item[i][ITEM_FIELDS +: 8];
    assign line = all_item[i][ITEM_FIELDS +: 9];
    assign awaited = {all_item[i][ITEM_FLIT +: 4], all_item[i][ITEM_HALF]};
    assign record_index = {all_item[i][ITEM_FLIT], all_item[i][ITEM_DRS +: 2]};
    assign is_drs = (class_code == CLASS_DRS);
    assign allocate[0] = lookup_valid[0] && (lookup_id[0][2:0] == record_index);
    assign allocate[1] = lookup_valid[1] && (lookup_id[1][2:0] == record_index);
    assign found[0] = entry_valid[0] && (entry_id[0][2:0] == record_index);
    assign found[1] = entry_valid[1] && (entry_id[1][2:0] == record_index);

    // An issue of the tag replaces its state, and decides the flags last
    assign now_issued[i] = issue_valid && (issue_tag == tag);
    assign retired = tag_retired(tag, retire_valid, retire_tag);
    assign base_matches = kind_matches(class_code, base_kind[i]);
    assign issue_matches = kind_matches(class_code, issue_kind);

    // Whether the item retires, for an issue of its tag in this cycle and for
    // none: the late issue selects between them (see g_pair)
    assign retires_if[i][0] = now_effective[i] && base_busy[i] && !retired && base_matches;
    assign retires_if[i][1] = now_effective[i] && issue_matches;
    assign now_retires[i] = now_issued[i] ? retires_if[i][1] : retires_if[i][0];
    assign now_frees[i] = now_retires[i] && ((class_code == CLASS_CMP) || is_drs);
    assign now_timed[i] = now_retires[i] && all_item[i][ITEM_FIRST];

    always_comb begin
      now_busy[i] = now_issued[i] || (base_busy[i] && !retired);
      now_kind[i] = now_issued[i] ? issue_kind : base_kind[i];
      now_tag_line[i] = now_issued[i] ? issue_line : base_tag_line[i];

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
      if (is_drs && !base_mismatch[i]) begin
        if ((compare_last && (compare_stage_id == record_index)) || (record_parts[record_index] == 2'b11)) begin
          now_data_done[i] = 1'b1;
        end
      end

      // Follow the DRS record through a new header and a tracker entry
      now_mismatch[i] = base_mismatch[i];
      if (allocate != 2'b00) begin
        now_mismatch[i] = ((allocate[0] ? msg_flit_id[0] : msg_flit_id[1]) != awaited[4:1]);
      end

      now_record_line[i] = base_record_line[i];
      if (found[0]) begin
        now_record_line[i] = entry_busy[0] ? entry_data[0][8:0] : 9'd0;
      end else if (found[1]) begin
        now_record_line[i] = entry_busy[1] ? entry_data[1][8:0] : 9'd0;
      end

      now_ready[i] = now_decided[i] && (!now_accept[i] || !is_drs || now_data_done[i] || now_mismatch[i]);
      now_effective[i] = now_decided[i] && now_accept[i];
      now_ack[i] = now_effective[i] && (class_code == CLASS_ACK);
    end
  end

  // Next slot contents
  logic [QUEUE_DEPTH-1:0]                slot_write;
  logic [QUEUE_DEPTH-1:0][ITEM_BITS-1:0] next_item;
  logic [QUEUE_DEPTH-1:0][8:0]           next_tag_line;
  logic [QUEUE_DEPTH-1:0]                next_frees;
  logic [QUEUE_DEPTH-1:0][8:0]           next_record_line;
  logic [QUEUE_DEPTH-1:0]                next_effective;
  logic [QUEUE_DEPTH-1:0]                next_retires;
  logic [QUEUE_DEPTH-1:0]                next_timed;
  logic [QUEUE_DEPTH-1:0]                next_pair;

  assign slot_write = intake_valid ? tail_slot : '0;

  // Slots written since reset. The flags of a slot that has never held an item are kept low, so
  // that its unknown contents cannot reach the commit decision, in simulation or on the netlist.
  logic [QUEUE_DEPTH-1:0] slot_filled;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      slot_filled <= '0;
    end else begin
      slot_filled <= slot_filled | slot_write;
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_next
    assign next_item[k] = slot_write[k] ? intake_item : slot_item[k];
    assign next_tag_line[k] = slot_write[k] ? now_tag_line[QUEUE_DEPTH] : now_tag_line[k];
    assign next_frees[k] = slot_write[k] ? now_frees[QUEUE_DEPTH] : (slot_filled[k] && now_frees[k]);
    assign next_record_line[k] = slot_write[k] ? now_record_line[QUEUE_DEPTH] : now_record_line[k];
    assign next_effective[k] = slot_write[k] ? now_effective[QUEUE_DEPTH] : (slot_filled[k] && now_effective[k]);
    assign next_retires[k] = slot_write[k] ? now_retires[QUEUE_DEPTH] : (slot_filled[k] && now_retires[k]);
    assign next_timed[k] = slot_write[k] ? now_timed[QUEUE_DEPTH] : (slot_filled[k] && now_timed[k]);
  end

  // Lane 1 goes with lane 0 only when the two cannot interact. This is decided a cycle ahead, for
  // each slot and the slot before it, from the slots' own state: a slot written in this cycle gets
  // no pair, and its flag is worked out in the next cycle. The tracker's side table read of the
  // item being written would otherwise run into the decision, and in run route_15 that path missed
  // setup at SS by 104.6 ps after repair (u_tracker.side_low[1] to slot_pair[13]). The decision is
  // worked out for each of the four cases of this cycle's issue hitting the tag of the slot before
  // and of the slot itself, and the two issue flags select among them last, since the issue
  // arrives late.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_pair
    localparam int P = (k + QUEUE_DEPTH - 1) % QUEUE_DEPTH;
    logic [2:0]      class_before;
    logic [2:0]      class_here;
    logic [7:0]      tag_before;
    logic [7:0]      tag_here;
    logic            tagged_before;
    logic            tagged_here;
    logic            effective_before;
    logic            effective_here;
    logic [1:0]      retires_before;
    logic [1:0]      retires_here;
    logic [1:0]      timed_before;
    logic [1:0]      timed_here;
    logic [1:0][1:0] pair_if;

    assign class_before = slot_item[P][ITEM_CLASS +: 3];
    assign class_here = slot_item[k][ITEM_CLASS +: 3];
    assign tag_before = slot_item[P][ITEM_FIELDS +: 8];
    assign tag_here = slot_item[k][ITEM_FIELDS +: 8];
    assign tagged_before = (class_before == CLASS_CMP) || (class_before == CLASS_DRS) || (class_before == CLASS_ACK);
    assign tagged_here = (class_here == CLASS_CMP) || (class_here == CLASS_DRS) || (class_here == CLASS_ACK);
    assign effective_before = slot_filled[P] && now_effective[P];
    assign effective_here = slot_filled[k] && now_effective[k];
    assign retires_before = {2{slot_filled[P]}} & retires_if[P];
    assign retires_here = {2{slot_filled[k]}} & retires_if[k];
    assign timed_before = {2{slot_item[P][ITEM_FIRST]}} & retires_before;
    assign timed_here = {2{slot_item[k][ITEM_FIRST]}} & retires_here;

    for (genvar hp = 0; hp < 2; hp++) begin : g_before
      for (genvar hk = 0; hk < 2; hk++) begin : g_here
        assign pair_if[hp][hk] = !(retires_before[hp] && retires_here[hk] && (tag_before[7] == tag_here[7])) &&
                                 !(timed_before[hp] && timed_here[hk]) &&
                                 !(effective_before && effective_here && tagged_before && tagged_here && (tag_before == tag_here)) &&
                                 !(effective_before && effective_here && (class_before == CLASS_ACK) && (class_here == CLASS_DRS) &&
                                   ((hp != 0) ? (issue_line == now_record_line[k]) : (base_tag_line[P] == now_record_line[k])));
      end
    end

    // Two BIConflictAcks never go together, so that a cycle has at most one resolve and one answer of
    // a held snoop
    assign next_pair[k] = !slot_write[k] && !slot_write[P] && pair_if[now_issued[P]][now_issued[k]] &&
                          !(slot_filled[P] && now_ack[P] && slot_filled[k] && now_ack[k]);
  end

  always_ff @(posedge core_clock) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      slot_item[k] <= next_item[k];
      slot_busy[k] <= slot_write[k] ? now_busy[QUEUE_DEPTH] : now_busy[k];
      slot_kind[k] <= slot_write[k] ? now_kind[QUEUE_DEPTH] : now_kind[k];
      slot_tag_line[k] <= next_tag_line[k];
      slot_line_busy[k] <= slot_write[k] ? now_line_busy[QUEUE_DEPTH] : now_line_busy[k];
      slot_decided[k] <= slot_write[k] ? now_decided[QUEUE_DEPTH] : now_decided[k];
      slot_accept[k] <= slot_write[k] ? now_accept[QUEUE_DEPTH] : now_accept[k];
      slot_data_done[k] <= slot_write[k] ? now_data_done[QUEUE_DEPTH] : now_data_done[k];
      slot_mismatch[k] <= slot_write[k] ? now_mismatch[QUEUE_DEPTH] : now_mismatch[k];
      slot_record_line[k] <= next_record_line[k];
      slot_ready[k] <= slot_write[k] ? now_ready[QUEUE_DEPTH] : (slot_filled[k] && now_ready[k]);
      slot_effective[k] <= next_effective[k];
      slot_retires[k] <= next_retires[k];
      slot_frees[k] <= next_frees[k];
      slot_timed[k] <= next_timed[k];
      slot_pair[k] <= next_pair[k];
    end
  end

  // Head of the queue: lanes 0 and 1

  localparam int VIEW_BITS = 14;
  localparam int FLAG_BITS = 6;

  logic [QUEUE_DEPTH-1:0][VIEW_BITS-1:0] slot_view;
  logic [QUEUE_DEPTH-1:0][FLAG_BITS-1:0] slot_flags;
  logic [1:0][QUEUE_DEPTH-1:0]           lane_slot;
  logic [1:0][QUEUE_DEPTH-1:0]           lane_decide_slot;
  logic [1:0][VIEW_BITS-1:0]             lane_view;
  logic [1:0][FLAG_BITS-1:0]             lane_flags;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_view
    assign slot_view[k] = {slot_mismatch[k], slot_line_busy[k], slot_tag_line[k], slot_kind[k], slot_busy[k]};
    assign slot_flags[k] = {slot_frees[k], slot_pair[k], slot_timed[k], slot_retires[k], slot_effective[k], slot_ready[k]};
  end

  assign lane_slot[0] = head_slot;
  assign lane_slot[1] = second_slot;
  assign lane_decide_slot[0] = ~decide_slot_low;
  assign lane_decide_slot[1] = ~{decide_slot_low[QUEUE_DEPTH-2:0], decide_slot_low[QUEUE_DEPTH-1]};

  for (genvar e = 0; e < 2; e++) begin : g_lane_view
    for (genvar b = 0; b < VIEW_BITS; b++) begin : g_bit
      logic [QUEUE_DEPTH-1:0] column;

      for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_column
        assign column[k] = slot_view[k][b];
      end

      assign lane_view[e][b] = |(column & lane_slot[e]);
    end

    for (genvar f = 0; f < FLAG_BITS; f++) begin : g_flag
      logic [QUEUE_DEPTH-1:0] column;

      for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_column
        assign column[k] = slot_flags[k][f];
      end

      assign lane_flags[e][f] = |(column & lane_decide_slot[e]);
    end
  end

  logic [1:0][ITEM_BITS-1:0] lane_item;
  logic [1:0]      lane_present;
  logic [1:0][2:0] lane_class;
  logic [1:0][7:0] lane_tag;
  logic [1:0][1:0] lane_meta;
  logic [1:0][8:0] lane_line;
  logic [1:0]      lane_type;
  logic [1:0][7:0] lane_bi_id;
  logic [1:0][2:0] lane_record;
  logic [1:0]      lane_busy;
  logic [1:0][1:0] lane_kind;
  logic [1:0][8:0] lane_tag_line;
  logic [1:0]      lane_line_busy;
  logic [1:0]      lane_mismatch;
  logic [1:0]      lane_snoop;
  logic [1:0]      lane_effective;
  logic [1:0]      lane_ready;
  logic [1:0]      lane_retires;
  logic [1:0]      lane_timed;
  logic [1:0]      lane_commit;
  logic [1:0]      lane_resolved;
  logic [1:0][1:0] lane_expected;
  logic [1:0]      lane_checked;
  logic [1:0]      lane_equal;
  logic [1:0][7:0] lane_age;
  logic [1:0]      lane_retire;
  logic [1:0]      lane_free;
  logic            second_pair;

  assign lane_present[0] = (queue_count != 5'd0);
  assign lane_present[1] = (queue_count > 5'd1);

  for (genvar e = 0; e < 2; e++) begin : g_lane
    logic [1:0] state;

    assign lane_busy[e] = lane_view[e][0];
    assign lane_kind[e] = lane_view[e][1 +: 2];
    assign lane_tag_line[e] = lane_view[e][3 +: 9];
    assign lane_line_busy[e] = lane_view[e][12];
    assign lane_mismatch[e] = lane_view[e][13];

    assign lane_class[e] = lane_item[e][ITEM_CLASS +: 3];
    assign lane_tag[e] = lane_item[e][ITEM_FIELDS +: 8];
    assign lane_meta[e] = lane_item[e][ITEM_FIELDS + 8 +: 2];
    assign lane_line[e] = lane_item[e][ITEM_FIELDS +: 9];
    assign lane_type[e] = lane_item[e][ITEM_FIELDS + 9];
    assign lane_bi_id[e] = lane_item[e][ITEM_FIELDS + 10 +: 8];
    assign lane_record[e] = {lane_item[e][ITEM_FLIT], lane_item[e][ITEM_DRS +: 2]};
    assign lane_age[e] = verdict_age[{lane_item[e][ITEM_FLIT +: 3], lane_item[e][ITEM_HALF]}];

    assign state = record_state[lane_record[e]];
    assign lane_resolved[e] = (lane_class[e] == CLASS_DRS) && state[1];
    assign lane_expected[e] = lane_resolved[e] ? (state[0] ? META_S : META_I) : record_expected[lane_record[e]];
    assign lane_checked[e] = record_checked[lane_record[e]];
    assign lane_equal[e] = record_equal[lane_record[e]] && !lane_mismatch[e];

    // Discard responses at once while the core is not ready. A BISnp is no response, so it
    // takes effect then too, and its answer waits for the credits.
    assign lane_snoop[e] = (lane_class[e] == CLASS_SNOOP);
    assign lane_ready[e] = lane_present[e] && ((!core_ready && !lane_snoop[e]) || lane_flags[e][0]);
    assign lane_effective[e] = lane_present[e] && (core_ready || lane_snoop[e]) && lane_flags[e][1];
    assign lane_retires[e] = lane_present[e] && core_ready && lane_flags[e][2];
    assign lane_timed[e] = lane_present[e] && core_ready && lane_flags[e][3];
  end

  assign lane_commit[0] = lane_ready[0];
  assign second_pair = lane_flags[1][4];
  assign lane_commit[1] = lane_ready[0] && lane_ready[1] && (!core_ready || second_pair);

  // Retires of each lane
  for (genvar e = 0; e < 2; e++) begin : g_lane_retire
    assign lane_retire[e] = lane_commit[e] && lane_retires[e];
    assign lane_free[e] = lane_commit[e] && lane_present[e] && core_ready && lane_flags[e][5];
  end

  // Snoop table

  logic [3:0]      held_type;
  logic [3:0][7:0] held_bi_id;
  logic [3:0]      held_done;

  // Effects of each committing lane. Their values are found before the commit decision, which only
  // enables them. A BISnp may commit beside another BISnp, a BIConflictAck or a resolved DRS, so
  // lane 1 works against the snoop table and line state as lane 0 leaves them.

  // Snoop table as lane 1 sees it
  logic [1:0][3:0]      table_valid;
  logic [1:0][3:0]      table_done;
  logic [1:0][3:0]      table_free;
  logic [1:0][3:0]      table_snoop_match;
  logic [1:0][3:0]      table_ack_match;
  logic [1:0][3:0]      lane_allocate;
  logic [1:0][3:0]      lane_ack_entry;

  // Outcome of each lane
  logic [1:0]       lane_snoop_now;
  logic [1:0]       lane_overflow;
  logic [1:0]       lane_conflict;
  logic [1:0]       lane_snoop_done;
  logic [1:0]       lane_ack_now;
  logic [1:0]       lane_ack_done;
  logic [1:0]       lane_ack_type;
  logic [1:0][7:0]  lane_ack_bi_id;
  logic [1:0]       lane_meta_now;
  logic [1:0][8:0]  lane_meta_line;
  logic [1:0][1:0]  lane_meta_state;
  logic [1:0]       lane_drs_meta;
  logic [1:0]       lane_line_busy_now;

  assign table_valid[0] = held_valid;
  assign table_done[0] = held_done;

  // Lane 0 may free the line that lane 1 looks at
  assign lane_line_busy_now[0] = lane_line_busy[0];
  assign lane_line_busy_now[1] = lane_line_busy[1] && !(lane_free[0] && (lane_tag_line[0] == lane_line[1]));

  for (genvar e = 0; e < 2; e++) begin : g_effect
    logic [3:0] snoop_match;
    logic [3:0] ack_match;
    logic       ack_case;
    logic       effect_commit;

    assign effect_commit = lane_commit[e] && lane_effective[e];

    // Lowest free entry
    always_comb begin
      table_free[e] = 4'd0;
      for (int s = 3; s >= 0; s--) begin
        if (!table_valid[e][s]) begin
          table_free[e] = 4'd1 << s;
        end
      end
    end

    // BISnp against the table and the line state
    assign snoop_match = table_snoop_match[e];
    assign ack_match = table_ack_match[e];

    assign lane_snoop_now[e] = effect_commit && (lane_class[e] == CLASS_SNOOP);
    assign lane_overflow[e] = (snoop_match != 4'd0) || (table_valid[e] == 4'b1111);
    assign lane_conflict[e] = lane_snoop_now[e] && !lane_overflow[e] && lane_line_busy_now[e];
    assign lane_allocate[e] = lane_conflict[e] ? table_free[e] : 4'd0;

    // The lowest entry answers a BIConflictAck
    assign lane_ack_entry[e] = ack_match & ~(ack_match << 1) & ~(ack_match << 2) & ~(ack_match << 3);
    assign ack_case = lane_busy[e] && (lane_kind[e] == KIND_CONFLICT) && (ack_match != 4'd0);
    assign lane_ack_now[e] = effect_commit && (lane_class[e] == CLASS_ACK) && ack_case;
    assign lane_ack_done[e] = (lane_ack_entry[e] & table_done[e]) != 4'd0;

    always_comb begin
      lane_ack_type[e] = 1'b0;
      lane_ack_bi_id[e] = 8'd0;
      for (int h = 0; h < 4; h++) begin
        lane_ack_type[e] = lane_ack_type[e] | (lane_ack_entry[e][h] & held_type[h]);
        lane_ack_bi_id[e] = lane_ack_bi_id[e] | ({8{lane_ack_entry[e][h]}} & held_bi_id[h]);
      end
    end

    // Resolved read completion
    assign lane_drs_meta[e] = effect_commit && (lane_class[e] == CLASS_DRS) && lane_busy[e] && (lane_kind[e] == KIND_READ) &&
                              lane_resolved[e];

    assign lane_meta_now[e] = (lane_snoop_now[e] && !lane_overflow[e] && !lane_line_busy_now[e]) ||
                              (lane_ack_now[e] && lane_ack_done[e]) || lane_drs_meta[e];

    always_comb begin
      case (lane_class[e])
        CLASS_SNOOP: begin
          lane_meta_line[e] = lane_line[e];
          lane_meta_state[e] = lane_type[e] ? META_S : META_I;
        end
        CLASS_ACK: begin
          lane_meta_line[e] = lane_tag_line[e];
          lane_meta_state[e] = lane_ack_type[e] ? META_S : META_I;
        end
        default: begin
          lane_meta_line[e] = lane_tag_line[e];
          lane_meta_state[e] = lane_expected[e];
        end
      endcase
    end
  end

  // A held snoop whose request completes in lane 1 of the same cycle
  assign lane_snoop_done[0] = lane_free[1] && (lane_tag_line[1] == lane_line[0]);
  assign lane_snoop_done[1] = 1'b0;

  // Lane 0's allocation, answer and frees, as lane 1 sees them
  // Compare every line before lane 0's outcome is known, and let that outcome select last
  logic same_snoop_line;
  logic same_ack_line;

  assign same_snoop_line = (lane_line[0] == lane_line[1]);
  assign same_ack_line = (lane_line[0] == lane_tag_line[1]);

  for (genvar h = 0; h < 4; h++) begin : g_table_next
    logic answered;
    logic held_snoop;
    logic held_ack;
    logic freed;

    assign answered = lane_ack_now[0] && lane_ack_entry[0][h];
    assign held_snoop = held_valid[h] && (held_line[h] == lane_line[1]);
    assign held_ack = held_valid[h] && (held_line[h] == lane_tag_line[1]);
    assign freed = lane_free[0] && (lane_tag_line[0] == held_line[h]);

    assign table_snoop_match[0][h] = held_valid[h] && (held_line[h] == lane_line[0]);
    assign table_ack_match[0][h] = held_valid[h] && (held_line[h] == lane_tag_line[0]);
    assign table_snoop_match[1][h] = lane_allocate[0][h] ? same_snoop_line : (held_snoop && !answered);
    assign table_ack_match[1][h] = lane_allocate[0][h] ? same_ack_line : (held_ack && !answered);
    assign table_valid[1][h] = lane_allocate[0][h] || (held_valid[h] && !answered);
    assign table_done[1][h] = lane_allocate[0][h] ? lane_snoop_done[0] : (held_done[h] || freed);
  end

  // At most one BIConflictAck commits in a cycle, and it resolves when its request is still in flight
  logic       ack_lane;
  logic       ack_now;
  logic       resolve_now;
  logic [8:0] resolve_now_line;
  logic       resolve_now_share;

  assign ack_lane = !lane_ack_now[0];
  assign ack_now = lane_ack_now[ack_lane];
  assign resolve_now = ack_now && !lane_ack_done[ack_lane];
  assign resolve_now_line = lane_tag_line[ack_lane];
  assign resolve_now_share = lane_ack_type[ack_lane];

  // Latency of the timed lane, of which there is at most one
  logic       timed_lane;
  logic       latency_now;
  logic [7:0] latency_now_cycles;

  assign timed_lane = !lane_timed[0];
  assign latency_now = (lane_commit[0] && lane_timed[0]) || (lane_commit[1] && lane_timed[1]);
  assign latency_now_cycles = lane_age[timed_lane];

  // Error records and events of each lane

  logic [1:0]       lane_record_valid;
  logic [1:0][63:0] lane_record_value;
  logic [1:0]       lane_drs_event;
  logic [1:0]       lane_ndr_event;

  for (genvar e = 0; e < 2; e++) begin : g_lane_record
    logic record_case;

    always_comb begin
      record_case = 1'b0;
      lane_record_value[e] = make_record(CODE_BAD_HEADER, 8'd0, 9'd0, META_I, META_I, cycle_count);
      case (lane_class[e])
        CLASS_CMP, CLASS_ACK: begin
          if (!lane_busy[e]) begin
            record_case = 1'b1;
            lane_record_value[e] = make_record(CODE_NOT_IN_FLIGHT, lane_tag[e], 9'd0, META_I, META_I, cycle_count);
          end else if (lane_kind[e] != ((lane_class[e] == CLASS_CMP) ? KIND_WRITE : KIND_CONFLICT)) begin
            record_case = 1'b1;
            lane_record_value[e] = make_record(CODE_WRONG_RESPONSE, lane_tag[e], lane_tag_line[e], META_I, META_I, cycle_count);
          end
        end

        CLASS_DRS: begin
          if (!lane_busy[e]) begin
            record_case = 1'b1;
            lane_record_value[e] = make_record(CODE_NOT_IN_FLIGHT, lane_tag[e], 9'd0, META_I, lane_meta[e], cycle_count);
          end else if (lane_kind[e] != KIND_READ) begin
            record_case = 1'b1;
            lane_record_value[e] = make_record(CODE_WRONG_RESPONSE, lane_tag[e], lane_tag_line[e], META_I, lane_meta[e], cycle_count);
          end else if (lane_checked[e] && !lane_equal[e]) begin
            record_case = 1'b1;
            lane_record_value[e] = make_record(CODE_DATA, lane_tag[e], lane_tag_line[e], lane_expected[e], lane_meta[e], cycle_count);
          end else if (lane_checked[e] && (lane_meta[e] != lane_expected[e])) begin
            record_case = 1'b1;
            lane_record_value[e] = make_record(CODE_META, lane_tag[e], lane_tag_line[e], lane_expected[e], lane_meta[e], cycle_count);
          end
        end

        CLASS_SNOOP: begin
          record_case = lane_overflow[e];
          lane_record_value[e] = make_record(CODE_SNOOP_OVERFLOW, lane_bi_id[e], lane_line[e], META_I, META_I, cycle_count);
        end

        default: begin
          record_case = 1'b1;
        end
      endcase
    end

    assign lane_record_valid[e] = lane_commit[e] && lane_effective[e] && record_case;
    assign lane_drs_event[e] = lane_commit[e] && lane_effective[e] && (lane_class[e] == CLASS_DRS);
    assign lane_ndr_event[e] = lane_commit[e] && lane_effective[e] && ((lane_class[e] == CLASS_CMP) || (lane_class[e] == CLASS_ACK));
  end

  // Retire and resolve to the tracker

  for (genvar e = 0; e < 2; e++) begin : g_retire
    assign retire_valid[e] = lane_retire[e];
    assign retire_tag[e] = lane_tag[e];
    assign retire_free[e] = lane_free[e];
    assign retire_line[e] = lane_tag_line[e];
  end

  assign resolve_valid = resolve_now;
  assign resolve_line = resolve_now_line;
  assign resolve_share = resolve_now_share;

  // Snoop table update, the lowest free entry takes a new snoop

  for (genvar s = 0; s < 4; s++) begin : g_held
    logic allocate;
    logic answered;
    logic freed;

    assign allocate = lane_allocate[0][s] || lane_allocate[1][s];
    assign answered = (lane_ack_now[0] && lane_ack_entry[0][s]) || (lane_ack_now[1] && lane_ack_entry[1][s]);
    assign freed = line_freed(held_line[s], retire_frees, retire_line);

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        held_valid[s] <= 1'b0;
        held_done[s] <= 1'b0;
      end else if (allocate) begin
        held_valid[s] <= 1'b1;
        held_done[s] <= lane_allocate[0][s] ? lane_snoop_done[0] : lane_snoop_done[1];
      end else begin
        if (answered) begin
          held_valid[s] <= 1'b0;
        end
        if (freed) begin
          held_done[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge core_clock) begin
      if (allocate) begin
        held_line[s] <= lane_allocate[0][s] ? lane_line[0] : lane_line[1];
        held_type[s] <= lane_allocate[0][s] ? lane_type[0] : lane_type[1];
        held_bi_id[s] <= lane_allocate[0][s] ? lane_bi_id[0] : lane_bi_id[1];
      end
    end
  end

  // Head and tail pointers. Lane 0, lane 1, the commit flags and the next lanes each read the slots
  // through their own copy of the head. The copies are kept by their own feedback, and the one for
  // the flags is active low, so synthesis cannot merge them and the decision starts from few loads.

  function automatic logic [QUEUE_DEPTH-1:0] rotate_slot(input logic [QUEUE_DEPTH-1:0] slot, input logic [1:0] count);
    case (count)
      2'd1: return {slot[QUEUE_DEPTH-2:0], slot[QUEUE_DEPTH-1]};
      2'd2: return {slot[QUEUE_DEPTH-3:0], slot[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      default: return slot;
    endcase
  endfunction

  logic [1:0] commit_count;
  logic [4:0] kept_count;

  assign commit_count = {1'b0, lane_commit[0]} + {1'b0, lane_commit[1]};
  assign kept_count = queue_count - {3'd0, commit_count};

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      queue_count <= 5'd0;
      head_slot <= QUEUE_DEPTH'(1);
      second_slot <= QUEUE_DEPTH'(2);
      near_slot <= QUEUE_DEPTH'(1);
      decide_slot_low <= ~QUEUE_DEPTH'(1);
      tail_slot <= QUEUE_DEPTH'(1);
    end else begin
      queue_count <= kept_count + {4'd0, intake_valid};
      head_slot <= rotate_slot(head_slot, commit_count);
      second_slot <= rotate_slot(second_slot, commit_count);
      near_slot <= rotate_slot(near_slot, commit_count);
      decide_slot_low <= rotate_slot(decide_slot_low, commit_count);
      if (intake_valid) begin
        tail_slot <= {tail_slot[QUEUE_DEPTH-2:0], tail_slot[QUEUE_DEPTH-1]};
      end
    end
  end

  // Items of the next cycle's commit lanes, taken from the lanes, the two slots behind them and the
  // intake, and the BISnp lines among them for the generator's issue check

  logic [3:2][QUEUE_DEPTH-1:0] ahead_slot;
  logic [3:0][ITEM_BITS-1:0]   ahead_item;

  assign ahead_item[0] = lane_item[0];
  assign ahead_item[1] = lane_item[1];

  for (genvar a = 2; a < 4; a++) begin : g_ahead
    assign ahead_slot[a] = {near_slot[QUEUE_DEPTH-1-a:0], near_slot[QUEUE_DEPTH-1:QUEUE_DEPTH-a]};

    for (genvar b = 0; b < ITEM_BITS; b++) begin : g_bit
      logic [QUEUE_DEPTH-1:0] column;

      for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_column
        assign column[k] = slot_item[k][b];
      end

      assign ahead_item[a][b] = |(column & ahead_slot[a]);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_next_lane
    logic [ITEM_BITS-1:0] next_lane_item;
    logic                 next_lane_present;
    logic                 near_valid;

    always_comb begin
      if (kept_count > e) begin
        next_lane_item = ahead_item[commit_count + e];
        next_lane_present = 1'b1;
      end else begin
        next_lane_item = intake_item;
        next_lane_present = (kept_count == e) && intake_valid;
      end
    end

    assign near_valid = next_lane_present && (next_lane_item[ITEM_CLASS +: 3] == CLASS_SNOOP);

    always_ff @(posedge core_clock) begin
      lane_item[e] <= next_lane_item;
    end

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        snoop_near_valid[e] <= 1'b0;
        snoop_near_line[e] <= 9'd0;
      end else begin
        snoop_near_valid[e] <= near_valid;
        snoop_near_line[e] <= near_valid ? next_lane_item[ITEM_FIELDS +: 9] : 9'd0;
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

  assign made_valid[0] = lane_record_valid[0];
  assign made_valid[1] = lane_record_valid[1];
  assign made_valid[2] = credit_overflow && core_ready;
  assign made_record[0] = lane_record_value[0];
  assign made_record[1] = lane_record_value[1];
  assign made_record[2] = make_record(CODE_CREDIT_OVERFLOW, 8'd0, 9'd0, META_I, META_I, cycle_count);
  assign stage_pop = (stage_count != 2'd0) && !log_full;

  // Records in arrival order, the first and second of this cycle
  logic [63:0] first_record;
  logic [63:0] second_record;
  logic [1:0]  stage_kept;
  logic [1:0]  made_total;
  logic [2:0]  stage_wanted;

  assign stage_kept = stage_count - {1'b0, stage_pop};
  assign first_record = made_valid[0] ? made_record[0] : (made_valid[1] ? made_record[1] : made_record[2]);
  assign second_record = (made_valid[0] && made_valid[1]) ? made_record[1] : made_record[2];
  assign made_total = {1'b0, made_valid[0]} + {1'b0, made_valid[1]} + {1'b0, made_valid[2]};

  // A record is lost when the records ahead of it fill the stage
  assign made_lost[0] = made_valid[0] && (stage_kept == 2'd2);
  assign made_lost[1] = made_valid[1] && ((stage_kept + {1'b0, made_valid[0]}) >= 2'd2);
  assign made_lost[2] = made_valid[2] && (({1'b0, stage_kept} + {2'b0, made_valid[0]} + {2'b0, made_valid[1]}) >= 3'd2);
  assign stage_wanted = {1'b0, stage_kept} + {1'b0, made_total};
  assign stage_count_next = (stage_wanted >= 3'd2) ? 2'd2 : stage_wanted[1:0];

  always_comb begin
    stage_next[0] = (stage_kept != 2'd0) ? (stage_pop ? stage_record[1] : stage_record[0]) : first_record;
    if (stage_kept == 2'd2) begin
      stage_next[1] = stage_record[1];
    end else if (stage_kept == 2'd1) begin
      stage_next[1] = first_record;
    end else begin
      stage_next[1] = second_record;
    end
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
      snoop_commit <= 2'b00;
      ack_commit <= 1'b0;
      meta_update <= 2'b00;
      event_drs <= 2'b00;
      event_ndr <= 2'b00;
      event_error <= 3'b000;
      event_lost <= 3'b000;
      latency_valid <= 1'b0;
    end else begin
      snoop_commit <= lane_snoop_now;
      ack_commit <= ack_now;
      meta_update <= lane_meta_now;
      event_drs <= lane_drs_event;
      event_ndr <= lane_ndr_event;
      event_error <= made_valid;
      event_lost <= made_lost;
      latency_valid <= latency_now;
    end
  end

  always_ff @(posedge core_clock) begin
    snoop_line <= lane_line;
    snoop_type <= lane_type;
    snoop_bi_id <= lane_bi_id;
    snoop_conflict <= lane_conflict;
    snoop_overflow <= lane_snoop_now & lane_overflow;
    ack_line <= lane_tag_line[ack_lane];
    ack_type <= lane_ack_type[ack_lane];
    ack_bi_id <= lane_ack_bi_id[ack_lane];
    meta_update_line <= lane_meta_line;
    meta_update_state <= lane_meta_state;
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
