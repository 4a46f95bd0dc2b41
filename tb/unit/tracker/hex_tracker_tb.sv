// Tracker unit test

`timescale 1ns / 1ps

module hex_tracker_tb;

  localparam int CYCLES = 30000;

  logic             core_clock;
  logic             core_reset;
  logic [15:0]      cycle_count;
  logic             issue_valid;
  logic [7:0]       issue_tag;
  logic [1:0]       issue_kind;
  logic [8:0]       issue_line;
  logic [1:0]       issue_meta;
  logic             issue_valid_bit;
  logic [7:0]       issue_write_count;
  logic             free_tag_valid;
  logic [7:0]       free_tag;
  logic [8:0]       tags_in_flight;
  logic [8:0]       query_line;
  logic             query_blocked;
  logic [3:0]       held_valid;
  logic [3:0][8:0]  held_line;
  logic             update_valid;
  logic [8:0]       update_line;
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

  hex_tracker dut (
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .cycle_count       (cycle_count),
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
    .update_valid      (update_valid),
    .update_line       (update_line),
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

  initial begin
    core_clock = 1'b0;
    forever #0.5 core_clock = ~core_clock;
  end

  // Reference state after the last edge

  logic        ref_busy [0:255];
  logic [1:0]  ref_kind [0:255];
  logic [8:0]  ref_line [0:255];
  logic [63:0] ref_entry [0:255];
  logic [1:0]  ref_state [0:511];
  logic        free_before [0:255];
  logic        free_last [0:255];
  logic        lookup_pending [0:255];
  int          ref_in_flight;
  int          last_issue_tag;
  int          last_macro;

  // Lookup queues of the reference, items are tag * 16 + id
  int queue_items [0:1][0:7];
  int order [0:7];
  int queue_size [0:1];
  int expect_entry_valid [0:1];
  int expect_entry_tag [0:1];
  int expect_entry_id [0:1];

  // Read expectations, one cycle behind
  logic            expect_side_busy;
  logic [1:0]      expect_side_kind;
  logic [8:0]      expect_side_line;
  logic            expect_busy;
  logic [1:0]      expect_state;

  int errors;
  int issues;
  int retires;
  int double_retires;
  int lookups;
  int first_lookups;
  int reads;
  int resolves;
  int blocked_queries;
  int macro_fallbacks;

  task fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task idle_inputs();
    issue_valid = 1'b0;
    issue_tag = '0;
    issue_kind = '0;
    issue_line = '0;
    issue_meta = '0;
    issue_valid_bit = 1'b0;
    issue_write_count = '0;
    lookup_valid = '0;
    lookup_tag = '0;
    lookup_first = '0;
    lookup_id = '0;
    retire_valid = '0;
    retire_tag = '0;
    retire_free = '0;
    retire_line = '0;
    resolve_valid = 1'b0;
    resolve_line = '0;
    resolve_share = 1'b0;
    update_valid = 1'b0;
    update_line = '0;
  endtask

  function automatic bit line_blocked(input int line);
    if (ref_state[line] != 2'd0) begin
      return 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      if (held_valid[s] && (held_line[s] == line)) begin
        return 1'b1;
      end
    end
    if (update_valid && (update_line == line)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Expected offer: lowest tag free two edges ago, not issued last cycle
  function automatic int expected_pick(input int macro);
    int tag;
    for (int t = 0; t < 128; t++) begin
      tag = 128 * macro + t;
      if (free_before[tag] && (tag != last_issue_tag)) begin
        return tag;
      end
    end
    return -1;
  endfunction

  initial begin
    int pick_other;
    int pick_same;
    int expected_tag;
    logic [1:0] macro_retired;

    errors = 0;
    issues = 0;
    retires = 0;
    double_retires = 0;
    lookups = 0;
    first_lookups = 0;
    reads = 0;
    resolves = 0;
    blocked_queries = 0;
    macro_fallbacks = 0;
    for (int t = 0; t < 256; t++) begin
      ref_busy[t] = 1'b0;
      ref_kind[t] = '0;
      ref_line[t] = '0;
      ref_entry[t] = '0;
      free_before[t] = 1'b1;
      free_last[t] = 1'b1;
      lookup_pending[t] = 1'b0;
    end
    for (int l = 0; l < 512; l++) begin
      ref_state[l] = 2'd0;
    end
    for (int m = 0; m < 2; m++) begin
      queue_size[m] = 0;
      expect_entry_valid[m] = 0;
    end
    ref_in_flight = 0;
    last_issue_tag = -1;
    last_macro = 1;
    expect_side_busy = 1'b0;
    expect_busy = 1'b0;
    expect_state = '0;
    cycle_count = 16'd0;
    held_valid = '0;
    held_line = '0;
    query_line = '0;
    side_tag = '0;
    busy_line = '0;
    state_line = '0;
    idle_inputs();

    core_reset = 1'b1;
    repeat (3) @(posedge core_clock);
    #0.1;
    core_reset = 1'b0;
    @(posedge core_clock);
    #0.1;

    $display("random issue, retire, lookup and read traffic for %0d cycles", CYCLES);
    for (int c = 0; c < CYCLES; c++) begin
      int load;
      load = (c / 3000) % 3;

      // Registered outputs after the edge
      pick_other = expected_pick(1 - last_macro);
      pick_same = expected_pick(last_macro);
      expected_tag = (pick_other >= 0) ? pick_other : pick_same;
      if (pick_other < 0 && pick_same >= 0) begin
        macro_fallbacks++;
      end
      if ((expected_tag >= 0) !== free_tag_valid) begin
        fail($sformatf("free_tag_valid %b, expected tag %0d", free_tag_valid, expected_tag));
      end else if (free_tag_valid && (free_tag != expected_tag)) begin
        fail($sformatf("free_tag %0d, expected %0d", free_tag, expected_tag));
      end
      if (tags_in_flight != ref_in_flight) begin
        fail($sformatf("tags_in_flight %0d, expected %0d", tags_in_flight, ref_in_flight));
      end
      if (side_busy !== expect_side_busy) begin
        fail($sformatf("side busy %b, expected %b", side_busy, expect_side_busy));
      end else if (expect_side_busy && ((side_kind !== expect_side_kind) || (side_line !== expect_side_line))) begin
        fail($sformatf("side kind %0d line %0d, expected %0d %0d", side_kind, side_line, expect_side_kind, expect_side_line));
      end
      if (busy_value !== expect_busy) begin
        fail($sformatf("line busy %b, expected %b", busy_value, expect_busy));
      end
      if (state_value !== expect_state) begin
        fail($sformatf("line state %0d, expected %0d", state_value, expect_state));
      end
      for (int m = 0; m < 2; m++) begin
        if (entry_valid[m] !== (expect_entry_valid[m] != 0)) begin
          fail($sformatf("macro %0d entry_valid %b, expected %0d", m, entry_valid[m], expect_entry_valid[m]));
        end else if (entry_valid[m]) begin
          if (entry_id[m] != expect_entry_id[m]) begin
            fail($sformatf("macro %0d entry_id %0d, expected %0d", m, entry_id[m], expect_entry_id[m]));
          end
          if (entry_busy[m] !== ref_busy[expect_entry_tag[m]]) begin
            fail($sformatf("macro %0d entry for tag %0d busy %b", m, expect_entry_tag[m], entry_busy[m]));
          end
          if (entry_data[m] !== ref_entry[expect_entry_tag[m]]) begin
            fail($sformatf("macro %0d entry for tag %0d is %h, expected %h", m, expect_entry_tag[m], entry_data[m],
                           ref_entry[expect_entry_tag[m]]));
          end
          lookup_pending[expect_entry_tag[m]] = 1'b0;
        end
      end

      // Inputs of this cycle
      idle_inputs();
      for (int s = 0; s < 4; s++) begin
        if ($urandom % 16 == 0) begin
          held_valid[s] = !held_valid[s];
          held_line[s] = $urandom % 512;
        end
      end
      if ($urandom % 8 == 0) begin
        update_valid = 1'b1;
        update_line = $urandom % 512;
      end

      // Issue the offered tag on an unblocked line
      if (free_tag_valid && ($urandom % 4 < ((load == 2) ? 1 : 3))) begin
        int line;
        line = $urandom % 512;
        if (!line_blocked(line)) begin
          issue_valid = 1'b1;
          issue_tag = free_tag;
          issue_kind = 2'd1 + ($urandom % 3);
          issue_line = line;
          issue_meta = $urandom % 4;
          issue_valid_bit = $urandom % 2;
          issue_write_count = $urandom;
        end
      end

      // Retire up to one tag per macro
      macro_retired = 2'b00;
      for (int k = 0; k < 2; k++) begin
        int tag;
        int chance;
        chance = (load == 0) ? 2 : ((load == 1) ? 0 : 1);
        tag = $urandom % 256;
        if (($urandom % 4 < chance) && ref_busy[tag] && !lookup_pending[tag] && !macro_retired[tag / 128]) begin
          retire_valid[k] = 1'b1;
          retire_tag[k] = tag;
          retire_free[k] = (ref_kind[tag] != 2'd3);
          retire_line[k] = ref_line[tag];
          macro_retired[tag / 128] = 1'b1;
        end
      end
      if (retire_valid == 2'b11) begin
        double_retires++;
      end

      // Resolve a snoop on some busy line
      if ($urandom % 6 == 0) begin
        int tag;
        tag = $urandom % 256;
        if (ref_busy[tag] && (ref_kind[tag] != 2'd3)) begin
          resolve_valid = 1'b1;
          resolve_line = ref_line[tag];
          resolve_share = $urandom % 2;
        end
      end

      // Lookups of busy tags, sometimes a half's first message
      for (int k = 0; k < 2; k++) begin
        int tag;
        tag = $urandom % 256;
        if (($urandom % 3 == 0) && ref_busy[tag] && !lookup_pending[tag] && !(retire_valid[0] && retire_tag[0] == tag) &&
            !(retire_valid[1] && retire_tag[1] == tag) && (queue_size[tag / 128] < 3) && !(k == 1 && lookup_valid[0] && lookup_tag[0] == tag)) begin
          lookup_valid[k] = 1'b1;
          lookup_tag[k] = tag;
          lookup_first[k] = ($urandom % 4 == 0) && !(k == 1 && lookup_first[0]);
          lookup_id[k] = $urandom % 16;
          lookup_pending[tag] = 1'b1;
          lookups++;
          if (lookup_first[k]) begin
            first_lookups++;
          end
        end
      end

      // Reads
      side_tag = $urandom % 256;
      busy_line = ($urandom % 2) ? ref_line[$urandom % 256] : ($urandom % 512);
      state_line = ($urandom % 2) ? ref_line[$urandom % 256] : ($urandom % 512);
      reads++;

      // Line query against the reference
      query_line = ($urandom % 2) ? ref_line[$urandom % 256] : ($urandom % 512);
      #0.05;
      if (query_blocked !== line_blocked(query_line)) begin
        fail($sformatf("query_blocked %b for line %0d, expected %b", query_blocked, query_line, line_blocked(query_line)));
      end
      if (query_blocked) begin
        blocked_queries++;
      end

      // Lookup order of the reference queues
      for (int m = 0; m < 2; m++) begin
        int total;
        total = 0;
        for (int k = 0; k < 2; k++) begin
          if (lookup_valid[k] && (lookup_tag[k] / 128 == m) && lookup_first[k]) begin
            order[total] = lookup_tag[k] * 16 + lookup_id[k];
            total++;
          end
        end
        for (int i = 0; i < queue_size[m]; i++) begin
          order[total] = queue_items[m][i];
          total++;
        end
        for (int k = 0; k < 2; k++) begin
          if (lookup_valid[k] && (lookup_tag[k] / 128 == m) && !lookup_first[k]) begin
            order[total] = lookup_tag[k] * 16 + lookup_id[k];
            total++;
          end
        end
        expect_entry_valid[m] = (total > 0);
        if (total > 0) begin
          expect_entry_tag[m] = order[0] / 16;
          expect_entry_id[m] = order[0] % 16;
        end
        queue_size[m] = (total > 0) ? total - 1 : 0;
        for (int i = 1; i < total; i++) begin
          queue_items[m][i - 1] = order[i];
        end
      end

      // Reference update for the end of this cycle
      for (int t = 0; t < 256; t++) begin
        free_before[t] = free_last[t];
      end
      if (issue_valid) begin
        ref_busy[issue_tag] = 1'b1;
        ref_kind[issue_tag] = issue_kind;
        ref_line[issue_tag] = issue_line;
        ref_entry[issue_tag] = {26'd0, cycle_count, issue_write_count, issue_valid_bit, issue_meta, issue_kind, issue_line};
        if (issue_kind != 2'd3) begin
          ref_state[issue_line] = 2'd1;
        end
        ref_in_flight++;
        issues++;
        last_issue_tag = issue_tag;
        last_macro = issue_tag / 128;
      end else begin
        last_issue_tag = -1;
      end
      if (resolve_valid && (ref_state[resolve_line] != 2'd0)) begin
        ref_state[resolve_line] = {1'b1, resolve_share};
        resolves++;
      end
      for (int k = 0; k < 2; k++) begin
        if (retire_valid[k]) begin
          ref_busy[retire_tag[k]] = 1'b0;
          if (retire_free[k]) begin
            ref_state[retire_line[k]] = 2'd0;
          end
          ref_in_flight--;
          retires++;
        end
      end
      for (int t = 0; t < 256; t++) begin
        free_last[t] = !ref_busy[t];
      end
      expect_side_busy = ref_busy[side_tag];
      expect_side_kind = ref_kind[side_tag];
      expect_side_line = ref_line[side_tag];
      expect_busy = (ref_state[busy_line] != 2'd0);
      expect_state = ref_state[state_line];

      @(posedge core_clock);
      #0.1;
      cycle_count = cycle_count + 16'd1;
    end

    $display("hex_tracker_tb: %0d issues, %0d retires (%0d cycles with two), %0d lookups (%0d first), %0d resolves",
             issues, retires, double_retires, lookups, first_lookups, resolves);
    $display("hex_tracker_tb: %0d blocked queries, %0d offers from the previous issue's macro, largest in flight checked each cycle",
             blocked_queries, macro_fallbacks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
