source flow/stage.tcl

if {$::env(PLACE_STEP) eq "global"} {
  open_stage 4_pdn
  global_placement -timing_driven -routability_driven -density $place_density
  save_stage 5_1_global_place
  exit
}

open_stage 5_2_scan_chains
set block [ord::get_db_block]

# room near the tracker
# the tracker takes the later J-lead change, so the cells within reach of its registers keep free sites beside them
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tracker_reach * $dbu)}]
set registers {}
foreach cell [get_cells u_tracker.*] {
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  dict lappend registers "[expr {$x / $reach}] [expr {$y / $reach}]" [list $x $y]
}
set padded {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set near 0
  foreach column {-1 0 1} {
    foreach row {-1 0 1} {
      set bin "[expr {$x / $reach + $column}] [expr {$y / $reach + $row}]"
      if {[dict exists $registers $bin]} {
        foreach register [dict get $registers $bin] {
          if {abs($x - [lindex $register 0]) <= $reach && abs($y - [lindex $register 1]) <= $reach} {
            set near 1
          }
        }
      }
    }
  }
  if {$near} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances $padded -left $tracker_padding -right $tracker_padding
puts [format "place: %d cells within %.0f um of %d tracker registers keep %d free sites on each side" \
  [llength $padded] $tracker_reach [llength [get_cells u_tracker.*]] $tracker_padding]

# ports and electrical repair
# the scan ports are wired only now, so the port buffers come after the stitching
buffer_ports
repair_design -case_ports
detailed_placement
improve_placement
check_placement
global_connect

save_stage 5_3_place
