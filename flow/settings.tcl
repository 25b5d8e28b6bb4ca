# build folder
set results build/ltl

# kit views
# the cells and the technology come from the flow platform, which is what sign-off reads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set rc_settings $platform/setRC.tcl
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set macro_lefs [lmap macro $macros { string cat $sram_kit/lef/$macro.lef }]
set corners {slow fast typical}
dict set liberty slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[lmap macro $macros { string cat $sram_kit/lib/${macro}_slow_1p08V_125C.lib }]]
dict set liberty fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[lmap macro $macros { string cat $sram_kit/lib/${macro}_fast_1p32V_m55C.lib }]]
dict set liberty typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}[lmap macro $macros { string cat $sram_kit/lib/${macro}_typ_1p20V_25C.lib }]]

# cells
# flops are mapped without scan and swapped for these twins after the floorplan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set synthesis_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set scan_out_gate sg13g2_and2_1
set scan_port_buffer sg13g2_buf_2

# synthesis
set sdc_func constraints/ltl_func.sdc
set clock_gate sg13g2_slgcp_1
# the J-lead patch lies in the record check loop, so it is mapped for a period with a fifth of it at each port, which makes
# its filter 1.19 ns deep at the slow corner where a mapping for area alone is 2.2 ns deep
set patch_period 3.0

# floorplan
set utilization 0.52
set utilization_tolerance 0.005
set utilization_growth 0.06
set aspect 1.7
set aspect_tolerance 0.005
# outline frozen with the RTL at commit bd668c0, in rows and sites of the core
set frozen_rows 413
set frozen_sites 5555
set core_margin 10.08
set site CoreSite
set min_channel 60.0
set pin_edge_halo 10.0
set records_halo 20.0
set records_clearance 150.0
set records_lift 60.0
set pin_pitch 2.52
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
# pins from south to north on the west and east edges, and from west to east on the north edge
set west_pins {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata[*]}
set east_pins {m_axis_tvalid m_axis_tlast m_axis_tdata[*]}
set north_pins {scan_in[*] scan_en scan_mode ring_rst_n ring_clk ring_si ring_shift ring_capture ring_update ring_so clk rst_n scan_out[*]}
set min_routing_layer Metal1
set max_routing_layer Metal5

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
# under 1.4 um, where Metal5 would need two cuts in each via
set core_strap_width 1.2
set core_strap_pitch 75.6
set core_strap_rows 4
set rail_via_pitch 15.36
set sram_strap_width 1.6
set sram_strap_pitch 20.0

# scan
set scan_chains 8
set scan_band 30.0

# modes from the clock tree on
set sdc_modes {func constraints/ltl_func.sdc shift constraints/ltl_shift.sdc}
# the constraints' 50 ps and a margin of 0.1 ns
set sram_hold_uncertainty 0.15

# placement
set place_density 0.62
set tracker_reach 15.0

# check stage of the tracker, gathered at the mean place of its lead index and last record registers
set check_stage_anchor {u_tracker.lead_index* u_tracker.last_lead*}
set check_stage_gather {u_tracker.lead_valid* u_tracker.walk_dropped* u_tracker.record_write_enable*}
set check_stage_depth 6
set check_stage_fanout 4
# registers that the record check's taken decision loads, the J-lead change's last record registers among them
set check_stage_loads {u_tracker.last_lead* u_tracker.last_fraction* u_tracker.last_low* u_tracker.last_centre_product*
  u_tracker.walk_dropped* u_tracker.record_write_enable*}

# one-cycle loops
# margins at the slow corner at sign-off, and the base revision's reserve from the lead index for the J-lead change
set loop_margins {tracker 0.3 accumulator 0.3 record_check_reserve 1.8 jlead_record_check 0.15}

# spare cells
# each cluster holds the gates that the J-lead patch maps to, a buffer for long wires and fanout, a delay cell for hold, one
# scan flop and the ties of their inputs
set spare_prefix spare_
set spare_cluster {
  sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
  sg13g2_xnor2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_buffer sg13g2_buf_4
set spare_delay sg13g2_dlygate4sd3_1
set spare_pitch 200.0
set spare_clearance 10.0
# the bank holds 2.6 times the cells of the J-lead patch logic and 1.5 times the flops that the change takes (359 and 42),
# which is 63 clusters of 15 gates and one flop each, in 9 x 7
set spare_bank_groups {u_tracker.lead_index* u_tracker.last_lead* u_tracker.lead_valid* u_tracker.record_write_enable*}
set spare_bank_size {9 7}
set spare_bank_pitch 30.0
set spare_padding 1

# clock tree, and the trees of scan enable and resets
# the library limits fanout to 8, and each clock leaf keeps two places of it for later flops
set fanout_limit 8
set clock_leaf_fanout 6
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}
# the trees are built of buffers, which the memory clock step walks; left to choose, the builder took inverters in one build
set clock_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout 8
# each leaf of the enable and reset trees keeps one place for a flop of a later change
set tree_leaf_fanout 7
# the reset leaves drive seven pins within a few tens of microns, and the recovery checks of both modes have over 4 ns in hand
set tree_leaf_buffer sg13g2_buf_2
set tree_branch_buffer sg13g2_buf_4
# scan enable is held in both timed modes, so its tree needs only the slew limit
set scan_leaf_buffer sg13g2_buf_1
set scan_branch_buffer sg13g2_buf_4
# memory clocks lead the registers within this reach by memory_clock_lead at the slow corner
set memory_clock_lead 0.6
set memory_neighbourhood 200.0
set memory_clock_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set memory_clock_tries 8
# first guesses of the buffer's delay and of the wire, in ns and ns per um
set memory_buffer_delay 0.15
set memory_wire_delay 0.0005

# timing repair
set setup_margin 0.25
set hold_margin 0.03

# routing
# global routing keeps this share of each layer's tracks free, most on the crowded lower layers
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set extraction_rules $platform/IHP_rcx_patterns.rules
# detailed routing starts only within these misses at global route
set route_setup_limit 0.1
set route_hold_limit 0.05

# supply feed points and static drop
set top_supply_layer TopMetal1
set chip_grid_pitch 75.6
set ir_scene func_fast
set ir_voltage 1.32
set ir_activity 0.2

# picture
set picture_resolution 2.0
# the J-lead change in the spare bank beside the tracker's check stage, in um
set picture_bank_area {1250 920 1590 1170}
set picture_zoom_resolution 0.25
