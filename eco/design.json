{
  "top": "fdpch",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_sp.sv",
    "build/eco/src/rtl/pipelined_multiplier.sv",
    "build/eco/src/rtl/sample_writer.sv",
    "build/eco/src/rtl/sample_buffer.sv",
    "build/eco/src/rtl/pass_scheduler.sv",
    "build/eco/src/rtl/code_gen.sv",
    "build/eco/src/rtl/despreader.sv",
    "build/eco/src/rtl/channel_est.sv",
    "build/eco/src/rtl/combiner.sv",
    "build/eco/src/rtl/sir_unit.sv",
    "build/eco/src/rtl/record_out.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/fdpch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdpch_tb",
    "files": [
      "build/eco/src/tb/fdpch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=delays_wrap +cases=build/eco/src/tests/cases/",
      "+test=config_midrun +stalls +seed=2 +cases=build/eco/src/tests/cases/",
      "+test=backpressure +cases=build/eco/src/tests/cases/",
      "+test=sir +cases=build/eco/src/tests/cases/",
      "+test=sir_cadence +cases=build/eco/src/tests/cases/",
      "+test=core_reset +cases=build/eco/src/tests/cases/",
      "+test=apb_reset +cases=build/eco/src/tests/cases/",
      "+test=registers +cases=build/eco/src/tests/cases/",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/src/tests/cases/",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/fdpch_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
