source flow/settings.tcl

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

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  estimate_parasitics -placement
  set report $results/$stage.timing.rpt
  tee -quiet -file $report { report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 }
  tee -quiet -append -file $report { report_checks -path_delay min -scenes fast -digits 3 }
  tee -append -file $report { report_tns -digits 3 }
  tee -append -file $report { report_wns -digits 3 }
  tee -append -file $report { report_worst_slack -min -digits 3 }
  tee -append -file $report { report_design_area }
  puts [format "summary %s setup_wns %.3f tns %.3f hold_wns %.3f seconds %s" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [elapsed_run_time]]
}
