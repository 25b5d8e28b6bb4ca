# insertion delay and skew of each clock from its port, on a sign-off run's layout and parasitics, at one corner
# the corner is loaded alone, as sign-off times it: slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
set out $::env(SIGNOFF_OUT)
set corner $::env(CLOCK_CORNER)
set macro_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib [list $platform/lib/sg13g2_stdcell_$corner.lib {*}[glob $sram/*512x32*_$macro_corner.lib $sram/*256x48*_$macro_corner.lib]] {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source constraints/ltl_func.sdc
set_propagated_clock [all_clocks]

foreach clock {clk ring_clk} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "clocks: no arrival at [get_full_name $pin]"
    }
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memories $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    error "clocks: no register clocked by $clock"
  }
  set registers [lsort -real $registers]
  puts [format "clocks %s %s registers %d insertion %.3f to %.3f ns skew %.3f ns" $corner $clock [llength $registers] \
    [lindex $registers 0] [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]
  if {[llength $memories]} {
    set memories [lsort -real $memories]
    puts [format "clocks %s %s memories %d insertion %.3f to %.3f ns" $corner $clock [llength $memories] \
      [lindex $memories 0] [lindex $memories end]]
  }
}
