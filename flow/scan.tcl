source flow/stage.tcl

# scan flops
# each flop is rebuilt as its twin under the same name, since the database swaps only masters with the same pins
# the swap comes before the power grid, as the scan replacement of OpenROAD fails on IHP once the grid exists
if {$::env(SCAN_STEP) eq "replace"} {
  open_stage 2_floorplan
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    set pins [lmap iterm [$inst getITerms] { list [[$iterm getMTerm] getName] [$iterm getNet] }]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
    foreach pin $pins {
      lassign $pin terminal net
      if {$net ne "NULL"} {
        [$twin findITerm $terminal] connect $net
      }
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  save_stage 3_scan
  exit
}

open_stage 5_1_global_place
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# flops by clock domain
foreach clock {clk ring_clk} {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops($clock) $inst
    }
  }
}
set total [expr {[llength $flops(clk)] + [llength $flops(ring_clk)]}]
set ring_chains [expr {max(1, round($scan_chains * [llength $flops(ring_clk)] / double($total)))}]
puts "scan: [llength $flops(clk)] flops on clk and [llength $flops(ring_clk)] on ring_clk give $ring_chains of $scan_chains chains to ring_clk"
if {$ring_chains != 1} {
  error "scan: the shift constraints time only the last chain on ring_clk"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
if {$scan_flops != $total} {
  error "scan: [expr {$scan_flops - $total}] scan flops are on neither clock"
}

# chain order by location
# each domain is cut into strips of equal flop count from west to east, and each strip is walked in bands from north to south
proc location_order {insts strips band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_x [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
  set chains {}
  set size [expr {[llength $by_x] / double($strips)}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set keys {}
    foreach entry [lrange $by_x [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]] {
      lassign [[lindex $entry 0] getLocation] x y
      set row [expr {int(-$y / ($band * $dbu))}]
      lappend keys [list [lindex $entry 0] $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend chains [lmap key [lsort -integer -index 1 [lsort -integer -index 2 $keys]] { lindex $key 0 }]
  }
  return $chains
}
set chains [concat [location_order $flops(clk) [expr {$scan_chains - $ring_chains}] $scan_band] \
  [location_order $flops(ring_clk) $ring_chains $scan_band]]

# chain ends
# a chain must not end on the first stage of a synchronizer, whose output the crossing check follows into the scan port
set chains [lmap chain $chains {
  set last [llength $chain]
  while {[string match *stage1_q* [[lindex $chain [incr last -1]] getName]]} {}
  concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}]

# stitching
set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set port_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set listing [open $results/chains.txt w]
set index 0
foreach chain $chains {
  set domain [expr {$index < $scan_chains - $ring_chains ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $net
    }
    puts $listing "$index $domain $position [$flop getName]"
    incr position
  }

  # scan output, forced low outside scan mode
  # the port buffer is placed here, since the port is constant in the functional mode and port buffering passes it over
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan: scan_out\[$index\] also feeds [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net
  foreach cell [list $gate $buffer] {
    $cell setLocation {*}[[lindex $chain end] getLocation]
    $cell setPlacementStatus PLACED
  }
  puts "scan: chain $index on $domain, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
close $listing
global_connect

save_stage 5_2_scan_chains
