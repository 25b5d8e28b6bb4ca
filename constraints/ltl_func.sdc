# clocks
create_clock -name clk -period 7.400 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# test controls
# both are held at 0 in functional operation, which also selects the synchronized resets
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ltl_common.tcl]

# core reset release
# the interface asks for the release at least 3.0 ns ahead of the rising edge that counts as cycle 1, so the release must
# reach the synchronizer, recovery included, within 3.0 ns to be taken by that edge
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.release_q*/RESET_B}]

# scan data
# scan_en is held at 0, so no chain head ever takes scan_in; the bound keeps these inputs timed without a port budget
set_max_delay 7.40 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
