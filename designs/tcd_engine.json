{
  "top": "tcd_engine",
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
    "rtl/engine/tcd_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.5,
      "target_ns": 6.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcd_engine_tb",
    "files": [
      "tb/tcd_case_pkg.sv",
      "tb/engine/tcd_engine_tb_pkg.sv",
      "tb/engine/tcd_engine_checker.sv",
      "tb/engine/tcd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/engine_cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stress",
      "+test=overrun",
      "+test=enable",
      "+test=resets",
      "+test=bist",
      "+test=short",
      "+test=tail",
      "+test=warmup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcd_decoder.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tcd_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
