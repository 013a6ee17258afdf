VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1768800 1130220 ) ;
COMPONENTS 6 ;
    - bank_a RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 931320 ) N ;
    - bank_b RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 619980 ) N ;
    - bank_c RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 388640 ) N ;
    - stray_flop sg13g2_dfrbpq_1 + PLACED ( 820000 700000 ) N ;
    - late_flop sg13g2_sdfrbpq_1 + PLACED ( 1200000 100000 ) N ;
    - gate sg13g2_nand2_1 + PLACED ( 1210000 100000 ) N ;
END COMPONENTS
PINS 4 ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 1129860 ) N ;
    - flt_data[0] + NET flt_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 800000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 810000 360 ) N ;
END PINS
NETS 4 ;
    - smp_data[0] ( PIN smp_data[0] ) ( gate A ) + USE SIGNAL ;
    - flt_data[0] ( PIN flt_data[0] ) ( late_flop Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( gate Y ) + USE SIGNAL ;
END NETS
END DESIGN
