source flow/settings.tcl

proc is_repeater {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# groups of at most size members, by cutting along the longer side
# each cut leaves whole groups on one side, so that every group but the last is full
proc split_by_place {members size} {
  set count [llength $members]
  if {$count <= $size} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set along [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$across >= $along ? 1 : 2}] $members]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_by_place [lrange $sorted $cut end] $size]
}

proc read_corners {} {
  global corners liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [dict get $liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# functional constraints and cells
# the layout timer checks the scan data pins even while scan_en holds them at 0, which sign-off does not, so the scan inputs are left out here
proc read_constraints {} {
  global sdc_func rc_settings layout_dont_use
  read_sdc $sdc_func
  set_false_path -from [get_ports {scan_in[*]}]
  source $rc_settings
  set_dont_use $layout_dont_use
}

proc open_stage {previous} {
  global results
  read_corners
  read_db $results/$previous.odb
  read_constraints
}

# both modes at the slow and fast corners, from the clock tree on
# the shift mode times the chains, which the functional mode holds still, so that they get hold repair too
proc open_modes {previous} {
  global liberty results
  set ::modes {func shift}
  foreach corner {slow fast} {
    foreach file [dict get $liberty $corner] {
      read_liberty $file
    }
  }
  read_db $results/$previous.odb
  read_mode_constraints
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
    }
  }
  set_mode func
}

proc read_mode_constraints {} {
  global sdc_modes rc_settings layout_dont_use macros sram_hold_uncertainty
  foreach {mode sdc} $sdc_modes {
    read_sdc -mode $mode $sdc
  }
  # scan inputs out of the functional mode, as in read_constraints
  set_mode func
  set_false_path -from [get_ports {scan_in[*]}]

  source $rc_settings
  set_dont_use $layout_dont_use

  # hold margin at the memories
  # repair keeps 0.1 ns more in hand at the memory inputs, whose hold time reaches 1.4 ns at the slow corner
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty [memory_clock_pins]
  }
  set_mode func
}

proc memory_clock_pins {} {
  global macros
  set pins {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "is_clock"] {
      if {![string match *BIST* [get_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_scenes {report} {
  set lines {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
      tee -quiet -append -file $report [list report_checks -path_delay $side -scenes $scene -fields {slew capacitance fanout} -digits 3]
    }
    set line [format "%s setup_wns %.3f tns %.3f hold_wns %.3f" $scene [worst_slack -max -scene $scene] \
      [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    tee -quiet -append -file $report [list puts $line]
    lappend lines $line
  }
  tee -quiet -append -file $report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  tee -quiet -append -file $report { report_design_area }
  return $lines
}

# routing layers and the share of their tracks that global routing keeps free
proc routing_layers {} {
  global min_routing_layer max_routing_layer layer_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# markers in a report of the router
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# standard cells without fill
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

# parasitics for the reports, from the placement until the nets are routed
set parasitics placement

proc save_stage {stage {notes {}}} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  report_stage $stage $notes
}

proc report_stage {stage {notes {}}} {
  global results parasitics
  set report $results/$stage.timing.rpt
  if {[info exists ::modes]} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } elseif {$parasitics eq "global_routing"} {
      estimate_parasitics -global_routing
    }
    file delete $report
    set worst {}
    foreach line [report_scenes $report] {
      puts "summary $stage $line"
      lassign $line scene - setup - tns - hold
      lappend worst [list $setup $tns $hold]
    }
    set setup [tcl::mathfunc::min {*}[lmap entry $worst { lindex $entry 0 }]]
    set tns [tcl::mathop::+ {*}[lmap entry $worst { lindex $entry 1 }]]
    set hold [tcl::mathfunc::min {*}[lmap entry $worst { lindex $entry 2 }]]
    puts [format "summary %s setup_wns %.3f tns %.3f hold_wns %.3f %scell_area %.0f seconds %.0f" $stage $setup $tns $hold \
      [join [lmap {key value} $notes { string cat "$key $value " }] ""] [cell_area] [elapsed_run_time]]
    return
  }
  estimate_parasitics -placement
  tee -quiet -file $report { report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 }
  tee -quiet -append -file $report { report_checks -path_delay min -scenes fast -digits 3 }
  tee -append -file $report { report_tns -digits 3 }
  tee -append -file $report { report_wns -digits 3 }
  tee -append -file $report { report_worst_slack -min -digits 3 }
  tee -append -file $report { report_design_area }
  puts [format "summary %s setup_wns %.3f tns %.3f hold_wns %.3f seconds %s" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [elapsed_run_time]]
}
