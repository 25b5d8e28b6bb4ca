source flow/stage.tcl

if {$::env(PLACE_STEP) eq "global"} {
  open_stage 4_pdn
  global_placement -timing_driven -routability_driven -density $place_density
  save_stage 5_1_global_place
  exit
}

open_stage 5_2_scan_chains
source flow/spares.tcl
set_placement_padding -instances $spare_names -left $spare_padding -right $spare_padding

# ports and electrical repair
# the scan ports are wired only now, so the port buffers come after the stitching
buffer_ports
repair_design -case_ports
detailed_placement
improve_placement
check_placement
global_connect

save_stage 5_3_place
