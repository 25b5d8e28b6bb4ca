lassign $argv netlist source
source flow/settings.tcl

# logic of a functional change, mapped alone onto the gates and buffers of the spare clusters
# the layout step wires these cells from the spares of the routed database, so the netlist keeps its ports, has no
# registers and uses no other cell
set library [dict get $liberty slow]
set file [open [lindex $library 0]]
set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $file]]
close $file
set spare_gates [lmap {master count} $spare_cluster { expr {[string match *dfr* $master] || $master eq $spare_delay ? [continue] : $master} }]
set unused [lmap {- cell} $cells { expr {$cell in $spare_gates ? [continue] : $cell} }]
read_liberty -dont_use $unused $library
read_lef $tech_lef $cell_lef
read_rtl -top ltl_jlead_logic $source
synthesize -period $patch_period
report_results
report_cell_usage
write_netlist $netlist
