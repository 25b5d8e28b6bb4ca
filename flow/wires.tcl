source flow/stage.tcl
set build $::env(WIRES_BUILD)
set step $::env(WIRES_STEP)
set listing $build/wires.txt

# nets that extraction leaves in pieces
# the router can join two wires of a net end to end in a way that the extraction of sign-off does not follow, so the net is
# only partly annotated; such nets are found by that extraction and routed again on the final database
if {$step in {find check}} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach file [dict get $liberty slow] {
    read_liberty $file
  }
  read_def $build/final.def
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/wires.spef
  read_spef $build/wires.spef
  file delete $build/wires.spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  # each partly annotated driver is listed with one leading space, and its loads without parasitics below it with two
  set nets {}
  set partial 0
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial 1
      set counted 1
      set expected $count
    } elseif {[string match Found* $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> pin]} {
      set net [lindex [get_nets -of_objects [get_pins $pin]] 0]
      lappend nets [get_full_name $net]
    }
  }
  if {!$counted || [llength $nets] != $expected} {
    error "wires: the annotation report could not be read"
  }
  set file [open $listing w]
  foreach net $nets {
    puts $file $net
  }
  close $file
  puts "wires: [llength $nets] nets only partly annotated [join [lrange $nets 0 4] { }]"
  if {$step eq "check" && [llength $nets]} {
    error "wires: [llength $nets] nets are still only partly annotated after they were routed again"
  }
  exit
}

# routing again
# the listed nets lose their wires and are routed again from their global routes, which changes only metal and vias
read_db $build/final.odb
routing_layers
set block [ord::get_db_block]
set file [open $listing]
set names [split [string trim [read $file]] "\n"]
close $file
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "wires: no net $name in the final database"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set report $build/wires_route.drc.rpt
detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [router_violations $report]
if {$violations} {
  error "wires: $violations router violations after routing [llength $names] nets again"
}
write_db $build/final.odb
write_def $build/final.def
puts "wires: [llength $names] nets routed again, 0 router violations"
