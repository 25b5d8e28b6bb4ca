source flow/stage.tcl
set ::clock_tree_built 1

# base layout in, J-lead revision out
# the change is wired from the base layout's spare cells, so every cell, fill included, keeps its place and only the metal
# layers and their vias change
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

proc mean_place {places} {
  set count [llength $places]
  list [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double($count))}]
}

proc sinks {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

# the base layout's cells, to prove at the end that none was added, moved or changed
# the taken spare flops are renamed, so cells are known by their database id
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

# free spare cells by master
# a spare is free while no output pin is connected
set free {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] || [llength [lmap iterm $outputs { expr {[$iterm getNet] ne "NULL" ? 1 : [continue]} }]]} {
    continue
  }
  dict lappend free [[$inst getMaster] getName] $inst
}
puts "eco: free spares [join [lmap {master insts} $free { string cat "$master [llength $insts]" }] {, }]"

# a spare leaves its ties, and every net it touches is routed again
set touched {}
set used {}
proc take_spare {inst role} {
  global free touched used
  set master [[$inst getMaster] getName]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
      $iterm disconnect
    }
  }
  lappend used [list $inst $role [$inst getName]]
  return $inst
}
proc nearest_spare {master point} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "eco: no free spare $master is left"
  }
  set best {}
  foreach inst [dict get $free $master] {
    set gap [distance [place_of $inst] $point]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  lindex $best 0
}
# the reset trees are dont-touch against repair, so a net of theirs is opened for the new pin alone
proc connect {iterm net} {
  global touched
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [$iterm getNet] 1
    $iterm disconnect
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set touched $net 1
}

global_route -start_incremental

# new registers
# each is a spare flop near the base register that it works beside, renamed as the revision's own synthesis names the
# register, which changes no mask; it joins the nearest clock leaf of its group with a place left under the fanout limit,
# and the nearest reset leaf of the same group with room
set file [open $::env(ECO_SYNTH)]
set synthesis [read $file]
close $file
set flop_master [[[register u_tracker.lead_index\[0\]] getMaster] getName]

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
    set gap [distance [mean_place $places] $point]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq {}} {
    error "eco: no net with room near $point"
  }
  lindex $best 0
}

proc add_register {name group near} {
  global block flop_master synthesis
  if {[dict exists $::registers $name]} {
    error "eco: register $name is already in the base layout"
  }
  if {![regexp "\\\\([string map {[ \\[ ] \\] . \\.} $name]\\\$_\[A-Z0-9_\]+) " $synthesis -> instance]} {
    error "eco: register $name is not in the revision's synthesis"
  }
  set inst [take_spare [nearest_spare $flop_master $near] $name]
  $inst rename [escaped $instance]
  set output [odb::dbNet_create $block [escaped $name]]
  connect [$inst findITerm Q] $output
  set point [place_of $inst]
  set clock [nearest_with_room [group_nets $group CLK] $point]
  connect [$inst findITerm CLK] $clock
  set reset [nearest_with_room [group_nets $group RESET_B] $point]
  connect [$inst findITerm RESET_B] $reset
  dict set ::registers $name $inst
  puts "eco: register $name is spare [lindex $::used end 2], on leaf [$clock getName] ([sinks $clock] sinks), reset [$reset getName]"
  return $inst
}

# edge filter enable, carried like every back-end field from the ring to each slot
set enable_source [register_net u_ring.ring_q\[88\]]
set candidate [add_register u_ring.candidate_q\[160\] u_ring.candidate_q [place_of [register u_ring.ring_q\[88\]]]]
connect [$candidate findITerm D] $enable_source
set staged [add_register u_ring.staged_q\[160\] u_ring.staged_q [place_of $candidate]]
connect [$staged findITerm D] [register_net u_ring.candidate_q\[160\]]
foreach slot {0 1} {
  set back [add_register u_ring.g_slot\[$slot\].back_q\[288\] u_ring.g_slot\[$slot\].back_q [place_of [register u_tracker.walk_slot]]]
  connect [$back findITerm D] [register_net u_ring.staged_q\[160\]]
}

# lead sum bits 8 to 20 and the centre product of the run and of the last record
set check_registers {fraction 6 low 7 centre_product 6}
foreach {name width} $check_registers {
  for {set bit 0} {$bit < $width} {incr bit} {
    add_register u_tracker.lead_$name\[$bit\] u_tracker. [place_of [register u_tracker.lead_index\[$bit\]]]
    add_register u_tracker.last_$name\[$bit\] u_tracker. [place_of [register u_tracker.last_lead\[[expr {$bit % 6}]\]]]
  }
}

# patch logic
# the patch netlist is the synthesis of the change's logic onto the spare gates, and its ports meet the base layout at these nets
set taken [[[register u_tracker.record_write_enable] findITerm D] getNet]
set lead_valid [register_net u_tracker.lead_valid]
set run_valid [odb::dbNet_create $block eco_net_run_valid]
set ports [dict create lead_valid $lead_valid walk_slot [register_net u_tracker.walk_slot] \
  last_lead_valid [register_net u_tracker.last_lead_valid] lead_taken $taken run_valid $run_valid]
# the base layout keeps no product bit under 8, since none reaches the lead index
for {set bit 8} {$bit < 21} {incr bit} {
  dict set ports product_low\[$bit\] [register_net u_tracker.product_low\[$bit\]]
}
for {set bit 0} {$bit < 13} {incr bit} {
  dict set ports product_high\[$bit\] [register_net u_tracker.product_high\[$bit\]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set ports product_centre\[$bit\] [register_net u_tracker.product_centre\[$bit\]]
}
foreach slot {0 1} {
  dict set ports edge_filter\[$slot\] [register_net u_ring.g_slot\[$slot\].back_q\[288\]]
  for {set row 0} {$row < 4} {incr row} {
    # bit 0 of row r's centre lead in a slot's back-end fields
    dict set ports centre_lead_odd\[[expr {4 * $slot + $row}]\] [register_net u_ring.g_slot\[$slot\].back_q\[[expr {72 * $row + 58}]\]]
  }
  # pitch inverse bits 0 to 5
  for {set bit 0} {$bit < 6} {incr bit} {
    dict set ports pitch_inverse_low\[[expr {6 * $slot + $bit}]\] [register_net u_ring.g_slot\[$slot\].back_q\[[expr {311 + $bit}]\]]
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
}
foreach {name width} $check_registers {
  for {set bit 0} {$bit < $width} {incr bit} {
    foreach register [list lead_$name last_$name] {
      dict set ports $register\[$bit\] [register_net u_tracker.$register\[$bit\]]
      set data [odb::dbNet_create $block eco_net_${register}_$bit]
      connect [[register u_tracker.$register\[$bit\]] findITerm D] $data
      dict set ports ${register}_next\[$bit\] $data
    }
  }
}

# the patch's cells and their pins
set file [open $::env(ECO_PATCH)]
set patch [read $file]
close $file
set cells {}
foreach {- master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $patch] {
  set pins {}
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
    lappend pins $pin $net
  }
  dict set cells [string trim $name _] [list $master $pins]
}

# places of the patch cells
# each cell starts at the mean place of the base cells and other patch cells that it shares nets with, repeated until the
# places settle; the cells are then given the nearest free spares of their masters, the closest pairs first, and the
# places are found again from the spares taken, twice over
set patch_nets {}
dict for {name cell} $cells {
  foreach {pin net} [lindex $cell 1] {
    dict lappend patch_nets $net $name
  }
}
set fixed {}
dict for {net members} $patch_nets {
  dict set fixed $net [lmap iterm [$net getITerms] { place_of [$iterm getInst] }]
}
proc settle {places rounds} {
  global cells patch_nets fixed
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name cell} $cells {
      set points {}
      foreach {pin net} [lindex $cell 1] {
        lappend points {*}[dict get $fixed $net]
        foreach other [dict get $patch_nets $net] {
          if {$other ne $name && [dict exists $places $other]} {
            lappend points [dict get $places $other]
          }
        }
      }
      dict set places $name [mean_place $points]
    }
  }
  return $places
}

# the bank's clusters are the last that the spare stage made
set clusters 0
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> index]} {
    set clusters [expr {max($clusters, [scan $index %d] + 1)}]
  }
}
set bank_first [expr {$clusters - [tcl::mathop::* {*}$spare_bank_size]}]
proc in_bank {inst} {
  expr {[regexp "^$::spare_prefix\(\\d+\)_" [$inst getName] -> index] && [scan $index %d] >= $::bank_first}
}

# a patch cell whose inputs come from far registers would otherwise take a grid spare on the way to them, and the
# patch's own paths would then cross the die, so the bank's spares are given out first
proc assign {places} {
  global cells free
  set given {}
  set taken {}
  foreach pool {bank all} {
    set pairs {}
    dict for {name cell} $cells {
      set master [lindex $cell 0]
      if {![dict exists $free $master]} {
        error "eco: no spare $master in the base layout"
      }
      if {[dict exists $given $name]} {
        continue
      }
      foreach inst [dict get $free $master] {
        if {$pool eq "all" || [in_bank $inst]} {
          lappend pairs [list $name $inst [distance [place_of $inst] [dict get $places $name]]]
        }
      }
    }
    foreach pair [lsort -integer -index 2 $pairs] {
      lassign $pair name inst
      if {[dict exists $given $name] || [dict exists $taken $inst]} {
        continue
      }
      dict set given $name $inst
      dict set taken $inst 1
    }
  }
  if {[dict size $given] != [dict size $cells]} {
    error "eco: [expr {[dict size $cells] - [dict size $given]}] patch cells found no free spare"
  }
  return $given
}
set places [settle {} 30]
for {set round 0} {$round < 3} {incr round} {
  set given [assign $places]
  set spare_places [dict map {name inst} $given { place_of $inst }]
  set places [settle $spare_places 1]
}
set wire 0
dict for {name inst} $given {
  set wire [expr {$wire + [distance [place_of $inst] [dict get $places $name]]}]
}
puts [format "eco: %d patch cells on spares, %.0f um from their ideal places on average" [dict size $given] \
  [expr {$wire / double($dbu) / [dict size $given]}]]

set patch_cells {}
dict for {name inst} $given {
  take_spare $inst $name
  foreach {pin net} [lindex [dict get $cells $name] 1] {
    connect [$inst findITerm $pin] $net
  }
  lappend patch_cells $inst
}

# outputs of the patch that must be driven
foreach signal [dict keys $ports] {
  set net [dict get $ports $signal]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "eco: $signal has no driver after the patch"
  }
}

# loads of the base nets within the fanout limit
# where the patch takes a base net over the limit, a spare buffer drives the patch's pins on it, and if the net is still
# over, the base loads with the most setup slack move behind that buffer too
proc pin_slack {iterm} {
  set name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  if {[catch {get_property [get_pins $name] slack_max} slack] || $slack eq "INF"} {
    return -1e9
  }
  return $slack
}
# a base net whose worst path keeps under tap_slack also gives the patch its own buffer, so that the patch's wire does not
# load the base path; the walk's slot register, which starts the lead product, is such a net at 7.40 ns
set tap_slack 0.5
proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[catch {get_property [get_pins $name] slack_max} slack] || $slack eq "INF"} {
        return 1e9
      }
      return $slack
    }
  }
  return 1e9
}
set port_buffers 0
foreach net [lsort -unique [dict values $ports]] {
  set critical [expr {[driver_slack $net] < $tap_slack}]
  if {[sinks $net] <= $fanout_limit && !$critical} {
    continue
  }
  set patch_loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ([$iterm getInst] in $patch_cells) ? $iterm : [continue]} }]
  # the buffer of a critical net stands by its driver, so that the base path sees one short stub
  if {$critical} {
    set near [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [place_of [$iterm getInst]] : [continue]} }] 0]
  } else {
    set near [mean_place [lmap iterm $patch_loads { place_of [$iterm getInst] }]]
  }
  set buffer [take_spare [nearest_spare $spare_buffer $near] "buffer of [plain [$net getName]]"]
  set output [odb::dbNet_create $block eco_net_port_buffer_$port_buffers]
  connect [$buffer findITerm X] $output
  set base_loads {}
  foreach iterm [lmap iterm [$net getITerms] { set iterm }] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getInst] in $patch_cells} {
      connect $iterm $output
    } else {
      lappend base_loads [list $iterm [pin_slack $iterm]]
    }
  }
  connect [$buffer findITerm A] $net
  foreach load [lsort -real -decreasing -index 1 $base_loads] {
    if {[sinks $net] <= $fanout_limit} {
      break
    }
    connect [lindex $load 0] $output
    puts "eco: [plain [[[lindex $load 0] getInst] getName]] moves behind the patch's buffer on [plain [$net getName]]"
  }
  lappend patch_cells $buffer
  incr port_buffers
  puts "eco: [plain [$net getName]] reaches the patch through [$buffer getName], [sinks $net] sinks left on it"
}

# the run goes on only past the filter
# every load of the old valid moves to the filtered one, but for the patch itself and the scan path
set moved_loads 0
foreach iterm [lmap iterm [$lead_valid getITerms] { set iterm }] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst in $patch_cells || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  connect $iterm $run_valid
  incr moved_loads
}
if {$moved_loads == 0} {
  error "eco: the valid of the check stage had no functional load"
}
puts "eco: $moved_loads loads of [$lead_valid getName] now take the filtered valid"

# long patch nets
# a spare gate of the smallest size drives a short wire only, so a patch net whose loads reach farther than 150 um
# from its driver is driven through the nearest free spare buffer
set long_net_reach 150
set long_buffers 0
foreach inst [lmap inst $patch_cells { set inst }] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set here [place_of $inst]
    set reach 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set reach [expr {max($reach, [distance $here [place_of [$load getInst]]])}]
      }
    }
    if {$reach <= $long_net_reach * $dbu} {
      continue
    }
    set buffer [take_spare [nearest_spare $spare_buffer $here] "buffer of [plain [$net getName]]"]
    set output [odb::dbNet_create $block eco_net_long_buffer_$long_buffers]
    connect [$buffer findITerm X] $output
    foreach load [lmap load [$net getITerms] { set load }] {
      if {[$load isInputSignal]} {
        connect $load $output
      }
    }
    connect [$buffer findITerm A] $net
    lappend patch_cells $buffer
    incr long_buffers
    puts [format "eco: %s reaches %.0f um, driven through %s" [plain [$net getName]] [expr {$reach / double($dbu)}] \
      [$buffer getName]]
  }
}

# scan chains
# each new register joins the nearest chain of its clock, ahead of the nearest chain register
# a new register's clock comes from a leaf of its group, later than its chain neighbour's by up to 0.15 ns at the fast
# corner, so its scan input passes the nearest free spare delay cell for hold
set chains {}
set scan_delays 0
set file [open $base/chains.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line chain domain position name
  dict lappend chains $chain [list $domain $name]
}
close $file
foreach {inst role spare} [concat {*}$used] {
  if {![is_register $inst]} {
    continue
  }
  set point [place_of $inst]
  set best {}
  dict for {chain members} $chains {
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] domain name
      if {$domain ne "clk"} {
        continue
      }
      set gap [distance [place_of [$block findInst $name]] $point]
      if {$best eq {} || $gap < [lindex $best 2]} {
        set best [list $chain $index $gap]
      }
    }
  }
  lassign $best chain index
  set next [$block findInst [lindex [dict get $chains $chain] $index 1]]
  set scan_in [[$next findITerm SCD] getNet]
  set scan_enable [[$next findITerm SCE] getNet]
  connect [$next findITerm SCD] [[$inst findITerm Q] getNet]
  set delay [take_spare [nearest_spare $spare_delay $point] "scan input of [$inst getName]"]
  set delayed [odb::dbNet_create $block eco_net_scan_delay_$scan_delays]
  connect [$delay findITerm A] $scan_in
  connect [$delay findITerm X] $delayed
  connect [$inst findITerm SCD] $delayed
  incr scan_delays
  if {[sinks $scan_enable] >= $fanout_limit} {
    set scan_enable [nearest_with_room [group_nets {} SCE] $point]
  }
  connect [$inst findITerm SCE] $scan_enable
  dict set chains $chain [linsert [dict get $chains $chain] $index [list clk [$inst getName]]]
  puts "eco: [$inst getName] joins chain $chain at position $index"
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
# their old wires go, and the router lays them again around the fixed cells and fill
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
check_placement
detailed_route -output_drc $results/8_jlead.drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# every cell as it was
set changed {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $before $id]} {
    lappend changed "[$inst getName] added"
  } elseif {[dict get $before $id] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "[$inst getName] moved or changed"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend changed "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
  error "eco: the base layers changed: [join [lrange $changed 0 9] {, }]"
}

# the database is written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/8_jlead.spef
read_spef $results/8_jlead.spef

# no cell can be added, so a miss is reported and left to sign-off
proc misses {} {
  set count 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      incr count
    }
  }
  expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
puts "eco: [misses] failing scenes and limit violations after routing"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [router_violations $results/8_jlead.drc.rpt]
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
  set members [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [is_register [$iterm getInst]] ? [$iterm getInst] : [continue]} }]
  if {![llength [lmap inst $members { expr {[near_tracker $inst] ? 1 : [continue]} }]]} {
    continue
  }
  set own [llength [lmap inst $members { expr {[string first u_tracker. [plain [$inst getName]]] == 0 ? 1 : [continue]} }]]
  puts $file [format "%-40s %-16s %6d %8d %6d" [$net getName] [[[[$net getFirstOutput] getInst] getMaster] getName] \
    [llength $members] $own [expr {$fanout_limit - [llength $members]}]]
  incr leaves
  set worst [expr {max($worst, [llength $members])}]
}
puts $file "$leaves leaves within $tracker_reach um of a tracker register, the fullest with $worst sinks"
close $file

# spares taken, for the records
set file [open $results/spares_used.txt w]
foreach {inst role spare} [concat {*}$used] {
  puts $file "$spare [[$inst getMaster] getName] [$inst getLocation] [plain $role]"
}
close $file
set registers_taken [llength [lmap {inst role spare} [concat {*}$used] { expr {[is_register $inst] ? 1 : [continue]} }]]
puts "eco: [llength $used] spares taken ($registers_taken registers), no cell added or moved"

report_stage 8_jlead [list router_violations $violations antenna_nets $antennas spares_used [llength $used] cells_added 0 cells_moved 0]
