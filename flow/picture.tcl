source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the viewer writes no image until its console has printed a line
puts "picture of $::env(PICTURE_DEF)"

# cells, macros and blockages without the grid and wires
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# signal and clock wires of a routed layout, without the grid
if {[info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
# spare cells and the change's nets over the cells alone, in a window of the layout
if {[info exists ::env(PICTURE_SPARES)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  select -type Inst -name $spare_prefix* -highlight 0
  select -type Net -name eco_net_* -highlight 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set resolution $picture_resolution
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
  set resolution $picture_zoom_resolution
}
save_image -area $area -resolution $resolution [file normalize $::env(PICTURE)]
exit
