# clock uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {m_axis_*}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# pixel stream
set_input_delay {*}$core_clock -max 3.4 [get_ports {s_axis_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {s_axis_*}]

# results
set_output_delay {*}$core_clock -max 4.3 [get_ports {m_axis_*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {m_axis_*}]

# register ring
set_input_delay {*}$ring_clock -max 18.0 [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_si ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_clock -max 18.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_so]

# asynchronous resets
# each reset may assert at any time and is released through a synchronizer in each clock domain that takes it, so its ports
# get a delay bound and no hold check
set_max_delay 7.40 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# handshake synchronizers
# the first stage samples a request or an acknowledge of the other clock
# one core period bounds the wire, which keeps the handshake well inside the two stages
set_max_delay 7.40 -ignore_clock_latency -to [get_pins {*stage1_q*/D}]
set_false_path -hold -to [get_pins {*stage1_q*/D}]

# ring contents into the core
# the controller keeps the ring still for six ring edges after an update, and the core copies it two edges after the
# request reaches the first synchronizer stage, within four core periods of the update, so one core period bounds the
# wire. a core reset cancels an open request and refuses updates until the core runs, so no copy comes later
set_max_delay 7.40 -ignore_clock_latency -from [get_cells {*ring_q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {*ring_q*}] -to [get_clocks clk]

# status snapshot into the ring
# the core holds the snapshot still for the whole handshake before the ring captures it, so one core period bounds the wire
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*ring_q*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {*ring_q*}]
