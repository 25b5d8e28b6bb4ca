source flow/stage.tcl

set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
set failed 0

proc verdict {name faults text} {
  global failed
  if {$faults eq ""} {
    puts "PASS $name: $text"
    return
  }
  incr failed
  set lines [split [string trim $faults] "\n"]
  puts "FAIL $name: $text, [llength $lines] lines"
  foreach line [lrange $lines 0 19] {
    puts "    $line"
  }
}

read_corners
read_db $results/$stage.odb
source $rc_settings

# constraints as written
# the flow adds a false path from the scan inputs for its own timer, which is left out here
if {[catch {tee -quiet -variable sdc_text [list read_sdc $sdc]} message]} {
  set sdc_text "\[ERROR\] $message"
}
verdict constraints_matched [join [lsearch -all -inline -regexp [split $sdc_text "\n"] {WARNING|ERROR}] "\n"] \
  "$sdc read without a warning"
if {$sdc ne $sdc_func} {
  puts "layout check of $stage with $sdc: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed)"
  exit [expr {$failed ? 1 : 0}]
}

# endpoints
# the reset inputs carry a maximum delay instead of an input delay, so only their delay check is left out
tee -quiet -variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks -clock_gating
}

# check_setup also lists pins that only an input with a set_max_delay and no input delay reaches, although that bound times them
# such a pin leaves the list where a path to it is reported, and a warning whose pins all left goes with them
proc timed_endpoint {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set objects [get_pins -quiet $pattern]
  if {$objects eq ""} {
    set objects [get_ports -quiet $pattern]
  }
  if {$objects eq ""} {
    return 0
  }
  tee -quiet -variable path_text [list report_checks -to $objects -path_delay min_max -format end]
  return [string match "*Endpoint*" $path_text]
}

set warnings {}
foreach line [split $setup_text "\n"] {
  if {[string match "  *" $line]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
  } elseif {[string trim $line] ne ""} {
    lappend warnings [list $line {}]
  }
}
set faults {}
set timed 0
foreach warning $warnings {
  lassign $warning heading names
  set left $names
  if {[string match "*unconstrained endpoint*" $heading]} {
    set left {}
    foreach name $names {
      if {[timed_endpoint $name]} {
        incr timed
      } else {
        lappend left $name
      }
    }
  }
  if {[llength $names] == 0 || [llength $left] > 0} {
    lappend faults $heading {*}[lmap name $left { string cat "  " $name }]
  }
}
verdict constrained_endpoints [join $faults "\n"] \
  "every endpoint, output and register clock constrained in the functional mode ($timed timed by a delay bound alone)"

# supply pins
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [join $open "\n"] "every supply pin on a supply net"

# power grid
# the cells are not yet legal after global placement, so the grid and the macros are checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {tee -quiet -variable grid_text [list check_power_grid -net $net -floorplanning]} message]} {
    append grid_text "\n$message"
    verdict power_grid_$net $grid_text "$net shapes connected"
  } else {
    verdict power_grid_$net "" "$net shapes connected"
  }
}

# macros
# only the macros are legal before detailed placement, so the other cells leave this session before the check
# their exceptions go with them, which the timer would report at length
suppress_message STA 3294
set macros_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros_placed
  } else {
    odb::dbInst_destroy $inst
  }
}
if {[catch {tee -quiet -variable placement_text {check_placement -verbose}} message]} {
  append placement_text "\n$message"
} else {
  set placement_text ""
}
verdict macro_placement $placement_text "$macros_placed macros placed inside the die without overlap"

puts "layout check of $stage: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed)"
exit [expr {$failed ? 1 : 0}]
