# spare cells
# a cluster stands at each point of a coarse grid over the rows, and a bank of them beside the tracker's check stage, which
# takes the J-lead change; a change of the metal layers alone can then wire any of them into the logic
# every input is tied low and every output is left open, and the flops stay off the clock tree and the chains until a
# change connects them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# places that no cell may take
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [expr {round($spare_clearance * $dbu)}]
proc spare_point_free {x y} {
  global keepouts clearance core
  if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance || $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
    return 0
  }
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - $clearance && $y < $top + $clearance} {
      return 0
    }
  }
  return 1
}

# grid points
set points {}
set pitch [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[spare_point_free $x $y]} {
      lappend points [list $x $y]
    }
  }
}
set coarse [llength $points]

# bank beside the tracker's check stage
# the J-lead change lands there, so a block of clusters stands at the mean place of the check stage's registers, at a
# pitch that keeps the cells of one patch within a few tens of microns of each other
# the mean is taken over registers, not groups, since the single enable registers of the stage stand beside the fit store
# and the records memory, far from the lead index and last lead registers that the patch works between
set places {}
foreach group $spare_bank_groups {
  set members [lmap cell [get_cells $group] { [$block findInst [get_full_name $cell]] getLocation }]
  if {![llength $members]} {
    error "spares: no register matches $group"
  }
  lappend places {*}$members
}
set bank_x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
set bank_y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
set bank_pitch [expr {round($spare_bank_pitch * $dbu)}]
lassign $spare_bank_size columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($bank_x + ($column - ($columns - 1) / 2.0) * $bank_pitch)}]
    set y [expr {round($bank_y + ($row - ($rows - 1) / 2.0) * $bank_pitch)}]
    if {![spare_point_free $x $y]} {
      error "spares: the bank point $x $y lies in a keep-out"
    }
    lappend points [list $x $y]
  }
}

# clusters
set tie_master [[ord::get_db] findMaster $spare_tie]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]} }] 0]
set spares {}
set cluster 0
foreach point $points {
  lassign $point x y
  set prefix [format "%s%03d_" $spare_prefix $cluster]
  set inputs {}
  foreach {master count} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix[string map {sg13g2_ {}} $master]_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # ties, each within the fanout limit
  for {set first 0} {$first < [llength $inputs]} {incr first $fanout_limit} {
    # the net is named apart from its cell, since a netlist can't give one name to both
    set index [expr {$first / $fanout_limit}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}tie_$index]
    set net [odb::dbNet_create $block ${prefix}low_$index]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $fanout_limit - 1}]] {
      $iterm connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
  }
  incr cluster
}
puts [format "spares: %d clusters of %d cells, %d on the %.0f um grid and %d in the bank at %.0f %.0f um" $cluster \
  [expr {[llength $spares] / max(1, $cluster)}] $coarse $spare_pitch [expr {$cluster - $coarse}] [expr {$bank_x / $dbu}] \
  [expr {$bank_y / $dbu}]]

# the resizer and the later repair leave the spare gates as they are
# the flops stay free, since the tree builder stops on a flop that is marked
set spare_names [lmap inst $spares { $inst getName }]
set_dont_touch [get_cells [lmap inst $spares { expr {[$inst findITerm CLK] eq "NULL" ? [$inst getName] : [continue]} }]]
