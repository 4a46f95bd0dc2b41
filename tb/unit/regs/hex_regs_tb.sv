// Register, counter and error log unit test

module hex_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SEED = 12'h008;
  localparam logic [11:0] MIX = 12'h00C;
  localparam logic [11:0] WINDOW_BASE = 12'h010;
  localparam logic [11:0] CREDIT_INIT = 12'h014;
  localparam logic [11:0] REPLAY_TIMEOUT = 12'h018;
  localparam logic [11:0] MAX_OUTSTANDING = 12'h01C;
  localparam logic [11:0] ISSUE_COUNT = 12'h020;
  localparam logic [11:0] RESPONSE_WAIT = 12'h024;
  localparam logic [11:0] SNAPSHOT = 12'h040;
  localparam logic [11:0] CYCLES = 12'h044;
  localparam logic [11:0] LATENCY = 12'h074;
  localparam logic [11:0] STATUS = 12'h07C;
  localparam logic [11:0] LOG_STATUS = 12'h080;
  localparam logic [11:0] LOG_LOW = 12'h084;
  localparam logic [11:0] LOG_HIGH = 12'h088;
  localparam logic [11:0] LOG_POP = 12'h08C;

  // Clocks. hclk is 4.013 ns so that its phase against core_clk drifts.
  logic hclk;
  logic core_clock;

  initial hclk = 1'b0;
  always #2.0065 hclk = !hclk;

  initial begin
    core_clock = 1'b0;
    #0.23;
    forever #0.5 core_clock = !core_clock;
  end

  logic hresetn;
  logic core_reset;

  // AHB bus
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Between the units
  logic              config_toggle;
  logic [160:0]      config_data;
  logic              config_seen;
  logic              config_request;
  logic              snapshot_toggle;
  logic              snapshot_seen;
  logic [13:0][31:0] snapshot_words;
  logic              status_toggle;
  logic              status_seen;
  logic [31:0]       status_word;
  logic              log_pop;
  logic [4:0]        log_count;
  logic [63:0]       log_oldest;
  logic              log_valid;
  logic [63:0]       log_record;
  logic              log_full;
  logic              log_reset_seen;

  // Core outputs
  logic        cfg_enable;
  logic [31:0] cfg_seed;
  logic [7:0]  cfg_write_share;
  logic [22:0] cfg_window_base;
  logic [23:0] cfg_credit_init;
  logic [15:0] cfg_replay_timeout;
  logic [8:0]  cfg_max_outstanding;
  logic [31:0] cfg_issue_count;
  logic [15:0] cfg_response_wait;
  logic        cfg_valid;

  // Core inputs
  logic [31:0] cycle_count;
  logic [13:0] events;
  logic [1:0]  event_drs;
  logic [1:0]  event_ndr;
  logic [1:0]  event_snoop;
  logic [2:0]  event_error;
  logic [2:0]  event_lost;
  logic        latency_valid;
  logic [7:0]  latency_cycles;
  logic        lanes_aligned;
  logic [3:0]  lane_up;
  logic        core_ready;
  logic        replay_pending;
  logic [8:0]  tags_in_flight;

  hex_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .config_toggle   (config_toggle),
    .config_data     (config_data),
    .config_seen     (config_seen),
    .config_request  (config_request),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_seen   (snapshot_seen),
    .snapshot_words  (snapshot_words),
    .status_toggle   (status_toggle),
    .status_seen     (status_seen),
    .status_word     (status_word),
    .log_pop         (log_pop),
    .log_count       (log_count),
    .log_oldest      (log_oldest)
  );

  hex_core_regs u_core_regs (
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .config_toggle       (config_toggle),
    .config_data         (config_data),
    .config_seen         (config_seen),
    .config_request      (config_request),
    .cfg_enable          (cfg_enable),
    .cfg_seed            (cfg_seed),
    .cfg_write_share     (cfg_write_share),
    .cfg_window_base     (cfg_window_base),
    .cfg_credit_init     (cfg_credit_init),
    .cfg_replay_timeout  (cfg_replay_timeout),
    .cfg_max_outstanding (cfg_max_outstanding),
    .cfg_issue_count     (cfg_issue_count),
    .cfg_response_wait   (cfg_response_wait),
    .cfg_valid           (cfg_valid),
    .snapshot_toggle     (snapshot_toggle),
    .snapshot_seen       (snapshot_seen),
    .snapshot_words      (snapshot_words),
    .status_toggle       (status_toggle),
    .status_seen         (status_seen),
    .status_word         (status_word),
    .cycle_count         (cycle_count),
    .event_half_ok       (events[1]),
    .event_half_bad      (events[2]),
    .event_fec_nonzero   (events[3]),
    .event_replay        (events[4]),
    .event_realign       (events[13]),
    .event_read          (events[5]),
    .event_write         (events[6]),
    .event_conflict      (events[10]),
    .event_drs           (event_drs),
    .event_ndr           (event_ndr),
    .event_snoop         (event_snoop),
    .event_error         (event_error),
    .event_lost          (event_lost),
    .latency_valid       (latency_valid),
    .latency_cycles      (latency_cycles),
    .log_reset_seen      (log_reset_seen),
    .lanes_aligned       (lanes_aligned),
    .lane_up             (lane_up),
    .core_ready          (core_ready),
    .replay_pending      (replay_pending),
    .tags_in_flight      (tags_in_flight)
  );

  hex_log_fifo u_log_fifo (
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .log_valid      (log_valid),
    .log_record     (log_record),
    .log_full       (log_full),
    .log_reset_seen (log_reset_seen),
    .log_pop        (log_pop),
    .log_count      (log_count),
    .log_oldest     (log_oldest)
  );

  int unsigned failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("FAIL at %0.1f ns: %s", $realtime, text);
  endtask

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, seen, expected));
  endtask

  // Watchdog
  initial begin
    #400000;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // AHB master. Transfers run back to back, so a read can sit in the data
  // phase of the write before it.
  localparam int MOST = 64;

  logic        list_write [MOST];
  logic [11:0] list_address [MOST];
  logic [2:0]  list_size [MOST];
  logic [31:0] list_data [MOST];
  logic [31:0] result_data [MOST];
  logic        result_error [MOST];
  int          list_count;

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic run_list();
    int presented;
    int in_data;
    int error_cycle;
    presented = 0;
    in_data = -1;
    error_cycle = 0;
    while (presented < list_count || in_data >= 0) begin
      if (presented < list_count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = list_address[presented];
        hwrite = list_write[presented];
        hsize = list_size[presented];
      end
      else begin
        drive_idle();
      end
      if (in_data >= 0)
        hwdata = list_data[in_data];
      else
        hwdata = 32'hDEAD_BEEF;
      @(posedge hclk);
      // Check the response shape of the transfer in its data phase
      if (in_data >= 0) begin
        if (!hreadyout) begin
          if (!hresp)
            fail("wait state without ERROR");
          if (error_cycle != 0)
            fail("ERROR first cycle longer than one cycle");
          error_cycle = 1;
        end
        else begin
          if (hresp && error_cycle == 0)
            fail($sformatf("ERROR response of one cycle at 0x%03h", list_address[in_data]));
          if (!hresp && error_cycle != 0)
            fail("ERROR second cycle missing");
          result_error[in_data] = hresp;
          result_data[in_data] = hrdata;
          error_cycle = 0;
          in_data = -1;
        end
      end
      // Sample the address phase as the slave does
      if (in_data < 0 && presented < list_count && hreadyout == 1'b1) begin
        in_data = presented;
        presented++;
      end
      #0.3;
    end
    drive_idle();
  endtask

  // The slave's hready equals its own hreadyout here, so the address phase
  // above moves only when the previous data phase has ended
  task automatic add(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    list_write[list_count] = write;
    list_address[list_count] = address;
    list_size[list_count] = size;
    list_data[list_count] = data;
    list_count++;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    list_count = 0;
    add(1'b1, address, 3'd2, data);
    run_list();
    if (result_error[0])
      fail($sformatf("write to 0x%03h got ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    list_count = 0;
    add(1'b0, address, 3'd2, 32'd0);
    run_list();
    if (result_error[0])
      fail($sformatf("read of 0x%03h got ERROR", address));
    data = result_data[0];
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    check(name, value, expected);
  endtask

  // Core cycle counter, as the flit check would give it
  always_ff @(posedge core_clock) begin
    if (core_reset)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  // Event sources and their expected counts since the core reset
  logic        events_running;
  logic        single_read;
  int unsigned expected_count [14];
  logic [7:0]  expected_largest;
  logic [7:0]  expected_last;

  always @(posedge core_clock) begin
    #0.1;
    events = '0;
    event_drs = 2'd0;
    event_ndr = 2'd0;
    event_snoop = 2'd0;
    event_error = 3'd0;
    latency_valid = 1'b0;
    if (single_read && !core_reset) begin
      events[5] = 1'b1;
      single_read = 1'b0;
    end
    if (events_running) begin
      for (int w = 1; w < 14; w++)
        events[w] = ($urandom_range(0, 3) == 0);
      events[0] = 1'b0;
      events[7] = 1'b0;
      events[8] = 1'b0;
      events[9] = 1'b0;
      events[11] = 1'b0;
      events[12] = 1'b0;
      event_drs = 2'($urandom_range(0, 3));
      event_ndr = 2'($urandom_range(0, 3));
      event_snoop = 2'($urandom_range(0, 3));
      event_error = 3'($urandom_range(0, 7));
      latency_valid = ($urandom_range(0, 3) == 0);
      latency_cycles = 8'($urandom_range(1, 9));
    end
  end

  always @(posedge core_clock) begin
    if (core_reset) begin
      for (int w = 0; w < 14; w++)
        expected_count[w] = 0;
      expected_largest = 8'd0;
      expected_last = 8'd0;
    end
    else begin
      for (int w = 1; w < 14; w++)
        expected_count[w] += events[w];
      expected_count[7] += event_drs[0] + event_drs[1];
      expected_count[8] += event_ndr[0] + event_ndr[1];
      expected_count[9] += event_snoop[0] + event_snoop[1];
      expected_count[11] += event_error[0] + event_error[1] + event_error[2];
      if (latency_valid) begin
        expected_last = latency_cycles;
        if (latency_cycles > expected_largest)
          expected_largest = latency_cycles;
      end
    end
  end

  // Log stage model: two entries ahead of the FIFO, the older first
  logic        records_running;
  logic [31:0] record_number;
  logic [1:0][63:0] stage;
  int          stage_count;
  int unsigned model_lost;
  int unsigned records_lost_total;

  assign log_valid = stage_count > 0;
  assign log_record = stage[0];

  always @(posedge core_clock) begin
    logic        make;
    logic [1:0][63:0] held;
    int          held_count;
    make = records_running && ($urandom_range(0, 1) == 0);
    held = stage;
    held_count = stage_count;
    event_lost <= 3'd0;
    if (core_reset) begin
      held_count = 0;
    end
    else begin
      if (log_valid && !log_full) begin
        held[0] = held[1];
        held_count--;
      end
      if (make) begin
        if (held_count < 2) begin
          held[held_count] = {record_number, 32'hC0DE_0000 | 32'(held_count)};
          held_count++;
        end
        else begin
          event_lost <= 3'd1;
          records_lost_total++;
        end
        record_number++;
      end
    end
    stage <= held;
    stage_count <= held_count;
  end

  // Count lost records as the core does, restarting with it
  always @(posedge core_clock) begin
    if (core_reset || u_core_regs.lost_restart)
      model_lost = 0;
    if (!core_reset)
      model_lost += event_lost[0] + event_lost[1] + event_lost[2];
  end

  // Reset tasks. hresetn changes just after an hclk edge. The oldest
  // record that may survive an hresetn is the oldest one in the stage.
  logic [31:0] oldest_survivor;

  task automatic pulse_hresetn(input int cycles);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    oldest_survivor = (stage_count > 0) ? stage[0][63:32] : record_number;
    drive_idle();
    repeat (cycles) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clock);
    #0.05;
    core_reset = 1'b1;
    repeat (cycles) @(posedge core_clock);
    #0.05;
    core_reset = 1'b0;
  endtask

  // Wait for the core copy to hold a value, and return the hclk cycles taken
  task automatic wait_seed(input logic [31:0] expected, output int taken);
    taken = 0;
    while (!(cfg_valid && cfg_seed == expected) && taken < 200) begin
      @(posedge hclk);
      taken++;
    end
    if (taken >= 200)
      fail($sformatf("core seed never became 0x%08h", expected));
  endtask

  // Reset values of every register that has one
  task automatic check_reset_values();
    expect_read("ID", ID, 32'h48455801);
    expect_read("CTRL", CTRL, 32'd0);
    expect_read("SEED", SEED, 32'd1);
    expect_read("MIX", MIX, 32'h80);
    expect_read("WINDOW_BASE", WINDOW_BASE, 32'd0);
    expect_read("CREDIT_INIT", CREDIT_INIT, 32'h204040);
    expect_read("REPLAY_TIMEOUT", REPLAY_TIMEOUT, 32'd512);
    expect_read("MAX_OUTSTANDING", MAX_OUTSTANDING, 32'd256);
    expect_read("ISSUE_COUNT", ISSUE_COUNT, 32'd0);
    expect_read("RESPONSE_WAIT", RESPONSE_WAIT, 32'd1024);
    expect_read("SNAPSHOT", SNAPSHOT, 32'd0);
    for (int w = 0; w < 14; w++)
      expect_read($sformatf("counter word %0d", w), 12'(CYCLES + 4 * w), 32'd0);
    expect_read("LOG_STATUS", LOG_STATUS, 32'd0);
    expect_read("LOG_LOW", LOG_LOW, 32'd0);
    expect_read("LOG_HIGH", LOG_HIGH, 32'd0);
  endtask

  // Take a snapshot and return the hclk cycles until it completed
  task automatic take_snapshot(output int taken);
    logic [31:0] value;
    ahb_write(SNAPSHOT, 32'd1);
    taken = 1;
    value = 32'd1;
    while (value[0] && taken < 100) begin
      ahb_read(SNAPSHOT, value);
      taken += 2;
    end
    if (taken >= 100)
      fail("snapshot never completed");
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;
    for (int w = 1; w < 14; w++) begin
      ahb_read(12'(CYCLES + 4 * w), value);
      if (w == 12)
        check($sformatf("%s LATENCY", when), value, {16'd0, expected_last, expected_largest});
      else
        check($sformatf("%s counter word %0d", when, w), value, expected_count[w]);
    end
  endtask

  // Configuration values written by the test
  logic [31:0] program_value [10];
  logic [31:0] program_mask [10];

  task automatic program_config(input logic [31:0] base);
    list_count = 0;
    for (int w = 1; w < 10; w++) begin
      program_value[w] = (base * 32'(w)) ^ 32'h5A5A_3C3C ^ 32'(w << 20);
      add(1'b1, 12'(4 * w), 3'd2, program_value[w]);
      add(1'b0, 12'(4 * w), 3'd2, 32'd0);
    end
    run_list();
    for (int w = 1; w < 10; w++) begin
      if (result_error[2 * w - 2] || result_error[2 * w - 1])
        fail($sformatf("configuration word %0d got ERROR", w));
      check($sformatf("read right after write of word %0d", w), result_data[2 * w - 1], program_value[w] & program_mask[w]);
    end
  endtask

  function automatic logic core_matches_program();
    return cfg_valid
      && cfg_enable == program_value[1][0]
      && cfg_seed == program_value[2]
      && cfg_write_share == program_value[3][7:0]
      && cfg_window_base == program_value[4][22:0]
      && cfg_credit_init == program_value[5][23:0]
      && cfg_replay_timeout == program_value[6][15:0]
      && cfg_max_outstanding == program_value[7][8:0]
      && cfg_issue_count == program_value[8]
      && cfg_response_wait == program_value[9][15:0];
  endfunction

  // Background AHB traffic that checks every value it reads
  logic traffic_running;
  int   traffic_transfers;

  task automatic traffic();
    logic [31:0] value;
    while (traffic_running) begin
      value = $urandom();
      ahb_write(MIX, value);
      expect_read("MIX during traffic", MIX, value & 32'hFF);
      program_value[3] = value;
      expect_read("SEED during traffic", SEED, program_value[2]);
      traffic_transfers += 3;
    end
  endtask

  // Control outputs must be known once both resets have acted
  logic outputs_armed;

  initial outputs_armed = 1'b0;

  always @(posedge hclk) begin
    if (outputs_armed && hresetn) begin
      if ((^{hreadyout, hresp, config_toggle, snapshot_toggle, status_toggle, log_count}) === 1'bx)
        fail("AHB-side control output unknown");
      if (log_count > 5'd16)
        fail($sformatf("log count %0d", log_count));
    end
  end

  // The write side never sees more than 16 records in the log
  logic [4:0] read_seen_binary;

  always_comb begin
    read_seen_binary[4] = u_log_fifo.read_gray_synced[4];
    for (int i = 3; i >= 0; i--)
      read_seen_binary[i] = read_seen_binary[i + 1] ^ u_log_fifo.read_gray_synced[i];
  end

  always @(posedge core_clock) begin
    if (outputs_armed && !u_log_fifo.write_block && (5'(u_log_fifo.write_binary - read_seen_binary) > 5'd16))
      fail($sformatf("write side sees %0d records", 5'(u_log_fifo.write_binary - read_seen_binary)));
  end

  always @(posedge core_clock) begin
    if (outputs_armed && !core_reset) begin
      if ((^{cfg_valid, cfg_enable, log_full, config_request, config_seen, snapshot_seen, status_seen}) === 1'bx)
        fail("core-side control output unknown");
    end
  end

  // Push records straight into an empty stage and read them back
  task automatic check_log_works(input string when);
    logic [31:0] value;
    for (int k = 0; k < 5; k++) begin
      @(posedge core_clock);
      #0.2;
      stage[0] = {32'hABC0_0000 | 32'(k), 32'hC0DE_0000};
      stage_count = 1;
      while (stage_count != 0)
        @(posedge core_clock);
    end
    repeat (8) @(posedge hclk);
    ahb_read(LOG_STATUS, value);
    check($sformatf("%s log count", when), {27'd0, value[4:0]}, 32'd5);
    for (int k = 0; k < 5; k++) begin
      list_count = 0;
      add(1'b0, LOG_HIGH, 3'd2, 32'd0);
      add(1'b1, LOG_POP, 3'd2, 32'd0);
      run_list();
      check($sformatf("%s record %0d", when, k), result_data[0], 32'hABC0_0000 | 32'(k));
    end
    expect_read($sformatf("%s log empty", when), LOG_STATUS, {16'(model_lost), 16'd0});
  endtask

  // Drain whatever the log holds, checking each record's shape and order
  task automatic drain_log(input string when, output int drained);
    logic [31:0] value;
    logic [31:0] last_number;
    drained = 0;
    last_number = 32'd0;
    repeat (30) @(posedge hclk);
    ahb_read(LOG_STATUS, value);
    while (value[4:0] != 5'd0 && drained < 40) begin
      list_count = 0;
      add(1'b0, LOG_LOW, 3'd2, 32'd0);
      add(1'b0, LOG_HIGH, 3'd2, 32'd0);
      add(1'b1, LOG_POP, 3'd2, 32'd0);
      run_list();
      if (result_data[0][31:16] != 16'hC0DE)
        fail($sformatf("%s: record low word 0x%08h", when, result_data[0]));
      if (drained > 0 && result_data[1] <= last_number)
        fail($sformatf("%s: record %0d after %0d", when, result_data[1], last_number));
      last_number = result_data[1];
      drained++;
      repeat (2) @(posedge hclk);
      ahb_read(LOG_STATUS, value);
    end
    if (drained > 18)
      fail($sformatf("%s: drained %0d records", when, drained));
  endtask

  int worst_config;
  int worst_snapshot;

  initial begin
    int          taken;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;

    program_mask[0] = 32'h0;
    program_mask[1] = 32'h1;
    program_mask[2] = 32'hFFFF_FFFF;
    program_mask[3] = 32'hFF;
    program_mask[4] = 32'h7F_FFFF;
    program_mask[5] = 32'hFF_FFFF;
    program_mask[6] = 32'hFFFF;
    program_mask[7] = 32'h1FF;
    program_mask[8] = 32'hFFFF_FFFF;
    program_mask[9] = 32'hFFFF;
    worst_config = 0;
    worst_snapshot = 0;
    traffic_transfers = 0;
    events_running = 1'b0;
    single_read = 1'b0;
    records_running = 1'b0;
    traffic_running = 1'b0;
    record_number = 32'd0;
    records_lost_total = 0;
    stage_count = 0;
    lanes_aligned = 1'b0;
    lane_up = 4'd0;
    core_ready = 1'b0;
    replay_pending = 1'b0;
    tags_in_flight = 9'd0;
    hwdata = 32'd0;
    drive_idle();

    // Power up with both domains in reset
    $display("step: power-up reset");
    hresetn = 1'b0;
    core_reset = 1'b1;
    #37;
    @(posedge core_clock);
    #0.1;
    core_reset = 1'b0;
    repeat (6) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;

    outputs_armed = 1'b1;

    // Read in the first cycle after hresetn rises
    $display("step: reset values, first read in the first hclk cycle after hresetn");
    check_reset_values();
    wait_seed(32'd1, taken);
    if (cfg_write_share != 8'h80 || cfg_credit_init != 24'h204040 || cfg_max_outstanding != 9'd256 || cfg_response_wait != 16'd1024 || cfg_replay_timeout != 16'd512 || cfg_enable)
      fail("core copy does not hold the reset values");

    // Program every configuration register, reading each back at once
    $display("step: configuration writes with reads in their data phase");
    program_config(32'h1357_9BDF);
    taken = 0;
    while (!core_matches_program() && taken < 40) begin
      @(posedge hclk);
      taken++;
    end
    if (!core_matches_program())
      fail("core copy does not match the programmed configuration");

    // Measure the delay of single writes
    $display("step: configuration write delay");
    for (int k = 0; k < 12; k++) begin
      value = $urandom();
      ahb_write(SEED, value);
      program_value[2] = value;
      wait_seed(value, taken);
      taken++;
      if (taken > worst_config)
        worst_config = taken;
    end
    $display("FIGURE config_write_hclk_cycles %0d", worst_config);
    if (worst_config > 16)
      fail($sformatf("configuration took %0d hclk cycles", worst_config));

    // ERROR responses
    $display("step: ERROR responses");
    ahb_read(SEED, first);
    list_count = 0;
    add(1'b1, SEED, 3'd0, 32'h1111_1111);
    add(1'b1, SEED, 3'd1, 32'h2222_2222);
    add(1'b1, 12'h009, 3'd2, 32'h3333_3333);
    add(1'b1, 12'h028, 3'd2, 32'h4444_4444);
    add(1'b0, 12'h03C, 3'd2, 32'd0);
    add(1'b0, 12'h090, 3'd2, 32'd0);
    add(1'b1, 12'hFFC, 3'd2, 32'd0);
    add(1'b1, SEED, 3'd3, 32'h5555_5555);
    add(1'b0, SEED, 3'd2, 32'd0);
    run_list();
    for (int k = 0; k < 8; k++) begin
      if (!result_error[k])
        fail($sformatf("transfer %0d of the bad list was accepted", k));
    end
    if (result_error[8])
      fail("read after the ERROR list got ERROR");
    check("SEED after rejected writes", result_data[8], first);

    // Counters by snapshot
    $display("step: counters and snapshot");
    events_running = 1'b1;
    repeat (400) @(posedge core_clock);
    events_running = 1'b0;
    repeat (4) @(posedge core_clock);
    take_snapshot(taken);
    if (taken > worst_snapshot)
      worst_snapshot = taken;
    check_counters("first snapshot");
    ahb_read(CYCLES, value);
    if (value < 400 || value > cycle_count)
      fail($sformatf("CYCLES read %0d, core count is %0d", value, cycle_count));

    // Live status
    $display("step: STATUS");
    lanes_aligned = 1'b1;
    lane_up = 4'b1011;
    core_ready = 1'b1;
    replay_pending = 1'b1;
    tags_in_flight = 9'd301;
    repeat (12) @(posedge hclk);
    expect_read("STATUS", STATUS, {15'd0, 9'd301, 1'b0, 1'b1, 1'b1, 4'b1011, 1'b1});

    // Error log: fill it, overflow the stage, then drain in order
    $display("step: error log fill and drain");
    records_running = 1'b1;
    while (record_number < 40)
      @(posedge core_clock);
    records_running = 1'b0;
    repeat (16) @(posedge hclk);
    ahb_read(LOG_STATUS, value);
    check("LOG_STATUS count when full", {27'd0, value[4:0]}, 32'd16);
    check("LOG_STATUS lost", {16'd0, value[31:16]}, model_lost);
    $display("log: %0d records made, %0d lost", record_number, records_lost_total);
    begin
      logic [31:0] number_expected;
      int          drained;
      number_expected = 32'd0;
      drained = 0;
      value = 32'd1;
      while (value[4:0] != 5'd0) begin
        list_count = 0;
        add(1'b0, LOG_LOW, 3'd2, 32'd0);
        add(1'b0, LOG_HIGH, 3'd2, 32'd0);
        add(1'b1, LOG_POP, 3'd2, 32'd0);
        add(1'b0, LOG_STATUS, 3'd2, 32'd0);
        run_list();
        if (result_data[1] < number_expected)
          fail($sformatf("record %0d out of order after %0d", result_data[1], number_expected));
        if (result_data[0][31:16] != 16'hC0DE)
          fail($sformatf("record low word 0x%08h", result_data[0]));
        number_expected = result_data[1] + 1;
        value = result_data[3];
        drained++;
        // the stage refills the FIFO as it drains
        repeat (2) @(posedge hclk);
        ahb_read(LOG_STATUS, value);
      end
      if (drained != 18)
        fail($sformatf("drained %0d records, expected 18", drained));
      $display("log: drained %0d records in order", drained);
    end
    expect_read("LOG_LOW when empty", LOG_LOW, 32'd0);

    // hresetn alone in mid-traffic, with a write and then a read in the
    // first two cycles after it
    $display("step: hresetn of one cycle in mid-traffic");
    events_running = 1'b1;
    records_running = 1'b1;
    ahb_write(CTRL, 32'd1);
    ahb_write(MIX, 32'h33);
    repeat (8) @(posedge hclk);
    pulse_hresetn(1);
    list_count = 0;
    add(1'b1, SEED, 3'd2, 32'h1234_5678);
    add(1'b0, SEED, 3'd2, 32'd0);
    add(1'b0, CTRL, 3'd2, 32'd0);
    add(1'b0, MIX, 3'd2, 32'd0);
    add(1'b0, CYCLES, 3'd2, 32'd0);
    run_list();
    check("SEED read after a first-cycle write", result_data[1], 32'h1234_5678);
    check("CTRL after hresetn", result_data[2], 32'd0);
    check("MIX after hresetn", result_data[3], 32'h80);
    check("CYCLES before a snapshot", result_data[4], 32'd0);
    wait_seed(32'h1234_5678, taken);
    $display("hresetn: core has the new seed %0d hclk cycles after the first-cycle write", taken + 2);
    if (cfg_enable || cfg_write_share != 8'h80)
      fail("core did not take the reset values after hresetn");
    records_running = 1'b0;
    repeat (60) @(posedge hclk);
    ahb_read(LOG_STATUS, value);
    check("LOG_STATUS lost after hresetn", {16'd0, value[31:16]}, model_lost);
    begin
      logic [31:0] last_number;
      last_number = 32'd0;
      while (value[4:0] != 5'd0) begin
        list_count = 0;
        add(1'b0, LOG_HIGH, 3'd2, 32'd0);
        add(1'b1, LOG_POP, 3'd2, 32'd0);
        add(1'b0, LOG_STATUS, 3'd2, 32'd0);
        run_list();
        if (result_data[0] <= last_number && last_number != 0)
          fail("record order after hresetn");
        if (result_data[0] < oldest_survivor)
          fail($sformatf("record %0d from the log before hresetn survived it", result_data[0]));
        last_number = result_data[0];
        value = result_data[2];
        repeat (2) @(posedge hclk);
        ahb_read(LOG_STATUS, value);
      end
    end
    events_running = 1'b0;
    repeat (4) @(posedge core_clock);
    take_snapshot(taken);
    if (taken > worst_snapshot)
      worst_snapshot = taken;
    check_counters("after hresetn");

    // hresetn of five cycles, with a read in the first cycle after it
    $display("step: hresetn of five cycles, read in the first cycle after");
    ahb_write(ISSUE_COUNT, 32'd77);
    pulse_hresetn(5);
    list_count = 0;
    add(1'b0, ISSUE_COUNT, 3'd2, 32'd0);
    add(1'b0, ID, 3'd2, 32'd0);
    run_list();
    check("ISSUE_COUNT in the first cycle after hresetn", result_data[0], 32'd0);
    check("ID in the second cycle after hresetn", result_data[1], 32'h48455801);
    wait_seed(32'd1, taken);
    taken = 0;
    while (cfg_issue_count != 32'd0 && taken < 40) begin
      @(posedge hclk);
      taken++;
    end
    if (cfg_issue_count != 32'd0)
      fail("core kept ISSUE_COUNT after hresetn");

    // Core reset alone in mid-traffic
    $display("step: core reset alone in mid-traffic");
    program_config(32'h2468_ACE1);
    repeat (20) @(posedge hclk);
    if (!core_matches_program())
      fail("core copy before the core reset");
    events_running = 1'b1;
    records_running = 1'b1;
    traffic_running = 1'b1;
    fork
      traffic();
    join_none
    repeat (30) @(posedge core_clock);
    pulse_core_reset(3);
    if (cfg_valid)
      fail("cfg_valid stayed high through the core reset");
    if (cfg_enable || cfg_seed != 32'd1)
      fail("core copy did not return to reset values");
    taken = 0;
    while (!cfg_valid && taken < 100) begin
      @(posedge hclk);
      taken++;
    end
    $display("core reset: fresh copy %0d hclk cycles after the reset ended", taken);
    if (taken > 16)
      fail($sformatf("fresh copy took %0d hclk cycles", taken));
    repeat (200) @(posedge core_clock);
    traffic_running = 1'b0;
    repeat (20) @(posedge hclk);
    if (!core_matches_program())
      fail("core copy after the core reset differs from the registers");
    events_running = 1'b0;
    records_running = 1'b0;
    repeat (60) @(posedge hclk);
    take_snapshot(taken);
    if (taken > worst_snapshot)
      worst_snapshot = taken;
    check_counters("after core reset");
    ahb_read(LOG_STATUS, value);
    check("LOG_STATUS lost after core reset", {16'd0, value[31:16]}, model_lost);
    $display("core reset: %0d AHB transfers ran across it", traffic_transfers);

    // Quiet core reset: only the core's request brings the copy back
    $display("step: core reset with the AHB side idle");
    pulse_core_reset(4);
    taken = 0;
    while (!core_matches_program() && taken < 100) begin
      @(posedge hclk);
      taken++;
    end
    $display("quiet core reset: fresh copy %0d hclk cycles after the reset ended", taken);
    if (taken > 16)
      fail("no fresh copy after a quiet core reset");

    // Configuration written while the core is in reset
    $display("step: configuration write during a long core reset");
    @(posedge core_clock);
    #0.05;
    core_reset = 1'b1;
    repeat (20) @(posedge hclk);
    value = $urandom();
    ahb_write(SEED, value);
    program_value[2] = value;
    repeat (20) @(posedge hclk);
    if (cfg_valid || cfg_seed != 32'd1)
      fail("core copy moved during its reset");
    @(posedge core_clock);
    #0.05;
    core_reset = 1'b0;
    taken = 0;
    while (!core_matches_program() && taken < 100) begin
      @(posedge hclk);
      taken++;
    end
    $display("long core reset: copy with the new seed %0d hclk cycles after the reset ended", taken);
    if (taken > 16)
      fail("write made during the core reset not taken");

    // An event and a record in the first core cycle after a core reset
    $display("step: first core cycle after a core reset");
    single_read = 1'b1;
    pulse_core_reset(2);
    #0.2;
    stage[0] = 64'hFEED_0001_C0DE_0099;
    stage_count = 1;
    repeat (40) @(posedge hclk);
    take_snapshot(taken);
    ahb_read(12'h058, value);
    check("READS after an event in the first cycle", value, 32'd1);
    ahb_read(LOG_HIGH, value);
    check("record made in the first cycle after reset", value, 32'hFEED_0001);
    ahb_write(LOG_POP, 32'd0);
    expect_read("LOG_STATUS after the pop", LOG_STATUS, {16'(model_lost), 16'd0});

    // hresetn close behind a configuration write, at every offset
    $display("step: hresetn at each offset after a configuration write");
    for (int offset = 0; offset < 8; offset++) begin
      list_count = 0;
      add(1'b1, SEED, 3'd2, $urandom());
      add(1'b1, CTRL, 3'd2, 32'd1);
      run_list();
      repeat (offset) @(posedge hclk);
      pulse_hresetn(1 + offset % 3);
      repeat (30) @(posedge hclk);
      if (!cfg_valid || cfg_enable || cfg_seed != 32'd1)
        fail($sformatf("core copy after hresetn at offset %0d", offset));
      expect_read("CTRL after hresetn", CTRL, 32'd0);
    end

    // Overlapping resets of both domains at random phases, with traffic
    $display("step: random resets of both domains");
    begin
      int drained;
      events_running = 1'b1;
      records_running = 1'b1;
      traffic_running = 1'b1;
      fork
        while (traffic_running) begin
          ahb_write(LOG_POP, 32'd0);
          repeat ($urandom_range(0, 3)) @(posedge hclk);
        end
      join_none
      for (int k = 0; k < 40; k++) begin
        #($urandom_range(0, 40000) / 1000.0);
        case ($urandom_range(0, 3))
          0: pulse_core_reset($urandom_range(1, 6));
          1: pulse_hresetn($urandom_range(1, 3));
          2: fork
               pulse_core_reset($urandom_range(1, 12));
               begin
                 #($urandom_range(0, 6000) / 1000.0);
                 pulse_hresetn($urandom_range(1, 2));
               end
             join
          default: begin
            pulse_core_reset(1);
            #($urandom_range(0, 9000) / 1000.0);
            pulse_core_reset(1);
          end
        endcase
      end
      traffic_running = 1'b0;
      records_running = 1'b0;
      events_running = 1'b0;
      repeat (12) @(posedge hclk);
      drain_log("after random resets", drained);
      $display("random resets: drained %0d records, %0d lost in all", drained, records_lost_total);
      check_log_works("after random resets");
      taken = 0;
      while (!(cfg_valid && cfg_seed == 32'd1 && !cfg_enable) && taken < 40) begin
        @(posedge hclk);
        taken++;
      end
      if (taken >= 40)
        fail("core copy after random resets");
      repeat (4) @(posedge core_clock);
      take_snapshot(taken);
      check_counters("after random resets");
    end

    $display("FIGURE snapshot_hclk_cycles %0d", worst_snapshot);
    if (worst_snapshot > 16)
      fail($sformatf("snapshot took %0d hclk cycles", worst_snapshot));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
