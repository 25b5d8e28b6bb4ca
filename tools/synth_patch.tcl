lassign $argv netlist source
source flow/settings.tcl

# logic of a functional change, mapped alone
# the layout step places these cells into the routed database, so the netlist keeps its ports and has no registers
read_liberty -dont_use $synthesis_dont_use [dict get $liberty slow]
read_lef $tech_lef $cell_lef
read_rtl -top ltl_jlead_logic $source
synthesize
report_results
report_cell_usage
write_netlist $netlist
