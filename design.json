{
  "top": "fdpch",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_gate.sv",
    "rtl/sram_sp.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/sample_writer.sv",
    "rtl/sample_buffer.sv",
    "rtl/pass_scheduler.sv",
    "rtl/code_gen.sv",
    "rtl/despreader.sv",
    "rtl/channel_est.sv",
    "rtl/combiner.sv",
    "rtl/sir_unit.sv",
    "rtl/record_out.sv",
    "rtl/apb_bridge.sv",
    "rtl/mem_bist.sv",
    "rtl/cfg_regs.sv",
    "rtl/fdpch.sv"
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
      "tb/fdpch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=delays_wrap",
      "+test=config_midrun +stalls +seed=2",
      "+test=backpressure",
      "+test=sir",
      "+test=sir_cadence",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=cell4_change",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fdpch_model.py",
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
