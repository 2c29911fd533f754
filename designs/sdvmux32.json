{
  "top": "sdvmux",
  "files": [
    "rtl/sdvmux_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/crc32_word.sv",
    "rtl/lookup_write_queue.sv",
    "rtl/section_table.sv",
    "rtl/ingress_lane.sv",
    "rtl/pmt_rewrite.sv",
    "rtl/session_lookup.sv",
    "rtl/egress_buffer.sv",
    "rtl/crossbar.sv",
    "rtl/egress_lane.sv",
    "rtl/program_list.sv",
    "rtl/session_controller.sv",
    "rtl/config_registers.sv",
    "rtl/ring_node.sv",
    "rtl/sdvmux.sv"
  ],
  "inc": [],
  "defines": {
    "SDVMUX_CHANNELS": "32"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk0",
      "period_ns": null,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdvmux_tb",
    "files": [
      "model/mpeg_crc_pkg.sv",
      "model/sdvmux_model_pkg.sv",
      "tb/sdvmux_stimulus_pkg.sv",
      "tb/sdvmux_scoreboard_pkg.sv",
      "tb/ingress_driver.sv",
      "tb/egress_monitor.sv",
      "tb/session_driver.sv",
      "tb/ring_driver.sv",
      "tb/sdvmux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=switchover",
      "+test=pmt",
      "+test=stall",
      "+test=models",
      "+test=errors",
      "+test=ring",
      "+test=reset +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=random +seed=3",
      "+test=limits"
    ],
    "defines": {
      "SDVMUX_EXPECTED_CHANNELS": "32"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel progressive multiplier reduction over binary extension fields, sections 2 and 3.2"
    ]
  }
}
