{
  "top": "evm",
  "files": [
    "build/eco/src/rtl/evm_pkg.sv",
    "build/eco/src/rtl/evm_clock_gate.sv",
    "build/eco/src/rtl/evm_reset_sync.sv",
    "build/eco/src/rtl/evm_sram_64x64.sv",
    "build/eco/src/rtl/evm_sram_512x64.sv",
    "build/eco/src/rtl/evm_clocks.sv",
    "build/eco/src/rtl/evm_regs.sv",
    "build/eco/src/rtl/evm_input.sv",
    "build/eco/src/rtl/evm_state.sv",
    "build/eco/src/rtl/evm_timing.sv",
    "build/eco/src/rtl/evm_sine_table.sv",
    "build/eco/src/rtl/evm_point_table.sv",
    "build/eco/src/rtl/evm_equalizer.sv",
    "build/eco/src/rtl/evm_carrier.sv",
    "build/eco/src/rtl/evm_slicer.sv",
    "build/eco/src/rtl/evm_stats.sv",
    "build/eco/src/rtl/evm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evm_tb",
    "files": [
      "build/eco/src/tb/evm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload,throughput,rate +cases=build/eco/src/tests/cases",
      "+test=acquisition +case=acquisition,decisions +cases=build/eco/src/tests/cases",
      "+test=gaps +cases=build/eco/src/tests/cases",
      "+test=short_blocks +cases=build/eco/src/tests/cases",
      "+test=mer +cases=build/eco/src/tests/cases",
      "+test=bins +cases=build/eco/src/tests/cases",
      "+test=restart +cases=build/eco/src/tests/cases",
      "+test=malformed +cases=build/eco/src/tests/cases",
      "+test=reset_core +case=reset_traffic,reset_core_traffic +cases=build/eco/src/tests/cases",
      "+test=reset_ctl +case=reset_traffic,reset_ctl_traffic +cases=build/eco/src/tests/cases",
      "+test=power_on +case=reset_traffic +cases=build/eco/src/tests/cases",
      "+test=saturate +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/evm_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/evm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}