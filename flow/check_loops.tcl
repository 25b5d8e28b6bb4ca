# margins of the one-cycle loops at the slow corner, on a sign-off run's layout and parasitics
# each loop's worst setup path must keep its margin, and the base revision's record check loop its reserve for the J-lead change
source flow/settings.tcl
set out $::env(SIGNOFF_OUT)
set revision $::env(LOOP_REVISION)
set corner slow_1p08V_125C
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[glob $sram/*512x32*_$corner.lib $sram/*256x48*_$corner.lib]] {
  read_liberty $lib
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /
source constraints/ltl_func.sdc
set_propagated_clock [all_clocks]

proc data_pins {patterns} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $patterns] -filter "direction == input && is_clock == 0"] {
    if {![string match */RESET_B [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "loops: no data pin of $patterns"
  }
  return $pins
}

proc worst {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "loops: no path"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# tracker bin loop, from the profile read data and the run state into the run state
set tracker [data_pins {u_tracker.in_run* u_tracker.run_first* u_tracker.run_peak*}]
# accumulator loop, into the sum registers and the profile memories' port B, which the add writes in its own cycle
set accumulator [concat [data_pins {g_accum*.u_accum.sum_word* g_accum*.u_accum.old_sum_word*}] \
  [get_pins {u_profile*.u_macro/B_DIN* u_profile*.u_macro/B_BM* u_profile*.u_macro/B_WEN u_profile*.u_macro/B_MEN u_profile*.u_macro/B_ADDR*}]]
# record check loop, into every register that the taken decision loads
set check [data_pins $check_stage_loads]

set checks [list \
  tracker [all_registers -clock clk] $tracker [dict get $loop_margins tracker] \
  accumulator [all_registers -clock clk] $accumulator [dict get $loop_margins accumulator]]
if {$revision eq "jlead"} {
  lappend checks record_check [all_registers -clock clk] $check [dict get $loop_margins jlead_record_check]
} else {
  lappend checks record_check [get_cells $check_stage_anchor] $check [dict get $loop_margins record_check_reserve]
}

set failed 0
foreach {name from to margin} $checks {
  lassign [worst $from $to] slack start end
  set verdict [expr {$slack >= $margin ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s loop %-13s %7.3f ns, at least %.2f ns, %s to %s" $verdict $name $slack $margin $start $end]
}
if {$failed} {
  error "loops: $failed loops under their margin"
}
