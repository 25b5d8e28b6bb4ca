VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 1260 ) ( 2437920 1435140 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5037 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1421280 FS DO 5037 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - g_line\[0\].u_line.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 1233720 ) N ;
    - g_line\[1\].u_line.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 497760 1233720 ) FS ;
    - g_line\[2\].u_line.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - g_line\[3\].u_line.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 497760 11340 ) FS ;
    - g_row\[0\].u_profile.u_sram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 985440 1205290 ) N ;
    - g_row\[1\].u_profile.u_sram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1741970 1205290 ) N ;
    - g_row\[2\].u_profile.u_sram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 985440 11340 ) FS ;
    - g_row\[3\].u_profile.u_sram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1741970 11340 ) FS ;
    - u_records.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1680960 778680 ) N ;
    - u_core.flop_a sg13g2_sdfrbpq_1 + PLACED ( 1200000 700560 ) N ;
    - u_ring.ring_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1300000 700560 ) N ;
    - u_request_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 1250000 704340 ) FS ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 1260000 708120 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 1270000 708120 ) N ;
    - stray_buffer sg13g2_buf_2 + PLACED ( 460000 1300000 ) N ;
    - scan_inverter_0 sg13g2_inv_1 + PLACED ( 1280000 700560 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 960000 1434780 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 962520 1434780 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 965040 1434780 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 967560 1434780 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 970080 1434780 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1500000 1434780 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 13600 10080 ) ( 13600 1425060 ) ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( u_core.flop_a CLK ) ( u_request_sync.stage1_q CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring.ring_q\[0\] CLK ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_core.flop_a SCD ) + USE SIGNAL ;
    - chain_1 ( u_core.flop_a Q ) ( scan_inverter_0 A ) + USE SIGNAL ;
    - chain_1_inverted ( scan_inverter_0 Y ) ( u_ring.ring_q\[0\] SCD ) + USE SIGNAL ;
    - chain_2 ( u_ring.ring_q\[0\] Q ) ( u_request_sync.stage1_q SCD ) + USE SIGNAL ;
    - chain_3 ( u_request_sync.stage1_q Q ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - gated_0 ( scan_out_gate_0 X ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( scan_out_buffer_0 X ) + USE SIGNAL ;
END NETS
END DESIGN
