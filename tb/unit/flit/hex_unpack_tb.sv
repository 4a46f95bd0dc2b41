// Unpack unit test

`timescale 1ns / 1ps

module hex_unpack_tb;

  logic            core_clock;
  logic            core_reset;
  logic            fc_valid;
  logic [255:0]    fc_data;
  logic [2:0]      fc_index;
  logic [3:0]      fc_flit_id;
  logic            fc_drop;
  logic            fc_consumed;
  logic [1:0]      msg_valid;
  logic [1:0][3:0] msg_kind;
  logic [1:0][7:0] msg_tag;
  logic [1:0][1:0] msg_meta;
  logic [1:0][8:0] msg_line;
  logic [1:0]      msg_snoop_type;
  logic [1:0][7:0] msg_bi_id;
  logic [1:0][3:0] msg_flit_id;
  logic [1:0]      msg_half;
  logic [1:0][1:0] msg_drs_index;
  logic [1:0]      msg_first;
  logic            data_valid;
  logic [1:0]      data_drs_index;
  logic            data_part;
  logic [3:0]      data_flit_id;
  logic [255:0]    data_beat;

  hex_unpack dut (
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

  initial core_clock = 1'b0;
  always #0.5 core_clock = !core_clock;

  // Expected messages and data beats, with the cycle they are due
  typedef struct packed {
    longint      due;
    logic [3:0]  kind;
    logic [17:0] fields;
    logic [2:0]  slot;
    logic [3:0]  flit_id;
    logic        half;
    logic [1:0]  drs_index;
    logic        first;
  } message_t;

  typedef struct packed {
    longint       due;
    logic [1:0]   drs_index;
    logic         part;
    logic [3:0]   flit_id;
    logic [255:0] beat;
  } data_t;

  message_t expected_messages[$];
  data_t    expected_data[$];
  longint   cycle;
  int       errors;
  int       messages_seen;
  int       data_seen;
  int       kinds_seen[16];

  // Draw a header slot of a given half
  function automatic logic [31:0] random_slot(input logic half);
    logic [31:0] word;
    int          pick;
    pick = $urandom_range(0, 15);
    word = 32'd0;
    if (pick < 3) begin
      word = 32'd0;
    end else if (pick < 6) begin
      word = {4'd1, 20'd0, 8'($urandom)};
    end else if (pick < 8) begin
      word = {4'd2, 20'd0, 8'($urandom)};
    end else if (pick < 12) begin
      word = {4'd3, 18'd0, 2'($urandom), 8'($urandom)};
    end else if (pick < 14) begin
      word = {4'd4, 10'd0, 8'($urandom), 1'($urandom), 9'($urandom)};
    end else begin
      word = {4'($urandom_range(5, 15)), 28'($urandom)};
    end
    if (half && (pick >= 8) && (pick < 10)) begin
      word[31:28] = 4'd3;
    end
    return word;
  endfunction

  // Queue what a flit should produce
  task automatic expect_control(input logic [255:0] beat, input logic half, input logic [3:0] flit_id,
                                input logic consumed, input longint at_cycle);
    int drs_seen = 0;
    int timed_seen = 0;
    for (int s = 0; s < 4; s++) begin
      logic [31:0] word;
      message_t    message;
      logic [3:0]  kind;
      int          drs_index;
      logic        commit_half;
      logic        timed;
      word = beat[32 * s + 32 +: 32];
      kind = word[31:28];
      drs_index = 0;
      if (kind == 4'd3) begin
        drs_index = drs_seen;
        drs_seen++;
        if (half || (drs_index >= 3)) begin
          kind = 4'd15;
        end
      end else if (kind > 4'd4) begin
        kind = 4'd15;
      end
      commit_half = half || ((kind == 4'd3) && (drs_index > 0));
      timed = ((kind == 4'd1) || (kind == 4'd2) || ((kind == 4'd3) && (drs_index == 0)));
      if ((kind != 4'd0) && !(consumed && !commit_half)) begin
        message.due = at_cycle + 1 + (s / 2);
        message.kind = kind;
        message.fields = word[17:0];
        message.slot = 3'(4 * half + s);
        message.flit_id = flit_id;
        message.half = commit_half;
        message.drs_index = 2'(drs_index);
        message.first = timed && (timed_seen == 0);
        if (timed) begin
          timed_seen++;
        end
        expected_messages.push_back(message);
      end
    end
  endtask

  // Move the inputs a little after the clock edge
  task automatic step();
    @(posedge core_clock);
    #0.2;
  endtask

  // Drive one flit copy, with random gaps between beats
  task automatic send_flit(input logic [3:0] flit_id, input logic drop, input logic consumed);
    logic [255:0] beats[8];
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 8; w++) begin
        beats[b][32 * w +: 32] = $urandom;
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < 4; s++) begin
        beats[4 * h][32 * s + 32 +: 32] = random_slot(1'(h));
      end
    end
    for (int b = 0; b < 8; b++) begin
      while ($urandom_range(0, 3) == 0) begin
        fc_valid = 1'b0;
        fc_index = 3'($urandom);
        fc_data = {8{$urandom}};
        step();
      end
      fc_valid = 1'b1;
      fc_index = 3'(b);
      fc_flit_id = flit_id;
      fc_data = beats[b];
      fc_drop = drop;
      fc_consumed = consumed;
      step();
    end
    fc_valid = 1'b0;
  endtask

  // Count cycles
  always @(posedge core_clock) begin
    cycle <= cycle + 1;
  end

  // Check every message and data beat as it appears, then queue what the sampled beat should produce
  int monitor_drs_total;

  always @(posedge core_clock) begin
    if (!core_reset) begin
      for (int m = 0; m < 2; m++) begin
        if (msg_valid[m]) begin
          message_t want;
          messages_seen++;
          kinds_seen[msg_kind[m]]++;
          if (expected_messages.size() == 0) begin
            $display("ERROR cycle %0d: unexpected message lane %0d kind %0d", cycle, m, msg_kind[m]);
            errors++;
          end else begin
            want = expected_messages.pop_front();
            if ((want.due != cycle) || (want.slot[0] != m[0]) || (want.kind != msg_kind[m]) || (want.flit_id != msg_flit_id[m]) || (want.half != msg_half[m]) || (want.first != msg_first[m]) ||
                (want.fields[7:0] != msg_tag[m]) || (want.fields[9:8] != msg_meta[m]) ||
                (want.fields[8:0] != msg_line[m]) || (want.fields[9] != msg_snoop_type[m]) ||
                (want.fields[17:10] != msg_bi_id[m]) || ((want.kind == 4'd3) && (want.drs_index != msg_drs_index[m]))) begin
              $display("ERROR cycle %0d lane %0d: got kind %0d flit %0d half %0d first %0d drs %0d, want due %0d kind %0d slot %0d flit %0d half %0d first %0d drs %0d",
                       cycle, m, msg_kind[m], msg_flit_id[m], msg_half[m], msg_first[m], msg_drs_index[m],
                       want.due, want.kind, want.slot, want.flit_id, want.half, want.first, want.drs_index);
              errors++;
            end
          end
        end
      end
      if (data_valid) begin
        data_t want;
        data_seen++;
        if (expected_data.size() == 0) begin
          $display("ERROR cycle %0d: unexpected data beat", cycle);
          errors++;
        end else begin
          want = expected_data.pop_front();
          if ((want.due != cycle) || (want.drs_index != data_drs_index) || (want.part != data_part) ||
              (want.flit_id != data_flit_id) || (want.beat != data_beat)) begin
            $display("ERROR cycle %0d: data beat drs %0d part %0d flit %0d, want due %0d drs %0d part %0d flit %0d",
                     cycle, data_drs_index, data_part, data_flit_id, want.due, want.drs_index, want.part, want.flit_id);
            errors++;
          end
        end
      end
      if (fc_valid && !fc_drop) begin
        if (fc_index == 3'd0) begin
          monitor_drs_total = 0;
          for (int s = 0; s < 4; s++) begin
            if (fc_data[32 * s + 60 +: 4] == 4'd3) begin
              monitor_drs_total++;
            end
          end
        end
        if ((fc_index == 3'd0) || (fc_index == 3'd4)) begin
          expect_control(fc_data, fc_index[2], fc_flit_id, fc_consumed, cycle);
        end else begin
          data_t data;
          int    line;
          int    part;
          line = (fc_index < 4) ? (fc_index - 1) / 2 : (fc_index - 2) / 2;
          part = (fc_index < 4) ? (fc_index - 1) % 2 : (fc_index - 2) % 2;
          if ((line < monitor_drs_total) && !(fc_consumed && (line == 0))) begin
            data.due = cycle + 1;
            data.drs_index = 2'(line);
            data.part = 1'(part);
            data.flit_id = fc_flit_id;
            data.beat = fc_data;
            expected_data.push_back(data);
          end
        end
      end
    end
  end

  initial begin
    int flits;
    cycle = 0;
    errors = 0;
    messages_seen = 0;
    data_seen = 0;
    flits = 2000;
    core_reset = 1'b1;
    fc_valid = 1'b0;
    fc_data = '0;
    fc_index = 3'd0;
    fc_flit_id = 4'd0;
    fc_drop = 1'b0;
    fc_consumed = 1'b0;
    repeat (4) step();
    core_reset = 1'b0;
    step();
    $display("unpack: sending %0d flits", flits);
    for (int f = 0; f < flits; f++) begin
      send_flit(4'(f), ($urandom_range(0, 9) == 0), ($urandom_range(0, 7) == 0));
    end
    repeat (4) step();
    if ((expected_messages.size() != 0) || (expected_data.size() != 0)) begin
      $display("ERROR: %0d messages and %0d data beats never appeared", expected_messages.size(), expected_data.size());
      errors++;
    end
    $display("unpack: %0d messages, %0d data beats checked; kinds empty %0d cmp %0d ack %0d drs %0d snoop %0d bad %0d",
             messages_seen, data_seen, kinds_seen[0], kinds_seen[1], kinds_seen[2], kinds_seen[3], kinds_seen[4], kinds_seen[15]);
    if (errors == 0) begin
      $display("UNIT PASS hex_unpack");
    end else begin
      $display("UNIT FAIL hex_unpack: %0d errors", errors);
    end
    $finish;
  end

endmodule
