# worst slow-corner setup path into each group of registers and ports, on a sign-off run's layout and parasitics
# flow/path_summary.py reads the report into levels, wire, fanout and clock arrivals
set out $::env(SIGNOFF_OUT)
set corner slow_1p08V_125C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[glob $sram/*512x32*_$corner.lib $sram/*256x48*_$corner.lib]] {
  read_liberty $lib
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /
# port budgets count from the routed tree's mean arrival
set ::clock_tree_built 1
source constraints/ltl_func.sdc
set_propagated_clock [all_clocks]

# register groups by name
set groups {
  fit_register_file {u_fit.g_file* u_fit.g_factor*}
  fit_walk_valid {u_fit.valid1_q* u_fit.valid2_q* u_fit.walk1_q* u_fit.last1_q*}
  fit_divider {u_fit.u_divider.*}
  fit_multiplier {u_fit.u_multiplier.*}
  fit_other {u_fit.*}
  projection {u_projection.*}
  intake {u_intake.*}
  tracker {u_tracker.*}
  accumulators {g_accum*}
  result_output {u_result_out.*}
  sobel {u_sobel.*}
  line_buffer {u_line_buffer.*}
  ring {u_ring.*}
  profile_read {u_profile*.read_data*}
  records_read {u_records.*}
  tracker_loop {u_tracker.in_run* u_tracker.run_first* u_tracker.run_peak*}
  accumulator_loop {g_accum*.u_accum.sum_word* g_accum*.u_accum.old_sum_word*}
  record_check_loop {u_tracker.last_lead* u_tracker.last_fraction*}
  check_stage {u_tracker.walk_dropped* u_tracker.record_write* u_tracker.last_lead* u_tracker.last_fraction*}
}

foreach {name patterns} $groups {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    puts "group $name: no register"
    continue
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == 0"] {
    if {![string match */RESET_B [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  puts "group $name: [llength $cells] cells"
  report_checks -to $pins -path_delay max -fields {fanout cap slew input_pin} -digits 3
}

# ports
puts "group input_ports"
report_checks -from [get_ports {s_axis_*}] -path_delay max -fields {fanout cap slew input_pin} -digits 3
puts "group output_ports"
report_checks -to [get_ports {m_axis_*}] -path_delay max -fields {fanout cap slew input_pin} -digits 3
