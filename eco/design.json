{
  "top": "fdpch",
  "files": [
    "build/rev1/src/rtl/sync_2ff.sv",
    "build/rev1/src/rtl/reset_sync.sv",
    "build/rev1/src/rtl/clock_gate.sv",
    "build/rev1/src/rtl/clock_mux.sv",
    "build/rev1/src/rtl/sram_sp.sv",
    "build/rev1/src/rtl/pipelined_multiplier.sv",
    "build/rev1/src/rtl/sample_writer.sv",
    "build/rev1/src/rtl/sample_buffer.sv",
    "build/rev1/src/rtl/pass_scheduler.sv",
    "build/rev1/src/rtl/code_gen.sv",
    "build/rev1/src/rtl/despreader.sv",
    "build/rev1/src/rtl/channel_est.sv",
    "build/rev1/src/rtl/combiner.sv",
    "build/rev1/src/rtl/sir_unit.sv",
    "build/rev1/src/rtl/record_out.sv",
    "build/rev1/src/rtl/apb_bridge.sv",
    "build/rev1/src/rtl/cfg_regs.sv",
    "build/rev1/src/rtl/fdpch.sv"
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
      "build/rev1/src/tb/fdpch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev1/src/tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/rev1/src/tests/cases/",
      "+test=delays_wrap +cases=build/rev1/src/tests/cases/",
      "+test=config_midrun +stalls +seed=2 +cases=build/rev1/src/tests/cases/",
      "+test=backpressure +cases=build/rev1/src/tests/cases/",
      "+test=sir +cases=build/rev1/src/tests/cases/",
      "+test=sir_cadence +cases=build/rev1/src/tests/cases/",
      "+test=core_reset +cases=build/rev1/src/tests/cases/",
      "+test=apb_reset +cases=build/rev1/src/tests/cases/",
      "+test=registers +cases=build/rev1/src/tests/cases/",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7 +cases=build/rev1/src/tests/cases/",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+11 +cases=build/rev1/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev1/src/model/fdpch_model.py",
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
