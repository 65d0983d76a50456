{
  "top": "sls_engine",
  "files": [
    "build/target/src/rtl/clock_gate.sv",
    "build/target/src/rtl/sync_2ff.sv",
    "build/target/src/rtl/sync_pulse.sv",
    "build/target/src/rtl/reset_sync.sv",
    "build/target/src/rtl/sram_sp_1024x64.sv",
    "build/target/src/rtl/sram_tp_1024x32.sv",
    "build/target/src/rtl/sram_tp_256x16.sv",
    "build/target/src/rtl/sram_sp_512x32.sv",
    "build/target/src/rtl/sls_prng.sv",
    "build/target/src/rtl/sls_init.sv",
    "build/target/src/rtl/sls_pick.sv",
    "build/target/src/rtl/sls_lane.sv",
    "build/target/src/rtl/sls_unsat_list.sv",
    "build/target/src/rtl/sls_break_unit.sv",
    "build/target/src/rtl/sls_assign.sv",
    "build/target/src/rtl/sls_ctrl.sv",
    "build/target/src/rtl/sls_search.sv",
    "build/target/src/rtl/sls_loader.sv",
    "build/target/src/rtl/sls_ahb.sv",
    "build/target/src/rtl/sls_bridge.sv",
    "build/target/src/rtl/sls_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sls_engine_tb",
    "files": [
      "tb/sls_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=budget",
      "+test=largest",
      "+test=malformed",
      "+test=bus",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=sweep +reset=core",
      "+test=sweep +reset=bus +hclk_ps=19980",
      "+test=sweep +reset=both +hclk_ps=20070",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/target/src/model/sls_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sls_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
