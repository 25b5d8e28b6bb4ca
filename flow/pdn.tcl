source flow/stage.tcl
open_stage 3_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the block's supply pins are the TopMetal1 straps, and TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4.0}]

# metal5 straps on the rails
# a rail's via stack to TopMetal1 can't pass a Metal5 strap, so each strap lies exactly on a rail of its own net and joins it directly
# a pair stands on a VSS rail and the VDD rail above it, and the offset of an even number of rows puts the first, VSS, on a VSS rail
set row_height [expr {[[[lindex [[ord::get_db] getLibs] 0] findSite $site] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -spacing [expr {$row_height - $core_strap_width}] \
  -pitch $core_strap_pitch -offset [expr {$core_strap_rows * $row_height}]

# rails up to the straps
# the rails under the metal5 straps take single-cut stacks on the routing tracks at a wide pitch, so that no wall of vias blocks the vertical layers
# the other rails meet the TopMetal1 straps through full stacks
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts [list Metal2 $rail_via_pitch Metal3 $rail_via_pitch Metal4 $rail_via_pitch] \
  -ongrid {Metal2 Metal3 Metal4}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memory grids
# the memories bring their supplies up on Metal4 columns, and VDD! covers only the 39 um at the pin edge, so the Metal5 straps over them stand closer
define_pdn_grid -name memories -macro -cells [join $macros |] -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
