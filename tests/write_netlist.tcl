source flow/settings.tcl

set stage $::env(NETLIST_STAGE)
set folder $::env(NETLIST_FOLDER)

foreach file [dict get $liberty slow] {
  read_liberty $file
}
read_db $results/$stage.odb

# scan outputs
# the text drives scan_out low, so the ports leave this copy as they leave the reference, and their nets stay inside
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 8} {
  error "netlist: $removed scan outputs found, against 8"
}

write_verilog $folder/netlist.v

# libraries of the check
set listing [open $folder/liberty.txt w]
puts $listing [join [dict get $liberty slow] "\n"]
close $listing
