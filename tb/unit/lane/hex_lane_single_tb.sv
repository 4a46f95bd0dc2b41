// Single lane unit testbench
`timescale 1ns/1fs

module hex_lane_single_tb #(
  parameter int EB_DEPTH = 10
);

  localparam int OCCUPANCY_BITS = $clog2(EB_DEPTH + 1);

  real rx_period_ns = 0.9997;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic rx_clock_on = 1'b1;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.23;
    wait (rx_clock_on);
    forever #(rx_period_ns / 2.0) rx_clk = !rx_clk;
  end

  // Beats queued for the lane, sent one per rx_clk cycle
  logic [65:0] send_queue [$];
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_start = 1'b0;
  logic        rx_skp = 1'b0;

  always @(posedge rx_clk) begin
    if (send_queue.size() != 0) begin
      logic [65:0] beat;
      beat = send_queue.pop_front();
      rx_valid <= 1'b1;
      rx_skp <= beat[65];
      rx_start <= beat[64];
      rx_data <= beat[63:0];
    end
    else begin
      rx_valid <= 1'b0;
      rx_skp <= 1'b0;
      rx_start <= 1'b0;
    end
  end

  // Lane under test
  logic                      pop = 1'b0;
  logic                      flush_epoch = 1'b0;
  logic                      lane_up;
  logic                      head_valid;
  logic                      head_start;
  logic                      second_valid;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [63:0]               read_data;
  logic                      read_start;
  logic                      read_valid;
  logic                      overflow;

  hex_lane_rx #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_start    (rx_start),
    .rx_skp      (rx_skp),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .flush_epoch (flush_epoch),
    .pop         (pop),
    .lane_up     (lane_up),
    .head_valid  (head_valid),
    .head_start  (head_start),
    .second_valid (second_valid),
    .occupancy   (occupancy),
    .read_data   (read_data),
    .read_start  (read_start),
    .read_valid  (read_valid),
    .overflow    (overflow)
  );

  // Lane whose rx_clk never runs, with its reset released
  logic                      dead_up;
  logic                      dead_head_valid;
  logic                      dead_head_start;
  logic                      dead_second_valid;
  logic [OCCUPANCY_BITS-1:0] dead_occupancy;
  logic [63:0]               dead_read_data;
  logic                      dead_read_start;
  logic                      dead_read_valid;
  logic                      dead_overflow;

  hex_lane_rx #(
    .EB_DEPTH (EB_DEPTH)
  ) u_dead_lane (
    .rx_clk      (1'b0),
    .rx_rst_n    (1'b1),
    .rx_data     (64'h0),
    .rx_valid    (1'b0),
    .rx_start    (1'b0),
    .rx_skp      (1'b0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .flush_epoch (flush_epoch),
    .pop         (1'b0),
    .lane_up     (dead_up),
    .head_valid  (dead_head_valid),
    .head_start  (dead_head_start),
    .second_valid (dead_second_valid),
    .occupancy   (dead_occupancy),
    .read_data   (dead_read_data),
    .read_start  (dead_read_start),
    .read_valid  (dead_read_valid),
    .overflow    (dead_overflow)
  );

  // Checks
  int unsigned errors = 0;
  logic        expect_no_head = 1'b0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL at %0t ns: %s", $time, message);
    end
  endtask

  // Keep the dead lane empty and known once the core reset has acted
  always @(posedge core_clk) begin
    if ($time > 30.0)
      check({dead_up, dead_head_valid, dead_second_valid, dead_occupancy, dead_read_valid, dead_overflow} === '0, "lane without rx_clk is not held empty");
    if (expect_no_head)
      check(head_valid === 1'b0, "head_valid while the lane should hold no fresh entry");
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic send(input logic skp, input logic start, input logic [63:0] data);
    send_queue.push_back({skp, start, data});
  endtask

  task automatic send_flit_beats(input int first, input int count);
    for (int i = 0; i < count; i++)
      send(1'b0, i % 8 == 0, 64'(first + i));
  endtask

  // Pop one entry and check what the read register holds next cycle
  task automatic pop_one(input int expected, input logic expected_start);
    check(head_valid === 1'b1, $sformatf("no head to pop for %0d", expected));
    pop = 1'b1;
    next_cycle();
    pop = 1'b0;
    check(read_valid === 1'b1 && read_data === 64'(expected) && read_start === expected_start,
          $sformatf("read %b %0d start %b, expected %0d start %b", read_valid, read_data, read_start, expected, expected_start));
  endtask

  localparam int LANE_UP = 0;
  localparam int OVERFLOW = 1;
  localparam int HEAD_VALID = 2;

  function automatic logic status(input int which);
    case (which)
      LANE_UP: return lane_up;
      OVERFLOW: return overflow;
      default: return head_valid;
    endcase
  endfunction

  task automatic wait_for(input int which, input logic level, input int limit);
    string name;
    int    cycles;
    name = which == LANE_UP ? "lane_up" : which == OVERFLOW ? "overflow" : "head_valid";
    cycles = 0;
    while (status(which) !== level && cycles < limit) begin
      next_cycle();
      cycles++;
    end
    check(status(which) === level, $sformatf("%s %b not seen within %0d cycles", name, level, limit));
    $display("  %0t ns: %s %b after %0d cycles", $time, name, level, cycles);
  endtask

  // Report and stop
  task automatic finish_test();
    wait_cycles(4);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  endtask

  // Power-up contents that both pointer crossing checks would take for a
  // crossing: flags set, and each synchronizer holding 01011 against the
  // check's copy 11111. Nonblocking writes at time 0 land ahead of the first
  // clock edge, and Verilator rejects blocking writes to registers that their
  // own processes write with nonblocking ones.
  task automatic set_failing_power_up();
    u_lane.write_up <= 1'b1;
    u_lane.read_check_armed <= 1'b1;
    u_lane.read_gray_checked <= 5'b11111;
    u_lane.u_read_gray_sync.stage1_reg <= 5'b11111;
    u_lane.u_read_gray_sync.stage2_reg <= 5'b01011;
    u_lane.read_up <= 1'b1;
    u_lane.write_check_armed <= 1'b1;
    u_lane.write_gray_checked <= 5'b11111;
    u_lane.u_write_gray_sync.stage1_reg <= 5'b11111;
    u_lane.u_write_gray_sync.stage2_reg <= 5'b01011;
  endtask

  // Lane clock that first starts 630 core cycles after every reset was
  // released, from the failing power-up state. The lane must come up on its
  // own with no assertion and deliver a flit.
  task automatic late_clock_case();
    $display("late lane clock: EB_DEPTH %0d, rx_clk period %0.1f ps, failing power-up state", EB_DEPTH, rx_period_ns * 1000.0);

    // Pulse the lane reset with no rx_clk edge, then release the core
    #5 rx_rst_n = 1'b0;
    #5 rx_rst_n = 1'b1;
    #10 core_rst_n = 1'b1;
    $display("  %0t ns: lane reset pulsed and core reset released, rx_clk still stopped", $time);

    // Start the lane clock 630 core cycles later
    wait_cycles(630);
    $display("  %0t ns: rx_clk starts 630 core cycles after the core reset, lane_up %b", $time, lane_up);
    rx_clock_on = 1'b1;
    wait_for(LANE_UP, 1'b1, 40);
    check(head_valid === 1'b0 && occupancy == '0 && overflow === 1'b0, "lane not empty after it came up");

    // Deliver a flit after a SKP
    $display("  %0t ns: SKP and two flits", $time);
    send(1'b1, 1'b0, 64'h5C);
    send_flit_beats(100, 16);
    wait_for(HEAD_VALID, 1'b1, 12);
    for (int i = 0; i < 16; i++)
      pop_one(100 + i, i % 8 == 0);
    next_cycle();
    check(read_valid === 1'b0 && occupancy == '0 && overflow === 1'b0, "lane not empty after the flits");
    check(lane_up === 1'b1, "lane went down while delivering");
    $display("  %0t ns: 16 beats delivered in order", $time);
  endtask

  // Reset, hunt, fill, drain, flush and resets in mid-traffic
  task automatic lane_case();
    $display("single lane test: EB_DEPTH %0d, rx_clk period %0.1f ps", EB_DEPTH, rx_period_ns * 1000.0);

    // Leave reset
    #20 rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_for(LANE_UP, 1'b1, 20);
    check(head_valid === 1'b0 && occupancy == '0 && overflow === 1'b0, "lane not empty after reset");

    // Hunt: beats before a SKP are dropped
    $display("  %0t ns: beats without a SKP", $time);
    expect_no_head = 1'b1;
    send_flit_beats(0, 16);
    wait_cycles(24);
    check(occupancy == '0, "beats written before a SKP was seen");

    // After the SKP, only beats from the next flit start are written
    $display("  %0t ns: SKP, then a flit tail, then %0d beats from a flit start", $time, EB_DEPTH + 2);
    send(1'b1, 1'b0, 64'h5C);
    send(1'b0, 1'b0, 64'd105);
    send(1'b0, 1'b0, 64'd106);
    send(1'b0, 1'b0, 64'd107);
    wait_cycles(8);
    check(occupancy == '0, "beats written before the flit start");
    expect_no_head = 1'b0;
    send_flit_beats(200, EB_DEPTH + 2);
    wait_cycles(EB_DEPTH + 10);
    check(occupancy == OCCUPANCY_BITS'(EB_DEPTH), $sformatf("occupancy %0d when full", occupancy));
    check(head_valid === 1'b1 && head_start === 1'b1, "no flit start at the head");
    check(overflow === 1'b1, "no overflow after two beats too many");

    // Drain one at a time
    $display("  %0t ns: pop %0d entries one at a time", $time, EB_DEPTH);
    for (int i = 0; i < EB_DEPTH; i++) begin
      pop_one(200 + i, i % 8 == 0);
      next_cycle();
      check(read_valid === 1'b0, "read_valid without a pop");
      check(occupancy == OCCUPANCY_BITS'(EB_DEPTH - 1 - i), $sformatf("occupancy %0d after %0d pops", occupancy, i + 1));
    end
    check(head_valid === 1'b0, "head_valid when empty");
    check(overflow === 1'b1, "overflow not sticky");

    // Back-to-back pops
    $display("  %0t ns: six beats popped in six cycles", $time);
    send_flit_beats(300, 6);
    wait_cycles(12);
    check(occupancy == OCCUPANCY_BITS'(6), $sformatf("occupancy %0d after six writes", occupancy));
    pop = 1'b1;
    for (int i = 0; i < 6; i++) begin
      next_cycle();
      if (i == 5)
        pop = 1'b0;
      check(read_valid === 1'b1 && read_data === 64'(300 + i), $sformatf("back-to-back read %0d gave %0d", 300 + i, read_data));
    end
    next_cycle();
    check(read_valid === 1'b0 && occupancy == '0, "lane not empty after back-to-back pops");

    // Flush with entries present and beats still arriving
    $display("  %0t ns: flush with five entries present and beats arriving", $time);
    send_flit_beats(400, 5);
    wait_cycles(10);
    check(occupancy == OCCUPANCY_BITS'(5), $sformatf("occupancy %0d before the flush", occupancy));
    send_flit_beats(500, 24);
    flush_epoch = !flush_epoch;
    next_cycle();
    expect_no_head = 1'b1;
    wait_for(OVERFLOW, 1'b0, 8);
    wait_cycles(24);
    check(occupancy == '0, "stale entries left after the flush");

    // New epoch starts at the flit after the next SKP
    $display("  %0t ns: SKP and a new flit after the flush", $time);
    send(1'b1, 1'b0, 64'h5C);
    send(1'b1, 1'b0, 64'h5C);
    expect_no_head = 1'b0;
    send_flit_beats(600, 4);
    wait_for(HEAD_VALID, 1'b1, 12);
    for (int i = 0; i < 4; i++)
      pop_one(600 + i, i == 0);
    next_cycle();

    // Lane reset in mid-traffic, then a flit in the first cycles after it
    $display("  %0t ns: rx_rst_n asserted for 10 ns with entries present", $time);
    send_flit_beats(700, 40);
    wait_cycles(6);
    rx_rst_n = 1'b0;
    wait_for(LANE_UP, 1'b0, 6);
    check(head_valid === 1'b0 && occupancy == '0, "lane not empty in reset");
    wait_cycles(4);
    rx_rst_n = 1'b1;
    wait_for(LANE_UP, 1'b1, 12);
    check(occupancy == '0 && overflow === 1'b0, "lane not empty after its reset");
    send_queue.delete();
    send(1'b1, 1'b0, 64'h5C);
    send_flit_beats(800, 3);
    wait_for(HEAD_VALID, 1'b1, 12);
    for (int i = 0; i < 3; i++)
      pop_one(800 + i, i == 0);

    // Core reset alone in mid-traffic
    $display("  %0t ns: core_rst_n asserted for 10 ns with entries present", $time);
    send_flit_beats(900, 8);
    wait_cycles(8);
    core_rst_n = 1'b0;
    wait_for(LANE_UP, 1'b0, 6);
    wait_cycles(4);
    core_rst_n = 1'b1;
    wait_for(LANE_UP, 1'b1, 12);
    check(occupancy == '0 && head_valid === 1'b0, "lane not empty after the core reset");
    send(1'b1, 1'b0, 64'h5C);
    send_flit_beats(1000, 2);
    wait_for(HEAD_VALID, 1'b1, 12);
    pop_one(1000, 1'b1);
    pop_one(1001, 1'b0);
  endtask

  initial begin
    $timeformat(-9, 1, "", 0);
    if ($value$plusargs("rx_period_ps=%f", rx_period_ns))
      rx_period_ns = rx_period_ns / 1000.0;

    // Late lane clock case alone, from its power-up state
    if ($test$plusargs("late_clock")) begin
      rx_clock_on = 1'b0;
      rx_rst_n = 1'b1;
      set_failing_power_up();
      late_clock_case();
    end
    else begin
      lane_case();
    end
    finish_test();
  end

  // Watchdog
  initial begin
    #5000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
