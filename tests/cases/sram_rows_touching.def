# a floorplan of the flow before the back-edge gap, with the twelve SRAMs, the
# two rows that mark the core corners and the pin-edge keep-outs: rows 2 and 3
# and rows 4 and 5 touch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN og2deq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2147520 1542240 ) ;
ROW ROW_0_1 CoreSite 10080 11340 N DO 484 BY 1 STEP 480 0 ;
ROW ROW_401_3 CoreSite 1922400 1527120 FS DO 448 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - g_lane\[0\].u_lane.u_fma.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 247680 380890 ) N ;
    - g_lane\[0\].u_lane.u_fmb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1214400 11340 ) FS ;
    - g_lane\[0\].u_lane.u_wb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 247680 11340 ) FS ;
    - g_lane\[1\].u_lane.u_fma.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 247680 887410 ) N ;
    - g_lane\[1\].u_lane.u_fmb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1214400 517860 ) FS ;
    - g_lane\[1\].u_lane.u_wb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 247680 517860 ) FS ;
    - g_lane\[2\].u_lane.u_fma.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 247680 1393930 ) N ;
    - g_lane\[2\].u_lane.u_fmb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1214400 1024380 ) FS ;
    - g_lane\[2\].u_lane.u_wb.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 247680 1024380 ) FS ;
    - g_soft\[0\].u_ss.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1214400 380890 ) N ;
    - g_soft\[1\].u_ss.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1214400 887410 ) N ;
    - u_out.u_rob.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1214400 1393930 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
BLOCKAGES 12 ;
    - PLACEMENT RECT ( 242680 148310 ) ( 955510 158310 ) ;
    - PLACEMENT RECT ( 242680 370890 ) ( 955510 380890 ) ;
    - PLACEMENT RECT ( 242680 654830 ) ( 955510 664830 ) ;
    - PLACEMENT RECT ( 242680 877410 ) ( 955510 887410 ) ;
    - PLACEMENT RECT ( 242680 1161350 ) ( 955510 1171350 ) ;
    - PLACEMENT RECT ( 242680 1383930 ) ( 955510 1393930 ) ;
    - PLACEMENT RECT ( 1209400 148310 ) ( 1922230 158310 ) ;
    - PLACEMENT RECT ( 1209400 370890 ) ( 1922230 380890 ) ;
    - PLACEMENT RECT ( 1209400 654830 ) ( 1922230 664830 ) ;
    - PLACEMENT RECT ( 1209400 877410 ) ( 1922230 887410 ) ;
    - PLACEMENT RECT ( 1209400 1161350 ) ( 1922230 1171350 ) ;
    - PLACEMENT RECT ( 1209400 1383930 ) ( 1922230 1393930 ) ;
END BLOCKAGES
END DESIGN
