# slow-corner slack of the two loops that can't take another cycle, on a sign-off run's layout and parasitics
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
source constraints/ltl_func.sdc
# clocks through the routed tree, as sign-off times them
set_propagated_clock [all_clocks]

# tracker loop
# the run state that each bin decides from the state the previous bin left
set tracker [get_cells {u_tracker.in_run* u_tracker.run_first* u_tracker.run_peak*}]

# accumulator loop
# the sum register and the port B word, after the registered read and the forwarding mux
set accumulator [get_cells {g_accum*.u_accum.sum_word* g_accum*.u_accum.old_sum_word*}]

# record check loop
# the last record's lead, and in the J-lead revision its fraction, decide whether the next run is taken, which loads them again
set check [get_cells -quiet {u_tracker.last_lead* u_tracker.last_fraction*}]

foreach {name cells} [list tracker $tracker accumulator $accumulator check $check] {
  if {[llength $cells] == 0} {
    error "loops: no register of the $name loop found"
  }
  set data_pins [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
  puts "loop $name: [llength $cells] registers, worst path into them"
  report_checks -to $data_pins -path_delay max -digits 3
  puts "loop $name: register to register"
  report_checks -from $cells -to $data_pins -path_delay max -digits 3 -format end
}
