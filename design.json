{
  "top": "gavdos_dfr",
  "files": [
    "rtl/dfr_pkg.sv",
    "rtl/dfr_async_fifo.sv",
    "rtl/dfr_bank_read.sv",
    "rtl/dfr_bank_scheduler.sv",
    "rtl/dfr_bist.sv",
    "rtl/dfr_channel.sv",
    "rtl/dfr_clock_gate.sv",
    "rtl/dfr_clock_inv.sv",
    "rtl/dfr_clock_mux.sv",
    "rtl/dfr_clock_reset.sv",
    "rtl/dfr_core.sv",
    "rtl/dfr_ddr_capture.sv",
    "rtl/dfr_drain_arbiter.sv",
    "rtl/dfr_formatter.sv",
    "rtl/dfr_frame_state.sv",
    "rtl/dfr_input_router.sv",
    "rtl/dfr_misr.sv",
    "rtl/dfr_output_fifo.sv",
    "rtl/dfr_packer.sv",
    "rtl/dfr_read_walker.sv",
    "rtl/dfr_regs.sv",
    "rtl/dfr_reset_sync.sv",
    "rtl/dfr_spi_slave.sv",
    "rtl/dfr_scan_enable.sv",
    "rtl/dfr_sram_bank.sv",
    "rtl/dfr_sync2.sv",
    "rtl/dfr_write_buffer.sv",
    "rtl/gavdos_dfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "dmd_clk",
      "period_ns": 39.0625,
      "target_ns": 39.0625
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gavdos_dfr_tb",
    "files": [
      "model/dfr_model_pkg.sv",
      "tb/gavdos_dfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=orderings",
      "+test=minislot_mix",
      "+test=framing",
      "+test=overrun_config",
      "+test=reset_chip",
      "+test=reset_input",
      "+test=reset_channel",
      "+test=reset_output",
      "+test=spi",
      "+test=bist",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
