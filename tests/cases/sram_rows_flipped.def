# sram_rows.def with one fault, the forward-metric store a of lane 2 in row 4
# facing north (FS, MX) instead of south
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN og2deq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2507520 1799280 ) ;
ROW ROW_469_1 CoreSite 10080 1784160 FS DO 731 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 10080 11340 N DO 731 BY 1 STEP 480 0 ;
ROW ROW_0_2 CoreSite 1074240 11340 N DO 802 BY 1 STEP 480 0 ;
ROW ROW_0_3 CoreSite 2172480 11340 N DO 677 BY 1 STEP 480 0 ;
ROW ROW_469_2 CoreSite 1074240 1784160 FS DO 802 BY 1 STEP 480 0 ;
ROW ROW_469_3 CoreSite 2172480 1784160 FS DO 677 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - g_lane\[0\].u_lane.u_fma.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 366240 465235 ) N ;
    - g_lane\[0\].u_lane.u_fmb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1464480 11340 ) FS ;
    - g_lane\[0\].u_lane.u_wb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 366240 11340 ) FS ;
    - g_lane\[1\].u_lane.u_fma.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 366240 1058100 ) FS ;
    - g_lane\[1\].u_lane.u_fmb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1464480 604205 ) FS ;
    - g_lane\[1\].u_lane.u_wb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 366240 604205 ) FS ;
    - g_lane\[2\].u_lane.u_fma.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 366240 1650970 ) N ;
    - g_lane\[2\].u_lane.u_fmb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1464480 1197070 ) FS ;
    - g_lane\[2\].u_lane.u_wb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 366240 1197070 ) FS ;
    - g_soft\[0\].u_ss.u_mem.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1464480 465235 ) N ;
    - g_soft\[1\].u_ss.u_mem.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1464480 1058100 ) N ;
    - u_out.u_rob.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1464480 1650970 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
BLOCKAGES 12 ;
    - PLACEMENT RECT ( 361240 148310 ) ( 1074070 158310 ) ;
    - PLACEMENT RECT ( 361240 455235 ) ( 1074070 465235 ) ;
    - PLACEMENT RECT ( 361240 741175 ) ( 1074070 751175 ) ;
    - PLACEMENT RECT ( 361240 1048100 ) ( 1074070 1058100 ) ;
    - PLACEMENT RECT ( 361240 1334040 ) ( 1074070 1344040 ) ;
    - PLACEMENT RECT ( 361240 1640970 ) ( 1074070 1650970 ) ;
    - PLACEMENT RECT ( 1459480 148310 ) ( 2172310 158310 ) ;
    - PLACEMENT RECT ( 1459480 455235 ) ( 2172310 465235 ) ;
    - PLACEMENT RECT ( 1459480 741175 ) ( 2172310 751175 ) ;
    - PLACEMENT RECT ( 1459480 1048100 ) ( 2172310 1058100 ) ;
    - PLACEMENT RECT ( 1459480 1334040 ) ( 2172310 1344040 ) ;
    - PLACEMENT RECT ( 1459480 1640970 ) ( 2172310 1650970 ) ;
END BLOCKAGES
END DESIGN
