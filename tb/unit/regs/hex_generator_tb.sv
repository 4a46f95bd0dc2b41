// Generator unit test with the tracker and shadow banks

module hex_generator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_BIRSP = 4'd3;
  localparam logic [3:0] OPCODE_CONFLICT = 4'd4;

  logic core_clock;
  logic core_reset;

  initial core_clock = 1'b0;
  always #0.5 core_clock = !core_clock;

  // Configuration as the core copy gives it
  logic        cfg_enable;
  logic        cfg_valid;
  logic [31:0] cfg_seed;
  logic [7:0]  cfg_write_share;
  logic [22:0] cfg_window_base;
  logic [23:0] cfg_credit_init;
  logic [8:0]  cfg_max_outstanding;
  logic [31:0] cfg_issue_count;
  logic [15:0] cfg_response_wait;

  // Generator ports
  logic              credit_valid;
  logic [7:0]        credit_req;
  logic [7:0]        credit_rwd;
  logic [7:0]        credit_birsp;
  logic              credit_overflow;
  logic              issue_valid;
  logic [7:0]        issue_tag;
  logic [1:0]        issue_kind;
  logic [8:0]        issue_line;
  logic [1:0]        issue_meta;
  logic              issue_valid_bit;
  logic [7:0]        issue_write_count;
  logic              free_tag_valid;
  logic [7:0]        free_tag;
  logic [8:0]        tags_in_flight;
  logic [8:0]        query_line;
  logic              query_blocked;
  logic              write_valid;
  logic [8:0]        write_line;
  logic [511:0]      write_data;
  logic [1:0]        write_ready;
  logic [1:0]        meta_request;
  logic [1:0]        meta_write;
  logic [1:0][7:0]   meta_row;
  logic [1:0][31:0]  meta_write_data;
  logic [1:0][31:0]  meta_read_data;
  logic [1:0]        snoop_near_valid;
  logic [1:0][8:0]   snoop_near_line;
  logic              snoop_commit;
  logic [8:0]        snoop_line;
  logic              snoop_type;
  logic [7:0]        snoop_bi_id;
  logic              snoop_conflict;
  logic              snoop_overflow;
  logic              ack_commit;
  logic              ack_type;
  logic [7:0]        ack_bi_id;
  logic              meta_update;
  logic [8:0]        meta_update_line;
  logic [1:0]        meta_update_state;
  logic [255:0]      tx_data;
  logic              tx_valid;
  logic              tx_ready;
  logic              core_ready;
  logic              event_read;
  logic              event_write;
  logic              event_conflict;

  // Tracker ports driven by the checker model
  logic [3:0]      held_valid;
  logic [3:0][8:0] held_line;
  logic [3:0][7:0] held_bi;
  logic [1:0]      retire_valid;
  logic [1:0][7:0] retire_tag;
  logic [1:0]      retire_free;
  logic [1:0][8:0] retire_line;
  logic [31:0]     cycle_count;

  hex_generator dut (
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .cfg_enable          (cfg_enable),
    .cfg_valid           (cfg_valid),
    .cfg_seed            (cfg_seed),
    .cfg_write_share     (cfg_write_share),
    .cfg_window_base     (cfg_window_base),
    .cfg_credit_init     (cfg_credit_init),
    .cfg_max_outstanding (cfg_max_outstanding),
    .cfg_issue_count     (cfg_issue_count),
    .cfg_response_wait   (cfg_response_wait),
    .credit_valid        (credit_valid),
    .credit_req          (credit_req),
    .credit_rwd          (credit_rwd),
    .credit_birsp        (credit_birsp),
    .credit_overflow     (credit_overflow),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_kind          (issue_kind),
    .issue_line          (issue_line),
    .issue_meta          (issue_meta),
    .issue_valid_bit     (issue_valid_bit),
    .issue_write_count   (issue_write_count),
    .free_tag_valid      (free_tag_valid),
    .free_tag            (free_tag),
    .tags_in_flight      (tags_in_flight),
    .query_line          (query_line),
    .query_blocked       (query_blocked),
    .write_valid         (write_valid),
    .write_line          (write_line),
    .write_data          (write_data),
    .write_ready         (write_ready),
    .meta_request        (meta_request),
    .meta_write          (meta_write),
    .meta_row            (meta_row),
    .meta_write_data     (meta_write_data),
    .meta_read_data      (meta_read_data),
    .snoop_near_valid    (snoop_near_valid),
    .snoop_near_line     (snoop_near_line),
    .snoop_commit        (snoop_commit),
    .snoop_line          (snoop_line),
    .snoop_type          (snoop_type),
    .snoop_bi_id         (snoop_bi_id),
    .snoop_conflict      (snoop_conflict),
    .snoop_overflow      (snoop_overflow),
    .ack_commit          (ack_commit),
    .ack_type            (ack_type),
    .ack_bi_id           (ack_bi_id),
    .meta_update         (meta_update),
    .meta_update_line    (meta_update_line),
    .meta_update_state   (meta_update_state),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .core_ready          (core_ready),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_conflict      (event_conflict)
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
    .update_valid      (1'b0),
    .update_line       (9'd0),
    .lookup_valid      (2'b00),
    .lookup_tag        ('0),
    .lookup_first      (2'b00),
    .lookup_id         ('0),
    .entry_valid       (),
    .entry_id          (),
    .entry_data        (),
    .side_tag          ('0),
    .side_busy         (),
    .side_kind         (),
    .side_line         (),
    .state_line        ('0),
    .state_value       (),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_free       (retire_free),
    .retire_line       (retire_line),
    .resolve_valid     (1'b0),
    .resolve_line      (9'd0),
    .resolve_share     (1'b0)
  );

  hex_shadow_bank #(
    .BANK (0)
  ) u_bank0 (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_ready     (write_ready[0]),
    .meta_request    (meta_request[0]),
    .meta_write      (meta_write[0]),
    .meta_row        (meta_row[0]),
    .meta_write_data (meta_write_data[0]),
    .meta_read_data  (meta_read_data[0]),
    .check_valid     (check_valid[0]),
    .check_part      (check_part[0]),
    .check_row       (check_row[0]),
    .check_data      (256'd0),
    .result_valid    (),
    .result_equal    ()
  );

  hex_shadow_bank #(
    .BANK (1)
  ) u_bank1 (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_ready     (write_ready[1]),
    .meta_request    (meta_request[1]),
    .meta_write      (meta_write[1]),
    .meta_row        (meta_row[1]),
    .meta_write_data (meta_write_data[1]),
    .meta_read_data  (meta_read_data[1]),
    .check_valid     (check_valid[1]),
    .check_part      (check_part[1]),
    .check_row       (check_row[1]),
    .check_data      (256'd0),
    .result_valid    (),
    .result_equal    ()
  );

  // Check reads from the checker keep the data macros busy, so the write
  // register waits for its turn
  logic [1:0]      check_valid;
  logic [1:0]      check_part;
  logic [1:0][7:0] check_row;
  int              check_share;

  always @(posedge core_clock) begin
    #0.1;
    for (int b = 0; b < 2; b++) begin
      check_valid[b] = !core_reset && ($urandom_range(0, 99) < check_share);
      check_part[b] = 1'($urandom());
      check_row[b] = 8'($urandom());
    end
  end

  int unsigned failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures < 20)
      $display("FAIL at %0.1f ns: %s", $realtime, text);
  endtask

  initial begin
    #2000000;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  // Shadow meta words as the specification says they must be
  logic [511:0][1:0] model_meta;
  logic [511:0]      model_valid;
  logic [511:0][7:0] model_count;

  // Per-tag and per-line state of the test
  logic [255:0]       tag_busy;
  logic [255:0][8:0]  tag_line;
  logic [255:0][3:0]  tag_opcode;
  logic [255:0]       tag_sent;
  logic [255:0][511:0] tag_data;
  logic [511:0]       line_busy;
  logic [511:0]       birsp_due;
  logic [511:0]       snoop_open;
  logic [255:0]       bi_open;
  logic [255:0][8:0]  bi_line;
  logic [255:0]       conflict_acked;
  logic [511:0]       resolve_due;
  logic [511:0]       resolve_share;
  logic               resolve_now;
  logic [8:0]         resolve_line_now;
  int                 done_at [256];

  // Counters of the test
  int unsigned reads_issued;
  int unsigned writes_issued;
  int unsigned conflicts_made;
  int unsigned birsp_seen;
  int unsigned conflicts_seen;
  int unsigned requests_seen;
  int unsigned events_counted;
  int unsigned beats_moved;
  int unsigned paired_beats;
  int unsigned most_in_flight;
  int unsigned credit_overflows;

  // Device credits per class, returned after each completion
  int device_credit [3];
  int owed_credit [3];

  logic            inject;
  logic [2:0][7:0] inject_credit;
  logic            traffic_on;
  logic            race_on;
  logic snoops_on;
  logic returns_on;
  int   ready_share;

  // Check each issue against the model
  always @(posedge core_clock) begin
    if (!core_reset && issue_valid) begin
      if (tag_busy[issue_tag])
        fail($sformatf("tag %0d issued while busy", issue_tag));
      if (issue_kind == 2'd1 || issue_kind == 2'd2) begin
        if (line_busy[issue_line])
          fail($sformatf("line %0d issued while a request is in flight", issue_line));
        for (int s = 0; s < 4; s++) begin
          if (held_valid[s] && held_line[s] == issue_line)
            fail($sformatf("line %0d issued while its snoop is held", issue_line));
        end
        if (issue_valid_bit !== model_valid[issue_line] || issue_write_count !== model_count[issue_line])
          fail($sformatf("line %0d issued with valid %b count %0d, shadow has %b %0d", issue_line, issue_valid_bit, issue_write_count, model_valid[issue_line], model_count[issue_line]));
        if (issue_kind == 2'd1 && issue_meta !== model_meta[issue_line])
          fail($sformatf("MemRd of line %0d expects %0d, shadow has %0d", issue_line, issue_meta, model_meta[issue_line]));
        if (issue_kind == 2'd2) begin
          if (!write_valid || write_line != issue_line)
            fail("MemWr without its shadow line write");
          if (issue_meta == 2'd1)
            fail("MemWr with the reserved meta value");
          model_meta[issue_line] = issue_meta;
          model_valid[issue_line] = 1'b1;
          model_count[issue_line] = model_count[issue_line] + 8'd1;
          tag_data[issue_tag] = write_data;
          writes_issued++;
        end
        else begin
          reads_issued++;
        end
        line_busy[issue_line] = 1'b1;
        tag_opcode[issue_tag] = (issue_kind == 2'd1) ? OPCODE_READ : OPCODE_WRITE;
      end
      else begin
        conflicts_made++;
        tag_opcode[issue_tag] = OPCODE_CONFLICT;
      end
      tag_busy[issue_tag] = 1'b1;
      tag_line[issue_tag] = issue_line;
      tag_sent[issue_tag] = 1'b0;
      done_at[issue_tag] = 0;
      if (tags_in_flight + 1 > most_in_flight)
        most_in_flight = tags_in_flight + 1;
    end
    if (!core_reset && write_valid && !issue_valid)
      fail("shadow line write without an issue");
  end

  always @(posedge core_clock) begin
    if (!core_reset)
      events_counted += event_read + event_write;
    if (!core_reset && credit_overflow)
      credit_overflows++;
  end

  // Transmit sink: checks the beat rules and plays the device
  logic [255:0] held_data;
  logic         was_stalled;
  int           data_expected;
  logic [7:0]   data_tag;

  task automatic take_field(input logic [63:0] field, input logic is_b);
    logic [3:0] opcode;
    logic [7:0] identity;
    logic [8:0] line;
    opcode = field[3:0];
    identity = field[11:4];
    line = field[40:32];
    if (field[31:15] != 17'd0)
      fail("header field bits 31:15 not zero");
    if (is_b && opcode != OPCODE_BIRSP)
      fail($sformatf("field B holds opcode %0d", opcode));
    case (opcode)
      OPCODE_READ, OPCODE_WRITE: begin
        requests_seen++;
        if (!tag_busy[identity] || tag_opcode[identity] != opcode)
          fail($sformatf("request for tag %0d that was not issued as opcode %0d", identity, opcode));
        if (field[63:32] != {cfg_window_base, tag_line[identity]})
          fail($sformatf("line address 0x%08h for line %0d", field[63:32], tag_line[identity]));
        if (birsp_due[tag_line[identity]])
          fail($sformatf("request for line %0d left ahead of an earlier BIRsp", tag_line[identity]));
        if (opcode == OPCODE_WRITE && field[13:12] != model_meta[tag_line[identity]] && !snoop_open[tag_line[identity]])
          fail("MemWr meta field differs from the shadow");
        device_credit[opcode == OPCODE_WRITE ? 1 : 0]--;
        owed_credit[opcode == OPCODE_WRITE ? 1 : 0]++;
        tag_sent[identity] = 1'b1;
        done_at[identity] = cycle_count + $urandom_range(10, 60);
        if (opcode == OPCODE_WRITE) begin
          data_expected = 2;
          data_tag = identity;
        end
      end
      OPCODE_BIRSP: begin
        birsp_seen++;
        device_credit[2]--;
        owed_credit[2]++;
        if (field[63:32] != 32'd0 || field[13:12] != 2'd0)
          fail("BIRsp with a line address or meta value");
        if (!bi_open[identity])
          fail($sformatf("BIRsp for BI-ID %0d with no snoop", identity));
        if (field[14] != bi_line[identity][0])
          fail($sformatf("BIRsp for BI-ID %0d gives the wrong response", identity));
        if (!birsp_due[bi_line[identity]])
          fail($sformatf("BIRsp for line %0d before its Ack", bi_line[identity]));
        bi_open[identity] = 1'b0;
        snoop_open[bi_line[identity]] = 1'b0;
        birsp_due[bi_line[identity]] = 1'b0;
      end
      OPCODE_CONFLICT: begin
        conflicts_seen++;
        device_credit[0]--;
        owed_credit[0]++;
        if (!tag_busy[identity] || tag_opcode[identity] != OPCODE_CONFLICT)
          fail("BIConflict for a tag not issued as one");
        if (field[63:32] != {cfg_window_base, tag_line[identity]})
          fail("BIConflict line address");
        for (int t = 0; t < 256; t++) begin
          if (tag_busy[t] && (tag_opcode[t] != OPCODE_CONFLICT) && tag_line[t] == tag_line[identity] && !tag_sent[t])
            fail($sformatf("BIConflict for line %0d left ahead of its request", tag_line[identity]));
        end
        tag_sent[identity] = 1'b1;
        done_at[identity] = cycle_count + $urandom_range(5, 40);
      end
      default: fail($sformatf("field opcode %0d", opcode));
    endcase
    for (int k = 0; k < 3; k++) begin
      if (device_credit[k] < 0)
        fail($sformatf("class %0d sent without credit", k));
    end
  endtask

  always @(posedge core_clock) begin
    if (core_reset && tx_valid && tx_ready)
      fail("beat moved during core reset");
    if (core_reset) begin
      was_stalled = 1'b0;
      data_expected = 0;
    end
    else begin
      if (was_stalled && (!tx_valid || tx_data != held_data))
        fail("beat changed before it moved");
      if (tx_valid && tx_ready) begin
        beats_moved++;
        if (data_expected > 0) begin
          logic [255:0] expected;
          expected = (data_expected == 2) ? tag_data[data_tag][255:0] : tag_data[data_tag][511:256];
          if (tx_data != expected)
            fail($sformatf("data beat %0d of tag %0d differs from the shadow line", 3 - data_expected, data_tag));
          data_expected--;
        end
        else begin
          if (tx_data[255:128] != 128'd0)
            fail("header beat words 4 to 7 not zero");
          if (tx_data[3:0] == 4'd0)
            fail("field A empty");
          take_field(tx_data[63:0], 1'b0);
          if (tx_data[67:64] != 4'd0) begin
            paired_beats++;
            take_field(tx_data[127:64], 1'b1);
          end
          else if (tx_data[127:64] != 64'd0)
            fail("empty field B not zero");
        end
      end
      was_stalled = tx_valid && !tx_ready;
      held_data = tx_data;
    end
  end

  always @(posedge core_clock) begin
    #0.1;
    tx_ready = ($urandom_range(0, 99) < ready_share);
  end

  // Completions: one retire a cycle, and credits back in batches
  always @(posedge core_clock) begin
    #0.1;
    retire_valid = 2'b00;
    retire_free = 2'b00;
    credit_valid = 1'b0;
    ack_commit = 1'b0;
    if (!core_reset) begin
      for (int t = 0; t < 256; t++) begin
        if (retire_valid == 2'b00 && tag_busy[t] && tag_sent[t] && done_at[t] != 0 && done_at[t] <= cycle_count && (tag_opcode[t] != OPCODE_CONFLICT || conflict_acked[t])
            && !(resolve_due[tag_line[t]] && (near_armed || resolve_now))
            && !(resolve_due[tag_line[t]] && !aimed_at(tag_line[t]) && done_at[t] + 3000 > cycle_count)) begin
          retire_valid[0] = 1'b1;
          retire_tag[0] = 8'(t);
          retire_free[0] = tag_opcode[t] != OPCODE_CONFLICT;
          retire_line[0] = tag_line[t];
        end
      end
      if (inject) begin
        credit_valid = 1'b1;
        credit_req = inject_credit[0];
        credit_rwd = inject_credit[1];
        credit_birsp = inject_credit[2];
        inject = 1'b0;
      end
      else if (returns_on && $urandom_range(0, 15) == 0 && (owed_credit[0] + owed_credit[1] + owed_credit[2]) > 0) begin
        credit_valid = 1'b1;
        credit_req = 8'(owed_credit[0]);
        credit_rwd = 8'(owed_credit[1]);
        credit_birsp = 8'(owed_credit[2]);
        for (int k = 0; k < 3; k++) begin
          device_credit[k] += owed_credit[k];
          owed_credit[k] = 0;
        end
      end
    end
  end

  // A read completed after its Ack takes the snoop's result, which the
  // checker writes from the cycle after the completion. Such a read is
  // completed when the generator is about to draw its line, so that the
  // new candidate reads the meta word in the cycle of the update.
  int unsigned resolves_aimed;

  function automatic logic aimed_at(input logic [8:0] line);
    return (dut.draw && dut.lfsr[8:0] == line) || (dut.query_valid && !dut.query_read_done && dut.query_candidate == line);
  endfunction
  always @(posedge core_clock) begin
    resolve_now = 1'b0;
    if (!core_reset && retire_valid[0]) begin
      tag_busy[retire_tag[0]] = 1'b0;
      conflict_acked[retire_tag[0]] = 1'b0;
      if (retire_free[0])
        line_busy[retire_line[0]] = 1'b0;
      if (retire_free[0] && resolve_due[retire_line[0]]) begin
        resolve_due[retire_line[0]] = 1'b0;
        if (tag_opcode[retire_tag[0]] == OPCODE_READ) begin
          if (aimed_at(retire_line[0])) begin
            resolves_aimed++;
            if (trace_line == -2)
              $display("%0.1f aimed completion of line %0d", $realtime, retire_line[0]);
          end
          resolve_now = 1'b1;
          resolve_line_now = retire_line[0];
        end
      end
    end
  end

  // Snoops. A BI-ID names the line, and its bit 0 gives the snoop type.
  int unsigned snoops_made;
  int unsigned acks_first;
  int unsigned conflicts_due;

  // The checker's timing: a BISnp waits in a commit lane (near) for at
  // least a cycle, is decided in cycle d from the line state up to d-1,
  // and its registered outputs appear in d+1
  logic       near_armed;
  logic       decided_valid;
  logic       decided_conflict;
  logic [8:0] decided_line;
  logic [7:0] decided_bi;
  int         decided_slot;

  always @(posedge core_clock) begin
    int slot;
    #0.2;
    snoop_commit = 1'b0;
    meta_update = 1'b0;
    if (core_reset) begin
      snoop_near_valid = 2'b00;
      near_armed = 1'b0;
      decided_valid = 1'b0;
    end
    if (!core_reset && core_ready && resolve_now) begin
      meta_update = 1'b1;
      meta_update_line = resolve_line_now;
      meta_update_state = resolve_share[resolve_line_now] ? 2'd3 : 2'd0;
      model_meta[resolve_line_now] = meta_update_state;
    end
    if (!core_reset && core_ready && decided_valid) begin
      decided_valid = 1'b0;
      snoop_near_valid = 2'b00;
      snoops_made++;
      snoop_commit = 1'b1;
      snoop_line = decided_line;
      snoop_type = decided_line[0];
      snoop_bi_id = decided_bi;
      snoop_overflow = 1'b0;
      snoop_conflict = decided_conflict;
      if (decided_conflict) begin
        conflicts_due++;
        held_valid[decided_slot] = 1'b1;
        held_line[decided_slot] = decided_line;
        held_bi[decided_slot] = decided_bi;
      end
      else begin
        meta_update = 1'b1;
        meta_update_line = decided_line;
        meta_update_state = decided_line[0] ? 2'd3 : 2'd0;
        model_meta[decided_line] = meta_update_state;
        birsp_due[decided_line] = 1'b1;
      end
    end
    if (!core_reset && core_ready && near_armed) begin
      // Decide now, from the line state that the last edge recorded; the
      // BISnp stays in its commit lane to the end of this cycle
      near_armed = 1'b0;
      decided_valid = 1'b1;
      decided_line = snoop_near_line[0];
      decided_conflict = line_busy[snoop_near_line[0]];
    end
    if (!core_reset && core_ready) begin
      // Answer a BIConflict whose time has come
      for (int t = 0; t < 256; t++) begin
        if (!ack_commit && !snoop_commit && !meta_update && tag_busy[t] && !conflict_acked[t] && tag_opcode[t] == OPCODE_CONFLICT && tag_sent[t] && done_at[t] <= cycle_count) begin
          for (int s = 0; s < 4; s++) begin
            // The Ack may come before or after the completion
            if (held_valid[s] && held_line[s] == tag_line[t] && (!line_busy[tag_line[t]] || $urandom_range(0, 1) == 0)) begin
              ack_commit = 1'b1;
              ack_type = held_line[s][0];
              ack_bi_id = held_bi[s];
              if (line_busy[held_line[s]]) begin
                resolve_due[held_line[s]] = 1'b1;
                resolve_share[held_line[s]] = held_line[s][0];
                acks_first++;
              end
              else begin
                meta_update = 1'b1;
                meta_update_line = held_line[s];
                meta_update_state = held_line[s][0] ? 2'd3 : 2'd0;
                model_meta[held_line[s]] = meta_update_state;
              end
              birsp_due[held_line[s]] = 1'b1;
              held_valid[s] = 1'b0;
              conflict_acked[t] = 1'b1;
            end
          end
        end
      end
      if (snoops_on && !ack_commit && !snoop_commit && !meta_update && !near_armed && !decided_valid && ($countones(bi_open) < 4) && $urandom_range(0, race_on ? 3 : 29) == 0) begin
        logic [8:0] line;
        logic [7:0] bi_id;
        line = 9'($urandom());
        // Aim half the snoops at a line with a request in flight
        if ($urandom_range(0, 1) == 0) begin
          int first;
          first = $urandom_range(0, 255);
          for (int n = 0; n < 256; n++) begin
            if (tag_busy[(first + n) % 256] && tag_opcode[(first + n) % 256] != OPCODE_CONFLICT)
              line = tag_line[(first + n) % 256];
          end
        end
        // In the race phase, aim at the generator's own candidates
        if (race_on) begin
          case ($urandom_range(0, 2))
            0: line = dut.query_candidate;
            1: line = dut.issue_stage_line;
            default: line = dut.lfsr[8:0];
          endcase
        end
        bi_id = 8'($urandom());
        slot = -1;
        for (int s = 0; s < 4; s++) begin
          if (!held_valid[s])
            slot = s;
        end
        if (!snoop_open[line] && !bi_open[bi_id] && slot >= 0) begin
          snoop_open[line] = 1'b1;
          bi_open[bi_id] = 1'b1;
          bi_line[bi_id] = line;
          near_armed = 1'b1;
          snoop_near_valid = 2'b01;
          snoop_near_line[0] = line;
          decided_bi = bi_id;
          decided_slot = slot;
        end
      end
    end
  end

  // Coverage of the generator's own bypasses and limits
  int unsigned cover_snoop_now;
  int unsigned cover_snoop_last;
  int unsigned cover_issue_last;
  int unsigned cover_pending;
  int unsigned cover_retry;
  int unsigned cover_queue_full;
  int unsigned cover_answer_wait;
  int unsigned cover_port_stall;

  always @(posedge core_clock) begin
    if (!core_reset && dut.issue_stage_valid && dut.generating) begin
      if (dut.near_snoop)
        cover_snoop_now++;
      if (meta_update && meta_update_line == dut.issue_stage_line)
        cover_snoop_last++;
      if (dut.last_issue_valid && dut.last_issue_line == dut.issue_stage_line)
        cover_issue_last++;
      if (meta_update && !dut.update_quiet)
        cover_pending++;
      if (dut.issue_retry)
        cover_retry++;
    end
    if (!core_reset && dut.queue_count == 3'd4)
      cover_queue_full++;
    if (!core_reset && dut.answer_waiting && !dut.answer_pop)
      cover_answer_wait++;
    if (!core_reset && dut.query_valid && !dut.query_read_done)
      cover_port_stall++;
  end

  // Trace one line, named by +trace_line=N
  int trace_line;

  initial begin
    if (!$value$plusargs("trace_line=%d", trace_line))
      trace_line = -1;
  end

  always @(posedge core_clock) begin
    if (trace_line >= 0 && !core_reset) begin
      if (dut.query_valid && dut.query_candidate == trace_line)
        $display("%0.1f line %0d: query, read %b, blocked %b", $realtime, trace_line, dut.query_read_done, query_blocked);
      if (dut.issue_stage_valid && dut.issue_stage_line == trace_line)
        $display("%0.1f line %0d: issue stage, blocked %b, issue %b, meta word 0x%08h", $realtime, trace_line, dut.line_blocked, dut.issue_request, dut.meta_word);
      if (snoop_near_valid[0] && snoop_near_line[0] == trace_line)
        $display("%0.1f line %0d: near", $realtime, trace_line);
      if (snoop_commit && snoop_line == trace_line)
        $display("%0.1f line %0d: snoop commit, conflict %b", $realtime, trace_line, snoop_conflict);
      if (meta_update && meta_update_line == trace_line)
        $display("%0.1f line %0d: meta update %0d", $realtime, trace_line, meta_update_state);
      for (int b = 0; b < 2; b++) begin
        if (meta_request[b] && b == trace_line % 2 && meta_row[b] == trace_line / 2)
          $display("%0.1f line %0d: meta %s 0x%08h", $realtime, trace_line, meta_write[b] ? "write" : "read", meta_write_data[b]);
      end
      if (issue_valid && issue_line == trace_line)
        $display("%0.1f line %0d: issued kind %0d meta %0d tag %0d", $realtime, trace_line, issue_kind, issue_meta, issue_tag);
      if (retire_valid[0] && retire_line[0] == trace_line)
        $display("%0.1f line %0d: retire tag %0d", $realtime, trace_line, retire_tag[0]);
    end
  end

  // Compare the shadow meta macros with the model
  task automatic check_meta_macros(input string when);
    int wrong;
    wrong = 0;
    for (int l = 0; l < 512; l++) begin
      logic [31:0] word;
      if (l[0])
        word = u_bank1.u_meta.u_macro.mem[l >> 1];
      else
        word = u_bank0.u_meta.u_macro.mem[l >> 1];
      if (word !== {21'd0, model_count[l], model_valid[l], model_meta[l]}) begin
        if (wrong < 3)
          fail($sformatf("%s: meta word of line %0d is 0x%08h, expected 0x%08h", when, l, word, {21'd0, model_count[l], model_valid[l], model_meta[l]}));
        wrong++;
      end
    end
  endtask

  task automatic reset_model();
    tag_busy = '0;
    conflict_acked = '0;
    line_busy = '0;
    birsp_due = '0;
    resolve_due = '0;
    resolve_now = 1'b0;
    snoop_open = '0;
    bi_open = '0;
    held_valid = '0;
    model_meta = '0;
    model_valid = '0;
    model_count = '0;
    for (int k = 0; k < 3; k++) begin
      device_credit[k] = cfg_credit_init[8 * k +: 8];
      owed_credit[k] = 0;
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clock);
    #0.05;
    core_reset = 1'b1;
    repeat (cycles) @(posedge core_clock);
    #0.05;
    reset_model();
    core_reset = 1'b0;
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    // ENABLE reloads the credits, so it may rise again only once the
    // device has returned every credit it owes
    while ((tag_busy != '0 || tx_valid || birsp_due != '0 || (owed_credit[0] + owed_credit[1] + owed_credit[2]) != 0) && waited < 20000) begin
      @(posedge core_clock);
      waited++;
    end
    if (waited >= 20000)
      fail("traffic did not drain");
    repeat (20) @(posedge core_clock);
  endtask

  initial begin
    int ready_at;
    int start_at;
    int mark;

    core_reset = 1'b1;
    cfg_enable = 1'b0;
    cfg_valid = 1'b0;
    cfg_seed = 32'h0;
    cfg_write_share = 8'h80;
    cfg_window_base = 23'h12345;
    cfg_credit_init = 24'h204040;
    cfg_max_outstanding = 9'd256;
    cfg_issue_count = 32'd0;
    cfg_response_wait = 16'd100;
    ready_share = 70;
    check_share = 40;
    traffic_on = 1'b0;
    snoops_on = 1'b0;
    returns_on = 1'b1;
    snoop_commit = 1'b0;
    snoop_overflow = 1'b0;
    ack_commit = 1'b0;
    meta_update = 1'b0;
    credit_valid = 1'b0;
    inject = 1'b0;
    race_on = 1'b0;
    retire_valid = 2'b00;
    reads_issued = 0;
    writes_issued = 0;
    snoops_made = 0;
    acks_first = 0;
    most_in_flight = 0;
    cover_snoop_now = 0;
    cover_snoop_last = 0;
    snoop_near_valid = 2'b00;
    near_armed = 1'b0;
    decided_valid = 1'b0;
    cover_issue_last = 0;
    cover_pending = 0;
    cover_retry = 0;
    cover_queue_full = 0;
    cover_answer_wait = 0;
    cover_port_stall = 0;
    tag_opcode = '0;
    tag_sent = '0;
    conflict_acked = '0;
    for (int t = 0; t < 256; t++)
      done_at[t] = 0;

    // Fill the meta macros with junk, which the clear must remove
    for (int r = 0; r < 256; r++) begin
      u_bank0.u_meta.u_macro.mem[r] = $urandom();
      u_bank1.u_meta.u_macro.mem[r] = $urandom();
    end
    repeat (5) @(posedge core_clock);
    #0.05;
    reset_model();
    core_reset = 1'b0;

    // Clear, configuration, then RESPONSE_WAIT
    $display("step: clear and RESPONSE_WAIT after reset");
    repeat (300) @(posedge core_clock);
    if (core_ready || tx_valid || issue_valid)
      fail("ready or sending before the configuration arrived");
    cfg_valid = 1'b1;
    cfg_enable = 1'b1;
    start_at = cycle_count;
    while (!core_ready)
      @(posedge core_clock);
    ready_at = cycle_count;
    $display("ready %0d cycles after the copy arrived (RESPONSE_WAIT %0d)", ready_at - start_at, cfg_response_wait);
    if (ready_at - start_at < cfg_response_wait || ready_at - start_at > cfg_response_wait + 3)
      fail("RESPONSE_WAIT not kept");
    check_meta_macros("after the clear");

    // Seeded traffic with snoops and a stalling transmit sink
    $display("step: traffic with snoops, ready share 70%%");
    snoops_on = 1'b1;
    repeat (20000) @(posedge core_clock);
    snoops_on = 1'b0;
    cfg_enable = 1'b0;
    wait_quiet();
    check_meta_macros("after traffic");
    $display("traffic: %0d reads, %0d writes, %0d snoops, %0d conflicts, %0d BIRsp, %0d beats, %0d paired, most in flight %0d",
      reads_issued, writes_issued, snoops_made, conflicts_seen, birsp_seen, beats_moved, paired_beats, most_in_flight);
    if (requests_seen != reads_issued + writes_issued)
      fail("requests sent differ from requests issued");
    if (events_counted != reads_issued + writes_issued)
      fail("read and write events differ from issues");
    if (conflicts_seen == 0 || birsp_seen == 0 || paired_beats == 0)
      fail("traffic did not reach conflicts, BIRsp or paired beats");
    if (writes_issued * 4 < (reads_issued + writes_issued) * 2 - (reads_issued + writes_issued) / 5 || writes_issued * 4 > (reads_issued + writes_issued) * 2 + (reads_issued + writes_issued) / 5)
      fail($sformatf("write share %0d of %0d at WRITE_SHARE 128", writes_issued, reads_issued + writes_issued));

    // A slow sink fills the transmit queue while snoops go on
    $display("step: traffic with snoops, ready share 10%%");
    ready_share = 10;
    cfg_enable = 1'b1;
    snoops_on = 1'b1;
    repeat (8000) @(posedge core_clock);
    snoops_on = 1'b0;
    cfg_enable = 1'b0;
    ready_share = 70;
    wait_quiet();
    check_meta_macros("after the slow sink");

    // Snoops on the lines that the generator is about to issue
    $display("step: snoops on the generator's candidates");
    race_on = 1'b1;
    cfg_enable = 1'b1;
    snoops_on = 1'b1;
    repeat (8000) @(posedge core_clock);
    snoops_on = 1'b0;
    cfg_enable = 1'b0;
    race_on = 1'b0;
    wait_quiet();
    check_meta_macros("after the race phase");

    // Few credits: requests and answers wait for them
    $display("step: traffic with CREDIT_INIT 0x020302");
    cfg_credit_init = 24'h020302;
    for (int k = 0; k < 3; k++)
      device_credit[k] = cfg_credit_init[8 * k +: 8];
    cfg_enable = 1'b1;
    snoops_on = 1'b1;
    repeat (8000) @(posedge core_clock);
    snoops_on = 1'b0;
    cfg_enable = 1'b0;
    wait_quiet();
    check_meta_macros("after few credits");
    cfg_credit_init = 24'h204040;
    for (int k = 0; k < 3; k++)
      device_credit[k] = cfg_credit_init[8 * k +: 8];

    // Full throughput with the sink always ready
    $display("step: throughput with tx_ready high");
    ready_share = 100;
    cfg_write_share = 8'd0;
    mark = reads_issued;
    cfg_enable = 1'b1;
    repeat (2000) @(posedge core_clock);
    cfg_enable = 1'b0;
    $display("FIGURE reads_per_cycle %0.3f", (reads_issued - mark) / 2000.0);
    if (reads_issued - mark < 1000)
      fail("fewer than one read issued every two cycles");
    wait_quiet();

    // ISSUE_COUNT and MAX_OUTSTANDING
    $display("step: ISSUE_COUNT 37 with MAX_OUTSTANDING 3");
    cfg_write_share = 8'd100;
    cfg_issue_count = 32'd37;
    cfg_max_outstanding = 9'd3;
    most_in_flight = 0;
    mark = reads_issued + writes_issued;
    ready_share = 70;
    cfg_enable = 1'b1;
    repeat (4000) @(posedge core_clock);
    if (reads_issued + writes_issued - mark != 37)
      fail($sformatf("%0d requests issued for ISSUE_COUNT 37", reads_issued + writes_issued - mark));
    if (most_in_flight > 3)
      fail($sformatf("%0d tags in flight with MAX_OUTSTANDING 3", most_in_flight));
    cfg_enable = 1'b0;
    cfg_issue_count = 32'd0;
    cfg_max_outstanding = 9'd256;
    wait_quiet();

    // BIRsp without credit: answers wait, and requests wait behind them
    $display("step: snoop answers without BIRsp credit");
    core_reset_pulse(3);
    cfg_credit_init = 24'h004040;
    reset_model();
    while (!core_ready)
      @(posedge core_clock);
    cfg_enable = 1'b1;
    repeat (200) @(posedge core_clock);
    cfg_enable = 1'b0;
    wait_quiet();
    snoops_on = 1'b1;
    while (snoops_made == 0 || birsp_due == '0)
      @(posedge core_clock);
    snoops_on = 1'b0;
    cfg_enable = 1'b1;
    mark = reads_issued + writes_issued;
    repeat (300) @(posedge core_clock);
    if (reads_issued + writes_issued != mark)
      fail("requests issued while a BIRsp waited for credit");
    mark = requests_seen;
    inject_credit = {8'd2, 8'd0, 8'd0};
    inject = 1'b1;
    device_credit[2] += 2;
    repeat (300) @(posedge core_clock);
    if (birsp_due != '0)
      fail("BIRsp not sent once credit came back");
    if (requests_seen == mark)
      fail("requests did not resume after the BIRsp");
    cfg_enable = 1'b0;
    wait_quiet();

    // Credit overflow
    $display("step: credit overflow");
    mark = credit_overflows;
    inject_credit = {8'd0, 8'd0, 8'd255};
    inject = 1'b1;
    repeat (3) @(posedge core_clock);
    if (dut.credit[0] != 8'd255)
      fail($sformatf("Req credit %0d after an overflow, not held at 255", dut.credit[0]));
    if (credit_overflows != mark + 1)
      fail($sformatf("credit overflow reported %0d times", credit_overflows - mark));

    // Core reset in mid-traffic, and nothing in the first cycles after it
    $display("step: core reset in mid-traffic");
    cfg_credit_init = 24'h204040;
    core_reset_pulse(2);
    cfg_enable = 1'b1;
    snoops_on = 1'b1;
    while (!core_ready)
      @(posedge core_clock);
    for (int k = 0; k < 12; k++) begin
      repeat ($urandom_range(200, 600)) @(posedge core_clock);
      #0.05;
      core_reset = 1'b1;
      #0.1;
      if (issue_valid || tx_valid)
        fail("issue or beat offered during core reset");
      repeat ($urandom_range(1, 4)) @(posedge core_clock);
      #0.05;
      if (tx_valid)
        fail("tx_valid during core reset");
      reset_model();
      core_reset = 1'b0;
      while (!core_ready) begin
        @(posedge core_clock);
        #0.1;
        if (tx_valid || issue_valid)
          fail("sent or issued before ready after a core reset");
      end
      check_meta_macros("after a clear in mid-traffic");
    end
    repeat (3000) @(posedge core_clock);
    snoops_on = 1'b0;
    cfg_enable = 1'b0;
    wait_quiet();
    check_meta_macros("at the end");

    $display("cover: near snoop %0d, same-cycle update %0d, last-cycle issue %0d, pending update %0d, retries %0d, queue full %0d, answer waits %0d, meta port stalls %0d",
      cover_snoop_now, cover_snoop_last, cover_issue_last, cover_pending, cover_retry, cover_queue_full, cover_answer_wait, cover_port_stall);
    $display("acks ahead of the completion: %0d, completions aimed at a candidate: %0d", acks_first, resolves_aimed);
    $display("totals: %0d reads, %0d writes, %0d snoops, %0d conflicts, %0d BIRsp, %0d beats", reads_issued, writes_issued, snoops_made, conflicts_seen, birsp_seen, beats_moved);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
