VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caqueta_dsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 29808 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 512 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 512 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 512 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 512 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - g_lane\[0\].u_lane.acc_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - g_lane\[0\].u_lane._1001_ NAND2x1_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - g_lane\[0\].u_root_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - clkbuf_leaf_3_g_lane_0__u_lane__2041_ BUFx6f_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - remap40 AND3x1_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - FILLER_1_20 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2592 1350 ) FS ;
    - rescue7 BUFx2_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
END COMPONENTS
END DESIGN
