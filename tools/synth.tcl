lassign $argv netlist stages threads
set sources [lrange $argv 3 end]
source flow/settings.tcl

set_thread_count $threads
read_liberty -dont_use $synthesis_dont_use [dict get $liberty slow]
read_lef $tech_lef $cell_lef {*}$macro_lefs

# registers as written
# the rtl check of sign-off pairs registers by name, so none may be joined, dropped or inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top ltl {*}$sources
read_sdc -read_dir /opt/signoff $sdc_func

# clock gates of the text
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate"]

synthesize -effort high -stages $stages
report_results
report_cell_usage
write_netlist $netlist
