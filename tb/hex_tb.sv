// Sousaphone-HEX top-level testbench
`timescale 1ns/1fs

module hex_tb;

  import hex_bench_pkg::*;
  import hex_reference::*;
  import hex_device_pkg::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  realtime core_period = 1.0;
  realtime hclk_period = 4.0;
  realtime watchdog_ns = 100000.0;
  localparam realtime LANE_SKEW_NS = 4.0;
  int failures = 0;
  bit clocks_on = 0;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  realtime rx_period[4] = '{1.0, 1.0, 1.0, 1.0};
  realtime rx_phase[4] = '{0.13, 0.37, 0.61, 0.89};
  int rx_ppm[4] = '{0, 0, 0, 0};
  bit rx_run[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  realtime rx_resume[4] = '{0.0, 0.0, 0.0, 0.0};

  // Resets and scan
  logic core_rst_n = 1'b0;
  logic rx_rst_n[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic rx_rst_pin[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  event lane_reset_changed;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // Lanes
  logic [63:0] rx_data[4];
  logic rx_valid[4];
  logic rx_start[4];
  logic rx_skp[4];
  realtime skp_pin_time[4] = '{0.0, 0.0, 0.0, 0.0};

  // Transmit
  logic [255:0] tx_data;
  logic tx_valid;
  logic tx_ready;
  logic tx_replay_req;
  logic [9:0] tx_replay_seq;

  // AHB-Lite
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // Configuration as programmed
  int cfg_seed = 1;
  int cfg_mix = 32'h80;
  int cfg_window = 0;
  int cfg_credit = 32'h204040;
  int cfg_replay_timeout = 512;
  int cfg_max_outstanding = 256;
  int cfg_issue_count = 0;
  int cfg_response_wait = 1024;

  realtime core_release_time = 0.0;
  int expected_realigns = 0;
  int log_read_index = 0;
  logic [63:0] logged_records[$];

  // Receive latency: the largest LATENCY read in the run, and a figure already failed by the worst-case item
  int run_latency = 0;
  int latency_failed = -1;

  hex_reference_model reference;

  typedef struct {
    longint cycles;
    longint halves_ok;
    longint halves_bad;
    longint fec_count;
    longint replays;
    longint reads;
    longint writes;
    longint drs_count;
    longint ndr_count;
    longint snoops;
    longint conflicts;
    longint errors;
    longint latency;
    longint realigns;
    logic [31:0] status;
    logic [31:0] log_status;
    realtime write_time;
    realtime done_time;
  } counters_t;

  always begin
    wait (clocks_on);
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  always begin
    wait (clocks_on);
    #(hclk_period / 2.0);
    hclk = ~hclk;
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      wait (clocks_on);
      #(rx_phase[n]);
      forever begin
        #(rx_period[n] / 2.0);
        if (rx_run[n]) begin
          rx_clk[n] = ~rx_clk[n];
        end else if (rx_resume[n] > $realtime) begin
          // Restart a clock stopped low with a rising edge at the set time
          #(rx_resume[n] - $realtime);
          rx_run[n] = 1'b1;
          rx_clk[n] = 1'b1;
        end
      end
    end

    hex_lane_driver #(.LANE(n)) u_lane (
      .rx_clk   (rx_clk[n]),
      .rx_data  (rx_data[n]),
      .rx_valid (rx_valid[n]),
      .rx_start (rx_start[n]),
      .rx_skp   (rx_skp[n])
    );

    // Note the first beat of each SKP ordered set at the pins
    always @(posedge rx_skp[n]) begin
      skp_pin_time[n] = $realtime;
    end
  end

  // Copy the lane resets to the pins. A write from the test class alone does not wake the block's asynchronous
  // resets in Verilator, so each write triggers lane_reset_changed.
  always @(lane_reset_changed) begin
    for (int n = 0; n < 4; n++) begin
      rx_rst_pin[n] = rx_rst_n[n];
    end
  end

  sousaphone_hex dut (
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_pin[0]),
    .rx_data0      (rx_data[0]),
    .rx_valid0     (rx_valid[0]),
    .rx_start0     (rx_start[0]),
    .rx_skp0       (rx_skp[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_pin[1]),
    .rx_data1      (rx_data[1]),
    .rx_valid1     (rx_valid[1]),
    .rx_start1     (rx_start[1]),
    .rx_skp1       (rx_skp[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_pin[2]),
    .rx_data2      (rx_data[2]),
    .rx_valid2     (rx_valid[2]),
    .rx_start2     (rx_start[2]),
    .rx_skp2       (rx_skp[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_pin[3]),
    .rx_data3      (rx_data[3]),
    .rx_valid3     (rx_valid[3]),
    .rx_start3     (rx_start[3]),
    .rx_skp3       (rx_skp[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_replay_req (tx_replay_req),
    .tx_replay_seq (tx_replay_seq),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  hex_tx_sink u_sink (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_replay_req (tx_replay_req),
    .tx_replay_seq (tx_replay_seq)
  );

  hex_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Device and reference advance on the core clock
  always @(negedge core_clk) begin
    if (device != null) begin
      device.tick($realtime);
      reference.step($realtime);
    end
    // Each scan_out shows its chain's last flop and is unused in functional
    // mode (interface specification, ports table), so it is not judged here:
    // in the layout netlist it follows that flop
  end

  initial begin
    while (!clocks_on || $realtime < watchdog_ns) begin
      #1000.0;
    end
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    longint cycles = longint'($realtime / core_period);
    int total;
    $display("FIGURE cycles %0d", cycles);

    // Report the lane skew seen at the pins and each lane's clock offset
    $display("FIGURE lane_skew_ns %0.3f", device.skew_seen_max);
    for (int n = 0; n < 4; n++) begin
      $display("FIGURE lane%0d_ppm %0d", n, rx_ppm[n]);
    end
    $display("lane skew at the pins: %0.3f to %0.3f ns, %0d of %0d flits %0.3f ns apart", device.skew_seen_min,
             device.skew_seen_max, device.skew_flits_held, device.skew_flits, device.skew_spread);

    // Check the widest skew against the specification's 4 ns, to the 1 fs time step
    if (device.skew_seen_max > LANE_SKEW_NS + 1.0e-6) begin
      fail($sformatf("lanes %0.3f ns apart, the specification allows %0.1f", device.skew_seen_max, LANE_SKEW_NS));
    end
    if (device.skew_seen_max < LANE_SKEW_NS - 1.0e-6) begin
      fail($sformatf("lanes at most %0.3f ns apart, the run must reach %0.1f", device.skew_seen_max, LANE_SKEW_NS));
    end
    total = failures + reference.failures + device.failures + u_sink.failures + u_ahb.failures;
    $display("run %s: %0d core cycles, %0d transmit beats, %0d flits, %0d replay requests, %0d failures", test_name,
             cycles, u_sink.beats, device.new_flits, device.replay_requests, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", total);
    end
    $finish;
  endtask

  // Test procedures; a class keeps each one out of line in the build
  class hex_bench_runner;

    function automatic void set_lane_reset(int lane, logic value);
      rx_rst_n[lane] = value;
      -> lane_reset_changed;
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    // Lane clocks and skews. A beat leaves at its lane's first falling edge after the flit's time plus the lane's
    // skew. The latest lane's clock is set the skew, less whole periods, after the earliest lane's, so that those
    // two lanes stay exactly the set skew apart at the pins. That needs them to share a clock rate.
    function automatic void set_lanes(int ppm0, int ppm1, int ppm2, int ppm3, realtime skew0, realtime skew1, realtime skew2,
                            realtime skew3);
      realtime skew[4] = '{skew0, skew1, skew2, skew3};
      int earliest = 0;
      int latest = 0;
      realtime remainder;
      rx_ppm[0] = ppm0;
      rx_ppm[1] = ppm1;
      rx_ppm[2] = ppm2;
      rx_ppm[3] = ppm3;

      // Round each period to the 2 fs grid, so that every half period is a whole number of time steps
      for (int n = 0; n < 4; n++) begin
        rx_period[n] = 2.0e-6 * $floor(core_period / (1.0 + rx_ppm[n] * 1.0e-6) / 2.0e-6 + 0.5);
        if (skew[n] < skew[earliest]) begin
          earliest = n;
        end
        if (skew[n] > skew[latest]) begin
          latest = n;
        end
      end

      // Place the latest lane's clock after the earliest lane's
      check(rx_ppm[earliest] == rx_ppm[latest],
            $sformatf("lanes %0d and %0d set %0.1f ns apart run at %0d and %0d ppm", earliest, latest,
                      skew[latest] - skew[earliest], rx_ppm[earliest], rx_ppm[latest]));
      remainder = skew[latest] - skew[earliest];
      remainder = remainder - $floor(remainder / rx_period[latest]) * rx_period[latest];
      rx_phase[latest] = rx_phase[earliest] + 1.0e-6 * $floor(remainder / 1.0e-6 + 0.5);

      // Check that the other lanes stay inside the span
      for (int n = 0; n < 4; n++) begin
        if (n != earliest && n != latest) begin
          check(skew[n] >= skew[earliest] + rx_period[earliest] && skew[n] + rx_period[n] <= skew[latest],
                $sformatf("lane %0d skew %0.1f ns can leave it outside lanes %0d and %0d", n, skew[n], earliest, latest));
        end
      end

      device.set_timing(core_period, rx_period[0], rx_period[1], rx_period[2], rx_period[3], skew0, skew1, skew2, skew3);
      $display("lanes: %0d %0d %0d %0d ppm, skew %0.1f %0.1f %0.1f %0.1f ns, stream beat %0.5f ns", ppm0, ppm1, ppm2,
               ppm3, skew0, skew1, skew2, skew3, device.stream_period);
    endfunction

    task automatic program_config();
      u_ahb.write(REG_SEED, cfg_seed);
      u_ahb.write(REG_MIX, cfg_mix);
      u_ahb.write(REG_WINDOW_BASE, cfg_window);
      u_ahb.write(REG_CREDIT_INIT, cfg_credit);
      u_ahb.write(REG_REPLAY_TIMEOUT, cfg_replay_timeout);
      device.replay_timeout = cfg_replay_timeout;
      u_ahb.write(REG_MAX_OUTSTANDING, cfg_max_outstanding);
      u_ahb.write(REG_ISSUE_COUNT, cfg_issue_count);
      u_ahb.write(REG_RESPONSE_WAIT, cfg_response_wait);
      device.window_base = cfg_window;
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] value);
      u_ahb.read(address, value);
    endtask

    // Take a snapshot and read LATENCY alone, keeping the largest figure of the run. A core reset clears
    // LATENCY, so a run reads it also just ahead of each core reset to cover the traffic before it.
    task automatic read_latency(string when);
      logic [31:0] value;
      realtime written;
      u_ahb.write(REG_SNAPSHOT, 1);
      written = $realtime;
      do begin
        u_ahb.read(REG_SNAPSHOT, value);
      end while (value[0] && $realtime - written < 20.0 * hclk_period);
      check(value[0] == 0, "snapshot still in progress 16 hclk cycles after the write");
      u_ahb.read(REG_LATENCY, value);
      $display("LATENCY %s: largest %0d, last %0d", when, value[7:0], value[15:8]);
      if (value[7:0] > run_latency) begin
        run_latency = value[7:0];
      end
    endtask

    // Figure of the run, from LATENCY at its end and before each core reset
    task automatic report_latency();
      read_latency("at the end of the run");
      if (run_latency == 0) begin
        $display("note: LATENCY read 0, so no half retired a tag in this run");
      end
      $display("FIGURE rx_latency_cycles %0d", run_latency);
    endtask

    // Poll STATUS until the lanes are aligned
    task automatic wait_aligned(int limit_ns);
      logic [31:0] status;
      realtime start = $realtime;
      do begin
        u_ahb.read(REG_STATUS, status);
      end while (!status[0] && $realtime - start < limit_ns);
      if (!status[0]) begin
        fail($sformatf("lanes not aligned within %0d ns (STATUS %h)", limit_ns, status));
      end
    endtask

    // Reset every domain, program the registers while the core is in reset
    task automatic power_up(bit [3:0] lanes_running);
      core_rst_n = 1'b0;
      for (int n = 0; n < 4; n++) begin
        set_lane_reset(n, 1'b0);
        rx_run[n] = lanes_running[n];
      end
      reference.core_reset();
      clocks_on = 1;
      #40.3;
      u_ahb.reset_release();
      program_config();
      #3.1;
      for (int n = 0; n < 4; n++) begin
        #1.7;
        set_lane_reset(n, 1'b1);
      end
      #10.9;
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      expected_realigns = 0;
      device.enable(cfg_credit, cfg_max_outstanding);
    endtask

    // Core reset with nothing in flight
    task automatic quiet_core_reset();
      read_latency("before the core reset");
      #0.37;
      core_rst_n = 1'b0;
      device.core_reset();
      device.output_paused = 0;
      reference.core_reset();
      log_read_index = 0;
      #50.0;
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      device.enable(cfg_credit, cfg_max_outstanding);
      expected_realigns = 0;
      wait_aligned(4000);
    endtask

    task automatic enable_generator();
      device.enable(cfg_credit, cfg_max_outstanding);
      u_ahb.write(REG_CTRL, 1);
    endtask

    task automatic snapshot(output counters_t counters);
      logic [11:0] addresses[16] = '{REG_CYCLES, REG_HALVES_OK, REG_HALVES_BAD, REG_FEC_COUNT, REG_REPLAYS, REG_READS,
                                     REG_WRITES, REG_DRS_COUNT, REG_NDR_COUNT, REG_SNOOPS, REG_CONFLICTS, REG_ERRORS,
                                     REG_LATENCY, REG_REALIGNS, REG_STATUS, REG_LOG_STATUS};
      logic [31:0] values[16];
      logic [31:0] value;
      realtime written;
      counters.write_time = $realtime;
      u_ahb.write(REG_SNAPSHOT, 1);
      written = $realtime;
      do begin
        u_ahb.read(REG_SNAPSHOT, value);
      end while (value[0] && $realtime - written < 20.0 * hclk_period);
      counters.done_time = $realtime;
      if (value[0]) begin
        fail("snapshot still in progress 16 hclk cycles after the write");
      end
      for (int i = 0; i < 16; i++) begin
        u_ahb.read(addresses[i], values[i]);
      end
      counters.cycles = values[0];
      counters.halves_ok = values[1];
      counters.halves_bad = values[2];
      counters.fec_count = values[3];
      counters.replays = values[4];
      counters.reads = values[5];
      counters.writes = values[6];
      counters.drs_count = values[7];
      counters.ndr_count = values[8];
      counters.snoops = values[9];
      counters.conflicts = values[10];
      counters.errors = values[11];
      counters.latency = values[12];
      counters.realigns = values[13];
      counters.status = values[14];
      counters.log_status = values[15];
    endtask

    // Stop issue and wait until every request is answered
    task automatic drain(int limit_ns);
      realtime start = $realtime;
      int quiet = 0;
      logic [31:0] status;
      u_ahb.write(REG_CTRL, 0);
      device.snoop_per_thousand = 0;
      device.serve_paused = 0;
      device.output_paused = 0;
      device.macro0_cmp_only = 0;
      while (quiet < 300 && $realtime - start < limit_ns) begin
        wait_cycles(1);
        if (device.idle() && device.tags_in_flight == 0 && device.snoop_orders.size() == 0) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
      if (quiet < 300) begin
        fail($sformatf("drain not done in %0d ns: %0d tags, %0d requests, %0d responses, %0d snoops at the device",
                       limit_ns, device.tags_in_flight, device.input_queue.size(), device.output_queue.size(),
                       device.outstanding_snoops));
      end
      u_ahb.read(REG_STATUS, status);
      check(status[16:8] == 0, $sformatf("STATUS shows %0d tags in flight after the drain", status[16:8]));
      check(status[6] == 0, "STATUS shows a replay pending after the drain");
      reference.check_drained();
      device.check_drained();
    endtask

    // Counters against the reference, after a drain
    task automatic audit(counters_t counters);
      link_point_t low;
      link_point_t high;
      longint cycles_low = longint'((counters.write_time - core_release_time) / core_period) - 12;
      longint cycles_high = longint'((counters.done_time - core_release_time) / core_period) + 2;
      check(counters.reads == reference.reads, $sformatf("READS %0d, expected %0d", counters.reads, reference.reads));
      check(counters.writes == reference.writes, $sformatf("WRITES %0d, expected %0d", counters.writes,
                                                           reference.writes));
      check(counters.drs_count == reference.drs_count, $sformatf("DRS_COUNT %0d, expected %0d", counters.drs_count,
                                                                 reference.drs_count));
      check(counters.ndr_count == reference.ndr_count, $sformatf("NDR_COUNT %0d, expected %0d", counters.ndr_count,
                                                                 reference.ndr_count));
      check(counters.snoops == reference.snoops, $sformatf("SNOOPS %0d, expected %0d", counters.snoops,
                                                           reference.snoops));
      check(counters.conflicts == reference.conflicts, $sformatf("CONFLICTS %0d, expected %0d", counters.conflicts,
                                                                 reference.conflicts));
      check(counters.errors == reference.errors, $sformatf("ERRORS %0d, expected %0d", counters.errors,
                                                           reference.errors));
      if (counters.errors != reference.errors) begin
        foreach (reference.expected_records[i]) begin
          $display("expected record %0d: code %0d tag %0d line %0d meta %0d/%0d", i, reference.expected_records[i].code,
                   reference.expected_records[i].tag, reference.expected_records[i].line,
                   reference.expected_records[i].expected_meta, reference.expected_records[i].received_meta);
        end
      end
      check(counters.replays == reference.replays, $sformatf("REPLAYS %0d, %0d requests seen", counters.replays,
                                                             reference.replays));
      check(counters.cycles >= cycles_low && counters.cycles <= cycles_high,
            $sformatf("CYCLES %0d outside %0d to %0d", counters.cycles, cycles_low, cycles_high));
      // A figure that the worst-case item has already failed is counted there alone
      check(counters.latency[7:0] <= 8 || counters.latency[7:0] == latency_failed,
            $sformatf("largest receive latency %0d cycles", counters.latency[7:0]));
      check(counters.latency[15:8] <= counters.latency[7:0], $sformatf("last latency %0d above the largest %0d",
                                                                       counters.latency[15:8], counters.latency[7:0]));
      if (reference.drs_count + reference.ndr_count > 0) begin
        check(counters.latency[7:0] > 0, "LATENCY is 0 after retires");
      end
      check(counters.realigns >= expected_realigns, $sformatf("REALIGNS %0d, at least %0d expected", counters.realigns,
                                                              expected_realigns));
      check(counters.status[0] == 1, "STATUS shows the lanes not aligned");
      check(counters.status[4:1] == 4'hF, $sformatf("STATUS lanes up %b", counters.status[4:1]));
      check(counters.status[5] == 1, "STATUS shows the core not ready");
      if (reference.link_exact) begin
        low = reference.link_at(counters.write_time - 60.0);
        high = reference.link_at(counters.done_time);
        check(counters.halves_bad >= low.halves_bad && counters.halves_bad <= high.halves_bad,
              $sformatf("HALVES_BAD %0d outside %0d to %0d", counters.halves_bad, low.halves_bad, high.halves_bad));
        check(counters.fec_count >= low.fec_count && counters.fec_count <= high.fec_count,
              $sformatf("FEC_COUNT %0d outside %0d to %0d", counters.fec_count, low.fec_count, high.fec_count));
      end
      check(counters.halves_ok > 0, "HALVES_OK is 0");
      $display("audit: READS %0d WRITES %0d DRS %0d NDR %0d SNOOPS %0d CONFLICTS %0d ERRORS %0d REPLAYS %0d",
               counters.reads, counters.writes, counters.drs_count, counters.ndr_count, counters.snoops,
               counters.conflicts, counters.errors, counters.replays);
      $display("audit: HALVES_OK %0d HALVES_BAD %0d FEC %0d LATENCY %0d/%0d REALIGNS %0d CYCLES %0d", counters.halves_ok,
               counters.halves_bad, counters.fec_count, counters.latency[7:0], counters.latency[15:8],
               counters.realigns, counters.cycles);
    endtask

    // Every field of a record against the specification's layout
    function automatic string record_fault(logic [63:0] record, record_t expected);
      longint stamp_low;
      longint stamp_high;
      if (record[3:0] != expected.code) begin
        return $sformatf("code %0d, expected %0d", record[3:0], expected.code);
      end
      if (expected.check_tag && record[11:4] != expected.tag[7:0]) begin
        return $sformatf("tag %0d, expected %0d", record[11:4], expected.tag);
      end
      if (record[20:12] != expected.line[8:0]) begin
        return $sformatf("line %0d, expected %0d", record[20:12], expected.line);
      end
      if (expected.check_expected && record[22:21] != expected.expected_meta[1:0]) begin
        return $sformatf("expected meta value %0d, expected %0d", record[22:21], expected.expected_meta);
      end
      if (expected.check_received && record[24:23] != expected.received_meta[1:0]) begin
        return $sformatf("received meta value %0d, expected %0d", record[24:23], expected.received_meta);
      end
      if (record[31:25] != 0) begin
        return "reserved bits 31:25 set";
      end

      // The stamp falls between the half's arrival and a generous commit bound
      stamp_low = longint'((expected.key - core_release_time) / core_period) - 16;
      stamp_high = longint'((expected.key - core_release_time) / core_period) + 64;
      if (expected.key > core_release_time && (record[63:32] < stamp_low || record[63:32] > stamp_high)) begin
        return $sformatf("cycle count %0d outside %0d to %0d", record[63:32], stamp_low, stamp_high);
      end
      return "";
    endfunction

    // Read and pop the log; records must follow the reference in order
    task automatic check_log(bit allow_loss, bit stretched_pop, output int logged);
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] record;
      longint last_cycle = 0;
      int empty_reads = 0;
      logged = 0;
      while (empty_reads < 4) begin
        u_ahb.read(REG_LOG_STATUS, status);
        if (status[4:0] == 0) begin
          empty_reads++;
          continue;
        end
        empty_reads = 0;
        u_ahb.read(REG_LOG_LOW, low);
        u_ahb.read(REG_LOG_HIGH, high);
        record = {high, low};
        logged_records.push_back(record);
        if (stretched_pop && logged == 1) begin
          u_ahb.stretched_write(REG_LOG_POP, 1);
        end else begin
          u_ahb.write(REG_LOG_POP, 1);
        end
        if (log_read_index >= reference.expected_records.size()) begin
          fail($sformatf("unexpected log record %h", record));
        end else begin
          string fault = record_fault(record, reference.expected_records[log_read_index]);
          if (fault != "") begin
            record_t wanted = reference.expected_records[log_read_index];
            fail($sformatf("log record %0d (%h): %s, for code %0d tag %0d line %0d meta %0d/%0d", log_read_index, record,
                           fault, wanted.code, wanted.tag, wanted.line, wanted.expected_meta, wanted.received_meta));
          end
        end
        if (record[63:32] < last_cycle) begin
          fail("log record cycle counts go backwards");
        end
        last_cycle = record[63:32];
        log_read_index++;
        logged++;
      end
      if (!allow_loss && log_read_index != reference.expected_records.size()) begin
        fail($sformatf("%0d records logged, %0d expected", log_read_index, reference.expected_records.size()));
        log_read_index = reference.expected_records.size();
      end
    endtask

    // Drain, snapshot, counters, log
    task automatic drain_and_audit(int limit_ns);
      counters_t counters;
      int logged;
      drain(limit_ns);
      wait_cycles(50);
      snapshot(counters);
      audit(counters);
      check(counters.log_status[31:16] == 0, $sformatf("%0d records lost", counters.log_status[31:16]));
      check_log(0, 0, logged);
    endtask


    // Sustained workload: three read completions in every flit
    task automatic test_workload();
      counters_t first;
      counters_t second;
      counters_t last;
      real bytes_per_cycle;
      real full_share;
      link_point_t low_first;
      link_point_t high_first;
      link_point_t low_second;
      link_point_t high_second;
      watchdog_ns = 60000.0;
      set_lanes(300, 300, -300, -300, 0.0, 4.0, 1.2, 2.5);
      device.skp_interval = 32;
      device.latency_min = 32;
      device.latency_max = 64;
      device.snoop_per_thousand = 250;
      cfg_mix = 32'h20;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(1500);

      // Measured window
      snapshot(first);
      device.stat_flits = 0;
      device.stat_full_flits = 0;
      device.stat_drs = 0;
      device.stat_ndr = 0;
      device.stat_snoops = 0;
      wait_cycles(8000);
      snapshot(second);
      full_share = real'(device.stat_full_flits) / real'(device.stat_flits);
      bytes_per_cycle = real'(second.halves_ok - first.halves_ok) * 128.0 / real'(second.cycles - first.cycles);
      $display("window: %0d cycles, %0d halves, %0d flits of which %0d with three DRS, %0d DRS, %0d NDR, %0d BISnp",
               second.cycles - first.cycles, second.halves_ok - first.halves_ok, device.stat_flits,
               device.stat_full_flits, device.stat_drs, device.stat_ndr, device.stat_snoops);
      $display("FIGURE rx_bytes_per_cycle %0.3f", bytes_per_cycle);
      $display("FIGURE workload_full_flit_share %0.4f", full_share);
      $display("FIGURE workload_window_start_ns %0.0f", first.write_time);
      $display("FIGURE workload_window_end_ns %0.0f", second.done_time);
      check(bytes_per_cycle >= 31.5, $sformatf("%0.3f bytes a cycle, the goal is at least 31.5", bytes_per_cycle));

      // The counters behind the figure agree with the link and the clock
      low_first = reference.link_at(first.write_time - 60.0);
      high_first = reference.link_at(first.done_time);
      low_second = reference.link_at(second.write_time - 60.0);
      high_second = reference.link_at(second.done_time);
      check(second.halves_ok - first.halves_ok >= low_second.halves_ok - high_first.halves_ok &&
            second.halves_ok - first.halves_ok <= high_second.halves_ok - low_first.halves_ok,
            $sformatf("HALVES_OK rose by %0d in the window, the link carried %0d to %0d", second.halves_ok -
                      first.halves_ok, low_second.halves_ok - high_first.halves_ok, high_second.halves_ok -
                      low_first.halves_ok));
      check(second.cycles - first.cycles >= longint'((second.write_time - first.done_time) / core_period) - 2 &&
            second.cycles - first.cycles <= longint'((second.done_time - first.write_time) / core_period) + 2,
            $sformatf("CYCLES rose by %0d in a window of %0.0f to %0.0f ns", second.cycles - first.cycles,
                      second.write_time - first.done_time, second.done_time - first.write_time));
      check(full_share >= 0.95, $sformatf("only %0.3f of the flits carried three DRS", full_share));
      check(device.stat_snoops > 0 && device.stat_ndr > 0, "window without NDR or BISnp in the spare slots");

      drain(30000);
      wait_cycles(50);
      snapshot(last);
      audit(last);
      $display("FIGURE rx_latency_cycles %0d", last.latency[7:0]);
      $display("device: largest tags in flight %0d, largest BISnp to BIRsp %0.1f ns, %0d filler beats",
               device.max_tags_in_flight, device.birsp_delay_max, device.stat_filler);
      begin
        int logged;
        check_log(0, 0, logged);
      end
    endtask

    // Wait for a replay to be served and the link model to be clear again
    task automatic wait_recovered(string name, longint requests_before, int requests, int limit_ns);
      realtime start = $realtime;
      while ((device.replay_requests < requests_before + requests || reference.link_pending) &&
             $realtime - start < limit_ns) begin
        wait_cycles(4);
      end
      if (device.replay_requests < requests_before + requests || reference.link_pending) begin
        fail($sformatf("%s: not recovered in %0d ns (%0d requests)", name, limit_ns,
                       device.replay_requests - requests_before));
      end else begin
        $display("%s: %0d replay requests, recovered after %0.0f ns", name, device.replay_requests - requests_before,
                 $realtime - start);
      end
    endtask

    task automatic wait_full_flits();
      realtime start = $realtime;
      while (device.served_tag(KIND_DRS, -1, -1) < 0 && $realtime - start < 2000.0) begin
        wait_cycles(1);
      end
      while (device.output_queue.size() < 6 && $realtime - start < 2000.0) begin
        wait_cycles(1);
      end
    endtask

    // Replay: each kind of failure once, then the timeout
    task automatic test_replay();
      longint earlier;
      realtime first_request;
      realtime gap;
      watchdog_ns = 60000.0;
      set_lanes(300, -300, -300, 300, 0.0, 1.2, 2.5, 4.0);
      device.skp_interval = 32;
      device.latency_min = 16;
      device.latency_max = 40;
      cfg_mix = 32'h40;
      cfg_replay_timeout = 200;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(800);

      // Half 0 fails
      wait_full_flits();
      earlier = device.replay_requests;
      device.corrupt_next_new = 1;
      wait_recovered("half 0 failed", earlier, 1, 3000);
      wait_cycles(300);

      // Half 1 fails after half 0 was consumed, with a line across the boundary
      wait_full_flits();
      earlier = device.replay_requests;
      device.corrupt_next_new = 2;
      wait_recovered("half 1 failed after half 0 passed", earlier, 1, 3000);
      wait_cycles(300);

      // Several flits in a row
      wait_full_flits();
      earlier = device.replay_requests;
      device.corrupt_plan[device.next_seq] = 2;
      device.corrupt_plan[(device.next_seq + 1) % 1024] = 1;
      device.corrupt_plan[(device.next_seq + 2) % 1024] = 3;
      device.corrupt_plan[(device.next_seq + 3) % 1024] = 2;
      wait_recovered("four flits in a row failed", earlier, 1, 3000);
      wait_cycles(300);

      // Lost request: repeated after REPLAY_TIMEOUT
      earlier = device.replay_requests;
      device.drop_replay_requests = 1;
      device.corrupt_next_new = 1;
      wait_recovered("replay request lost", earlier, 2, 6000);
      if (device.replay_times.size() > earlier + 1) begin
        first_request = device.replay_times[earlier];
        gap = device.replay_times[earlier + 1] - first_request;
        $display("replay request repeated after %0.1f cycles, REPLAY_TIMEOUT %0d", gap / core_period,
                 cfg_replay_timeout);
        check(gap >= (cfg_replay_timeout - 2) * core_period && gap <= (cfg_replay_timeout + 24) * core_period,
              $sformatf("replay request repeated after %0.1f cycles, REPLAY_TIMEOUT is %0d", gap / core_period,
                        cfg_replay_timeout));
        check(device.replay_seqs[earlier] == device.replay_seqs[earlier + 1], "repeated replay request changed its flit");
      end
      wait_cycles(300);

      // Returned flit with its half 0 corrupted
      earlier = device.replay_requests;
      device.corrupt_next_replay = 1;
      device.corrupt_next_new = 2;
      wait_recovered("returned flit with half 0 corrupted", earlier, 2, 3 * cfg_replay_timeout + 3000);
      wait_cycles(300);

      // Non-zero FEC syndromes on accepted flits
      device.fec_next_new = 3;
      wait_cycles(400);
      drain_and_audit(20000);
    endtask

    // One lane reset alone in mid-traffic; the lost flits come back by replay. With at_start the reset falls
    // 0.1 ns before the lane clock edge that would take a flit start, and no half may fail afterwards.
    task automatic lane_reset_case(int lane, realtime width, bit corrupt_return, bit at_start = 0);
      longint earlier;
      longint entry;
      int sending;
      realtime start;
      logic [31:0] status;
      int distance;
      counters_t counters_before;
      counters_t counters_after;
      string timing = "";

      // Find a flit start on the lane's pins
      if (at_start) begin
        timing = " at a flit start";
        snapshot(counters_before);
        do begin
          @(negedge rx_clk[lane]);
          #0.01;
        end while (!(rx_valid[lane] && rx_start[lane] && !rx_skp[lane]));
        #(rx_period[lane] / 2.0 - 0.11);
      end

      // Reset the lane
      earlier = device.replay_requests;
      entry = device.cursor[lane].entry;
      sending = device.ring[entry % RING].seq;
      device.corrupt_next_replay = corrupt_return;
      set_lane_reset(lane, 1'b0);
      #(width);
      set_lane_reset(lane, 1'b1);
      expected_realigns++;

      // Wait for the replay and the link
      start = $realtime;
      while (device.replay_requests == earlier && $realtime - start < 4000.0) begin
        wait_cycles(2);
      end
      if (device.replay_requests == earlier) begin
        fail($sformatf("lane %0d reset: no replay request", lane));
        return;
      end
      distance = (sending - device.replay_seqs[earlier] + 1024) % 1024;
      check(distance <= 3, $sformatf("lane %0d reset: replay from %0d, flit %0d was on the lane", lane,
                                     device.replay_seqs[earlier], sending));
      do begin
        wait_cycles(20);
        u_ahb.read(REG_STATUS, status);
      end while ((!status[0] || status[6]) && $realtime - start < 3.0 * cfg_replay_timeout + 5000.0);
      check(status[0] && !status[6], $sformatf("lane %0d reset: link not back (STATUS %h)", lane, status));
      $display("lane %0d reset for %0.0f ns%s: replay from %0d (flit %0d on the lane), %0d requests, back after %0.0f ns",
               lane, width, timing, device.replay_seqs[earlier], sending, device.replay_requests - earlier,
               $realtime - start);

      // Check that the dropped start joined no flit
      if (at_start) begin
        wait_cycles(200);
        snapshot(counters_after);
        check(counters_after.halves_bad == counters_before.halves_bad,
              $sformatf("lane %0d reset at a flit start: %0d halves failed", lane,
                        counters_after.halves_bad - counters_before.halves_bad));
      end
    endtask

    // A lane clock stops in mid-traffic, and the lane reset comes and goes while it is stopped. The clock restarts
    // at +300 ppm with its first rising edge offset ns after a core edge, so its edges then slip 0.3 ps a cycle past
    // the core edges. The lane must come up on its own and the lost flits come back by replay.
    task automatic lane_clock_stop_case(int lane, realtime offset);
      longint earlier = device.replay_requests;
      realtime start;
      realtime first_edge;
      realtime first_beat;
      realtime due;
      logic [31:0] status;
      bit placed = 0;

      // Stop the clock low, then reset the lane
      @(negedge rx_clk[lane]);
      rx_run[lane] = 1'b0;
      #5.3;
      set_lane_reset(lane, 1'b0);
      #20.0;
      set_lane_reset(lane, 1'b1);
      expected_realigns++;
      #7.9;

      // Pick a restart within a beat of a flit start of the lane, so it sends no run of idle beats
      while (!placed) begin
        @(posedge core_clk);
        first_edge = $realtime + 2.0 * core_period + offset;
        first_beat = first_edge + rx_period[lane] / 2.0;
        for (longint e = device.built_entries - 1; e >= 0 && e >= device.built_entries - 4; e--) begin
          due = device.ring[e % RING].start + device.skew[lane];
          if (due > first_beat - rx_period[lane] && due <= first_beat + rx_period[lane]) begin
            placed = 1;
          end
        end
      end
      rx_resume[lane] = first_edge;

      // Wait for the replay and the link
      start = $realtime;
      do begin
        wait_cycles(20);
        u_ahb.read(REG_STATUS, status);
      end while ((device.replay_requests == earlier || !status[0] || status[6]) &&
                 $realtime - start < 3.0 * cfg_replay_timeout + 5000.0);
      check(status[lane + 1], $sformatf("lane %0d clock restart %0.4f ps after a core edge: lane not up (STATUS %h)",
                                        lane, offset * 1000.0, status));
      check(status[0] && !status[6], $sformatf("lane %0d clock restart %0.4f ps after a core edge: link not back (STATUS %h)",
                                               lane, offset * 1000.0, status));
      check(device.replay_requests > earlier, $sformatf("lane %0d clock restart: no replay request", lane));
      $display("lane %0d clock stopped, reset and restarted %0.2f ps after a core edge: %0d requests, back after %0.0f ns",
               lane, offset * 1000.0, device.replay_requests - earlier, $realtime - start);
    endtask

    // Every lane restarted near a SKP ordered set, each leaving reset at its own time
    task automatic deskew_case(realtime offset);
      counters_t earlier;
      counters_t aligned;
      counters_t after;
      realtime skp_time;
      realtime release_time[4];
      snapshot(earlier);
      while (!device.ring[(device.built_entries - 1) % RING].skp) begin
        wait_cycles(1);
      end
      skp_time = device.ring[(device.built_entries - 1) % RING].start + device.skp_interval * 8.0 * device.stream_period +
                 device.stream_period;
      for (int n = 0; n < 4; n++) begin
        release_time[n] = skp_time + device.skew[n] + offset + 2.3 * n - 4.0;
      end
      #(skp_time - 60.0 - $realtime);
      for (int n = 0; n < 4; n++) begin
        set_lane_reset(n, 1'b0);
      end
      for (int n = 0; n < 4; n++) begin
        if (release_time[n] > $realtime) begin
          #(release_time[n] - $realtime);
        end
        set_lane_reset(n, 1'b1);
      end
      expected_realigns++;
      wait_aligned(6000);
      wait_cycles(400);
      snapshot(aligned);
      wait_cycles(1000);
      snapshot(after);
      check(after.halves_bad == aligned.halves_bad, $sformatf("restart %0.1f ns: %0d halves failed after the realignment",
                                                              offset, after.halves_bad - aligned.halves_bad));
      check(after.halves_ok - aligned.halves_ok >= 220, $sformatf("restart %0.1f ns: only %0d halves accepted", offset,
                                                                  after.halves_ok - aligned.halves_ok));
      check(aligned.realigns > earlier.realigns, $sformatf("restart %0.1f ns: REALIGNS did not move", offset));
      $display("restart around a SKP, offset %0.1f ns: %0d alignments, %0d halves bad before, %0d after", offset,
               aligned.realigns - earlier.realigns, aligned.halves_bad - earlier.halves_bad,
               after.halves_bad - aligned.halves_bad);
    endtask

    task automatic test_lane_reset();
      watchdog_ns = 90000.0;
      set_lanes(-300, 300, 300, -300, 0.0, 1.2, 2.2, 4.0);
      device.skp_interval = 32;
      device.latency_min = 16;
      device.latency_max = 48;
      device.snoop_per_thousand = 100;
      reference.link_exact = 0;
      cfg_mix = 32'h40;
      cfg_replay_timeout = 300;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(600);

      // Lane 2 alone, and the first returned flit corrupted
      lane_reset_case(2, 40.0, 1);
      wait_cycles(500);
      lane_reset_case(0, 40.0, 0);
      wait_cycles(500);
      lane_reset_case(1, 40.0, 0);
      wait_cycles(500);
      lane_reset_case(3, 40.0, 0);
      wait_cycles(500);

      // Lane 2 again, with its reset falling just before a flit start
      lane_reset_case(2, 40.0, 0, 1);
      wait_cycles(500);

      // Restart of every lane while the link runs
      deskew_case(-6.0);
      deskew_case(-2.0);
      deskew_case(2.0);
      deskew_case(6.0);

      // Lane resets that restart every lane on one SKP ordered set soon after the release
      lane_reset_skp_item();
      drain_and_audit(20000);
    endtask

    // REALIGNS, REPLAYS and SNOOPS from a fresh snapshot
    task automatic read_link_counters(output longint realigns, output longint replays, output longint snoops);
      logic [31:0] value;
      realtime written;
      u_ahb.write(REG_SNAPSHOT, 1);
      written = $realtime;
      do begin
        u_ahb.read(REG_SNAPSHOT, value);
      end while (value[0] && $realtime - written < 20.0 * hclk_period);
      check(value[0] == 0, "snapshot still in progress 16 hclk cycles after the write");
      u_ahb.read(REG_REALIGNS, value);
      realigns = value;
      u_ahb.read(REG_REPLAYS, value);
      replays = value;
      u_ahb.read(REG_SNOOPS, value);
      snoops = value;
    endtask

    // Lane reset in traffic, released delay cycles before the next SKP ordered set reaches the first lane's pins.
    // Every lane restarts on one set, so REALIGNS rises by exactly 1 and one replay request brings back the lost flits.
    task automatic lane_reset_skp_case(int number, int lane, realtime width, int spacing, realtime delay,
                                       inout longint realigns_before);
      string name = $sformatf("alignment after a lane reset: release %0d", number);
      realtime due;
      realtime fall;
      realtime rise;
      realtime first;
      realtime last;
      longint requests;
      longint realigns_after;
      longint replays_after;
      longint snoops_after;
      logic [31:0] status;

      device.skp_interval = spacing;

      // Reset the lane and release it ahead of the set
      due = skp_due($realtime + (width + delay + 4.0) * core_period);
      rise = due - delay * core_period;
      fall = rise - width;
      #(fall - $realtime);
      requests = device.replay_requests;
      set_lane_reset(lane, 1'b0);
      #(rise - $realtime);
      set_lane_reset(lane, 1'b1);
      expected_realigns++;
      wait_skp_at_pins(rise, 60, first, last);
      check(first >= rise + (delay - 0.1) * core_period && first <= rise + (delay + 1.1) * core_period, $sformatf(
            "%s: SKP ordered set at the first lane's pins %0.1f cycles after the release, %0.1f planned", name,
            (first - rise) / core_period, delay));

      // Wait for the replay and the link
      do begin
        wait_cycles(10);
        u_ahb.read(REG_STATUS, status);
      end while ((device.replay_requests == requests || !status[0] || status[6]) &&
                 $realtime < rise + 1500.0 * core_period);
      check(status[0] && !status[6], $sformatf("%s: link not back (STATUS %h)", name, status));
      wait_cycles(20);
      read_link_counters(realigns_after, replays_after, snoops_after);
      check(realigns_after - realigns_before == 1, $sformatf("%s: REALIGNS rose by %0d, 1 expected", name,
                                                             realigns_after - realigns_before));
      check(device.replay_requests - requests == 1, $sformatf("%s: %0d replay requests, 1 expected", name,
                                                               device.replay_requests - requests));
      $display("%s: lane %0d reset for %0.1f ns, SKP ordered sets %0d flits apart, at the pins %0.1f to %0.1f cycles after the release: REALIGNS +%0d, %0d replay requests",
               name, lane, width, spacing, (first - rise) / core_period, (last - rise) / core_period,
               realigns_after - realigns_before, device.replay_requests - requests);
      realigns_before = realigns_after;
    endtask

    // Lane resets against SKP ordered sets 4 to 6 flits apart, released just after the set at the first lane and 9.6
    // to 13.4 cycles ahead of it. Points 4.5 to 9 cycles ahead are left out, because such a set can reach some lanes
    // before the flush and others after it, and lanes that restart on different sets are flushed again.
    task automatic lane_reset_skp_item();
      realtime delays[5] = '{0.5, 9.6, 10.6, 11.6, 12.4};
      longint realigns;
      longint replays;
      longint snoops;
      int number = 0;
      read_link_counters(realigns, replays, snoops);
      for (int spacing = 4; spacing <= 6; spacing++) begin
        foreach (delays[k]) begin
          number++;
          lane_reset_skp_case(number, number % 4, 6.0 + number % 7, spacing, delays[k], realigns);
        end
      end
      device.skp_interval = 32;
    endtask

    // Power-up with lane 1's clock stopped, and lane 2's clock started 630 core cycles after the core reset
    task automatic test_power_up();
      logic [31:0] value;
      realtime restart_offsets[5] = '{0.00005, 0.00025, 0.00045, 0.00065, 0.00085};
      realtime start;
      watchdog_ns = 40000.0;
      set_lanes(-300, 300, 300, -300, 0.0, 1.5, 2.8, 4.0);
      device.skp_interval = 32;
      device.snoop_per_thousand = 100;
      cfg_response_wait = 64;
      power_up(4'b1001);

      // Start lane 2's clock, long after its reset was released, and wait for the lane to come up on its own
      wait_cycles(630);
      $display("power-up: lane 2 clock starts 630 core cycles (%0.1f ns) after the core reset was released",
               $realtime - core_release_time);
      rx_run[2] = 1'b1;
      start = $realtime;
      do begin
        u_ahb.read(REG_STATUS, value);
      end while (!value[3] && $realtime - start < 1000.0);
      check(value[3], $sformatf("power-up: lane 2 not up 1000 ns after its clock started (STATUS %h)", value));
      $display("power-up: lane 2 up within %0.0f ns of its first clock edge, STATUS %h", $realtime - start, value);
      while ($realtime - core_release_time < 1500.0 * core_period) begin
        wait_cycles(1);
      end
      u_ahb.read(REG_ID, value);
      check(value == 32'h48455801, $sformatf("ID %h with a lane clock stopped", value));
      u_ahb.read(REG_STATUS, value);
      check(value[0] == 0, "lanes aligned while lane 1 has no clock");
      check(value[4:1] == 4'b1101, $sformatf("STATUS lanes up %b with lane 1 stopped", value[4:1]));
      check(tx_valid == 0 && tx_replay_req == 0, "transmit active before alignment");
      $display("lane 1 stopped: STATUS %h", value);

      // Start the clock, then traffic
      rx_run[1] = 1'b1;
      wait_aligned(4000);
      enable_generator();
      wait_cycles(2500);

      // Lane 2 clock stopped during its reset, restarted at several phases
      reference.link_exact = 0;
      foreach (restart_offsets[i]) begin
        lane_clock_stop_case(2, restart_offsets[i]);
        wait_cycles(300);
      end
      drain_and_audit(20000);
    endtask

    // Core reset in mid-traffic, with answers to old requests arriving during RESPONSE_WAIT
    task automatic core_reset_case(bit stall_transmit);
      counters_t early;
      realtime wait_end;
      realtime start;
      device.output_paused = 1;
      if (stall_transmit) begin
        u_sink.low_cycles = 200;
      end
      wait_cycles(60);
      read_latency("before the core reset");
      check(device.output_queue.size() > 0, "no answers pending at the core reset");
      $display("core reset with %0d answers and %0d requests at the device", device.output_queue.size(),
               device.input_queue.size());
      #0.37;
      core_rst_n = 1'b0;
      device.core_reset();
      reference.core_reset();
      log_read_index = 0;
      cfg_max_outstanding = 48;
      u_ahb.write(REG_MAX_OUTSTANDING, cfg_max_outstanding);
      #(50.0 - 8.0 * hclk_period);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      device.enable(cfg_credit, cfg_max_outstanding);
      expected_realigns = 0;
      u_sink.low_cycles = 0;

      // Snapshot right after the reset ends
      snapshot(early);
      check(early.cycles <= longint'((early.done_time - core_release_time) / core_period) + 2,
            $sformatf("CYCLES %0d just after the core reset", early.cycles));
      check(early.reads == 0 && early.writes == 0 && early.drs_count == 0 && early.ndr_count == 0 && early.snoops == 0 &&
            early.conflicts == 0 && early.errors == 0 && early.replays == 0 && early.realigns == 0,
            "counters not cleared by the core reset");
      check(early.latency == 0, $sformatf("LATENCY %h just after the core reset, before any retire", early.latency));
      wait_aligned(4000);
      while ($realtime < core_release_time + 300.0 * core_period) begin
        wait_cycles(1);
      end
      device.output_paused = 0;

      // Old answers must all be out earlier the wait ends
      wait_end = core_release_time + cfg_response_wait * core_period;
      while (device.old_responses() > 0 && $realtime < wait_end - 200.0) begin
        wait_cycles(1);
      end
      check(device.old_responses() == 0, $sformatf("%0d old answers not sent before RESPONSE_WAIT ends",
                                                   device.old_responses()));
      start = $realtime;
      while (reference.first_issue_after_reset < 0.0 && $realtime - start < cfg_response_wait * core_period + 4000.0) begin
        wait_cycles(2);
      end
      check(reference.first_issue_after_reset >= wait_end, $sformatf(
            "first request %0.0f ns after the core reset, RESPONSE_WAIT is %0d cycles",
            reference.first_issue_after_reset - core_release_time, cfg_response_wait));
      $display("core reset: first request %0.0f cycles after it ended, %0d old answers discarded",
               (reference.first_issue_after_reset - core_release_time) / core_period, reference.discarded);
    endtask

    task automatic test_core_reset();
      watchdog_ns = 60000.0;
      set_lanes(300, -300, 300, -300, 0.0, 1.5, 4.0, 2.8);
      device.skp_interval = 32;
      device.latency_min = 20;
      device.latency_max = 60;
      device.snoop_per_thousand = 150;
      cfg_mix = 32'h60;
      cfg_response_wait = 1500;
      cfg_max_outstanding = 64;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(2000);
      core_reset_case(0);
      wait_cycles(1500);
      core_reset_case(1);
      wait_cycles(1500);
      core_and_ahb_reset_case();
      snoop_after_reset_case();
      drain_and_audit(20000);

      // Lanes that restart on one SKP ordered set right after the release
      core_reset_skp_item();
    endtask

    // Order a BISnp for the first flit whose half 1 reaches the block at the given core cycle after the release
    task automatic snoop_at_cycle(int line, int snoop_type, int cycle, output int id, output realtime key);
      realtime due = core_release_time + cycle * core_period;
      realtime start;
      while (device.half_key(device.next_start_of_build(), 1) < due) begin
        wait_cycles(1);
      end
      order_snoop(line, snoop_type, 0);
      start = $realtime;
      while (device.line_snoop[line] < 0 && $realtime - start < 200.0) begin
        wait_cycles(1);
      end
      id = device.line_snoop[line];
      key = (id >= 0) ? device.snoops[id].key : 0.0;
    endtask

    // Core reset in traffic with RESPONSE_WAIT 100, then a BISnp on an idle line at cycle 66 after the release,
    // one later in the shadow clear and one late in the wait. The device forgets its snoops at the reset, so
    // these are its first. Each must get its BIRsp once the credits are loaded, count in SNOOPS, make no
    // record and leave its line in the snoop's state. MAX_OUTSTANDING is 0 from the reset until that has been
    // checked, so that no request takes the lines first.
    task automatic snoop_after_reset_case();
      int targets[3];
      int types[3] = '{0, 1, 0};
      string names[3] = '{"first, in the clear", "later in the clear", "late in RESPONSE_WAIT"};
      string kinds[2] = '{"BISnpInv", "BISnpData"};
      int lines[$];
      int ids[3];
      realtime keys[3];
      longint answered[3];
      realtime fall;
      realtime limit;
      logic [31:0] status;
      counters_t after;
      bit missed = 0;
      int saved_rate = device.snoop_per_thousand;
      int saved_outstanding = cfg_max_outstanding;

      cfg_response_wait = 100;
      targets = '{66, 170, 256 + cfg_response_wait - 20};
      u_ahb.write(REG_RESPONSE_WAIT, cfg_response_wait);
      wait_cycles(600);
      check(device.output_queue.size() + device.input_queue.size() > 0, "BISnp after a core reset: no traffic at the reset");
      read_latency("before the core reset");

      // Core reset in traffic, held for more than 4 cycles of every clock
      #0.37;
      fall = $realtime;
      core_rst_n = 1'b0;
      device.core_reset();
      reference.core_reset();
      log_read_index = 0;
      device.snoop_per_thousand = 0;

      // Send a SKP ordered set during the reset, so that the next may follow 4 flits later
      if (device.entries_since_skp >= 3) begin
        device.entries_since_skp = device.skp_interval;
      end
      cfg_max_outstanding = 0;
      u_ahb.write(REG_MAX_OUTSTANDING, cfg_max_outstanding);
      #(fall + 30.0 - $realtime);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      device.enable(cfg_credit, cfg_max_outstanding);
      expected_realigns = 0;
      $display("BISnp after a core reset: reset held %0.1f ns, RESPONSE_WAIT %0d, %0d old answers at the device",
               core_release_time - fall, cfg_response_wait, device.old_responses());

      // Send a SKP ordered set soon, at least 4 flits after the last, so that the lanes align well ahead of cycle 66
      wait_cycles(8);
      while (device.entries_since_skp < 3) begin
        wait_cycles(1);
      end
      device.entries_since_skp = device.skp_interval;
      do begin
        u_ahb.read(REG_STATUS, status);
      end while (!status[0] && $realtime < core_release_time + 56.0 * core_period);
      check(status[0], $sformatf("BISnp after a core reset: lanes not aligned %0.0f cycles after the release",
                                 ($realtime - core_release_time) / core_period));
      $display("BISnp after a core reset: lanes aligned by cycle %0.0f", ($realtime - core_release_time) / core_period);

      // Three BISnps on idle lines, the old answers sent after the first
      for (int k = 0; k < 3; k++) begin
        int line = idle_line(lines);
        lines.push_back(line);
        answered[k] = device.birsp_on_line[line];
        snoop_at_cycle(line, types[k], targets[k], ids[k], keys[k]);
        if (ids[k] < 0) begin
          fail($sformatf("BISnp after a core reset: BISnp %s on line %0d never sent", names[k], line));
          missed = 1;
          continue;
        end
        $display("BISnp after a core reset: %s %s on line %0d BI-ID %0d, at the block at cycle %0.1f", kinds[types[k]],
                 names[k], line, ids[k], (keys[k] - core_release_time) / core_period);
        if (k == 0) begin
          device.output_paused = 0;
        end
      end

      // Check that the last one reached the block inside the wait
      while ($realtime < keys[2] + 8.0 * core_period) begin
        wait_cycles(1);
      end
      u_ahb.read(REG_STATUS, status);
      $display("BISnp after a core reset: STATUS core ready %0d at cycle %0.0f", status[5],
               ($realtime - core_release_time) / core_period);
      check(status[5] == 0, $sformatf("BISnp after a core reset: core ready at cycle %0.0f, the last BISnp came after the wait",
                                      ($realtime - core_release_time) / core_period));
      check(device.old_responses() == 0, $sformatf("BISnp after a core reset: %0d old answers not sent before the wait ends",
                                                   device.old_responses()));

      // Wait for the three BIRsps
      limit = core_release_time + (256 + cfg_response_wait + 200) * core_period;
      while ((ids[0] >= 0 && device.snoops[ids[0]].used || ids[1] >= 0 && device.snoops[ids[1]].used ||
              ids[2] >= 0 && device.snoops[ids[2]].used) && $realtime < limit) begin
        wait_cycles(1);
      end
      for (int k = 0; k < 3; k++) begin
        if (ids[k] >= 0 && (device.snoops[ids[k]].used || device.birsp_on_line[lines[k]] != answered[k] + 1)) begin
          fail($sformatf("BISnp after a core reset: %s on line %0d BI-ID %0d got no BIRsp by cycle %0d",
                         names[k], lines[k], ids[k], 256 + cfg_response_wait + 200));
          missed = 1;
        end else if (ids[k] >= 0) begin
          $display("BISnp after a core reset: BIRsp BI-ID %0d at the device at cycle %0.1f", ids[k],
                   (device.last_birsp_time[lines[k]] - core_release_time) / core_period);
        end
      end
      wait_cycles(20);
      snapshot(after);
      $display("BISnp after a core reset: SNOOPS %0d, ERRORS %0d, %0d records, core ready %0d at cycle %0d",
               after.snoops, after.errors, after.log_status[4:0], after.status[5], after.cycles);
      check(after.snoops == 3, $sformatf("BISnp after a core reset: SNOOPS %0d, 3 expected", after.snoops));
      check(after.errors == 0 && after.log_status == 0, $sformatf(
            "BISnp after a core reset: ERRORS %0d and LOG_STATUS %h, no record expected", after.errors, after.log_status));

      // The device's line and the shadow both in the snoop's state
      check(reference.snoops == 3, $sformatf("BISnp after a core reset: the reference committed %0d BISnps, 3 expected",
                                             reference.snoops));
      for (int k = 0; k < 3; k++) begin
        int expected = types[k] ? META_S : META_I;
        check(device.memory_meta[lines[k]] == expected && reference.shadow_meta[lines[k]] == expected &&
              !reference.shadow_valid[lines[k]],
              $sformatf("BISnp after a core reset: line %0d meta-state %0d at the device, %0d in the shadow (valid %0d), %0d expected",
                        lines[k], device.memory_meta[lines[k]], reference.shadow_meta[lines[k]],
                        reference.shadow_valid[lines[k]], expected));
      end

      // Traffic again, after a fresh reset if a BISnp was lost
      cfg_max_outstanding = saved_outstanding;
      device.snoop_per_thousand = saved_rate;
      if (missed) begin
        $display("BISnp after a core reset: a core reset to clear the lost BISnps");
        quiet_core_reset();
      end
      u_ahb.write(REG_MAX_OUTSTANDING, cfg_max_outstanding);
      device.max_outstanding = cfg_max_outstanding;
      wait_cycles(1500);
    endtask

    // First lane's next SKP ordered set after a given time, from the device's stream plan
    function automatic realtime skp_due(realtime after);
      realtime earliest = device.skew[0];
      realtime spacing = (8.0 * device.skp_interval + 1.0) * device.stream_period;
      int flits = device.skp_interval - 1 - device.entries_since_skp;
      realtime due;
      for (int n = 1; n < 4; n++) begin
        if (device.skew[n] < earliest) begin
          earliest = device.skew[n];
        end
      end
      if (flits < 0) begin
        flits = 0;
      end
      due = device.next_start + 8.0 * flits * device.stream_period + earliest;
      while (due <= after) begin
        due += spacing;
      end
      return due;
    endfunction

    // Wait for a SKP ordered set at every lane's pins, and give the first and last arrival
    task automatic wait_skp_at_pins(realtime after, int limit_cycles, output realtime first, output realtime last);
      bit seen = 0;
      while (!seen && $realtime < after + limit_cycles * core_period) begin
        wait_cycles(1);
        seen = skp_pin_time[0] > after && skp_pin_time[1] > after && skp_pin_time[2] > after && skp_pin_time[3] > after;
      end
      first = skp_pin_time[0];
      last = skp_pin_time[0];
      for (int n = 1; n < 4; n++) begin
        if (skp_pin_time[n] < first) begin
          first = skp_pin_time[n];
        end
        if (skp_pin_time[n] > last) begin
          last = skp_pin_time[n];
        end
      end
      if (!seen) begin
        first = -1.0;
        last = -1.0;
      end
    endtask

    // Core reset with traffic stopped, released delay cycles before the next SKP ordered set reaches the first lane's
    // pins. The flush has reached every lane by then, so all four restart on that set at one flit. REALIGNS must
    // stay 0 and no replay may be requested. The device sends idle flits until cycle 548, then a BISnp that must be
    // answered.
    task automatic core_reset_skp_case(int number, int hold, realtime delay, int response_wait);
      string name = $sformatf("alignment after a core reset: release %0d", number);
      realtime due;
      realtime fall;
      realtime rise;
      realtime first;
      realtime last;
      realtime limit;
      longint requests;
      longint answered;
      int line;
      int id;
      int done_cycle;
      longint realigns;
      longint replays;
      longint snoops;

      cfg_response_wait = response_wait;
      u_ahb.write(REG_RESPONSE_WAIT, cfg_response_wait);
      check(device.idle() && device.tags_in_flight == 0 && device.old_responses() == 0,
            $sformatf("%s: the device is not at rest", name));

      // Reset the core and the link partner, and release it ahead of the set
      due = skp_due($realtime + (hold + delay + 4.0) * core_period);
      rise = due - delay * core_period;
      fall = rise - hold * core_period;
      #(fall - $realtime);
      core_rst_n = 1'b0;
      device.core_reset();
      reference.core_reset();
      log_read_index = 0;
      requests = device.replay_requests;
      #(rise - $realtime);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      device.enable(cfg_credit, cfg_max_outstanding);
      expected_realigns = 0;

      // Check where the set reached the pins
      wait_skp_at_pins(rise, 40, first, last);
      check(first >= rise + (delay - 0.1) * core_period && first <= rise + (delay + 1.1) * core_period, $sformatf(
            "%s: SKP ordered set at the first lane's pins %0.1f cycles after the release, %0.1f planned", name,
            (first - rise) / core_period, delay));

      // Idle flits until cycle 548, then a flit with a BISnp
      line = free_line();
      answered = device.birsp_on_line[line];
      while (device.next_start_of_build() < rise + 548.0 * core_period) begin
        wait_cycles(1);
      end
      order_snoop(line, number % 2, 0);
      while (device.line_snoop[line] < 0 && device.birsp_on_line[line] == answered &&
             $realtime < rise + 600.0 * core_period) begin
        wait_cycles(1);
      end
      id = device.line_snoop[line];
      done_cycle = ((response_wait + 261 > 548) ? response_wait + 261 : 548) + 200;
      limit = rise + done_cycle * core_period;
      while (device.birsp_on_line[line] == answered && $realtime < limit) begin
        wait_cycles(1);
      end
      check(device.birsp_on_line[line] == answered + 1, $sformatf(
            "%s: BISnp on line %0d BI-ID %0d got no BIRsp by cycle %0d", name, line, id, done_cycle));

      // Check one flush and no replay
      read_link_counters(realigns, replays, snoops);
      check(realigns == 0, $sformatf("%s: REALIGNS %0d, 0 expected", name, realigns));
      check(device.replay_requests == requests && replays == 0, $sformatf(
            "%s: %0d replay requests at the device and REPLAYS %0d, none expected", name,
            device.replay_requests - requests, replays));
      check(snoops == 1, $sformatf("%s: SNOOPS %0d, 1 expected", name, snoops));
      $display("%s: held %0d cycles, SKP at the pins %0.1f to %0.1f cycles after it, RESPONSE_WAIT %0d, BIRsp at cycle %0.0f, REALIGNS %0d, %0d replay requests",
               name, hold, (first - rise) / core_period, (last - rise) / core_period, response_wait,
               (device.last_birsp_time[line] - rise) / core_period, realigns, device.replay_requests - requests);
    endtask

    // Core resets with CTRL.ENABLE 1 and MAX_OUTSTANDING 0, released 10 to 14 cycles ahead of a set at the first lane.
    // The last release leaves at least 13 cycles, by which every lane looks for a set by the interface's figures (8
    // cycles to the flush, then 5). An earlier set can reach some lanes before the flush and others after it, and
    // lanes that restart on different sets are flushed again.
    task automatic core_reset_skp_item();
      int holds[4] = '{8, 60, 27, 44};
      realtime delays[4] = '{10.0, 10.3, 10.6, 13.0};
      int waits[4] = '{0, 700, 120, 280};
      cfg_max_outstanding = 0;
      u_ahb.write(REG_MAX_OUTSTANDING, cfg_max_outstanding);
      u_ahb.write(REG_CTRL, 1);
      device.snoop_per_thousand = 0;
      device.output_paused = 1;
      foreach (holds[i]) begin
        core_reset_skp_case(i + 1, holds[i], delays[i], waits[i]);
      end
      device.output_paused = 0;
    endtask

    // Core and AHB reset together, the core released first. The configuration that the AHB block held
    // before its reset is not a fresh copy, so nothing may be issued until the registers are written again.
    task automatic core_and_ahb_reset_case();
      longint requests;
      logic [31:0] value;
      cfg_response_wait = 64;
      u_ahb.write(REG_RESPONSE_WAIT, cfg_response_wait);
      repeat (40) @(negedge hclk);
      read_latency("before the core reset");
      @(negedge hclk);
      #0.37;
      core_rst_n = 1'b0;
      u_ahb.reset_assert();
      device.core_reset();
      reference.core_reset();
      log_read_index = 0;
      #50.0;
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      expected_realigns = 0;
      device.output_paused = 0;
      requests = device.received_reads + device.received_writes + device.received_conflicts;
      wait_cycles(300 + cfg_response_wait + 600);
      check(device.received_reads + device.received_writes + device.received_conflicts == requests,
            "requests issued after a core reset while hresetn still holds the registers");
      u_ahb.reset_release();
      u_ahb.read(REG_CTRL, value);
      check(value == 0, $sformatf("CTRL %h after hresetn", value));
      repeat (40) @(negedge hclk);
      wait_cycles(300);
      check(device.received_reads + device.received_writes + device.received_conflicts == requests,
            "requests issued after hresetn, before CTRL.ENABLE was written");
      $display("core reset released %0d core cycles before hresetn: no request until the registers are written",
               300 + cfg_response_wait + 600);

      // Traffic again
      program_config();
      device.enable(cfg_credit, cfg_max_outstanding);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(1500 + cfg_response_wait);
    endtask

    // Register map as seen at the AHB port
    task automatic check_register(logic [11:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      u_ahb.read(address, value);
      check(value == expected, $sformatf("%s: %h reads %h, expected %h", name, address, value, expected));
    endtask

    task automatic check_error(bit write, logic [11:0] address, logic [2:0] size);
      logic [31:0] value;
      bit error;
      u_ahb.transfer(write, address, 32'hFFFF_FFFF, size, value, error);
      check(error, $sformatf("%s of %h with hsize %0d got OKAY", write ? "write" : "read", address, size));
    endtask

    task automatic check_reset_values();
      logic [11:0] addresses[10] = '{REG_ID, REG_CTRL, REG_MIX, REG_WINDOW_BASE, REG_CREDIT_INIT, REG_REPLAY_TIMEOUT,
                                     REG_MAX_OUTSTANDING, REG_ISSUE_COUNT, REG_RESPONSE_WAIT, REG_SNAPSHOT};
      logic [31:0] expected[10] = '{32'h48455801, 0, 32'h80, 0, 32'h204040, 512, 256, 0, 1024, 0};
      for (int i = 0; i < 10; i++) begin
        check_register(addresses[i], expected[i], "register after reset");
      end
    endtask

    task automatic test_ahb();
      logic [31:0] value;
      logic [11:0] rw_address[9] = '{REG_CTRL, REG_SEED, REG_MIX, REG_WINDOW_BASE, REG_CREDIT_INIT, REG_REPLAY_TIMEOUT,
                                     REG_MAX_OUTSTANDING, REG_ISSUE_COUNT, REG_RESPONSE_WAIT};
      logic [31:0] rw_mask[9] = '{32'h1, 32'hFFFF_FFFF, 32'hFF, 32'h7F_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'h1FF, 32'hFFFF_FFFF,
                                  32'hFFFF};
      logic [11:0] ro_address[5] = '{REG_ID, REG_CYCLES, REG_ERRORS, REG_STATUS, REG_LOG_STATUS};
      logic [11:0] unmapped[5] = '{12'h028, 12'h03C, 12'h090, 12'h100, 12'hFFC};
      longint requests;
      watchdog_ns = 60000.0;
      set_lanes(300, 300, -300, -300, 0.0, 4.0, 1.5, 1.2);
      device.skp_interval = 32;
      device.snoop_per_thousand = 150;
      cfg_response_wait = 64;
      core_rst_n = 1'b0;
      for (int n = 0; n < 4; n++) begin
        set_lane_reset(n, 1'b0);
      end
      reference.core_reset();
      clocks_on = 1;
      #40.3;

      // A write during hresetn is ignored; one in the first cycle after it is taken
      u_ahb.blind_write(REG_SEED, 32'h5555_5555);
      u_ahb.reset_release_with_write(REG_MIX, 32'h0000_0033);
      u_ahb.read(REG_MIX, value);
      check(value == 32'h33, $sformatf("write in the first cycle after hresetn lost: MIX %h", value));
      check_register(REG_SEED, 1, "SEED after a write during hresetn");
      u_ahb.write(REG_MIX, 32'h80);
      check_reset_values();
      check_register(REG_LOG_STATUS, 0, "LOG_STATUS");
      check_register(REG_LOG_LOW, 0, "LOG_LOW");
      check_register(REG_LOG_HIGH, 0, "LOG_HIGH");
      check_register(REG_CYCLES, 0, "CYCLES");
      check_register(REG_ERRORS, 0, "ERRORS");

      // Reserved bits read 0, read-only registers ignore writes
      for (int i = 0; i < 9; i++) begin
        u_ahb.write(rw_address[i], 32'hFFFF_FFFF);
        check_register(rw_address[i], rw_mask[i], "register written with all ones");
        u_ahb.write(rw_address[i], 32'h0);
        check_register(rw_address[i], 0, "register written with 0");
      end
      for (int i = 0; i < 5; i++) begin
        u_ahb.read(ro_address[i], value);
        u_ahb.write(ro_address[i], ~value);
        check_register(ro_address[i], value, "read-only register after a write");
      end

      // Wrong sizes and unmapped addresses get ERROR and change nothing
      u_ahb.write(REG_SEED, 32'h0BAD_F00D);
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          check_error(1, REG_SEED, size);
          check_error(0, REG_SEED, size);
        end
      end
      check_register(REG_SEED, 32'h0BAD_F00D, "SEED after writes of the wrong size");
      for (int i = 0; i < 5; i++) begin
        check_error(1, unmapped[i], 2);
        check_error(0, unmapped[i], 2);
      end

      // Other slave, stretched hready, back-to-back transfers
      u_ahb.foreign_write(REG_SEED, 32'h1111_1111);
      check_register(REG_SEED, 32'h0BAD_F00D, "SEED after a transfer to another slave");
      u_ahb.stretched_write(REG_SEED, 32'h2222_2222);
      check_register(REG_SEED, 32'h2222_2222, "SEED after a stretched write");
      u_ahb.pipelined(REG_ISSUE_COUNT, 32'h77, REG_SEED, value);
      check(value == 32'h2222_2222, $sformatf("pipelined read of SEED %h", value));
      u_ahb.pipelined(REG_SEED, 32'h3333_3333, REG_SEED, value);
      check(value == 32'h3333_3333, $sformatf("read just after a write to the same register %h", value));

      // Traffic, then hresetn in its middle
      program_config();
      #3.1;
      for (int n = 0; n < 4; n++) begin
        #1.7;
        set_lane_reset(n, 1'b1);
      end
      #10.9;
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      expected_realigns = 0;
      wait_aligned(4000);
      enable_generator();
      wait_cycles(800);
      device.corrupt_meta_count = 2;
      wait_cycles(1500);
      u_ahb.reset_assert();
      repeat (6) @(negedge hclk);
      u_ahb.reset_release_with_write(REG_REPLAY_TIMEOUT, 32'h0000_0345);
      u_ahb.read(REG_REPLAY_TIMEOUT, value);
      check(value == 32'h345, $sformatf("write in the first cycle after hresetn in traffic lost: %h", value));
      u_ahb.write(REG_REPLAY_TIMEOUT, 512);
      check_reset_values();
      check_register(REG_LOG_STATUS, 0, "LOG_STATUS after hresetn");

      // The reset values reach the core, so the generator stops
      repeat (40) @(negedge hclk);
      requests = device.received_reads + device.received_writes;
      wait_cycles(600);
      check(device.received_reads + device.received_writes == requests, "requests issued after hresetn");
      log_read_index = reference.expected_records.size();

      // Again with the configuration restored
      drain(20000);
      wait_cycles(200);
      program_config();
      enable_generator();
      device.corrupt_meta_count = 2;
      wait_cycles(2000);
      drain_and_audit(20000);
    endtask

    task automatic wait_until_tags(int count, int limit_ns);
      realtime start = $realtime;
      while (device.tags_in_flight < count && $realtime - start < limit_ns) begin
        wait_cycles(2);
      end
      check(device.tags_in_flight >= count, $sformatf("only %0d tags in flight, %0d expected", device.tags_in_flight,
                                                      count));
    endtask

    task automatic test_tracker();
      logic [31:0] status;
      realtime start;
      watchdog_ns = 60000.0;
      set_lanes(300, -300, 300, -300, 0.0, 2.2, 4.0, 1.5);
      device.skp_interval = 32;
      device.return_at_receipt = 1;
      cfg_credit = 32'h40FFFF;
      cfg_mix = 32'hFF;
      cfg_issue_count = 256;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);

      // Burst of write completions on tracker macro 0, after a pause
      device.output_paused = 1;
      enable_generator();
      wait_until_tags(256, 4000);
      wait_cycles(300);
      check(device.requests_since_enable == 256, $sformatf("%0d requests with ISSUE_COUNT 256",
                                                           device.requests_since_enable));
      u_ahb.read(REG_STATUS, status);
      check(status[16:8] == 256, $sformatf("STATUS shows %0d tags in flight with the tracker full", status[16:8]));
      device.macro0_cmp_only = 1;
      device.output_paused = 0;
      start = $realtime;
      while (device.served_tag(KIND_CMP, -1, 0) >= 0 && $realtime - start < 2000.0) begin
        wait_cycles(1);
      end
      $display("burst of write completions on macro 0 sent in %0.0f ns", $realtime - start);
      device.macro0_cmp_only = 0;
      drain(20000);

      // Full tracker with reads and writes held at the device
      cfg_mix = 32'h80;
      cfg_issue_count = 0;
      u_ahb.write(REG_MIX, cfg_mix);
      u_ahb.write(REG_ISSUE_COUNT, cfg_issue_count);
      wait_cycles(200);
      device.serve_paused = 1;
      enable_generator();
      wait_until_tags(256, 4000);
      wait_cycles(300);
      check(device.tags_in_flight == 256, $sformatf("%0d tags in flight with the tracker full", device.tags_in_flight));
      device.serve_paused = 0;
      wait_cycles(800);
      drain(20000);

      // Two DRS of one cycle on one macro and one bank, a line across the half boundary in every flit
      device.return_at_receipt = 0;
      device.drs_pairing = 1;
      device.snoop_per_thousand = 200;
      cfg_mix = 32'h20;
      u_ahb.write(REG_MIX, cfg_mix);
      wait_cycles(200);
      enable_generator();
      wait_cycles(1500);

      // First DRS of the flit in slot 2, so that its data beats come with its lookup
      device.drs_first_slot = 2;
      wait_cycles(1000);
      device.drs_first_slot = 0;
      device.drs_pairing = 0;
      drain(20000);

      // A WRITE_SHARE of 2 gives about 8 writes in 1024 requests, and the bound leaves a wide margin
      cfg_mix = 2;
      cfg_issue_count = 1024;
      u_ahb.write(REG_MIX, cfg_mix);
      u_ahb.write(REG_ISSUE_COUNT, cfg_issue_count);
      wait_cycles(100);
      begin
        longint writes_before = device.received_writes;
        longint writes;
        enable_generator();
        start = $realtime;
        while (device.requests_since_enable < cfg_issue_count && $realtime - start < 8000.0) begin
          wait_cycles(10);
        end
        writes = device.received_writes - writes_before;
        check(device.requests_since_enable == cfg_issue_count, $sformatf("%0d requests with ISSUE_COUNT %0d",
                                                                         device.requests_since_enable, cfg_issue_count));
        check(writes >= 1 && writes <= 24, $sformatf("%0d writes in %0d requests with WRITE_SHARE 2", writes,
                                                     device.requests_since_enable));
        $display("WRITE_SHARE 2: %0d writes in %0d requests", writes, device.requests_since_enable);
      end
      drain(20000);

      // The worst legal receive latency
      worst_latency_case();
      cfg_mix = 32'h20;
      cfg_issue_count = 0;
      u_ahb.write(REG_MIX, cfg_mix);
      u_ahb.write(REG_ISSUE_COUNT, cfg_issue_count);

      // A small MAX_OUTSTANDING is reached and never passed
      cfg_max_outstanding = 5;
      u_ahb.write(REG_MAX_OUTSTANDING, cfg_max_outstanding);
      wait_cycles(200);
      device.max_tags_in_flight = 0;
      enable_generator();
      wait_cycles(1000);
      check(device.max_tags_in_flight == 5, $sformatf("largest tags in flight %0d with MAX_OUTSTANDING 5",
                                                      device.max_tags_in_flight));
      drain_and_audit(20000);
    endtask

    // Line of a request that the device holds
    function automatic int held_line(int tag);
      foreach (device.input_queue[i]) begin
        if (device.input_queue[i].tag == tag && device.input_queue[i].op != OP_BICONFLICT) begin
          return device.input_queue[i].line;
        end
      end
      return -1;
    endfunction

    function automatic int conflict_tag(int line);
      foreach (device.input_queue[i]) begin
        if (device.input_queue[i].op == OP_BICONFLICT && device.input_queue[i].line == line) begin
          return device.input_queue[i].tag;
        end
      end
      return -1;
    endfunction

    function automatic void plan_slot(ref planned_flit_t plan, input int slot, input int kind, input int tag,
                                      input int line = 0, input int snoop_type = 0);
      plan.kind[slot] = kind;
      plan.tag[slot] = tag;
      plan.line[slot] = line;
      plan.snoop_type[slot] = snoop_type;
    endfunction

    // Worst legal receive latency, the sequence of the directed receive latency test. The device holds a burst
    // of requests, whose tags alternate between the tracker macros, and the bench picks from it five reads and
    // seven writes on macro 0 and a read on macro 1. A BISnp on the line of one macro 0 read is answered by its
    // BIConflictAck ahead of the read, whose completion is then a resolved DRS, and a BISnp on the macro 1
    // read's line is held. Two flits then go back to back: three DRS and five Cmp on macro 0; then two Cmp, a
    // DRS and the resolved DRS in half 0, and three BISnps on idle lines ahead of the held line's
    // BIConflictAck in half 1, which leaves four BISnps unanswered. Every message of both flits commits in a
    // cycle of its own, and the LATENCY figure of the half with the BIConflictAck is held to the
    // specification's 8 cycles.
    task automatic worst_latency_case();
      int reads[$];
      int writes[$];
      int hold_tag = -1;
      int resolved_tag;
      int resolved_line;
      int hold_line;
      int resolved_conflict;
      int hold_conflict;
      int snoop_lines[$];
      planned_flit_t leading;
      planned_flit_t worst;
      counters_t counters_before;
      counters_t counters_after;
      int last;
      int largest;
      realtime gap;
      realtime start;

      // Hold a burst of requests at the device
      cfg_mix = 32'h80;
      cfg_issue_count = 48;
      u_ahb.write(REG_MIX, cfg_mix);
      u_ahb.write(REG_ISSUE_COUNT, cfg_issue_count);
      wait_cycles(100);
      device.serve_paused = 1;
      device.snoop_per_thousand = 0;
      enable_generator();
      start = $realtime;
      while (device.requests_since_enable < cfg_issue_count && $realtime - start < 4000.0) begin
        wait_cycles(1);
      end
      wait_cycles(20);
      foreach (device.input_queue[i]) begin
        if (device.input_queue[i].tag < 128 && device.input_queue[i].op == OP_MEMRD) begin
          reads.push_back(device.input_queue[i].tag);
        end else if (device.input_queue[i].tag < 128 && device.input_queue[i].op == OP_MEMWR) begin
          writes.push_back(device.input_queue[i].tag);
        end else if (device.input_queue[i].op == OP_MEMRD && hold_tag < 0) begin
          hold_tag = device.input_queue[i].tag;
        end
      end
      if (reads.size() < 5 || writes.size() < 7 || hold_tag < 0) begin
        fail($sformatf("worst case: %0d reads and %0d writes on macro 0 and %0d reads on macro 1 held, 5, 7 and 1 needed",
                       reads.size(), writes.size(), (hold_tag < 0) ? 0 : 1));
        drain(20000);
        return;
      end
      resolved_tag = reads[4];
      resolved_line = held_line(resolved_tag);
      hold_line = held_line(hold_tag);
      $display("worst case: %0d requests held, %0d reads and %0d writes on macro 0; read tag %0d of line %0d to resolve, tag %0d of line %0d to hold",
               device.input_queue.size(), reads.size(), writes.size(), resolved_tag, resolved_line, hold_tag, hold_line);

      // Snoop both lines, and wait for the two BIConflicts
      order_snoop(resolved_line, 1, 0);
      order_snoop(hold_line, 0, 0);
      start = $realtime;
      do begin
        wait_cycles(1);
        resolved_conflict = conflict_tag(resolved_line);
        hold_conflict = conflict_tag(hold_line);
      end while ((resolved_conflict < 0 || hold_conflict < 0) && $realtime - start < 3000.0);
      if (resolved_conflict < 0 || hold_conflict < 0) begin
        fail($sformatf("worst case: BIConflict tags %0d and %0d for lines %0d and %0d", resolved_conflict, hold_conflict,
                       resolved_line, hold_line));
        drain(20000);
        return;
      end

      // Answer the first BIConflict; its read stays held until the BIRsp, so its completion is resolved
      check(device.serve_now(resolved_conflict), "worst case: BIConflict of the line to resolve not served");
      start = $realtime;
      while (device.line_snoop[resolved_line] >= 0 && $realtime - start < 3000.0) begin
        wait_cycles(1);
      end
      check(device.line_snoop[resolved_line] < 0, $sformatf("worst case: no BIRsp for line %0d", resolved_line));

      // Serve the twelve requests and the held line's BIConflict, and keep their answers for the two flits
      device.output_paused = 1;
      for (int k = 0; k < 5; k++) begin
        check(device.serve_now(reads[k]), $sformatf("worst case: read tag %0d not served", reads[k]));
      end
      for (int k = 0; k < 7; k++) begin
        check(device.serve_now(writes[k]), $sformatf("worst case: write tag %0d not served", writes[k]));
      end
      check(device.serve_now(hold_conflict), "worst case: BIConflict of the held line not served");
      for (int k = 0; k < 3; k++) begin
        int line = idle_line(snoop_lines);
        check(line >= 0 && line != resolved_line && line != hold_line, "worst case: no idle line to snoop");
        snoop_lines.push_back(line);
      end
      for (int s = 0; s < 8; s++) begin
        plan_slot(leading, s, KIND_EMPTY, 0);
        plan_slot(worst, s, KIND_EMPTY, 0);
      end
      for (int s = 0; s < 3; s++) begin
        plan_slot(leading, s, KIND_DRS, reads[s]);
      end
      for (int s = 3; s < 8; s++) begin
        plan_slot(leading, s, KIND_CMP, writes[s - 3]);
      end
      plan_slot(worst, 0, KIND_CMP, writes[5]);
      plan_slot(worst, 1, KIND_CMP, writes[6]);
      plan_slot(worst, 2, KIND_DRS, reads[3]);
      plan_slot(worst, 3, KIND_DRS, resolved_tag);
      for (int s = 4; s < 7; s++) begin
        plan_slot(worst, s, KIND_BISNP, 0, snoop_lines[s - 4], 0);
      end
      plan_slot(worst, 7, KIND_ACK, hold_conflict);
      snapshot(counters_before);

      // Send both flits, then wait for the four BIRsps
      device.planned_starts.delete();
      device.planned_flits.push_back(leading);
      device.planned_flits.push_back(worst);
      start = $realtime;
      while ((device.planned_flits.size() > 0 || device.outstanding_snoops > 0) && $realtime - start < 4000.0) begin
        wait_cycles(1);
      end
      check(device.outstanding_snoops == 0, $sformatf("worst case: %0d BISnps unanswered", device.outstanding_snoops));
      wait_cycles(100);

      // No half after the two flits retires a tag, so the last figure is that of the BIConflictAck's half
      snapshot(counters_after);
      last = counters_after.latency[15:8];
      largest = counters_after.latency[7:0];
      gap = (device.planned_starts.size() == 2) ? device.planned_starts[1] - device.planned_starts[0] : 0.0;
      $display("worst case: first flit DRS %0d %0d %0d, Cmp %0d %0d %0d %0d %0d", reads[0], reads[1], reads[2], writes[0],
               writes[1], writes[2], writes[3], writes[4]);
      $display("worst case: second flit Cmp %0d %0d, DRS %0d, resolved DRS %0d, BISnp on lines %0d %0d %0d, BIConflictAck %0d",
               writes[5], writes[6], reads[3], resolved_tag, snoop_lines[0], snoop_lines[1], snoop_lines[2], hold_conflict);
      $display("worst case: flits %0.3f ns apart; LATENCY last %0d largest %0d, before them %0d and %0d", gap, last, largest,
               counters_before.latency[15:8], counters_before.latency[7:0]);
      check(device.planned_starts.size() == 2 && gap < 8.0 * device.stream_period + 0.001,
            $sformatf("worst case: the two flits were not sent back to back (%0.2f ns apart)", gap));
      check(counters_after.drs_count - counters_before.drs_count == 5 &&
            counters_after.ndr_count - counters_before.ndr_count == 8 &&
            counters_after.snoops - counters_before.snoops == 3,
            $sformatf("worst case: %0d DRS, %0d NDR and %0d BISnp committed, expected 5, 8 and 3",
                      counters_after.drs_count - counters_before.drs_count,
                      counters_after.ndr_count - counters_before.ndr_count,
                      counters_after.snoops - counters_before.snoops));
      check(counters_after.errors == counters_before.errors, $sformatf("worst case: %0d error records for traffic without faults",
                                                                       counters_after.errors - counters_before.errors));
      check(last > 0, "worst case: no LATENCY figure for the half with the BIConflictAck");
      check(largest >= last, $sformatf("worst case: largest figure %0d below the last %0d", largest, last));
      $display("worst case: receive latency %0d cycles in the half with the BIConflictAck", last);
      if (last > 8) begin
        fail($sformatf("worst case: receive latency %0d cycles in the half with the BIConflictAck, the specification's bound is 8",
                       last));
        latency_failed = largest;
      end
      drain(20000);
    endtask

    // Request in the device's queue, with the line not snooped
    function automatic int pending_request(int op, bit served, realtime after, bit written = 0);
      if (!served) begin
        foreach (device.input_queue[i]) begin
          if (device.input_queue[i].op == op && device.input_queue[i].ready > after &&
              device.line_snoop[device.input_queue[i].line] < 0 &&
              (!written || reference.shadow_valid[device.input_queue[i].line])) begin
            return device.input_queue[i].line;
          end
        end
      end else begin
        foreach (device.output_queue[i]) begin
          if (device.output_queue[i].kind == ((op == OP_MEMRD) ? KIND_DRS : KIND_CMP) && !device.output_queue[i].old &&
              device.line_snoop[device.output_queue[i].line] < 0 &&
              (!written || reference.shadow_valid[device.output_queue[i].line])) begin
            return device.output_queue[i].line;
          end
        end
      end
      return -1;
    endfunction

    function automatic void order_snoop(int line, int snoop_type, bit force_rules);
      snoop_order_t order;
      order.line = line;
      order.snoop_type = snoop_type;
      order.force_rules = force_rules;
      device.snoop_orders.push_back(order);
    endfunction

    // BISnp on a line with a request in flight; the device answers in either order
    task automatic snoop_case(int op, bit completion_first, int snoop_type, bit written = 0);
      int line = -1;
      int id;
      bit conflict = 0;
      realtime start = $realtime;
      if (completion_first) begin
        device.output_paused = 1;
      end
      while (line < 0 && $realtime - start < 4000.0) begin
        wait_cycles(1);
        line = pending_request(op, completion_first, $realtime + 60.0, written);
      end
      if (line < 0) begin
        fail($sformatf("snoop case opcode %0d: no request found", op));
        device.output_paused = 0;
        return;
      end
      order_snoop(line, snoop_type, 0);
      while (device.line_snoop[line] < 0 && $realtime - start < 5000.0) begin
        wait_cycles(1);
      end
      id = device.line_snoop[line];
      wait_cycles(3);
      device.output_paused = 0;
      while (id >= 0 && device.snoops[id].used && $realtime - start < 8000.0) begin
        conflict |= device.snoops[id].conflict;
        wait_cycles(1);
      end
      check(conflict, $sformatf("BISnp on line %0d with opcode %0d in flight got no BIConflict", line, op));
      check(id >= 0 && !device.snoops[id].used, $sformatf("BISnp on line %0d not answered", line));
      $display("BISnp %s on %s line %0d with %s in flight, %s first: answered after %0.0f ns",
               snoop_type ? "BISnpData" : "BISnpInv", written ? "written" : "any", line,
               (op == OP_MEMRD) ? "MemRd" : "MemWr", completion_first ? "completion" : "BIConflictAck",
               $realtime - start);
    endtask

    task automatic test_snoop();
      int lines[$];
      int line;
      realtime start;
      watchdog_ns = 80000.0;
      set_lanes(-300, 300, 300, -300, 0.0, 1.2, 2.2, 4.0);
      device.skp_interval = 32;
      device.latency_min = 150;
      device.latency_max = 250;
      device.conflict_latency = 20;
      cfg_mix = 32'h80;
      cfg_max_outstanding = 24;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(400);

      // Both orders, with a read and with a write in flight
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        snoop_case(OP_MEMRD, 0, repeat_index);
        snoop_case(OP_MEMRD, 1, repeat_index);
        snoop_case(OP_MEMWR, 0, repeat_index);
        snoop_case(OP_MEMWR, 1, repeat_index);
      end

      // A read of a written line, so that its completion is checked against the snoop's result
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        snoop_case(OP_MEMRD, 0, repeat_index % 2, 1);
        snoop_case(OP_MEMRD, 1, repeat_index % 2, 1);
      end

      // BISnp on a line whose snoop is held
      device.conflict_latency = 400;
      start = $realtime;
      line = -1;
      while (line < 0 && $realtime - start < 4000.0) begin
        wait_cycles(1);
        line = pending_request(OP_MEMRD, 0, $realtime + 60.0);
      end
      if (line >= 0) begin
        order_snoop(line, 0, 0);
        while (!(device.line_snoop[line] >= 0 && device.snoops[device.line_snoop[line]].conflict) &&
               $realtime - start < 6000.0) begin
          wait_cycles(1);
        end
        overflow_flit(line, line);
        wait_cycles(100);
      end else begin
        fail("no request for the held-snoop overflow case");
      end
      device.conflict_latency = 20;
      wait_cycles(1500);

      // Snoop table full: a fifth BISnp
      device.conflict_latency = 600;
      start = $realtime;
      while (lines.size() < 5 && $realtime - start < 6000.0) begin
        wait_cycles(2);
        line = -1;
        foreach (device.input_queue[i]) begin
          if (device.input_queue[i].ready > $realtime + 60.0 && device.line_snoop[device.input_queue[i].line] < 0 &&
              device.input_queue[i].op != OP_BICONFLICT) begin
            bit seen = 0;
            foreach (lines[k]) begin
              if (lines[k] == device.input_queue[i].line) begin
                seen = 1;
              end
            end
            if (!seen) begin
              line = device.input_queue[i].line;
              break;
            end
          end
        end
        if (line < 0) begin
          continue;
        end
        if (lines.size() < 4) begin
          order_snoop(line, lines.size() % 2, 0);
          lines.push_back(line);
        end else begin
          int held = 0;
          foreach (lines[k]) begin
            if (device.line_snoop[lines[k]] >= 0 && device.snoops[device.line_snoop[lines[k]]].conflict) begin
              held++;
            end
          end
          if (held == 4) begin
            overflow_flit(line, (line + 256) % 512);
            lines.push_back(line);
          end
        end
      end
      check(lines.size() == 5, "snoop table never full");
      device.conflict_latency = 20;
      wait_cycles(1500);

      // Many snoops in random traffic
      device.latency_min = 20;
      device.latency_max = 60;
      device.snoop_per_thousand = 1000;
      wait_cycles(3000);
      drain_and_audit(30000);
    endtask

    // Wait until the device has seen a number of requests
    task automatic wait_requests(int count, int limit_ns);
      realtime start = $realtime;
      while (device.request_times.size() < count && $realtime - start < limit_ns) begin
        wait_cycles(1);
      end
    endtask

    // Stop issue and wait only until everything is answered
    task automatic quick_drain(int limit_ns);
      realtime start = $realtime;
      int quiet = 0;
      u_ahb.write(REG_CTRL, 0);
      while (quiet < 20 && $realtime - start < limit_ns) begin
        wait_cycles(1);
        if (device.idle() && device.tags_in_flight == 0) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
      check(quiet >= 20, "issue probe: requests and snoops not answered");
    endtask

    // BISnp aimed at the cycle in which their line is issued. A burst of reads from one seed repeats its
    // lines and spacing after every rise of ENABLE, so the delay from a flit's start to the BISnp's intake
    // and commit need not be known: it is swept one cycle a trial.
    task automatic test_snoop_issue();
      int burst = 64;
      int lines[$];
      int offsets[$];
      int same;
      int aimed = 0;
      int trials = 0;
      int repeated = 0;
      watchdog_ns = 40000.0;
      set_lanes(300, -300, -300, 300, 4.0, 1.5, 2.8, 0.0);
      device.skp_interval = 32;
      device.latency_min = 80;
      device.latency_max = 100;
      device.conflict_latency = 20;
      cfg_mix = 0;
      cfg_issue_count = burst;
      cfg_max_outstanding = 256;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);

      // Learn the burst
      device.request_times.delete();
      device.request_lines.delete();
      enable_generator();
      wait_requests(burst, 4000);
      for (int k = 0; k < device.request_times.size(); k++) begin
        offsets.push_back(int'((device.request_times[k] - device.request_times[0]) / core_period));
        lines.push_back(device.request_lines[k]);
      end
      check(lines.size() == burst, $sformatf("issue probe: %0d of %0d requests", lines.size(), burst));
      check(device.received_writes == 0, $sformatf("%0d writes with WRITE_SHARE 0", device.received_writes));
      $display("issue probe: %0d reads over %0d cycles", lines.size(),
               (lines.size() > 0) ? offsets[lines.size() - 1] : 0);
      quick_drain(4000);

      // Repeat it with four BISnp a trial
      for (int delay = 6; delay <= 34 && lines.size() == burst; delay++) begin
        device.request_times.delete();
        device.request_lines.delete();
        device.probe_placed = 0;
        enable_generator();
        wait_requests(1, 4000);
        if (device.request_lines.size() == 0 || device.request_lines[0] != lines[0]) begin
          fail("issue probe: the burst did not start from the same line after ENABLE rose");
          break;
        end
        device.probe_first_time = device.request_times[0];
        device.probe_delta = delay;
        device.probe_offsets = offsets;
        device.probe_lines = lines;
        device.probe_armed = 1;
        wait_requests(burst, 4000);
        trials++;
        aimed += device.probe_placed;
        same = 0;
        while (same < device.request_lines.size() && same < burst && device.request_lines[same] == lines[same]) begin
          same++;
        end
        repeated += same;
        $display("issue probe, delay %0d: %0d BISnp aimed, %0d requests in the learned order", delay,
                 device.probe_placed, same);
        quick_drain(4000);
      end
      $display("issue probe: %0d trials, %0d BISnp aimed, %0d requests repeated the learned order", trials, aimed,
               repeated);
      check(aimed >= 3 * trials, $sformatf("issue probe: only %0d BISnp aimed in %0d trials", aimed, trials));
      drain_and_audit(20000);
    endtask

    function automatic logic [31:0] snoop_word(int line, int snoop_type);
      header_t header;
      header.kind = KIND_BISNP;
      header.tag = 0;
      header.meta = 0;
      header.line = line;
      header.snoop_type = snoop_type;
      header.bi_id = 0;
      return encode_header(header);
    endfunction

    // Two BISnp that must overflow, one alone and one in the second commit lane
    task automatic overflow_flit(int first_line, int second_line);
      logic [255:0] words = '0;
      words[32 * 0 +: 32] = snoop_word(first_line, 1);
      words[32 * 6 +: 32] = header_word(6, 0);
      words[32 * 7 +: 32] = snoop_word(second_line, 0);
      device.directed_flits.push_back(words);
    endtask

    function automatic logic [31:0] header_word(int kind, int tag);
      header_t header;
      header.kind = kind;
      header.tag = tag;
      header.meta = 0;
      header.line = 0;
      header.snoop_type = 0;
      header.bi_id = 0;
      return encode_header(header);
    endfunction

    task automatic read_log_now();
      int logged;
      wait_cycles(200);
      check_log(0, 0, logged);
    endtask

    task automatic test_errors();
      int read_index;
      int write_index;
      int read_tag;
      int write_tag;
      logic [255:0] words;
      realtime start;
      int logged;
      int phase_first;
      int lost_before;
      logic [31:0] log_status;
      watchdog_ns = 60000.0;
      set_lanes(300, -300, -300, 300, 0.0, 2.8, 1.2, 4.0);
      device.skp_interval = 32;
      device.latency_min = 16;
      device.latency_max = 40;
      cfg_mix = 32'h80;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(2500);

      // Meta mismatch
      device.corrupt_meta_count = 4;
      wait_cycles(600);
      read_log_now();

      // Wrong response for the tag, and a DRS in half 1 on a tag in flight
      device.output_paused = 1;
      start = $realtime;
      do begin
        wait_cycles(1);
        read_index = device.served_tag(KIND_DRS, -1, -1);
        write_index = device.served_tag(KIND_CMP, -1, -1);
      end while ((read_index < 0 || write_index < 0) && $realtime - start < 3000.0);
      if (read_index >= 0 && write_index >= 0) begin
        read_tag = device.output_queue[read_index].tag;
        write_tag = device.output_queue[write_index].tag;
        words = '0;
        words[32 * 0 +: 32] = header_word(KIND_CMP, read_tag);
        words[32 * 1 +: 32] = header_word(KIND_DRS, write_tag);
        words[32 * 4 +: 32] = header_word(KIND_DRS, read_tag);
        device.directed_flits.push_back(words);

        // Each wrong kind once alone and once in the second commit lane, beside a bad header. Each half
        // makes at most two records, so the log stage never overflows.
        words = '0;
        words[32 * 0 +: 32] = header_word(6, 0);
        words[32 * 1 +: 32] = header_word(KIND_ACK, write_tag);
        words[32 * 4 +: 32] = header_word(KIND_ACK, read_tag);
        device.directed_flits.push_back(words);
        words = '0;
        words[32 * 0 +: 32] = header_word(KIND_DRS, write_tag) | (32'd2 << 8);
        words[32 * 6 +: 32] = header_word(8, 0);
        words[32 * 7 +: 32] = header_word(KIND_CMP, read_tag);
        device.directed_flits.push_back(words);
        words = '0;
        words[32 * 0 +: 32] = header_word(KIND_ACK, write_tag);
        words[32 * 6 +: 32] = header_word(10, 0);
        words[32 * 7 +: 32] = header_word(KIND_ACK, read_tag);
        device.directed_flits.push_back(words);
        wait_cycles(80);
      end else begin
        fail("no tags for the wrong-response case");
      end
      device.output_paused = 0;
      read_log_now();

      // Fourth DRS of a flit, on a tag in flight
      device.output_paused = 1;
      start = $realtime;
      do begin
        wait_cycles(1);
        read_index = device.served_tag(KIND_DRS, -1, -1);
      end while ((read_index < 0 || device.output_queue.size() < 8) && $realtime - start < 3000.0);
      if (read_index >= 0) begin
        device.fourth_drs_tag = device.output_queue[read_index].tag;
      end
      device.output_paused = 0;
      read_log_now();
      check(device.fourth_drs_tag < 0, "fourth DRS never sent");

      // Tags not in flight and reserved kinds, with nothing in flight, one or two records a flit
      drain(20000);
      words = '0;
      words[32 * 0 +: 32] = header_word(KIND_DRS, 5) | (32'd3 << 8);
      device.directed_flits.push_back(words);
      words = '0;
      words[32 * 4 +: 32] = header_word(KIND_CMP, 9);
      words[32 * 5 +: 32] = header_word(KIND_ACK, 140);
      device.directed_flits.push_back(words);
      words = '0;
      words[32 * 0 +: 32] = header_word(7, 0);
      words[32 * 1 +: 32] = header_word(KIND_DRS, 201) | (32'd2 << 8);
      words[32 * 4 +: 32] = header_word(KIND_ACK, 77);
      words[32 * 6 +: 32] = header_word(8, 0);
      words[32 * 7 +: 32] = header_word(KIND_CMP, 133);
      device.directed_flits.push_back(words);
      words = '0;
      words[32 * 2 +: 32] = header_word(6, 11);
      device.directed_flits.push_back(words);
      words = '0;
      words[32 * 7 +: 32] = header_word(15, 12);
      device.directed_flits.push_back(words);
      read_log_now();

      // Two headers of one half that share no tag commit in one cycle, so their records carry one
      // cycle count. A Cmp for a tag not in flight goes beside a reserved kind with that tag in its
      // low bits, and three headers a flit move the pair through every slot of the commit queue.
      begin
        int pair_first = logged_records.size();
        int same_cycle = 0;
        for (int f = 0; f < 16; f++) begin
          words = '0;
          words[32 * 0 +: 32] = header_word(KIND_CMP, 32 + f);
          words[32 * 1 +: 32] = header_word(9, 32 + f);
          words[32 * 2 +: 32] = header_word(13, 0);
          device.directed_flits.push_back(words);
          if (f % 4 == 3) begin
            read_log_now();
          end
        end
        check(logged_records.size() == pair_first + 48, $sformatf("%0d records for 16 flits of three bad headers",
                                                                   logged_records.size() - pair_first));
        for (int f = 0; f < 16 && pair_first + 3 * f + 1 < logged_records.size(); f++) begin
          logic [63:0] first = logged_records[pair_first + 3 * f];
          logic [63:0] second = logged_records[pair_first + 3 * f + 1];
          if (first[63:32] == second[63:32]) begin
            same_cycle++;
          end else begin
            fail($sformatf("flit %0d of the pair case: Cmp record at cycle %0d, the header beside it at %0d", f,
                           first[63:32], second[63:32]));
          end
        end
        $display("pair case: %0d of 16 header pairs committed in one cycle", same_cycle);
      end

      // Credit overflow
      device.inject_credit_overflow = CLASS_REQ;
      read_log_now();

      // Every read fails, with BISnp meta updates between. After a core reset only the reads of lines
      // written since are checked, so a valid bit that an update corrupts shows in the counts.
      quiet_core_reset();
      device.snoop_per_thousand = 600;
      u_ahb.read(REG_LOG_STATUS, log_status);
      lost_before = log_status[31:16];
      check(lost_before == 0, $sformatf("%0d records lost before the log was full", lost_before));
      phase_first = reference.expected_records.size();
      device.corrupt_read_data = 1;
      enable_generator();
      wait_cycles(1500);
      device.corrupt_read_data = 0;
      drain(20000);
      wait_cycles(200);
      u_ahb.read(REG_LOG_STATUS, log_status);
      check_log(1, 1, logged);
      $display("every read failing: %0d records made, %0d logged, %0d lost", reference.expected_records.size() -
               phase_first, logged, log_status[31:16]);
      check(logged >= 16, $sformatf("only %0d records logged before the loss", logged));
      check(logged + log_status[31:16] - lost_before == reference.expected_records.size() - phase_first,
            $sformatf("%0d logged and %0d lost, %0d made", logged, log_status[31:16] - lost_before,
                      reference.expected_records.size() - phase_first));
      check(log_status[31:16] > 0, "the log never overflowed");
      log_read_index = reference.expected_records.size();
      begin
        counters_t counters;
        snapshot(counters);
        audit(counters);
      end
    endtask

    function automatic int free_line();
      int none[$];
      return idle_line(none);
    endfunction

    // Line with no request, answer or snoop at the device, other than those given
    function automatic int idle_line(int taken[$]);
      for (int k = 0; k < 512; k++) begin
        int line = (k * 37 + 11) % 512;
        bit busy = device.line_snoop[line] >= 0;
        foreach (taken[i]) begin
          if (taken[i] == line) begin
            busy = 1;
          end
        end
        if (device.line_owner[line] >= 0 && !(device.line_release[line] > 0.0 && $realtime > device.line_release[line])) begin
          busy = 1;
        end
        foreach (device.input_queue[i]) begin
          if (device.input_queue[i].line == line) begin
            busy = 1;
          end
        end
        foreach (device.output_queue[i]) begin
          if (device.output_queue[i].line == line) begin
            busy = 1;
          end
        end
        if (!busy) begin
          return line;
        end
      end
      return -1;
    endfunction

    task automatic test_credits();
      longint requests;
      realtime start;
      realtime longest = 0.0;
      int line;
      int id;
      int quiet;
      watchdog_ns = 60000.0;
      set_lanes(-300, 300, -300, 300, 0.0, 2.2, 4.0, 1.2);
      device.skp_interval = 32;
      device.latency_min = 16;
      device.latency_max = 48;
      device.snoop_per_thousand = 300;
      cfg_credit = 32'h020204;
      cfg_mix = 32'h40;
      cfg_response_wait = 64;
      u_sink.ready_per_thousand = 500;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(1500);

      // Request credits withheld: the block stops, BIRsp must still go out
      device.snoop_per_thousand = 0;
      device.credit_hold[CLASS_REQ] = 1;
      device.credit_hold[CLASS_RWD] = 1;
      start = $realtime;
      quiet = 0;
      requests = 0;
      while ((quiet < 300 || device.outstanding_snoops > 0) && $realtime - start < 6000.0) begin
        wait_cycles(1);
        if (device.received_reads + device.received_writes + device.received_conflicts == requests) begin
          quiet++;
        end else begin
          quiet = 0;
          requests = device.received_reads + device.received_writes + device.received_conflicts;
        end
      end
      check(quiet >= 300, "requests go on with the request credits withheld");
      $display("requests stopped: Req %0d of %0d, RwD %0d of %0d credits spent", device.consumed[CLASS_REQ],
               device.granted[CLASS_REQ], device.consumed[CLASS_RWD], device.granted[CLASS_RWD]);
      requests = device.received_reads + device.received_writes + device.received_conflicts;
      for (int k = 0; k < 6; k++) begin
        line = free_line();
        order_snoop(line, k % 2, 0);
        start = $realtime;
        while (device.line_snoop[line] < 0 && $realtime - start < 500.0) begin
          wait_cycles(1);
        end
        id = device.line_snoop[line];
        while (id >= 0 && device.snoops[id].used && $realtime - start < 2000.0) begin
          wait_cycles(1);
        end
        check(id >= 0 && !device.snoops[id].used, $sformatf("BIRsp for line %0d held behind requests without credit",
                                                            line));
        if ($realtime - start > longest) begin
          longest = $realtime - start;
        end
      end
      check(device.received_reads + device.received_writes + device.received_conflicts == requests,
            "requests sent without credit");
      $display("with no request credit: 6 BISnp answered, longest %0.0f ns from the order to the BIRsp", longest);
      device.credit_hold[CLASS_REQ] = 0;
      device.credit_hold[CLASS_RWD] = 0;

      // BIRsp credits withheld: requests go on
      device.credit_hold[CLASS_BIRSP] = 1;
      device.snoop_per_thousand = 300;
      device.snoop_timeout = 50000.0;
      wait_cycles(300);
      requests = device.received_reads + device.received_writes;
      wait_cycles(1200);
      $display("note: with no BIRsp credit, %0d requests in 1200 cycles, %0d snoops waiting",
               device.received_reads + device.received_writes - requests, device.outstanding_snoops);
      device.credit_hold[CLASS_BIRSP] = 0;
      wait_cycles(600);
      device.snoop_timeout = 20000.0;

      // tx_ready low for a long run
      u_sink.low_cycles = 300;
      wait_cycles(800);
      u_sink.ready_per_thousand = 800;
      drain(20000);

      // Reads held behind BISnps, with one to four Req credits
      for (int credits = 1; credits <= 4; credits++) begin
        held_read_snoop_case(credits);
      end
      cfg_credit = 32'h020204;
      u_ahb.write(REG_CREDIT_INIT, cfg_credit);
      u_sink.ready_per_thousand = 1000;
      enable_generator();
      wait_cycles(300);
      drain_and_audit(20000);
    endtask

    function automatic longint requests_received();
      return device.received_reads + device.received_writes + device.received_conflicts;
    endfunction

    // The device snoops the line of every MemRd that it takes and holds the read, and its Req credit, until the
    // BIRsp. It also snoops some MemWr lines and random lines. A MemRd must leave one Req credit for the
    // BIConflict, so with two to four credits at most one fewer reads are held, and requests must never stop
    // for longer than the budget. With one credit no MemRd is made, and the generator stops at its first
    // MemRd, so writes with a WRITE_SHARE of 255 carry that case until then. Every BISnp must get its BIRsp,
    // after the BIConflictAck where a request is in flight, within budget cycles of reaching the block.
    task automatic held_read_snoop_case(int credits);
      int budget = 1000;
      int window = 1500;
      longint reads = device.received_reads;
      longint writes = device.received_writes;
      longint conflicts = device.received_conflicts;
      longint answers = device.received_birsp;
      longint conflict_answers = device.stat_conflict_answers;
      longint requests;
      realtime start;
      realtime last_request;
      realtime longest_gap = 0.0;
      realtime longest_open = 0.0;
      realtime window_end = 0.0;
      int young;
      int held;
      int most_held = 0;
      bit stalled = 0;
      bit late[256];
      int saved_latency_min = device.latency_min;
      int saved_latency_max = device.latency_max;
      int saved_conflict_latency = device.conflict_latency;
      int saved_snoop_rate = device.snoop_per_thousand;

      // Start from every credit returned, with the count under test
      while (device.pending_return[CLASS_REQ] + device.pending_return[CLASS_RWD] + device.pending_return[CLASS_BIRSP] > 0) begin
        wait_cycles(1);
      end
      cfg_credit = 32'h204000 | credits;
      cfg_mix = (credits == 1) ? 32'hFF : 32'h40;
      u_ahb.write(REG_CREDIT_INIT, cfg_credit);
      u_ahb.write(REG_MIX, cfg_mix);
      device.latency_min = 40;
      device.latency_max = 80;
      device.conflict_latency = 10;
      device.snoop_reads = 1;
      device.snoop_write_per_thousand = 300;
      device.snoop_per_thousand = 50;
      foreach (late[id]) begin
        late[id] = 0;
      end
      $display("held reads, Req %0d: CREDIT_INIT %h, WRITE_SHARE %0d, a BISnp on every MemRd taken", credits, cfg_credit,
               cfg_mix);
      enable_generator();

      // Watch the requests, the held reads and the open BISnps. After the window no BISnp is ordered, and the
      // watch goes on until every open one is answered or past the budget.
      start = $realtime;
      last_request = start;
      requests = requests_received();
      do begin
        wait_cycles(1);
        young = 0;
        if ($realtime - start < window * core_period) begin
          if (requests_received() != requests) begin
            requests = requests_received();
            last_request = $realtime;
          end
          if ($realtime - last_request > longest_gap) begin
            longest_gap = $realtime - last_request;
          end
        end else if (window_end == 0.0) begin
          window_end = $realtime;
          device.snoop_reads = 0;
          device.snoop_write_per_thousand = 0;
          device.snoop_per_thousand = 0;
        end
        held = 0;
        foreach (device.input_queue[i]) begin
          if (device.input_queue[i].op == OP_MEMRD && !device.input_queue[i].old) begin
            held++;
          end
        end
        if (held > most_held) begin
          most_held = held;
        end
        for (int id = 0; id < 256; id++) begin
          if (device.snoops[id].used && device.snoops[id].placed && !device.snoops[id].overflow) begin
            realtime age = $realtime - device.snoops[id].key;
            if (age > longest_open) begin
              longest_open = age;
            end
            if (age <= budget * core_period) begin
              young++;
            end else if (!late[id]) begin
              late[id] = 1;
              stalled = 1;
              fail($sformatf("held reads, Req %0d: BISnp BI-ID %0d line %0d has no BIRsp %0d cycles after it reached the block (%0d BIConflicts, %0d reads held)",
                             credits, id, device.snoops[id].line, budget, device.received_conflicts - conflicts, held));
            end
          end
        end
      end while (window_end == 0.0 || young > 0 ||
                 device.snoop_orders.size() > 0 && $realtime - window_end < budget * core_period);
      reads = device.received_reads - reads;
      writes = device.received_writes - writes;
      conflicts = device.received_conflicts - conflicts;
      answers = device.received_birsp - answers;
      conflict_answers = device.stat_conflict_answers - conflict_answers;
      $display("held reads, Req %0d: %0d MemRd, %0d MemWr, %0d BIConflict, %0d BIRsp (%0d after a BIConflictAck) in %0.0f cycles",
               credits, reads, writes, conflicts, answers, conflict_answers, ($realtime - start) / core_period);
      $display("held reads, Req %0d: largest count of reads held %0d, longest BISnp open %0.0f cycles, longest request gap %0.0f cycles",
               credits, most_held, longest_open / core_period, longest_gap / core_period);

      // The interface's promises and the credit rule
      if (credits == 1) begin
        check(reads == 0, $sformatf("held reads, Req 1: %0d MemRd made, each takes the one Req credit that a BIConflict needs",
                                    reads));
        $display("held reads, Req 1: no request in the last %0.0f cycles of the window", (window_end - last_request) / core_period);
      end else begin
        if (longest_gap > budget * core_period) begin
          stalled = 1;
          fail($sformatf("held reads, Req %0d: no request for %0.0f cycles, %0d BISnps open", credits,
                         longest_gap / core_period, device.outstanding_snoops));
        end
        check(most_held <= credits - 1, $sformatf("held reads, Req %0d: %0d reads held at once, the limit is %0d",
                                                  credits, most_held, credits - 1));
        check(reads > 0, $sformatf("held reads, Req %0d: no MemRd made", credits));
      end
      check(conflict_answers > 0, $sformatf("held reads, Req %0d: no BISnp answered after a BIConflictAck", credits));
      check(writes > 0, $sformatf("held reads, Req %0d: no MemWr made, so no write line was snooped", credits));

      // Stop, and free a stalled block by serving the held reads
      device.snoop_per_thousand = saved_snoop_rate;
      if (stalled) begin
        $display("held reads, Req %0d: serving the held requests to end the stall", credits);
        device.hold_on_snoop = 0;
      end
      drain(20000);
      device.hold_on_snoop = 1;
      device.latency_min = saved_latency_min;
      device.latency_max = saved_latency_max;
      device.conflict_latency = saved_conflict_latency;
    endtask

    // Scenarios from the protocol models
    task automatic test_counterexamples();
      longint earlier;
      longint started;
      realtime second_replay;
      longint entry;
      int seq;
      int line;
      int first_id;
      int second_id;
      int device_meta;
      int shadow_meta;
      realtime start;
      logic [31:0] status;
      watchdog_ns = 80000.0;

      // Keep lane 2 the latest lane. L1 resets it at beat 5 of a flit, and only on the latest lane does that fall
      // after the core has read half 0 and before it reads half 1.
      set_lanes(300, -300, 300, -300, 0.0, 1.2, 4.0, 2.8);
      device.skp_interval = 32;
      device.latency_min = 16;
      device.latency_max = 48;
      reference.link_exact = 0;
      cfg_mix = 32'h40;
      cfg_response_wait = 64;
      power_up(4'hF);
      wait_aligned(4000);
      enable_generator();
      wait_cycles(600);

      // L1: half 1 lost in an alignment after half 0 was accepted
      device.ndr_first_slot = 4;
      device.mark_split_flit = 1;
      device.marked_entry = -1;
      start = $realtime;
      while (device.marked_entry < 0 && $realtime - start < 4000.0) begin
        wait_cycles(1);
      end
      device.ndr_first_slot = 0;
      if (device.marked_entry < 0) begin
        fail("L1: no flit with two DRS and a Cmp in half 1");
      end else begin
        entry = device.marked_entry;
        seq = device.ring[entry % RING].seq;
        earlier = device.replay_requests;
        while (!(device.cursor[2].in_flit && device.cursor[2].entry == entry && device.cursor[2].beat == 6)) begin
          @(negedge rx_clk[2]);
          #0.05;
        end
        set_lane_reset(2, 1'b0);
        #(16.0 * rx_period[2]);
        set_lane_reset(2, 1'b1);
        expected_realigns++;
        start = $realtime;
        do begin
          wait_cycles(20);
          u_ahb.read(REG_STATUS, status);
        end while ((!status[0] || status[6] || device.replay_requests == earlier) && $realtime - start < 5000.0);
        wait_cycles(200);
        check(device.replay_requests == earlier + 1, $sformatf("L1: %0d replay requests, one expected",
                                                               device.replay_requests - earlier));
        if (device.replay_requests > earlier) begin
          check(device.replay_seqs[earlier] == seq, $sformatf("L1: replay from %0d, flit k is %0d",
                                                              device.replay_seqs[earlier], seq));
        end
        $display("L1: flit %0d split by a lane 2 reset from beat 5, %0d replay requests, first from %0d", seq,
                 device.replay_requests - earlier, (device.replay_requests > earlier) ? device.replay_seqs[earlier] : -1);
      end
      wait_cycles(500);

      // S1: request right after a BIRsp for its line, with the device serving at once
      device.hold_on_snoop = 0;
      device.snoop_type_fixed = 1;
      device.snoop_per_thousand = 1000;
      earlier = device.stat_request_after_birsp;
      wait_cycles(2500);
      device.snoop_per_thousand = 0;
      device.snoop_type_fixed = -1;
      $display("S1: %0d requests within 50 ns after a BIRspS for their line", device.stat_request_after_birsp - earlier);
      check(device.stat_request_after_birsp > earlier, "S1: no request followed a BIRsp on its line");
      wait_cycles(400);
      device.hold_on_snoop = 1;

      // S2: second snoop after an early Ack
      device.latency_min = 150;
      device.latency_max = 250;
      device.conflict_latency = 1;
      start = $realtime;
      line = -1;
      while (line < 0 && $realtime - start < 4000.0) begin
        wait_cycles(1);
        line = pending_request(OP_MEMRD, 0, $realtime + 60.0);
      end
      if (line < 0) begin
        fail("S2: no read found");
      end else begin
        order_snoop(line, 0, 0);
        while (device.line_snoop[line] < 0 && $realtime - start < 5000.0) begin
          wait_cycles(1);
        end
        first_id = device.line_snoop[line];
        while (device.line_snoop[line] >= 0 && $realtime - start < 8000.0) begin
          wait_cycles(1);
        end
        device.output_paused = 1;
        while (!served_on_line(line) && $realtime - start < 9000.0) begin
          wait_cycles(1);
        end
        order_snoop(line, 1, 0);
        while (device.line_snoop[line] < 0 && $realtime - start < 10000.0) begin
          wait_cycles(1);
        end
        second_id = device.line_snoop[line];
        wait_cycles(3);
        device.output_paused = 0;
        while (device.line_snoop[line] >= 0 && $realtime - start < 14000.0) begin
          wait_cycles(1);
        end

        // Compare as the second BIRsp arrives, since a new request for the line may follow it at once
        device_meta = device.memory_meta[line];
        shadow_meta = reference.shadow_meta[line];
        wait_cycles(100);
        check(device.conflicts_on_line[line] >= 2, $sformatf("S2: %0d BIConflict for line %0d, two expected",
                                                            device.conflicts_on_line[line], line));
        check(device.birsp_on_line[line] >= 2, $sformatf("S2: %0d BIRsp for line %0d", device.birsp_on_line[line], line));
        check(device_meta == META_S && shadow_meta == META_S,
              $sformatf("S2: line %0d meta-state %0d at the device, %0d in the shadow", line, device_meta, shadow_meta));
        $display("S2: line %0d, BI-IDs %0d and %0d, %0d BIConflict, final meta-state %0d", line, first_id, second_id,
                 device.conflicts_on_line[line], device_meta);
      end
      device.latency_min = 16;
      device.latency_max = 48;
      device.conflict_latency = 0;

      // S3: BIConflict behind a MemWr that waits for RwD credit. The MemWr's line is found by snooping every
      // free line: the one whose snoop stays unanswered is the line of the waiting write.
      drain(20000);
      wait_cycles(200);
      cfg_credit = 32'hFF0020;
      u_ahb.write(REG_CREDIT_INIT, cfg_credit);
      cfg_mix = 32'h80;
      u_ahb.write(REG_MIX, cfg_mix);
      wait_cycles(100);
      device.credit_hold[CLASS_RWD] = 1;
      enable_generator();
      wait_cycles(200);
      line = -1;
      start = $realtime;
      for (int k = 0; k < 512 && line < 0; k++) begin
        int candidate = (k * 211 + 5) % 512;
        while (device.outstanding_snoops >= 4 && line < 0) begin
          wait_cycles(1);
          line = stuck_snoop_line(150.0);
        end
        if (line >= 0 || device.line_snoop[candidate] >= 0 || device.line_owner[candidate] >= 0 &&
            !(device.line_release[candidate] > 0.0 && $realtime > device.line_release[candidate])) begin
          continue;
        end
        order_snoop(candidate, 1, 0);
        wait_cycles(2);
        line = stuck_snoop_line(150.0);
      end
      while (line < 0 && device.outstanding_snoops > 0 && $realtime - start < 8000.0) begin
        wait_cycles(1);
        line = stuck_snoop_line(150.0);
      end
      if (line < 0) begin
        $display("S3: every snoop was answered while RwD credit was 0, so no write waited at the block");
      end else begin
        earlier = device.received_writes;
        $display("S3: snoop on line %0d waits; RwD credit returns in 50 cycles", line);
        wait_cycles(50);
        device.credit_gift[CLASS_RWD] = 8;
        start = $realtime;
        while (device.line_snoop[line] >= 0 && $realtime - start < 4000.0) begin
          wait_cycles(1);
        end
        check(device.line_snoop[line] < 0, $sformatf("S3: snoop on line %0d never answered", line));
        check(device.conflicts_on_line[line] > 0, $sformatf("S3: no BIConflict for line %0d", line));
        $display("S3: line %0d answered after the write left, %0d BIConflict, meta-state %0d at the device",
                 line, device.conflicts_on_line[line], device.memory_meta[line]);
      end
      device.credit_hold[CLASS_RWD] = 0;
      wait_cycles(300);
      if (line >= 0) begin
        check(device.memory_meta[line] == reference.shadow_meta[line], $sformatf(
              "S3: line %0d meta-state %0d at the device, %0d in the shadow", line, device.memory_meta[line],
              reference.shadow_meta[line]));
      end
      // Traffic again for the last scenario
      cfg_credit = 32'h204040;
      u_ahb.write(REG_CREDIT_INIT, cfg_credit);
      drain(20000);
      wait_cycles(200);
      enable_generator();
      wait_cycles(500);

      // L2: repeated request after the first replay already recovered
      reference.link_resync();
      u_ahb.write(REG_REPLAY_TIMEOUT, 16);
      wait_cycles(100);
      device.replay_timeout = 16;
      device.replay_delay = 40;
      device.delayed_replays = 2;
      wait_full_flits();
      earlier = device.replay_requests;
      started = device.replays_started;
      device.corrupt_next_new = 1;
      start = $realtime;
      while (device.replays_started < started + 2 && $realtime - start < 3000.0) begin
        wait_cycles(1);
      end
      second_replay = device.last_replay_start;
      wait_cycles(500);
      check(device.replays_started >= started + 2, "L2: the device did not go back twice");
      check(device.replay_seqs.size() > earlier + 1 && device.replay_seqs[earlier] == device.replay_seqs[earlier + 1],
            "L2: the request was not repeated for the same flit");
      check(!later_request(earlier, second_replay), "L2: an old copy behind the expected flit made a new request");
      $display("L2: device went back %0d times, %0d requests, first from %0d", device.replays_started - started,
               device.replay_requests - earlier, device.replay_seqs[earlier]);

      // A timeout shorter than the round trip keeps the link going back, so restore it
      u_ahb.write(REG_REPLAY_TIMEOUT, cfg_replay_timeout);
      device.replay_delay = 0;
      wait_cycles(100);
      device.replay_timeout = cfg_replay_timeout;
      while ((reference.link_pending || $realtime - device.replay_times[device.replay_times.size() - 1] < 600.0) &&
             $realtime - start < 5000.0) begin
        wait_cycles(4);
      end
      check(!reference.link_pending && $realtime - device.replay_times[device.replay_times.size() - 1] >= 600.0,
            "L2: the link keeps going back: each duplicate copy behind the expected flit makes a new request");
      $display("L2: %0d replay requests in all", device.replay_requests - earlier);
      reference.link_exact = 0;

      // A read served ahead of its line's BIConflictAck, with half 1 failed, then lost
      ack_behind_drs_case(0);
      ack_behind_drs_case(1);

      drain_and_audit(8000);
    endtask

    // A read R of line L, valid in S in the shadow and at the device, and a read R0 of another line are in flight.
    // The device serves both at once and then snoops L with BISnpInv, and the block sends BIConflict C. Flit N
    // carries DRS R0 in slot 0, DRS R (meta S) in slot 1, which is the flit's second DRS with its data in beats 3
    // and 5, and the BIConflictAck of C in slot 3. Half 0 passes and half 1 fails its CRC, or is lost in a lane
    // alignment, and N returns by replay. R stands ahead of the Ack in slot order, so the outcome is "completion,
    // then Ack": R is checked against S, no record is made, and L ends in I (Sousaphone-HEX interface, sections
    // Messages and retire, and Snoops).
    task automatic ack_behind_drs_case(bit lost);
      string name = lost ? "ack behind DRS, half 1 lost" : "ack behind DRS, half 1 failed";
      int read_tag = -1;
      int line = -1;
      int other_tag = -1;
      int conflict = -1;
      int id;
      int seq = -1;
      longint entry = -1;
      longint earlier;
      logic [31:0] word;
      logic [31:0] status;
      planned_flit_t plan;
      counters_t counters_before;
      counters_t counters_after;
      realtime start;

      // Share many lines, so that reads of lines valid in S come soon
      device.snoop_type_fixed = 1;
      device.snoop_per_thousand = 1000;
      wait_cycles(1500);
      device.snoop_per_thousand = 0;
      device.snoop_type_fixed = -1;
      wait_cycles(200);

      // Hold every request at the device until it holds R and R0
      device.serve_paused = 1;
      start = $realtime;
      while ((read_tag < 0 || other_tag < 0) && $realtime - start < 6000.0) begin
        wait_cycles(1);
        read_tag = -1;
        other_tag = -1;
        foreach (device.input_queue[i]) begin
          request_t request = device.input_queue[i];
          if (request.op != OP_MEMRD || request.old || device.line_snoop[request.line] >= 0 ||
              reference.tag_kind[request.tag] != REQ_MEMRD) begin
            continue;
          end
          if (read_tag < 0 && reference.tag_checked[request.tag] && reference.tag_expected_meta[request.tag] == META_S &&
              device.memory_meta[request.line] == META_S) begin
            read_tag = request.tag;
            line = request.line;
          end else if (other_tag < 0) begin
            other_tag = request.tag;
          end
        end
      end
      if (read_tag < 0 || other_tag < 0) begin
        fail($sformatf("%s: no held read of a line valid in S (tag %0d) and no other read (tag %0d)", name, read_tag,
                       other_tag));
        device.serve_paused = 0;
        drain(20000);
        enable_generator();
        return;
      end
      $display("%s: read R tag %0d of line %0d (S in the shadow and at the device), read R0 tag %0d", name, read_tag,
               line, other_tag);

      // Stop issue, serve R and R0 at once and keep their completions back, serve the rest as usual
      u_ahb.write(REG_CTRL, 0);
      device.output_paused = 1;
      check(device.serve_now(read_tag) && device.serve_now(other_tag), $sformatf("%s: R or R0 not served", name));
      device.serve_paused = 0;

      // Snoop L, and wait for the BIConflictAck of C to be served behind R's completion
      order_snoop(line, 0, 0);
      start = $realtime;
      while (conflict < 0 && $realtime - start < 4000.0) begin
        wait_cycles(1);
        foreach (device.output_queue[i]) begin
          if (device.output_queue[i].kind == KIND_ACK && device.output_queue[i].line == line && !device.output_queue[i].old) begin
            conflict = device.output_queue[i].tag;
          end
        end
      end
      id = device.line_snoop[line];
      if (conflict < 0) begin
        fail($sformatf("%s: no BIConflict for line %0d", name, line));
        device.output_paused = 0;
        drain(20000);
        enable_generator();
        return;
      end

      // Send flit N once no replay is under way
      while (device.replaying || device.scheduled_replay_time.size() > 0) begin
        wait_cycles(1);
      end
      for (int s = 0; s < 8; s++) begin
        plan_slot(plan, s, KIND_EMPTY, 0);
      end
      plan_slot(plan, 0, KIND_DRS, other_tag);
      plan_slot(plan, 1, KIND_DRS, read_tag);
      plan_slot(plan, 3, KIND_ACK, conflict);
      snapshot(counters_before);
      earlier = device.replay_requests;
      device.planned_starts.delete();
      if (!lost) begin
        device.corrupt_next_new = 2;
      end
      device.planned_flits.push_back(plan);
      start = $realtime;
      while (device.planned_starts.size() == 0 && $realtime - start < 2000.0) begin
        wait_cycles(1);
      end
      for (longint e = device.built_entries - 1; e >= 0 && e >= device.built_entries - 8; e--) begin
        if (device.planned_starts.size() > 0 && device.ring[e % RING].start == device.planned_starts[0]) begin
          entry = e;
          seq = device.ring[e % RING].seq;
        end
      end
      if (entry < 0) begin
        fail($sformatf("%s: flit N not sent", name));
        device.output_paused = 0;
        drain(20000);
        enable_generator();
        return;
      end
      $display("%s: flit %0d carries DRS R0 tag %0d in slot 0, DRS R tag %0d in slot 1 and the BIConflictAck of tag %0d in slot 3",
               name, seq, other_tag, read_tag, conflict);

      // Lose half 1 in an alignment. Reset lane 2, the latest lane, three of its clock cycles after the device sent
      // beat 6 of flit N on it. The core has then read half 0 and not yet all of half 1. With this run's lane skew
      // the window is about 3 ns wide, and a reset at its edge loses the whole flit or none of it.
      if (lost) begin
        while (!(device.cursor[2].in_flit && device.cursor[2].entry == entry && device.cursor[2].beat == 7) &&
               $realtime - start < 2000.0) begin
          @(negedge rx_clk[2]);
          #0.05;
        end
        check(device.cursor[2].entry == entry && device.cursor[2].beat == 7,
              $sformatf("%s: lane 2 never sent beat 6 of flit %0d", name, seq));
        repeat (3) @(negedge rx_clk[2]);
        set_lane_reset(2, 1'b0);
        #(16.0 * rx_period[2]);
        set_lane_reset(2, 1'b1);
        expected_realigns++;
      end

      // Wait for the replay, the link and the BIRsp
      start = $realtime;
      do begin
        wait_cycles(20);
        u_ahb.read(REG_STATUS, status);
      end while ((!status[0] || status[6] || device.replay_requests == earlier || device.snoops[id].used) &&
                 $realtime - start < 6000.0);
      wait_cycles(200);
      snapshot(counters_after);

      // Expect one replay from N, the three messages committed once, and no record
      check(device.replay_requests > earlier && device.replay_seqs[earlier] == seq,
            $sformatf("%s: %0d replay requests, the first from %0d, flit N is %0d", name, device.replay_requests - earlier,
                      (device.replay_requests > earlier) ? device.replay_seqs[earlier] : -1, seq));
      check(!device.snoops[id].used, $sformatf("%s: BISnpInv of line %0d not answered", name, line));
      check(lost || counters_after.halves_bad - counters_before.halves_bad >= 1,
            $sformatf("%s: no half failed its CRC", name));
      check(counters_after.drs_count - counters_before.drs_count == 2 && counters_after.ndr_count - counters_before.ndr_count == 1,
            $sformatf("%s: %0d DRS and %0d NDR committed, 2 and 1 sent", name, counters_after.drs_count - counters_before.drs_count,
                      counters_after.ndr_count - counters_before.ndr_count));
      if (counters_after.errors != counters_before.errors) begin
        fail($sformatf("%s: %0d error records; DRS R tag %0d, served with S, must be checked against S ahead of the BIConflictAck",
                       name, counters_after.errors - counters_before.errors, read_tag));
      end
      check(counters_after.log_status[4:0] == counters_before.log_status[4:0],
            $sformatf("%s: %0d records in the log, %0d before the item", name, counters_after.log_status[4:0],
                      counters_before.log_status[4:0]));

      // Name the first record if it is the code 2 record that DRS R checked against I makes. The audit reads the log.
      if (counters_after.log_status[4:0] != 0) begin
        u_ahb.read(REG_LOG_LOW, word);
        if (word[3:0] == 2 && word[11:4] == read_tag[7:0]) begin
          fail($sformatf("%s: code 2 record for DRS R tag %0d of line %0d, expected meta %0d, received %0d", name,
                         read_tag, word[20:12], word[22:21], word[24:23]));
        end
      end

      // Expect the snoop's result I for L in the reference and the device
      $display("%s: line %0d ends with reference meta-state %0d, device %0d; %0d replay requests, %0d records", name, line,
               reference.shadow_meta[line], device.memory_meta[line], device.replay_requests - earlier,
               counters_after.errors - counters_before.errors);
      check(reference.shadow_meta[line] == META_I && device.memory_meta[line] == META_I,
            $sformatf("%s: line %0d ends with reference meta-state %0d, device %0d; I expected", name, line,
                      reference.shadow_meta[line], device.memory_meta[line]));

      // Release the other completions, and start traffic again once every credit has come back
      device.output_paused = 0;
      drain(20000);
      wait_cycles(100);
      enable_generator();
      wait_cycles(300);
    endtask

    // A request after the given time that names a later flit than the first request
    function automatic bit later_request(longint first, realtime after);
      for (longint k = first + 1; k < device.replay_seqs.size(); k++) begin
        if (device.replay_times[k] > after && device.replay_seqs[k] != device.replay_seqs[first]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Line of a placed snoop that has had neither answer nor BIConflict for a while
    function automatic int stuck_snoop_line(realtime age);
      for (int id = 0; id < 256; id++) begin
        if (device.snoops[id].used && device.snoops[id].placed && !device.snoops[id].overflow &&
            !device.snoops[id].conflict && $realtime - device.snoops[id].key > age) begin
          return device.snoops[id].line;
        end
      end
      return -1;
    endfunction

    function automatic bit served_on_line(int line);
      foreach (device.output_queue[i]) begin
        if (device.output_queue[i].line == line && device.output_queue[i].kind == KIND_DRS) begin
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

  initial begin : main
    hex_bench_runner runner;
    realtime period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    reference = new();
    device = new(seed * 7919 + 17, reference);
    u_sink.core_period = core_period;
    runner = new();
    cfg_seed = seed * 2654435 + 1;
    $display("run %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload": runner.test_workload();
      "replay": runner.test_replay();
      "lane_reset": runner.test_lane_reset();
      "power_up": runner.test_power_up();
      "core_reset": runner.test_core_reset();
      "ahb": runner.test_ahb();
      "tracker": runner.test_tracker();
      "snoop": runner.test_snoop();
      "errors": runner.test_errors();
      "credits": runner.test_credits();
      "counterexamples": runner.test_counterexamples();
      "snoop_issue": runner.test_snoop_issue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The workload prints its own figure after its drain
    if (test_name != "workload") begin
      runner.report_latency();
    end
    finish_run();
  end

endmodule
