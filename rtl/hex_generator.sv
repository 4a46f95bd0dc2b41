// Request generator and transmit beats

module hex_generator (
  input  logic              core_clock,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              cfg_enable,
  input  logic              cfg_valid,
  input  logic [31:0]       cfg_seed,
  input  logic [7:0]        cfg_write_share,
  input  logic [22:0]       cfg_window_base,
  input  logic [23:0]       cfg_credit_init,
  input  logic [8:0]        cfg_max_outstanding,
  input  logic [31:0]       cfg_issue_count,
  input  logic [15:0]       cfg_response_wait,
  input  logic              credit_valid,
  input  logic [7:0]        credit_req,
  input  logic [7:0]        credit_rwd,
  input  logic [7:0]        credit_birsp,
  output logic              credit_overflow,
  output logic              issue_valid,
  output logic [7:0]        issue_tag,
  output logic [1:0]        issue_kind,
  output logic [8:0]        issue_line,
  output logic [1:0]        issue_meta,
  output logic              issue_valid_bit,
  output logic [7:0]        issue_write_count,
  input  logic              free_tag_valid,
  input  logic [7:0]        free_tag,
  input  logic [8:0]        tags_in_flight,
  output logic [8:0]        query_line,
  input  logic              query_blocked,
  output logic              write_valid,
  output logic [8:0]        write_line,
  output logic [511:0]      write_data,
  input  logic [1:0]        write_ready,
  output logic [1:0]        meta_request,
  output logic [1:0]        meta_write,
  output logic [1:0][7:0]   meta_row,
  output logic [1:0][31:0]  meta_write_data,
  input  logic [1:0][31:0]  meta_read_data,
  input  logic [1:0]        snoop_near_valid,
  input  logic [1:0][8:0]   snoop_near_line,
  input  logic [1:0]        snoop_commit,
  input  logic [1:0][8:0]   snoop_line,
  input  logic [1:0]        snoop_type,
  input  logic [1:0][7:0]   snoop_bi_id,
  input  logic [1:0]        snoop_conflict,
  input  logic [1:0]        snoop_overflow,
  input  logic              ack_commit,
  input  logic              ack_type,
  input  logic [7:0]        ack_bi_id,
  input  logic [1:0]        meta_update,
  input  logic [1:0][8:0]   meta_update_line,
  input  logic [1:0][1:0]   meta_update_state,
  output logic [255:0]      tx_data,
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic              core_ready,
  output logic              event_read,
  output logic              event_write,
  output logic              event_conflict
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_BIRSP = 4'd3;
  localparam logic [3:0] OPCODE_CONFLICT = 4'd4;

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_CONFLICT = 2'd3;

  localparam logic [1:0] PHASE_CLEAR = 2'd0;
  localparam logic [1:0] PHASE_CONFIG = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;
  localparam logic [1:0] PHASE_READY = 2'd3;

  localparam logic [31:0] LFSR_MASK = 32'h80200003;


  // Each candidate takes 16 draws, so that its fields share no bits with
  // the previous candidate's
  function automatic logic [31:0] lfsr_advance(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 16; i++) begin
      if (value[0])
        value = (value >> 1) ^ LFSR_MASK;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  // Line data from a write's 32-bit seed, one rotated and salted word each
  function automatic logic [511:0] line_data(input logic [31:0] seed);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32 * w +: 32] = ((seed << w) | (seed >> (32 - w))) ^ (32'h9E3779B9 * 32'(w + 1));
    end
    return data;
  endfunction

  function automatic logic [63:0] header_field(
    input logic [3:0]  opcode,
    input logic [7:0]  identity,
    input logic [1:0]  meta,
    input logic        response,
    input logic [31:0] address
  );
    return {address, 17'd0, response, meta, identity, opcode};
  endfunction

  // Clear the shadow valid bits, take the configuration, then wait
  logic [1:0]  phase;
  logic [7:0]  clear_row;
  logic [15:0] wait_count;
  logic        clearing;

  assign clearing = phase == PHASE_CLEAR;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      phase <= PHASE_CLEAR;
      clear_row <= 8'd0;
      wait_count <= 16'd0;
      core_ready <= 1'b0;
    end
    else begin
      case (phase)
        PHASE_CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'd255)
            phase <= PHASE_CONFIG;
        end
        PHASE_CONFIG: begin
          wait_count <= cfg_response_wait;
          if (cfg_valid)
            phase <= PHASE_WAIT;
        end
        PHASE_WAIT: begin
          wait_count <= wait_count - 16'd1;
          if (wait_count == 16'd0) begin
            phase <= PHASE_READY;
            core_ready <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Start on ENABLE while ready: seed, credits and the issue budget
  logic active;
  logic active_last;
  logic start;

  assign active = core_ready && cfg_enable;
  assign start = active && !active_last;

  always_ff @(posedge core_clock) begin
    if (core_reset)
      active_last <= 1'b0;
    else
      active_last <= active;
  end

  logic [31:0] lfsr;
  logic [31:0] remaining;
  logic        unlimited;
  logic        exhausted;
  logic        draw;
  logic        issue_request;

  always_ff @(posedge core_clock) begin
    if (core_reset)
      lfsr <= 32'd1;
    else if (start)
      lfsr <= (cfg_seed == 32'd0) ? 32'd1 : cfg_seed;
    else if (draw)
      lfsr <= lfsr_advance(lfsr);
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      remaining <= 32'd0;
      unlimited <= 1'b0;
      exhausted <= 1'b1;
    end
    else if (start) begin
      remaining <= cfg_issue_count;
      unlimited <= cfg_issue_count == 32'd0;
      exhausted <= 1'b0;
    end
    else if (issue_request) begin
      remaining <= remaining - 32'd1;
      exhausted <= !unlimited && (remaining == 32'd1);
    end
  end

  // Credits per class. A message is made only with a credit of its class
  // and spends it when it is made.
  logic [2:0][7:0] credit;
  logic [2:0][7:0] credit_initial;
  logic [2:0][7:0] credit_returned;
  logic [2:0]      credit_spent;
  logic [2:0]      credit_over;
  logic [2:0][7:0] credit_next;
  logic [2:0]      credit_ready;
  logic            read_credit_ready;
  logic            make_birsp;
  logic            make_conflict;
  logic            make_read;
  logic            make_write;

  assign credit_initial = {cfg_credit_init[23:16], cfg_credit_init[15:8], cfg_credit_init[7:0]};
  assign credit_returned = (credit_valid && core_ready) ? {credit_birsp, credit_rwd, credit_req} : 24'd0;
  assign credit_spent = {make_birsp, make_write, make_read || make_conflict};

  for (genvar k = 0; k < 3; k++) begin : g_credit
    logic [7:0] base;
    logic [7:0] added;
    logic [9:0] total;

    assign base = start ? credit_initial[k] : credit[k];
    assign added = start ? 8'd0 : credit_returned[k];
    assign total = {2'd0, base} + {2'd0, added} - {9'd0, credit_spent[k]};
    assign credit_over[k] = total > 10'd255;
    assign credit_next[k] = total[7:0];

    always_ff @(posedge core_clock) begin
      if (core_reset)
        credit[k] <= 8'd0;
      else if (credit_over[k])
        credit[k] <= 8'd255;
      else
        credit[k] <= total[7:0];
    end

    // A credit is there next cycle, kept as a flag for the issue decision
    always_ff @(posedge core_clock) begin
      if (core_reset)
        credit_ready[k] <= 1'b0;
      else
        credit_ready[k] <= credit_over[k] || (total[7:0] != 8'd0);
    end
  end

  // A MemRd never takes the last Req credit. A device may hold reads, and
  // their credits, until the BIRsp of a snoop on their line, so the credit
  // left over carries the BIConflict that the snoop needs.
  always_ff @(posedge core_clock) begin
    if (core_reset)
      read_credit_ready <= 1'b0;
    else
      read_credit_ready <= credit_over[0] || (credit_next[0][7:1] != 7'd0);
  end

  always_ff @(posedge core_clock) begin
    if (core_reset)
      credit_overflow <= 1'b0;
    else
      credit_overflow <= credit_over != 3'd0;
  end

  // Snoop answers wait here, in commit order, for their credit. Requests
  // are made only while it is empty, so a request never leaves ahead of
  // an earlier BIRsp for its line. Entry 0 is the oldest, so the issue
  // port reads the head from registers.
  logic [3:0]      answer_valid;
  logic [3:0]      answer_conflict;
  logic [3:0]      answer_share;
  logic [3:0][7:0] answer_bi_id;
  logic [3:0][8:0] answer_line;
  logic            answer_waiting;
  logic [1:0]      answer_push_snoop;
  logic            answer_push_ack;
  logic            answer_pop;

  assign answer_waiting = answer_valid[0];
  assign answer_push_snoop = snoop_commit & ~snoop_overflow;
  assign answer_push_ack = ack_commit;
  assign answer_pop = make_birsp || make_conflict;

  // Shift out the head, then append behind the last entry in commit order:
  // lane 0's snoop, the BIConflictAck, then lane 1's snoop. The ACK never
  // shares its lane with a snoop. A full FIFO drops the answer, which a
  // device that keeps to four unanswered snoops never causes.
  always_ff @(posedge core_clock) begin
    logic [3:0]      valid;
    logic [3:0]      conflict;
    logic [3:0]      share;
    logic [3:0][7:0] bi_id;
    logic [3:0][8:0] line;
    logic [2:0]      tail;

    valid = answer_valid;
    conflict = answer_conflict;
    share = answer_share;
    bi_id = answer_bi_id;
    line = answer_line;
    if (answer_pop) begin
      valid = valid >> 1;
      conflict = conflict >> 1;
      share = share >> 1;
      bi_id = bi_id >> 8;
      line = line >> 9;
    end

    tail = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
    if (answer_push_snoop[0] && (tail < 3'd4)) begin
      valid[tail[1:0]] = 1'b1;
      conflict[tail[1:0]] = snoop_conflict[0];
      share[tail[1:0]] = snoop_type[0];
      bi_id[tail[1:0]] = snoop_bi_id[0];
      line[tail[1:0]] = snoop_line[0];
      tail = tail + 3'd1;
    end
    if (answer_push_ack && (tail < 3'd4)) begin
      valid[tail[1:0]] = 1'b1;
      conflict[tail[1:0]] = 1'b0;
      share[tail[1:0]] = ack_type;
      bi_id[tail[1:0]] = ack_bi_id;
      line[tail[1:0]] = 9'd0;
      tail = tail + 3'd1;
    end
    if (answer_push_snoop[1] && (tail < 3'd4)) begin
      valid[tail[1:0]] = 1'b1;
      conflict[tail[1:0]] = snoop_conflict[1];
      share[tail[1:0]] = snoop_type[1];
      bi_id[tail[1:0]] = snoop_bi_id[1];
      line[tail[1:0]] = snoop_line[1];
    end

    if (core_reset)
      answer_valid <= 4'd0;
    else
      answer_valid <= valid;
    answer_conflict <= conflict;
    answer_share <= share;
    answer_bi_id <= bi_id;
    answer_line <= line;
  end

  // Transmit queue of messages in the order they were made. An answer that
  // finds it full waits in the answer FIFO, and no request is made then.
  logic [2:0] queue_count;
  logic       queue_room;

  assign queue_room = queue_count != 3'd4;

  assign make_birsp = answer_waiting && !answer_conflict[0] && credit_ready[2] && queue_room;
  assign make_conflict = answer_waiting && answer_conflict[0] && credit_ready[0] && free_tag_valid && queue_room;

  // Candidate stages. The query stage presents the line to the tracker
  // and reads its meta word; the issue stage decides with both results.
  logic        query_valid;
  logic [8:0]  query_candidate;
  logic        query_write;
  logic [1:0]  query_meta;
  logic [31:0] query_seed;
  logic        issue_stage_valid;
  logic [8:0]  issue_stage_line;
  logic        issue_stage_write;
  logic [1:0]  issue_stage_kind;
  logic [1:0]  issue_stage_meta;
  logic [31:0] issue_stage_seed;
  logic [8:0]  query_select;
  logic        query_answer;

  assign query_line = query_select;

  // Meta port users, in the stated order of priority: the clear after
  // reset, snoop and conflict updates, the meta write of a MemWr, and the
  // issue-time read. The MemWr keeps its bank from the query stage in the
  // cycle it may issue, so that no read depends on the issue decision.
  // No issue-time read is made while an update is arriving, queued or
  // being written, so every read sees all committed updates. That keeps a
  // line blocked from the commit of its update until it is written.
  logic [7:0][8:0] update_queue_line;
  logic [7:0][1:0] update_queue_state;
  logic [2:0]      update_head;
  logic [3:0]      update_count;
  logic            engine_writing;
  logic [8:0]      engine_line;
  logic [1:0]      engine_state;
  logic            engine_start;
  logic [8:0]      head_line;
  logic [1:0]      engine_read_bank;
  logic [1:0]      engine_write_bank;
  logic [1:0]      engine_bank;
  logic [1:0]      write_bank;
  logic [1:0]      query_read;
  logic            query_read_done;
  logic            update_quiet;

  assign head_line = update_queue_line[update_head];
  assign engine_start = !clearing && !engine_writing && (update_count != 4'd0);
  assign update_quiet = (meta_update == 2'b00) && !engine_writing && (update_count == 4'd0);

  for (genvar b = 0; b < 2; b++) begin : g_meta_port
    logic [31:0] read_word;
    logic        write_reserved;

    assign read_word = meta_read_data[b];
    assign engine_read_bank[b] = engine_start && (head_line[0] == b);
    assign engine_write_bank[b] = engine_writing && (engine_line[0] == b);
    assign engine_bank[b] = engine_read_bank[b] || engine_write_bank[b];
    assign write_reserved = issue_stage_valid && issue_stage_write && (issue_stage_line[0] == b);
    assign write_bank[b] = issue_request && issue_stage_write && (issue_stage_line[0] == b);
    assign query_read[b] = query_valid && (query_candidate[0] == b) && !clearing && update_quiet && !write_reserved;

    assign meta_request[b] = clearing || engine_bank[b] || write_bank[b] || query_read[b];
    assign meta_write[b] = clearing || engine_write_bank[b] || write_bank[b];

    always_comb begin
      if (clearing)
        meta_row[b] = clear_row;
      else if (engine_write_bank[b])
        meta_row[b] = engine_line[8:1];
      else if (engine_read_bank[b])
        meta_row[b] = head_line[8:1];
      else if (write_reserved)
        meta_row[b] = issue_stage_line[8:1];
      else
        meta_row[b] = query_candidate[8:1];
    end

    always_comb begin
      if (clearing)
        meta_write_data[b] = 32'd0;
      else if (engine_write_bank[b])
        meta_write_data[b] = {read_word[31:2], engine_state};
      else
        meta_write_data[b] = {21'd0, read_word[10:3] + 8'd1, 1'b1, issue_stage_meta};
    end
  end

  assign query_read_done = query_read != 2'd0;

  // Meta updates from the checker, two a cycle at most in commit order, written by read-modify-write
  // that keeps the valid bit and the write count
  logic [3:0] update_kept;
  logic [2:0] update_tail;
  logic [1:0] update_push;
  logic [3:0] update_pushed;

  assign update_kept = update_count - {3'd0, engine_start};
  assign update_tail = update_head + update_count[2:0];
  assign update_push[0] = meta_update[0] && (update_kept < 4'd8);
  assign update_push[1] = meta_update[1] && ((update_kept + {3'd0, update_push[0]}) < 4'd8);
  assign update_pushed = {3'd0, update_push[0]} + {3'd0, update_push[1]};

  always_ff @(posedge core_clock) begin
    if (update_push[0]) begin
      update_queue_line[update_tail] <= meta_update_line[0];
      update_queue_state[update_tail] <= meta_update_state[0];
    end
    if (update_push[1]) begin
      update_queue_line[update_tail + {2'd0, update_push[0]}] <= meta_update_line[1];
      update_queue_state[update_tail + {2'd0, update_push[0]}] <= meta_update_state[1];
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      update_head <= 3'd0;
      update_count <= 4'd0;
      engine_writing <= 1'b0;
    end
    else begin
      update_count <= update_kept + update_pushed;
      if (engine_start)
        update_head <= update_head + 3'd1;
      engine_writing <= engine_start;
    end
  end

  always_ff @(posedge core_clock) begin
    if (engine_start) begin
      engine_line <= head_line;
      engine_state <= update_queue_state[update_head];
    end
  end

  // The issue of the last cycle, which the registered query could not see
  logic       last_issue_valid;
  logic [8:0] last_issue_line;
  logic       last_issue_same;

  always_ff @(posedge core_clock) begin
    if (core_reset)
      last_issue_valid <= 1'b0;
    else
      last_issue_valid <= issue_request;
  end

  always_ff @(posedge core_clock)
    last_issue_line <= issue_stage_line;

  // Issue decision
  logic [31:0] meta_word;
  logic        line_blocked;
  logic        class_credit;
  logic        bank_free;
  logic        generating;
  logic        issue_retry;
  logic        query_advance;

  assign generating = active && !exhausted && !start;
  assign meta_word = meta_read_data[issue_stage_line[0]];
  assign class_credit = issue_stage_write ? credit_ready[1] : read_credit_ready;
  // The candidate's own read found no update pending, so the update
  // engine cannot hold its bank's meta port in this cycle
  assign bank_free = !issue_stage_write || write_ready[issue_stage_line[0]];

  // The checker decides a BISnp one cycle before its commit reaches this
  // unit, from the line state of the cycle before that. An issue in the
  // deciding cycle would be missed, so the lines of the BISnp messages in
  // the checker's two commit lanes are not issued.
  logic near_snoop;

  assign near_snoop = (snoop_near_valid[0] && (snoop_near_line[0] == issue_stage_line)) || (snoop_near_valid[1] && (snoop_near_line[1] == issue_stage_line));

  assign line_blocked = query_answer
    || near_snoop
    || (last_issue_valid && last_issue_same);

  // An update committed in this cycle may be for the line read last cycle
  assign issue_request = issue_stage_valid
    && generating
    && (meta_update == 2'b00)
    && !answer_waiting
    && !line_blocked
    && free_tag_valid
    && (tags_in_flight < cfg_max_outstanding)
    && class_credit
    && queue_room
    && bank_free;

  assign make_read = issue_request && !issue_stage_write;
  assign make_write = issue_request && issue_stage_write;

  // A candidate that is free but lacks a resource goes back to the query
  // stage and is looked at again, so credits never bias the write share
  assign issue_retry = issue_stage_valid && generating && !line_blocked && !issue_request;
  assign query_advance = query_valid && query_read_done && !issue_retry;
  assign draw = generating && !issue_retry && (!query_valid || query_advance);

  // Whether the staged line is the line staged a cycle before, compared a
  // cycle ahead: the compare of issue_stage_line with last_issue_line lay on
  // the issue decision, which missed setup at SS in run route_7
  // (issue_stage_line[0] to the checker's slot flags and the tracker's row
  // clock gates, -47.0 ps). The flop holds the value of that compare.

  always_ff @(posedge core_clock)
    last_issue_same <= query_advance ? (query_candidate == issue_stage_line) : 1'b1;

`ifndef SYNTHESIS
  // The flop that is read in place of the compare holds the compare's value
  always @(posedge core_clock) begin
    if (!core_reset && last_issue_valid) begin
      assert (last_issue_same == (last_issue_line == issue_stage_line))
      else $error("last_issue_same %b, but last line %0d and staged line %0d", last_issue_same, last_issue_line, issue_stage_line);
    end
  end
`endif

  always_ff @(posedge core_clock) begin
    if (core_reset || !generating) begin
      query_valid <= 1'b0;
      issue_stage_valid <= 1'b0;
    end
    else begin
      issue_stage_valid <= query_advance;
      if (issue_retry)
        query_valid <= 1'b1;
      else if (draw)
        query_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (issue_retry) begin
      query_candidate <= issue_stage_line;
      query_write <= issue_stage_write;
      query_meta <= issue_stage_meta;
      query_seed <= issue_stage_seed;
    end
    else if (draw) begin
      query_candidate <= lfsr[8:0];
      query_write <= lfsr[16:9] < cfg_write_share;
      query_meta <= (lfsr[18:17] == 2'd1) ? 2'd2 : lfsr[18:17];
      query_seed <= lfsr;
    end
  end

  // Line query. The select copy drives only the tracker's 512-way read,
  // so that it can be placed beside it, and synthesis must not merge it
  // with the candidate.
  (* keep *)
  always_ff @(posedge core_clock) begin
    if (issue_retry)
      query_select <= issue_stage_line;
    else if (draw)
      query_select <= lfsr[8:0];
  end

  // Sample the answer every cycle. It is used only in the cycle after the
  // query advanced, for the candidate that it was asked for.
  always_ff @(posedge core_clock)
    query_answer <= query_blocked;

  // The kind has its own register, which keeps the wide fanout of the
  // write flag off the issue port
  (* keep *)
  always_ff @(posedge core_clock) begin
    if (query_advance)
      issue_stage_kind <= query_write ? KIND_WRITE : KIND_READ;
  end

  always_ff @(posedge core_clock) begin
    if (query_advance) begin
      issue_stage_line <= query_candidate;
      issue_stage_write <= query_write;
      issue_stage_meta <= query_meta;
      issue_stage_seed <= query_seed;
    end
  end

  // Tracker issue port, used by requests and BIConflict. Reset gates the
  // port only, which keeps the reset tree off the long issue path; every
  // register that an issue writes has reset priority in the same cycle.
  assign issue_valid = (issue_request || make_conflict) && !core_reset;
  assign issue_tag = free_tag;

  always_comb begin
    if (answer_waiting) begin
      issue_kind = KIND_CONFLICT;
      issue_line = answer_line[0];
      issue_meta = 2'd0;
      issue_valid_bit = 1'b0;
      issue_write_count = 8'd0;
    end
    else begin
      issue_kind = issue_stage_kind;
      issue_line = issue_stage_line;
      issue_meta = issue_stage_write ? issue_stage_meta : meta_word[1:0];
      issue_valid_bit = meta_word[2];
      issue_write_count = meta_word[10:3];
    end
  end

  // Shadow line write of a MemWr at its issue
  assign write_valid = make_write;
  assign write_line = issue_stage_line;
  assign write_data = line_data(issue_stage_seed);

  // Transmit queue entries: opcode, tag or BI-ID, meta, response, line, seed
  localparam int ENTRY_BITS = 56;

  logic [ENTRY_BITS-1:0]      push_entry;
  logic                       push;
  logic [1:0]                 queue_head;
  logic [1:0]                 queue_tail;
  logic [3:0][ENTRY_BITS-1:0] queue_entry;

  assign push = make_birsp || make_conflict || issue_request;

  always_comb begin
    if (make_birsp)
      push_entry = {OPCODE_BIRSP, answer_bi_id[0], 2'd0, answer_share[0], 9'd0, 32'd0};
    else if (make_conflict)
      push_entry = {OPCODE_CONFLICT, free_tag, 2'd0, 1'b0, answer_line[0], 32'd0};
    else if (issue_stage_write)
      push_entry = {OPCODE_WRITE, free_tag, issue_stage_meta, 1'b0, issue_stage_line, issue_stage_seed};
    else
      push_entry = {OPCODE_READ, free_tag, 2'd0, 1'b0, issue_stage_line, 32'd0};
  end

  for (genvar e = 0; e < 4; e++) begin : g_queue_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] value;

    hex_clock_gate u_entry_clock_gate (
      .clk         (core_clock),
      .enable      (push && (queue_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      value <= push_entry;

    assign queue_entry[e] = value;
  end

  // Next beat: a write's data, else a header with the oldest message in
  // field A and, if the next one is a BIRsp, that one in field B
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [3:0]            first_opcode;
  logic [3:0]            second_opcode;
  logic                  pair;
  logic [1:0]            data_left;
  logic [31:0]           data_seed;
  logic [511:0]          data_line;
  logic [255:0]          next_beat;
  logic                  next_valid;
  logic [1:0]            next_pops;
  logic                  advance;

  assign first_entry = queue_entry[queue_head];
  assign second_entry = queue_entry[queue_head + 2'd1];
  assign first_opcode = first_entry[55:52];
  assign second_opcode = second_entry[55:52];
  assign pair = (queue_count >= 3'd2) && (second_opcode == OPCODE_BIRSP);
  assign data_line = line_data(data_seed);

  function automatic logic [63:0] entry_field(
    input logic [ENTRY_BITS-1:0] entry,
    input logic [22:0]           window_base
  );
    logic [31:0] address;
    address = (entry[55:52] == OPCODE_BIRSP) ? 32'd0 : {window_base, entry[40:32]};
    return header_field(entry[55:52], entry[51:44], entry[43:42], entry[41], address);
  endfunction

  always_comb begin
    next_valid = 1'b0;
    next_pops = 2'd0;
    next_beat = 256'd0;
    if (data_left != 2'd0) begin
      next_valid = 1'b1;
      next_beat = (data_left == 2'd2) ? data_line[255:0] : data_line[511:256];
    end
    else if (queue_count != 3'd0) begin
      next_valid = 1'b1;
      next_pops = pair ? 2'd2 : 2'd1;
      next_beat[63:0] = entry_field(first_entry, cfg_window_base);
      if (pair)
        next_beat[127:64] = entry_field(second_entry, cfg_window_base);
    end
  end

  // The register resets only at a clock edge, so the port is also held
  // low combinationally while the core is in reset
  logic transmit_valid;

  assign advance = !transmit_valid || tx_ready;
  assign tx_valid = transmit_valid && !core_reset;

  // Output register, held until the beat moves
  logic tx_clock;

  hex_clock_gate u_tx_clock_gate (
    .clk         (core_clock),
    .enable      ((advance && next_valid) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    if (core_reset)
      tx_data <= 256'd0;
    else
      tx_data <= next_beat;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      transmit_valid <= 1'b0;
      data_left <= 2'd0;
    end
    else if (advance) begin
      transmit_valid <= next_valid;
      if (data_left != 2'd0)
        data_left <= data_left - 2'd1;
      else if (next_valid && (first_opcode == OPCODE_WRITE))
        data_left <= 2'd2;
    end
  end

  // Follow the head entry until its data beats start, which keeps
  // tx_ready off this enable
  always_ff @(posedge core_clock) begin
    if (data_left == 2'd0)
      data_seed <= first_entry[31:0];
  end

  // Queue pointers
  logic [1:0] popped;

  assign popped = advance ? next_pops : 2'd0;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end
    else begin
      queue_head <= queue_head + popped;
      queue_tail <= queue_tail + {1'b0, push};
      queue_count <= queue_count + {2'd0, push} - {1'b0, popped};
    end
  end

  // Events for the counters
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      event_read <= 1'b0;
      event_write <= 1'b0;
      event_conflict <= 1'b0;
    end
    else begin
      event_read <= make_read;
      event_write <= make_write;
      event_conflict <= make_conflict;
    end
  end

endmodule
