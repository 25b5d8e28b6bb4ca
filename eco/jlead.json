{
  "top": "ltl",
  "files": [
    "build/jlead/src/rtl/ltl_pkg.sv",
    "build/jlead/src/rtl/ltl_sync.sv",
    "build/jlead/src/rtl/ltl_reset_sync.sv",
    "build/jlead/src/rtl/ltl_clock_gate.sv",
    "build/jlead/src/rtl/ltl_sram_line.sv",
    "build/jlead/src/rtl/ltl_sram_profile.sv",
    "build/jlead/src/rtl/ltl_sram_records.sv",
    "build/jlead/src/rtl/ltl_intake.sv",
    "build/jlead/src/rtl/ltl_line_buffer.sv",
    "build/jlead/src/rtl/ltl_sobel.sv",
    "build/jlead/src/rtl/ltl_projection.sv",
    "build/jlead/src/rtl/ltl_profile_accum.sv",
    "build/jlead/src/rtl/ltl_tracker.sv",
    "build/jlead/src/rtl/ltl_fit_multiplier.sv",
    "build/jlead/src/rtl/ltl_fit_divider.sv",
    "build/jlead/src/rtl/ltl_fit_store.sv",
    "build/jlead/src/rtl/ltl_fit.sv",
    "build/jlead/src/rtl/ltl_result_out.sv",
    "build/jlead/src/rtl/ltl_ring.sv",
    "build/jlead/src/rtl/ltl.sv"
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
    "files": ["build/jlead/src/tb/ltl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=sequencing",
      "+test=template",
      "+test=late",
      "+test=leads",
      "+test=protocol+scan_mode",
      "+test=reset_core+reset_ring",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=fit+fit_threshold+fit_offsets+fit_dividend",
      "+test=queue",
      "+test=drop_timing",
      "+test=jlead"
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
