{
  "top": "ltl",
  "files": [
    "rtl/ltl_pkg.sv",
    "rtl/ltl_sync.sv",
    "rtl/ltl_reset_sync.sv",
    "rtl/ltl_clock_gate.sv",
    "rtl/ltl_sram_line.sv",
    "rtl/ltl_sram_profile.sv",
    "rtl/ltl_sram_records.sv",
    "rtl/ltl_intake.sv",
    "rtl/ltl_line_buffer.sv",
    "rtl/ltl_sobel.sv",
    "rtl/ltl_projection.sv",
    "rtl/ltl_profile_accum.sv",
    "rtl/ltl_tracker.sv",
    "rtl/ltl_fit_multiplier.sv",
    "rtl/ltl_fit_divider.sv",
    "rtl/ltl_fit_store.sv",
    "rtl/ltl_fit.sv",
    "rtl/ltl_result_out.sv",
    "rtl/ltl_ring.sv",
    "rtl/ltl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.40, "target_ns": 7.40},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ltl_tb",
    "files": ["tb/ltl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload_740",
      "+test=sequencing_740+template_740+late_740+leads_740",
      "+test=protocol_740+scan_mode_740",
      "+test=reset_core_740+reset_ring_740+reset_status_740+reset_transfer_740",
      "+test=reset_random_740 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=fit_740+fit_threshold_740+fit_offsets_740+fit_dividend_740+queue_740+drop_timing_740+slot_release_740+fit_flush_740+launch_rules_740+tag_slot_release_740+tag_frame_close_740+status_crossing_740",
      "+test=workload +period_ns=8.51",
      "+test=sequencing+template+late+leads +period_ns=8.51",
      "+test=protocol+scan_mode+reset_ring+reset_transfer +period_ns=8.51",
      "+test=reset_core +period_ns=8.51",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5 +period_ns=8.51",
      "+test=fit+fit_threshold+fit_offsets+fit_dividend+queue+drop_timing+slot_release+fit_flush+launch_rules+tag_slot_release+tag_frame_close+status_crossing +period_ns=8.51"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ltl_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ltl_func.sdc"]},
  "goal": {"figure": "bench_result_latency_cycles", "claimed": 2800},
  "lineage": {"kind": "own", "documents": []}
}
