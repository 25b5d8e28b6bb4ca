source flow/settings.tcl
set handoff $results/handoff
file mkdir $handoff

# abstract and netlist
# every layer that the block uses is blocked whole, since the chip routes over it only on TopMetal2
if {$::env(HANDOFF_STEP) eq "abstract"} {
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/ltl.lef
  # fill cells carry no logic
  write_verilog -remove_cells $fill_cells $handoff/ltl.v
  exit
}

# parasitics and timing view of one corner
# each corner has a session of its own, since with several corners loaded the fast view takes the slow clock-to-output
set corner $::env(HANDOFF_STEP)
define_corners $corner
foreach file [dict get $liberty $corner] {
  read_liberty -corner $corner $file
}
read_db $results/final.odb
set scratch $results/handoff_$corner
file mkdir $scratch

# extraction
# the kit's rules hold one nominal model, so the slow corner takes every capacitance 12% higher and the fast corner 12% lower,
# as sign-off does, through the unit in the file's header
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

# timing view
write_timing_model -corner $corner -library_name ltl_$corner -cell_name ltl $handoff/ltl_$corner.lib
puts [format "handoff %s setup_wns %.3f hold_wns %.3f" $corner [worst_slack -max] [worst_slack -min]]
