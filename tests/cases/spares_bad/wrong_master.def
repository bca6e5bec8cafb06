VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 555 BY 1 STEP 54 0 ;
COMPONENTS 392 ;
    - logic_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - logic_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - logic_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - logic_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
    - logic_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - logic_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - logic_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 9504 1080 ) N ;
    - logic_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 10908 1080 ) N ;
    - logic_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 12312 1080 ) N ;
    - logic_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 13716 1080 ) N ;
    - logic_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - logic_flop11 SDFHx1_ASAP7_75t_R + PLACED ( 16524 1080 ) N ;
    - logic_flop12 SDFHx1_ASAP7_75t_R + PLACED ( 17928 1080 ) N ;
    - logic_flop13 SDFHx1_ASAP7_75t_R + PLACED ( 19332 1080 ) N ;
    - logic_flop14 SDFHx1_ASAP7_75t_R + PLACED ( 20736 1080 ) N ;
    - logic_flop15 SDFHx1_ASAP7_75t_R + PLACED ( 22140 1080 ) N ;
    - logic_flop16 SDFHx1_ASAP7_75t_R + PLACED ( 23544 1080 ) N ;
    - logic_flop17 SDFHx1_ASAP7_75t_R + PLACED ( 24948 1080 ) N ;
    - logic_flop18 SDFHx1_ASAP7_75t_R + PLACED ( 26352 1080 ) N ;
    - logic_flop19 SDFHx1_ASAP7_75t_R + PLACED ( 27756 1080 ) N ;
    - logic_flop20 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - logic_flop21 SDFHx1_ASAP7_75t_R + PLACED ( 2484 2160 ) N ;
    - logic_flop22 SDFHx1_ASAP7_75t_R + PLACED ( 3888 2160 ) N ;
    - logic_flop23 SDFHx1_ASAP7_75t_R + PLACED ( 5292 2160 ) N ;
    - logic_flop24 SDFHx1_ASAP7_75t_R + PLACED ( 6696 2160 ) N ;
    - logic_flop25 SDFHx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - logic_flop26 SDFHx1_ASAP7_75t_R + PLACED ( 9504 2160 ) N ;
    - logic_flop27 SDFHx1_ASAP7_75t_R + PLACED ( 10908 2160 ) N ;
    - logic_flop28 SDFHx1_ASAP7_75t_R + PLACED ( 12312 2160 ) N ;
    - logic_flop29 SDFHx1_ASAP7_75t_R + PLACED ( 13716 2160 ) N ;
    - logic_flop30 SDFHx1_ASAP7_75t_R + PLACED ( 15120 2160 ) N ;
    - logic_flop31 SDFHx1_ASAP7_75t_R + PLACED ( 16524 2160 ) N ;
    - logic_flop32 SDFHx1_ASAP7_75t_R + PLACED ( 17928 2160 ) N ;
    - logic_flop33 SDFHx1_ASAP7_75t_R + PLACED ( 19332 2160 ) N ;
    - logic_flop34 SDFHx1_ASAP7_75t_R + PLACED ( 20736 2160 ) N ;
    - logic_flop35 SDFHx1_ASAP7_75t_R + PLACED ( 22140 2160 ) N ;
    - logic_flop36 SDFHx1_ASAP7_75t_R + PLACED ( 23544 2160 ) N ;
    - logic_flop37 SDFHx1_ASAP7_75t_R + PLACED ( 24948 2160 ) N ;
    - logic_flop38 SDFHx1_ASAP7_75t_R + PLACED ( 26352 2160 ) N ;
    - logic_flop39 SDFHx1_ASAP7_75t_R + PLACED ( 27756 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 0 2430 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_R + PLACED ( 0 2970 ) N ;
    - TAP_12 TAPCELL_ASAP7_75t_R + PLACED ( 0 3240 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_R + PLACED ( 0 3510 ) N ;
    - TAP_14 TAPCELL_ASAP7_75t_R + PLACED ( 0 3780 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_R + PLACED ( 0 4050 ) N ;
    - TAP_16 TAPCELL_ASAP7_75t_R + PLACED ( 0 4320 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_R + PLACED ( 0 4590 ) N ;
    - TAP_18 TAPCELL_ASAP7_75t_R + PLACED ( 0 4860 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_R + PLACED ( 0 5130 ) N ;
    - TAP_20 TAPCELL_ASAP7_75t_R + PLACED ( 0 5400 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_R + PLACED ( 0 5670 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_R + PLACED ( 0 5940 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_R + PLACED ( 0 6210 ) N ;
    - TAP_24 TAPCELL_ASAP7_75t_R + PLACED ( 0 6480 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_R + PLACED ( 0 6750 ) N ;
    - TAP_26 TAPCELL_ASAP7_75t_R + PLACED ( 0 7020 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_R + PLACED ( 0 7290 ) N ;
    - TAP_28 TAPCELL_ASAP7_75t_R + PLACED ( 0 7560 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_R + PLACED ( 0 7830 ) N ;
    - TAP_30 TAPCELL_ASAP7_75t_R + PLACED ( 0 8100 ) N ;
    - TAP_31 TAPCELL_ASAP7_75t_R + PLACED ( 0 8370 ) N ;
    - TAP_32 TAPCELL_ASAP7_75t_R + PLACED ( 0 8640 ) N ;
    - TAP_33 TAPCELL_ASAP7_75t_R + PLACED ( 0 8910 ) N ;
    - TAP_34 TAPCELL_ASAP7_75t_R + PLACED ( 0 9180 ) N ;
    - TAP_35 TAPCELL_ASAP7_75t_R + PLACED ( 0 9450 ) N ;
    - TAP_36 TAPCELL_ASAP7_75t_R + PLACED ( 0 9720 ) N ;
    - TAP_37 TAPCELL_ASAP7_75t_R + PLACED ( 0 9990 ) N ;
    - TAP_38 TAPCELL_ASAP7_75t_R + PLACED ( 0 10260 ) N ;
    - TAP_39 TAPCELL_ASAP7_75t_R + PLACED ( 0 10530 ) N ;
    - FILLER_0 DECAPx10_ASAP7_75t_R + PLACED ( 0 7560 ) N ;
    - FILLER_1 DECAPx10_ASAP7_75t_R + PLACED ( 1188 7560 ) N ;
    - FILLER_2 DECAPx10_ASAP7_75t_R + PLACED ( 2376 7560 ) N ;
    - FILLER_3 DECAPx10_ASAP7_75t_R + PLACED ( 3564 7560 ) N ;
    - FILLER_4 DECAPx10_ASAP7_75t_R + PLACED ( 4752 7560 ) N ;
    - FILLER_5 DECAPx10_ASAP7_75t_R + PLACED ( 5940 7560 ) N ;
    - FILLER_6 DECAPx10_ASAP7_75t_R + PLACED ( 7128 7560 ) N ;
    - FILLER_7 DECAPx10_ASAP7_75t_R + PLACED ( 8316 7560 ) N ;
    - FILLER_8 DECAPx10_ASAP7_75t_R + PLACED ( 9504 7560 ) N ;
    - FILLER_9 DECAPx10_ASAP7_75t_R + PLACED ( 10692 7560 ) N ;
    - FILLER_10 DECAPx10_ASAP7_75t_R + PLACED ( 11880 7560 ) N ;
    - FILLER_11 DECAPx10_ASAP7_75t_R + PLACED ( 13068 7560 ) N ;
    - FILLER_12 DECAPx10_ASAP7_75t_R + PLACED ( 14256 7560 ) N ;
    - FILLER_13 DECAPx10_ASAP7_75t_R + PLACED ( 15444 7560 ) N ;
    - FILLER_14 DECAPx10_ASAP7_75t_R + PLACED ( 16632 7560 ) N ;
    - FILLER_15 DECAPx10_ASAP7_75t_R + PLACED ( 17820 7560 ) N ;
    - FILLER_16 DECAPx10_ASAP7_75t_R + PLACED ( 19008 7560 ) N ;
    - FILLER_17 DECAPx10_ASAP7_75t_R + PLACED ( 20196 7560 ) N ;
    - FILLER_18 DECAPx10_ASAP7_75t_R + PLACED ( 21384 7560 ) N ;
    - FILLER_19 DECAPx10_ASAP7_75t_R + PLACED ( 22572 7560 ) N ;
    - FILLER_20 DECAPx10_ASAP7_75t_R + PLACED ( 23760 7560 ) N ;
    - FILLER_21 DECAPx10_ASAP7_75t_R + PLACED ( 24948 7560 ) N ;
    - FILLER_22 DECAPx10_ASAP7_75t_R + PLACED ( 26136 7560 ) N ;
    - FILLER_23 DECAPx10_ASAP7_75t_R + PLACED ( 27324 7560 ) N ;
    - FILLER_24 DECAPx10_ASAP7_75t_R + PLACED ( 28512 7560 ) N ;
    - FILLER_25 DECAPx10_ASAP7_75t_R + PLACED ( 0 7830 ) N ;
    - FILLER_26 DECAPx10_ASAP7_75t_R + PLACED ( 1188 7830 ) N ;
    - FILLER_27 DECAPx10_ASAP7_75t_R + PLACED ( 2376 7830 ) N ;
    - FILLER_28 DECAPx10_ASAP7_75t_R + PLACED ( 3564 7830 ) N ;
    - FILLER_29 DECAPx10_ASAP7_75t_R + PLACED ( 4752 7830 ) N ;
    - FILLER_30 DECAPx10_ASAP7_75t_R + PLACED ( 5940 7830 ) N ;
    - FILLER_31 DECAPx10_ASAP7_75t_R + PLACED ( 7128 7830 ) N ;
    - FILLER_32 DECAPx10_ASAP7_75t_R + PLACED ( 8316 7830 ) N ;
    - FILLER_33 DECAPx10_ASAP7_75t_R + PLACED ( 9504 7830 ) N ;
    - FILLER_34 DECAPx10_ASAP7_75t_R + PLACED ( 10692 7830 ) N ;
    - FILLER_35 DECAPx10_ASAP7_75t_R + PLACED ( 11880 7830 ) N ;
    - FILLER_36 DECAPx10_ASAP7_75t_R + PLACED ( 13068 7830 ) N ;
    - FILLER_37 DECAPx10_ASAP7_75t_R + PLACED ( 14256 7830 ) N ;
    - FILLER_38 DECAPx10_ASAP7_75t_R + PLACED ( 15444 7830 ) N ;
    - FILLER_39 DECAPx10_ASAP7_75t_R + PLACED ( 16632 7830 ) N ;
    - FILLER_40 DECAPx10_ASAP7_75t_R + PLACED ( 17820 7830 ) N ;
    - FILLER_41 DECAPx10_ASAP7_75t_R + PLACED ( 19008 7830 ) N ;
    - FILLER_42 DECAPx10_ASAP7_75t_R + PLACED ( 20196 7830 ) N ;
    - FILLER_43 DECAPx10_ASAP7_75t_R + PLACED ( 21384 7830 ) N ;
    - FILLER_44 DECAPx10_ASAP7_75t_R + PLACED ( 22572 7830 ) N ;
    - FILLER_45 DECAPx10_ASAP7_75t_R + PLACED ( 23760 7830 ) N ;
    - FILLER_46 DECAPx10_ASAP7_75t_R + PLACED ( 24948 7830 ) N ;
    - FILLER_47 DECAPx10_ASAP7_75t_R + PLACED ( 26136 7830 ) N ;
    - FILLER_48 DECAPx10_ASAP7_75t_R + PLACED ( 27324 7830 ) N ;
    - FILLER_49 DECAPx10_ASAP7_75t_R + PLACED ( 28512 7830 ) N ;
    - FILLER_50 DECAPx10_ASAP7_75t_R + PLACED ( 0 8100 ) N ;
    - FILLER_51 DECAPx10_ASAP7_75t_R + PLACED ( 1188 8100 ) N ;
    - FILLER_52 DECAPx10_ASAP7_75t_R + PLACED ( 2376 8100 ) N ;
    - FILLER_53 DECAPx10_ASAP7_75t_R + PLACED ( 3564 8100 ) N ;
    - FILLER_54 DECAPx10_ASAP7_75t_R + PLACED ( 4752 8100 ) N ;
    - FILLER_55 DECAPx10_ASAP7_75t_R + PLACED ( 5940 8100 ) N ;
    - FILLER_56 DECAPx10_ASAP7_75t_R + PLACED ( 7128 8100 ) N ;
    - FILLER_57 DECAPx10_ASAP7_75t_R + PLACED ( 8316 8100 ) N ;
    - FILLER_58 DECAPx10_ASAP7_75t_R + PLACED ( 9504 8100 ) N ;
    - FILLER_59 DECAPx10_ASAP7_75t_R + PLACED ( 10692 8100 ) N ;
    - FILLER_60 DECAPx10_ASAP7_75t_R + PLACED ( 11880 8100 ) N ;
    - FILLER_61 DECAPx10_ASAP7_75t_R + PLACED ( 13068 8100 ) N ;
    - FILLER_62 DECAPx10_ASAP7_75t_R + PLACED ( 14256 8100 ) N ;
    - FILLER_63 DECAPx10_ASAP7_75t_R + PLACED ( 15444 8100 ) N ;
    - FILLER_64 DECAPx10_ASAP7_75t_R + PLACED ( 16632 8100 ) N ;
    - FILLER_65 DECAPx10_ASAP7_75t_R + PLACED ( 17820 8100 ) N ;
    - FILLER_66 DECAPx10_ASAP7_75t_R + PLACED ( 19008 8100 ) N ;
    - FILLER_67 DECAPx10_ASAP7_75t_R + PLACED ( 20196 8100 ) N ;
    - FILLER_68 DECAPx10_ASAP7_75t_R + PLACED ( 21384 8100 ) N ;
    - FILLER_69 DECAPx10_ASAP7_75t_R + PLACED ( 22572 8100 ) N ;
    - FILLER_70 DECAPx10_ASAP7_75t_R + PLACED ( 23760 8100 ) N ;
    - FILLER_71 DECAPx10_ASAP7_75t_R + PLACED ( 24948 8100 ) N ;
    - FILLER_72 DECAPx10_ASAP7_75t_R + PLACED ( 26136 8100 ) N ;
    - FILLER_73 DECAPx10_ASAP7_75t_R + PLACED ( 27324 8100 ) N ;
    - FILLER_74 DECAPx10_ASAP7_75t_R + PLACED ( 28512 8100 ) N ;
    - FILLER_75 DECAPx10_ASAP7_75t_R + PLACED ( 0 8370 ) N ;
    - FILLER_76 DECAPx10_ASAP7_75t_R + PLACED ( 1188 8370 ) N ;
    - FILLER_77 DECAPx10_ASAP7_75t_R + PLACED ( 2376 8370 ) N ;
    - FILLER_78 DECAPx10_ASAP7_75t_R + PLACED ( 3564 8370 ) N ;
    - FILLER_79 DECAPx10_ASAP7_75t_R + PLACED ( 4752 8370 ) N ;
    - FILLER_80 DECAPx10_ASAP7_75t_R + PLACED ( 5940 8370 ) N ;
    - FILLER_81 DECAPx10_ASAP7_75t_R + PLACED ( 7128 8370 ) N ;
    - FILLER_82 DECAPx10_ASAP7_75t_R + PLACED ( 8316 8370 ) N ;
    - FILLER_83 DECAPx10_ASAP7_75t_R + PLACED ( 9504 8370 ) N ;
    - FILLER_84 DECAPx10_ASAP7_75t_R + PLACED ( 10692 8370 ) N ;
    - FILLER_85 DECAPx10_ASAP7_75t_R + PLACED ( 11880 8370 ) N ;
    - FILLER_86 DECAPx10_ASAP7_75t_R + PLACED ( 13068 8370 ) N ;
    - FILLER_87 DECAPx10_ASAP7_75t_R + PLACED ( 14256 8370 ) N ;
    - FILLER_88 DECAPx10_ASAP7_75t_R + PLACED ( 15444 8370 ) N ;
    - FILLER_89 DECAPx10_ASAP7_75t_R + PLACED ( 16632 8370 ) N ;
    - FILLER_90 DECAPx10_ASAP7_75t_R + PLACED ( 17820 8370 ) N ;
    - FILLER_91 DECAPx10_ASAP7_75t_R + PLACED ( 19008 8370 ) N ;
    - FILLER_92 DECAPx10_ASAP7_75t_R + PLACED ( 20196 8370 ) N ;
    - FILLER_93 DECAPx10_ASAP7_75t_R + PLACED ( 21384 8370 ) N ;
    - FILLER_94 DECAPx10_ASAP7_75t_R + PLACED ( 22572 8370 ) N ;
    - FILLER_95 DECAPx10_ASAP7_75t_R + PLACED ( 23760 8370 ) N ;
    - FILLER_96 DECAPx10_ASAP7_75t_R + PLACED ( 24948 8370 ) N ;
    - FILLER_97 DECAPx10_ASAP7_75t_R + PLACED ( 26136 8370 ) N ;
    - FILLER_98 DECAPx10_ASAP7_75t_R + PLACED ( 27324 8370 ) N ;
    - FILLER_99 DECAPx10_ASAP7_75t_R + PLACED ( 28512 8370 ) N ;
    - FILLER_100 DECAPx10_ASAP7_75t_R + PLACED ( 0 8640 ) N ;
    - FILLER_101 DECAPx10_ASAP7_75t_R + PLACED ( 1188 8640 ) N ;
    - FILLER_102 DECAPx10_ASAP7_75t_R + PLACED ( 2376 8640 ) N ;
    - FILLER_103 DECAPx10_ASAP7_75t_R + PLACED ( 3564 8640 ) N ;
    - FILLER_104 DECAPx10_ASAP7_75t_R + PLACED ( 4752 8640 ) N ;
    - FILLER_105 DECAPx10_ASAP7_75t_R + PLACED ( 5940 8640 ) N ;
    - FILLER_106 DECAPx10_ASAP7_75t_R + PLACED ( 7128 8640 ) N ;
    - FILLER_107 DECAPx10_ASAP7_75t_R + PLACED ( 8316 8640 ) N ;
    - FILLER_108 DECAPx10_ASAP7_75t_R + PLACED ( 9504 8640 ) N ;
    - FILLER_109 DECAPx10_ASAP7_75t_R + PLACED ( 10692 8640 ) N ;
    - FILLER_110 DECAPx10_ASAP7_75t_R + PLACED ( 11880 8640 ) N ;
    - FILLER_111 DECAPx10_ASAP7_75t_R + PLACED ( 13068 8640 ) N ;
    - FILLER_112 DECAPx10_ASAP7_75t_R + PLACED ( 14256 8640 ) N ;
    - FILLER_113 DECAPx10_ASAP7_75t_R + PLACED ( 15444 8640 ) N ;
    - FILLER_114 DECAPx10_ASAP7_75t_R + PLACED ( 16632 8640 ) N ;
    - FILLER_115 DECAPx10_ASAP7_75t_R + PLACED ( 17820 8640 ) N ;
    - FILLER_116 DECAPx10_ASAP7_75t_R + PLACED ( 19008 8640 ) N ;
    - FILLER_117 DECAPx10_ASAP7_75t_R + PLACED ( 20196 8640 ) N ;
    - FILLER_118 DECAPx10_ASAP7_75t_R + PLACED ( 21384 8640 ) N ;
    - FILLER_119 DECAPx10_ASAP7_75t_R + PLACED ( 22572 8640 ) N ;
    - FILLER_120 DECAPx10_ASAP7_75t_R + PLACED ( 23760 8640 ) N ;
    - FILLER_121 DECAPx10_ASAP7_75t_R + PLACED ( 24948 8640 ) N ;
    - FILLER_122 DECAPx10_ASAP7_75t_R + PLACED ( 26136 8640 ) N ;
    - FILLER_123 DECAPx10_ASAP7_75t_R + PLACED ( 27324 8640 ) N ;
    - FILLER_124 DECAPx10_ASAP7_75t_R + PLACED ( 28512 8640 ) N ;
    - FILLER_125 DECAPx10_ASAP7_75t_R + PLACED ( 0 8910 ) N ;
    - FILLER_126 DECAPx10_ASAP7_75t_R + PLACED ( 1188 8910 ) N ;
    - FILLER_127 DECAPx10_ASAP7_75t_R + PLACED ( 2376 8910 ) N ;
    - FILLER_128 DECAPx10_ASAP7_75t_R + PLACED ( 3564 8910 ) N ;
    - FILLER_129 DECAPx10_ASAP7_75t_R + PLACED ( 4752 8910 ) N ;
    - FILLER_130 DECAPx10_ASAP7_75t_R + PLACED ( 5940 8910 ) N ;
    - FILLER_131 DECAPx10_ASAP7_75t_R + PLACED ( 7128 8910 ) N ;
    - FILLER_132 DECAPx10_ASAP7_75t_R + PLACED ( 8316 8910 ) N ;
    - FILLER_133 DECAPx10_ASAP7_75t_R + PLACED ( 9504 8910 ) N ;
    - FILLER_134 DECAPx10_ASAP7_75t_R + PLACED ( 10692 8910 ) N ;
    - FILLER_135 DECAPx10_ASAP7_75t_R + PLACED ( 11880 8910 ) N ;
    - FILLER_136 DECAPx10_ASAP7_75t_R + PLACED ( 13068 8910 ) N ;
    - FILLER_137 DECAPx10_ASAP7_75t_R + PLACED ( 14256 8910 ) N ;
    - FILLER_138 DECAPx10_ASAP7_75t_R + PLACED ( 15444 8910 ) N ;
    - FILLER_139 DECAPx10_ASAP7_75t_R + PLACED ( 16632 8910 ) N ;
    - FILLER_140 DECAPx10_ASAP7_75t_R + PLACED ( 17820 8910 ) N ;
    - FILLER_141 DECAPx10_ASAP7_75t_R + PLACED ( 19008 8910 ) N ;
    - FILLER_142 DECAPx10_ASAP7_75t_R + PLACED ( 20196 8910 ) N ;
    - FILLER_143 DECAPx10_ASAP7_75t_R + PLACED ( 21384 8910 ) N ;
    - FILLER_144 DECAPx10_ASAP7_75t_R + PLACED ( 22572 8910 ) N ;
    - FILLER_145 DECAPx10_ASAP7_75t_R + PLACED ( 23760 8910 ) N ;
    - FILLER_146 DECAPx10_ASAP7_75t_R + PLACED ( 24948 8910 ) N ;
    - FILLER_147 DECAPx10_ASAP7_75t_R + PLACED ( 26136 8910 ) N ;
    - FILLER_148 DECAPx10_ASAP7_75t_R + PLACED ( 27324 8910 ) N ;
    - FILLER_149 DECAPx10_ASAP7_75t_R + PLACED ( 28512 8910 ) N ;
    - FILLER_150 DECAPx10_ASAP7_75t_R + PLACED ( 0 9180 ) N ;
    - FILLER_151 DECAPx10_ASAP7_75t_R + PLACED ( 1188 9180 ) N ;
    - FILLER_152 DECAPx10_ASAP7_75t_R + PLACED ( 2376 9180 ) N ;
    - FILLER_153 DECAPx10_ASAP7_75t_R + PLACED ( 3564 9180 ) N ;
    - FILLER_154 DECAPx10_ASAP7_75t_R + PLACED ( 4752 9180 ) N ;
    - FILLER_155 DECAPx10_ASAP7_75t_R + PLACED ( 5940 9180 ) N ;
    - FILLER_156 DECAPx10_ASAP7_75t_R + PLACED ( 7128 9180 ) N ;
    - FILLER_157 DECAPx10_ASAP7_75t_R + PLACED ( 8316 9180 ) N ;
    - FILLER_158 DECAPx10_ASAP7_75t_R + PLACED ( 9504 9180 ) N ;
    - FILLER_159 DECAPx10_ASAP7_75t_R + PLACED ( 10692 9180 ) N ;
    - FILLER_160 DECAPx10_ASAP7_75t_R + PLACED ( 11880 9180 ) N ;
    - FILLER_161 DECAPx10_ASAP7_75t_R + PLACED ( 13068 9180 ) N ;
    - FILLER_162 DECAPx10_ASAP7_75t_R + PLACED ( 14256 9180 ) N ;
    - FILLER_163 DECAPx10_ASAP7_75t_R + PLACED ( 15444 9180 ) N ;
    - FILLER_164 DECAPx10_ASAP7_75t_R + PLACED ( 16632 9180 ) N ;
    - FILLER_165 DECAPx10_ASAP7_75t_R + PLACED ( 17820 9180 ) N ;
    - FILLER_166 DECAPx10_ASAP7_75t_R + PLACED ( 19008 9180 ) N ;
    - FILLER_167 DECAPx10_ASAP7_75t_R + PLACED ( 20196 9180 ) N ;
    - FILLER_168 DECAPx10_ASAP7_75t_R + PLACED ( 21384 9180 ) N ;
    - FILLER_169 DECAPx10_ASAP7_75t_R + PLACED ( 22572 9180 ) N ;
    - FILLER_170 DECAPx10_ASAP7_75t_R + PLACED ( 23760 9180 ) N ;
    - FILLER_171 DECAPx10_ASAP7_75t_R + PLACED ( 24948 9180 ) N ;
    - FILLER_172 DECAPx10_ASAP7_75t_R + PLACED ( 26136 9180 ) N ;
    - FILLER_173 DECAPx10_ASAP7_75t_R + PLACED ( 27324 9180 ) N ;
    - FILLER_174 DECAPx10_ASAP7_75t_R + PLACED ( 28512 9180 ) N ;
    - FILLER_175 DECAPx10_ASAP7_75t_R + PLACED ( 0 9450 ) N ;
    - FILLER_176 DECAPx10_ASAP7_75t_R + PLACED ( 1188 9450 ) N ;
    - FILLER_177 DECAPx10_ASAP7_75t_R + PLACED ( 2376 9450 ) N ;
    - FILLER_178 DECAPx10_ASAP7_75t_R + PLACED ( 3564 9450 ) N ;
    - FILLER_179 DECAPx10_ASAP7_75t_R + PLACED ( 4752 9450 ) N ;
    - FILLER_180 DECAPx10_ASAP7_75t_R + PLACED ( 5940 9450 ) N ;
    - FILLER_181 DECAPx10_ASAP7_75t_R + PLACED ( 7128 9450 ) N ;
    - FILLER_182 DECAPx10_ASAP7_75t_R + PLACED ( 8316 9450 ) N ;
    - FILLER_183 DECAPx10_ASAP7_75t_R + PLACED ( 9504 9450 ) N ;
    - FILLER_184 DECAPx10_ASAP7_75t_R + PLACED ( 10692 9450 ) N ;
    - FILLER_185 DECAPx10_ASAP7_75t_R + PLACED ( 11880 9450 ) N ;
    - FILLER_186 DECAPx10_ASAP7_75t_R + PLACED ( 13068 9450 ) N ;
    - FILLER_187 DECAPx10_ASAP7_75t_R + PLACED ( 14256 9450 ) N ;
    - FILLER_188 DECAPx10_ASAP7_75t_R + PLACED ( 15444 9450 ) N ;
    - FILLER_189 DECAPx10_ASAP7_75t_R + PLACED ( 16632 9450 ) N ;
    - FILLER_190 DECAPx10_ASAP7_75t_R + PLACED ( 17820 9450 ) N ;
    - FILLER_191 DECAPx10_ASAP7_75t_R + PLACED ( 19008 9450 ) N ;
    - FILLER_192 DECAPx10_ASAP7_75t_R + PLACED ( 20196 9450 ) N ;
    - FILLER_193 DECAPx10_ASAP7_75t_R + PLACED ( 21384 9450 ) N ;
    - FILLER_194 DECAPx10_ASAP7_75t_R + PLACED ( 22572 9450 ) N ;
    - FILLER_195 DECAPx10_ASAP7_75t_R + PLACED ( 23760 9450 ) N ;
    - FILLER_196 DECAPx10_ASAP7_75t_R + PLACED ( 24948 9450 ) N ;
    - FILLER_197 DECAPx10_ASAP7_75t_R + PLACED ( 26136 9450 ) N ;
    - FILLER_198 DECAPx10_ASAP7_75t_R + PLACED ( 27324 9450 ) N ;
    - FILLER_199 DECAPx10_ASAP7_75t_R + PLACED ( 28512 9450 ) N ;
    - FILLER_200 DECAPx10_ASAP7_75t_R + PLACED ( 0 9720 ) N ;
    - FILLER_201 DECAPx10_ASAP7_75t_R + PLACED ( 1188 9720 ) N ;
    - FILLER_202 DECAPx10_ASAP7_75t_R + PLACED ( 2376 9720 ) N ;
    - FILLER_203 DECAPx10_ASAP7_75t_R + PLACED ( 3564 9720 ) N ;
    - FILLER_204 DECAPx10_ASAP7_75t_R + PLACED ( 4752 9720 ) N ;
    - FILLER_205 DECAPx10_ASAP7_75t_R + PLACED ( 5940 9720 ) N ;
    - FILLER_206 DECAPx10_ASAP7_75t_R + PLACED ( 7128 9720 ) N ;
    - FILLER_207 DECAPx10_ASAP7_75t_R + PLACED ( 8316 9720 ) N ;
    - FILLER_208 DECAPx10_ASAP7_75t_R + PLACED ( 9504 9720 ) N ;
    - FILLER_209 DECAPx10_ASAP7_75t_R + PLACED ( 10692 9720 ) N ;
    - FILLER_210 DECAPx10_ASAP7_75t_R + PLACED ( 11880 9720 ) N ;
    - FILLER_211 DECAPx10_ASAP7_75t_R + PLACED ( 13068 9720 ) N ;
    - FILLER_212 DECAPx10_ASAP7_75t_R + PLACED ( 14256 9720 ) N ;
    - FILLER_213 DECAPx10_ASAP7_75t_R + PLACED ( 15444 9720 ) N ;
    - FILLER_214 DECAPx10_ASAP7_75t_R + PLACED ( 16632 9720 ) N ;
    - FILLER_215 DECAPx10_ASAP7_75t_R + PLACED ( 17820 9720 ) N ;
    - FILLER_216 DECAPx10_ASAP7_75t_R + PLACED ( 19008 9720 ) N ;
    - FILLER_217 DECAPx10_ASAP7_75t_R + PLACED ( 20196 9720 ) N ;
    - FILLER_218 DECAPx10_ASAP7_75t_R + PLACED ( 21384 9720 ) N ;
    - FILLER_219 DECAPx10_ASAP7_75t_R + PLACED ( 22572 9720 ) N ;
    - FILLER_220 DECAPx10_ASAP7_75t_R + PLACED ( 23760 9720 ) N ;
    - FILLER_221 DECAPx10_ASAP7_75t_R + PLACED ( 24948 9720 ) N ;
    - FILLER_222 DECAPx10_ASAP7_75t_R + PLACED ( 26136 9720 ) N ;
    - FILLER_223 DECAPx10_ASAP7_75t_R + PLACED ( 27324 9720 ) N ;
    - FILLER_224 DECAPx10_ASAP7_75t_R + PLACED ( 28512 9720 ) N ;
    - FILLER_225 DECAPx10_ASAP7_75t_R + PLACED ( 0 9990 ) N ;
    - FILLER_226 DECAPx10_ASAP7_75t_R + PLACED ( 1188 9990 ) N ;
    - FILLER_227 DECAPx10_ASAP7_75t_R + PLACED ( 2376 9990 ) N ;
    - FILLER_228 DECAPx10_ASAP7_75t_R + PLACED ( 3564 9990 ) N ;
    - FILLER_229 DECAPx10_ASAP7_75t_R + PLACED ( 4752 9990 ) N ;
    - FILLER_230 DECAPx10_ASAP7_75t_R + PLACED ( 5940 9990 ) N ;
    - FILLER_231 DECAPx10_ASAP7_75t_R + PLACED ( 7128 9990 ) N ;
    - FILLER_232 DECAPx10_ASAP7_75t_R + PLACED ( 8316 9990 ) N ;
    - FILLER_233 DECAPx10_ASAP7_75t_R + PLACED ( 9504 9990 ) N ;
    - FILLER_234 DECAPx10_ASAP7_75t_R + PLACED ( 10692 9990 ) N ;
    - FILLER_235 DECAPx10_ASAP7_75t_R + PLACED ( 11880 9990 ) N ;
    - FILLER_236 DECAPx10_ASAP7_75t_R + PLACED ( 13068 9990 ) N ;
    - FILLER_237 DECAPx10_ASAP7_75t_R + PLACED ( 14256 9990 ) N ;
    - FILLER_238 DECAPx10_ASAP7_75t_R + PLACED ( 15444 9990 ) N ;
    - FILLER_239 DECAPx10_ASAP7_75t_R + PLACED ( 16632 9990 ) N ;
    - FILLER_240 DECAPx10_ASAP7_75t_R + PLACED ( 17820 9990 ) N ;
    - FILLER_241 DECAPx10_ASAP7_75t_R + PLACED ( 19008 9990 ) N ;
    - FILLER_242 DECAPx10_ASAP7_75t_R + PLACED ( 20196 9990 ) N ;
    - FILLER_243 DECAPx10_ASAP7_75t_R + PLACED ( 21384 9990 ) N ;
    - FILLER_244 DECAPx10_ASAP7_75t_R + PLACED ( 22572 9990 ) N ;
    - FILLER_245 DECAPx10_ASAP7_75t_R + PLACED ( 23760 9990 ) N ;
    - FILLER_246 DECAPx10_ASAP7_75t_R + PLACED ( 24948 9990 ) N ;
    - FILLER_247 DECAPx10_ASAP7_75t_R + PLACED ( 26136 9990 ) N ;
    - FILLER_248 DECAPx10_ASAP7_75t_R + PLACED ( 27324 9990 ) N ;
    - FILLER_249 DECAPx10_ASAP7_75t_R + PLACED ( 28512 9990 ) N ;
    - FILLER_250 DECAPx10_ASAP7_75t_R + PLACED ( 0 10260 ) N ;
    - FILLER_251 DECAPx10_ASAP7_75t_R + PLACED ( 1188 10260 ) N ;
    - FILLER_252 DECAPx10_ASAP7_75t_R + PLACED ( 2376 10260 ) N ;
    - FILLER_253 DECAPx10_ASAP7_75t_R + PLACED ( 3564 10260 ) N ;
    - FILLER_254 DECAPx10_ASAP7_75t_R + PLACED ( 4752 10260 ) N ;
    - FILLER_255 DECAPx10_ASAP7_75t_R + PLACED ( 5940 10260 ) N ;
    - FILLER_256 DECAPx10_ASAP7_75t_R + PLACED ( 7128 10260 ) N ;
    - FILLER_257 DECAPx10_ASAP7_75t_R + PLACED ( 8316 10260 ) N ;
    - FILLER_258 DECAPx10_ASAP7_75t_R + PLACED ( 9504 10260 ) N ;
    - FILLER_259 DECAPx10_ASAP7_75t_R + PLACED ( 10692 10260 ) N ;
    - FILLER_260 DECAPx10_ASAP7_75t_R + PLACED ( 11880 10260 ) N ;
    - FILLER_261 DECAPx10_ASAP7_75t_R + PLACED ( 13068 10260 ) N ;
    - FILLER_262 DECAPx10_ASAP7_75t_R + PLACED ( 14256 10260 ) N ;
    - FILLER_263 DECAPx10_ASAP7_75t_R + PLACED ( 15444 10260 ) N ;
    - FILLER_264 DECAPx10_ASAP7_75t_R + PLACED ( 16632 10260 ) N ;
    - FILLER_265 DECAPx10_ASAP7_75t_R + PLACED ( 17820 10260 ) N ;
    - FILLER_266 DECAPx10_ASAP7_75t_R + PLACED ( 19008 10260 ) N ;
    - FILLER_267 DECAPx10_ASAP7_75t_R + PLACED ( 20196 10260 ) N ;
    - FILLER_268 DECAPx10_ASAP7_75t_R + PLACED ( 21384 10260 ) N ;
    - FILLER_269 DECAPx10_ASAP7_75t_R + PLACED ( 22572 10260 ) N ;
    - FILLER_270 DECAPx10_ASAP7_75t_R + PLACED ( 23760 10260 ) N ;
    - FILLER_271 DECAPx10_ASAP7_75t_R + PLACED ( 24948 10260 ) N ;
    - FILLER_272 DECAPx10_ASAP7_75t_R + PLACED ( 26136 10260 ) N ;
    - FILLER_273 DECAPx10_ASAP7_75t_R + PLACED ( 27324 10260 ) N ;
    - FILLER_274 DECAPx10_ASAP7_75t_R + PLACED ( 28512 10260 ) N ;
    - FILLER_275 DECAPx10_ASAP7_75t_R + PLACED ( 0 10530 ) N ;
    - FILLER_276 DECAPx10_ASAP7_75t_R + PLACED ( 1188 10530 ) N ;
    - FILLER_277 DECAPx10_ASAP7_75t_R + PLACED ( 2376 10530 ) N ;
    - FILLER_278 DECAPx10_ASAP7_75t_R + PLACED ( 3564 10530 ) N ;
    - FILLER_279 DECAPx10_ASAP7_75t_R + PLACED ( 4752 10530 ) N ;
    - FILLER_280 DECAPx10_ASAP7_75t_R + PLACED ( 5940 10530 ) N ;
    - FILLER_281 DECAPx10_ASAP7_75t_R + PLACED ( 7128 10530 ) N ;
    - FILLER_282 DECAPx10_ASAP7_75t_R + PLACED ( 8316 10530 ) N ;
    - FILLER_283 DECAPx10_ASAP7_75t_R + PLACED ( 9504 10530 ) N ;
    - FILLER_284 DECAPx10_ASAP7_75t_R + PLACED ( 10692 10530 ) N ;
    - FILLER_285 DECAPx10_ASAP7_75t_R + PLACED ( 11880 10530 ) N ;
    - FILLER_286 DECAPx10_ASAP7_75t_R + PLACED ( 13068 10530 ) N ;
    - FILLER_287 DECAPx10_ASAP7_75t_R + PLACED ( 14256 10530 ) N ;
    - FILLER_288 DECAPx10_ASAP7_75t_R + PLACED ( 15444 10530 ) N ;
    - FILLER_289 DECAPx10_ASAP7_75t_R + PLACED ( 16632 10530 ) N ;
    - FILLER_290 DECAPx10_ASAP7_75t_R + PLACED ( 17820 10530 ) N ;
    - FILLER_291 DECAPx10_ASAP7_75t_R + PLACED ( 19008 10530 ) N ;
    - FILLER_292 DECAPx10_ASAP7_75t_R + PLACED ( 20196 10530 ) N ;
    - FILLER_293 DECAPx10_ASAP7_75t_R + PLACED ( 21384 10530 ) N ;
    - FILLER_294 DECAPx10_ASAP7_75t_R + PLACED ( 22572 10530 ) N ;
    - FILLER_295 DECAPx10_ASAP7_75t_R + PLACED ( 23760 10530 ) N ;
    - FILLER_296 DECAPx10_ASAP7_75t_R + PLACED ( 24948 10530 ) N ;
    - FILLER_297 DECAPx10_ASAP7_75t_R + PLACED ( 26136 10530 ) N ;
    - FILLER_298 DECAPx10_ASAP7_75t_R + PLACED ( 27324 10530 ) N ;
    - FILLER_299 DECAPx10_ASAP7_75t_R + PLACED ( 28512 10530 ) N ;
    - u_memory fakeram7_256x32 + FIXED ( 31000 5000 ) N ;
    - spare_g000_nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 7506 5400 ) N ;
    - spare_g000_inv0 INVx1_ASAP7_75t_R + PLACED ( 7722 5400 ) N ;
    - spare_g000_mux0 AO22x1_ASAP7_75t_R + PLACED ( 7884 5400 ) N ;
    - spare_g000_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 8370 5400 ) N ;
    - spare_g000_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - spare_g000_ringflop0 SDFHx1_ASAP7_75t_R + PLACED ( 9882 5400 ) N ;
    - spare_g001_nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 22518 5400 ) N ;
    - spare_g001_inv0 INVx1_ASAP7_75t_R + PLACED ( 22734 5400 ) N ;
    - spare_g001_mux0 AO21x1_ASAP7_75t_R + PLACED ( 22896 5400 ) N ;
    - spare_g001_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 23382 5400 ) N ;
    - spare_g001_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 24732 5400 ) N ;
END COMPONENTS
END DESIGN
