{
  "top": "suleja_cas",
  "files": [
    "rtl/cas_float_pkg.sv",
    "rtl/cas_cosine_pkg.sv",
    "rtl/cas_schedule_pkg.sv",
    "rtl/cas_burst_buffer.sv",
    "rtl/cas_clock_gate.sv",
    "rtl/cas_detector.sv",
    "rtl/cas_feed_port.sv",
    "rtl/cas_fixed_alu.sv",
    "rtl/cas_float_adder.sv",
    "rtl/cas_float_multiplier.sv",
    "rtl/cas_interpolator.sv",
    "rtl/cas_llr_store.sv",
    "rtl/cas_output_pass.sv",
    "rtl/cas_reciprocal.sv",
    "rtl/cas_reg_port.sv",
    "rtl/cas_regfile.sv",
    "rtl/cas_reset_sync.sv",
    "rtl/cas_rotator.sv",
    "rtl/cas_schedule_runner.sv",
    "rtl/cas_sequencer.sv",
    "rtl/cas_smoother.sv",
    "rtl/cas_sram_256x64.sv",
    "rtl/cas_sram_512x16.sv",
    "rtl/cas_sram_512x64.sv",
    "rtl/cas_sync.sv",
    "rtl/cas_update_engine.sv",
    "rtl/suleja_cas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "suleja_cas_tb",
    "files": [
      "tb/suleja_cas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=carriers",
      "+test=resets",
      "+test=reset_cut",
      "+test=registers +then=status_events",
      "+test=phase_wrap",
      "+test=wide_prior",
      "+test=soft_reset",
      "+test=decoder +then=burst_end_buffer",
      "+test=capture +then=carrier_last_word",
      "+test=owed +then=llr_timeout_write,soft_reset_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cas_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/suleja_cas_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
