// Receive latency proof

module receive_latency_proof (
  input  logic             core_clock,
  input  logic             core_reset,
  input  logic             beat_valid,
  input  logic [255:0]     fc_data,
  input  logic [23:0]      cycle_high,
  input  logic             core_ready,
  input  logic             issue_valid,
  input  logic [7:0]       issue_tag,
  input  logic [1:0]       issue_kind,
  input  logic [8:0]       issue_line,
  input  logic             credit_overflow,
  input  logic [1:0][63:0] entry_data,
  input  logic [1:0]       entry_busy,
  input  logic             side_busy,
  input  logic [1:0]       side_kind,
  input  logic [8:0]       side_line,
  input  logic             busy_value,
  input  logic [1:0]       state_value,
  input  logic [1:0]       result_valid,
  input  logic [1:0][1:0]  result_equal,
  input  logic             log_full
);

`ifndef BUDGET
  `define BUDGET 8
`endif

  // The lemmas hold for flits back to back. LATENCY_ONLY keeps only the
  // latency assertion, so that a counterexample is its own.
`ifdef GAPS
  `define NO_LEMMAS
`endif
`ifdef LATENCY_ONLY
  `define NO_LEMMAS
`endif

  localparam logic [7:0] BUDGET = `BUDGET;

  // Hold reset in the first cycle only
  logic started = 1'b0;

  always @(posedge core_clock) begin
    if (!started) begin
      assume (core_reset);
    end else begin
      assume (!core_reset);
    end
    started <= 1'b1;
  end

  // The core becomes ready once after reset and stays ready
  logic ready_seen = 1'b0;

  always @(posedge core_clock) begin
    if (core_reset) begin
      ready_seen <= 1'b0;
    end else if (core_ready) begin
      ready_seen <= 1'b1;
    end
  end

  always @(posedge core_clock) begin
    if (ready_seen) begin
      assume (core_ready);
    end
  end

  // Count core cycles. Only the low byte times a half, so the rest is left free.
  logic [7:0]  cycle_low;
  logic [31:0] cycle_count;

  always @(posedge core_clock) begin
    cycle_low <= cycle_low + 8'd1;
  end

  assign cycle_count = {cycle_high, cycle_low};

  // Beats of a flit come in order, beat 0 first and beat 7 last, and every
  // flit is whole (Sousaphone-HEX interface, sections Lane receive and Flit
  // format). Flits come back to back, one beat a cycle, unless GAPS lets
  // cycles without a beat fall anywhere, as the lockstep read allows.
  logic       fc_valid;
  logic [2:0] fc_index;
  logic [3:0] copy_count;
  logic [3:0] fc_flit_id;

  always @(posedge core_clock) begin
    if (core_reset) begin
      fc_valid <= 1'b0;
      fc_index <= 3'd7;
      copy_count <= 4'd0;
    end else begin
`ifdef GAPS
      fc_valid <= beat_valid;
`else
      fc_valid <= 1'b1;
`endif
      if (beat_valid) begin
        fc_index <= fc_index + 3'd1;
        if (fc_index == 3'd7) begin
          copy_count <= copy_count + 4'd1;
        end
      end
    end
  end

`ifndef GAPS
  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      assume (beat_valid);
    end
  end
`endif

  // Flits begun since reset, held at 15
  logic [3:0] flits_begun;

  always @(posedge core_clock) begin
    if (core_reset) begin
      flits_begun <= 4'd0;
    end else if (beat_valid && (fc_index == 3'd7) && (flits_begun != 4'd15)) begin
      flits_begun <= flits_begun + 4'd1;
    end
  end

  // Number each copy at its beat 0, as the flit check does
  assign fc_flit_id = copy_count;

  // Give each half its verdict two cycles after the flit check registers its
  // last beat, stamped with the cycle of the elastic-buffer read before it.
  // Every half passes its CRC and is in sequence.
  logic       end1_valid;
  logic       end1_half;
  logic [3:0] end1_flit_id;
  logic [7:0] end1_stamp;
  logic       verdict_valid;
  logic       verdict_half;
  logic [3:0] verdict_flit_id;
  logic [7:0] verdict_stamp;

  always @(posedge core_clock) begin
    if (core_reset) begin
      end1_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      end1_valid <= fc_valid && (fc_index[1:0] == 2'd3);
      verdict_valid <= end1_valid;
    end
    end1_half <= fc_index[2];
    end1_flit_id <= fc_flit_id;
    end1_stamp <= cycle_low - 8'd1;
    verdict_half <= end1_half;
    verdict_flit_id <= end1_flit_id;
    verdict_stamp <= end1_stamp;
  end

  // Header slots hold only the kinds that the device sends: no reserved
  // kind, and DRS headers only in half 0, at most three in a flit (section
  // Header slots)
  logic [3:0][3:0] slot_kind;
  logic [2:0]      drs_count;

  always_comb begin
    drs_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      slot_kind[s] = fc_data[32 * s + 63 -: 4];
      drs_count = drs_count + {2'd0, (slot_kind[s] == 4'd3)};
    end
  end

  always @(posedge core_clock) begin
    if (fc_valid && (fc_index[1:0] == 2'd0)) begin
      for (int s = 0; s < 4; s++) begin
        assume (slot_kind[s] <= 4'd4);
        if (fc_index[2]) begin
          assume (slot_kind[s] != 4'd3);
        end
      end
      assume (drs_count <= 3'd3);
    end
  end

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
  logic [1:0]       lookup_valid;
  logic [1:0][7:0]  lookup_tag;
  logic [1:0]       lookup_first;
  logic [1:0][3:0]  lookup_id;
  logic [1:0]       entry_valid;
  logic [1:0][3:0]  entry_id;
  logic [1:0]       retire_valid;
  logic [1:0][7:0]  retire_tag;
  logic             latency_valid;
  logic [7:0]       latency_cycles;

  hex_unpack u_unpack (
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .fc_valid       (fc_valid),
    .fc_data        (fc_data),
    .fc_index       (fc_index),
    .fc_flit_id     (fc_flit_id),
    .fc_drop        (1'b0),
    .fc_consumed    (1'b0),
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

  // The tracker gives the lookup order and timing; its tag and line state is left free
  hex_tracker u_tracker (
    .core_clock        (core_clock),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .cycle_count       (cycle_count[15:0]),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_kind        (issue_kind),
    .issue_line        (issue_line),
    .issue_meta        (2'd0),
    .issue_valid_bit   (1'b0),
    .issue_write_count (8'd0),
    .free_tag_valid    (),
    .free_tag          (),
    .tags_in_flight    (),
    .query_line        (9'd0),
    .query_blocked     (),
    .held_valid        (4'd0),
    .held_line         ('0),
    .update_valid      (2'b00),
    .update_line       ('0),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_first      (lookup_first),
    .lookup_id         (lookup_id),
    .entry_valid       (entry_valid),
    .entry_id          (entry_id),
    .entry_data        (),
    .entry_busy        (),
    .side_tag          (8'd0),
    .side_busy         (),
    .side_kind         (),
    .side_line         (),
    .busy_line         (9'd0),
    .busy_value        (),
    .state_line        (9'd0),
    .state_value       (),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_free       (2'b00),
    .retire_line       ('0),
    .resolve_valid     (1'b0),
    .resolve_line      (9'd0),
    .resolve_share     (1'b0)
  );

  hex_checker u_checker (
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .scan_en          (1'b0),
    .cycle_count      (cycle_count),
    .core_ready       (core_ready),
    .msg_valid        (msg_valid),
    .msg_kind         (msg_kind),
    .msg_tag          (msg_tag),
    .msg_meta         (msg_meta),
    .msg_line         (msg_line),
    .msg_snoop_type   (msg_snoop_type),
    .msg_bi_id        (msg_bi_id),
    .msg_flit_id      (msg_flit_id),
    .msg_half         (msg_half),
    .msg_drs_index    (msg_drs_index),
    .msg_first        (msg_first),
    .data_valid       (data_valid),
    .data_drs_index   (data_drs_index),
    .data_part        (data_part),
    .data_flit_id     (data_flit_id),
    .data_beat        (data_beat),
    .verdict_valid    (verdict_valid),
    .verdict_half     (verdict_half),
    .verdict_flit_id  (verdict_flit_id),
    .verdict_accept   (1'b1),
    .verdict_stamp    (verdict_stamp),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .issue_kind       (issue_kind),
    .issue_line       (issue_line),
    .credit_overflow  (credit_overflow),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_first     (lookup_first),
    .lookup_id        (lookup_id),
    .entry_valid      (entry_valid),
    .entry_id         (entry_id),
    .entry_data       (entry_data),
    .entry_busy       (entry_busy),
    .side_tag         (),
    .side_busy        (side_busy),
    .side_kind        (side_kind),
    .side_line        (side_line),
    .busy_line        (),
    .busy_value       (busy_value),
    .state_line       (),
    .state_value      (state_value),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .retire_free      (),
    .retire_line      (),
    .resolve_valid    (),
    .resolve_line     (),
    .resolve_share    (),
    .held_valid       (),
    .held_line        (),
    .check_valid      (),
    .check_part       (),
    .check_row        (),
    .check_data       (),
    .result_valid     (result_valid),
    .result_equal     (result_equal),
    .snoop_commit     (),
    .snoop_line       (),
    .snoop_type       (),
    .snoop_bi_id      (),
    .snoop_conflict   (),
    .snoop_overflow   (),
    .ack_commit       (),
    .ack_line         (),
    .ack_type         (),
    .ack_bi_id        (),
    .meta_update      (),
    .meta_update_line (),
    .meta_update_state(),
    .event_drs        (),
    .event_ndr        (),
    .event_error      (),
    .event_lost       (),
    .latency_valid    (latency_valid),
    .latency_cycles   (latency_cycles),
    .log_valid        (),
    .log_record       (),
    .log_full         (log_full),
    .snoop_near_valid (),
    .snoop_near_line  ()
  );

  // Every latency figure is within the budget
  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      assert (!latency_valid || (latency_cycles <= BUDGET));
    end
  end

`ifndef LATENCY_ONLY
  // The first timed message of every accepted half leaves the commit queue
  // within the budget, so a half whose first such message retires a tag
  // gives a figure. An item still in the queue past the budget fails.
  logic [3:0]       head_index;
  logic [15:0]      slot_held;
  logic [15:0]      slot_late;
  logic [15:0][7:0] slot_age;

  always_comb begin
    head_index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (u_checker.head_slot[k]) begin
        head_index = k[3:0];
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_slot
    logic [28:0] item;
    logic [3:0]  offset;

    assign item = u_checker.slot_item[k];
    assign offset = 4'(k) - head_index;
    assign slot_held[k] = ({1'b0, offset} < u_checker.queue_count);
    assign slot_age[k] = u_checker.verdict_age[{item[23:21], item[25]}];
    assign slot_late[k] = slot_held[k] && item[28] && u_checker.slot_effective[k] && (slot_age[k] > BUDGET);
  end

  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      assert (slot_late == 16'd0);
    end
  end
`endif

  // Lemmas, proved with the property, which make it inductive. They follow
  // the count of the Sousaphone-HEX plan (section Commit queue) for flits
  // back to back, with T as the elastic-buffer read of a flit's beat 7. An
  // item of half 0 is ready by T, one of half 1 or a second DRS by T+4 and a
  // third DRS by T+5. The queue is free of the flit before from T+3 and
  // commits at least one ready item a cycle, so each item commits by T plus
  // its own deadline: the later of its readiness (3 at the least) and one
  // past the item before it.
`ifndef NO_LEMMAS
  // An item that may be first in its half: Cmp, BIConflictAck or a first DRS
  function automatic logic timed_class(input logic [28:0] item);
    return (item[2:0] == 3'd1) || (item[2:0] == 3'd2) || ((item[2:0] == 3'd3) && (item[27:26] == 2'd0));
  endfunction

  // Follow the slot of each message (0 to 7 in its flit) through the intake
  // as the checker orders it: waiting messages first, then the arrivals
  logic [1:0][2:0] arriving_position;
  logic [1:0][2:0] arriving_order_position;
  logic [3:0][2:0] order_position;
  logic [2:0][2:0] waiting_position;
  logic [2:0]      intake_position;
  logic [15:0][2:0] slot_position;

  assign arriving_position[0] = {fc_index[2], (fc_index[1:0] == 2'd2), 1'b0};
  assign arriving_position[1] = {fc_index[2], (fc_index[1:0] == 2'd2), 1'b1};
  assign arriving_order_position[0] = msg_valid[0] ? arriving_position[0] : arriving_position[1];
  assign arriving_order_position[1] = arriving_position[1];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (q < u_checker.waiting_count) begin
        order_position[q] = waiting_position[q];
      end else if (q < u_checker.order_total) begin
        order_position[q] = arriving_order_position[q - u_checker.waiting_count];
      end else begin
        order_position[q] = 3'd0;
      end
    end
  end

  always @(posedge core_clock) begin
    for (int q = 0; q < 3; q++) begin
      waiting_position[q] <= order_position[q + 1];
    end
    intake_position <= order_position[0];
    for (int k = 0; k < 16; k++) begin
      if (u_checker.slot_write[k]) begin
        slot_position[k] <= intake_position;
      end
    end
  end

  // Slot half of an item: a second or third DRS, and every message behind
  // the second DRS, stands in half 0 but commits with half 1
  function automatic logic slot_half(input logic [28:0] item);
    return item[25] && (item[2:0] != 3'd3) && (item[27:26] < 2'd2);
  endfunction

  // An item's slot agrees with its kind, and a later item of the same flit
  // stands in a later slot
  function automatic logic position_fits(input logic [28:0] item, input logic [2:0] position);
    return (position[2] == slot_half(item)) && ((item[2:0] != 3'd3) || (item[27:26] <= position[1:0]));
  endfunction

  function automatic logic position_follows(input logic [28:0] earlier, input logic [2:0] earlier_position,
                                            input logic [28:0] later, input logic [2:0] later_position);
    return (earlier[24:21] != later[24:21]) || (later_position > earlier_position);
  endfunction

  // Messages of the current copy reach the intake from beat 2 of the flit
  // check, and the queue from beat 3; half 1 four beats later
  function automatic logic fresh_enough(input logic [28:0] item, input logic [3:0] copy, input logic [2:0] beat,
                                        input logic [2:0] delay);
    return (item[24:21] != copy) || (beat >= delay + (slot_half(item) ? 3'd4 : 3'd0));
  endfunction

  logic [3:0]  last_queued_index;
  logic [28:0] last_queued_item;

  assign last_queued_index = head_index + u_checker.queue_count[3:0] - 4'd1;
  assign last_queued_item = u_checker.slot_item[last_queued_index];

  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      assert (u_checker.intake_valid || (u_checker.waiting_count == 2'd0));
      if (u_checker.intake_valid) begin
        assert (position_fits(u_checker.intake_item, intake_position));
        assert (fresh_enough(u_checker.intake_item, copy_count, fc_index, 3'd2));
        if (u_checker.queue_count != 5'd0) begin
          assert (position_follows(last_queued_item, slot_position[last_queued_index], u_checker.intake_item, intake_position));
        end
      end
      for (int q = 0; q < 3; q++) begin
        if (q < u_checker.waiting_count) begin
          assert (position_fits(u_checker.waiting_item[q], waiting_position[q]));
          assert (fresh_enough(u_checker.waiting_item[q], copy_count, fc_index, 3'd2));
          if (q == 0) begin
            assert (position_follows(u_checker.intake_item, intake_position, u_checker.waiting_item[0], waiting_position[0]));
          end else begin
            assert (position_follows(u_checker.waiting_item[q - 1], waiting_position[q - 1], u_checker.waiting_item[q], waiting_position[q]));
          end
        end
      end
    end
  end

  // Work out the deadline of each item as it enters the queue, from the
  // item before it when that one is of the same flit and still queued.
  // Copy numbers of queued items are at most two flits apart.
  logic [3:0]       tail_index;
  logic [3:0]       last_index_queued;
  logic             follows_same;
  logic [3:0]       intake_ready;
  logic [3:0]       intake_next;
  logic [15:0][3:0] slot_deadline;

  always_comb begin
    tail_index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (u_checker.tail_slot[k]) begin
        tail_index = k[3:0];
      end
    end
  end

  assign last_index_queued = tail_index - 4'd1;
  assign follows_same = (u_checker.queue_count != 5'd0) &&
                        (u_checker.slot_item[last_index_queued][24:21] == u_checker.intake_item[24:21]);

  always_comb begin
    if ((u_checker.intake_item[2:0] == 3'd3) && (u_checker.intake_item[27:26] == 2'd2)) begin
      intake_ready = 4'd5;
    end else if (u_checker.intake_item[25]) begin
      intake_ready = 4'd4;
    end else begin
      intake_ready = 4'd3;
    end
    intake_next = follows_same ? slot_deadline[last_index_queued] + 4'd1 : 4'd3;
    if (intake_ready > intake_next) begin
      intake_next = intake_ready;
    end
  end

  always @(posedge core_clock) begin
    for (int k = 0; k < 16; k++) begin
      if (u_checker.slot_write[k]) begin
        slot_deadline[k] <= intake_next;
      end
    end
  end

  // Slots written in the last cycle, which have no pair flag yet
  logic [15:0] written_last;

  always @(posedge core_clock) begin
    written_last <= u_checker.slot_write;
  end

  // Cycles since T of a slot's flit, plus 6: beat fc_index of copy
  // copy_count is at the flit check, one cycle after its read. The slack is
  // the number of cycles left before the item's deadline.
  logic [15:0][7:0]        slot_flit_age;
  logic signed [15:0][9:0] slot_slack;

  for (genvar k = 0; k < 16; k++) begin : g_deadline
    localparam int NEXT = (k + 1) % 16;
    localparam int BEFORE = (k + 15) % 16;
    logic [28:0] item;
    logic [3:0]  behind;
    logic [3:0]  ready_by;
    logic        snoop_here;
    logic        snoop_before;

    assign item = u_checker.slot_item[k];
    assign behind = copy_count - item[24:21];
    assign slot_flit_age[k] = {1'b0, behind, 3'd0} + {5'd0, fc_index};
    assign slot_slack[k] = 10'sd6 + $signed({6'd0, slot_deadline[k]}) - $signed({2'd0, slot_flit_age[k]});
    assign ready_by = ((item[2:0] == 3'd3) && (item[27:26] == 2'd2)) ? 4'd5 : (item[25] ? 4'd4 : 4'd3);
    assign snoop_here = (item[2:0] == 3'd4);
    assign snoop_before = (u_checker.slot_item[BEFORE][2:0] == 3'd4);

    always @(posedge core_clock) begin
      if (started && !core_reset) begin
        // Deadline, its range and the order of deadlines along the queue
        if (slot_held[k]) begin
          assert ($signed(slot_slack[k]) >= 10'sd0);
          assert ((slot_deadline[k] >= ready_by) && (slot_deadline[k] <= 4'd10));
        end
        if (slot_held[k] && slot_held[NEXT] && !u_checker.head_slot[NEXT]) begin
          assert ($signed(slot_slack[NEXT]) > $signed(slot_slack[k]));
        end

        // Slot of the item, and a first message has only BISnps of its half ahead
        if (slot_held[k]) begin
          assert (position_fits(item, slot_position[k]));
          assert (fresh_enough(item, copy_count, fc_index, 3'd3));
        end
        if (slot_held[k] && slot_held[NEXT] && !u_checker.head_slot[NEXT]) begin
          assert (position_follows(item, slot_position[k], u_checker.slot_item[NEXT], slot_position[NEXT]));
        end
        for (int q = 0; q < 16; q++) begin
          if (slot_held[k] && slot_held[q] && (q != k) && item[28] &&
              (u_checker.slot_item[q][24:21] == item[24:21]) && (slot_position[q] < slot_position[k]) &&
              (slot_position[q][2] == slot_position[k][2])) begin
            assert (u_checker.slot_item[q][2:0] == 3'd4);
          end
        end

        // Item shape, and readiness by the age that the deadline takes
        if (slot_held[k]) begin
          assert ((item[2:0] >= 3'd1) && (item[2:0] <= 3'd4));
          assert (!item[28] || timed_class(item));
          if (item[2:0] == 3'd3) begin
            assert ((item[27:26] <= 2'd2) && (item[25] == (item[27:26] != 2'd0)));
          end
          if (slot_flit_age[k] >= 8'd6 + {4'd0, ready_by}) begin
            assert (u_checker.slot_ready[k]);
          end
        end

        // Slot flags as the checker keeps them
        if (slot_held[k]) begin
          assert (u_checker.slot_filled[k]);
          assert (u_checker.slot_effective[k] == (u_checker.slot_decided[k] && u_checker.slot_accept[k]));
          assert (u_checker.slot_ready[k] == (u_checker.slot_decided[k] &&
                  (!u_checker.slot_accept[k] || (item[2:0] != 3'd3) || u_checker.slot_data_done[k] || u_checker.slot_mismatch[k])));
          assert (!u_checker.slot_timed[k] || (item[28] && u_checker.slot_retires[k]));
          assert (!u_checker.slot_retires[k] || u_checker.slot_effective[k]);

          // Verdict of the item's half: at T-1 for half 0 and T+3 for half 1
          assert (u_checker.slot_decided[k] == (slot_flit_age[k] >= (item[25] ? 8'd10 : 8'd6)));
          assert (!u_checker.slot_decided[k] || u_checker.slot_accept[k]);
        end
        if ((snoop_here || snoop_before) && !written_last[k] && !written_last[BEFORE]) begin
          assert (u_checker.slot_pair[k]);
        end
      end
    end
  end

  // The verdict stage of this bench, and the checker's verdict table: half 0
  // of copy c gets its verdict at beat 5 of c, half 1 at beat 1 of c+1, and
  // a verdict forgets the copy four ahead
  logic streaming;

  assign streaming = (flits_begun != 4'd0);

  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      assert (fc_valid == streaming);
      assert (end1_valid == ((fc_index == 3'd4) || ((fc_index == 3'd0) && (flits_begun >= 4'd2))));
      assert (verdict_valid == ((fc_index == 3'd5) || ((fc_index == 3'd1) && (flits_begun >= 4'd2))));
      if (end1_valid) begin
        assert (end1_half == (fc_index == 3'd0));
        assert (end1_flit_id == ((fc_index == 3'd4) ? copy_count : copy_count - 4'd1));
        assert (end1_stamp == cycle_low - 8'd2);
      end
      if (verdict_valid) begin
        assert (verdict_half == (fc_index == 3'd1));
        assert (verdict_flit_id == ((fc_index == 3'd5) ? copy_count : copy_count - 4'd1));
        assert (verdict_stamp == cycle_low - 8'd3);
      end
      assert (u_checker.latest_valid == ((flits_begun >= 4'd2) || (streaming && (fc_index >= 3'd6))));
      if (u_checker.latest_valid) begin
        if (fc_index >= 3'd6) begin
          assert (u_checker.latest_half == {copy_count, 1'b0});
        end else if (fc_index >= 3'd2) begin
          assert (u_checker.latest_half == {copy_count - 4'd1, 1'b1});
        end else begin
          assert (u_checker.latest_half == {copy_count - 4'd1, 1'b0});
        end
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_verdict
    logic [2:0] back;
    logic [3:0] copy;
    logic       known;
    logic [7:0] stamp;

    assign back = copy_count[2:0] - 3'(j / 2);
    assign copy = copy_count - {1'b0, back};
    assign known = ({1'b0, back} < flits_begun) &&
                   (((back == 3'd0) && (j % 2 == 0) && (fc_index >= 3'd6)) ||
                    ((back == 3'd1) && ((j % 2 == 0) || (fc_index >= 3'd2))) ||
                    (back == 3'd2) || (back == 3'd3) ||
                    ((back == 3'd4) && (fc_index <= 3'd5)));
    assign stamp = cycle_low + 8'd6 - {5'd0, fc_index} - {2'd0, back, 3'd0} - ((j % 2 == 0) ? 8'd4 : 8'd0);

    always @(posedge core_clock) begin
      if (started && !core_reset) begin
        assert (u_checker.verdict_known[j] == known);
        if (known) begin
          assert (u_checker.verdict_epoch[j] == copy[3]);
          assert (u_checker.verdict_pass[j]);
          assert (u_checker.verdict_time[j] == stamp);
        end
      end
    end
  end

  // Unpack and intake against the flit order: slots 0 and 1 of a control
  // beat come out in the cycle after it, slots 2 and 3 in the next. The copy
  // and index of the beat before the one at the flit check are used below.
  logic [2:0] prior_index;
  logic [3:0] prior_copy;

  assign prior_index = fc_index - 3'd1;
  assign prior_copy = (fc_index == 3'd0) ? copy_count - 4'd1 : copy_count;

  function automatic logic timed_kind(input logic [3:0] kind, input logic [1:0] drs);
    return (((kind == 4'd1) || (kind == 4'd2)) && (drs < 2'd2)) || ((kind == 4'd3) && (drs == 2'd0));
  endfunction

  logic header_cycle;
  logic [3:0] msg_timed;

  assign header_cycle = streaming && ((fc_index == 3'd1) || (fc_index == 3'd2) || (fc_index == 3'd5) || (fc_index == 3'd6));

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      msg_timed[m] = msg_valid[m] && timed_kind(msg_kind[m], msg_drs_index[m]);
      msg_timed[m + 2] = u_unpack.hold_emit[m] && timed_kind(u_unpack.hold_kind[m], u_unpack.hold_drs_index[m]);
    end
  end

  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      assert (u_unpack.pair_pending == (streaming && ((fc_index == 3'd1) || (fc_index == 3'd5))));
      if (!header_cycle) begin
        assert (msg_valid == 2'b00);
      end
      for (int m = 0; m < 2; m++) begin
        if (header_cycle) begin
          assert (msg_valid[m] == (msg_kind[m] != 4'd0));
        end
        if (msg_valid[m]) begin
          assert (msg_flit_id[m] == copy_count);
          assert (msg_kind[m] <= 4'd4);
          if (fc_index >= 3'd5) begin
            assert ((msg_kind[m] != 4'd3) && msg_half[m]);
          end else begin
            assert (msg_half[m] == (((msg_kind[m] == 4'd3) && (msg_drs_index[m] != 2'd0)) || (msg_drs_index[m] >= 2'd2)));
            assert ((msg_kind[m] != 4'd3) || (msg_drs_index[m] <= 2'd2));
          end
        end
        if (u_unpack.pair_pending) begin
          assert (u_unpack.hold_emit[m] == (u_unpack.hold_kind[m] != 4'd0));
          assert (u_unpack.hold_kind[m] <= 4'd4);
          if (fc_index == 3'd5) begin
            assert ((u_unpack.hold_kind[m] != 4'd3) && u_unpack.hold_commit_half[m]);
          end else begin
            assert (u_unpack.hold_commit_half[m] == (((u_unpack.hold_kind[m] == 4'd3) && (u_unpack.hold_drs_index[m] != 2'd0)) ||
                                                     (u_unpack.hold_drs_index[m] >= 2'd2)));
            assert ((u_unpack.hold_kind[m] != 4'd3) || (u_unpack.hold_drs_index[m] <= 2'd2));
          end
        end
      end
      if (u_unpack.pair_pending) begin
        assert (u_unpack.hold_flit_id == copy_count);
        assert (u_unpack.hold_half == (fc_index == 3'd5));

        // Only the first timed message of a half is marked
        assert (msg_first[0] == msg_timed[0]);
        assert (msg_first[1] == (msg_timed[1] && !msg_timed[0]));
        assert (u_unpack.hold_first[0] == (msg_timed[2] && (msg_timed[1:0] == 2'b00)));
        assert (u_unpack.hold_first[1] == (msg_timed[3] && (msg_timed[2:0] == 3'b000)));
      end

      // Items waiting for the side table read
      assert (u_checker.waiting_count <= 2'd3);
      for (int p = 0; p < 3; p++) begin
        if (p < u_checker.waiting_count) begin
          assert ((u_checker.waiting_item[p][2:0] >= 3'd1) && (u_checker.waiting_item[p][2:0] <= 3'd4));
          assert (!u_checker.waiting_item[p][28] || timed_class(u_checker.waiting_item[p]));
          assert ((u_checker.waiting_item[p][24:21] == copy_count) || (u_checker.waiting_item[p][24:21] == copy_count - 4'd1));
          if (u_checker.waiting_item[p][2:0] == 3'd3) begin
            assert ((u_checker.waiting_item[p][27:26] <= 2'd2) &&
                    (u_checker.waiting_item[p][25] == (u_checker.waiting_item[p][27:26] != 2'd0)));
          end
        end
      end
      if (u_checker.intake_valid) begin
        assert ((u_checker.intake_item[2:0] >= 3'd1) && (u_checker.intake_item[2:0] <= 3'd4));
        assert (!u_checker.intake_item[28] || timed_class(u_checker.intake_item));
        assert ((u_checker.intake_item[24:21] == copy_count) || (u_checker.intake_item[24:21] == copy_count - 4'd1));
        if (u_checker.intake_item[2:0] == 3'd3) begin
          assert ((u_checker.intake_item[27:26] <= 2'd2) && (u_checker.intake_item[25] == (u_checker.intake_item[27:26] != 2'd0)));
        end
      end
      assert (u_checker.side_from_waiting == (u_checker.waiting_count != 2'd0));
    end
  end

  // Tracker queues, data beats and DRS records, as in the beat buffer proof
  function automatic logic [2:0] beat_position(input logic [1:0] drs, input logic part);
    case (drs)
      2'd0: return part ? 3'd2 : 3'd1;
      2'd1: return part ? 3'd5 : 3'd3;
      default: return part ? 3'd7 : 3'd6;
    endcase
  endfunction

  logic [1:0][2:0] lookup_count;
  logic [1:0]      lookup_waiting;
  logic [1:0][2:0] lookup_record;

  assign lookup_count[0] = u_tracker.g_queue[0].queue_count;
  assign lookup_count[1] = u_tracker.g_queue[1].queue_count;
  assign lookup_waiting[0] = (lookup_count[0] != 3'd0);
  assign lookup_waiting[1] = (lookup_count[1] != 3'd0);
  assign lookup_record[0] = u_tracker.g_queue[0].queue_item[0][9:7];
  assign lookup_record[1] = u_tracker.g_queue[1].queue_item[0][9:7];

  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      for (int m = 0; m < 2; m++) begin
        assert (lookup_count[m] <= 3'd1);
        assert (!lookup_waiting[m] || (streaming && (prior_index <= 3'd2)));
        assert (!lookup_waiting[m] || ((lookup_record[m][1:0] != 2'd0) && (lookup_record[m][2] == prior_copy[0])));
      end
      assert (!data_valid || (streaming && (data_flit_id == prior_copy)));
      assert (!data_valid || (prior_index == beat_position(data_drs_index, data_part)));
      assert (u_checker.beat_count <= 2'd1);
      assert (u_checker.beat_write == (u_checker.beat_read ^ u_checker.beat_count[0]));
      assert ((u_checker.beat_count != 2'd1) || (u_checker.beat_flit[u_checker.beat_read] == prior_copy) ||
              (u_checker.beat_flit[u_checker.beat_read] + 4'd1 == prior_copy));
      assert ((u_checker.beat_count != 2'd1) || (u_checker.beat_flit[u_checker.beat_read] != prior_copy) ||
              (prior_index >= beat_position(u_checker.beat_id[u_checker.beat_read][1:0], u_checker.beat_part[u_checker.beat_read])));
      for (int r = 0; r < 8; r++) begin
        assert (!(u_checker.record_seen[r] && !u_checker.record_found[r]) ||
                (entry_valid[0] && (entry_id[0][2:0] == r)) || (entry_valid[1] && (entry_id[1][2:0] == r)) ||
                (lookup_waiting[0] && (lookup_record[0] == r)) || (lookup_waiting[1] && (lookup_record[1] == r)));
      end
    end
  end

  // Pointers and the registered head items
  logic [3:0] count_offset;

  assign count_offset = tail_index - head_index;

  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      assert (u_checker.queue_count <= 5'd16);
      assert ((u_checker.head_slot != 16'd0) && ((u_checker.head_slot & (u_checker.head_slot - 16'd1)) == 16'd0));
      assert ((u_checker.tail_slot != 16'd0) && ((u_checker.tail_slot & (u_checker.tail_slot - 16'd1)) == 16'd0));
      assert (u_checker.second_slot == {u_checker.head_slot[14:0], u_checker.head_slot[15]});
      assert (u_checker.near_slot == u_checker.head_slot);
      assert (u_checker.decide_slot_low == ~u_checker.head_slot);
      assert ((u_checker.queue_count == 5'd16) || (count_offset == u_checker.queue_count[3:0]));
      if (u_checker.queue_count != 5'd0) begin
        assert (u_checker.lane_item[0] == u_checker.slot_item[head_index]);
      end
      if (u_checker.queue_count > 5'd1) begin
        assert (u_checker.lane_item[1] == u_checker.slot_item[head_index + 4'd1]);
      end
    end
  end
`endif

  // Reach a figure at the budget
  always @(posedge core_clock) begin
    if (started && !core_reset) begin
      cover (latency_valid && (latency_cycles == BUDGET));
    end
  end

endmodule
