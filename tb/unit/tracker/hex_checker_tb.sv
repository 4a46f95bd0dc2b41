// Checker, tracker and bank unit test

`timescale 1ns / 1ps

module hex_checker_tb;

  localparam int TRAFFIC_CYCLES = 24000;
  localparam int RESET_AT = 9000;
  localparam int READY_AFTER = 400;
  localparam int RESERVE_CYCLES = 300;

  localparam int CLASS_CMP = 1;
  localparam int CLASS_ACK = 2;
  localparam int CLASS_DRS = 3;
  localparam int CLASS_SNOOP = 4;
  localparam int CLASS_BAD = 15;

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
  // Snoop answers and meta updates by lane, lane 0 the older. The checker
  // answers a BIConflictAck on lane 0 only, so that lane 1 is tied off.
  wire [1:0]        snoop_commit;
  wire [1:0][8:0]   snoop_line;
  wire [1:0]        snoop_type;
  wire [1:0][7:0]   snoop_bi_id;
  wire [1:0]        snoop_conflict;
  wire [1:0]        snoop_overflow;
  wire [1:0]        ack_commit;
  wire [1:0][8:0]   ack_line;
  wire [1:0]        ack_type;
  wire [1:0][7:0]   ack_bi_id;
  wire [1:0]        meta_update;
  wire [1:0][8:0]   meta_update_line;
  wire [1:0][1:0]   meta_update_state;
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
    .ack_commit        (ack_commit[0]),
    .ack_line          (ack_line[0]),
    .ack_type          (ack_type[0]),
    .ack_bi_id         (ack_bi_id[0]),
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

  assign ack_commit[1] = 1'b0;
  assign ack_line[1] = 9'd0;
  assign ack_type[1] = 1'b0;
  assign ack_bi_id[1] = 8'd0;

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
  int debug_until;

  task fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Generator model: shadow copy, tags and lines it issued

  logic [511:0] shadow_data [0:511];
  logic [1:0]   shadow_meta [0:511];
  logic         shadow_valid [0:511];
  int           line_reserved_until [0:511];
  int           tag_reserved_until [0:255];
  int           conflict_lines [0:63];
  int           conflict_count;
  int           issued_reads;
  int           issued_writes;
  int           issued_conflicts;

  // Device model: what each tag is owed

  logic         owed [0:255];
  int           owed_kind [0:255];
  int           owed_line [0:255];
  logic [1:0]   owed_meta [0:255];
  logic [511:0] owed_data [0:255];
  int           owed_time [0:255];
  logic         owed_held [0:255];

  // Device model: its meta-states, its BISnps not yet answered and the last
  // completion that it sent for each line

  localparam int SNOOP_LIMIT = 4;

  logic [1:0]   device_meta [0:511];
  logic         snoop_open [0:511];
  int           snoops_open;
  int           answer_due [0:511];
  logic         answer_share [0:511];
  logic         ack_sent [0:511];
  int           completion_flit [0:511];
  int           completion_slot [0:511];
  int           snoops_sent;
  int           snoops_waiting;
  int           snoops_refused;
  int           largest_snoops_open;
  int           requests_held;
  int           acks_deferred;

  // Completions sent ahead of the BIConflictAck that resolves their line but
  // committed after it, which slot order keeps from happening. Acks are
  // numbered per line in the order that the device sends them.
  int           acks_on_line [0:511];
  int           ack_number [0:255];
  int           acks_before [0:255];
  logic [1:0]   served_meta [0:255];
  int           resolving_ack [0:511];
  int           acks_overtaking;

  // Device faults, each sent on purpose and counted apart from legal traffic
  int           fault_data;
  int           fault_meta;
  int           fault_no_tag;
  int           fault_wrong_kind;
  int           fault_reserved;
  int           fault_snoop_line;
  int           fault_snoop_full;
  int           trace_tag;

  // Flits and the copies that carry them

  localparam int FLIT_SLOTS = 64;

  logic [2047:0] flit_content [0:FLIT_SLOTS-1];
  int            flit_next;
  logic [2047:0] copy_content;
  int            copy_beat;
  int            copy_beats;
  logic          copy_consumed;
  logic          copy_drop;
  logic          copy_accept [0:1];
  int            copy_flit;
  logic          copy_active;
  logic [3:0]    copy_id;
  int            retry_flit;
  logic          retry_consumed;
  int            verdict_due [0:3];
  logic          verdict_due_half [0:3];
  logic [3:0]    verdict_due_id [0:3];
  logic          verdict_due_accept [0:3];
  logic [7:0]    verdict_due_stamp [0:3];
  int            copies_sent;
  int            copies_replayed;
  int            halves_lost;
  int            device_stops;
  int            lost_before_reset;
  int            errors_before_reset;
  int            logged_before_reset;
  int            records_before_reset;
  int            credits_after_reset;

  // Copies as sent, to place each message in its slot
  logic [2047:0] sent_content [0:15];
  logic          sent_consumed [0:15];
  int            capture_slot [0:15];
  int            behind_second_drs;
  int            behind_second_drs_returned;
  int            acks_behind_read;

  // Reference of the checker, fed by the unpack outputs and the verdicts

  localparam int REFERENCE_SLOTS = 256;

  int           ref_class [0:REFERENCE_SLOTS-1];
  int           ref_fields [0:REFERENCE_SLOTS-1];
  int           ref_copy [0:REFERENCE_SLOTS-1];
  int           ref_half [0:REFERENCE_SLOTS-1];
  int           ref_drs [0:REFERENCE_SLOTS-1];
  logic         ref_first [0:REFERENCE_SLOTS-1];
  logic [511:0] ref_data [0:REFERENCE_SLOTS-1];
  int           ref_head;
  int           ref_tail;

  int           verdict_known [0:31];
  logic         verdict_pass [0:31];
  int           latest_half;

  int           tag_kind [0:255];
  int           tag_line [0:255];
  logic [1:0]   tag_expected [0:255];
  logic         tag_checked [0:255];
  logic [511:0] tag_data [0:255];
  logic         line_busy [0:511];
  int           line_resolved [0:511];
  int           held_line_ref [0:3];
  int           held_type_ref [0:3];
  int           held_bi_ref [0:3];
  logic         held_valid_ref [0:3];

  // Expected outputs, in commit order

  localparam int EXPECT_SLOTS = 4096;

  int          expect_retire [0:EXPECT_SLOTS-1];
  int          expect_retire_head;
  int          expect_retire_tail;
  logic [31:0] expect_record [0:EXPECT_SLOTS-1];
  int          expect_record_head;
  int          expect_record_tail;
  int          expect_snoop [0:EXPECT_SLOTS-1];
  int          expect_snoop_head;
  int          expect_snoop_tail;
  int          expect_ack [0:EXPECT_SLOTS-1];
  int          expect_ack_head;
  int          expect_ack_tail;
  int          expect_meta [0:EXPECT_SLOTS-1];
  int          expect_meta_head;
  int          expect_meta_tail;
  int          expect_drs;
  int          expect_ndr;
  int          expect_latency;
  int          expect_credit;

  // Observed counts
  int seen_drs;
  int seen_ndr;
  int seen_errors;
  int seen_lost;
  int seen_latency;
  int largest_latency;
  int latency_count [0:15];
  int logged;
  int skipped_records;
  int seen_conflicts;
  int seen_overflows;
  int seen_resolved;
  int seen_retire_pairs;

  function automatic int ref_index(input int copy, input int half);
    return ((copy % 16) * 2) + half;
  endfunction

  // A verdict for a later half means the awaited one was lost
  function automatic int half_status(input int copy, input int half);
    int index;
    int distance;
    index = ref_index(copy, half);
    if (verdict_known[index] != 0) begin
      return verdict_pass[index] ? 1 : 2;
    end
    if (latest_half >= 0) begin
      distance = (latest_half - index + 32) % 32;
      if ((distance >= 1) && (distance <= 15)) begin
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] record_word(input int code, input int tag, input int line, input int expected, input int received);
    logic [31:0] word;
    word = '0;
    word[3:0] = code;
    word[11:4] = tag;
    word[20:12] = line;
    word[22:21] = expected;
    word[24:23] = received;
    return word;
  endfunction

  task add_record(input int code, input int tag, input int line, input int expected, input int received);
    expect_record[expect_record_tail % EXPECT_SLOTS] = record_word(code, tag, line, expected, received);
    expect_record_tail++;
  endtask

  task add_meta(input int line, input int state);
    expect_meta[expect_meta_tail % EXPECT_SLOTS] = line * 4 + state;
    expect_meta_tail++;
  endtask

  task retire_ref(input int tag);
    if ((tag_kind[tag] == 1) || (tag_kind[tag] == 2)) begin
      line_busy[tag_line[tag]] = 1'b0;
      line_resolved[tag_line[tag]] = -1;
    end
    tag_kind[tag] = 0;
    expect_retire[expect_retire_tail % EXPECT_SLOTS] = tag;
    expect_retire_tail++;
  endtask

  task note_overtaking(input int slot, input int tag, input int meta, input int expected);
    acks_overtaking++;
    $display("note cycle %0d: %s for tag %0d of line %0d, sent ahead of the line's BIConflictAck, commits after it (copy %0d half %0d), served with meta-state %0d, meta value %0d, expected %0d",
             cycle, (ref_class[slot] == CLASS_DRS) ? "DRS" : "Cmp", tag, tag_line[tag], ref_copy[slot], ref_half[slot], served_meta[tag], meta,
             expected);
  endtask

  // Commit one message of the reference
  task commit_ref(input int slot);
    int kind;
    int fields;
    int tag;
    int meta;
    int line;
    int held;
    int free_slot;
    int expected;
    logic retired;

    kind = ref_class[slot];
    fields = ref_fields[slot];
    if ((kind != CLASS_SNOOP) && (fields % 256 == trace_tag)) begin
      $display("  trace %0d: reference commits class %0d for tag %0d, copy %0d half %0d", cycle, kind, trace_tag,
               ref_copy[slot], ref_half[slot]);
    end
    if (cycle < debug_until) begin
      $display("  ref %0d: commit class %0d fields %h copy %0d half %0d", cycle, kind, fields, ref_copy[slot], ref_half[slot]);
    end
    tag = fields % 256;
    meta = (fields / 256) % 4;
    line = fields % 512;
    retired = 1'b0;
    case (kind)
      CLASS_CMP: begin
        expect_ndr++;
        if (tag_kind[tag] == 0) begin
          add_record(3, tag, 0, 0, 0);
        end else if (tag_kind[tag] != 2) begin
          add_record(4, tag, tag_line[tag], 0, 0);
        end else begin
          if ((line_resolved[tag_line[tag]] >= 0) && (resolving_ack[tag_line[tag]] > acks_before[tag])) begin
            note_overtaking(slot, tag, 0, 0);
          end
          retire_ref(tag);
          retired = 1'b1;
        end
      end
      CLASS_DRS: begin
        expect_drs++;
        if (tag_kind[tag] == 0) begin
          add_record(3, tag, 0, 0, meta);
        end else if (tag_kind[tag] != 1) begin
          add_record(4, tag, tag_line[tag], 0, meta);
        end else begin
          expected = (line_resolved[tag_line[tag]] >= 0) ? line_resolved[tag_line[tag]] : tag_expected[tag];
          if ((line_resolved[tag_line[tag]] >= 0) && (resolving_ack[tag_line[tag]] > acks_before[tag])) begin
            note_overtaking(slot, tag, meta, expected);
          end
          if (tag_checked[tag] && (ref_data[slot] !== tag_data[tag])) begin
            add_record(1, tag, tag_line[tag], expected, meta);
          end else if (tag_checked[tag] && (meta != expected)) begin
            add_record(2, tag, tag_line[tag], expected, meta);
          end
          if (line_resolved[tag_line[tag]] >= 0) begin
            add_meta(tag_line[tag], expected);
          end
          retire_ref(tag);
          retired = 1'b1;
        end
      end
      CLASS_ACK: begin
        expect_ndr++;
        if (tag_kind[tag] == 0) begin
          add_record(3, tag, 0, 0, 0);
        end else if (tag_kind[tag] != 3) begin
          add_record(4, tag, tag_line[tag], 0, 0);
        end else begin
          held = -1;
          for (int s = 0; s < 4; s++) begin
            if (held_valid_ref[s] && (held_line_ref[s] == tag_line[tag])) begin
              held = s;
            end
          end
          if (held >= 0) begin
            expect_ack[expect_ack_tail % EXPECT_SLOTS] = (held_line_ref[held] * 2 + held_type_ref[held]) * 256 + held_bi_ref[held];
            expect_ack_tail++;
            held_valid_ref[held] = 1'b0;
            if (line_busy[tag_line[tag]]) begin
              line_resolved[tag_line[tag]] = held_type_ref[held] ? 3 : 0;
              resolving_ack[tag_line[tag]] = ack_number[tag];
            end else begin
              add_meta(tag_line[tag], held_type_ref[held] ? 3 : 0);
            end
          end
          retire_ref(tag);
          retired = 1'b1;
        end
      end
      CLASS_SNOOP: begin
        held = -1;
        free_slot = -1;
        for (int s = 3; s >= 0; s--) begin
          if (held_valid_ref[s] && (held_line_ref[s] == line)) begin
            held = s;
          end
          if (!held_valid_ref[s]) begin
            free_slot = s;
          end
        end
        if ((held >= 0) || (free_slot < 0)) begin
          add_record(7, (fields / 1024) % 256, line, 0, 0);
          expect_snoop[expect_snoop_tail % EXPECT_SLOTS] = ((fields % 262144) * 4) + 1;
        end else if (line_busy[line]) begin
          held_valid_ref[free_slot] = 1'b1;
          held_line_ref[free_slot] = line;
          held_type_ref[free_slot] = (fields / 512) % 2;
          held_bi_ref[free_slot] = (fields / 1024) % 256;
          expect_snoop[expect_snoop_tail % EXPECT_SLOTS] = ((fields % 262144) * 4) + 2;
        end else begin
          add_meta(line, ((fields / 512) % 2) ? 3 : 0);
          expect_snoop[expect_snoop_tail % EXPECT_SLOTS] = (fields % 262144) * 4;
        end
        expect_snoop_tail++;
      end
      default: begin
        add_record(5, 0, 0, 0, 0);
      end
    endcase
    if (ref_first[slot] && retired) begin
      expect_latency++;
    end
  endtask

  // Process the reference queue as far as the verdicts allow
  task advance_reference();
    int status;
    while (ref_head != ref_tail) begin
      status = half_status(ref_copy[ref_head % REFERENCE_SLOTS], ref_half[ref_head % REFERENCE_SLOTS]);

      // Discard responses at once while the core is not ready. A BISnp is
      // no response, so it waits for its verdict and takes effect.
      if (!core_ready && (ref_class[ref_head % REFERENCE_SLOTS] != CLASS_SNOOP)) begin
        status = 2;
      end
      if (status == 0) begin
        break;
      end
      if (status == 1) begin
        commit_ref(ref_head % REFERENCE_SLOTS);
      end
      ref_head++;
    end
  endtask

  task reset_reference();
    ref_head = 0;
    ref_tail = 0;
    for (int i = 0; i < 32; i++) begin
      verdict_known[i] = 0;
    end
    latest_half = -1;
    for (int t = 0; t < 256; t++) begin
      tag_kind[t] = 0;
    end
    reset_device();
    for (int l = 0; l < 512; l++) begin
      line_busy[l] = 1'b0;
      line_resolved[l] = -1;
      resolving_ack[l] = 0;
      shadow_valid[l] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      held_valid_ref[s] = 1'b0;
    end
    conflict_count = 0;
  endtask

  // Put a header in a slot of a flit
  function automatic logic [2047:0] put_slot(input logic [2047:0] flit, input int slot, input logic [31:0] word);
    logic [2047:0] result;
    int beat;
    result = flit;
    beat = (slot < 4) ? 0 : 4;
    result[256 * beat + 32 * (1 + slot % 4) +: 32] = word;
    return result;
  endfunction

  // A request may be served when due, unless it is held behind a BISnp
  function automatic logic servable(input int tag);
    return owed[tag] && (owed_time[tag] <= cycle) && !(owed_held[tag] && snoop_open[owed_line[tag]]);
  endfunction

  task note_sent(input int tag, input int flit_number, input int slot);
    if (owed_kind[tag] != 3) begin
      completion_flit[owed_line[tag]] = flit_number;
      completion_slot[owed_line[tag]] = slot;
      acks_before[tag] = acks_on_line[owed_line[tag]];
      served_meta[tag] = device_meta[owed_line[tag]];
    end
    owed[tag] = 1'b0;
    if (tag == trace_tag) begin
      $display("  trace %0d: kind %0d for tag %0d in flit %0d slot %0d", cycle, owed_kind[tag], tag, flit_number, slot);
    end
  endtask

  // A BIConflictAck goes after every completion already sent for its line.
  // Requests for the line not yet served are held until the BIRsp, or the
  // Ack waits for them, at random.
  function automatic logic ack_ready(input int tag, input int flit_number, input int slot);
    int line;
    int waiting;
    line = owed_line[tag];
    if ((completion_flit[line] == flit_number) && (completion_slot[line] > slot)) begin
      return 1'b0;
    end
    waiting = 0;
    for (int t = 0; t < 256; t++) begin
      if (owed[t] && (owed_kind[t] != 3) && (owed_line[t] == line) && !owed_held[t]) begin
        waiting++;
      end
    end
    if (waiting == 0) begin
      return 1'b1;
    end
    if (!snoop_open[line] || ($urandom % 2 == 0)) begin
      acks_deferred++;
      return 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      if (owed[t] && (owed_kind[t] != 3) && (owed_line[t] == line) && !owed_held[t]) begin
        owed_held[t] = 1'b1;
        requests_held++;
      end
    end
    return 1'b1;
  endfunction

  // A Cmp or BIConflictAck that the device owes
  task pick_ndr(input int flit_number, input int slot, output logic [31:0] word);
    int tag;
    word = 32'd0;
    for (int t = 0; t < 256; t++) begin
      tag = $urandom % 256;
      if (!servable(tag) || (owed_kind[tag] == 1)) begin
        continue;
      end
      if (owed_kind[tag] == 3) begin
        if (!ack_ready(tag, flit_number, slot)) begin
          continue;
        end
        ack_sent[owed_line[tag]] = 1'b1;
        acks_on_line[owed_line[tag]]++;
        ack_number[tag] = acks_on_line[owed_line[tag]];
        word = {4'd2, 20'd0, tag[7:0]};
      end else begin
        device_meta[owed_line[tag]] = owed_meta[tag];
        word = {4'd1, 20'd0, tag[7:0]};
      end
      note_sent(tag, flit_number, slot);
      break;
    end
  endtask

  // A BISnp within the device's limits, often on a line with a request in flight
  task pick_snoop(output logic [31:0] word);
    int line;
    int tag;
    logic share;
    word = 32'd0;
    line = $urandom % 512;
    if ($urandom % 2 == 0) begin
      tag = $urandom % 256;
      if (owed[tag] && (owed_kind[tag] != 3)) begin
        line = owed_line[tag];
      end
    end
    if ((snoops_open >= SNOOP_LIMIT) || snoop_open[line]) begin
      snoops_refused++;
      return;
    end
    if (line_reserved_until[line] < cycle + RESERVE_CYCLES) begin
      line_reserved_until[line] = cycle + RESERVE_CYCLES;
    end
    share = $urandom;
    word = {4'd4, 10'd0, 8'($urandom), share, line[8:0]};

    snoop_open[line] = 1'b1;
    snoops_open++;
    snoops_sent++;
    if (snoops_open > largest_snoops_open) begin
      largest_snoops_open = snoops_open;
    end
    if (!core_ready) begin
      snoops_waiting++;
    end
  endtask

  // Device fault: a BISnp that must overflow, because it comes before the
  // BIConflictAck of a held snoop for its line, or of all four held snoops.
  // The second case is rare, so it is tried more often.
  task pick_fault_snoop(output logic [31:0] word);
    int line;
    int waiting;
    int roll;
    word = 32'd0;
    roll = $urandom % 16;
    waiting = 0;
    for (int h = 0; h < 4; h++) begin
      if (held_valid_ref[h] && snoop_open[held_line_ref[h]] && !ack_sent[held_line_ref[h]]) begin
        waiting++;
      end
    end
    if ((waiting == 4) && (roll < 4)) begin
      line = $urandom % 512;
      if (!snoop_open[line]) begin
        word = {4'd4, 10'd0, 8'($urandom), 1'($urandom), line[8:0]};
        fault_snoop_full++;
        return;
      end
    end
    for (int h = 0; h < 4; h++) begin
      if ((roll == 0) && held_valid_ref[h] && snoop_open[held_line_ref[h]] && !ack_sent[held_line_ref[h]]) begin
        word = {4'd4, 10'd0, 8'($urandom), 1'($urandom), 9'(held_line_ref[h])};
        fault_snoop_line++;
        return;
      end
    end
  endtask

  // The BIRsp of a snoop answer reaches the device 4 to 15 cycles after the
  // block makes it, ahead of any request that the block issues after it. An
  // answer made while the core is not ready waits for the credits, which
  // are loaded as the core becomes ready (marked -2 until then).
  task note_answer(input int line, input logic share);
    answer_due[line] = core_ready ? cycle + 4 + ($urandom % 12) : -2;
    answer_share[line] = share;
  endtask

  task take_answers();
    for (int l = 0; l < 512; l++) begin
      if (core_ready && (answer_due[l] == -2)) begin
        answer_due[l] = cycle + 4 + ($urandom % 12);
      end
      if (answer_due[l] == cycle) begin
        answer_due[l] = -1;
        device_meta[l] = answer_share[l] ? 2'd3 : 2'd0;
        ack_sent[l] = 1'b0;
        if (snoop_open[l]) begin
          snoop_open[l] = 1'b0;
          snoops_open--;
        end
        for (int t = 0; t < 256; t++) begin
          if (owed[t] && (owed_line[t] == l)) begin
            owed_held[t] = 1'b0;
          end
        end
      end
    end
  endtask

  // Forget every snoop and held request, as after a core reset
  task reset_device();
    for (int l = 0; l < 512; l++) begin
      snoop_open[l] = 1'b0;
      answer_due[l] = -1;
      ack_sent[l] = 1'b0;
      completion_flit[l] = -1;
      completion_slot[l] = -1;
      acks_on_line[l] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      owed[t] = 1'b0;
      owed_held[t] = 1'b0;
      ack_number[t] = 0;
      acks_before[t] = 0;
      served_meta[t] = 2'd0;
    end
    snoops_open = 0;
  endtask

  // Build the next flit from what the device owes, with faults and snoops while traffic runs
  task build_flit(input int flit_number, input logic traffic, output logic [2047:0] flit);
    int positions [0:5];
    int drs_count;
    int drs_slots [0:2];
    int drs_end;
    int tags [0:2];
    int used [0:7];
    int tag;
    logic [1:0] meta;
    logic [511:0] data;
    logic [31:0] word;
    int beat_a;
    int beat_b;
    int data_roll;
    int meta_roll;

    positions[0] = 1;
    positions[1] = 2;
    positions[2] = 3;
    positions[3] = 5;
    positions[4] = 6;
    positions[5] = 7;
    flit = '0;
    for (int s = 0; s < 8; s++) begin
      used[s] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 8; w++) begin
        flit[256 * b + 32 * w +: 32] = $urandom;
      end
    end
    for (int s = 0; s < 8; s++) begin
      flit = put_slot(flit, s, 32'd0);
    end

    if (device_stops != 0) begin
      return;
    end

    // Up to three completions with data, in slot order in half 0
    drs_count = 0;
    for (int t = 0; t < 256; t++) begin
      tag = (t + cycle) % 256;
      if ((drs_count < 3) && servable(tag) && (owed_kind[tag] == 1)) begin
        tags[drs_count] = tag;
        drs_count++;
      end
    end
    drs_end = 0;
    if (drs_count > 0) begin
      int first_slot;
      first_slot = $urandom % (5 - drs_count);
      for (int i = 0; i < drs_count; i++) begin
        drs_slots[i] = first_slot + i;
      end
      drs_end = first_slot + drs_count;
      for (int i = 0; i < drs_count; i++) begin
        tag = tags[i];
        data = owed_data[tag];
        meta = device_meta[owed_line[tag]];

        // Draw both faults first. Verilator merges neighbouring ifs on one
        // condition, so two identical draws in them would give one value.
        data_roll = $urandom % 12;
        meta_roll = $urandom % 12;

        // Device fault: a flipped data bit
        if (traffic && (data_roll == 0)) begin
          int flip;
          flip = $urandom % 512;
          data[flip] = !data[flip];
          fault_data++;
        end

        // Device fault: a random meta value
        if (traffic && (meta_roll == 0)) begin
          meta = 2'($urandom);
          fault_meta++;
        end

        word = {4'd3, 18'd0, meta, tag[7:0]};
        flit = put_slot(flit, drs_slots[i], word);
        used[drs_slots[i]] = 1;
        beat_a = positions[2 * i];
        beat_b = positions[2 * i + 1];
        flit[256 * beat_a +: 256] = data[255:0];
        flit[256 * beat_b +: 256] = data[511:256];
        note_sent(tag, flit_number, drs_slots[i]);
      end
    end

    // Completions without data, snoops and faults in the other slots
    for (int s = 0; s < 8; s++) begin
      int choice;
      if (used[s] != 0) begin
        continue;
      end
      choice = $urandom % 100;
      word = 32'd0;
      if (choice < 45) begin
        pick_ndr(flit_number, s, word);
      end else if (!traffic) begin
        word = 32'd0;
      end else if (choice < 58) begin
        pick_fault_snoop(word);
        if (word == 32'd0) begin
          pick_snoop(word);
        end
      end else if (choice < 61) begin
        // Device fault: a response for a tag that is not in flight, as a DRS
        // in half 0 only behind the legal ones
        int kind;
        tag = $urandom % 256;
        kind = 1 + ($urandom % 3);
        if ((kind == 3) && (s < drs_end)) begin
          kind = 1 + ($urandom % 2);
        end
        if (!owed[tag] && (tag_reserved_until[tag] < cycle)) begin
          tag_reserved_until[tag] = cycle + RESERVE_CYCLES;
          word = {4'(kind), 18'd0, 2'($urandom), tag[7:0]};
          fault_no_tag++;
        end
      end else if (choice < 63) begin
        // Device fault: a response of the wrong kind for a tag in flight
        tag = $urandom % 256;
        if (owed[tag]) begin
          tag_reserved_until[tag] = cycle + RESERVE_CYCLES;
          word = {(owed_kind[tag] == 2) ? 4'd2 : 4'd1, 20'd0, tag[7:0]};
          fault_wrong_kind++;
        end
      end else if (choice < 65) begin
        // Device fault: a reserved kind, or a DRS in half 1
        word = {(s >= 4) ? 4'd3 : 4'd9, 20'd0, 8'($urandom)};
        fault_reserved++;
      end
      flit = put_slot(flit, s, word);
    end
  endtask

  // Verdicts wait two cycles after the half's last beat at the flit check
  task schedule_verdict(input int half, input logic accept);
    for (int v = 0; v < 4; v++) begin
      if (verdict_due[v] < 0) begin
        verdict_due[v] = cycle + 2;
        verdict_due_half[v] = half;
        verdict_due_id[v] = copy_id;
        verdict_due_accept[v] = accept;
        verdict_due_stamp[v] = cycle_count[7:0] - 8'd1;
        break;
      end
    end
  endtask

  // Drive one beat of the flit check stream
  task drive_link(input logic traffic);
    int chance;
    fc_valid = 1'b0;
    fc_drop = 1'b0;
    fc_consumed = 1'b0;
    fc_index = 3'd0;
    if (!copy_active) begin
      if ($urandom % 6 == 0) begin
        return;
      end
      if (retry_flit >= 0) begin
        copy_flit = retry_flit;
        copy_consumed = retry_consumed;
        copies_replayed++;
      end else begin
        copy_flit = flit_next % FLIT_SLOTS;
        flit_next++;
        build_flit(flit_next - 1, traffic, flit_content[copy_flit]);
        copy_consumed = 1'b0;
      end
      copy_content = flit_content[copy_flit];
      copy_beat = 0;
      copy_beats = 8;
      copy_drop = 1'b0;
      copy_accept[0] = 1'b1;
      copy_accept[1] = 1'b1;
      retry_flit = -1;
      chance = $urandom % 100;
      if (chance < 4) begin
        copy_accept[0] = 1'b0;
        copy_accept[1] = 1'b0;
        retry_flit = copy_flit;
        retry_consumed = copy_consumed;
      end else if (chance < 8) begin
        copy_accept[1] = 1'b0;
        retry_flit = copy_flit;
        retry_consumed = 1'b1;
      end else if (chance < 11) begin
        copy_beats = 4;
        retry_flit = copy_flit;
        retry_consumed = 1'b1;
        halves_lost++;
      end else if (chance < 13) begin
        copy_drop = 1'b1;
        copy_accept[0] = 1'b0;
        copy_accept[1] = 1'b0;
        retry_flit = copy_flit;
        retry_consumed = copy_consumed;
      end
      if (copy_consumed) begin
        copy_accept[0] = 1'b0;
      end
      copy_active = 1'b1;
      copies_sent++;

      // A new copy forgets the verdicts of the copy sixteen before it
      verdict_known[ref_index(copy_id, 0)] = 0;
      verdict_known[ref_index(copy_id, 1)] = 0;
      sent_content[copy_id] = copy_content;
      sent_consumed[copy_id] = copy_consumed;
      capture_slot[copy_id] = 0;
    end
    fc_valid = 1'b1;
    fc_data = copy_content[256 * copy_beat +: 256];
    fc_index = copy_beat;
    fc_flit_id = copy_id;
    fc_drop = copy_drop;
    fc_consumed = copy_consumed;
    if (copy_beat == 3) begin
      schedule_verdict(0, copy_accept[0]);
    end
    if (copy_beat == 7) begin
      schedule_verdict(1, copy_accept[1]);
    end
    copy_beat++;
    if (copy_beat == copy_beats) begin
      copy_active = 1'b0;
      copy_id = copy_id + 4'd1;
    end
  endtask

  // Issue as the generator would
  task drive_issue(input logic enabled);
    int line;
    int tag;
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
    if (!free_tag_valid || !core_ready) begin
      return;
    end
    tag = free_tag;
    if (tag_reserved_until[tag] >= cycle) begin
      return;
    end
    if (conflict_count > 0) begin
      line = conflict_lines[0];
      for (int i = 1; i < conflict_count; i++) begin
        conflict_lines[i - 1] = conflict_lines[i];
      end
      conflict_count--;
      issue_valid = 1'b1;
      issue_tag = tag;
      issue_kind = 2'd3;
      issue_line = line;
      owed[tag] = 1'b1;
      owed_held[tag] = 1'b0;
      owed_kind[tag] = 3;
      owed_line[tag] = line;
      owed_time[tag] = cycle + 20 + ($urandom % 120);
      tag_kind[tag] = 3;
      tag_line[tag] = line;
      issued_conflicts++;
      return;
    end
    if (!enabled || ($urandom % 3 != 0) || (tags_in_flight > 200)) begin
      return;
    end
    line = $urandom % 512;
    query_line = line;
    #0.01;
    if (query_blocked || (line_reserved_until[line] >= cycle)) begin
      return;
    end
    issue_valid = 1'b1;
    issue_tag = tag;
    issue_line = line;
    if (tag == trace_tag) begin
      $display("  trace %0d: issue of tag %0d for line %0d", cycle, tag, line);
    end
    owed[tag] = 1'b1;
    owed_line[tag] = line;

    // The device serves a request for a snooped line at once or holds it until the BIRsp
    owed_held[tag] = 1'b0;
    if (snoop_open[line] && ($urandom % 2 == 0)) begin
      owed_held[tag] = 1'b1;
      requests_held++;
    end
    owed_time[tag] = cycle + 20 + ($urandom % 150);
    tag_line[tag] = line;
    line_busy[line] = 1'b1;
    line_resolved[line] = -1;
    if (write_ready[line % 2] && ($urandom % 2 == 0)) begin
      issue_kind = 2'd2;
      issue_meta = 2'($urandom);
      if (issue_meta == 2'd1) begin
        issue_meta = 2'd2;
      end
      issue_valid_bit = 1'b1;
      write_valid = 1'b1;
      write_line = line;
      for (int w = 0; w < 16; w++) begin
        write_data[32 * w +: 32] = $urandom;
      end
      shadow_data[line] = write_data;
      shadow_meta[line] = issue_meta;
      shadow_valid[line] = 1'b1;
      owed_kind[tag] = 2;
      owed_meta[tag] = issue_meta;
      tag_kind[tag] = 2;
      issued_writes++;
    end else begin
      issue_kind = 2'd1;
      issue_meta = shadow_meta[line];
      issue_valid_bit = shadow_valid[line];
      owed_kind[tag] = 1;
      owed_data[tag] = shadow_data[line];
      tag_kind[tag] = 1;
      tag_expected[tag] = shadow_meta[line];
      tag_checked[tag] = shadow_valid[line];
      tag_data[tag] = shadow_data[line];
      issued_reads++;
    end
  endtask

  // Slots of a copy as the interface reads them

  function automatic logic [31:0] slot_word(input logic [2047:0] flit, input int slot);
    return flit[256 * ((slot < 4) ? 0 : 4) + 32 * (1 + slot % 4) +: 32];
  endfunction

  function automatic int drs_ahead(input logic [2047:0] flit, input int slot);
    int count;
    count = 0;
    for (int s = 0; s < slot; s++) begin
      if (slot_word(flit, s)[31:28] == 4'd3) begin
        count++;
      end
    end
    return count;
  endfunction

  // Kind 0 is an empty slot. A DRS in half 1 or behind three others is bad.
  function automatic int slot_class(input logic [2047:0] flit, input int slot);
    int kind;
    kind = slot_word(flit, slot)[31:28];
    case (kind)
      0, CLASS_CMP, CLASS_ACK, CLASS_SNOOP: return kind;
      CLASS_DRS: return ((slot >= 4) || (drs_ahead(flit, slot) >= 3)) ? CLASS_BAD : CLASS_DRS;
      default: return CLASS_BAD;
    endcase
  endfunction

  // A message of half 0 at or behind the flit's second DRS commits with half 1
  function automatic int commit_half(input logic [2047:0] flit, input int slot);
    if (slot >= 4) begin
      return 1;
    end
    return ((drs_ahead(flit, slot) + ((slot_word(flit, slot)[31:28] == 4'd3) ? 1 : 0)) >= 2) ? 1 : 0;
  endfunction

  // A returned copy whose half 0 was taken brings only what commits with half 1
  function automatic logic slot_emitted(input logic [2047:0] flit, input logic consumed, input int slot);
    return (slot_class(flit, slot) != 0) && !(consumed && (commit_half(flit, slot) == 0));
  endfunction

  // The timed message of a half is its first response that commits with it
  function automatic logic slot_timed(input logic [2047:0] flit, input logic consumed, input int slot);
    int class_here;
    class_here = slot_class(flit, slot);
    return slot_emitted(flit, consumed, slot) && (commit_half(flit, slot) == slot / 4) &&
           ((class_here == CLASS_CMP) || (class_here == CLASS_ACK) || ((class_here == CLASS_DRS) && (drs_ahead(flit, slot) == 0)));
  endfunction

  function automatic logic slot_first(input logic [2047:0] flit, input logic consumed, input int slot);
    for (int s = (slot / 4) * 4; s < slot; s++) begin
      if (slot_timed(flit, consumed, s)) begin
        return 1'b0;
      end
    end
    return slot_timed(flit, consumed, slot);
  endfunction

  // Take the unpack outputs into the reference. Each message is matched to
  // the next slot of its copy that the interface emits, and its commit half
  // and timed flag come from that slot.
  task capture_unpack();
    int copy;
    int slot;
    logic [2047:0] flit;
    for (int k = 0; k < 2; k++) begin
      if (msg_valid[k]) begin
        copy = msg_flit_id[k];
        flit = sent_content[copy];
        slot = capture_slot[copy];
        while ((slot < 8) && !slot_emitted(flit, sent_consumed[copy], slot)) begin
          slot++;
        end
        capture_slot[copy] = slot + 1;
        ref_class[ref_tail % REFERENCE_SLOTS] = msg_kind[k];
        ref_fields[ref_tail % REFERENCE_SLOTS] = {msg_bi_id[k], msg_snoop_type[k], msg_line[k]};
        ref_copy[ref_tail % REFERENCE_SLOTS] = copy;
        ref_drs[ref_tail % REFERENCE_SLOTS] = msg_drs_index[k];
        if (slot >= 8) begin
          fail($sformatf("message of class %0d from copy %0d, which has no slot left for it", msg_kind[k], copy));
          ref_half[ref_tail % REFERENCE_SLOTS] = msg_half[k];
          ref_first[ref_tail % REFERENCE_SLOTS] = msg_first[k];
        end else begin
          if ((msg_kind[k] != slot_class(flit, slot)) || ({msg_bi_id[k], msg_snoop_type[k], msg_line[k]} != slot_word(flit, slot)[17:0])) begin
            fail($sformatf("message of class %0d fields %h from copy %0d, expected class %0d fields %h of slot %0d", msg_kind[k],
                           {msg_bi_id[k], msg_snoop_type[k], msg_line[k]}, copy, slot_class(flit, slot), slot_word(flit, slot)[17:0], slot));
          end
          ref_half[ref_tail % REFERENCE_SLOTS] = commit_half(flit, slot);
          if ((slot < 4) && (commit_half(flit, slot) == 1) && (slot_class(flit, slot) != CLASS_DRS)) begin
            behind_second_drs++;
            if (sent_consumed[copy]) begin
              behind_second_drs_returned++;
            end

            // Count acks taken again behind a read of their own line
            if (sent_consumed[copy] && (slot_class(flit, slot) == CLASS_ACK)) begin
              for (int s = 0; s < slot; s++) begin
                if ((slot_class(flit, s) == CLASS_DRS) && (tag_kind[slot_word(flit, s)[7:0]] == 1) &&
                    (tag_line[slot_word(flit, s)[7:0]] == tag_line[slot_word(flit, slot)[7:0]])) begin
                  acks_behind_read++;
                end
              end
            end
          end
          ref_first[ref_tail % REFERENCE_SLOTS] = slot_first(flit, sent_consumed[copy], slot);
          if ((msg_half[k] != commit_half(flit, slot)) || (msg_first[k] != slot_first(flit, sent_consumed[copy], slot))) begin
            fail($sformatf("message of copy %0d slot %0d commits with half %0d timed %b, expected half %0d timed %b", copy, slot,
                           msg_half[k], msg_first[k], commit_half(flit, slot), slot_first(flit, sent_consumed[copy], slot)));
          end
        end
        ref_tail++;
      end
    end
    if (data_valid) begin
      for (int i = ref_tail - 1; i >= ref_head; i--) begin
        if ((ref_class[i % REFERENCE_SLOTS] == CLASS_DRS) && (ref_copy[i % REFERENCE_SLOTS] == data_flit_id) &&
            (ref_drs[i % REFERENCE_SLOTS] == data_drs_index)) begin
          ref_data[i % REFERENCE_SLOTS][256 * data_part +: 256] = data_beat;
          break;
        end
      end
    end
  endtask

  // Drive due verdicts and note them in the reference
  task drive_verdicts();
    verdict_valid = 1'b0;
    for (int v = 0; v < 4; v++) begin
      if (verdict_due[v] == cycle) begin
        verdict_valid = 1'b1;
        verdict_half = verdict_due_half[v];
        verdict_flit_id = verdict_due_id[v];
        verdict_accept = verdict_due_accept[v];
        verdict_stamp = verdict_due_stamp[v];
        verdict_known[ref_index(verdict_due_id[v], verdict_due_half[v])] = 1;
        verdict_pass[ref_index(verdict_due_id[v], verdict_due_half[v])] = verdict_due_accept[v];
        latest_half = ref_index(verdict_due_id[v], verdict_due_half[v]);
        verdict_due[v] = -1;
      end
    end
  endtask

  // Compare the checker's outputs with the reference, between edges
  logic [1:0] log_stall;
  int         log_fill;

  // Commit lanes of the cycle before, in which a committed BISnp must have shown its line
  logic [1:0]      near_before_valid;
  logic [1:0][8:0] near_before_line;
  int              near_checks;

  always @(negedge core_clock) begin
    if (cycle < debug_until) begin
      for (int k = 0; k < 2; k++) begin
        if (msg_valid[k]) begin
          $display("  %0d: unpack lane %0d kind %0d tag %0d copy %0d half %0d drs %0d first %b", cycle, k, msg_kind[k], msg_tag[k],
                   msg_flit_id[k], msg_half[k], msg_drs_index[k], msg_first[k]);
        end
      end
      if (verdict_valid) begin
        $display("  %0d: verdict copy %0d half %0d accept %b", cycle, verdict_flit_id, verdict_half, verdict_accept);
      end
      for (int e = 0; e < 2; e++) begin
        if (u_checker.lane_commit[e]) begin
          $display("  %0d: rtl lane %0d commits class %0d tag %0d effective %b retire %b", cycle, e, u_checker.lane_class[e],
                   u_checker.lane_tag[e], u_checker.lane_effective[e], retire_valid[e]);
        end
      end
      if (issue_valid) begin
        $display("  %0d: issue tag %0d kind %0d line %0d", cycle, issue_tag, issue_kind, issue_line);
      end
      if (check_valid != 2'b00) begin
        $display("  %0d: check bank %b row %0d part %0d id %0d data %h", cycle, check_valid, check_row, check_part,
                 u_checker.head_id, check_data[31:0]);
      end
      if (entry_valid[0]) begin
        $display("  %0d: entry macro 0 id %0d line %0d", cycle, entry_id[0], entry_data[0][8:0]);
      end
      if (entry_valid[1]) begin
        $display("  %0d: entry macro 1 id %0d line %0d", cycle, entry_id[1], entry_data[1][8:0]);
      end
      for (int k = 0; k < 2; k++) begin
        if (lookup_valid[k]) begin
          $display("  %0d: lookup lane %0d tag %0d id %0d first %b", cycle, k, lookup_tag[k], lookup_id[k], lookup_first[k]);
        end
      end
      if (result_valid != 2'b00) begin
        $display("  %0d: result %b equal %b %b", cycle, result_valid, result_equal[1], result_equal[0]);
      end
      if (data_valid) begin
        $display("  %0d: data copy %0d drs %0d part %0d %h", cycle, data_flit_id, data_drs_index, data_part, data_beat[31:0]);
      end
      if (write_valid) begin
        $display("  %0d: write line %0d %h", cycle, write_line, write_data[31:0]);
      end
    end
    if (!core_reset) begin
      for (int e = 0; e < 2; e++) begin
        if (retire_valid[e]) begin
          if (expect_retire_head == expect_retire_tail) begin
            fail($sformatf("retire of tag %0d that the reference does not expect", retire_tag[e]));
          end else begin
            if (retire_tag[e] != expect_retire[expect_retire_head % EXPECT_SLOTS]) begin
              fail($sformatf("retire of tag %0d, expected %0d", retire_tag[e], expect_retire[expect_retire_head % EXPECT_SLOTS]));
            end
            expect_retire_head++;
          end
        end
      end
      if (retire_valid == 2'b11) begin
        seen_retire_pairs++;
      end
      for (int k = 0; k < 2; k++) begin
        if (snoop_commit[k]) begin
          int word;
          if (!((near_before_valid[0] && (near_before_line[0] == snoop_line[k])) ||
                (near_before_valid[1] && (near_before_line[1] == snoop_line[k])))) begin
            fail($sformatf("BISnp of line %0d committed without showing in a commit lane", snoop_line[k]));
          end
          near_checks++;
          word = ({snoop_bi_id[k], snoop_type[k], snoop_line[k]} * 4) + (snoop_overflow[k] ? 1 : (snoop_conflict[k] ? 2 : 0));
          if (expect_snoop_head == expect_snoop_tail) begin
            fail("snoop commit that the reference does not expect");
          end else begin
            if (word != expect_snoop[expect_snoop_head % EXPECT_SLOTS]) begin
              fail($sformatf("snoop commit %h, expected %h", word, expect_snoop[expect_snoop_head % EXPECT_SLOTS]));
            end
            expect_snoop_head++;
          end
          if (snoop_conflict[k]) begin
            seen_conflicts++;
          end
          if (snoop_overflow[k]) begin
            seen_overflows++;
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (ack_commit[k]) begin
          int word;
          word = ({ack_line[k], ack_type[k]} * 256) + ack_bi_id[k];
          if ((expect_ack_head == expect_ack_tail) || (word != expect_ack[expect_ack_head % EXPECT_SLOTS])) begin
            fail($sformatf("ack commit %h, expected %h", word, expect_ack[expect_ack_head % EXPECT_SLOTS]));
          end
          expect_ack_head++;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (meta_update[k]) begin
          if ((expect_meta_head == expect_meta_tail) ||
              ((meta_update_line[k] * 4 + meta_update_state[k]) != expect_meta[expect_meta_head % EXPECT_SLOTS])) begin
            fail($sformatf("meta update line %0d state %0d, expected line %0d state %0d", meta_update_line[k], meta_update_state[k],
                           expect_meta[expect_meta_head % EXPECT_SLOTS] / 4, expect_meta[expect_meta_head % EXPECT_SLOTS] % 4));
          end
          expect_meta_head++;
        end
      end
      if ((meta_update != 2'b00) && resolve_valid) begin
        seen_resolved++;
      end
      seen_drs += event_drs[0] + event_drs[1];
      seen_ndr += event_ndr[0] + event_ndr[1];
      seen_errors += event_error[0] + event_error[1] + event_error[2];
      seen_lost += event_lost[0] + event_lost[1] + event_lost[2];
      if (latency_valid) begin
        seen_latency++;
        latency_count[(latency_cycles > 15) ? 15 : latency_cycles]++;
        if (latency_cycles > largest_latency) begin
          largest_latency = latency_cycles;
        end
        if (latency_cycles > 8) begin
          fail($sformatf("receive latency %0d cycles", latency_cycles));
        end
      end
      if (log_valid) begin
        logged++;
        if (log_record[3:0] == 4'd6) begin
          expect_credit--;
        end else begin
          int skips;
          skips = 0;
          while ((expect_record_head != expect_record_tail) && (expect_record[expect_record_head % EXPECT_SLOTS][24:0] != log_record[24:0])) begin
            expect_record_head++;
            skips++;
            skipped_records++;
          end
          if (expect_record_head == expect_record_tail) begin
            fail($sformatf("logged record %h that the reference does not expect", log_record[31:0]));
          end else begin
            expect_record_head++;
          end
        end
        if (log_record[63:32] > cycle_count) begin
          fail("record stamped in the future");
        end
      end
    end
    near_before_valid = core_reset ? 2'b00 : snoop_near_valid;
    near_before_line = snoop_near_line;
  end

  // Error log FIFO on the other side, drained slowly with stalls
  always @(posedge core_clock) begin
    if (core_reset) begin
      log_fill <= 0;
    end else begin
      log_fill <= log_fill + (log_valid ? 1 : 0) - (((cycle % 4) == 0) && (log_stall == 2'b00) && (log_fill > 0) ? 1 : 0);
    end
  end

  assign log_full = (log_fill >= 16);

  initial begin
    logic traffic;
    errors = 0;
    debug_until = 0;
    trace_tag = -1;
    if ($value$plusargs("trace_tag=%d", trace_tag)) begin
      $display("tracing tag %0d", trace_tag);
    end
    if ($value$plusargs("debug=%d", debug_until)) begin
      $display("tracing to cycle %0d", debug_until);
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
    write_valid = 1'b0;
    log_stall = 2'b00;
    expect_retire_head = 0;
    expect_retire_tail = 0;
    expect_record_head = 0;
    expect_record_tail = 0;
    expect_snoop_head = 0;
    expect_snoop_tail = 0;
    expect_ack_head = 0;
    expect_ack_tail = 0;
    expect_meta_head = 0;
    expect_meta_tail = 0;
    expect_drs = 0;
    expect_ndr = 0;
    expect_latency = 0;
    expect_credit = 0;
    seen_drs = 0;
    seen_ndr = 0;
    seen_errors = 0;
    seen_lost = 0;
    seen_latency = 0;
    largest_latency = 0;
    for (int n = 0; n < 16; n++) begin
      latency_count[n] = 0;
    end
    logged = 0;
    skipped_records = 0;
    seen_conflicts = 0;
    seen_overflows = 0;
    seen_resolved = 0;
    seen_retire_pairs = 0;
    near_checks = 0;
    issued_reads = 0;
    issued_writes = 0;
    issued_conflicts = 0;
    copies_sent = 0;
    copies_replayed = 0;
    halves_lost = 0;
    device_stops = 0;
    lost_before_reset = 0;
    errors_before_reset = 0;
    logged_before_reset = 0;
    records_before_reset = 0;
    credits_after_reset = 0;
    flit_next = 0;
    copy_active = 1'b0;
    copy_id = 4'd0;
    retry_flit = -1;
    for (int v = 0; v < 4; v++) begin
      verdict_due[v] = -1;
    end
    for (int l = 0; l < 512; l++) begin
      shadow_data[l] = '0;
      shadow_meta[l] = 2'd0;
      device_meta[l] = 2'd0;
      line_reserved_until[l] = -1;
    end
    snoops_sent = 0;
    snoops_waiting = 0;
    behind_second_drs = 0;
    behind_second_drs_returned = 0;
    acks_behind_read = 0;
    snoops_refused = 0;
    largest_snoops_open = 0;
    requests_held = 0;
    acks_deferred = 0;
    acks_overtaking = 0;
    fault_data = 0;
    fault_meta = 0;
    fault_no_tag = 0;
    fault_wrong_kind = 0;
    fault_reserved = 0;
    fault_snoop_line = 0;
    fault_snoop_full = 0;
    for (int t = 0; t < 256; t++) begin
      tag_reserved_until[t] = -1;
    end
    reset_reference();

    repeat (4) @(posedge core_clock);
    #0.1;
    core_reset = 1'b0;
    core_ready = 1'b1;

    $display("traffic for %0d cycles, a core reset at cycle %0d", TRAFFIC_CYCLES, RESET_AT);
    for (cycle = 0; cycle < TRAFFIC_CYCLES + 3000; cycle++) begin
      traffic = (cycle < TRAFFIC_CYCLES);

      // Core reset in mid-traffic, then a wait with responses discarded
      if (cycle == RESET_AT) begin
        core_reset = 1'b1;
        core_ready = 1'b0;
      end
      if (cycle == RESET_AT + 3) begin
        core_reset = 1'b0;
        expect_drs = seen_drs;
        expect_ndr = seen_ndr;
        expect_latency = seen_latency;
        expect_credit = 0;
        lost_before_reset = seen_lost;
        errors_before_reset = seen_errors;
        logged_before_reset = logged;
        records_before_reset = expect_record_tail;
        credits_after_reset = 0;
        skipped_records = 0;
        copy_active = 1'b0;
        copy_id = 4'd0;
        retry_flit = -1;
        for (int v = 0; v < 4; v++) begin
          verdict_due[v] = -1;
        end
        expect_retire_head = expect_retire_tail;
        expect_snoop_head = expect_snoop_tail;
        expect_ack_head = expect_ack_tail;
        expect_meta_head = expect_meta_tail;
        expect_record_head = expect_record_tail;
        reset_reference();
        device_stops = 1;
      end
      // Faults and snoops reach the block while it discards, none near the end of the wait
      if (cycle == RESET_AT + 20) begin
        device_stops = 0;
      end
      if (cycle == RESET_AT + READY_AFTER - 60) begin
        device_stops = 1;
      end
      if (cycle == RESET_AT + READY_AFTER) begin
        core_ready = 1'b1;
      end
      if (cycle == RESET_AT + READY_AFTER + 5) begin
        device_stops = 0;
      end

      // Log drain stalls now and then
      if (cycle % 1500 == 0) begin
        log_stall = (traffic && ($urandom % 2 == 0)) ? 2'b01 : 2'b00;
      end

      if (!core_reset) begin
        capture_unpack();
        drive_verdicts();
        advance_reference();

        // Snoop outcomes feed the generator and the device, lane 0 first
        for (int k = 0; k < 2; k++) begin
          if (snoop_commit[k] && snoop_conflict[k]) begin
            conflict_lines[conflict_count] = snoop_line[k];
            conflict_count++;
          end
          if (snoop_commit[k] && !snoop_conflict[k] && !snoop_overflow[k]) begin
            note_answer(snoop_line[k], snoop_type[k]);
          end
          if (ack_commit[k]) begin
            note_answer(ack_line[k], ack_type[k]);
          end
          if (meta_update[k]) begin
            shadow_meta[meta_update_line[k]] = meta_update_state[k];
          end
        end
        take_answers();

        drive_issue(traffic);
        drive_link(traffic);
        credit_overflow = traffic && core_ready && ($urandom % 2000 == 0);
        if (credit_overflow) begin
          expect_credit++;
          credits_after_reset++;
        end
      end else begin
        issue_valid = 1'b0;
        write_valid = 1'b0;
        fc_valid = 1'b0;
        verdict_valid = 1'b0;
        credit_overflow = 1'b0;
      end

      @(posedge core_clock);
      #0.1;
      cycle_count = cycle_count + 32'd1;
    end

    // Everything owed must have been answered and retired
    for (int t = 0; t < 256; t++) begin
      if (owed[t]) begin
        fail($sformatf("tag %0d was never answered", t));
        break;
      end
    end
    if (snoops_open != 0) begin
      fail($sformatf("%0d BISnps of the device never answered", snoops_open));
    end
    if (tags_in_flight != 0) begin
      fail($sformatf("%0d tags still in flight", tags_in_flight));
      for (int t = 0; t < 256; t++) begin
        if (tag_kind[t] != 0) begin
          $display("  tag %0d of kind %0d for line %0d is in flight in the reference", t, tag_kind[t], tag_line[t]);
        end
      end
    end
    if (expect_retire_head != expect_retire_tail) begin
      fail($sformatf("%0d expected retires missing", expect_retire_tail - expect_retire_head));
    end
    if (expect_snoop_head != expect_snoop_tail) begin
      fail("expected snoop commits missing");
    end
    if (expect_meta_head != expect_meta_tail) begin
      fail("expected meta updates missing");
    end
    if (seen_drs != expect_drs) begin
      fail($sformatf("%0d DRS events, expected %0d", seen_drs, expect_drs));
    end
    if (seen_ndr != expect_ndr) begin
      fail($sformatf("%0d NDR events, expected %0d", seen_ndr, expect_ndr));
    end
    if (seen_latency != expect_latency) begin
      fail($sformatf("%0d latency figures, expected %0d", seen_latency, expect_latency));
    end
    if (seen_errors - errors_before_reset != expect_record_tail - records_before_reset + credits_after_reset) begin
      fail($sformatf("%0d records made since the reset, expected %0d", seen_errors - errors_before_reset,
                     expect_record_tail - records_before_reset + credits_after_reset));
    end
    if ((logged - logged_before_reset) + (seen_lost - lost_before_reset) != seen_errors - errors_before_reset) begin
      fail($sformatf("%0d logged and %0d lost of %0d records", logged - logged_before_reset, seen_lost - lost_before_reset,
                     seen_errors - errors_before_reset));
    end

    $display("hex_checker_tb: %0d reads, %0d writes, %0d conflicts issued; %0d copies, %0d replays, %0d halves lost",
             issued_reads, issued_writes, issued_conflicts, copies_sent, copies_replayed, halves_lost);
    $display("hex_checker_tb: %0d DRS and %0d NDR committed, %0d snoops held, %0d snoop overflows, %0d cycles with two retires",
             seen_drs, seen_ndr, seen_conflicts, seen_overflows, seen_retire_pairs);
    $display("hex_checker_tb: %0d error records (%0d logged, %0d lost), %0d latency figures, largest %0d cycles",
             seen_errors, logged, seen_lost, seen_latency, largest_latency);
    $display("hex_checker_tb: %0d BISnp commits found in the commit lanes of the cycle before", near_checks);
    $display("hex_checker_tb: device sent %0d BISnps (largest %0d unanswered, %0d refused at the limits, %0d to a block not ready), held %0d requests, deferred %0d BIConflictAcks",
             snoops_sent, largest_snoops_open, snoops_refused, snoops_waiting, requests_held, acks_deferred);
    $display("hex_checker_tb: %0d messages of half 0 behind a second DRS taken, %0d of them from a returned copy, %0d BIConflictAcks among those behind a read of their line",
             behind_second_drs, behind_second_drs_returned, acks_behind_read);
    $display("hex_checker_tb: %0d completions sent ahead of their line's BIConflictAck committed after it", acks_overtaking);
    $display("hex_checker_tb: device faults: %0d data, %0d meta, %0d tag not in flight, %0d wrong kind, %0d reserved, %0d BISnp on a held line, %0d BISnp on a full table",
             fault_data, fault_meta, fault_no_tag, fault_wrong_kind, fault_reserved, fault_snoop_line, fault_snoop_full);
    for (int n = 0; n < 16; n++) begin
      if (latency_count[n] != 0) begin
        $display("hex_checker_tb: latency %0d cycles: %0d halves", n, latency_count[n]);
      end
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
