VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hst_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 999840 1338120 ) ;
COMPONENTS 7 ;
    - g_channel\[0\].u_bank0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 960 44020 ) FS ;
    - g_channel\[0\].u_bank1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 960 383790 ) FS ;
    - g_channel\[1\].u_bank0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 960 623560 ) FS ;
    - g_channel\[1\].u_bank1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 960 963330 ) N ;
    - u_input/pin_valid sg13g2_sdfrbpq_1 + PLACED ( 340800 7560 ) N ;
    - u_input/pin_shot_end sg13g2_dfrbpq_1 + PLACED ( 360000 7560 ) N ;
    - u_tracker/stray sg13g2_inv_1 + PLACED ( 100000 270000 ) N ;
END COMPONENTS
PINS 5 ;
    - tdc_valid + NET tdc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 351840 1338120 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 30000 1338120 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + FIXED ( 32000 1338120 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 500000 669000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 525000 669000 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 960 34020 ) ( 696450 283790 ) ;
    - PLACEMENT RECT ( 960 363790 ) ( 696450 613560 ) ;
    - PLACEMENT RECT ( 960 943330 ) ( 696450 1193100 ) ;
END BLOCKAGES
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input/pin_valid SCD ) + USE SIGNAL ;
    - valid_q ( u_input/pin_valid Q ) ( u_tracker/stray A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
