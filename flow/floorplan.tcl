source flow/stage.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_corners
read_verilog $results/synth.v
link_design ltl
read_constraints

# areas from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set scan_area [expr {$scan_area + $area}]
}
set scan_growth [expr {$scan_area / $cell_area}]
set core_area [expr {($scan_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2 as synthesized, %.0f um2 after scan replacement (growth %.4f)" $cell_area $scan_area $scan_growth]
puts [format "floorplan: macros %.0f um2, core (%.0f + %.0f) / %.2f = %.0f um2" $macro_area $scan_area $macro_area $utilization $core_area]

# outline
# the die height h solves (aspect h - 2 margin) (h - 2 margin) = core area, which set the outline at RTL freeze;
# later netlists keep that outline, and the floorplan check holds their utilization to the target
set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set span [expr {2.0 * $core_margin * ($aspect + 1.0)}]
set die_height [expr {($span + sqrt($span * $span - 4.0 * $aspect * (4.0 * $core_margin * $core_margin - $core_area))) / (2.0 * $aspect)}]
puts [format "floorplan: this netlist alone would give %d rows of %d sites" \
  [expr {round(($die_height - 2.0 * $core_margin) / $row_height)}] [expr {round(($aspect * $die_height - 2.0 * $core_margin) / $site_width)}]]
set rows $frozen_rows
set sites $frozen_sites
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um in %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites]
puts [format "utilization: %.2f %% (cells after scan replacement and macros over the core)" \
  [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]

# routing tracks
# a track pitch of 0.48 across and 0.42 along the rows matches the cells' pins on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# macros by master
foreach macro $macros {
  dict set banks $macro {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banks $master]} {
    dict lappend banks $master [$inst getName]
  }
}
set lines [lsort -dictionary [dict get $banks [lindex $macros 0]]]
set profiles [lsort -dictionary [dict get $banks [lindex $macros 1]]]
set records [dict get $banks [lindex $macros 2]]
if {[llength $lines] != 4 || [llength $profiles] != 4 || [llength $records] != 1} {
  error "floorplan: expected 4 line banks, 4 profiles and 1 record memory, found $banks"
}

# macro rows
# line banks west of the profiles in both rows, pins facing the middle band (R0 north, MX south)
set north [list [lindex $lines 0] [lindex $lines 1] [lindex $profiles 0] [lindex $profiles 1]]
set south [list [lindex $lines 2] [lindex $lines 3] [lindex $profiles 2] [lindex $profiles 3]]
set row_width 0.0
foreach name $north {
  set row_width [expr {$row_width + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
}
set channel [expr {floor(($core_width - $row_width) / 3.0 / $site_width) * $site_width}]
if {$channel < $min_channel} {
  error [format "floorplan: channels of %.1f um between the macros, under the least of %.1f um" $channel $min_channel]
}
puts [format "floorplan: macro row %.2f um wide, channels %.2f um" $row_width $channel]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
foreach row [list $north $south] orientation {R0 MX} {
  set x $core_left
  foreach name $row {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$orientation eq "R0" ? $core_top - $height : $core_bottom}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + $width + $channel}]
  }
}

# record memory
# near the east end of the middle band, clear of the result pins, with its pins down toward the tracker below it
set master [[$block findInst $records] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set x [expr {$core_left + floor(($core_right - $records_clearance - $width - $core_left) / $site_width) * $site_width}]
set y [expr {$core_bottom + ceil(($core_height / 2.0 + $records_lift) / $row_height) * $row_height}]
place_macro -macro_name $records -location [list $x $y] -orientation R0 -exact

# halos and channels
# the channels and halos are hard blockages, so no cell, buffer or clock tree can stand in them
set halos [list {*}[lmap name [concat $north $south] { list $name $pin_edge_halo }] [list $records $records_halo]]
foreach {name halo} [concat {*}$halos] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}] [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}] [expr {min($core_top, [$box yMax] / double($dbu) + $halo)}]]
}
foreach row [list $north $south] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    if {[$west_box yMax] / double($dbu) >= $core_top} {
      set low [expr {min([$west_box yMin], [$east_box yMin]) / double($dbu) - $pin_edge_halo}]
      set high $core_top
    } else {
      set low $core_bottom
      set high [expr {max([$west_box yMax], [$east_box yMax]) / double($dbu) + $pin_edge_halo}]
    }
    create_blockage -region [list [expr {[$west_box xMax] / double($dbu)}] $low [expr {[$east_box xMin] / double($dbu)}] $high]
  }
}
cut_rows -halo_width_x $pin_edge_halo -halo_width_y $pin_edge_halo

# pins
proc place_pin_row {patterns layer x y step_x step_y} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  set x [expr {$x - $step_x * ([llength $ports] - 1) / 2.0}]
  set y [expr {$y - $step_y * ([llength $ports] - 1) / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin_row $west_pins $horizontal_pin_layer [expr {[$die xMin] / double($dbu)}] $middle 0.0 $pin_pitch
place_pin_row $east_pins $horizontal_pin_layer [expr {[$die xMax] / double($dbu)}] $middle 0.0 $pin_pitch
set west_box [[$block findInst [lindex $north 1]] getBBox]
set east_box [[$block findInst [lindex $north 2]] getBBox]
set x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
place_pin_row $north_pins $vertical_pin_layer $x [expr {[$die yMax] / double($dbu)}] $pin_pitch 0.0

save_stage 2_floorplan
