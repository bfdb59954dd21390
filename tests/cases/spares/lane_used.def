VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hst_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 98280 ) ;
COMPONENTS 24 ;
    - spare_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + SOURCE USER + FIXED ( 20160 30240 ) N ;
    - spare_00_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + SOURCE USER + FIXED ( 36960 30240 ) N ;
    - spare_00_inv_2_0 sg13g2_inv_2 + SOURCE USER + FIXED ( 53760 30240 ) N ;
    - spare_00_inv_2_1 sg13g2_inv_2 + SOURCE USER + FIXED ( 55680 30240 ) N ;
    - spare_00_nand2_2_0 sg13g2_nand2_2 + SOURCE USER + FIXED ( 57600 30240 ) N ;
    - spare_00_nand2_2_1 sg13g2_nand2_2 + SOURCE USER + FIXED ( 60480 30240 ) N ;
    - spare_00_nor2_2_0 sg13g2_nor2_2 + SOURCE USER + FIXED ( 63360 30240 ) N ;
    - spare_00_nor2_2_1 sg13g2_nor2_2 + SOURCE USER + FIXED ( 66240 30240 ) N ;
    - spare_00_a21oi_2_0 sg13g2_a21oi_2 + SOURCE USER + FIXED ( 69120 30240 ) N ;
    - spare_00_o21ai_1_0 sg13g2_o21ai_1 + SOURCE USER + FIXED ( 72960 30240 ) N ;
    - spare_00_mux2_2_0 sg13g2_mux2_2 + SOURCE USER + FIXED ( 75360 30240 ) N ;
    - spare_00_xor2_1_0 sg13g2_xor2_1 + SOURCE USER + FIXED ( 80640 30240 ) N ;
    - spare_00_buf_4_0 sg13g2_buf_4 + SOURCE USER + FIXED ( 84480 30240 ) N ;
    - spare_00_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + SOURCE USER + FIXED ( 88320 30240 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + SOURCE USER + FIXED ( 92640 30240 ) N ;
    - spare_00_tielo_1 sg13g2_tielo + SOURCE USER + FIXED ( 94560 30240 ) N ;
    - spare_00_tielo_2 sg13g2_tielo + SOURCE USER + FIXED ( 96480 30240 ) N ;
    - spare_00_tielo_3 sg13g2_tielo + SOURCE USER + FIXED ( 98400 30240 ) N ;
    - spare_00_tiehi_0 sg13g2_tiehi + SOURCE USER + FIXED ( 100320 30240 ) N ;
    - u_core/state_reg sg13g2_sdfrbpq_1 + PLACED ( 150240 60480 ) N ;
    - u_core/next_inv sg13g2_inv_1 + PLACED ( 170400 60480 ) N ;
    - input0 sg13g2_buf_2 + PLACED ( 10080 90720 ) N ;
    - port_buffer_0 sg13g2_buf_2 + PLACED ( 140160 90720 ) N ;
    - port_buffer_1 sg13g2_buf_2 + PLACED ( 160320 90720 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100080 98280 ) S ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 110080 98280 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 120080 98280 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 130080 98280 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 140080 98280 ) S ;
    - flag_in + NET flag_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10080 98280 ) S ;
    - flag_out + NET flag_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 160080 98280 ) S ;
END PINS
NETS 19 ;
    - core_clk ( PIN core_clk ) ( spare_00_sdfrbpq_1_0 CLK ) ( spare_00_sdfrbpq_1_1 CLK ) ( u_core/state_reg CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core/state_reg RESET_B ) ( spare_00_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_00_sdfrbpq_1_0 SCE ) ( spare_00_sdfrbpq_1_1 SCE ) ( u_core/state_reg SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_00_chain_0 ( spare_00_sdfrbpq_1_0 Q ) ( spare_00_sdfrbpq_1_1 SCD ) ( port_buffer_1 A ) + USE SIGNAL ;
    - spare_00_chain_1 ( spare_00_sdfrbpq_1_1 Q ) ( u_core/state_reg SCD ) + USE SIGNAL ;
    - u_core/state_q ( u_core/state_reg Q ) ( u_core/next_inv A ) ( port_buffer_0 A ) ( spare_00_nand2_2_0 B ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( port_buffer_0 X ) + USE SIGNAL ;
    - u_core/state_next ( u_core/next_inv Y ) ( u_core/state_reg D ) + USE SIGNAL ;
    - flag_in ( PIN flag_in ) ( input0 A ) + USE SIGNAL ;
    - net_flag_in ( input0 X ) ( spare_00_nand2_2_0 A ) + USE SIGNAL ;
    - eco_flag_n ( spare_00_nand2_2_0 Y ) ( spare_00_inv_2_0 A ) + USE SIGNAL ;
    - eco_flag ( spare_00_inv_2_0 Y ) ( spare_00_sdfrbpq_1_0 D ) + USE SIGNAL ;
    - flag_out ( PIN flag_out ) ( port_buffer_1 X ) + USE SIGNAL ;
    - spare_00_low_0 ( spare_00_tielo_0 L_LO ) ( spare_00_sdfrbpq_1_1 D ) ( spare_00_inv_2_1 A ) ( spare_00_nand2_2_1 A ) ( spare_00_nand2_2_1 B ) ( spare_00_nor2_2_0 A ) + USE SIGNAL ;
    - spare_00_low_1 ( spare_00_tielo_1 L_LO ) ( spare_00_nor2_2_0 B ) ( spare_00_nor2_2_1 A ) ( spare_00_nor2_2_1 B ) ( spare_00_a21oi_2_0 A1 ) ( spare_00_a21oi_2_0 A2 ) ( spare_00_a21oi_2_0 B1 ) + USE SIGNAL ;
    - spare_00_low_2 ( spare_00_tielo_2 L_LO ) ( spare_00_o21ai_1_0 A1 ) ( spare_00_o21ai_1_0 A2 ) ( spare_00_o21ai_1_0 B1 ) ( spare_00_mux2_2_0 A0 ) + USE SIGNAL ;
    - spare_00_low_3 ( spare_00_tielo_3 L_LO ) ( spare_00_mux2_2_0 A1 ) ( spare_00_mux2_2_0 S ) ( spare_00_xor2_1_0 A ) ( spare_00_xor2_1_0 B ) ( spare_00_buf_4_0 A ) ( spare_00_dlygate4sd3_1_0 A ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tiehi_0 L_HI ) ( spare_00_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
