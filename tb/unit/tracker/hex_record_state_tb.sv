// Checker record state unit test

`timescale 1ns / 1ps

module hex_record_state_tb;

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

  int errors;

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
  logic [3:0] copy_id;

  task schedule_verdict(input logic half, input logic accept);
    for (int v = 0; v < 8; v++) begin
      if (verdict_due[v] < 0) begin
        verdict_due[v] = cycle + 2;
        verdict_due_half[v] = half;
        verdict_due_id[v] = copy_id;
        verdict_due_accept[v] = accept;
        verdict_due_stamp[v] = cycle_count[7:0] - 8'd1;
        return;
      end
    end
    fail("verdict schedule full");
  endtask

  // Hold the early read until lane 0 frees line 2

  logic       early_armed;
  logic [8:0] early_line;
  logic [7:0] early_tag;
  int         early_issue_cycle;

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
        verdict_due[v] = -1;
      end
    end
    if (early_armed && retire_valid[0] && retire_free[0] && (retire_line[0] == 9'd2)) begin
      early_armed = 1'b0;
      issue_now(2'd1, early_line, early_tag, "early read");
      early_issue_cycle = cycle;
    end
  endtask

  // Drive one issue in this cycle, with the tag that the pick offers
  task issue_now(input logic [1:0] kind, input logic [8:0] line, output logic [7:0] tag, input string name);
    query_line = line;
    #0.01;
    if (!free_tag_valid) begin
      fail($sformatf("%s: no free tag", name));
    end
    if ((kind != 2'd3) && query_blocked) begin
      fail($sformatf("%s: line %0d is blocked", name, line));
    end
    tag = free_tag;
    issue_valid = 1'b1;
    issue_tag = tag;
    issue_kind = kind;
    issue_line = line;
    issue_meta = (kind == 2'd2) ? 2'd2 : 2'd0;
    issue_valid_bit = (kind == 2'd2);
    if (kind == 2'd2) begin
      write_valid = 1'b1;
      write_line = line;
      write_data = {16{32'h5a5a0000 | 32'(line)}};
    end
    $display("  cycle %0d: %s, tag %0d kind %0d line %0d", cycle, name, tag, kind, line);
  endtask

  task issue(input logic [1:0] kind, input logic [8:0] line, output logic [7:0] tag, input string name);
    issue_now(kind, line, tag, name);
    tick();
  endtask

  // Flit contents

  function automatic logic [2047:0] put_slot(input logic [2047:0] flit, input int slot, input logic [31:0] word);
    logic [2047:0] result;
    result = flit;
    result[256 * ((slot < 4) ? 0 : 4) + 32 * (1 + slot % 4) +: 32] = word;
    return result;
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

  function automatic logic [31:0] drs_word(input logic [7:0] tag);
    return {4'd3, 18'd0, 2'd0, tag};
  endfunction

  // Send one copy of a flit, numbered as the flit check numbers it
  task send_copy(input string name, input logic [2047:0] flit, input logic accept0, input logic accept1,
                 input logic consumed, input logic drop);
    copy_id = copy_id + 4'd1;
    $display("  cycle %0d: copy %0d, %s", cycle, copy_id, name);
    for (int b = 0; b < 8; b++) begin
      fc_valid = 1'b1;
      fc_data = flit[256 * b +: 256];
      fc_index = b;
      fc_flit_id = copy_id;
      fc_drop = drop;
      fc_consumed = consumed;
      if (b == 3) begin
        schedule_verdict(1'b0, accept0);
      end
      if (b == 7) begin
        schedule_verdict(1'b1, accept1);
      end
      tick();
    end
  endtask

  task idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Record the outcomes at the checker ports

  int          meta_count;
  logic [8:0]  meta_line [0:15];
  logic [1:0]  meta_state [0:15];
  int          retire_cycle [0:255];
  int          conflict_count;
  int          ack_count;

  always @(negedge core_clock) begin
    if (!core_reset) begin
      for (int e = 0; e < 2; e++) begin
        if (retire_valid[e]) begin
          retire_cycle[retire_tag[e]] = cycle;
          $display("  cycle %0d: lane %0d retires tag %0d, line %0d", cycle, e, retire_tag[e], retire_line[e]);
        end
      end
      for (int e = 0; e < 2; e++) if (meta_update[e]) begin
        $display("  cycle %0d: meta update of line %0d to %0d", cycle, meta_update_line[e], meta_update_state[e]);
        if (meta_count < 16) begin
          meta_line[meta_count] = meta_update_line[e];
          meta_state[meta_count] = meta_update_state[e];
        end
        meta_count++;
      end
      for (int e = 0; e < 2; e++) if (snoop_commit[e]) begin
        $display("  cycle %0d: BISnp of line %0d committed, conflict %b", cycle, snoop_line[e], snoop_conflict[e]);
        if (snoop_conflict[e]) begin
          conflict_count++;
        end
      end
      if (ack_commit) begin
        $display("  cycle %0d: BIConflictAck answers line %0d", cycle, ack_line);
        ack_count++;
      end
      if (log_valid) begin
        $display("  cycle %0d: error record code %0d tag %0d", cycle, log_record[3:0], log_record[11:4]);
      end
    end
  end

  // Lines and flits of the test
  localparam logic [8:0] READ_LINE = 9'd5;
  localparam logic [8:0] SNOOP_LINE = 9'd10;
  localparam logic [8:0] WRITE_LINE = 9'd2;

  logic [7:0]    tag_read;
  logic [7:0]    tag_write;
  logic [7:0]    tag_first;
  logic [7:0]    tag_second;
  logic [7:0]    tag_late_first;
  logic [7:0]    tag_late_second;
  logic [7:0]    tag_again;
  logic [7:0]    tag_conflict;
  logic [2047:0] flit_n;
  logic [2047:0] flit_idle;
  logic [2047:0] flit_snoop;
  logic [2047:0] flit_ack;
  logic [2047:0] flit_early;
  logic [2047:0] flit_last;

  initial begin
    errors = 0;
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
    copy_id = 4'd0;
    early_armed = 1'b0;
    early_issue_cycle = -1;
    meta_count = 0;
    conflict_count = 0;
    ack_count = 0;
    for (int v = 0; v < 8; v++) begin
      verdict_due[v] = -1;
    end
    for (int t = 0; t < 256; t++) begin
      retire_cycle[t] = -1;
    end

    repeat (4) @(posedge core_clock);
    #0.1;
    core_reset = 1'b0;
    core_ready = 1'b1;
    idle(4);

    // Issue a read, the write of line 2 and four reads for the other DRS slots
    $display("requests");
    issue(2'd1, READ_LINE, tag_read, "read");
    tick();
    issue(2'd2, WRITE_LINE, tag_write, "write");
    tick();
    issue(2'd1, 9'd20, tag_first, "read");
    tick();
    issue(2'd1, 9'd30, tag_late_first, "read");
    tick();
    issue(2'd1, 9'd21, tag_second, "read");
    tick();
    issue(2'd1, 9'd31, tag_late_second, "read");
    idle(4);

    // Build flit N, whose third completion is the read's
    flit_idle = '0;
    flit_n = '0;
    flit_n = put_slot(flit_n, 0, drs_word(tag_first));
    flit_n = put_slot(flit_n, 1, drs_word(tag_second));
    flit_n = put_slot(flit_n, 2, drs_word(tag_read));
    flit_n = put_line(flit_n, 0, {16{32'h11110000}});
    flit_n = put_line(flit_n, 1, {16{32'h22220000}});
    flit_n = put_line(flit_n, 2, {16{32'h33330000}});

    // Fail half 1 of N, and repeat the request before the device answers it
    $display("replay of flit N, requested twice");
    send_copy("flit N, half 1 fails", flit_n, 1'b1, 1'b0, 1'b0, 1'b0);
    send_copy("flit N+1, dropped", flit_idle, 1'b0, 1'b0, 1'b0, 1'b1);
    send_copy("flit N+2, dropped", flit_idle, 1'b0, 1'b0, 1'b0, 1'b1);
    send_copy("flit N returned, half 0 consumed", flit_n, 1'b0, 1'b1, 1'b1, 1'b0);
    send_copy("flit N+1", flit_idle, 1'b1, 1'b1, 1'b0, 1'b0);
    idle(4);

    // Take the read's tag again for the snooped line, then snoop and resolve that line
    $display("tag %0d again, snooped and resolved", tag_read);
    issue(2'd1, SNOOP_LINE, tag_again, "read");
    if (tag_again != tag_read) begin
      fail($sformatf("the pick offered tag %0d, the test needs tag %0d again", tag_again, tag_read));
    end
    send_copy("flit N+2", flit_idle, 1'b1, 1'b1, 1'b0, 1'b0);
    flit_snoop = put_slot('0, 4, {4'd4, 10'd0, 8'd7, 1'b1, SNOOP_LINE});
    send_copy("flit N+3, BISnp of the snooped line", flit_snoop, 1'b1, 1'b1, 1'b0, 1'b0);
    for (int wait_cycles = 0; (wait_cycles < 20) && (conflict_count == 0); wait_cycles++) begin
      tick();
    end
    issue(2'd3, SNOOP_LINE, tag_conflict, "BIConflict");
    send_copy("flit N+4", flit_idle, 1'b1, 1'b1, 1'b0, 1'b0);
    flit_ack = put_slot('0, 0, {4'd2, 20'd0, tag_conflict});
    send_copy("flit N+5, BIConflictAck", flit_ack, 1'b1, 1'b1, 1'b0, 1'b0);

    // Send the old copies that the repeated request brings. The third DRS of
    // the old N takes record 2, finds its tag in flight again and reads the
    // resolved state of line 10.
    $display("old copies after the repeated request");
    send_copy("flit N, old", flit_n, 1'b0, 1'b0, 1'b0, 1'b0);
    send_copy("flit N+1, old", flit_idle, 1'b0, 1'b0, 1'b0, 1'b0);
    send_copy("flit N+2, old", flit_idle, 1'b0, 1'b0, 1'b0, 1'b0);
    send_copy("flit N+3, old", flit_snoop, 1'b0, 1'b0, 1'b0, 1'b0);
    send_copy("flit N+4, old", flit_idle, 1'b0, 1'b0, 1'b0, 1'b0);
    send_copy("flit N+5, old", flit_ack, 1'b0, 1'b0, 1'b0, 1'b0);

    // Complete the write, then send a third DRS for a tag that is issued only
    // later, as lane 0 frees line 2, for a read of line 0. That DRS takes
    // record 2 with no data check, so the record keeps line 10's state.
    early_line = 9'd0;
    if ($value$plusargs("early_line=%d", early_line)) begin
      $display("early read of line %0d", early_line);
    end
    early_tag = free_tag;
    early_armed = 1'b1;
    $display("completion of tag %0d ahead of its request", early_tag);
    flit_early = '0;
    flit_early = put_slot(flit_early, 0, {4'd1, 20'd0, tag_write});
    flit_early = put_slot(flit_early, 1, drs_word(tag_late_first));
    flit_early = put_slot(flit_early, 2, drs_word(tag_late_second));
    flit_early = put_slot(flit_early, 3, drs_word(early_tag));
    flit_early = put_line(flit_early, 0, {16{32'h44440000}});
    flit_early = put_line(flit_early, 1, {16{32'h55550000}});
    flit_early = put_line(flit_early, 2, {16{32'h66660000}});
    // Check that record 2 holds line 10 resolved to S
    if ((u_checker.record_line[2] != SNOOP_LINE) || (u_checker.record_state[2] != 2'b11)) begin
      fail($sformatf("record 2 holds line %0d in state %0d, the test needs line %0d resolved to S",
                     u_checker.record_line[2], u_checker.record_state[2], SNOOP_LINE));
    end
    send_copy("flit N+6, early completion", flit_early, 1'b1, 1'b1, 1'b0, 1'b0);

    // Complete the snooped read
    flit_last = '0;
    flit_last = put_slot(flit_last, 0, drs_word(tag_again));
    flit_last = put_line(flit_last, 0, {16{32'h77770000}});
    send_copy("flit N+7, completion of the snooped read", flit_last, 1'b1, 1'b1, 1'b0, 1'b0);
    idle(20);

    // Check that the case was reached
    $display("checks");
    if (early_issue_cycle < 0) begin
      fail("lane 0 never freed line 2 while the early read waited");
    end
    if (retire_cycle[early_tag] <= early_issue_cycle) begin
      fail($sformatf("the early completion of tag %0d did not retire its read", early_tag));
    end
    if ((conflict_count != 1) || (ack_count != 1)) begin
      fail($sformatf("%0d snoop conflicts and %0d answers, expected 1 and 1", conflict_count, ack_count));
    end

    // Expect one meta update, at the snooped read's completion after its
    // BIConflictAck (Sousaphone-HEX interface, section Snoops)
    if ((meta_count != 1) || (meta_line[0] != SNOOP_LINE) || (meta_state[0] != 2'd3)) begin
      fail($sformatf("%0d meta updates, the first of line %0d to %0d; expected one, of line %0d to 3", meta_count,
                     meta_line[0], meta_state[0], SNOOP_LINE));
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
