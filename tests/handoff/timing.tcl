source flow/settings.tcl
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# hand-off views
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_verilog $handoff/ltl.v
link_design ltl
read_spef $handoff/ltl_$corner.spef
read_sdc $::env(HANDOFF_SDC)

# checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# nets that drive a load and have no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
    puts "unannotated load: $name"
  }
}

# worst slack, of every path and of the paths to output ports
set side [dict get {slow max fast min} $corner]
set worst [worst_slack -$side]
set ends [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
  error "no constrained path ends at an output port"
}
set outputs [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 4

puts [format "handoff_timing %s %s %s %.6f %.6f %d" $mode $corner $side $worst $outputs $bare]
