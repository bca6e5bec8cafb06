VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_fabric ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25920 15120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 560 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2160 ) FS ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) FS ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 2160 ) FS ;
    - r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) FS ;
    - r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 2160 ) FS ;
    - r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2160 ) FS ;
    - r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 2160 ) FS ;
    - r8 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2160 ) FS ;
    - r9 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 2160 ) FS ;
    - r10 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2160 ) FS ;
    - r11 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 2160 ) FS ;
    - r12 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2160 ) FS ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 2160 ) FS ;
    - r13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - r14 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - r15 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - r16 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 2430 ) N ;
    - r17 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2430 ) N ;
    - r18 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 2430 ) N ;
    - r19 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2430 ) N ;
    - r20 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 2430 ) N ;
    - r21 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2430 ) N ;
    - r22 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 2430 ) N ;
    - r23 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2430 ) N ;
    - r24 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 2430 ) N ;
    - r25 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2430 ) N ;
    - fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 2430 ) N ;
    - r26 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) FS ;
    - r27 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2700 ) FS ;
    - r28 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2700 ) FS ;
    - r29 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 2700 ) FS ;
    - r30 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2700 ) FS ;
    - r31 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 2700 ) FS ;
    - r32 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2700 ) FS ;
    - r33 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 2700 ) FS ;
    - r34 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2700 ) FS ;
    - r35 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 2700 ) FS ;
    - r36 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2700 ) FS ;
    - r37 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 2700 ) FS ;
    - r38 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2700 ) FS ;
    - fill2 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 2700 ) FS ;
    - r39 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - r40 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2970 ) N ;
    - r41 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - r42 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 2970 ) N ;
    - r43 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2970 ) N ;
    - r44 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 2970 ) N ;
    - r45 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2970 ) N ;
    - r46 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 2970 ) N ;
    - r47 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2970 ) N ;
    - r48 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 2970 ) N ;
    - r49 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2970 ) N ;
    - r50 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 2970 ) N ;
    - r51 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2970 ) N ;
    - fill3 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 2970 ) N ;
    - r52 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - r53 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 3240 ) FS ;
    - r54 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) FS ;
    - r55 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 3240 ) FS ;
    - r56 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3240 ) FS ;
    - r57 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 3240 ) FS ;
    - r58 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 3240 ) FS ;
    - r59 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 3240 ) FS ;
    - r60 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 3240 ) FS ;
    - r61 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 3240 ) FS ;
    - r62 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 3240 ) FS ;
    - r63 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 3240 ) FS ;
    - r64 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 3240 ) FS ;
    - fill4 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 3240 ) FS ;
    - r65 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - r66 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 3510 ) N ;
    - r67 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
    - r68 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 3510 ) N ;
    - r69 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3510 ) N ;
    - r70 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 3510 ) N ;
    - r71 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 3510 ) N ;
    - r72 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 3510 ) N ;
    - r73 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 3510 ) N ;
    - r74 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 3510 ) N ;
    - r75 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 3510 ) N ;
    - r76 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 3510 ) N ;
    - r77 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 3510 ) N ;
    - fill5 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 3510 ) N ;
    - r78 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3780 ) FS ;
    - r79 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 3780 ) FS ;
    - r80 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3780 ) FS ;
    - r81 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 3780 ) FS ;
    - r82 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3780 ) FS ;
    - r83 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 3780 ) FS ;
    - r84 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 3780 ) FS ;
    - r85 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 3780 ) FS ;
    - r86 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 3780 ) FS ;
    - r87 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 3780 ) FS ;
    - r88 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 3780 ) FS ;
    - r89 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 3780 ) FS ;
    - r90 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 3780 ) FS ;
    - fill6 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 3780 ) FS ;
    - r91 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4050 ) N ;
    - r92 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 4050 ) N ;
    - r93 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4050 ) N ;
    - r94 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 4050 ) N ;
    - r95 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 4050 ) N ;
    - r96 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 4050 ) N ;
    - r97 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 4050 ) N ;
    - r98 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 4050 ) N ;
    - r99 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 4050 ) N ;
    - r100 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 4050 ) N ;
    - r101 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 4050 ) N ;
    - r102 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 4050 ) N ;
    - r103 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 4050 ) N ;
    - fill7 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 4050 ) N ;
    - r104 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4320 ) FS ;
    - r105 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 4320 ) FS ;
    - r106 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4320 ) FS ;
    - r107 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 4320 ) FS ;
    - r108 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 4320 ) FS ;
    - r109 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 4320 ) FS ;
    - r110 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 4320 ) FS ;
    - r111 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 4320 ) FS ;
    - r112 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 4320 ) FS ;
    - r113 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 4320 ) FS ;
    - r114 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 4320 ) FS ;
    - r115 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 4320 ) FS ;
    - r116 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 4320 ) FS ;
    - fill8 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 4320 ) FS ;
    - r117 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
    - r118 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 4590 ) N ;
    - r119 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4590 ) N ;
    - r120 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 4590 ) N ;
    - r121 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 4590 ) N ;
    - r122 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 4590 ) N ;
    - r123 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 4590 ) N ;
    - r124 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 4590 ) N ;
    - r125 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 4590 ) N ;
    - r126 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 4590 ) N ;
    - r127 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 4590 ) N ;
    - r128 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 4590 ) N ;
    - r129 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 4590 ) N ;
    - fill9 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 4590 ) N ;
    - r130 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4860 ) FS ;
    - r131 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 4860 ) FS ;
    - r132 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4860 ) FS ;
    - r133 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 4860 ) FS ;
    - r134 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 4860 ) FS ;
    - r135 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 4860 ) FS ;
    - r136 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 4860 ) FS ;
    - r137 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 4860 ) FS ;
    - r138 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 4860 ) FS ;
    - r139 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 4860 ) FS ;
    - r140 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 4860 ) FS ;
    - r141 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 4860 ) FS ;
    - r142 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 4860 ) FS ;
    - fill10 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 4860 ) FS ;
    - r143 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5130 ) N ;
    - r144 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 5130 ) N ;
    - r145 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5130 ) N ;
    - r146 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 5130 ) N ;
    - r147 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 5130 ) N ;
    - r148 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 5130 ) N ;
    - r149 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 5130 ) N ;
    - r150 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 5130 ) N ;
    - r151 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 5130 ) N ;
    - r152 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 5130 ) N ;
    - r153 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 5130 ) N ;
    - r154 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 5130 ) N ;
    - r155 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 5130 ) N ;
    - fill11 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 5130 ) N ;
    - r156 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5400 ) FS ;
    - r157 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 5400 ) FS ;
    - r158 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5400 ) FS ;
    - r159 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 5400 ) FS ;
    - r160 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 5400 ) FS ;
    - r161 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 5400 ) FS ;
    - r162 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 5400 ) FS ;
    - r163 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 5400 ) FS ;
    - r164 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 5400 ) FS ;
    - r165 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 5400 ) FS ;
    - r166 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 5400 ) FS ;
    - r167 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 5400 ) FS ;
    - r168 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 5400 ) FS ;
    - fill12 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 5400 ) FS ;
    - r169 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5670 ) N ;
    - r170 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 5670 ) N ;
    - r171 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5670 ) N ;
    - r172 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 5670 ) N ;
    - r173 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 5670 ) N ;
    - r174 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 5670 ) N ;
    - r175 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 5670 ) N ;
    - r176 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 5670 ) N ;
    - r177 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 5670 ) N ;
    - r178 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 5670 ) N ;
    - r179 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 5670 ) N ;
    - r180 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 5670 ) N ;
    - r181 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 5670 ) N ;
    - fill13 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 5670 ) N ;
    - r182 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 5940 ) FS ;
    - r183 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 5940 ) FS ;
    - r184 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5940 ) FS ;
    - r185 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 5940 ) FS ;
    - r186 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 5940 ) FS ;
    - r187 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 5940 ) FS ;
    - r188 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 5940 ) FS ;
    - r189 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 5940 ) FS ;
    - r190 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 5940 ) FS ;
    - r191 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 5940 ) FS ;
    - r192 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 5940 ) FS ;
    - r193 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 5940 ) FS ;
    - r194 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 5940 ) FS ;
    - fill14 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 5940 ) FS ;
    - r195 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 6210 ) N ;
    - r196 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 6210 ) N ;
    - r197 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 6210 ) N ;
    - r198 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 6210 ) N ;
    - r199 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 6210 ) N ;
    - r200 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 6210 ) N ;
    - r201 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 6210 ) N ;
    - r202 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 6210 ) N ;
    - r203 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 6210 ) N ;
    - r204 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 6210 ) N ;
    - r205 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 6210 ) N ;
    - r206 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 6210 ) N ;
    - r207 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 6210 ) N ;
    - fill15 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 6210 ) N ;
    - r208 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 6480 ) FS ;
    - r209 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 6480 ) FS ;
    - r210 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 6480 ) FS ;
    - r211 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 6480 ) FS ;
    - r212 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 6480 ) FS ;
    - r213 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 6480 ) FS ;
    - r214 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 6480 ) FS ;
    - r215 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 6480 ) FS ;
    - r216 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 6480 ) FS ;
    - r217 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 6480 ) FS ;
    - r218 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 6480 ) FS ;
    - r219 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 6480 ) FS ;
    - r220 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 6480 ) FS ;
    - fill16 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 6480 ) FS ;
    - r221 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 6750 ) N ;
    - r222 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 6750 ) N ;
    - r223 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 6750 ) N ;
    - r224 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 6750 ) N ;
    - r225 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 6750 ) N ;
    - r226 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 6750 ) N ;
    - r227 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 6750 ) N ;
    - r228 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 6750 ) N ;
    - r229 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 6750 ) N ;
    - r230 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 6750 ) N ;
    - r231 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 6750 ) N ;
    - r232 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 6750 ) N ;
    - r233 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 6750 ) N ;
    - fill17 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 6750 ) N ;
    - r234 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 7020 ) FS ;
    - r235 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 7020 ) FS ;
    - r236 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 7020 ) FS ;
    - r237 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 7020 ) FS ;
    - r238 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 7020 ) FS ;
    - r239 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 7020 ) FS ;
    - r240 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 7020 ) FS ;
    - r241 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 7020 ) FS ;
    - r242 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 7020 ) FS ;
    - r243 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 7020 ) FS ;
    - r244 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 7020 ) FS ;
    - r245 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 7020 ) FS ;
    - r246 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 7020 ) FS ;
    - fill18 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 7020 ) FS ;
    - r247 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 7290 ) N ;
    - r248 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 7290 ) N ;
    - r249 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 7290 ) N ;
    - r250 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 7290 ) N ;
    - r251 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 7290 ) N ;
    - r252 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 7290 ) N ;
    - r253 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 7290 ) N ;
    - r254 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 7290 ) N ;
    - r255 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 7290 ) N ;
    - r256 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 7290 ) N ;
    - r257 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 7290 ) N ;
    - r258 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 7290 ) N ;
    - r259 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 7290 ) N ;
    - fill19 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 7290 ) N ;
    - r260 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 7560 ) FS ;
    - r261 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 7560 ) FS ;
    - r262 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 7560 ) FS ;
    - r263 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 7560 ) FS ;
    - r264 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 7560 ) FS ;
    - r265 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 7560 ) FS ;
    - r266 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 7560 ) FS ;
    - r267 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 7560 ) FS ;
    - r268 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 7560 ) FS ;
    - r269 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 7560 ) FS ;
    - r270 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 7560 ) FS ;
    - r271 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 7560 ) FS ;
    - r272 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 7560 ) FS ;
    - fill20 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 7560 ) FS ;
    - r273 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 7830 ) N ;
    - r274 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 7830 ) N ;
    - r275 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 7830 ) N ;
    - r276 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 7830 ) N ;
    - r277 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 7830 ) N ;
    - r278 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 7830 ) N ;
    - r279 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 7830 ) N ;
    - r280 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 7830 ) N ;
    - r281 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 7830 ) N ;
    - r282 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 7830 ) N ;
    - r283 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 7830 ) N ;
    - r284 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 7830 ) N ;
    - r285 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 7830 ) N ;
    - fill21 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 7830 ) N ;
    - r286 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 8100 ) FS ;
    - r287 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 8100 ) FS ;
    - r288 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 8100 ) FS ;
    - r289 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 8100 ) FS ;
    - r290 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 8100 ) FS ;
    - r291 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 8100 ) FS ;
    - r292 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 8100 ) FS ;
    - r293 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 8100 ) FS ;
    - r294 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 8100 ) FS ;
    - r295 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 8100 ) FS ;
    - r296 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 8100 ) FS ;
    - r297 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 8100 ) FS ;
    - r298 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 8100 ) FS ;
    - fill22 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 8100 ) FS ;
    - r299 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 8370 ) N ;
    - r300 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 8370 ) N ;
    - r301 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 8370 ) N ;
    - r302 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 8370 ) N ;
    - r303 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 8370 ) N ;
    - r304 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 8370 ) N ;
    - r305 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 8370 ) N ;
    - r306 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 8370 ) N ;
    - r307 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 8370 ) N ;
    - r308 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 8370 ) N ;
    - r309 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 8370 ) N ;
    - r310 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 8370 ) N ;
    - r311 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 8370 ) N ;
    - fill23 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 8370 ) N ;
    - r312 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 8640 ) FS ;
    - r313 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 8640 ) FS ;
    - r314 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 8640 ) FS ;
    - r315 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 8640 ) FS ;
    - r316 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 8640 ) FS ;
    - r317 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 8640 ) FS ;
    - r318 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 8640 ) FS ;
    - r319 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 8640 ) FS ;
    - r320 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 8640 ) FS ;
    - r321 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 8640 ) FS ;
    - r322 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 8640 ) FS ;
    - r323 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 8640 ) FS ;
    - r324 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 8640 ) FS ;
    - fill24 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 8640 ) FS ;
    - r325 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 8910 ) N ;
    - r326 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 8910 ) N ;
    - r327 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 8910 ) N ;
    - r328 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 8910 ) N ;
    - r329 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 8910 ) N ;
    - r330 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 8910 ) N ;
    - r331 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 8910 ) N ;
    - r332 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 8910 ) N ;
    - r333 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 8910 ) N ;
    - r334 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 8910 ) N ;
    - r335 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 8910 ) N ;
    - r336 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 8910 ) N ;
    - r337 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 8910 ) N ;
    - fill25 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 8910 ) N ;
    - r338 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 9180 ) FS ;
    - r339 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 9180 ) FS ;
    - r340 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 9180 ) FS ;
    - r341 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 9180 ) FS ;
    - r342 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 9180 ) FS ;
    - r343 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 9180 ) FS ;
    - r344 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 9180 ) FS ;
    - r345 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 9180 ) FS ;
    - r346 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 9180 ) FS ;
    - r347 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 9180 ) FS ;
    - r348 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 9180 ) FS ;
    - r349 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 9180 ) FS ;
    - r350 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 9180 ) FS ;
    - fill26 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 9180 ) FS ;
    - r351 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 9450 ) N ;
    - r352 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 9450 ) N ;
    - r353 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 9450 ) N ;
    - r354 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 9450 ) N ;
    - r355 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 9450 ) N ;
    - r356 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 9450 ) N ;
    - r357 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 9450 ) N ;
    - r358 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 9450 ) N ;
    - r359 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 9450 ) N ;
    - r360 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 9450 ) N ;
    - r361 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 9450 ) N ;
    - r362 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 9450 ) N ;
    - r363 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 9450 ) N ;
    - fill27 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 9450 ) N ;
    - r364 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 9720 ) FS ;
    - r365 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 9720 ) FS ;
    - r366 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 9720 ) FS ;
    - r367 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 9720 ) FS ;
    - r368 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 9720 ) FS ;
    - r369 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 9720 ) FS ;
    - r370 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 9720 ) FS ;
    - r371 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 9720 ) FS ;
    - r372 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 9720 ) FS ;
    - r373 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 9720 ) FS ;
    - r374 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 9720 ) FS ;
    - r375 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 9720 ) FS ;
    - r376 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 9720 ) FS ;
    - fill28 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 9720 ) FS ;
    - r377 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 9990 ) N ;
    - r378 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 9990 ) N ;
    - r379 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 9990 ) N ;
    - r380 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 9990 ) N ;
    - r381 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 9990 ) N ;
    - r382 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 9990 ) N ;
    - r383 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 9990 ) N ;
    - r384 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 9990 ) N ;
    - r385 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 9990 ) N ;
    - r386 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 9990 ) N ;
    - r387 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 9990 ) N ;
    - r388 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 9990 ) N ;
    - r389 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 9990 ) N ;
    - fill29 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 9990 ) N ;
    - r390 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 10260 ) FS ;
    - r391 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 10260 ) FS ;
    - r392 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 10260 ) FS ;
    - r393 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 10260 ) FS ;
    - r394 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 10260 ) FS ;
    - r395 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 10260 ) FS ;
    - r396 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 10260 ) FS ;
    - r397 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 10260 ) FS ;
    - r398 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 10260 ) FS ;
    - r399 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 10260 ) FS ;
    - r400 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 10260 ) FS ;
    - r401 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 10260 ) FS ;
    - r402 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 10260 ) FS ;
    - fill30 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 10260 ) FS ;
    - r403 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 10530 ) N ;
    - r404 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 10530 ) N ;
    - r405 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 10530 ) N ;
    - r406 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 10530 ) N ;
    - r407 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 10530 ) N ;
    - r408 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 10530 ) N ;
    - r409 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 10530 ) N ;
    - r410 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 10530 ) N ;
    - r411 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 10530 ) N ;
    - r412 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 10530 ) N ;
    - r413 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 10530 ) N ;
    - r414 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 10530 ) N ;
    - r415 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 10530 ) N ;
    - fill31 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 10530 ) N ;
    - r416 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 10800 ) FS ;
    - r417 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 10800 ) FS ;
    - r418 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 10800 ) FS ;
    - r419 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 10800 ) FS ;
    - r420 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 10800 ) FS ;
    - r421 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 10800 ) FS ;
    - r422 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 10800 ) FS ;
    - r423 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 10800 ) FS ;
    - r424 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 10800 ) FS ;
    - r425 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 10800 ) FS ;
    - r426 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 10800 ) FS ;
    - r427 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 10800 ) FS ;
    - r428 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 10800 ) FS ;
    - fill32 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 10800 ) FS ;
    - r429 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 11070 ) N ;
    - r430 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 11070 ) N ;
    - r431 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 11070 ) N ;
    - r432 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 11070 ) N ;
    - r433 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 11070 ) N ;
    - r434 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 11070 ) N ;
    - r435 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 11070 ) N ;
    - r436 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 11070 ) N ;
    - r437 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 11070 ) N ;
    - r438 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 11070 ) N ;
    - r439 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 11070 ) N ;
    - r440 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 11070 ) N ;
    - r441 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 11070 ) N ;
    - fill33 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 11070 ) N ;
    - r442 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 11340 ) FS ;
    - r443 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 11340 ) FS ;
    - r444 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 11340 ) FS ;
    - r445 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 11340 ) FS ;
    - r446 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 11340 ) FS ;
    - r447 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 11340 ) FS ;
    - r448 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 11340 ) FS ;
    - r449 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 11340 ) FS ;
    - r450 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 11340 ) FS ;
    - r451 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 11340 ) FS ;
    - r452 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 11340 ) FS ;
    - r453 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 11340 ) FS ;
    - r454 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 11340 ) FS ;
    - fill34 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 11340 ) FS ;
    - r455 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 11610 ) N ;
    - r456 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 11610 ) N ;
    - r457 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 11610 ) N ;
    - r458 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 11610 ) N ;
    - r459 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 11610 ) N ;
    - r460 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 11610 ) N ;
    - r461 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 11610 ) N ;
    - r462 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 11610 ) N ;
    - r463 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 11610 ) N ;
    - r464 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 11610 ) N ;
    - r465 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 11610 ) N ;
    - r466 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 11610 ) N ;
    - r467 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 11610 ) N ;
    - fill35 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 11610 ) N ;
    - r468 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 11880 ) FS ;
    - r469 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 11880 ) FS ;
    - r470 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 11880 ) FS ;
    - r471 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 11880 ) FS ;
    - r472 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 11880 ) FS ;
    - r473 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 11880 ) FS ;
    - r474 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 11880 ) FS ;
    - r475 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 11880 ) FS ;
    - r476 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 11880 ) FS ;
    - r477 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 11880 ) FS ;
    - r478 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 11880 ) FS ;
    - r479 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 11880 ) FS ;
    - r480 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 11880 ) FS ;
    - fill36 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 11880 ) FS ;
    - r481 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 12150 ) N ;
    - r482 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 12150 ) N ;
    - r483 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 12150 ) N ;
    - r484 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 12150 ) N ;
    - r485 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 12150 ) N ;
    - r486 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 12150 ) N ;
    - r487 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 12150 ) N ;
    - r488 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 12150 ) N ;
    - r489 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 12150 ) N ;
    - r490 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 12150 ) N ;
    - r491 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 12150 ) N ;
    - r492 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 12150 ) N ;
    - r493 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 12150 ) N ;
    - fill37 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 12150 ) N ;
    - r494 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 12420 ) FS ;
    - r495 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 12420 ) FS ;
    - r496 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 12420 ) FS ;
    - r497 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 12420 ) FS ;
    - r498 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 12420 ) FS ;
    - r499 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 12420 ) FS ;
    - r500 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 12420 ) FS ;
    - r501 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 12420 ) FS ;
    - r502 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 12420 ) FS ;
    - r503 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 12420 ) FS ;
    - r504 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 12420 ) FS ;
    - r505 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 12420 ) FS ;
    - r506 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 12420 ) FS ;
    - fill38 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 12420 ) FS ;
    - r507 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 12690 ) N ;
    - r508 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 12690 ) N ;
    - r509 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 12690 ) N ;
    - r510 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 12690 ) N ;
    - r511 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 12690 ) N ;
    - r512 DFFHQNx1_ASAP7_75t_R + PLACED ( 10260 12690 ) N ;
    - r513 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 12690 ) N ;
    - r514 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 12690 ) N ;
    - r515 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 12690 ) N ;
    - r516 DFFHQNx1_ASAP7_75t_R + PLACED ( 16740 12690 ) N ;
    - r517 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 12690 ) N ;
    - r518 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 12690 ) N ;
    - r519 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 12690 ) N ;
    - fill39 FILLERxp5_ASAP7_75t_R + PLACED ( 23220 12690 ) N ;
END COMPONENTS
END DESIGN
