VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hst_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4500000 1500000 ) ;
COMPONENTS 4 ;
    - u_lane0 hst_lane + FIXED ( 20160 34020 ) N ;
    - u_lane1 hst_lane + FIXED ( 1079840 34020 ) N ;
    - u_lane2 hst_lane + FIXED ( 2139520 34020 ) N ;
    - u_lane3 hst_lane + FIXED ( 3179200 34020 ) N ;
END COMPONENTS
END DESIGN
