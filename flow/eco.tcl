source flow/stage.tcl
set ::clock_tree_built 1
open_modes 7_2_route
routing_layers
read_spef $results/7_2_route.spef
set parasitics extraction
set block [ord::get_db_block]

proc misses {} {
  set count 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      incr count
    }
  }
  expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# repair on the routed layout
# fill comes out for the new cells, the touched nets are routed again from what is left of their wires, and the layout is extracted again
set found [misses]
puts "eco: $found failing scenes and limit violations on the routed layout"
set report $results/7_2_route.drc.rpt
file delete $results/8_eco.drc.rpt
if {$found} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement
  set report $results/8_eco.drc.rpt
  detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
set violations [router_violations $report]
set antennas [check_antennas -report_file $results/8_eco_antenna.rpt]

# final database and netlist
# the database is written before extraction, which drops the router's patches
foreach name {8_eco final} {
  write_db $results/$name.odb
  write_def $results/$name.def
}
write_verilog $results/final.v

# supply feed points
# the chip's TopMetal2 grid crosses the block's TopMetal1 straps on horizontal lines, VDD and VSS alternating at half the pitch
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach net {VDD VSS} phase {0.25 0.75} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_supply_layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$die yMin] / double($dbu) + $phase * $chip_grid_pitch}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $chip_grid_pitch}]} {
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  dict set feeds $net $points
}
set sources [open $results/power_sources.toml w]
puts $sources "# feed points where the block's $top_supply_layer straps cross the chip's TopMetal2 grid, lines $chip_grid_pitch um apart"
dict for {net points} $feeds {
  puts $sources "sources.$net = \["
  foreach point $points {
    puts $sources [format {  ["%s", %.3f, %.3f],} $top_supply_layer {*}$point]
  }
  puts $sources "\]"
}
close $sources

# static drop from those points
# an estimate at the fast corner, where the cells draw most, with one activity on every net
# the timer's own propagation from the inputs gives the multipliers' xor trees activities well over 1, which no workload reaches; sign-off runs with the workload's
set_power_activity -global -activity $ir_activity
dict for {net points} $feeds {
  set file [open $results/8_eco_$net.vsrc w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, %.1f, %.2f" {*}$point $top_strap_width [expr {$net eq "VDD" ? $ir_voltage : 0.0}]]
  }
  close $file
}
set_pdnsim_net_voltage -net VDD -voltage $ir_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  tee -file $results/8_eco_ir_$net.rpt [list analyze_power_grid -net $net -corner $ir_scene -vsrc $results/8_eco_$net.vsrc]
}

if {$found} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/8_eco.spef
  read_spef $results/8_eco.spef
}
report_stage 8_eco [list router_violations $violations antenna_nets $antennas]
