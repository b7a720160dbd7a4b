VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW row_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW row_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW row_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW row_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
ROW row_64 asap7sc7p5t 1080 18360 N DO 330 BY 1 STEP 54 0 ;
ROW row_65 asap7sc7p5t 1080 18630 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
- u_memory case_memory + FIXED ( 14000 5000 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R ;
- u_flop_4 DFFHQNx1_ASAP7_75t_R ;
- u_flop_5 DFFHQNx1_ASAP7_75t_R ;
- u_flop_6 DFFHQNx1_ASAP7_75t_R ;
- u_flop_7 DFFHQNx1_ASAP7_75t_R ;
- u_flop_8 DFFHQNx1_ASAP7_75t_R ;
- u_flop_9 DFFHQNx1_ASAP7_75t_R ;
- u_flop_10 DFFHQNx1_ASAP7_75t_R ;
- u_flop_11 DFFHQNx1_ASAP7_75t_R ;
- u_flop_12 DFFHQNx1_ASAP7_75t_R ;
- u_flop_13 DFFHQNx1_ASAP7_75t_R ;
- u_flop_14 DFFHQNx1_ASAP7_75t_R ;
- u_flop_15 DFFHQNx1_ASAP7_75t_R ;
- u_flop_16 DFFHQNx1_ASAP7_75t_R ;
- u_flop_17 DFFHQNx1_ASAP7_75t_R ;
- u_flop_18 DFFHQNx1_ASAP7_75t_R ;
- u_flop_19 DFFHQNx1_ASAP7_75t_R ;
- u_flop_20 DFFHQNx1_ASAP7_75t_R ;
- u_flop_21 DFFHQNx1_ASAP7_75t_R ;
- u_flop_22 DFFHQNx1_ASAP7_75t_R ;
- u_flop_23 DFFHQNx1_ASAP7_75t_R ;
- u_flop_24 DFFHQNx1_ASAP7_75t_R ;
- u_flop_25 DFFHQNx1_ASAP7_75t_R ;
- u_flop_26 DFFHQNx1_ASAP7_75t_R ;
- u_flop_27 DFFHQNx1_ASAP7_75t_R ;
- u_flop_28 DFFHQNx1_ASAP7_75t_R ;
- u_flop_29 DFFHQNx1_ASAP7_75t_R ;
- u_flop_30 DFFHQNx1_ASAP7_75t_R ;
- u_flop_31 DFFHQNx1_ASAP7_75t_R ;
- u_flop_32 DFFHQNx1_ASAP7_75t_R ;
- u_flop_33 DFFHQNx1_ASAP7_75t_R ;
- u_flop_34 DFFHQNx1_ASAP7_75t_R ;
- u_flop_35 DFFHQNx1_ASAP7_75t_R ;
- u_flop_36 DFFHQNx1_ASAP7_75t_R ;
- u_flop_37 DFFHQNx1_ASAP7_75t_R ;
- u_flop_38 DFFHQNx1_ASAP7_75t_R ;
- u_flop_39 DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 12000 5000 ) ( 14000 15000 ) ;
END BLOCKAGES
END DESIGN
