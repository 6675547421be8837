{
  "top": "swordfish_demod",
  "files": [
    "rtl/swordfish_tables_pkg.sv",
    "rtl/add_compare_select.sv",
    "rtl/best_state.sv",
    "rtl/branch_metric.sv",
    "rtl/carrier_nco.sv",
    "rtl/carrier_timing_recovery.sv",
    "rtl/clock_gate.sv",
    "rtl/code_aided_derotator.sv",
    "rtl/config_register.sv",
    "rtl/constant_multiplier.sv",
    "rtl/delay_line.sv",
    "rtl/derivative_filter.sv",
    "rtl/derotator.sv",
    "rtl/detector.sv",
    "rtl/dropped_run_queue.sv",
    "rtl/error_detector.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/flush_controller.sv",
    "rtl/front_end.sv",
    "rtl/interpolant_window.sv",
    "rtl/llr_output.sv",
    "rtl/lock_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/matched_filter_c0.sv",
    "rtl/matched_filter_c1.sv",
    "rtl/prefix_adder.sv",
    "rtl/register_bank.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/reversal_buffer.sv",
    "rtl/rotation_term.sv",
    "rtl/sample_input.sv",
    "rtl/sine_table.sv",
    "rtl/soft_product.sv",
    "rtl/soft_symbol_pairing.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/status_registers.sv",
    "rtl/swordfish_demod.sv",
    "rtl/timing_nco.sv",
    "rtl/traceback.sv",
    "rtl/traceback_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_axil",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swordfish_demod_tb",
    "files": [
      "tb/swordfish_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=phase_step",
      "+test=phase_step_code_aided",
      "+test=decoder_stall",
      "+test=restart",
      "+test=round_trip_512",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_axil +verilator+rand+reset+2",
      "+test=registers",
      "+test=adjacent_runs",
      "+test=run_start_drop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/swordfish_demod.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
