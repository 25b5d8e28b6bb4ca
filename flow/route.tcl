source flow/stage.tcl
set ::clock_tree_built 1

if {$::env(ROUTE_STEP) eq "global"} {
  open_modes 6_cts
  routing_layers

  # global route
  # the route ends in an error while any gcell overflows, so a congested layout stops here
  global_route -congestion_report_file $results/7_1_congestion.rpt
  set parasitics global_routing
  estimate_parasitics -global_routing
  foreach line [report_scenes $results/7_1_before_repair.timing.rpt] {
    puts "global route before repair: $line"
  }

  # repair on the global routes
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental

  # antennas
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_route -end_incremental
  set antennas [check_antennas -report_file $results/7_1_antenna.rpt]
  check_placement

  save_stage 7_1_global_route [list overflow 0 antenna_nets $antennas]

  # convergence
  # detailed routing takes most of the run, so it starts only from a layout that nearly meets timing
  set setup [tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} { worst_slack -max -scene $scene }]]
  set hold [tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} { worst_slack -min -scene $scene }]]
  if {$setup < -$route_setup_limit || $hold < -$route_hold_limit} {
    error [format "route: setup %.3f ns and hold %.3f ns at global route, beyond the limits of %.3f and %.3f" \
      $setup $hold $route_setup_limit $route_hold_limit]
  }
  exit
}

# the database keeps no guides, so the global route is run again, with the same result
open_modes 7_1_global_route
routing_layers
global_route

# fill before detailed routing
# plain fill cells only, since the decap cells break the kit's Metal1 rules
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $results/7_2_route.drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [router_violations $results/7_2_route.drc.rpt]
set antennas [check_antennas -report_file $results/7_2_antenna.rpt]
write_db $results/7_2_route.odb
write_def $results/7_2_route.def
write_verilog $results/7_2_route.v

# extraction
# the kit's rules are nominal, so both corners are timed on the same parasitics here, where sign-off spreads them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/7_2_route.spef
read_spef $results/7_2_route.spef
set parasitics extraction
report_stage 7_2_route [list router_violations $violations antenna_nets $antennas]
