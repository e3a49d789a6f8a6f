VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15660 12420 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 250 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - register_file ( 2160 2160 ) ( 7160 7160 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 54 ;
    - u_context_rf.g_context\[0\].stored\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_context_rf.g_context\[0\].stored\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 2160 ) N ;
    - u_context_rf.g_context\[0\].stored\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
    - u_context_rf.g_context\[0\].stored\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - u_context_rf.g_context\[0\].stored\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 2430 ) FS ;
    - u_context_rf.g_context\[0\].stored\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 2430 ) FS ;
    - u_context_rf.g_context\[0\].stored\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - u_context_rf.g_context\[0\].stored\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 2700 ) N ;
    - u_context_rf.g_context\[0\].stored\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 2700 ) N ;
    - u_context_rf.g_context\[0\].stored\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2970 ) FS ;
    - u_context_rf.g_context\[0\].stored\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 2970 ) FS ;
    - u_context_rf.g_context\[0\].stored\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 2970 ) FS ;
    - u_context_rf.g_context\[0\].stored\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - u_context_rf.g_context\[0\].stored\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 3240 ) N ;
    - u_context_rf.g_context\[0\].stored\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 3240 ) N ;
    - u_context_rf.g_context\[0\].stored\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 3510 ) FS ;
    - u_context_rf.g_context\[0\].stored\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 3510 ) FS ;
    - u_context_rf.g_context\[0\].stored\[17\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 3510 ) FS ;
    - u_context_rf.g_context\[0\].stored\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 3780 ) N ;
    - u_context_rf.g_context\[0\].stored\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 3780 ) N ;
    - u_context_rf.g_context\[0\].stored\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 3780 ) N ;
    - u_context_rf.g_context\[0\].stored\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 4050 ) FS ;
    - u_context_rf.g_context\[0\].stored\[22\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 4050 ) FS ;
    - u_context_rf.g_context\[0\].stored\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 4050 ) FS ;
    - u_context_rf.g_context\[0\].stored\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
    - u_context_rf.g_context\[0\].stored\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 4320 ) N ;
    - u_context_rf.g_context\[0\].stored\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 4320 ) N ;
    - u_context_rf.g_context\[0\].stored\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 4590 ) FS ;
    - u_context_rf.g_context\[0\].stored\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 4590 ) FS ;
    - u_context_rf.g_context\[0\].stored\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 4590 ) FS ;
    - u_context_rf.g_context\[0\].stored\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 4860 ) N ;
    - u_context_rf.g_context\[0\].stored\[31\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 4860 ) N ;
    - u_context_rf.g_context\[0\].stored\[32\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 4860 ) N ;
    - u_context_rf.g_context\[0\].stored\[33\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 5130 ) FS ;
    - u_context_rf.g_context\[0\].stored\[34\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 5130 ) FS ;
    - u_context_rf.g_context\[0\].stored\[35\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 5130 ) FS ;
    - u_context_rf.g_context\[0\].stored\[36\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 5400 ) N ;
    - u_context_rf.g_context\[0\].stored\[37\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 5400 ) N ;
    - u_context_rf.g_context\[0\].stored\[38\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 5400 ) N ;
    - u_context_rf.g_context\[0\].stored\[39\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 5670 ) FS ;
    - u_context_rf.g_context\[0\].stored\[40\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 5670 ) FS ;
    - u_context_rf.g_context\[0\].stored\[41\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 5670 ) FS ;
    - u_context_rf.g_context\[0\].stored\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 5940 ) N ;
    - u_context_rf.g_context\[0\].stored\[43\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 5940 ) N ;
    - u_context_rf.g_context\[0\].stored\[44\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 5940 ) N ;
    - u_context_rf.g_context\[0\].stored\[45\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 6210 ) FS ;
    - u_context_rf.g_context\[0\].stored\[46\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 6210 ) FS ;
    - u_context_rf.g_context\[0\].stored\[47\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 6210 ) FS ;
    - u_context_rf.g_context\[0\].stored\[48\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 6480 ) N ;
    - u_context_rf.g_context\[0\].stored\[49\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 6480 ) N ;
    - u_context_rf.g_context\[0\].stored\[50\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 6480 ) N ;
    - u_context_rf.g_context\[0\].stored\[51\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 6750 ) FS ;
    - u_context_rf.g_context\[0\].stored\[52\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3510 6750 ) FS ;
    - u_context_rf.g_context\[0\].stored\[53\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 6750 ) FS ;
END COMPONENTS
GROUPS 1 ;
    - register_file u_context_rf.g_context\[0\].stored\[0\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[1\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[2\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[3\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[4\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[5\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[6\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[7\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[8\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[9\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[10\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[11\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[12\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[13\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[14\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[15\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[16\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[17\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[18\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[19\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[20\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[21\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[22\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[23\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[24\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[25\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[26\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[27\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[28\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[29\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[30\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[31\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[32\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[33\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[34\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[35\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[36\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[37\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[38\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[39\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[40\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[41\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[42\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[43\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[44\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[45\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[46\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[47\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[48\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[49\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[50\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[51\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[52\]$_DFF_P_ u_context_rf.g_context\[0\].stored\[53\]$_DFF_P_ + REGION register_file ;
END GROUPS
END DESIGN
