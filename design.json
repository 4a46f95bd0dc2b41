{
  "top": "sousaphone_hex",
  "files": [
    "rtl/hex_sync.sv",
    "rtl/hex_reset_sync.sv",
    "rtl/hex_clock_gate.sv",
    "rtl/hex_clock_mux.sv",
    "rtl/hex_sram_256x128.sv",
    "rtl/hex_sram_256x32.sv",
    "rtl/hex_regfile_128x64.sv",
    "rtl/hex_lane_rx.sv",
    "rtl/hex_deskew.sv",
    "rtl/hex_flit_check.sv",
    "rtl/hex_unpack.sv",
    "rtl/hex_tracker.sv",
    "rtl/hex_shadow_bank.sv",
    "rtl/hex_checker.sv",
    "rtl/hex_generator.sv",
    "rtl/hex_core_regs.sv",
    "rtl/hex_log_fifo.sv",
    "rtl/hex_ahb_regs.sv",
    "rtl/sousaphone_hex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hex_tb",
    "files": [
      "tb/hex_bench_pkg.sv",
      "model/hex_reference.sv",
      "tb/hex_device.sv",
      "tb/hex_lane_driver.sv",
      "tb/hex_tx_sink.sv",
      "tb/hex_ahb_master.sv",
      "tb/hex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=lane_reset",
      "+test=power_up",
      "+test=core_reset",
      "+test=ahb",
      "+test=tracker",
      "+test=snoop",
      "+test=errors",
      "+test=credits",
      "+test=counterexamples",
      "+test=snoop_issue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hex_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}