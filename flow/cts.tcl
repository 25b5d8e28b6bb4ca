source flow/stage.tcl
open_modes 5_3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [[ord::get_db] getLibs] 0] findSite $site] getHeight] / double($dbu)}]

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc fanout {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

# an inverter that drives only repeaters and inverters is part of the net's buffering
proc only_repeaters {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]] && ![is_inverter [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# loads behind the buffers and inverter pairs of a net, and those cells
# an inverter that feeds logic, such as the reset term of a clock gate's enable, stays as a load of the tree
proc loads_behind_buffers {net} {
  set loads {}
  set buffers {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[is_inverter $inst] && ($inverted || [only_repeaters [[$inst findITerm Y] getNet]])} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {$inverted} {
        error "cts: [[$iterm getInst] getName] takes [$net getName] inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

# buffer tree
# the old buffers of the net go, and its loads are grouped by place into levels of at most fanout members, each level driven from the middle of its group
# a port keeps a single buffer, as every switching port must
proc buffer_tree {net name leaf_fanout fanout leaf_master branch_master} {
  set block [ord::get_db_block]
  lassign [loads_behind_buffers $net] loads buffers
  foreach buffer $buffers {
    set output [[$buffer findITerm [expr {[is_inverter $buffer] ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $net} {
      odb::dbNet_destroy $output
    }
  }
  set members [lmap iterm $loads {
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    list $iterm $x $y
  }]
  set top [expr {[llength [$net getBTerms]] ? 1 : $fanout}]
  set level 0
  set created {}
  while {[llength $members] > $top} {
    set master [[ord::get_db] findMaster [expr {$level ? $branch_master : $leaf_master}]]
    set next {}
    foreach group [split_by_place $members [expr {$level ? $fanout : $leaf_fanout}]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / double([llength $group]))}]
      # buffers and their nets take different names, since a netlist reader rejects a cell named like a wire
      set buffer [odb::dbInst_create $block $master ${name}_buffer_${level}_[llength $next]]
      set output [odb::dbNet_create $block ${name}_tree_${level}_[llength $next]]
      [$buffer findITerm X] connect $output
      foreach member $group {
        [lindex $member 0] connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      lappend created [$buffer getName]
    }
    set members $next
    incr level
  }
  foreach member $members {
    [lindex $member 0] connect $net
  }
  puts [format "cts: %s drives %d loads through %d buffers in %d levels, replacing %d buffers" \
    [$net getName] [llength $loads] [llength $created] $level [llength $buffers]]
  return $created
}

# synchronized reset
# the reset leaves its synchronizer through the scan bypass, whose output is the root of the tree
proc reset_root {sync} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string first "${sync}.release_q\[1\]" [string map {\\ {}} [$inst getName]]] == 0} {
      lassign [loads_behind_buffers [[$inst findITerm Q] getNet]] loads
      foreach iterm $loads {
        if {![is_register [$iterm getInst]]} {
          return [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
  }
  error "cts: no reset bypass behind $sync"
}

# enable and reset trees
# both modes hold scan_en still by case analysis, so no timing step sees its edges, and its tree keeps the sizes it was built with
set_dont_touch [get_cells [buffer_tree [[$block findBTerm scan_en] getNet] scan_en $tree_leaf_fanout $tree_fanout $scan_leaf_buffer $scan_branch_buffer]]
# repair would buffer the reset leaves once more against crosstalk, which no limit asks for, so the reset trees keep their
# build too, and the recovery and removal checks of sign-off time them as they stand
set_dont_touch [get_cells [buffer_tree [reset_root u_core_reset] core_reset $tree_leaf_fanout $tree_fanout $tree_leaf_buffer $tree_branch_buffer]]
set_dont_touch [get_cells [buffer_tree [reset_root u_ring_reset] ring_reset $tree_leaf_fanout $tree_fanout $tree_leaf_buffer $tree_branch_buffer]]
set_dont_touch [get_nets {core_reset_tree_* ring_reset_tree_*}]
detailed_placement

# memories off the tree
# the memories hang on the tree after it is built, at a point that clocks them ahead of their registers
set memory_pins {}
foreach pin [memory_clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  lappend memory_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# clock tree
# every leaf drives at most clock_leaf_fanout registers, under the fanout limit, so that new flops of a later change can join the leaves
# leaves of up to six nearby sinks need no more than a 4x buffer, which the builder otherwise raised to 8x and 16x
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -balance_levels -buf_list $clock_tree_buffers \
  -sink_clustering_buffer $clock_leaf_buffers

# memories ahead of their registers
# each memory clock pin gets a buffer in front of its pin edge, fed from the tree buffer whose arrival comes nearest the target
# the target is the mean arrival of the registers around the pin less the lead, at the slow corner, and each choice is timed before it is kept
proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc clock_arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend found $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

estimate_parasitics -placement
# spare flops have no clock until a change connects one
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![[$inst getMaster] isBlock] && ![string match $spare_prefix* [$inst getName]]} {
    lappend registers [list [$inst findITerm CLK] {*}[$inst getLocation]]
  }
}
set reach [expr {round($memory_neighbourhood * $dbu)}]
set memory_buffers {}
set report [open $results/memory_clocks.rpt w]
puts $report [format "%-28s %8s %8s %8s %8s %-16s %s" pin registers mean target arrival buffer "fed from"]
foreach {iterm root} $memory_pins {
  set place [iterm_place $iterm]
  set near {}
  foreach register $registers {
    if {[distance $place [lrange $register 1 2]] <= $reach && [[lindex $register 0] getNet] ne "NULL"} {
      lappend near [clock_arrival [lindex $register 0]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
  set target [expr {$mean - $memory_clock_lead}]

  # candidates by arrival and reach
  set candidates {}
  foreach buffer [tree_buffers $root] {
    set output [$buffer findITerm X]
    if {$buffer in $memory_buffers || [fanout [$output getNet]] >= $fanout_limit} {
      continue
    }
    set cost [expr {abs([clock_arrival $output] + $memory_buffer_delay - $target) + [distance $place [iterm_place $output]] / double($dbu) * $memory_wire_delay}]
    lappend candidates [list $cost $buffer]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$memory_clock_tries - 1}]]

  # buffer at the pin edge, outside the halo
  set macro [[$iterm getInst] getBBox]
  set away [expr {[lindex $place 1] < ([$macro yMin] + [$macro yMax]) / 2 ? -1 : 1}]
  set edge [expr {$away < 0 ? [$macro yMin] : [$macro yMax]}]
  set y [expr {($edge + $away * ($pin_edge_halo + 2.0 * $row_height) * $dbu) / double($dbu)}]
  set x [expr {[lindex $place 0] / double($dbu)}]
  $iterm connect [[[lindex $candidates 0 1] findITerm X] getNet]
  set name [string map {. _ / _ \\ {} [ _ ] _ \$ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell [lindex $memory_clock_buffers 0] -load_pins [get_pins [pin_name $iterm]] \
    -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend memory_buffers $buffer

  set best {}
  foreach candidate $candidates {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[[lindex $candidate 1] findITerm X] getNet]
    estimate_parasitics -placement
    foreach master $memory_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set arrival [clock_arrival $iterm]
      if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival [lindex $candidate 1] $master]
      }
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[[lindex $best 1] findITerm X] getNet]
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  set_dont_touch [get_cells [$buffer getName]]
  puts $report [format "%-28s %8d %8.3f %8.3f %8.3f %-16s %s" [pin_name $iterm] \
    [llength $near] $mean $target [lindex $best 0] [lindex $best 2] [[lindex $best 1] getName]]
}
close $report

# timing with the built tree
# the port budgets count from the tree's mean arrival, so the constraints are read again
# repair keeps the logic and pin order of the netlist, which the equivalence check then follows easily
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# leaves near the tracker
# the later tracker change joins its flops to the leaves whose sinks lie within reach of the tracker's registers
set reach [expr {round($tracker_reach * $dbu)}]
set tracker {}
foreach cell [get_cells u_tracker.*] {
  set inst [$block findInst [get_full_name $cell]]
  if {[is_register $inst]} {
    lassign [$inst getLocation] x y
    dict lappend tracker "[expr {$x / $reach}] [expr {$y / $reach}]" [list $x $y]
  }
}
proc near_tracker {inst} {
  upvar #0 tracker tracker reach reach
  lassign [$inst getLocation] x y
  foreach column {-1 0 1} {
    foreach row {-1 0 1} {
      set bin "[expr {$x / $reach + $column}] [expr {$y / $reach + $row}]"
      if {[dict exists $tracker $bin]} {
        foreach register [dict get $tracker $bin] {
          if {abs($x - [lindex $register 0]) <= $reach && abs($y - [lindex $register 1]) <= $reach} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
proc leaf_sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [is_register [$iterm getInst]] ? $iterm : [continue]} }
}
proc tracker_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getFirstOutput] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [leaf_sinks $net] {
      if {[near_tracker [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# a leaf that repair left fuller gets a twin on the same parent net, and the two share its sinks by place
proc split_tracker_leaves {} {
  global clock_leaf_fanout fanout_limit
  set block [ord::get_db_block]
  set split 0
  foreach net [tracker_leaves] {
    set sinks [leaf_sinks $net]
    set driver [[$net getFirstOutput] getInst]
    if {[llength $sinks] <= $clock_leaf_fanout} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {![is_repeater $driver] || [fanout $parent] >= $fanout_limit} {
      error "cts: leaf [$net getName] near the tracker has [llength $sinks] sinks, and its driver can't be twinned"
    }
    set members [lmap iterm $sinks { list $iterm {*}[[$iterm getInst] getLocation] }]
    set halves [split_by_place $members [expr {([llength $members] + 1) / 2}]]
    set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
    set output [odb::dbNet_create $block [$net getName]_twin]
    $output setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm X] connect $output
    foreach member [lindex $halves 1] {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $output
    }
    set xs [lmap member [lindex $halves 1] { lindex $member 1 }]
    set ys [lmap member [lindex $halves 1] { lindex $member 2 }]
    $twin setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $twin setPlacementStatus PLACED
    incr split
  }
  puts "cts: $split leaves near the tracker split"
  return $split
}
if {[split_tracker_leaves]} {
  detailed_placement
  global_connect
  split_tracker_leaves
}

set report [open $results/tracker_leaves.rpt w]
puts $report [format "%-40s %-16s %6s %8s %6s" leaf driver sinks tracker spare]
set worst 0
set leaves [tracker_leaves]
foreach net $leaves {
  set sinks [leaf_sinks $net]
  set own [llength [lmap iterm $sinks { expr {[string match u_tracker.* [[$iterm getInst] getName]] ? 1 : [continue]} }]]
  set driver [$net getFirstOutput]
  puts $report [format "%-40s %-16s %6d %8d %6d" [$net getName] [[[$driver getInst] getMaster] getName] [llength $sinks] $own [expr {$fanout_limit - [llength $sinks]}]]
  set worst [expr {max($worst, [llength $sinks])}]
}
puts $report "[llength $leaves] leaves within $tracker_reach um of a tracker register, the fullest with $worst sinks"
close $report
if {$worst > $clock_leaf_fanout} {
  error "cts: a leaf near the tracker has $worst sinks, over $clock_leaf_fanout"
}

# enable and reset trees after repair
foreach {name net} [list scan_en [[$block findBTerm scan_en] getNet] core_reset [reset_root u_core_reset] ring_reset [reset_root u_ring_reset]] {
  lassign [loads_behind_buffers $net] loads buffers
  set widest [fanout $net]
  foreach inst $buffers {
    set widest [expr {max($widest, [fanout [[$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]] getNet]])}]
  }
  puts [format "cts: %s reaches %d loads through %d buffers, fanout up to %d" $name [llength $loads] [llength $buffers] $widest]
}

save_stage 6_cts
