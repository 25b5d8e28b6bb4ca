source flow/stage.tcl

if {$::env(PLACE_STEP) eq "global"} {
  open_stage 4_pdn
  global_placement -timing_driven -routability_driven -density $place_density
  save_stage 5_1_global_place
  exit
}

open_stage 5_2_scan_chains

# check stage
# the J-lead change decides in one cycle, from the lead index and the last record, whether a run is taken, and that
# decision loads every register below; the placer leaves the dropped-run count and the record write enable beside their
# far loads, so these registers and the logic in front of them move next to the lead index before the spare bank is placed
set block [ord::get_db_block]
proc db_insts {patterns} {
  set block [ord::get_db_block]
  lmap cell [get_cells $patterns] { $block findInst [get_full_name $cell] }
}
set anchors [db_insts $check_stage_anchor]
if {![llength $anchors]} {
  error "place: no register matches $check_stage_anchor"
}
set anchor_x [expr {round([tcl::mathop::+ {*}[lmap inst $anchors { lindex [$inst getLocation] 0 }]] / double([llength $anchors]))}]
set anchor_y [expr {round([tcl::mathop::+ {*}[lmap inst $anchors { lindex [$inst getLocation] 1 }]] / double([llength $anchors]))}]
set gathered [db_insts $check_stage_gather]
if {![llength $gathered]} {
  error "place: no register matches $check_stage_gather"
}
set moved {}
set front $gathered
for {set level 0} {$level <= $check_stage_depth && [llength $front]} {incr level} {
  set next {}
  foreach inst $front {
    if {[lsearch -exact $moved $inst] >= 0} {
      continue
    }
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        # logic that serves this stage alone follows it
        if {[$driver isOutputSignal] && [$cell findITerm CLK] eq "NULL" && ![[$cell getMaster] isBlock] &&
            [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]] <= $check_stage_fanout} {
          lappend next $cell
        }
      }
    }
  }
  set front $next
}
foreach inst $moved {
  $inst setLocation $anchor_x $anchor_y
}
puts [format "place: %d check stage registers and %d cells in front of them moved to %.1f %.1f um" [llength $gathered] \
  [expr {[llength $moved] - [llength $gathered]}] [expr {$anchor_x / double([$block getDbUnitsPerMicron])}] \
  [expr {$anchor_y / double([$block getDbUnitsPerMicron])}]]

source flow/spares.tcl
set_placement_padding -instances $spare_names -left $spare_padding -right $spare_padding

# ties
# synthesis leaves a few ties, each behind buffers and inverters to many constant pins, mostly of the memories, and repair
# would give nearly every pin its own tie, so the pins are grouped by place within the fanout limit, one tie at the middle
# of each group
set tie_masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
set constant_pins [dict create 0 {} 1 {}]
set netlist_ties 0
set removed 0
set netlist_tie_cells [lmap inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [lsearch -exact $spare_names [$inst getName]] >= 0} {
    continue
  }
  set inst
}]
foreach inst $netlist_tie_cells {
  set master [[$inst getMaster] getName]
  incr netlist_ties
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set nets [list [$output getNet] [expr {$master eq "sg13g2_tiehi"}]]
  set cells [list $inst]
  while {[llength $nets]} {
    set nets [lassign $nets net value]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend cells $load
        lappend nets [[$load findITerm X] getNet] $value
      } elseif {[is_inverter $load]} {
        lappend cells $load
        lappend nets [[$load findITerm Y] getNet] [expr {!$value}]
      } else {
        lassign [$iterm getAvgXY] found x y
        dict lappend constant_pins $value [list $iterm $x $y]
      }
    }
    if {[llength [$net getBTerms]]} {
      error "place: [$net getName] joins a constant to a port"
    }
  }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $cell
    incr removed
  }
}
set tie_count 0
foreach value {0 1} {
  foreach group [split_by_place [dict get $constant_pins $value] $tree_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / double([llength $group]))}]
    set master [dict get $tie_masters $value]
    set tie [odb::dbInst_create $block $master constant_${value}_tie_$tie_count]
    set net [odb::dbNet_create $block constant_${value}_$tie_count]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    foreach member $group {
      [lindex $member 0] connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tie_count
  }
}
# repair would split the groups again, one tie for each memory pin, which the fanout limit does not ask for
set_dont_touch [get_nets constant_*]
set_dont_touch [get_cells constant_*_tie_*]
puts "place: $netlist_ties ties of the netlist and the buffers behind them, $removed cells, become $tie_count ties within the fanout limit"

# ports and electrical repair
# the scan ports are wired only now, so the port buffers come after the stitching
buffer_ports
# the core reset's port buffer is kept, since repair for the release bound would take it out and leave the ring's copy of
# the reset on the port
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets rst_n]]]
repair_design -case_ports
detailed_placement
improve_placement
check_placement
global_connect

save_stage 5_3_place
