# Floorplan of hrc with lane 3's coefficient macro in R0, so that its pins face the
# bottom edge of the die instead of the lane's logic. check_floorplan.py must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1960000 ) ( 1645000 1960000 ) ( 1645000 1080000 ) ( 2740000 1080000 ) ( 2740000 0 ) ;
COMPONENTS 9 ;
    - g_lane\[0\].u_lane.u_coef_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 1819440 ) N ;
    - g_lane\[0\].u_lane.u_delay_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 744000 1819440 ) N ;
    - u_front_end.u_sideband_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 1101240 ) FS ;
    - g_lane\[1\].u_lane.u_delay_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 938700 ) N ;
    - g_lane\[2\].u_lane.u_delay_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 744000 938700 ) N ;
    - g_lane\[3\].u_lane.u_delay_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2036160 938700 ) N ;
    - g_lane\[1\].u_lane.u_coef_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 300000 1260 ) FS ;
    - g_lane\[2\].u_lane.u_coef_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1103040 1260 ) FS ;
    - g_lane\[3\].u_lane.u_coef_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2036160 1260 ) N ;
END COMPONENTS
PINS 2 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1254840 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1644640 1096620 ) N ;
END PINS
NETS 2 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
