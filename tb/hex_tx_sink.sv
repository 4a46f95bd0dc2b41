// Transmit flit layer model
`timescale 1ns/1fs

module hex_tx_sink (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic         tx_replay_req,
  input  logic [9:0]   tx_replay_seq
);

  import hex_bench_pkg::*;
  import hex_reference::*;
  import hex_device_pkg::*;

  // Ready pattern: a share per thousand, plus forced low runs
  int ready_per_thousand = 1000;
  int low_cycles = 0;
  realtime core_period = 1.0;
  int failures = 0;
  longint beats = 0;
  longint header_beats = 0;
  longint idle_cycles = 0;
  longint reset_cycles = 0;
  int reset_grace = 3;

  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [255:0] previous_data = '0;
  bit previous_replay = 0;
  int data_remaining = 0;
  tx_message_t pending_write;
  hex_random random = new(32'h5EED_0001);

  initial begin
    tx_ready = 1'b0;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL transmit %0.1f ns: %s", $realtime, message);
  endfunction

  // Header field checks, then the message
  function automatic bit take_field(logic [63:0] field, bit field_b, realtime time_ns, output tx_message_t message);
    int op = field[3:0];
    int address = field[63:32];
    message.op = op;
    message.tag = field[11:4];
    message.meta = field[13:12];
    message.response = field[14];
    message.line = address & 32'h1FF;
    message.data = '0;
    message.time_ns = time_ns;
    if (op == OP_EMPTY) begin
      if (field != 0) begin
        fail($sformatf("empty field with bits set: %h", field));
      end
      return 0;
    end
    if (op > OP_BICONFLICT) begin
      fail($sformatf("opcode %0d", op));
      return 0;
    end
    if (field_b && op != OP_BIRSP) begin
      fail($sformatf("field B holds opcode %0d", op));
    end
    if (field[31:15] != 0) begin
      fail($sformatf("reserved header bits set: %h", field));
    end
    if (op != OP_MEMWR && field[13:12] != 0) begin
      fail($sformatf("meta value in opcode %0d", op));
    end
    if (op == OP_MEMWR && field[13:12] == 1) begin
      fail("MemWr with the reserved meta value 1");
    end
    if (op != OP_BIRSP && field[14]) begin
      fail($sformatf("BIRsp response bit in opcode %0d", op));
    end
    if (op == OP_BIRSP) begin
      if (address != 0) begin
        fail($sformatf("BIRsp with address %h", address));
      end
    end else if ((address >> 9) != device.window_base) begin
      fail($sformatf("address %h outside the window %h", address, device.window_base));
    end
    return 1;
  endfunction

  function automatic void deliver(tx_message_t message);
    device.receive(message);
    device.reference.record_tx(message.op, message.tag, message.line, message.meta, message.response, message.data,
                               message.time_ns);
  endfunction

  // Parse a beat that moves at the next rising edge
  function automatic void take_beat(logic [255:0] beat, realtime time_ns);
    tx_message_t field_a;
    tx_message_t field_b;
    beats++;
    if (data_remaining > 0) begin
      if (data_remaining == 2) begin
        pending_write.data[255:0] = beat;
      end else begin
        pending_write.data[511:256] = beat;
        deliver(pending_write);
      end
      data_remaining--;
      return;
    end
    header_beats++;
    if (beat[255:128] != 0) begin
      fail($sformatf("header beat words 4 to 7 not 0: %h", beat[255:128]));
    end
    if (!take_field(beat[63:0], 0, time_ns, field_a)) begin
      fail("field A empty");
    end else if (field_a.op == OP_MEMWR) begin
      pending_write = field_a;
      data_remaining = 2;
    end else begin
      deliver(field_a);
    end
    if (take_field(beat[127:64], 1, time_ns, field_b)) begin
      deliver(field_b);
    end
  endfunction

  always @(negedge core_clk) begin
    bit ready_next;
    realtime move_time;
    move_time = $realtime + core_period / 2.0;

    // Outputs known and quiet in reset
    if ($isunknown(tx_valid) || $isunknown(tx_replay_req) || (tx_valid && $isunknown(tx_data)) ||
        (tx_replay_req && $isunknown(tx_replay_seq))) begin
      fail("unknown value on a transmit output");
    end
    if (!core_rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (reset_cycles > reset_grace && (tx_valid || tx_replay_req)) begin
      fail("transmit output active while core_rst_n is low");
    end
    if (reset_cycles > 0) begin
      data_remaining = 0;
      previous_valid = 0;
    end

    // A beat that did not move stays as it was
    if (previous_valid && !previous_ready && (!tx_valid || tx_data != previous_data) && reset_cycles == 0) begin
      fail("tx_valid or tx_data changed before the beat moved");
    end

    // Replay requests are single-cycle pulses
    if (tx_replay_req) begin
      if (previous_replay) begin
        fail("tx_replay_req high for two cycles");
      end
      device.replay_request(tx_replay_seq, move_time);
      device.reference.record_replay(tx_replay_seq, move_time);
    end
    previous_replay = tx_replay_req;

    // Ready for the next edge
    if (low_cycles > 0) begin
      low_cycles--;
      ready_next = 0;
    end else begin
      ready_next = random.chance(ready_per_thousand);
    end
    tx_ready <= ready_next;
    if (tx_valid && ready_next && core_rst_n) begin
      take_beat(tx_data, move_time);
    end else begin
      idle_cycles++;
    end
    previous_valid = tx_valid;
    previous_ready = ready_next;
    previous_data = tx_data;
  end

endmodule
