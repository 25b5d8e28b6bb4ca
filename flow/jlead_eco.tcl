source flow/stage.tcl
set ::clock_tree_built 1

# base layout in, J-lead revision out
set base $results
open_modes final
routing_layers
read_spef $base/7_2_route.spef
set parasitics extraction
set results $::env(ECO_RESULTS)
file mkdir $results
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc sinks {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

# registers of the base layout by name
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^(.+?)\$_[A-Z0-9_]+$} [plain [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the base layout"
  }
  dict get $::registers $name
}
proc register_net {name} {
  [[register $name] findITerm Q] getNet
}

# positions before the change, to count what moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set base_count [dict size $before]
set added {}

# fill comes out now and goes back after the new cells are placed
remove_fillers
global_route -start_incremental

# new registers
# each takes its name from the revision's own synthesis, joins the nearest clock leaf of its group with a place left under
# the fanout limit, and takes its reset from the nearest reset leaf of the same group with room
set file [open $::env(ECO_SYNTH)]
set synthesis [read $file]
close $file
set flop_master [[register u_tracker.lead_index\[0\]] getMaster]
set port_buffer_master sg13g2_buf_2
set eco_padding 1

proc group_nets {prefix pin} {
  set nets {}
  dict for {name inst} $::registers {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict lappend nets $net [place_of $inst]
      }
    }
  }
  return $nets
}

proc nearest_with_room {nets point} {
  global fanout_limit
  set best {}
  dict for {net places} $nets {
    if {[sinks $net] >= $fanout_limit} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    set gap [distance [list $x $y] $point]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap $x $y]
    }
  }
  if {$best eq {}} {
    error "eco: no net with room near $point"
  }
  return $best
}

proc add_register {name group near} {
  global block flop_master synthesis added
  if {[dict exists $::registers $name]} {
    error "eco: register $name is already in the base layout"
  }
  if {![regexp "\\\\([string map {[ \\[ ] \\] . \\.} $name]\\\$_\[A-Z0-9_\]+) " $synthesis -> instance]} {
    error "eco: register $name is not in the revision's synthesis"
  }
  set inst [odb::dbInst_create $block $flop_master [escaped $instance]]
  set output [odb::dbNet_create $block [escaped $name]]
  [$inst findITerm Q] connect $output
  lassign [nearest_with_room [group_nets $group CLK] $near] clock - x y
  [$inst findITerm CLK] connect $clock
  lassign [nearest_with_room [group_nets $group RESET_B] [list $x $y]] reset
  [$inst findITerm RESET_B] connect $reset
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  dict set ::registers $name $inst
  lappend added $inst
  puts "eco: register $name on leaf [$clock getName] ([sinks $clock] sinks), reset [$reset getName]"
  return $inst
}

# edge filter enable, carried like every back-end field from the ring to each slot
set enable_source [register_net u_ring.ring_q\[88\]]
set candidate [add_register u_ring.candidate_q\[160\] u_ring.candidate_q [place_of [register u_ring.ring_q\[88\]]]]
[$candidate findITerm D] connect $enable_source
set staged [add_register u_ring.staged_q\[160\] u_ring.staged_q [place_of $candidate]]
[$staged findITerm D] connect [register_net u_ring.candidate_q\[160\]]
foreach slot {0 1} {
  set back [add_register u_ring.g_slot\[$slot\].back_q\[288\] u_ring.g_slot\[$slot\].back_q [place_of [register u_tracker.walk_slot]]]
  [$back findITerm D] connect [register_net u_ring.staged_q\[160\]]
}

# fraction of the lead position and the last record's fraction
for {set bit 0} {$bit < 6} {incr bit} {
  add_register u_tracker.lead_fraction\[$bit\] u_tracker. [place_of [register u_tracker.lead_index\[$bit\]]]
  add_register u_tracker.last_fraction\[$bit\] u_tracker. [place_of [register u_tracker.last_lead\[$bit\]]]
}

# patch logic
# the patch netlist is the synthesis of the change's logic, and its ports meet the base layout at these nets
set taken [[[register u_tracker.record_write_enable] findITerm D] getNet]
set lead_valid [register_net u_tracker.lead_valid]
set run_valid [odb::dbNet_create $block eco_net_run_valid]
set ports [dict create lead_valid $lead_valid walk_slot [register_net u_tracker.walk_slot] \
  last_lead_valid [register_net u_tracker.last_lead_valid] lead_taken $taken run_valid $run_valid]
# the low product bits that the base layout dropped are dropped by the patch too
for {set bit 0} {$bit < 21} {incr bit} {
  if {[dict exists $registers u_tracker.product_low\[$bit\]]} {
    dict set ports product_low\[$bit\] [register_net u_tracker.product_low\[$bit\]]
  }
}
for {set bit 0} {$bit < 13} {incr bit} {
  if {[dict exists $registers u_tracker.product_high\[$bit\]]} {
    dict set ports product_high\[$bit\] [register_net u_tracker.product_high\[$bit\]]
  }
}
foreach slot {0 1} {
  dict set ports edge_filter\[$slot\] [register_net u_ring.g_slot\[$slot\].back_q\[288\]]
  for {set row 0} {$row < 4} {incr row} {
    # bit 0 of row r's centre lead in a slot's back-end fields
    dict set ports centre_lead_odd\[[expr {4 * $slot + $row}]\] [register_net u_ring.g_slot\[$slot\].back_q\[[expr {72 * $row + 58}]\]]
  }
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set ports walk_row\[$bit\] [register_net u_tracker.walk_row\[$bit\]]
}
for {set bit 0} {$bit < 11} {incr bit} {
  dict set ports lead_index\[$bit\] [register_net u_tracker.lead_index\[$bit\]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set ports last_lead\[$bit\] [register_net u_tracker.last_lead\[$bit\]]
  dict set ports lead_fraction\[$bit\] [register_net u_tracker.lead_fraction\[$bit\]]
  dict set ports last_fraction\[$bit\] [register_net u_tracker.last_fraction\[$bit\]]
  foreach {port name} {lead_fraction_next lead_fraction last_fraction_next last_fraction} {
    set data [odb::dbNet_create $block eco_net_${name}_$bit]
    [[register u_tracker.$name\[$bit\]] findITerm D] connect $data
    dict set ports $port\[$bit\] $data
  }
}

set file [open $::env(ECO_PATCH)]
set patch [read $file]
close $file
set patch_cells {}
foreach {- master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $patch] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_[string trim $name _]]
  foreach {- pin signal} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    if {[dict exists $ports $signal]} {
      set net [dict get $ports $signal]
    } elseif {[regexp {^_\d+_$} $signal]} {
      set net [$block findNet eco_net_[string trim $signal _]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[string trim $signal _]]
      }
    } else {
      error "eco: patch signal $signal of $name has no place in the layout"
    }
    if {$net eq "NULL"} {
      error "eco: patch port $signal of $name is not connected in the layout"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend patch_cells $inst
  lappend added $inst
}

# outputs of the patch that must be driven
foreach signal [dict keys $ports] {
  set net [dict get $ports $signal]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "eco: $signal has no driver after the patch"
  }
}

# loads of the base nets within the fanout limit
# where the patch takes a base net over the limit, a buffer drives the patch's pins on it, and if the net is still over,
# the base loads with the most setup slack move behind that buffer too
proc pin_slack {iterm} {
  set name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  if {[catch {get_property [get_pins $name] slack_max} slack] || $slack eq "INF"} {
    return -1e9
  }
  return $slack
}
set port_buffers 0
foreach net [lsort -unique [dict values $ports]] {
  if {[sinks $net] <= $fanout_limit} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] eco_cell_port_buffer_$port_buffers]
  set output [odb::dbNet_create $block eco_net_port_buffer_$port_buffers]
  [$buffer findITerm X] connect $output
  set base_loads {}
  foreach iterm [lmap iterm [$net getITerms] { set iterm }] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $patch_cells [$iterm getInst]] >= 0} {
      $iterm disconnect
      $iterm connect $output
    } else {
      lappend base_loads [list $iterm [pin_slack $iterm]]
    }
  }
  [$buffer findITerm A] connect $net
  foreach load [lsort -real -decreasing -index 1 $base_loads] {
    if {[sinks $net] <= $fanout_limit} {
      break
    }
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
    puts "eco: [plain [[[lindex $load 0] getInst] getName]] moves behind the patch's buffer on [plain [$net getName]]"
  }
  lappend patch_cells $buffer
  lappend added $buffer
  incr port_buffers
  puts "eco: [plain [$net getName]] reaches the patch through a buffer, [sinks $net] sinks left on it"
}

# the run goes on only past the filter
# every load of the old valid moves to the filtered one, but for the patch itself and the scan path
set moved_loads 0
foreach iterm [lmap iterm [$lead_valid getITerms] { set iterm }] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [lsearch -exact $patch_cells $inst] >= 0 || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  $iterm disconnect
  $iterm connect $run_valid
  incr moved_loads
}
if {$moved_loads == 0} {
  error "eco: the valid of the check stage had no functional load"
}
puts "eco: $moved_loads loads of [$lead_valid getName] now take the filtered valid"

# places of the patch cells
# each patch cell starts at the mean place of the cells it connects to, repeated until the places settle
set anchors {}
foreach inst $patch_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} {
        lappend points $neighbour
      }
    }
  }
  dict set anchors $inst [lsort -unique $points]
}
foreach inst $patch_cells {
  $inst setLocation {*}[place_of [register u_tracker.lead_valid]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $patch_cells {
    set places [lmap neighbour [dict get $anchors $inst] { place_of $neighbour }]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
    $inst setLocation $x $y
  }
}
foreach inst $patch_cells {
  $inst setPlacementStatus PLACED
}

# legal places for the new cells only
# every cell of the base layout is locked while the new ones are legalized, and each new cell keeps a free site on either
# side, since the router found no clean access to a patch pin packed against a base register
foreach inst $added {
  dpl::set_padding_inst $inst $eco_padding $eco_padding
}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

# scan chains
# each new register joins the nearest chain of its clock, ahead of the nearest chain register
set chains {}
set file [open $base/chains.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line chain domain position name
  dict lappend chains $chain [list $domain $name]
}
close $file
foreach inst [lmap inst $added { expr {[is_register $inst] ? $inst : [continue]} }] {
  set point [place_of $inst]
  set best {}
  dict for {chain members} $chains {
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] domain name
      if {$domain ne "clk"} {
        continue
      }
      set next [$block findInst $name]
      set gap [distance [place_of $next] $point]
      if {$best eq {} || $gap < [lindex $best 2]} {
        set best [list $chain $index $gap]
      }
    }
  }
  lassign $best chain index
  set next [$block findInst [lindex [dict get $chains $chain] $index 1]]
  set scan_in [[$next findITerm SCD] getNet]
  set scan_enable [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $scan_in
  if {[sinks $scan_enable] >= $fanout_limit} {
    lassign [nearest_with_room [group_nets {} SCE] $point] scan_enable
  }
  [$inst findITerm SCE] connect $scan_enable
  dict set chains $chain [linsert [dict get $chains $chain] $index [list clk [$inst getName]]]
  puts "eco: [plain [$inst getName]] joins chain $chain at position $index"
}
set file [open $results/chains.txt w]
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $file "$chain [lindex $member 0] $position [lindex $member 1]"
    incr position
  }
}
close $file

# routing of the touched nets
global_connect
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $results/8_jlead.drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# the database is written before extraction, which drops the router's patches
proc write_layout {} {
  global results
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog $results/final.v
}
write_layout
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/8_jlead.spef
read_spef $results/8_jlead.spef

# post-route repair
# only where a scene fails or a limit is broken, as on the base layout, and every cell it adds counts against the budget
proc misses {} {
  set count 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      incr count
    }
  }
  expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set found [misses]
puts "eco: $found failing scenes and limit violations after routing"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report $results/8_jlead.drc.rpt
if {$found} {
  set count [llength [$block getInsts]]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
      lappend added $inst
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement
  set report $results/8_jlead_repair.drc.rpt
  detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  write_layout
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/8_jlead.spef
  read_spef $results/8_jlead.spef
}
set violations [router_violations $report]
set antennas [check_antennas -report_file $results/8_jlead_antenna.rpt]

# clock leaves near the tracker, after the change
# the same leaves as the base layout's report, each now within the fanout limit
set reach [expr {round($tracker_reach * $dbu)}]
set tracker_places {}
foreach inst [$block getInsts] {
  if {[string first u_tracker. [plain [$inst getName]]] == 0 && [is_register $inst]} {
    lappend tracker_places [$inst getLocation]
  }
}
proc near_tracker {inst} {
  lassign [$inst getLocation] x y
  foreach place $::tracker_places {
    if {abs($x - [lindex $place 0]) <= $::reach && abs($y - [lindex $place 1]) <= $::reach} {
      return 1
    }
  }
  return 0
}
set file [open $results/tracker_leaves.rpt w]
puts $file [format "%-40s %-16s %6s %8s %6s" leaf driver sinks tracker spare]
set leaves 0
set worst 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set registers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [is_register [$iterm getInst]] ? [$iterm getInst] : [continue]} }]
  if {![llength [lmap inst $registers { expr {[near_tracker $inst] ? 1 : [continue]} }]]} {
    continue
  }
  set own [llength [lmap inst $registers { expr {[string first u_tracker. [plain [$inst getName]]] == 0 ? 1 : [continue]} }]]
  puts $file [format "%-40s %-16s %6d %8d %6d" [$net getName] [[[[$net getFirstOutput] getInst] getMaster] getName] \
    [llength $registers] $own [expr {$fanout_limit - [llength $registers]}]]
  incr leaves
  set worst [expr {max($worst, [llength $registers])}]
}
puts $file "$leaves leaves within $tracker_reach um of a tracker register, the fullest with $worst sinks"
close $file

# what changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set new_cells [llength $added]
puts "eco: $new_cells cells added ([llength [lmap inst $added { expr {[is_register $inst] ? 1 : [continue]} }]] registers), $moved base cells moved"

# new cells for the records
set file [open $results/added_cells.txt w]
foreach inst $added {
  puts $file "[plain [$inst getName]] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file

report_stage 8_jlead [list router_violations $violations antenna_nets $antennas cells_added $new_cells cells_moved $moved]
