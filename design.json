{
  "top": "froe_tcd",
  "files": [
    "rtl/common/tcd_pkg.sv",
    "rtl/common/tcd_clock_gate.sv",
    "rtl/common/tcd_reset_sync.sv",
    "rtl/common/tcd_sync.sv",
    "rtl/engine/tcd_acs_unit.sv",
    "rtl/engine/tcd_branch_unit.sv",
    "rtl/engine/tcd_engine.sv",
    "rtl/engine/tcd_engine_control.sv",
    "rtl/engine/tcd_sample_ram.sv",
    "rtl/engine/tcd_survivor_ram.sv",
    "rtl/engine/tcd_survivor_store.sv",
    "rtl/engine/tcd_traceback.sv",
    "rtl/top/froe_tcd.sv",
    "rtl/top/tcd_bist_controller.sv",
    "rtl/top/tcd_input_stage.sv",
    "rtl/top/tcd_metal_revision.sv",
    "rtl/top/tcd_output_stage.sv",
    "rtl/top/tcd_packet_decoder.sv",
    "rtl/top/tcd_registers.sv",
    "rtl/top/tcd_reorder_ram.sv",
    "rtl/top/tcd_reorder_read.sv",
    "rtl/top/tcd_reorder_write.sv",
    "rtl/top/tcd_rx_count.sv",
    "rtl/top/tcd_slicer.sv",
    "rtl/top/tcd_window_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.5,
      "target_ns": 6.5
    },
    {
      "port": "rx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcd_tb",
    "files": [
      "tb/tcd_case_pkg.sv",
      "tb/tcd_bist_driver.sv",
      "tb/tcd_cfg_link.sv",
      "tb/tcd_ffe_model.sv",
      "tb/tcd_reset_driver.sv",
      "tb/tcd_run_tracker.sv",
      "tb/tcd_scoreboard.sv",
      "tb/tcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=0x0500",
      "+test=resets",
      "+test=config +revision=0x0500",
      "+test=restarts",
      "+test=gaps",
      "+test=bist",
      "+test=count",
      "+test=overrun",
      "+test=stress",
      "+test=faults",
      "+test=quiet",
      "+divider=13,15 +test=workload,windows,config,resets,gaps,startloss +revision=0x0500"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcd_decoder.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "tcd_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/froe_tcd/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
