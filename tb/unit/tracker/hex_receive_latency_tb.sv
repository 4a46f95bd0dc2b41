// Receive latency unit test

`timescale 1ns / 1ps

module hex_receive_latency_tb;

  // Clock, reset and cycle count

  logic        core_clock;
  logic        core_reset;
  logic        core_ready;
  logic [31:0] cycle_count;
  int          cycle;

  initial begin
    core_clock = 1'b0;
    forever #0.5 core_clock = ~core_clock;
  end

  // Flit check side, driven by the bench

  logic         fc_valid;
  logic [255:0] fc_data;
  logic [2:0]   fc_index;
  logic [3:0]   fc_flit_id;
  logic         fc_drop;
  logic         fc_consumed;
  logic         verdict_valid;
  logic         verdict_half;
  logic [3:0]   verdict_flit_id;
  logic         verdict_accept;
  logic [7:0]   verdict_stamp;
  logic         credit_overflow;

  // Unpack to checker

  logic [1:0]       msg_valid;
  logic [1:0][3:0]  msg_kind;
  logic [1:0][7:0]  msg_tag;
  logic [1:0][1:0]  msg_meta;
  logic [1:0][8:0]  msg_line;
  logic [1:0]       msg_snoop_type;
  logic [1:0][7:0]  msg_bi_id;
  logic [1:0][3:0]  msg_flit_id;
  logic [1:0]       msg_half;
  logic [1:0][1:0]  msg_drs_index;
  logic [1:0]       msg_first;
  logic             data_valid;
  logic [1:0]       data_drs_index;
  logic             data_part;
  logic [3:0]       data_flit_id;
  logic [255:0]     data_beat;

  hex_unpack u_unpack (
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .fc_valid       (fc_valid),
    .fc_data        (fc_data),
    .fc_index       (fc_index),
    .fc_flit_id     (fc_flit_id),
    .fc_drop        (fc_drop),
    .fc_consumed    (fc_consumed),
    .msg_valid      (msg_valid),
    .msg_kind       (msg_kind),
    .msg_tag        (msg_tag),
    .msg_meta       (msg_meta),
    .msg_line       (msg_line),
    .msg_snoop_type (msg_snoop_type),
    .msg_bi_id      (msg_bi_id),
    .msg_flit_id    (msg_flit_id),
    .msg_half       (msg_half),
    .msg_drs_index  (msg_drs_index),
    .msg_first      (msg_first),
    .data_valid     (data_valid),
    .data_drs_index (data_drs_index),
    .data_part      (data_part),
    .data_flit_id   (data_flit_id),
    .data_beat      (data_beat)
  );

  // Generator side, driven by the bench

  logic         issue_valid;
  logic [7:0]   issue_tag;
  logic [1:0]   issue_kind;
  logic [8:0]   issue_line;
  logic [1:0]   issue_meta;
  logic         issue_valid_bit;
  logic [7:0]   issue_write_count;
  logic         free_tag_valid;
  logic [7:0]   free_tag;
  logic [8:0]   tags_in_flight;
  logic [8:0]   query_line;
  logic         query_blocked;
  logic         write_valid;
  logic [8:0]   write_line;
  logic [511:0] write_data;
  logic [1:0]   write_ready;

  // Between the units

  logic [1:0]       lookup_valid;
  logic [1:0][7:0]  lookup_tag;
  logic [1:0]       lookup_first;
  logic [1:0][3:0]  lookup_id;
  logic [1:0]       entry_valid;
  logic [1:0][3:0]  entry_id;
  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_busy;
  logic [7:0]       side_tag;
  logic             side_busy;
  logic [1:0]       side_kind;
  logic [8:0]       side_line;
  logic [8:0]       busy_line;
  logic             busy_value;
  logic [8:0]       state_line;
  logic [1:0]       state_value;
  logic [1:0]       retire_valid;
  logic [1:0][7:0]  retire_tag;
  logic [1:0]       retire_free;
  logic [1:0][8:0]  retire_line;
  logic             resolve_valid;
  logic [8:0]       resolve_line;
  logic             resolve_share;
  logic [3:0]       held_valid;
  logic [3:0][8:0]  held_line;
  logic [1:0]       check_valid;
  logic             check_part;
  logic [7:0]       check_row;
  logic [255:0]     check_data;
  logic [1:0]       result_valid;
  logic [1:0][1:0]  result_equal;
  logic [1:0]       snoop_commit;
  logic [1:0][8:0]  snoop_line;
  logic [1:0]       snoop_type;
  logic [1:0][7:0]  snoop_bi_id;
  logic [1:0]       snoop_conflict;
  logic [1:0]       snoop_overflow;
  logic             ack_commit;
  logic [8:0]       ack_line;
  logic             ack_type;
  logic [7:0]       ack_bi_id;
  logic [1:0]       meta_update;
  logic [1:0][8:0]  meta_update_line;
  logic [1:0][1:0]  meta_update_state;
  logic [1:0]       event_drs;
  logic [1:0]       event_ndr;
  logic [2:0]       event_error;
  logic [2:0]       event_lost;
  logic             latency_valid;
  logic [7:0]       latency_cycles;
  logic             log_valid;
  logic [63:0]      log_record;
  logic             log_full;
  logic [1:0]       snoop_near_valid;
  logic [1:0][8:0]  snoop_near_line;

  hex_checker u_checker (
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .cycle_count       (cycle_count),
    .core_ready        (core_ready),
    .msg_valid         (msg_valid),
    .msg_kind          (msg_kind),
    .msg_tag           (msg_tag),
    .msg_meta          (msg_meta),
    .msg_line          (msg_line),
    .msg_snoop_type    (msg_snoop_type),
    .msg_bi_id         (msg_bi_id),
    .msg_flit_id       (msg_flit_id),
    .msg_half          (msg_half),
    .msg_drs_index     (msg_drs_index),
    .msg_first         (msg_first),
    .data_valid        (data_valid),
    .data_drs_index    (data_drs_index),
    .data_part         (data_part),
    .data_flit_id      (data_flit_id),
    .data_beat         (data_beat),
    .verdict_valid     (verdict_valid),
    .verdict_half      (verdict_half),
    .verdict_flit_id   (verdict_flit_id),
    .verdict_accept    (verdict_accept),
    .verdict_stamp     (verdict_stamp),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_kind        (issue_kind),
    .issue_line        (issue_line),
    .credit_overflow   (credit_overflow),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_first      (lookup_first),
    .lookup_id         (lookup_id),
    .entry_valid       (entry_valid),
    .entry_id          (entry_id),
    .entry_data        (entry_data),
    .entry_busy        (entry_busy),
    .side_tag          (side_tag),
    .side_busy         (side_busy),
    .side_kind         (side_kind),
    .side_line         (side_line),
    .busy_line         (busy_line),
    .busy_value        (busy_value),
    .state_line        (state_line),
    .state_value       (state_value),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_free       (retire_free),
    .retire_line       (retire_line),
    .resolve_valid     (resolve_valid),
    .resolve_line      (resolve_line),
    .resolve_share     (resolve_share),
    .held_valid        (held_valid),
    .held_line         (held_line),
    .check_valid       (check_valid),
    .check_part        (check_part),
    .check_row         (check_row),
    .check_data        (check_data),
    .result_valid      (result_valid),
    .result_equal      (result_equal),
    .snoop_commit      (snoop_commit),
    .snoop_line        (snoop_line),
    .snoop_type        (snoop_type),
    .snoop_bi_id       (snoop_bi_id),
    .snoop_conflict    (snoop_conflict),
    .snoop_overflow    (snoop_overflow),
    .ack_commit        (ack_commit),
    .ack_line          (ack_line),
    .ack_type          (ack_type),
    .ack_bi_id         (ack_bi_id),
    .meta_update       (meta_update),
    .meta_update_line  (meta_update_line),
    .meta_update_state (meta_update_state),
    .event_drs         (event_drs),
    .event_ndr         (event_ndr),
    .event_error       (event_error),
    .event_lost        (event_lost),
    .latency_valid     (latency_valid),
    .latency_cycles    (latency_cycles),
    .log_valid         (log_valid),
    .log_record        (log_record),
    .log_full          (log_full),
    .snoop_near_valid  (snoop_near_valid),
    .snoop_near_line   (snoop_near_line)
  );

  hex_tracker u_tracker (
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .cycle_count       (cycle_count[15:0]),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_kind        (issue_kind),
    .issue_line        (issue_line),
    .issue_meta        (issue_meta),
    .issue_valid_bit   (issue_valid_bit),
    .issue_write_count (issue_write_count),
    .free_tag_valid    (free_tag_valid),
    .free_tag          (free_tag),
    .tags_in_flight    (tags_in_flight),
    .query_line        (query_line),
    .query_blocked     (query_blocked),
    .held_valid        (held_valid),
    .held_line         (held_line),
    .update_valid      (meta_update),
    .update_line       (meta_update_line),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_first      (lookup_first),
    .lookup_id         (lookup_id),
    .entry_valid       (entry_valid),
    .entry_id          (entry_id),
    .entry_data        (entry_data),
    .entry_busy        (entry_busy),
    .side_tag          (side_tag),
    .side_busy         (side_busy),
    .side_kind         (side_kind),
    .side_line         (side_line),
    .busy_line         (busy_line),
    .busy_value        (busy_value),
    .state_line        (state_line),
    .state_value       (state_value),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_free       (retire_free),
    .retire_line       (retire_line),
    .resolve_valid     (resolve_valid),
    .resolve_line      (resolve_line),
    .resolve_share     (resolve_share)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    hex_shadow_bank #(
      .BANK (b)
    ) u_bank (
      .core_clock      (core_clock),
      .core_reset      (core_reset),
      .scan_en         (1'b0),
      .write_valid     (write_valid),
      .write_line      (write_line),
      .write_data      (write_data),
      .write_ready     (write_ready[b]),
      .meta_request    (1'b0),
      .meta_write      (1'b0),
      .meta_row        (8'd0),
      .meta_write_data (32'd0),
      .meta_read_data  (),
      .check_valid     (check_valid[b]),
      .check_part      (check_part),
      .check_row       (check_row),
      .check_data      (check_data),
      .result_valid    (result_valid[b]),
      .result_equal    (result_equal[b])
    );
  end

  int         errors;
  int         budget;
  logic [7:0] stamp_early;

  // Shadow state that a read finds at its issue: meta-state and valid bit
  logic [1:0] read_meta;
  logic       read_checked;

  // Flit copies sent, with the verdict that each half got

  localparam int COPIES = 32;

  int copies_sent;
  int verdict_cycle [0:COPIES-1][0:1];

  // Requests as the bench issued them, to find a tag that retires twice and
  // the resolves that each cycle needs

  int         tag_issued [0:255];
  int         tag_retired [0:255];
  logic [1:0] tag_kind [0:255];
  logic [8:0] tag_line [0:255];

  task fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Schedule verdicts two cycles after a half's last beat, as the flit check does

  int         verdict_due [0:7];
  logic       verdict_due_half [0:7];
  logic [3:0] verdict_due_id [0:7];
  logic       verdict_due_accept [0:7];
  logic [7:0] verdict_due_stamp [0:7];
  int         verdict_due_copy [0:7];
  logic [3:0] copy_id;

  task schedule_verdict(input logic half, input logic accept);
    for (int v = 0; v < 8; v++) begin
      if (verdict_due[v] < 0) begin
        verdict_due[v] = cycle + 2;
        verdict_due_half[v] = half;
        verdict_due_id[v] = copy_id;
        verdict_due_copy[v] = copies_sent;
        verdict_due_accept[v] = accept;
        verdict_due_stamp[v] = cycle_count[7:0] - 8'd1 - stamp_early;
        return;
      end
    end
    fail("verdict schedule full");
  endtask

  // Clear the inputs of a new cycle, then drive the verdicts due in it
  task tick();
    @(posedge core_clock);
    #0.1;
    cycle++;
    cycle_count = cycle_count + 32'd1;
    fc_valid = 1'b0;
    fc_drop = 1'b0;
    fc_consumed = 1'b0;
    issue_valid = 1'b0;
    issue_kind = 2'd0;
    issue_meta = 2'd0;
    issue_valid_bit = 1'b0;
    issue_write_count = 8'd0;
    write_valid = 1'b0;
    verdict_valid = 1'b0;
    for (int v = 0; v < 8; v++) begin
      if (verdict_due[v] == cycle) begin
        verdict_valid = 1'b1;
        verdict_half = verdict_due_half[v];
        verdict_flit_id = verdict_due_id[v];
        verdict_accept = verdict_due_accept[v];
        verdict_stamp = verdict_due_stamp[v];
        verdict_cycle[verdict_due_copy[v]][verdict_due_half[v]] = cycle;
        verdict_due[v] = -1;
      end
    end
  endtask

  task idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Issue one request with the tag that the pick offers, two cycles apart as the generator does
  task issue(input logic [1:0] kind, input logic [8:0] line, output logic [7:0] tag, input string name);
    while ((kind == 2'd2) && !write_ready[line[0]]) begin
      tick();
    end
    query_line = line;
    #0.01;
    if (!free_tag_valid) begin
      fail($sformatf("%s: no free tag", name));
    end
    if ((kind != 2'd3) && query_blocked) begin
      fail($sformatf("%s: line %0d is blocked", name, line));
    end
    tag = free_tag;
    if (tag_issued[tag] != tag_retired[tag]) begin
      fail($sformatf("%s: tag %0d is offered while in flight", name, tag));
    end
    tag_issued[tag]++;
    tag_kind[tag] = kind;
    tag_line[tag] = line;
    issue_valid = 1'b1;
    issue_tag = tag;
    issue_kind = kind;
    issue_line = line;
    issue_meta = (kind == 2'd2) ? 2'd2 : 2'd0;
    issue_valid_bit = (kind == 2'd2);
    if (kind == 2'd1) begin
      issue_meta = read_meta;
      issue_valid_bit = read_checked;
    end
    if (kind == 2'd2) begin
      write_valid = 1'b1;
      write_line = line;
      write_data = {16{32'h5a5a0000 | 32'(line)}};
    end
    $display("  cycle %0d: %s, tag %0d kind %0d line %0d", cycle, name, tag, kind, line);
    tick();
    tick();
  endtask

  // Flit contents

  localparam logic [3:0] KIND_CMP = 4'd1;
  localparam logic [3:0] KIND_ACK = 4'd2;
  localparam logic [3:0] KIND_DRS = 4'd3;
  localparam logic [3:0] KIND_SNOOP = 4'd4;

  function automatic logic [31:0] tag_word(input logic [3:0] kind, input logic [7:0] tag, input logic [1:0] meta);
    return {kind, 18'd0, meta, tag};
  endfunction

  function automatic logic [31:0] snoop_word(input logic [8:0] line, input logic share, input logic [7:0] bi_id);
    return {KIND_SNOOP, 10'd0, bi_id, share, line};
  endfunction

  function automatic logic [2047:0] put_slot(input logic [2047:0] flit, input int slot, input logic [31:0] word);
    logic [2047:0] result;
    result = flit;
    result[256 * ((slot < 4) ? 0 : 4) + 32 * (1 + slot % 4) +: 32] = word;
    return result;
  endfunction

  function automatic logic [31:0] get_slot(input logic [2047:0] flit, input int slot);
    return flit[256 * ((slot < 4) ? 0 : 4) + 32 * (1 + slot % 4) +: 32];
  endfunction

  function automatic logic [2047:0] put_line(input logic [2047:0] flit, input int drs, input logic [511:0] data);
    int beats [0:5];
    logic [2047:0] result;
    beats = '{1, 2, 3, 5, 6, 7};
    result = flit;
    result[256 * beats[2 * drs] +: 256] = data[255:0];
    result[256 * beats[2 * drs + 1] +: 256] = data[511:256];
    return result;
  endfunction

  // Messages to time in each half: the first one that lies wholly in the
  // half and retires a tag (the interface's figure), and the first message
  // of any kind whose header stands in the half

  string       copy_name [0:COPIES-1];
  int          half_read [0:COPIES-1][0:1];
  int          timed_slot [0:COPIES-1][0:1];
  logic [7:0]  timed_tag [0:COPIES-1][0:1];
  int          first_slot [0:COPIES-1][0:1];
  logic [31:0] first_word [0:COPIES-1][0:1];

  // A half that is rejected, or never arrives, commits nothing and is not
  // timed. A message of half 0 at or behind the flit's second DRS commits
  // with half 1, on its verdict, and is neither timed nor first in half 0.
  // Each BISnp counts with the half that commits it, to commit once.
  int snoop_expected [int];

  task note_halves(input logic [2047:0] flit, input logic [1:0] accept);
    int drs_seen;
    int h;
    int commit_half;
    logic [31:0] word;
    drs_seen = 0;
    for (int c = 0; c < 2; c++) begin
      timed_slot[copies_sent][c] = -1;
      first_slot[copies_sent][c] = -1;
      verdict_cycle[copies_sent][c] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      word = get_slot(flit, s);
      h = s / 4;

      // Find the half whose verdict commits the slot
      commit_half = h;
      if ((drs_seen > 1) || ((word[31:28] == KIND_DRS) && (drs_seen == 1))) begin
        commit_half = 1;
      end
      if (word[31:28] == KIND_DRS) begin
        drs_seen++;
      end
      if ((word[31:28] == 4'd0) || !accept[commit_half]) begin
        continue;
      end

      if (word[31:28] == KIND_SNOOP) begin
        if (!snoop_expected.exists(int'(word[8:0]))) begin
          snoop_expected[int'(word[8:0])] = 0;
        end
        snoop_expected[int'(word[8:0])]++;
      end
      if (commit_half != h) begin
        continue;
      end
      if (first_slot[copies_sent][h] < 0) begin
        first_slot[copies_sent][h] = s;
        first_word[copies_sent][h] = word;
      end
      if ((timed_slot[copies_sent][h] < 0) &&
          ((word[31:28] == KIND_CMP) || (word[31:28] == KIND_ACK) || ((word[31:28] == KIND_DRS) && (drs_seen == 1)))) begin
        timed_slot[copies_sent][h] = s;
        timed_tag[copies_sent][h] = word[7:0];
      end
    end
  endtask

  // Send one copy of a flit as the flit check passes it on. Each half gets
  // the verdict in accept, and half 1 comes only when whole is set, since a
  // half lost in a lane alignment gets none. The flit check registers the
  // drop and consumed flags at the copy's first beat and holds them for the
  // whole copy. The last beat of a half is read from the elastic buffers one
  // cycle before the flit check registers it.
  task send_flit_copy(input string name, input logic [2047:0] flit, input logic [1:0] accept, input logic whole,
                      input logic drop, input logic consumed);
    copy_id = copy_id + 4'd1;
    copy_name[copies_sent] = name;
    note_halves(flit, accept & {whole, 1'b1});
    $display("  cycle %0d: copy %0d, %s", cycle, copy_id, name);
    for (int b = 0; b < (whole ? 8 : 4); b++) begin
      fc_valid = 1'b1;
      fc_data = flit[256 * b +: 256];
      fc_index = b;
      fc_flit_id = copy_id;
      fc_drop = drop;
      fc_consumed = consumed;
      if (b % 4 == 3) begin
        half_read[copies_sent][b / 4] = cycle - 1;
        schedule_verdict(b / 4, accept[b / 4]);
      end
      tick();
    end
    copies_sent++;
  endtask

  // Send one copy with both halves accepted
  task send_copy(input string name, input logic [2047:0] flit);
    send_flit_copy(name, flit, 2'b11, 1'b1, 1'b0, 1'b0);
  endtask

  // Record the commits at the checker ports. A BISnp shows on snoop_commit
  // the cycle after its commit. Tags and lines come again in some cases, so
  // every commit is kept with its cycle.

  localparam int LOG_DEPTH = 512;

  logic [7:0] retire_log_tag [0:LOG_DEPTH-1];
  int         retire_log_cycle [0:LOG_DEPTH-1];
  int         retire_log_lane [0:LOG_DEPTH-1];
  int         retire_log_count;
  logic [8:0] snoop_log_line [0:LOG_DEPTH-1];
  int         snoop_log_cycle [0:LOG_DEPTH-1];
  logic       snoop_log_conflict [0:LOG_DEPTH-1];
  int         snoop_log_lane [0:LOG_DEPTH-1];
  int         snoop_log_count;
  int monitor_figure [int];
  int meta_count;
  int meta_word [0:15];
  int meta_cycle [0:15];
  int resolve_count;
  int resolve_log_line [0:15];
  int resolve_log_cycle [0:15];
  int conflict_count;
  int ack_count;
  int snoop_count;
  int record_count;
  int record_log_code [0:15];
  int record_log_tag [0:15];
  int record_log_cycle [0:15];

  always @(negedge core_clock) begin
    if (!core_reset) begin
      int resolve_needed;
      int resolve_needed_line;
      resolve_needed = 0;
      resolve_needed_line = 0;
      for (int e = 0; e < 2; e++) begin
        if (retire_valid[e]) begin
          if (retire_log_count < LOG_DEPTH) begin
            retire_log_tag[retire_log_count] = retire_tag[e];
            retire_log_cycle[retire_log_count] = cycle;
            retire_log_lane[retire_log_count] = e;
          end
          retire_log_count++;
          $display("  cycle %0d: lane %0d retires tag %0d", cycle, e, retire_tag[e]);

          // Find whether a BIConflictAck resolves: its line still has a
          // request in flight once lane 0 has retired
          if (tag_kind[retire_tag[e]] == 2'd3) begin
            for (int u = 0; u < 256; u++) begin
              if ((u != retire_tag[e]) && (tag_issued[u] > tag_retired[u]) && ((tag_kind[u] == 2'd1) || (tag_kind[u] == 2'd2)) &&
                  (tag_line[u] == tag_line[retire_tag[e]])) begin
                resolve_needed++;
                resolve_needed_line = tag_line[retire_tag[e]];
                break;
              end
            end
          end
          tag_retired[retire_tag[e]]++;
          if (tag_retired[retire_tag[e]] > tag_issued[retire_tag[e]]) begin
            fail($sformatf("tag %0d retired %0d times for %0d issues", retire_tag[e], tag_retired[retire_tag[e]],
                           tag_issued[retire_tag[e]]));
          end
        end
      end

      // Hold the single resolve port to what the cycle needs
      if (resolve_needed > 1) begin
        fail($sformatf("%0d resolves needed in one cycle", resolve_needed));
      end
      if (resolve_valid && (resolve_needed == 0)) begin
        fail($sformatf("resolve of line %0d, which has no request in flight", resolve_line));
      end
      if (!resolve_valid && (resolve_needed != 0)) begin
        fail($sformatf("no resolve for the BIConflictAck of line %0d, whose request is in flight", resolve_needed_line));
      end
      if (resolve_valid && (resolve_needed == 1) && (resolve_line != resolve_needed_line)) begin
        fail($sformatf("resolve of line %0d, the BIConflictAck needs line %0d", resolve_line, resolve_needed_line));
      end
      if (resolve_valid) begin
        $display("  cycle %0d: resolve of line %0d to %0d", cycle, resolve_line, resolve_share ? 3 : 0);
        if (resolve_count < 16) begin
          resolve_log_line[resolve_count] = resolve_line;
          resolve_log_cycle[resolve_count] = cycle;
        end
        resolve_count++;
      end
      for (int e = 0; e < 2; e++) if (snoop_commit[e]) begin
        if (snoop_log_count < LOG_DEPTH) begin
          snoop_log_line[snoop_log_count] = snoop_line[e];
          snoop_log_cycle[snoop_log_count] = cycle - 1;
          snoop_log_conflict[snoop_log_count] = snoop_conflict[e];
          snoop_log_lane[snoop_log_count] = e;
        end
        snoop_log_count++;
        snoop_count++;
        $display("  cycle %0d: BISnp of line %0d committed, conflict %b overflow %b", cycle - 1, snoop_line[e], snoop_conflict[e],
                 snoop_overflow[e]);
        if (snoop_conflict[e]) begin
          conflict_count++;
        end
        if (snoop_overflow[e]) begin
          fail($sformatf("snoop overflow on line %0d", snoop_line[e]));
        end
      end
      if (ack_commit) begin
        ack_count++;
        $display("  cycle %0d: BIConflictAck of line %0d committed", cycle - 1, ack_line);
      end
      for (int e = 0; e < 2; e++) if (meta_update[e]) begin
        $display("  cycle %0d: meta update of line %0d to %0d", cycle, meta_update_line[e], meta_update_state[e]);
        if (meta_count < 16) begin
          meta_word[meta_count] = 4 * meta_update_line[e] + meta_update_state[e];
          meta_cycle[meta_count] = cycle;
        end
        meta_count++;
      end
      if (latency_valid) begin
        monitor_figure[cycle - 1] = latency_cycles;
      end
      if (log_valid) begin
        if (record_count < 16) begin
          record_log_code[record_count] = log_record[3:0];
          record_log_tag[record_count] = log_record[11:4];
          record_log_cycle[record_count] = cycle;
        end
        record_count++;
        $display("  cycle %0d: error record code %0d tag %0d", cycle, log_record[3:0], log_record[11:4]);
      end
    end
  end

  // Find the first retire of a tag from a cycle on, or -1
  function automatic int retire_cycle(input logic [7:0] tag, input int from);
    for (int r = 0; (r < retire_log_count) && (r < LOG_DEPTH); r++) begin
      if ((retire_log_tag[r] == tag) && (retire_log_cycle[r] >= from)) begin
        return retire_log_cycle[r];
      end
    end
    return -1;
  endfunction

  // Find the commit of a message from a cycle on, or -1
  function automatic int commit_cycle(input logic [31:0] word, input int from);
    if (word[31:28] == KIND_SNOOP) begin
      for (int r = 0; (r < snoop_log_count) && (r < LOG_DEPTH); r++) begin
        if ((snoop_log_line[r] == word[8:0]) && (snoop_log_cycle[r] >= from)) begin
          return snoop_log_cycle[r];
        end
      end
      return -1;
    end
    return retire_cycle(word[7:0], from);
  endfunction

  // Lines and tags of the test

  localparam logic [8:0] RESOLVED_LINE = 9'd50;
  localparam logic [8:0] HELD_LINE = 9'd60;

  logic [7:0] macro0_tag [0:11];
  logic [7:0] other_tag [0:11];
  logic [7:0] tag_held_read;
  logic [7:0] tag_conflict_resolved;
  logic [7:0] tag_conflict_held;
  logic [7:0] tag_conflict_again;

  logic [2047:0] flit_snoop;
  logic [2047:0] flit_answer;
  logic [2047:0] flit_before;
  logic [2047:0] flit_worst;

  int requested;
  int others;
  logic held_issued;
  int timed_halves;
  int largest_timed;
  int largest_first;

  // Case: the timed flit, the half and slot that it times, and what it must leave

  string test_case;
  string worst_name;
  int    worst_copy;
  int    case_half;
  int    case_slot;
  logic  answer_later;
  logic  snoop_again;
  int    expect_snoops;
  int    expect_conflicts;
  int    expect_acks;
  int    expect_meta_word [0:15];
  int    expect_meta_count;
  int    figure_timed [0:COPIES-1][0:1];
  int    figure_first [0:COPIES-1][0:1];

  task expect_meta(input logic [8:0] line, input logic [1:0] state);
    expect_meta_word[expect_meta_count] = 4 * line + state;
    expect_meta_count++;
  endtask

  // Completions left after the timed flit, DRS first

  logic [31:0] rest_word [0:31];
  int          rest_count;

  task add_rest(input logic [31:0] word);
    rest_word[rest_count] = word;
    rest_count++;
  endtask

  // Send them eight to a flit, with the DRS in half 0
  task send_rest();
    logic [2047:0] flit;
    int next;
    int drs;
    int slot;
    next = 0;
    while (next < rest_count) begin
      flit = '0;
      drs = 0;
      slot = 0;
      while ((slot < 8) && (next < rest_count)) begin
        if ((rest_word[next][31:28] == KIND_DRS) && ((slot > 3) || (drs == 3))) begin
          break;
        end
        if (rest_word[next][31:28] == KIND_DRS) begin
          flit = put_line(flit, drs, {16{32'h66660000 | (32'(drs) << 8)}});
          drs++;
        end
        flit = put_slot(flit, slot, rest_word[next]);
        slot++;
        next++;
      end
      send_copy("remaining completions", flit);
    end
  endtask

  // Cases that build their own requests and flits from the slot rules and
  // section Device behaviour of the interface, without the flit of eight
  // retires of the cases below unless they say so

  logic       standalone_case;
  logic       ack_case;
  logic       replay_accepted;
  logic [7:0] case_tag [0:31];
  logic [7:0] filler_tag [0:63];
  int         fillers;
  int         failed_copy;
  int         returned_copy;
  int         next_copy [0:1];
  int         fail_verdict;

  localparam logic [8:0] LINE_M = 9'd61;
  localparam logic [8:0] LINE_N = 9'd62;
  localparam logic [8:0] LINE_P = 9'd63;
  localparam logic [8:0] LINE_L = 9'd65;
  localparam logic [8:0] LINE_IDLE = 9'd90;
  localparam logic [8:0] LINE_SHARED = 9'd81;

  logic [7:0] tag_read_m;
  logic [7:0] tag_read_n;
  logic [7:0] tag_read_p;
  logic [7:0] tag_read_a;
  logic [7:0] tag_read_b;
  logic [7:0] tag_write_c;
  logic [7:0] tag_write_d;
  logic [7:0] tag_write_e;
  logic [7:0] tag_write_w;
  logic [7:0] tag_conflict_m;
  logic [7:0] tag_conflict_n;
  logic [7:0] tag_conflict_p;
  logic [7:0] tag_conflict_l;

  logic [2047:0] flit_full [0:2];
  logic [2047:0] flit_next;
  logic [2047:0] flit_after;

  // Issue a request on one tracker macro. The pick alternates between the
  // macros, so writes of idle lines go on the other one first, and their
  // Cmp come at the end.
  task issue_on(input logic macro, input logic [1:0] kind, input logic [8:0] line, output logic [7:0] tag, input string name);
    while (free_tag[7] != macro) begin
      issue(2'd2, 9'd400 + 9'(fillers), filler_tag[fillers], "other write");
      add_rest(tag_word(KIND_CMP, filler_tag[fillers], 2'd0));
      fillers++;
    end
    issue(kind, line, tag, name);
  endtask

  // Build a flit of three DRS and five Cmp for eight tags from first on
  function automatic logic [2047:0] full_flit(input int first, input logic [7:0] fill);
    logic [2047:0] flit;
    flit = '0;
    for (int s = 0; s < 8; s++) begin
      flit = put_slot(flit, s, tag_word((s < 3) ? KIND_DRS : KIND_CMP, case_tag[first + s], 2'd0));
    end
    for (int d = 0; d < 3; d++) begin
      flit = put_line(flit, d, {16{{fill, 16'h0000, 8'(d)}}});
    end
    return flit;
  endfunction

  // Wait for the BISnps committed so far to reach a count
  task wait_snoops(input int count);
    for (int wait_cycles = 0; (wait_cycles < 40) && (snoop_count < count); wait_cycles++) begin
      tick();
    end
    if (snoop_count < count) begin
      fail($sformatf("%0d BISnps committed, %0d expected by now", snoop_count, count));
    end
  endtask

  task run_standalone_case();
    fillers = 0;
    rest_count = 0;
    expect_meta_count = 0;
    expect_conflicts = 0;
    expect_acks = 0;
    $display("requests");

    if (test_case == "full_drs") begin
      // Time half 1 at slot 7 of a flit that carries three DRS, after an
      // idle flit. Every tag is on macro 0, so each retire takes a cycle,
      // and the third DRS is the last item ready in half 0. The BISnps are
      // for idle lines with no other BISnp unanswered, so the device has
      // three unanswered, one a line, and the DRS stand in slots 0 to 2.
      for (int i = 0; i < 3; i++) begin
        issue_on(1'b0, 2'd1, 9'd20 + 9'(i), case_tag[i], "read");
      end
      issue_on(1'b0, 2'd2, 9'd33, case_tag[3], "write");
      issue_on(1'b0, 2'd2, 9'd37, case_tag[4], "write");
      idle(4);
      worst_name = "three DRS and a Cmp, three BISnps and a Cmp";
      case_half = 1;
      case_slot = 7;
      flit_worst = '0;
      for (int i = 0; i < 3; i++) begin
        flit_worst = put_slot(flit_worst, i, tag_word(KIND_DRS, case_tag[i], 2'd0));
        flit_worst = put_line(flit_worst, i, {16{32'h44440000 | 32'(i)}});
      end
      flit_worst = put_slot(flit_worst, 3, tag_word(KIND_CMP, case_tag[3], 2'd0));
      for (int i = 0; i < 3; i++) begin
        flit_worst = put_slot(flit_worst, 4 + i, snoop_word(9'd70 + 9'(i), 1'b0, 8'(i + 1)));
        expect_meta(9'd70 + 9'(i), 2'd0);
      end
      flit_worst = put_slot(flit_worst, 7, tag_word(KIND_CMP, case_tag[4], 2'd0));
      expect_snoops = 3;
      $display("worst case");
      send_copy("idle flit", '0);
      worst_copy = copies_sent;
      send_copy(worst_name, flit_worst);
      idle(100);

    end else if (test_case == "full_drs_after") begin
      // Send three flits of three DRS and five Cmp back to back, all on
      // macro 0, then three BISnps and a Cmp on macro 0 in half 0. Each full
      // flit commits its items one a cycle, so the queue is busy from one
      // flit into the next, and half 0 of the last flit is timed at slot 3
      // behind it. The BISnps are for idle lines with no other BISnp
      // unanswered.
      for (int f = 0; f < 3; f++) begin
        for (int s = 0; s < 8; s++) begin
          issue_on(1'b0, (s < 3) ? 2'd1 : 2'd2, 9'd200 + 9'(8 * f + s), case_tag[8 * f + s], (s < 3) ? "read" : "write");
        end
      end
      issue_on(1'b0, 2'd2, 9'd230, case_tag[24], "write");
      idle(4);
      for (int f = 0; f < 3; f++) begin
        flit_full[f] = full_flit(8 * f, 8'h70 + 8'(f));
      end
      worst_name = "three BISnps and a Cmp";
      case_half = 0;
      case_slot = 3;
      flit_worst = '0;
      for (int i = 0; i < 3; i++) begin
        flit_worst = put_slot(flit_worst, i, snoop_word(9'd70 + 9'(i), 1'b0, 8'(i + 1)));
        expect_meta(9'd70 + 9'(i), 2'd0);
      end
      flit_worst = put_slot(flit_worst, 3, tag_word(KIND_CMP, case_tag[24], 2'd0));
      expect_snoops = 3;
      $display("worst case");
      send_copy("idle flit", '0);
      for (int f = 0; f < 3; f++) begin
        send_copy("three DRS and five Cmp on macro 0", flit_full[f]);
      end
      worst_copy = copies_sent;
      send_copy(worst_name, flit_worst);
      idle(100);

    end else if ((test_case == "half1_failed") || (test_case == "half1_lost")) begin
      // Write the two lines that the reads will check, and complete the writes
      issue(2'd2, 9'd80, case_tag[0], "write");
      issue(2'd2, 9'd81, case_tag[1], "write");
      flit_next = put_slot('0, 0, tag_word(KIND_CMP, case_tag[0], 2'd0));
      flit_next = put_slot(flit_next, 1, tag_word(KIND_CMP, case_tag[1], 2'd0));
      send_copy("two Cmp", flit_next);
      idle(30);
      issue(2'd1, 9'd80, tag_read_a, "read");
      issue(2'd1, 9'd81, tag_read_b, "read");
      issue(2'd2, 9'd82, tag_write_c, "write");
      issue(2'd2, 9'd83, tag_write_d, "write");
      issue(2'd2, 9'd84, tag_write_e, "write");
      idle(4);

      // Build the flit, whose second DRS has its data in beats 3 and 5, and
      // the flit after it. The second DRS and the Cmp and BISnp behind it
      // commit with half 1. Both reads find lines written with meta value 2,
      // so their data and meta are checked. The BISnp is for an idle line
      // with no other BISnp unanswered.
      worst_name = "two DRS, a Cmp and a BISnp, then a Cmp";
      case_half = 0;
      case_slot = 0;
      flit_worst = '0;
      flit_worst = put_slot(flit_worst, 0, tag_word(KIND_DRS, tag_read_a, 2'd2));
      flit_worst = put_slot(flit_worst, 1, tag_word(KIND_DRS, tag_read_b, 2'd2));
      flit_worst = put_slot(flit_worst, 2, tag_word(KIND_CMP, tag_write_c, 2'd0));
      flit_worst = put_slot(flit_worst, 3, snoop_word(LINE_IDLE, 1'b0, 8'd1));
      flit_worst = put_slot(flit_worst, 4, tag_word(KIND_CMP, tag_write_d, 2'd0));
      flit_worst = put_line(flit_worst, 0, {16{32'h5a5a0000 | 32'd80}});
      flit_worst = put_line(flit_worst, 1, {16{32'h5a5a0000 | 32'd81}});
      flit_next = put_slot('0, 0, tag_word(KIND_CMP, tag_write_e, 2'd0));
      expect_meta(LINE_IDLE, 2'd0);
      expect_snoops = 1;

      // Send the flit with half 1 failing its CRC, or lost. A lost half 1
      // gets no verdict, because the next flit starts right after half 0,
      // and that flit's half 0 fails on its sequence number. The flit check
      // then requests a replay, rejects the next flit, which it registered
      // before the request, drops the copies that follow, and marks the
      // returned copy consumed, with its half 0 rejected and its half 1
      // accepted. The device sends idle flits when it has nothing else, and
      // sends every flit again from the requested one on. The lost case has
      // one more dropped copy, so that the returned copy has the copy number
      // parity of the first one, and the failed case the other parity.
      $display("worst case");
      worst_copy = copies_sent;
      failed_copy = copies_sent;
      if (test_case == "half1_failed") begin
        send_flit_copy({worst_name, ", half 1 fails its CRC"}, flit_worst, 2'b01, 1'b1, 1'b0, 1'b0);
      end else begin
        send_flit_copy({worst_name, ", half 1 lost"}, flit_worst, 2'b01, 1'b0, 1'b0, 1'b0);
      end
      next_copy[0] = copies_sent;
      send_flit_copy("the next flit, rejected", flit_next, 2'b00, 1'b1, 1'b0, 1'b0);
      repeat ((test_case == "half1_failed") ? 1 : 2) begin
        send_flit_copy("idle flit, dropped", '0, 2'b00, 1'b1, 1'b1, 1'b0);
      end
      returned_copy = copies_sent;
      if (replay_accepted) begin
        send_flit_copy("returned copy, accepted again", flit_worst, 2'b11, 1'b1, 1'b0, 1'b0);
      end else begin
        send_flit_copy("returned copy, half 0 consumed", flit_worst, 2'b10, 1'b1, 1'b0, 1'b1);
      end
      next_copy[1] = copies_sent;
      send_copy("the next flit again", flit_next);
      repeat ((test_case == "half1_failed") ? 1 : 2) begin
        send_copy("idle flit again", '0);
      end
      idle(100);
      fail_verdict = (test_case == "half1_failed") ? verdict_cycle[failed_copy][1] : verdict_cycle[next_copy[0]][0];

    end else if (ack_case) begin
      // Write lines 80 and 81, then share line 81 with a BISnpData that
      // finds nothing in flight, so the shadow line and the device's line
      // are both valid in S
      issue(2'd2, 9'd80, case_tag[0], "write");
      issue(2'd2, LINE_SHARED, case_tag[1], "write");
      flit_next = put_slot('0, 0, tag_word(KIND_CMP, case_tag[0], 2'd0));
      flit_next = put_slot(flit_next, 1, tag_word(KIND_CMP, case_tag[1], 2'd0));
      send_copy("two Cmp", flit_next);
      idle(30);
      send_copy("BISnpData of line 81", put_slot('0, 4, snoop_word(LINE_SHARED, 1'b1, 8'd1)));
      wait_snoops(1);
      expect_meta(LINE_SHARED, 2'd3);
      idle(30);

      // Read both lines, each checked against the state it had at issue
      read_checked = 1'b1;
      read_meta = 2'd2;
      issue(2'd1, 9'd80, tag_read_a, "read R0");
      read_meta = 2'd3;
      issue(2'd1, LINE_SHARED, tag_read_b, "read R");
      read_checked = 1'b0;
      read_meta = 2'd0;
      issue(2'd2, 9'd82, tag_write_e, "write");
      idle(4);

      // Snoop line 81 with BISnpInv while R is in flight, and send the
      // BIConflict
      send_copy("BISnpInv of line 81", put_slot('0, 4, snoop_word(LINE_SHARED, 1'b0, 8'd2)));
      wait_snoops(2);
      issue(2'd3, LINE_SHARED, tag_conflict_l, "BIConflict C");
      idle(4);

      // The device served R ahead of the snoop, so the BIConflictAck goes
      // behind R's completion in the same flit. R is the flit's second DRS,
      // with its data in beats 3 and 5, and R0 the first.
      worst_name = "DRS R0, DRS R (meta S) and the BIConflictAck of line 81";
      case_half = 0;
      case_slot = 0;
      flit_worst = '0;
      flit_worst = put_slot(flit_worst, 0, tag_word(KIND_DRS, tag_read_a, 2'd2));
      flit_worst = put_slot(flit_worst, 1, tag_word(KIND_DRS, tag_read_b, 2'd3));
      flit_worst = put_slot(flit_worst, 3, tag_word(KIND_ACK, tag_conflict_l, 2'd0));
      flit_worst = put_line(flit_worst, 0, {16{32'h5a5a0000 | 32'd80}});
      flit_worst = put_line(flit_worst, 1, {16{32'h5a5a0000 | 32'(LINE_SHARED)}});
      flit_next = put_slot('0, 0, tag_word(KIND_CMP, tag_write_e, 2'd0));
      expect_meta(LINE_SHARED, 2'd0);
      expect_snoops = 2;
      expect_conflicts = 1;
      expect_acks = 1;

      // Send it with half 1 failing its CRC, or lost, and replay it as in
      // the half 1 cases above
      $display("worst case");
      worst_copy = copies_sent;
      failed_copy = copies_sent;
      if (test_case == "ack_behind_drs_failed") begin
        send_flit_copy({worst_name, ", half 1 fails its CRC"}, flit_worst, 2'b01, 1'b1, 1'b0, 1'b0);
      end else begin
        send_flit_copy({worst_name, ", half 1 lost"}, flit_worst, 2'b01, 1'b0, 1'b0, 1'b0);
      end
      next_copy[0] = copies_sent;
      send_flit_copy("the next flit, rejected", flit_next, 2'b00, 1'b1, 1'b0, 1'b0);
      repeat ((test_case == "ack_behind_drs_failed") ? 1 : 2) begin
        send_flit_copy("idle flit, dropped", '0, 2'b00, 1'b1, 1'b1, 1'b0);
      end
      returned_copy = copies_sent;
      send_flit_copy("returned copy, half 0 consumed", flit_worst, 2'b10, 1'b1, 1'b0, 1'b1);
      next_copy[1] = copies_sent;
      send_copy("the next flit again", flit_next);
      repeat ((test_case == "ack_behind_drs_failed") ? 1 : 2) begin
        send_copy("idle flit again", '0);
      end
      idle(100);
      fail_verdict = (test_case == "ack_behind_drs_failed") ? verdict_cycle[failed_copy][1] : verdict_cycle[next_copy[0]][0];

    end else begin
      // Hold snoops on lines 61, 62 and 63, whose reads the device holds
      // until the BIRsp. Line 65 has a read in flight that the device
      // serves.
      issue(2'd1, LINE_M, tag_read_m, "read");
      issue(2'd1, LINE_N, tag_read_n, "read");
      issue(2'd1, LINE_P, tag_read_p, "read");
      issue_on(1'b0, 2'd1, LINE_L, tag_read_a, "read");
      issue_on(1'b1, 2'd2, 9'd66, tag_write_w, "write");
      if (test_case == "pair_resolve_behind") begin
        for (int s = 0; s < 8; s++) begin
          issue_on(1'b0, (s < 3) ? 2'd1 : 2'd2, 9'd200 + 9'(s), case_tag[s], (s < 3) ? "read" : "write");
        end
      end
      idle(4);
      $display("snoops on three lines");
      flit_snoop = '0;
      flit_snoop = put_slot(flit_snoop, 4, snoop_word(LINE_M, 1'b1, 8'd1));
      flit_snoop = put_slot(flit_snoop, 5, snoop_word(LINE_N, 1'b1, 8'd2));
      flit_snoop = put_slot(flit_snoop, 6, snoop_word(LINE_P, 1'b1, 8'd3));
      send_copy("three BISnps", flit_snoop);
      wait_snoops(3);

      // Put the BIConflict of line 61 on macro 1, beside the DRS of line 65
      // on macro 0. Those of lines 62 and 63 go on different macros, and
      // that of line 62 on the macro of line 61's read, which precedes it
      // in the flit that answers them.
      issue_on(1'b1, 2'd3, LINE_M, tag_conflict_m, "BIConflict");
      issue_on(tag_read_m[7], 2'd3, LINE_N, tag_conflict_n, "BIConflict");
      issue_on(!tag_read_m[7], 2'd3, LINE_P, tag_conflict_p, "BIConflict");
      idle(4);

      // Build the timed flit. The device may snoop line 65 and serve its
      // read at once, since the read came before the BISnp, and it may send
      // the BIConflictAck of line 61 without a completion, because it holds
      // that read. It then has four BISnps unanswered, the most it may.
      worst_name = "a Cmp, a BISnp, its line's DRS and a BIConflictAck";
      case_half = 0;
      case_slot = 0;
      flit_worst = '0;
      flit_worst = put_slot(flit_worst, 0, tag_word(KIND_CMP, tag_write_w, 2'd0));
      flit_worst = put_slot(flit_worst, 1, snoop_word(LINE_L, 1'b1, 8'd4));
      flit_worst = put_slot(flit_worst, 2, tag_word(KIND_DRS, tag_read_a, 2'd0));
      flit_worst = put_slot(flit_worst, 3, tag_word(KIND_ACK, tag_conflict_m, 2'd0));
      flit_worst = put_line(flit_worst, 0, {16{32'h65650000}});
      expect_snoops = 4;
      expect_conflicts = 4;
      expect_acks = 4;
      expect_meta(LINE_M, 2'd3);
      expect_meta(LINE_L, 2'd3);
      expect_meta(LINE_N, 2'd3);
      expect_meta(LINE_P, 2'd3);
      $display("worst case");
      if (test_case == "pair_resolve_behind") begin
        send_copy("eight completions on macro 0", full_flit(0, 8'h20));
      end else begin
        send_copy("idle flit", '0);
      end
      worst_copy = copies_sent;
      send_copy(worst_name, flit_worst);
      wait_snoops(4);
      issue(2'd3, LINE_L, tag_conflict_l, "BIConflict");
      idle(100);

      // Serve the read of line 61 after its BIRsp, with the snoop's result,
      // then answer the other three BIConflicts. The acks of lines 62 and
      // 63 both resolve, and come one after the other. Line 65's ack
      // follows its read's completion.
      $display("answers");
      flit_after = '0;
      flit_after = put_slot(flit_after, 0, tag_word(KIND_DRS, tag_read_m, 2'd3));
      flit_after = put_slot(flit_after, 1, tag_word(KIND_ACK, tag_conflict_n, 2'd0));
      flit_after = put_slot(flit_after, 2, tag_word(KIND_ACK, tag_conflict_p, 2'd0));
      flit_after = put_slot(flit_after, 3, tag_word(KIND_ACK, tag_conflict_l, 2'd0));
      flit_after = put_line(flit_after, 0, {16{32'h61610000}});
      send_copy("DRS of line 61 and three BIConflictAcks", flit_after);
      idle(100);

      // Serve the reads of lines 62 and 63 after their BIRsps
      flit_after = '0;
      flit_after = put_slot(flit_after, 0, tag_word(KIND_DRS, tag_read_n, 2'd3));
      flit_after = put_slot(flit_after, 1, tag_word(KIND_DRS, tag_read_p, 2'd3));
      flit_after = put_line(flit_after, 0, {16{32'h62620000}});
      flit_after = put_line(flit_after, 1, {16{32'h63630000}});
      send_copy("DRS of lines 62 and 63", flit_after);
      idle(100);
    end

    $display("remaining completions");
    send_rest();
    idle(24);
  endtask

  // Find the cycle of a line's first BISnp commit from a cycle on, or -1
  function automatic int snoop_cycle(input logic [8:0] line, input int from);
    for (int r = 0; (r < snoop_log_count) && (r < LOG_DEPTH); r++) begin
      if ((snoop_log_line[r] == line) && (snoop_log_cycle[r] >= from)) begin
        return snoop_log_cycle[r];
      end
    end
    return -1;
  endfunction

  // Find the lane of a tag's retire in a cycle
  function automatic int retire_lane(input logic [7:0] tag, input int at);
    for (int r = 0; (r < retire_log_count) && (r < LOG_DEPTH); r++) begin
      if ((retire_log_tag[r] == tag) && (retire_log_cycle[r] == at)) begin
        return retire_log_lane[r];
      end
    end
    return -1;
  endfunction

  // Find the lane of a line's BISnp commit in a cycle
  function automatic int snoop_lane(input logic [8:0] line, input int at);
    for (int r = 0; (r < snoop_log_count) && (r < LOG_DEPTH); r++) begin
      if ((snoop_log_line[r] == line) && (snoop_log_cycle[r] == at)) begin
        return snoop_log_lane[r];
      end
    end
    return -1;
  endfunction

  // Count the commits of a tag's message from a cycle on. One for a tag
  // that is not in flight, or of the wrong kind, retires nothing and shows
  // only as its error record.
  function automatic int tag_commits(input logic [7:0] tag, input int from);
    int count;
    count = 0;
    for (int r = 0; (r < retire_log_count) && (r < LOG_DEPTH); r++) begin
      if ((retire_log_tag[r] == tag) && (retire_log_cycle[r] >= from)) begin
        count++;
      end
    end
    for (int r = 0; (r < record_count) && (r < 16); r++) begin
      if ((record_log_tag[r] == tag) && (record_log_cycle[r] >= from) && ((record_log_code[r] == 3) || (record_log_code[r] == 4))) begin
        count++;
      end
    end
    return count;
  endfunction

  // Count the commits of a BISnp's line
  function automatic int snoop_commits(input logic [8:0] line);
    int count;
    count = 0;
    for (int r = 0; (r < snoop_log_count) && (r < LOG_DEPTH); r++) begin
      if (snoop_log_line[r] == line) begin
        count++;
      end
    end
    return count;
  endfunction

  // Check that a commit follows a verdict, and print it. The checker
  // registers a verdict before it commits on it, so a commit in the
  // verdict's own cycle was not waiting for it.
  task check_after(input string what, input int at, input int from, input string event_name);
    if (at < 0) begin
      fail($sformatf("%s never committed", what));
    end else begin
      $display("  %s at cycle %0d, %0d after %s (cycle %0d)", what, at, at - from, event_name, from);
      if (at <= from) begin
        fail($sformatf("%s at cycle %0d, not after %s at cycle %0d", what, at, event_name, from));
      end
    end
  endtask

  // Check that a commit follows another in slot order. Lane 0 of a cycle
  // commits ahead of lane 1.
  task check_behind(input string what, input int at, input int lane, input string ahead, input int ahead_at, input int ahead_lane);
    if ((at < 0) || (ahead_at < 0)) begin
      return;
    end
    $display("  %s at cycle %0d lane %0d, %s at cycle %0d lane %0d", what, at, lane, ahead, ahead_at, ahead_lane);
    if ((at < ahead_at) || ((at == ahead_at) && !((ahead_lane == 0) && (lane == 1)))) begin
      fail($sformatf("%s committed at cycle %0d lane %0d, not behind %s at cycle %0d lane %0d", what, at, lane, ahead, ahead_at,
                     ahead_lane));
    end
  endtask

  task check_standalone_case();
    if ((test_case == "half1_failed") || (test_case == "half1_lost")) begin
      int at;
      int at_read;
      int at_cmp;
      int at_snoop;
      int at_last;
      int meta_at;
      int sent;
      string cause;
      string verdict_name;

      // Tags of the writes before may come again, so look from the flit on
      sent = half_read[failed_copy][0];
      cause = "half 1 lost";
      verdict_name = "the verdict of the next half";
      if (test_case == "half1_failed") begin
        cause = "half 1 failed its CRC";
        verdict_name = "the failing verdict of half 1";
      end
      $display("replay (%s)", cause);
      at = retire_cycle(tag_read_a, sent);
      $display("  DRS of tag %0d (slot 0) retired at cycle %0d, %0d after its half 0's last beat", tag_read_a, at,
               at - half_read[failed_copy][0]);
      if ((at < 0) || (at >= fail_verdict)) begin
        fail($sformatf("DRS of tag %0d retired at cycle %0d, not ahead of the verdict at cycle %0d", tag_read_a, at, fail_verdict));
      end

      // Expect the items behind the second DRS once half 1 is known to fail
      check_after($sformatf("Cmp of tag %0d (slot 2)", tag_write_c), retire_cycle(tag_write_c, sent), fail_verdict, verdict_name);
      check_after($sformatf("BISnp of line %0d (slot 3)", LINE_IDLE), snoop_cycle(LINE_IDLE, sent), fail_verdict, verdict_name);
      meta_at = -1;
      for (int m = 0; (m < meta_count) && (m < 16); m++) begin
        if ((meta_word[m] / 4 == LINE_IDLE) && (meta_cycle[m] > sent) && (meta_at < 0)) begin
          meta_at = meta_cycle[m] - 1;
        end
      end
      check_after($sformatf("meta update of line %0d", LINE_IDLE), meta_at, fail_verdict, verdict_name);

      // Expect the second DRS and every item behind it from the returned copy only
      at_read = retire_cycle(tag_read_b, sent);
      at_cmp = retire_cycle(tag_write_c, sent);
      at_snoop = snoop_cycle(LINE_IDLE, sent);
      at_last = retire_cycle(tag_write_d, sent);
      check_after($sformatf("DRS of tag %0d (slot 1)", tag_read_b), at_read, verdict_cycle[returned_copy][1],
                  "the returned copy's half 1 verdict");
      check_after($sformatf("Cmp of tag %0d (slot 2)", tag_write_c), at_cmp, verdict_cycle[returned_copy][1],
                  "the returned copy's half 1 verdict");
      check_after($sformatf("BISnp of line %0d (slot 3)", LINE_IDLE), at_snoop, verdict_cycle[returned_copy][1],
                  "the returned copy's half 1 verdict");
      check_after($sformatf("meta update of line %0d", LINE_IDLE), meta_at, verdict_cycle[returned_copy][1],
                  "the returned copy's half 1 verdict");
      check_after($sformatf("Cmp of tag %0d (slot 4)", tag_write_d), at_last, verdict_cycle[returned_copy][1],
                  "the returned copy's half 1 verdict");
      check_after($sformatf("Cmp of tag %0d (next flit)", tag_write_e), retire_cycle(tag_write_e, sent), verdict_cycle[next_copy[1]][0],
                  "the verdict of its second copy's half 0");
      $display("  DRS of tag %0d: %0d cycles after the returned copy's half 1 last beat", tag_read_b, at_read - half_read[returned_copy][1]);

      // Expect them in slot order, behind the second DRS
      check_behind($sformatf("Cmp of tag %0d (slot 2)", tag_write_c), at_cmp, retire_lane(tag_write_c, at_cmp),
                   $sformatf("DRS of tag %0d (slot 1)", tag_read_b), at_read, retire_lane(tag_read_b, at_read));
      check_behind($sformatf("BISnp of line %0d (slot 3)", LINE_IDLE), at_snoop, snoop_lane(LINE_IDLE, at_snoop),
                   $sformatf("Cmp of tag %0d (slot 2)", tag_write_c), at_cmp, retire_lane(tag_write_c, at_cmp));
      check_behind($sformatf("Cmp of tag %0d (slot 4)", tag_write_d), at_last, retire_lane(tag_write_d, at_last),
                   $sformatf("BISnp of line %0d (slot 3)", LINE_IDLE), at_snoop, snoop_lane(LINE_IDLE, at_snoop));

      // Expect every message of the flit to commit once over its copies
      if (tag_commits(tag_read_a, sent) != 1) begin
        fail($sformatf("DRS of tag %0d (slot 0) committed %0d times, sent once", tag_read_a, tag_commits(tag_read_a, sent)));
      end
      if (tag_commits(tag_read_b, sent) != 1) begin
        fail($sformatf("DRS of tag %0d (slot 1) committed %0d times, sent once", tag_read_b, tag_commits(tag_read_b, sent)));
      end
      if (tag_commits(tag_write_c, sent) != 1) begin
        fail($sformatf("Cmp of tag %0d (slot 2) committed %0d times, sent once", tag_write_c, tag_commits(tag_write_c, sent)));
      end
      if (snoop_commits(LINE_IDLE) != 1) begin
        fail($sformatf("BISnp of line %0d committed %0d times, sent once", LINE_IDLE, snoop_commits(LINE_IDLE)));
      end
      if (tag_commits(tag_write_d, sent) != 1) begin
        fail($sformatf("Cmp of tag %0d (slot 4) committed %0d times, sent once", tag_write_d, tag_commits(tag_write_d, sent)));
      end
    end

    if (ack_case) begin
      int sent;
      int at_first;
      int at_read;
      int at_ack;
      int final_state;
      string cause;
      string verdict_name;

      // Look from the flit on, since the writes' tags come again
      sent = half_read[failed_copy][0];
      cause = "half 1 lost";
      verdict_name = "the verdict of the next half";
      if (test_case == "ack_behind_drs_failed") begin
        cause = "half 1 failed its CRC";
        verdict_name = "the failing verdict of half 1";
      end
      $display("order of DRS R and the BIConflictAck of line %0d (%s)", LINE_SHARED, cause);
      at_first = retire_cycle(tag_read_a, sent);
      at_read = retire_cycle(tag_read_b, sent);
      at_ack = retire_cycle(tag_conflict_l, sent);
      $display("  DRS R0 of tag %0d (slot 0) at cycle %0d, DRS R of tag %0d (slot 1) at cycle %0d lane %0d, BIConflictAck C of tag %0d (slot 3) at cycle %0d lane %0d",
               tag_read_a, at_first, tag_read_b, at_read, retire_lane(tag_read_b, at_read), tag_conflict_l, at_ack,
               retire_lane(tag_conflict_l, at_ack));
      if ((at_first < 0) || (at_first >= fail_verdict)) begin
        fail($sformatf("DRS R0 of tag %0d retired at cycle %0d, not ahead of %s at cycle %0d", tag_read_a, at_first, verdict_name,
                       fail_verdict));
      end

      // Expect R from the returned copy, and the Ack behind it in slot order
      check_after($sformatf("DRS R of tag %0d (slot 1)", tag_read_b), at_read, verdict_cycle[returned_copy][1],
                  "the returned copy's half 1 verdict");
      if (at_ack < 0) begin
        fail($sformatf("BIConflictAck C of tag %0d (slot 3) never committed", tag_conflict_l));
      end else if ((at_read >= 0) && ((at_ack < at_read) || ((at_ack == at_read) &&
                   !((retire_lane(tag_read_b, at_read) == 0) && (retire_lane(tag_conflict_l, at_ack) == 1))))) begin
        fail($sformatf("BIConflictAck C of tag %0d (slot 3) committed at cycle %0d, ahead of DRS R of tag %0d (slot 1) at cycle %0d, after %s at cycle %0d",
                       tag_conflict_l, at_ack, tag_read_b, at_read, verdict_name, fail_verdict));
      end

      // Expect the outcome "completion, then Ack": no resolve, R checked
      // against S, and the snoop's result I left in the shadow line
      if (resolve_count != 0) begin
        fail($sformatf("BIConflictAck C resolved line %0d while R was in flight, so R is checked against the snoop's result",
                       resolve_log_line[0]));
      end
      for (int r = 0; (r < record_count) && (r < 16); r++) begin
        if ((record_log_code[r] == 2) && (record_log_tag[r] == tag_read_b)) begin
          fail($sformatf("meta mismatch record (code 2) for DRS R of tag %0d, which was served with S as expected at its issue",
                         tag_read_b));
        end
      end
      final_state = -1;
      for (int m = 0; (m < meta_count) && (m < 16); m++) begin
        if (meta_word[m] / 4 == LINE_SHARED) begin
          final_state = meta_word[m] % 4;
        end
      end
      $display("  final meta-state of line %0d: %0d", LINE_SHARED, final_state);
      if (final_state != 0) begin
        fail($sformatf("final meta-state of line %0d is %0d, the snoop's result is I (0)", LINE_SHARED, final_state));
      end
    end

    if ((test_case == "pair_resolve") || (test_case == "pair_resolve_behind")) begin
      int at [0:3];
      string seen;
      $display("commits of the timed flit");
      at[0] = retire_cycle(tag_write_w, half_read[worst_copy][0]);
      at[1] = snoop_cycle(LINE_L, half_read[worst_copy][0]);
      at[2] = retire_cycle(tag_read_a, half_read[worst_copy][0]);
      at[3] = retire_cycle(tag_conflict_m, half_read[worst_copy][0]);
      $display("  slot 0, Cmp of tag %0d (macro %0d): cycle %0d, lane %0d", tag_write_w, tag_write_w[7], at[0],
               retire_lane(tag_write_w, at[0]));
      $display("  slot 1, BISnp of line %0d: cycle %0d", LINE_L, at[1]);
      $display("  slot 2, DRS of tag %0d (macro %0d, line %0d): cycle %0d, lane %0d", tag_read_a, tag_read_a[7], LINE_L, at[2],
               retire_lane(tag_read_a, at[2]));
      $display("  slot 3, BIConflictAck of tag %0d (macro %0d, line %0d): cycle %0d, lane %0d", tag_conflict_m, tag_conflict_m[7],
               LINE_M, at[3], retire_lane(tag_conflict_m, at[3]));

      // Expect link order, with the pairs that the case was built for
      for (int i = 0; i < 4; i++) begin
        if (at[i] < 0) begin
          fail($sformatf("slot %0d of the timed flit never committed", i));
        end else if ((i > 0) && (at[i] < at[i - 1])) begin
          fail($sformatf("slot %0d of the timed flit committed at cycle %0d, ahead of slot %0d", i, at[i], i - 1));
        end
      end
      if ((test_case == "pair_resolve") && ((at[0] != at[1]) || (at[2] != at[3]))) begin
        fail("the timed flit did not commit as the pairs Cmp and BISnp, DRS and BIConflictAck");
      end
      if ((test_case == "pair_resolve_behind") && (at[1] != at[2])) begin
        fail("the BISnp and the DRS of its line did not commit together");
      end

      // Expect the outcome of committing the messages one after the other
      for (int r = 0; (r < snoop_log_count) && (r < LOG_DEPTH); r++) begin
        if ((snoop_log_line[r] == LINE_L) && !snoop_log_conflict[r]) begin
          fail($sformatf("BISnp of line %0d answered at once, with its read in flight", LINE_L));
        end
      end
      seen = "";
      for (int r = 0; (r < resolve_count) && (r < 16); r++) begin
        seen = {seen, $sformatf(" %0d", resolve_log_line[r])};
      end
      $display("  resolves of lines%s, at most one in a cycle", seen);
      if ((resolve_count != 3) || (resolve_log_line[0] != LINE_M) || (resolve_log_line[1] != LINE_N) ||
          (resolve_log_line[2] != LINE_P)) begin
        fail($sformatf("%0d resolves (lines%s), expected lines %0d, %0d and %0d", resolve_count, seen, LINE_M, LINE_N, LINE_P));
      end else if (resolve_log_cycle[0] != at[3]) begin
        fail($sformatf("resolve of line %0d at cycle %0d, its BIConflictAck at cycle %0d", LINE_M, resolve_log_cycle[0], at[3]));
      end
    end
  endtask

  // Cases behind the flit of eight macro 0 retires
  task run_worst_case();
    // Issue twelve requests in tracker macro 0. The pick alternates between
    // the macros, so every other request takes a macro 1 tag: the read that
    // will hold a snoop, and writes completed at the end.
    $display("requests");
    requested = 0;
    others = 0;
    while (requested < 12) begin
      logic [7:0] tag;
      if (free_tag[7] == 1'b0) begin
        case (requested)
          0, 1, 2, 10: issue(2'd1, 9'd20 + 9'(requested), tag, "read");
          11: issue(2'd1, RESOLVED_LINE, tag, "read of the line to resolve");
          default: issue(2'd2, 9'd30 + 9'(requested), tag, "write");
        endcase
        macro0_tag[requested] = tag;
        requested++;
      end else if (!held_issued) begin
        issue(2'd1, HELD_LINE, tag_held_read, "read of the line to hold");
        held_issued = 1'b1;
      end else begin
        issue(2'd2, 9'd100 + 9'(others), tag, "other write");
        other_tag[others] = tag;
        others++;
      end
    end
    idle(4);

    // Snoop both lines with reads in flight, then send the two BIConflicts
    $display("snoops on the two lines");
    flit_snoop = '0;
    flit_snoop = put_slot(flit_snoop, 4, snoop_word(RESOLVED_LINE, 1'b1, 8'd1));
    flit_snoop = put_slot(flit_snoop, 5, snoop_word(HELD_LINE, 1'b0, 8'd2));
    send_copy("two BISnps", flit_snoop);
    for (int wait_cycles = 0; (wait_cycles < 20) && (conflict_count < 2); wait_cycles++) begin
      tick();
    end
    issue(2'd3, RESOLVED_LINE, tag_conflict_resolved, "BIConflict");
    issue(2'd3, HELD_LINE, tag_conflict_held, "BIConflict");

    // Answer the first BIConflict only. Its read is held by the device until
    // the BIRsp, so its completion follows the ack and is a resolved DRS.
    flit_answer = put_slot('0, 0, tag_word(KIND_ACK, tag_conflict_resolved, 2'd0));
    send_copy("BIConflictAck of the line to resolve", flit_answer);
    idle(100);

    // Build a flit of eight completions on macro 0. Two retires on one macro
    // never commit together, so the seven that wait for half 1's verdict
    // take one cycle each, and the next flit's half 0 waits behind them.
    flit_before = '0;
    flit_before = put_slot(flit_before, 0, tag_word(KIND_DRS, macro0_tag[0], 2'd0));
    flit_before = put_slot(flit_before, 1, tag_word(KIND_DRS, macro0_tag[1], 2'd0));
    flit_before = put_slot(flit_before, 2, tag_word(KIND_DRS, macro0_tag[2], 2'd0));
    for (int s = 3; s < 8; s++) begin
      flit_before = put_slot(flit_before, s, tag_word(KIND_CMP, macro0_tag[s], 2'd0));
    end
    flit_before = put_line(flit_before, 0, {16{32'h11110000}});
    flit_before = put_line(flit_before, 1, {16{32'h22220000}});
    flit_before = put_line(flit_before, 2, {16{32'h33330000}});

    // Build the timed flit of the case, sent right after it, and list what
    // is left to complete. Every case keeps to section Device behaviour of
    // the interface: at most four BISnps unanswered, held snoops included,
    // one BISnp a line until its BIRsp, and a BIConflictAck after the
    // completions already served and never behind a held request. Before the
    // timed flit the device holds one snoop (line 60, whose read it holds)
    // and has the BIRsp of the snoop on line 50, after which it may serve
    // the read of line 50 and snoop the line again.
    flit_worst = '0;
    rest_count = 0;
    answer_later = 1'b0;
    snoop_again = 1'b0;
    expect_meta_count = 0;
    expect_snoops = 5;
    expect_conflicts = 2;
    expect_acks = 2;
    if ((test_case == "half1") || (test_case == "half1_same_line")) begin
      // Time half 1 at slot 7. Half 0 is all macro 0 retires, so it commits
      // one item a cycle, and the BIConflictAck answers the held snoop
      // without waiting for its read. With the held snoop and three new ones
      // the device has four BISnps unanswered.
      worst_name = "two Cmp, two DRS, three BISnps and a BIConflictAck";
      case_half = 1;
      case_slot = 7;
      flit_worst = put_slot(flit_worst, 0, tag_word(KIND_CMP, macro0_tag[8], 2'd0));
      flit_worst = put_slot(flit_worst, 1, tag_word(KIND_CMP, macro0_tag[9], 2'd0));
      flit_worst = put_slot(flit_worst, 2, tag_word(KIND_DRS, macro0_tag[10], 2'd0));
      flit_worst = put_slot(flit_worst, 3, tag_word(KIND_DRS, macro0_tag[11], 2'd3));
      flit_worst = put_slot(flit_worst, 4, snoop_word(9'd70, 1'b0, 8'd3));
      flit_worst = put_slot(flit_worst, 5, snoop_word(9'd71, 1'b0, 8'd4));
      flit_worst = put_slot(flit_worst, 6, snoop_word(9'd72, 1'b0, 8'd5));
      flit_worst = put_slot(flit_worst, 7, tag_word(KIND_ACK, tag_conflict_held, 2'd0));
      flit_worst = put_line(flit_worst, 0, {16{32'h44440000}});
      flit_worst = put_line(flit_worst, 1, {16{32'h55550000}});
      expect_meta(RESOLVED_LINE, 2'd3);
      if (test_case == "half1_same_line") begin
        // Move the first BISnp to line 50, right behind its resolved read.
        // The device served that read and may snoop the line again, both
        // after the BIRsp of the first snoop. The BISnp finds the read
        // retired and is answered at once.
        worst_name = "two Cmp, two DRS, BISnps on lines 50, 71 and 72 and a BIConflictAck";
        flit_worst = put_slot(flit_worst, 4, snoop_word(RESOLVED_LINE, 1'b0, 8'd3));
        expect_meta(RESOLVED_LINE, 2'd0);
      end else begin
        expect_meta(9'd70, 2'd0);
      end
      expect_meta(9'd71, 2'd0);
      expect_meta(9'd72, 2'd0);
    end else if (test_case == "half1_slot6") begin
      // Time half 1 at slot 6, the BIConflictAck of the held snoop behind two
      // BISnps, with a third BISnp behind it. Half 0 and the device's four
      // unanswered BISnps are as in the slot 7 case.
      worst_name = "two Cmp, two DRS, two BISnps, a BIConflictAck and a BISnp";
      case_half = 1;
      case_slot = 6;
      flit_worst = put_slot(flit_worst, 0, tag_word(KIND_CMP, macro0_tag[8], 2'd0));
      flit_worst = put_slot(flit_worst, 1, tag_word(KIND_CMP, macro0_tag[9], 2'd0));
      flit_worst = put_slot(flit_worst, 2, tag_word(KIND_DRS, macro0_tag[10], 2'd0));
      flit_worst = put_slot(flit_worst, 3, tag_word(KIND_DRS, macro0_tag[11], 2'd3));
      flit_worst = put_slot(flit_worst, 4, snoop_word(9'd70, 1'b0, 8'd3));
      flit_worst = put_slot(flit_worst, 5, snoop_word(9'd71, 1'b0, 8'd4));
      flit_worst = put_slot(flit_worst, 6, tag_word(KIND_ACK, tag_conflict_held, 2'd0));
      flit_worst = put_slot(flit_worst, 7, snoop_word(9'd72, 1'b0, 8'd5));
      flit_worst = put_line(flit_worst, 0, {16{32'h44440000}});
      flit_worst = put_line(flit_worst, 1, {16{32'h55550000}});
      expect_meta(RESOLVED_LINE, 2'd3);
      expect_meta(9'd70, 2'd0);
      expect_meta(9'd71, 2'd0);
      expect_meta(9'd72, 2'd0);
    end else begin
      // Time half 0 at slot 3, behind three BISnps. Half 0's items are ready
      // four cycles before half 1's, and wait behind the last of the flit of
      // eight retires. The held snoop stays held, so with the three new
      // BISnps the device has four unanswered, and the held snoop is
      // answered in a later flit.
      case_half = 0;
      case_slot = 3;
      answer_later = 1'b1;
      flit_worst = put_slot(flit_worst, 0, snoop_word(9'd70, 1'b0, 8'd3));
      flit_worst = put_slot(flit_worst, 1, snoop_word(9'd71, 1'b0, 8'd4));
      flit_worst = put_slot(flit_worst, 2, snoop_word(9'd72, 1'b0, 8'd5));
      expect_meta(9'd70, 2'd0);
      expect_meta(9'd71, 2'd0);
      if (test_case == "half0") begin
        worst_name = "three BISnps and a Cmp";
        flit_worst = put_slot(flit_worst, 3, tag_word(KIND_CMP, macro0_tag[8], 2'd0));
        expect_meta(9'd72, 2'd0);
        add_rest(tag_word(KIND_DRS, macro0_tag[10], 2'd0));
        add_rest(tag_word(KIND_DRS, macro0_tag[11], 2'd3));
        expect_meta(RESOLVED_LINE, 2'd3);
      end else if (test_case == "half0_ack") begin
        // Answer the held snoop in slot 3 instead. The ack needs no
        // completion first, because the device holds the read of line 60.
        answer_later = 1'b0;
        worst_name = "three BISnps and a BIConflictAck";
        flit_worst = put_slot(flit_worst, 3, tag_word(KIND_ACK, tag_conflict_held, 2'd0));
        expect_meta(9'd72, 2'd0);
        add_rest(tag_word(KIND_DRS, macro0_tag[10], 2'd0));
        add_rest(tag_word(KIND_DRS, macro0_tag[11], 2'd3));
        expect_meta(RESOLVED_LINE, 2'd3);
      end else if (test_case == "half0_resolved") begin
        // Send the read of line 50 in slot 3 as the flit's first DRS. The
        // device served it after the BIRsp of that line's snoop.
        worst_name = "three BISnps and a resolved DRS";
        flit_worst = put_slot(flit_worst, 3, tag_word(KIND_DRS, macro0_tag[11], 2'd3));
        flit_worst = put_line(flit_worst, 0, {16{32'h55550000}});
        expect_meta(9'd72, 2'd0);
        expect_meta(RESOLVED_LINE, 2'd3);
        add_rest(tag_word(KIND_DRS, macro0_tag[10], 2'd0));
      end else begin
        // Snoop line 50 again in slot 2, ahead of its resolved read in slot
        // 3. After the BIRsp of the first snoop the device may send the new
        // BISnp and serve the held read, and it has four BISnps unanswered
        // (lines 70, 71, 50 and the held 60). The new BISnp meets the read in
        // flight, so it is held and answered after its own BIConflict.
        worst_name = "BISnps on lines 70, 71 and 50 and the resolved DRS of line 50";
        snoop_again = 1'b1;
        expect_conflicts = 3;
        expect_acks = 3;
        flit_worst = put_slot(flit_worst, 2, snoop_word(RESOLVED_LINE, 1'b0, 8'd5));
        flit_worst = put_slot(flit_worst, 3, tag_word(KIND_DRS, macro0_tag[11], 2'd3));
        flit_worst = put_line(flit_worst, 0, {16{32'h55550000}});
        expect_meta(RESOLVED_LINE, 2'd3);
        expect_meta(RESOLVED_LINE, 2'd0);
        add_rest(tag_word(KIND_DRS, macro0_tag[10], 2'd0));
      end
    end
    add_rest(tag_word(KIND_DRS, tag_held_read, 2'd0));
    expect_meta(HELD_LINE, 2'd0);
    if ((case_half == 0) && (test_case != "half0")) begin
      add_rest(tag_word(KIND_CMP, macro0_tag[8], 2'd0));
    end
    if (case_half == 0) begin
      add_rest(tag_word(KIND_CMP, macro0_tag[9], 2'd0));
    end
    for (int o = 0; o < others; o++) begin
      add_rest(tag_word(KIND_CMP, other_tag[o], 2'd0));
    end

    $display("worst case");
    send_copy("eight completions on macro 0", flit_before);
    worst_copy = copies_sent;
    send_copy(worst_name, flit_worst);
    idle(100);

    // Answer the held snoop and, in the same line case, the new one on line
    // 50, whose read has completed. The held read of line 60 follows the
    // BIRsp of its snoop.
    if (answer_later) begin
      $display("answers");
      flit_answer = put_slot('0, 0, tag_word(KIND_ACK, tag_conflict_held, 2'd0));
      if (snoop_again) begin
        issue(2'd3, RESOLVED_LINE, tag_conflict_again, "BIConflict");
        flit_answer = put_slot(flit_answer, 1, tag_word(KIND_ACK, tag_conflict_again, 2'd0));
      end
      send_copy(snoop_again ? "BIConflictAcks of lines 60 and 50" : "BIConflictAck of line 60", flit_answer);
      idle(100);
    end

    // Complete the held read and the other writes
    $display("remaining completions");
    send_rest();
    idle(24);
  endtask

  initial begin
    // Take the budget and, for the bad-input run, a tighter one and stamps taken early
    errors = 0;
    budget = 8;
    if ($value$plusargs("budget=%d", budget)) begin
      $display("budget set to %0d cycles", budget);
    end
    stamp_early = 8'd0;
    if ($value$plusargs("stamp_early=%d", stamp_early)) begin
      $display("verdict stamps %0d cycles early", stamp_early);
    end
    replay_accepted = 1'b0;
    if ($test$plusargs("replay_accepted")) begin
      replay_accepted = 1'b1;
      $display("the returned copy is accepted again, without the consumed flag");
    end
    test_case = "half1";
    if ($value$plusargs("case=%s", test_case)) begin
      $display("case %s", test_case);
    end
    ack_case = (test_case == "ack_behind_drs_failed") || (test_case == "ack_behind_drs_lost");
    standalone_case = (test_case == "full_drs") || (test_case == "full_drs_after") || (test_case == "half1_failed") ||
                  (test_case == "half1_lost") || (test_case == "pair_resolve") || (test_case == "pair_resolve_behind") ||
                  ack_case;
    if ((test_case != "half1") && (test_case != "half1_slot6") && (test_case != "half1_same_line") && (test_case != "half0") &&
        (test_case != "half0_ack") && (test_case != "half0_resolved") && (test_case != "half0_same_line") && !standalone_case) begin
      $display("ERROR cycle 0: unknown case %s", test_case);
      $display("0 passed, 1 failed (1 errors)");
      $finish;
    end
    cycle = 0;
    cycle_count = 32'd0;
    core_reset = 1'b1;
    core_ready = 1'b0;
    fc_valid = 1'b0;
    fc_data = '0;
    fc_index = 3'd0;
    fc_flit_id = 4'd0;
    fc_drop = 1'b0;
    fc_consumed = 1'b0;
    verdict_valid = 1'b0;
    verdict_half = 1'b0;
    verdict_flit_id = 4'd0;
    verdict_accept = 1'b0;
    verdict_stamp = 8'd0;
    credit_overflow = 1'b0;
    query_line = 9'd0;
    issue_valid = 1'b0;
    issue_tag = 8'd0;
    issue_kind = 2'd0;
    issue_line = 9'd0;
    issue_meta = 2'd0;
    issue_valid_bit = 1'b0;
    issue_write_count = 8'd0;
    write_valid = 1'b0;
    write_line = 9'd0;
    write_data = '0;
    log_full = 1'b0;
    read_meta = 2'd0;
    read_checked = 1'b0;
    copy_id = 4'd0;
    copies_sent = 0;
    held_issued = 1'b0;
    conflict_count = 0;
    ack_count = 0;
    snoop_count = 0;
    record_count = 0;
    meta_count = 0;
    resolve_count = 0;
    for (int v = 0; v < 8; v++) begin
      verdict_due[v] = -1;
    end
    retire_log_count = 0;
    snoop_log_count = 0;

    repeat (4) @(posedge core_clock);
    #0.1;
    core_reset = 1'b0;
    core_ready = 1'b1;
    idle(4);

    if (standalone_case) begin
      run_standalone_case();
    end else begin
      run_worst_case();
    end

    // Work out both figures for every half
    $display("figures (last beat read to commit, in core cycles)");
    largest_timed = 0;
    largest_first = 0;
    timed_halves = 0;
    for (int c = 0; c < copies_sent; c++) begin
      for (int h = 0; h < 2; h++) begin
        int timed;
        int first;
        string line;
        figure_timed[c][h] = -1;
        figure_first[c][h] = -1;
        if (first_slot[c][h] < 0) begin
          continue;
        end
        line = $sformatf("  copy %0d half %0d (%s): last beat read at cycle %0d", c + 1, h, copy_name[c], half_read[c][h]);
        first = commit_cycle(first_word[c][h], half_read[c][h]);
        if (first < 0) begin
          fail($sformatf("copy %0d half %0d: slot %0d never committed", c + 1, h, first_slot[c][h]));
        end else begin
          figure_first[c][h] = first - half_read[c][h];
          line = {line, $sformatf("; first message (slot %0d) %0d", first_slot[c][h], first - half_read[c][h])};
          largest_first = (first - half_read[c][h] > largest_first) ? first - half_read[c][h] : largest_first;
        end
        if (timed_slot[c][h] >= 0) begin
          timed_halves++;
          timed = retire_cycle(timed_tag[c][h], half_read[c][h]);
          if (timed < 0) begin
            fail($sformatf("copy %0d half %0d: tag %0d never retired", c + 1, h, timed_tag[c][h]));
          end else begin
            figure_timed[c][h] = timed - half_read[c][h];
            line = {line, $sformatf("; first tag retire (slot %0d, tag %0d) %0d", timed_slot[c][h], timed_tag[c][h],
                                    timed - half_read[c][h])};
            largest_timed = (timed - half_read[c][h] > largest_timed) ? timed - half_read[c][h] : largest_timed;

            // Check the LATENCY figure against the bench's own
            if (!monitor_figure.exists(timed)) begin
              fail($sformatf("copy %0d half %0d: no LATENCY figure for the retire at cycle %0d", c + 1, h, timed));
            end else if (monitor_figure[timed] != timed - half_read[c][h]) begin
              fail($sformatf("copy %0d half %0d: LATENCY figure %0d, the bench measured %0d", c + 1, h, monitor_figure[timed],
                             timed - half_read[c][h]));
            end
          end
        end
        $display("%s", line);
      end
    end

    // Expect each BISnp of an accepted half to commit once
    foreach (snoop_expected[snooped]) begin
      if (snoop_commits(9'(snooped)) != snoop_expected[snooped]) begin
        fail($sformatf("BISnp of line %0d committed %0d times, sent %0d times in accepted halves", snooped, snoop_commits(9'(snooped)),
                       snoop_expected[snooped]));
      end
    end

    // Check that the case was reached as built
    if ((conflict_count != expect_conflicts) || (ack_count != expect_acks) || (snoop_count != expect_snoops)) begin
      fail($sformatf("%0d BISnps, %0d held and %0d answered by an ack; expected %0d, %0d and %0d", snoop_count, conflict_count,
                     ack_count, expect_snoops, expect_conflicts, expect_acks));
    end
    if (timed_slot[worst_copy][case_half] != case_slot) begin
      fail($sformatf("copy %0d half %0d is timed at slot %0d, the case times slot %0d", worst_copy + 1, case_half,
                     timed_slot[worst_copy][case_half], case_slot));
    end

    // Expect each resolved DRS and each answered snoop to write the snoop's
    // result, in commit order (Sousaphone-HEX interface, section Snoops)
    begin
      string expected;
      string seen;
      logic  same;
      expected = "";
      seen = "";
      same = (meta_count == expect_meta_count);
      for (int m = 0; m < expect_meta_count; m++) begin
        expected = {expected, $sformatf(" %0d:%0d", expect_meta_word[m] / 4, expect_meta_word[m] % 4)};
      end
      for (int m = 0; (m < meta_count) && (m < 16); m++) begin
        seen = {seen, $sformatf(" %0d:%0d", meta_word[m] / 4, meta_word[m] % 4)};
        if ((m < expect_meta_count) && (meta_word[m] != expect_meta_word[m])) begin
          same = 1'b0;
        end
      end
      if (!same) begin
        fail($sformatf("%0d meta updates (line:state%s), expected%s", meta_count, seen, expected));
      end
    end
    if (record_count != 0) begin
      fail($sformatf("%0d error records for traffic without faults", record_count));
    end
    if (tags_in_flight != 9'd0) begin
      fail($sformatf("%0d tags still in flight", tags_in_flight));
    end
    if (monitor_figure.num() != timed_halves) begin
      fail($sformatf("%0d LATENCY figures, the bench timed %0d halves", monitor_figure.num(), timed_halves));
    end

    if (standalone_case) begin
      check_standalone_case();
    end

    // Hold both figures to the budget
    $display("case %s: copy %0d half %0d, %0d cycles to the first tag retire (slot %0d), %0d to the first message (slot %0d)",
             test_case, worst_copy + 1, case_half, figure_timed[worst_copy][case_half], timed_slot[worst_copy][case_half],
             figure_first[worst_copy][case_half], first_slot[worst_copy][case_half]);
    $display("largest: %0d cycles to the first tag retire, %0d to the first message", largest_timed, largest_first);
    if (largest_timed > budget) begin
      fail($sformatf("receive latency %0d cycles to the first tag retire, the budget is %0d", largest_timed, budget));
    end
    if (largest_first > budget) begin
      fail($sformatf("receive latency %0d cycles to the first message, the budget is %0d", largest_first, budget));
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
