source flow/settings.tcl
# the revision's own build folder
set results $::env(HANDOFF_BUILD)
set handoff $results/handoff
set step $::env(HANDOFF_STEP)
set scratch $results/handoff_$step
file mkdir $handoff

# abstract and netlist
# every layer that the block uses is blocked whole, since the chip routes over it only on TopMetal2
if {$step eq "abstract"} {
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/ltl.lef
  # fill cells carry no logic
  write_verilog -remove_cells $fill_cells $handoff/ltl.v

  # pin order
  # each pin's edge is the die edge that its shape touches, and its order counts from the south or west end of that edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } else {
          error "handoff: pin [$bterm getName] lies on no die edge"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set output [open $handoff/ltl_pins.csv w]
  puts $output "port,edge,layer,x_um,y_um,order"
  foreach edge {west north east south} along {4 3 4 3} {
    set order 0
    foreach row [lsort -real -index $along [lsearch -all -inline -index 1 $rows $edge]] {
      puts $output [format "%s,%s,%s,%.3f,%.3f,%d" {*}$row [incr order]]
    }
  }
  close $output
  exit
}

# timing views
# these sessions read the routed DEF with the kit's LEF, as sign-off does, so the parasitics and the resolved port budgets
# are the ones that it times
proc read_layout {} {
  global tech_lef cell_lef macro_lefs results
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $results/final.def
}

# parasitics and timing view of one corner
# each corner has a session of its own, since with several corners loaded the fast view takes the slow clock-to-output
if {$step in $corners} {
  set corner $step
  define_corners $corner
  foreach file [dict get $liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_layout
  file mkdir $scratch

  # extraction
  # the kit's rules hold one nominal model, so the slow corner takes every capacitance 12% higher and the fast corner 12% lower,
  # as sign-off does, through the unit in the file's header
  # the date is left empty, so that the same layout gives the same file
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $scratch/nominal.spef
  set scale [dict get {slow 1.12 fast 0.88 typical 1} $corner]
  set input [open $scratch/nominal.spef]
  set output [open $handoff/ltl_$corner.spef w]
  set unit 0
  while {[gets $input line] >= 0} {
    if {!$unit && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set unit 1
    } elseif {[regexp {^\*DATE } $line]} {
      set line {*DATE ""}
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $scratch/nominal.spef
  if {!$unit} {
    error "handoff: no capacitance unit in the extracted parasitics"
  }
  read_spef -corner $corner $handoff/ltl_$corner.spef

  # functional constraints without the port drivers
  # the timing view would count the driving cell of the clock port into every arc, so the copies read here leave it out
  foreach file {ltl_func.sdc ltl_common.tcl} {
    set input [open constraints/$file]
    set output [open $scratch/$file w]
    foreach line [split [read -nonewline $input] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $output $line
      }
    }
    close $input
    close $output
  }
  set ::clock_tree_built 1
  read_sdc $scratch/ltl_func.sdc
  set_propagated_clock [all_clocks]

  write_timing_model -scene $corner -library_name ltl_$corner -cell_name ltl $handoff/ltl_$corner.lib
  exit
}

# constraints of one mode at one corner
# the port budgets count from the mean clock arrival at the registers, which the constraints find on the routed tree, and
# sign-off finds it at each corner with that corner alone loaded, so each file has a session of its own
if {[regexp {^(.+)_([^_]+)$} $step -> mode corner] && $mode in [dict keys $sdc_modes] && $corner in $corners} {
  define_corners $corner
  foreach file [dict get $liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_layout
  read_spef -corner $corner $handoff/ltl_$corner.spef
  file mkdir $scratch
  set ::clock_tree_built 1
  read_sdc [dict get $sdc_modes $mode]
  set_propagated_clock [all_clocks]

  # plain constraints as the timer holds them
  # the units are stated, and the analysis type that the early and late derates need
  set_cmd_units -time ns -capacitance pF
  write_sdc -no_timestamp -digits 6 $scratch/written.sdc
  set input [open $scratch/written.sdc]
  set output [open $handoff/ltl_$step.sdc w]
  puts $output "current_design ltl"
  puts $output "set_units -time ns -capacitance pF"
  puts $output "set_operating_conditions -analysis_type on_chip_variation"
  while {[gets $input line] >= 0} {
    if {![regexp {^(#|current_design\M)} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  exit
}

error "handoff: no step $step"
