VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 475 BY 1 STEP 54 0 ;
TRACKS X 116 DO 374 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 374 STEP 80 LAYER Pad ;
TRACKS X 116 DO 374 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 374 STEP 80 LAYER M9 ;
TRACKS X 116 DO 374 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 374 STEP 80 LAYER M8 ;
TRACKS X 16 DO 469 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 469 STEP 64 LAYER M7 ;
TRACKS X 60 DO 624 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 469 STEP 64 LAYER M6 ;
TRACKS X 12 DO 625 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M5 ;
TRACKS X 45 DO 832 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M4 ;
TRACKS X 9 DO 833 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M3 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 111 STEP 270 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 52 STEP 570 ;
GCELLGRID Y 0 DO 52 STEP 570 ;
COMPONENTS 83 ;
    - u_chain_0 BUFx2_ASAP7_75t_SL + PLACED ( 12096 12690 ) FS ;
    - u_chain_1 BUFx2_ASAP7_75t_SL + PLACED ( 12366 12690 ) FS ;
    - u_chain_10 BUFx2_ASAP7_75t_SL + PLACED ( 13662 12690 ) FS ;
    - u_chain_11 BUFx2_ASAP7_75t_SL + PLACED ( 13986 12420 ) N ;
    - u_chain_12 BUFx2_ASAP7_75t_SL + PLACED ( 13716 12960 ) N ;
    - u_chain_13 BUFx2_ASAP7_75t_SL + PLACED ( 13932 12690 ) FS ;
    - u_chain_14 BUFx2_ASAP7_75t_SL + PLACED ( 13986 13230 ) FS ;
    - u_chain_15 BUFx2_ASAP7_75t_SL + PLACED ( 14202 12690 ) FS ;
    - u_chain_2 BUFx2_ASAP7_75t_SL + PLACED ( 12366 12960 ) N ;
    - u_chain_3 BUFx2_ASAP7_75t_SL + PLACED ( 12744 12420 ) N ;
    - u_chain_4 BUFx2_ASAP7_75t_SL + PLACED ( 12744 12690 ) FS ;
    - u_chain_5 BUFx2_ASAP7_75t_SL + PLACED ( 13122 12420 ) N ;
    - u_chain_6 BUFx2_ASAP7_75t_SL + PLACED ( 13122 12690 ) FS ;
    - u_chain_7 BUFx2_ASAP7_75t_SL + PLACED ( 13446 12420 ) N ;
    - u_chain_8 BUFx2_ASAP7_75t_SL + PLACED ( 13392 12690 ) FS ;
    - u_chain_9 BUFx2_ASAP7_75t_SL + PLACED ( 13716 12420 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15120 14310 ) FS ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16848 14310 ) FS ;
    - u_flop_10 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16902 17550 ) FS ;
    - u_flop_11 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15120 14580 ) N ;
    - u_flop_12 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15336 13770 ) FS ;
    - u_flop_13 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15120 14040 ) N ;
    - u_flop_14 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16794 14850 ) FS ;
    - u_flop_15 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16686 15120 ) N ;
    - u_flop_16 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16686 15930 ) FS ;
    - u_flop_17 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15228 17280 ) N ;
    - u_flop_18 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16848 13230 ) FS ;
    - u_flop_19 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12258 17280 ) N ;
    - u_flop_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12150 16740 ) N ;
    - u_flop_20 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15012 17010 ) FS ;
    - u_flop_21 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13338 14310 ) FS ;
    - u_flop_22 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15336 13500 ) N ;
    - u_flop_23 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15120 14850 ) FS ;
    - u_flop_24 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15066 12960 ) N ;
    - u_flop_25 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16740 14040 ) N ;
    - u_flop_26 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15768 13230 ) FS ;
    - u_flop_27 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16848 12960 ) N ;
    - u_flop_28 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13608 16740 ) N ;
    - u_flop_29 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12204 13230 ) FS ;
    - u_flop_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12312 17550 ) FS ;
    - u_flop_30 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16686 14580 ) N ;
    - u_flop_31 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15012 16740 ) N ;
    - u_flop_32 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13770 17280 ) N ;
    - u_flop_33 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12258 17010 ) FS ;
    - u_flop_34 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15282 16470 ) FS ;
    - u_flop_35 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13608 15390 ) FS ;
    - u_flop_36 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13662 14040 ) N ;
    - u_flop_37 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13500 16200 ) N ;
    - u_flop_38 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12204 16200 ) N ;
    - u_flop_39 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15390 15120 ) N ;
    - u_flop_4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13716 17550 ) FS ;
    - u_flop_40 DFFHQNx1_ASAP7_75t_SL + PLACED ( 14364 15930 ) FS ;
    - u_flop_41 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13662 13770 ) FS ;
    - u_flop_42 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12150 15930 ) FS ;
    - u_flop_43 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16740 18090 ) FS ;
    - u_flop_44 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16578 16200 ) N ;
    - u_flop_45 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15282 16200 ) N ;
    - u_flop_46 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16686 15390 ) FS ;
    - u_flop_47 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13770 15120 ) N ;
    - u_flop_48 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12150 14850 ) FS ;
    - u_flop_49 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12204 15120 ) N ;
    - u_flop_5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13716 17010 ) FS ;
    - u_flop_50 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16902 17010 ) FS ;
    - u_flop_51 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12258 13500 ) N ;
    - u_flop_52 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12258 14580 ) N ;
    - u_flop_53 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12258 17820 ) N ;
    - u_flop_54 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16794 12690 ) FS ;
    - u_flop_55 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16848 17280 ) N ;
    - u_flop_56 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15228 17550 ) FS ;
    - u_flop_57 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16848 13500 ) N ;
    - u_flop_58 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12204 13770 ) FS ;
    - u_flop_59 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12150 14310 ) FS ;
    - u_flop_6 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15228 17820 ) N ;
    - u_flop_60 DFFHQNx1_ASAP7_75t_SL + PLACED ( 14688 13230 ) FS ;
    - u_flop_61 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13770 15660 ) N ;
    - u_flop_62 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16794 17820 ) N ;
    - u_flop_63 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12258 15390 ) FS ;
    - u_flop_7 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12204 16470 ) FS ;
    - u_flop_8 DFFHQNx1_ASAP7_75t_SL + PLACED ( 16686 16470 ) FS ;
    - u_flop_9 DFFHQNx1_ASAP7_75t_SL + PLACED ( 13824 14580 ) N ;
    - u_late DFFHQNx1_ASAP7_75t_SL + PLACED ( 13986 12960 ) N ;
    - u_root BUFx2_ASAP7_75t_SL + PLACED ( 11826 12960 ) N ;
    - u_weak BUFx2_ASAP7_75t_SL + PLACED ( 12096 12960 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14892 29958 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14988 29958 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15084 29958 ) N ;
END PINS
NETS 21 ;
    - chain_0 ( u_chain_1 A ) ( u_chain_0 Y ) + USE CLOCK
      + ROUTED M3 ( 12393 12735 ) ( * 12807 )
      NEW M2 ( 12321 12735 ) ( 12393 * )
      NEW M1 ( 12393 12807 ) VIA12
      NEW M2 ( 12393 12807 ) VIA23
      NEW M2 ( 12393 12735 ) VIA23
      NEW M1 ( 12321 12735 ) VIA12
      NEW M2 ( 12393 12807 ) RECT ( -23 -9 0 9 )  ;
    - chain_1 ( u_chain_2 A ) ( u_chain_1 Y ) + USE CLOCK
      + ROUTED M3 ( 12537 12915 ) ( * 13041 )
      NEW M2 ( 12393 13041 ) ( 12537 * )
      NEW M1 ( 12537 12915 ) VIA12
      NEW M2 ( 12537 12915 ) VIA23
      NEW M2 ( 12537 13041 ) VIA23
      NEW M1 ( 12393 13041 ) VIA12
      NEW M2 ( 12537 12915 ) RECT ( -23 -9 0 9 )  ;
    - chain_10 ( u_chain_11 A ) ( u_chain_10 Y ) + USE CLOCK
      + ROUTED M2 ( 13905 12609 ) ( 14013 * )
      NEW M3 ( 13905 12609 ) ( * 12735 )
      NEW M1 ( 14013 12609 ) VIA12
      NEW M2 ( 13905 12609 ) VIA23
      NEW M1 ( 13905 12735 ) VIA12
      NEW M2 ( 13905 12735 ) VIA23
      NEW M2 ( 13905 12735 ) RECT ( -23 -9 0 9 )  ;
    - chain_11 ( u_chain_12 A ) ( u_chain_11 Y ) + USE CLOCK
      + ROUTED M3 ( 14157 12645 ) ( * 12690 )
      NEW M2 ( 13761 12690 ) ( 14157 * )
      NEW M3 ( 13761 12690 ) ( * 13041 )
      NEW M1 ( 14157 12645 ) VIA12
      NEW M2 ( 14157 12645 ) VIA23
      NEW M2 ( 14157 12690 ) VIA23
      NEW M2 ( 13761 12690 ) VIA23
      NEW M1 ( 13761 13041 ) VIA12
      NEW M2 ( 13761 13041 ) VIA23
      NEW M2 ( 14157 12645 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13761 13041 ) RECT ( -23 -9 0 9 )  ;
    - chain_12 ( u_chain_13 A ) ( u_chain_12 Y ) + USE CLOCK
      + ROUTED M3 ( 13977 12879 ) ( * 13005 )
      NEW M2 ( 13941 13005 ) ( 13977 * )
      NEW M1 ( 13977 12879 ) VIA12
      NEW M2 ( 13977 12879 ) VIA23
      NEW M2 ( 13977 13005 ) VIA23
      NEW M1 ( 13941 13005 ) VIA12
      NEW M2 ( 13977 12879 ) RECT ( -23 -9 0 9 )  ;
    - chain_13 ( u_chain_14 A ) ( u_chain_13 Y ) + USE CLOCK
      + ROUTED M3 ( 14085 12915 ) ( * 13311 )
      NEW M2 ( 14013 13311 ) ( 14085 * )
      NEW M1 ( 14085 12915 ) VIA12
      NEW M2 ( 14085 12915 ) VIA23
      NEW M2 ( 14085 13311 ) VIA23
      NEW M1 ( 14013 13311 ) VIA12
      NEW M2 ( 14085 12915 ) RECT ( -23 -9 0 9 )  ;
    - chain_14 ( u_chain_15 A ) ( u_chain_14 Y ) + USE CLOCK
      + ROUTED M3 ( 14229 12879 ) ( * 13275 )
      NEW M1 ( 14229 12879 ) VIA12
      NEW M2 ( 14229 12879 ) VIA23
      NEW M1 ( 14229 13275 ) VIA12
      NEW M2 ( 14229 13275 ) VIA23
      NEW M2 ( 14229 12879 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 14229 13275 ) RECT ( -23 -9 0 9 )  ;
    - chain_15 ( u_late CLK ) ( u_chain_15 Y ) + USE CLOCK
      + ROUTED M2 ( 14157 12807 ) ( 14445 * )
      NEW M3 ( 14157 12807 ) ( * 13041 )
      NEW M2 ( 14085 13041 ) ( 14157 * )
      NEW M1 ( 14445 12807 ) VIA12
      NEW M2 ( 14157 12807 ) VIA23
      NEW M2 ( 14157 13041 ) VIA23
      NEW M1 ( 14085 13041 ) VIA12 ;
    - chain_2 ( u_chain_3 A ) ( u_chain_2 Y ) + USE CLOCK
      + ROUTED M3 ( 12789 12609 ) ( * 13005 )
      NEW M2 ( 12609 13005 ) ( 12789 * )
      NEW M1 ( 12789 12609 ) VIA12
      NEW M2 ( 12789 12609 ) VIA23
      NEW M2 ( 12789 13005 ) VIA23
      NEW M1 ( 12609 13005 ) VIA12
      NEW M2 ( 12789 12609 ) RECT ( -23 -9 0 9 )  ;
    - chain_3 ( u_chain_4 A ) ( u_chain_3 Y ) + USE CLOCK
      + ROUTED M3 ( 12897 12645 ) ( * 12771 )
      NEW M2 ( 12789 12771 ) ( 12897 * )
      NEW M1 ( 12897 12645 ) VIA12
      NEW M2 ( 12897 12645 ) VIA23
      NEW M2 ( 12897 12771 ) VIA23
      NEW M1 ( 12789 12771 ) VIA12
      NEW M2 ( 12897 12645 ) RECT ( -23 -9 0 9 )  ;
    - chain_4 ( u_chain_5 A ) ( u_chain_4 Y ) + USE CLOCK
      + ROUTED M2 ( 12969 12609 ) ( 13149 * )
      NEW M3 ( 12969 12609 ) ( * 12735 )
      NEW M1 ( 13149 12609 ) VIA12
      NEW M2 ( 12969 12609 ) VIA23
      NEW M1 ( 12969 12735 ) VIA12
      NEW M2 ( 12969 12735 ) VIA23
      NEW M2 ( 12969 12735 ) RECT ( -23 -9 0 9 )  ;
    - chain_5 ( u_chain_6 A ) ( u_chain_5 Y ) + USE CLOCK
      + ROUTED M3 ( 13293 12645 ) ( * 12771 )
      NEW M2 ( 13149 12771 ) ( 13293 * )
      NEW M1 ( 13293 12645 ) VIA12
      NEW M2 ( 13293 12645 ) VIA23
      NEW M2 ( 13293 12771 ) VIA23
      NEW M1 ( 13149 12771 ) VIA12
      NEW M2 ( 13293 12645 ) RECT ( -23 -9 0 9 )  ;
    - chain_6 ( u_chain_7 A ) ( u_chain_6 Y ) + USE CLOCK
      + ROUTED M2 ( 13365 12609 ) ( 13473 * )
      NEW M3 ( 13365 12609 ) ( * 12735 )
      NEW M1 ( 13473 12609 ) VIA12
      NEW M2 ( 13365 12609 ) VIA23
      NEW M1 ( 13365 12735 ) VIA12
      NEW M2 ( 13365 12735 ) VIA23
      NEW M2 ( 13365 12735 ) RECT ( -23 -9 0 9 )  ;
    - chain_7 ( u_chain_8 A ) ( u_chain_7 Y ) + USE CLOCK
      + ROUTED M3 ( 13653 12645 ) ( * 12879 )
      NEW M2 ( 13437 12879 ) ( 13653 * )
      NEW M1 ( 13653 12645 ) VIA12
      NEW M2 ( 13653 12645 ) VIA23
      NEW M2 ( 13653 12879 ) VIA23
      NEW M1 ( 13437 12879 ) VIA12
      NEW M2 ( 13653 12645 ) RECT ( -23 -9 0 9 )  ;
    - chain_8 ( u_chain_9 A ) ( u_chain_8 Y ) + USE CLOCK
      + ROUTED M2 ( 13617 12609 ) ( 13761 * )
      NEW M3 ( 13617 12609 ) ( * 12735 )
      NEW M1 ( 13761 12609 ) VIA12
      NEW M2 ( 13617 12609 ) VIA23
      NEW M1 ( 13617 12735 ) VIA12
      NEW M2 ( 13617 12735 ) VIA23
      NEW M2 ( 13617 12735 ) RECT ( -23 -9 0 9 )  ;
    - chain_9 ( u_chain_9 Y ) ( u_chain_10 A ) + USE CLOCK
      + ROUTED M3 ( 13941 12645 ) ( * 12807 )
      NEW M2 ( 13689 12807 ) ( 13941 * )
      NEW M1 ( 13941 12645 ) VIA12
      NEW M2 ( 13941 12645 ) VIA23
      NEW M2 ( 13941 12807 ) VIA23
      NEW M1 ( 13689 12807 ) VIA12
      NEW M2 ( 13941 12645 ) RECT ( -23 -9 0 9 )  ;
    - clk_core ( PIN clk_core ) ( u_root A ) + USE CLOCK
      + ROUTED M5 ( 14892 29868 ) ( * 29968 0 )
      NEW M4 ( 14877 29868 ) ( 14892 * )
      NEW M3 ( 14877 29868 ) ( * 29970 )
      NEW M3 ( 11853 13077 ) ( * 29970 )
      NEW M2 ( 11853 29970 ) ( 14877 * )
      NEW M4 ( 14892 29868 ) VIA45
      NEW M3 ( 14877 29868 ) VIA34
      NEW M2 ( 14877 29970 ) VIA23
      NEW M1 ( 11853 13077 ) VIA12
      NEW M2 ( 11853 13077 ) VIA23
      NEW M2 ( 11853 29970 ) VIA23
      NEW M4 ( 14892 29868 ) RECT ( 0 -12 49 12 ) 
      NEW M2 ( 11853 13077 ) RECT ( -23 -9 0 9 )  ;
    - d ( PIN d ) ( u_late D ) ( u_flop_9 D ) ( u_flop_8 D ) ( u_flop_7 D ) ( u_flop_63 D ) ( u_flop_62 D )
      ( u_flop_61 D ) ( u_flop_60 D ) ( u_flop_6 D ) ( u_flop_59 D ) ( u_flop_58 D ) ( u_flop_57 D ) ( u_flop_56 D ) ( u_flop_55 D )
      ( u_flop_54 D ) ( u_flop_53 D ) ( u_flop_52 D ) ( u_flop_51 D ) ( u_flop_50 D ) ( u_flop_5 D ) ( u_flop_49 D ) ( u_flop_48 D )
      ( u_flop_47 D ) ( u_flop_46 D ) ( u_flop_45 D ) ( u_flop_44 D ) ( u_flop_43 D ) ( u_flop_42 D ) ( u_flop_41 D ) ( u_flop_40 D )
      ( u_flop_4 D ) ( u_flop_39 D ) ( u_flop_38 D ) ( u_flop_37 D ) ( u_flop_36 D ) ( u_flop_35 D ) ( u_flop_34 D ) ( u_flop_33 D )
      ( u_flop_32 D ) ( u_flop_31 D ) ( u_flop_30 D ) ( u_flop_3 D ) ( u_flop_29 D ) ( u_flop_28 D ) ( u_flop_27 D ) ( u_flop_26 D )
      ( u_flop_25 D ) ( u_flop_24 D ) ( u_flop_23 D ) ( u_flop_22 D ) ( u_flop_21 D ) ( u_flop_20 D ) ( u_flop_2 D ) ( u_flop_19 D )
      ( u_flop_18 D ) ( u_flop_17 D ) ( u_flop_16 D ) ( u_flop_15 D ) ( u_flop_14 D ) ( u_flop_13 D ) ( u_flop_12 D ) ( u_flop_11 D )
      ( u_flop_10 D ) ( u_flop_1 D ) ( u_flop_0 D ) + USE SIGNAL
      + ROUTED M3 ( 15489 18045 ) ( * 18252 )
      NEW M4 ( 14988 18252 ) ( 15489 * )
      NEW M3 ( 15489 17775 ) ( * 18045 )
      NEW M3 ( 15489 17505 ) ( * 17775 )
      NEW M2 ( 15273 17235 ) ( 15489 * )
      NEW M3 ( 15489 17235 ) ( * 17505 )
      NEW M3 ( 14841 17280 ) ( * 17325 )
      NEW M2 ( 14841 17280 ) ( 15489 * )
      NEW M2 ( 15273 16965 ) ( 15489 * )
      NEW M3 ( 15489 16965 ) ( * 17235 )
      NEW M2 ( 15489 16695 ) ( 15525 * )
      NEW M3 ( 15489 16695 ) ( * 16965 )
      NEW M2 ( 15489 16425 ) ( 15525 * )
      NEW M3 ( 15489 16425 ) ( * 16695 )
      NEW M3 ( 15489 15975 ) ( * 16425 )
      NEW M2 ( 15525 16695 ) ( 16929 * )
      NEW M3 ( 16821 16425 ) ( * 16695 )
      NEW M2 ( 16821 16155 ) ( 16929 * )
      NEW M3 ( 16821 16155 ) ( * 16425 )
      NEW M2 ( 15489 17775 ) ( 17145 * )
      NEW M2 ( 17001 18135 ) ( 17109 * )
      NEW M3 ( 17109 17775 ) ( * 18135 )
      NEW M2 ( 17037 17865 ) ( 17109 * )
      NEW M3 ( 17109 17505 ) ( * 17775 )
      NEW M2 ( 17109 17235 ) ( 17145 * )
      NEW M3 ( 17109 17235 ) ( * 17505 )
      NEW M2 ( 16821 15615 ) ( 16929 * )
      NEW M3 ( 16821 15615 ) ( * 16155 )
      NEW M3 ( 16929 15345 ) ( * 15615 )
      NEW M3 ( 17037 15075 ) ( * 15345 )
      NEW M2 ( 16929 15345 ) ( 17037 * )
      NEW M2 ( 15381 15075 ) ( 15633 * )
      NEW M3 ( 15633 15075 ) ( * 15165 )
      NEW M2 ( 15309 15075 ) ( 15381 * )
      NEW M2 ( 16929 14805 ) ( 17037 * )
      NEW M2 ( 17037 14535 ) ( 17109 * )
      NEW M3 ( 17037 14535 ) ( * 14805 )
      NEW M2 ( 17001 14265 ) ( 17037 * )
      NEW M3 ( 17037 14265 ) ( * 14535 )
      NEW M2 ( 17037 13725 ) ( 17109 * )
      NEW M3 ( 17037 13725 ) ( * 14265 )
      NEW M2 ( 17037 13455 ) ( 17109 * )
      NEW M3 ( 17037 13455 ) ( * 13725 )
      NEW M2 ( 17037 13185 ) ( 17109 * )
      NEW M3 ( 17037 13185 ) ( * 13455 )
      NEW M3 ( 17037 12915 ) ( * 13185 )
      NEW M2 ( 16029 13275 ) ( 17037 * )
      NEW M2 ( 15597 13545 ) ( 16029 * )
      NEW M3 ( 16029 13275 ) ( * 13545 )
      NEW M3 ( 15597 13545 ) ( * 13815 )
      NEW M2 ( 15381 14085 ) ( 15597 * )
      NEW M3 ( 15597 13815 ) ( * 14085 )
      NEW M3 ( 15381 14085 ) ( * 14355 )
      NEW M3 ( 15381 14355 ) ( * 14625 )
      NEW M3 ( 15309 13185 ) ( * 13545 )
      NEW M2 ( 15309 13545 ) ( 15597 * )
      NEW M2 ( 15309 14625 ) ( 15381 * )
      NEW M2 ( 14931 13419 ) ( 15309 * )
      NEW M3 ( 14841 13041 ) ( * 13419 )
      NEW M2 ( 14841 13419 ) ( 14931 * )
      NEW M3 ( 15309 14625 ) ( * 15075 )
      NEW M3 ( 17037 14805 ) ( * 15075 )
      NEW M5 ( 14988 18252 ) ( * 29968 0 )
      NEW M3 ( 13977 17055 ) ( * 17325 )
      NEW M2 ( 13977 17325 ) ( 14013 * )
      NEW M2 ( 13869 16965 ) ( 13977 * )
      NEW M3 ( 13977 16965 ) ( * 17055 )
      NEW M3 ( 13977 17325 ) ( * 17595 )
      NEW M2 ( 12573 17775 ) ( 13977 * )
      NEW M3 ( 13977 17595 ) ( * 17775 )
      NEW M3 ( 12501 17235 ) ( * 17775 )
      NEW M2 ( 12501 17775 ) ( 12573 * )
      NEW M3 ( 12501 17775 ) ( * 17865 )
      NEW M2 ( 12393 16965 ) ( 12501 * )
      NEW M3 ( 12501 16965 ) ( * 17235 )
      NEW M2 ( 12465 16695 ) ( 12501 * )
      NEW M3 ( 12501 16695 ) ( * 16965 )
      NEW M2 ( 12465 16425 ) ( 12501 * )
      NEW M3 ( 12501 16425 ) ( * 16695 )
      NEW M2 ( 12393 15975 ) ( 12501 * )
      NEW M3 ( 12501 15975 ) ( * 16425 )
      NEW M3 ( 12501 15615 ) ( * 15975 )
      NEW M2 ( 12465 15345 ) ( 12501 * )
      NEW M3 ( 12501 15345 ) ( * 15615 )
      NEW M2 ( 12393 14895 ) ( 12501 * )
      NEW M3 ( 12501 14895 ) ( * 15345 )
      NEW M3 ( 14013 15885 ) ( * 16245 )
      NEW M2 ( 13761 16245 ) ( 14013 * )
      NEW M2 ( 13869 15615 ) ( 14013 * )
      NEW M3 ( 14013 15615 ) ( * 15885 )
      NEW M3 ( 14013 15345 ) ( * 15615 )
      NEW M2 ( 14013 15975 ) ( 14625 * )
      NEW M2 ( 14013 15345 ) ( 14085 * )
      NEW M2 ( 14625 15975 ) ( 15489 * )
      NEW M2 ( 14013 17325 ) ( 14841 * )
      NEW M2 ( 12393 14535 ) ( 12501 * )
      NEW M3 ( 12501 14535 ) ( * 14805 )
      NEW M2 ( 12465 13995 ) ( 12501 * )
      NEW M3 ( 12501 13995 ) ( * 14535 )
      NEW M3 ( 12501 13725 ) ( * 13995 )
      NEW M2 ( 12465 13455 ) ( 12501 * )
      NEW M3 ( 12501 13455 ) ( * 13725 )
      NEW M2 ( 13905 14265 ) ( 14085 * )
      NEW M3 ( 14085 14265 ) ( * 14805 )
      NEW M3 ( 13905 13995 ) ( * 14265 )
      NEW M2 ( 13581 14355 ) ( 13689 * )
      NEW M3 ( 13689 14310 ) ( * 14355 )
      NEW M2 ( 13689 14310 ) ( 13905 * )
      NEW M3 ( 13905 14265 ) ( * 14310 )
      NEW M3 ( 12501 14805 ) ( * 14895 )
      NEW M3 ( 14085 14805 ) ( * 15345 )
      NEW M2 ( 14229 13041 ) ( 14841 * )
      NEW M1 ( 15489 18045 ) VIA12
      NEW M2 ( 15489 18045 ) VIA23
      NEW M3 ( 15489 18252 ) VIA34
      NEW M4 ( 14988 18252 ) VIA45
      NEW M1 ( 15489 17775 ) VIA12
      NEW M2 ( 15489 17775 ) VIA23
      NEW M1 ( 15489 17505 ) VIA12
      NEW M2 ( 15489 17505 ) VIA23
      NEW M1 ( 15273 17235 ) VIA12
      NEW M2 ( 15489 17235 ) VIA23
      NEW M2 ( 14841 17325 ) VIA23
      NEW M2 ( 14841 17280 ) VIA23
      NEW M2 ( 15489 17280 ) VIA23
      NEW M1 ( 15273 16965 ) VIA12
      NEW M2 ( 15489 16965 ) VIA23
      NEW M1 ( 15525 16695 ) VIA12
      NEW M2 ( 15489 16695 ) VIA23
      NEW M1 ( 15525 16425 ) VIA12
      NEW M2 ( 15489 16425 ) VIA23
      NEW M2 ( 15489 15975 ) VIA23
      NEW M1 ( 16929 16695 ) VIA12
      NEW M1 ( 16821 16425 ) VIA12
      NEW M2 ( 16821 16425 ) VIA23
      NEW M2 ( 16821 16695 ) VIA23
      NEW M1 ( 16929 16155 ) VIA12
      NEW M2 ( 16821 16155 ) VIA23
      NEW M1 ( 17145 17775 ) VIA12
      NEW M1 ( 17001 18135 ) VIA12
      NEW M2 ( 17109 18135 ) VIA23
      NEW M2 ( 17109 17775 ) VIA23
      NEW M1 ( 17037 17865 ) VIA12
      NEW M2 ( 17109 17865 ) VIA23
      NEW M1 ( 17109 17505 ) VIA12
      NEW M2 ( 17109 17505 ) VIA23
      NEW M1 ( 17145 17235 ) VIA12
      NEW M2 ( 17109 17235 ) VIA23
      NEW M1 ( 16929 15615 ) VIA12
      NEW M2 ( 16821 15615 ) VIA23
      NEW M1 ( 16929 15345 ) VIA12
      NEW M2 ( 16929 15345 ) VIA23
      NEW M2 ( 16929 15615 ) VIA23
      NEW M1 ( 17037 15075 ) VIA12
      NEW M2 ( 17037 15075 ) VIA23
      NEW M2 ( 17037 15345 ) VIA23
      NEW M1 ( 15381 15075 ) VIA12
      NEW M2 ( 15633 15075 ) VIA23
      NEW M1 ( 15633 15165 ) VIA12
      NEW M2 ( 15633 15165 ) VIA23
      NEW M2 ( 15309 15075 ) VIA23
      NEW M1 ( 16929 14805 ) VIA12
      NEW M2 ( 17037 14805 ) VIA23
      NEW M1 ( 17109 14535 ) VIA12
      NEW M2 ( 17037 14535 ) VIA23
      NEW M1 ( 17001 14265 ) VIA12
      NEW M2 ( 17037 14265 ) VIA23
      NEW M1 ( 17109 13725 ) VIA12
      NEW M2 ( 17037 13725 ) VIA23
      NEW M1 ( 17109 13455 ) VIA12
      NEW M2 ( 17037 13455 ) VIA23
      NEW M1 ( 17109 13185 ) VIA12
      NEW M2 ( 17037 13185 ) VIA23
      NEW M1 ( 17037 12915 ) VIA12
      NEW M2 ( 17037 12915 ) VIA23
      NEW M1 ( 16029 13275 ) VIA12
      NEW M2 ( 17037 13275 ) VIA23
      NEW M1 ( 15597 13545 ) VIA12
      NEW M2 ( 16029 13545 ) VIA23
      NEW M2 ( 16029 13275 ) VIA23
      NEW M1 ( 15597 13815 ) VIA12
      NEW M2 ( 15597 13815 ) VIA23
      NEW M2 ( 15597 13545 ) VIA23
      NEW M1 ( 15381 14085 ) VIA12
      NEW M2 ( 15597 14085 ) VIA23
      NEW M1 ( 15381 14355 ) VIA12
      NEW M2 ( 15381 14355 ) VIA23
      NEW M2 ( 15381 14085 ) VIA23
      NEW M1 ( 15381 14625 ) VIA12
      NEW M2 ( 15381 14625 ) VIA23
      NEW M1 ( 15309 13185 ) VIA12
      NEW M2 ( 15309 13185 ) VIA23
      NEW M2 ( 15309 13545 ) VIA23
      NEW M2 ( 15309 14625 ) VIA23
      NEW M1 ( 14931 13419 ) VIA12
      NEW M2 ( 15309 13419 ) VIA23
      NEW M2 ( 14841 13041 ) VIA23
      NEW M2 ( 14841 13419 ) VIA23
      NEW M1 ( 14013 17325 ) VIA12
      NEW M1 ( 13977 17055 ) VIA12
      NEW M2 ( 13977 17055 ) VIA23
      NEW M2 ( 13977 17325 ) VIA23
      NEW M1 ( 13869 16965 ) VIA12
      NEW M2 ( 13977 16965 ) VIA23
      NEW M1 ( 13977 17595 ) VIA12
      NEW M2 ( 13977 17595 ) VIA23
      NEW M1 ( 12573 17775 ) VIA12
      NEW M2 ( 13977 17775 ) VIA23
      NEW M1 ( 12501 17235 ) VIA12
      NEW M2 ( 12501 17235 ) VIA23
      NEW M2 ( 12501 17775 ) VIA23
      NEW M1 ( 12501 17325 ) VIA12
      NEW M2 ( 12501 17325 ) VIA23
      NEW M1 ( 12501 17865 ) VIA12
      NEW M2 ( 12501 17865 ) VIA23
      NEW M1 ( 12393 16965 ) VIA12
      NEW M2 ( 12501 16965 ) VIA23
      NEW M1 ( 12465 16695 ) VIA12
      NEW M2 ( 12501 16695 ) VIA23
      NEW M1 ( 12465 16425 ) VIA12
      NEW M2 ( 12501 16425 ) VIA23
      NEW M1 ( 12393 15975 ) VIA12
      NEW M2 ( 12501 15975 ) VIA23
      NEW M1 ( 12501 15615 ) VIA12
      NEW M2 ( 12501 15615 ) VIA23
      NEW M1 ( 12465 15345 ) VIA12
      NEW M2 ( 12501 15345 ) VIA23
      NEW M1 ( 12393 14895 ) VIA12
      NEW M2 ( 12501 14895 ) VIA23
      NEW M1 ( 14013 15885 ) VIA12
      NEW M2 ( 14013 15885 ) VIA23
      NEW M2 ( 14013 16245 ) VIA23
      NEW M1 ( 13761 16245 ) VIA12
      NEW M1 ( 13869 15615 ) VIA12
      NEW M2 ( 14013 15615 ) VIA23
      NEW M1 ( 14013 15345 ) VIA12
      NEW M2 ( 14013 15345 ) VIA23
      NEW M1 ( 14625 15975 ) VIA12
      NEW M2 ( 14013 15975 ) VIA23
      NEW M2 ( 14085 15345 ) VIA23
      NEW M1 ( 12501 14805 ) VIA12
      NEW M2 ( 12501 14805 ) VIA23
      NEW M1 ( 12393 14535 ) VIA12
      NEW M2 ( 12501 14535 ) VIA23
      NEW M1 ( 12465 13995 ) VIA12
      NEW M2 ( 12501 13995 ) VIA23
      NEW M1 ( 12501 13725 ) VIA12
      NEW M2 ( 12501 13725 ) VIA23
      NEW M1 ( 12465 13455 ) VIA12
      NEW M2 ( 12501 13455 ) VIA23
      NEW M1 ( 14085 14805 ) VIA12
      NEW M2 ( 14085 14805 ) VIA23
      NEW M1 ( 13905 14265 ) VIA12
      NEW M2 ( 14085 14265 ) VIA23
      NEW M1 ( 13905 13995 ) VIA12
      NEW M2 ( 13905 13995 ) VIA23
      NEW M2 ( 13905 14265 ) VIA23
      NEW M1 ( 13581 14355 ) VIA12
      NEW M2 ( 13689 14355 ) VIA23
      NEW M2 ( 13689 14310 ) VIA23
      NEW M2 ( 13905 14310 ) VIA23
      NEW M1 ( 14229 13041 ) VIA12
      NEW M2 ( 15489 18045 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15489 17775 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15489 17505 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 15489 17280 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 16821 16425 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16821 16695 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 17109 17775 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 17109 17865 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 17109 17505 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16929 15345 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16929 15615 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 17037 15075 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15633 15165 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 17037 12915 ) RECT ( 0 -9 23 9 ) 
      NEW M3 ( 17037 13275 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 16029 13275 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15597 13815 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15597 13545 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15381 14355 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15381 14085 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15381 14625 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15309 13185 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 15309 13419 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 13977 17055 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13977 17595 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12501 17235 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12501 17325 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 12501 17325 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 12501 17865 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12501 15615 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 14013 15885 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 14013 15345 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 14013 15975 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 12501 14805 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12501 13725 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 14085 14805 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13905 13995 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13905 14265 ) RECT ( -23 -9 0 9 )  ;
    - q ( PIN q ) ( u_late QN ) + USE SIGNAL
      + ROUTED M4 ( 15021 29100 ) ( 15084 * )
      NEW M5 ( 15084 29100 ) ( * 29968 0 )
      NEW M3 ( 15021 13185 ) ( * 29100 )
      NEW M1 ( 15021 13185 ) VIA12
      NEW M2 ( 15021 13185 ) VIA23
      NEW M3 ( 15021 29100 ) VIA34
      NEW M4 ( 15084 29100 ) VIA45
      NEW M2 ( 15021 13185 ) RECT ( -23 -9 0 9 )  ;
    - root ( u_weak A ) ( u_root Y ) ( u_chain_0 A ) + USE CLOCK
      + ROUTED M2 ( 12069 13041 ) ( 12141 * )
      NEW M3 ( 12141 12879 ) ( * 13041 )
      NEW M1 ( 12141 13041 ) VIA12
      NEW M1 ( 12069 13041 ) VIA12
      NEW M1 ( 12141 12879 ) VIA12
      NEW M2 ( 12141 12879 ) VIA23
      NEW M2 ( 12141 13041 ) VIA23
      NEW M2 ( 12141 12879 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12141 13041 ) RECT ( -23 -9 0 9 )  ;
    - weak ( u_weak Y ) ( u_flop_9 CLK ) ( u_flop_8 CLK ) ( u_flop_7 CLK ) ( u_flop_63 CLK ) ( u_flop_62 CLK ) ( u_flop_61 CLK )
      ( u_flop_60 CLK ) ( u_flop_6 CLK ) ( u_flop_59 CLK ) ( u_flop_58 CLK ) ( u_flop_57 CLK ) ( u_flop_56 CLK ) ( u_flop_55 CLK ) ( u_flop_54 CLK )
      ( u_flop_53 CLK ) ( u_flop_52 CLK ) ( u_flop_51 CLK ) ( u_flop_50 CLK ) ( u_flop_5 CLK ) ( u_flop_49 CLK ) ( u_flop_48 CLK ) ( u_flop_47 CLK )
      ( u_flop_46 CLK ) ( u_flop_45 CLK ) ( u_flop_44 CLK ) ( u_flop_43 CLK ) ( u_flop_42 CLK ) ( u_flop_41 CLK ) ( u_flop_40 CLK ) ( u_flop_4 CLK )
      ( u_flop_39 CLK ) ( u_flop_38 CLK ) ( u_flop_37 CLK ) ( u_flop_36 CLK ) ( u_flop_35 CLK ) ( u_flop_34 CLK ) ( u_flop_33 CLK ) ( u_flop_32 CLK )
      ( u_flop_31 CLK ) ( u_flop_30 CLK ) ( u_flop_3 CLK ) ( u_flop_29 CLK ) ( u_flop_28 CLK ) ( u_flop_27 CLK ) ( u_flop_26 CLK ) ( u_flop_25 CLK )
      ( u_flop_24 CLK ) ( u_flop_23 CLK ) ( u_flop_22 CLK ) ( u_flop_21 CLK ) ( u_flop_20 CLK ) ( u_flop_2 CLK ) ( u_flop_19 CLK ) ( u_flop_18 CLK )
      ( u_flop_17 CLK ) ( u_flop_16 CLK ) ( u_flop_15 CLK ) ( u_flop_14 CLK ) ( u_flop_13 CLK ) ( u_flop_12 CLK ) ( u_flop_11 CLK ) ( u_flop_10 CLK )
      ( u_flop_1 CLK ) ( u_flop_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 16785 15039 ) ( 16893 * )
      NEW M3 ( 16785 15039 ) ( * 15201 )
      NEW M3 ( 16785 15201 ) ( * 15471 )
      NEW M3 ( 16785 15471 ) ( * 16011 )
      NEW M2 ( 16677 16281 ) ( 16749 * )
      NEW M3 ( 16749 16011 ) ( * 16281 )
      NEW M2 ( 16749 16011 ) ( 16785 * )
      NEW M2 ( 16749 16551 ) ( 16785 * )
      NEW M3 ( 16749 16281 ) ( * 16551 )
      NEW M2 ( 16749 17199 ) ( 17001 * )
      NEW M3 ( 16749 16551 ) ( * 17199 )
      NEW M3 ( 16965 17199 ) ( * 17325 )
      NEW M2 ( 16965 17631 ) ( 17001 * )
      NEW M3 ( 16965 17325 ) ( * 17631 )
      NEW M2 ( 16893 17901 ) ( 16965 * )
      NEW M3 ( 16965 17631 ) ( * 17901 )
      NEW M3 ( 16857 17901 ) ( * 18135 )
      NEW M2 ( 16857 17901 ) ( 16893 * )
      NEW M3 ( 15381 16155 ) ( * 16281 )
      NEW M3 ( 15381 16281 ) ( * 16551 )
      NEW M2 ( 15093 16857 ) ( 15381 * )
      NEW M3 ( 15381 16551 ) ( * 16857 )
      NEW M3 ( 15129 16857 ) ( * 17055 )
      NEW M3 ( 15129 17055 ) ( * 17235 )
      NEW M2 ( 15129 17361 ) ( 15309 * )
      NEW M3 ( 15129 17235 ) ( * 17361 )
      NEW M3 ( 15309 17361 ) ( * 17631 )
      NEW M3 ( 15309 17631 ) ( * 17901 )
      NEW M3 ( 15237 15075 ) ( * 15201 )
      NEW M2 ( 15237 15201 ) ( 15489 * )
      NEW M2 ( 15165 15075 ) ( 15237 * )
      NEW M2 ( 15165 14805 ) ( 15237 * )
      NEW M2 ( 15165 14535 ) ( 15237 * )
      NEW M3 ( 15165 14535 ) ( * 14805 )
      NEW M2 ( 15165 14265 ) ( 15237 * )
      NEW M3 ( 15165 14265 ) ( * 14535 )
      NEW M2 ( 15165 13995 ) ( 15453 * )
      NEW M3 ( 15165 13995 ) ( * 14265 )
      NEW M2 ( 15381 13725 ) ( 15453 * )
      NEW M3 ( 15381 13725 ) ( * 13995 )
      NEW M3 ( 15165 13041 ) ( * 13995 )
      NEW M2 ( 15165 13455 ) ( 15885 * )
      NEW M3 ( 16785 13455 ) ( * 14661 )
      NEW M2 ( 15885 13455 ) ( 16785 * )
      NEW M2 ( 16785 14121 ) ( 16821 * )
      NEW M2 ( 16785 13455 ) ( 16965 * )
      NEW M3 ( 16965 13185 ) ( * 13455 )
      NEW M3 ( 16965 13455 ) ( * 13545 )
      NEW M2 ( 16785 14499 ) ( 16929 * )
      NEW M2 ( 16893 12879 ) ( 16965 * )
      NEW M3 ( 16965 12879 ) ( * 13185 )
      NEW M3 ( 15165 14805 ) ( * 15075 )
      NEW M3 ( 16785 14661 ) ( * 15039 )
      NEW M2 ( 12249 15039 ) ( 12357 * )
      NEW M2 ( 12321 15165 ) ( 12357 * )
      NEW M3 ( 12357 15039 ) ( * 15165 )
      NEW M3 ( 12357 15165 ) ( * 15471 )
      NEW M2 ( 12249 16119 ) ( 12357 * )
      NEW M3 ( 12357 15471 ) ( * 16119 )
      NEW M2 ( 12321 16245 ) ( 12357 * )
      NEW M3 ( 12357 16119 ) ( * 16245 )
      NEW M3 ( 12321 16245 ) ( * 16515 )
      NEW M2 ( 12249 16821 ) ( 12321 * )
      NEW M3 ( 12321 16515 ) ( * 16821 )
      NEW M2 ( 12321 17091 ) ( 12357 * )
      NEW M3 ( 12321 16821 ) ( * 17091 )
      NEW M2 ( 12321 17361 ) ( 12357 * )
      NEW M3 ( 12321 17091 ) ( * 17361 )
      NEW M2 ( 12321 17595 ) ( 12429 * )
      NEW M3 ( 12321 17361 ) ( * 17595 )
      NEW M2 ( 12321 17901 ) ( 12357 * )
      NEW M3 ( 12321 17595 ) ( * 17901 )
      NEW M2 ( 13725 15201 ) ( 13869 * )
      NEW M3 ( 13725 15201 ) ( * 15435 )
      NEW M2 ( 13725 15741 ) ( 13869 * )
      NEW M3 ( 13725 15435 ) ( * 15741 )
      NEW M2 ( 13581 16317 ) ( 13725 * )
      NEW M3 ( 13725 15741 ) ( * 16317 )
      NEW M3 ( 13725 16317 ) ( * 16785 )
      NEW M2 ( 13725 17055 ) ( 13833 * )
      NEW M3 ( 13725 16785 ) ( * 17055 )
      NEW M2 ( 13725 17361 ) ( 13869 * )
      NEW M3 ( 13725 17055 ) ( * 17361 )
      NEW M2 ( 13725 17595 ) ( 13833 * )
      NEW M3 ( 13725 17361 ) ( * 17595 )
      NEW M2 ( 14481 16155 ) ( 15381 * )
      NEW M2 ( 13725 17235 ) ( 15129 * )
      NEW M3 ( 14769 13383 ) ( * 13455 )
      NEW M2 ( 13761 13959 ) ( 14229 * )
      NEW M3 ( 14229 13455 ) ( * 13959 )
      NEW M2 ( 14229 13455 ) ( 14769 * )
      NEW M3 ( 13761 13959 ) ( * 14121 )
      NEW M2 ( 13761 14661 ) ( 13905 * )
      NEW M3 ( 13761 14121 ) ( * 14661 )
      NEW M2 ( 13725 14661 ) ( 13761 * )
      NEW M2 ( 13437 14499 ) ( 13761 * )
      NEW M2 ( 12249 14499 ) ( 13437 * )
      NEW M3 ( 12321 13455 ) ( * 14499 )
      NEW M2 ( 12321 13689 ) ( 12357 * )
      NEW M2 ( 12321 14661 ) ( 12357 * )
      NEW M3 ( 12321 14499 ) ( * 14661 )
      NEW M3 ( 12321 13185 ) ( * 13455 )
      NEW M3 ( 12357 14661 ) ( * 15039 )
      NEW M3 ( 13725 14661 ) ( * 15201 )
      NEW M2 ( 14769 13455 ) ( 15165 * )
      NEW M1 ( 16893 15039 ) VIA12
      NEW M2 ( 16785 15039 ) VIA23
      NEW M1 ( 16785 15201 ) VIA12
      NEW M2 ( 16785 15201 ) VIA23
      NEW M1 ( 16785 15471 ) VIA12
      NEW M2 ( 16785 15471 ) VIA23
      NEW M1 ( 16785 16011 ) VIA12
      NEW M2 ( 16785 16011 ) VIA23
      NEW M1 ( 16677 16281 ) VIA12
      NEW M2 ( 16749 16281 ) VIA23
      NEW M2 ( 16749 16011 ) VIA23
      NEW M1 ( 16785 16551 ) VIA12
      NEW M2 ( 16749 16551 ) VIA23
      NEW M1 ( 17001 17199 ) VIA12
      NEW M2 ( 16749 17199 ) VIA23
      NEW M1 ( 16965 17325 ) VIA12
      NEW M2 ( 16965 17325 ) VIA23
      NEW M2 ( 16965 17199 ) VIA23
      NEW M1 ( 17001 17631 ) VIA12
      NEW M2 ( 16965 17631 ) VIA23
      NEW M1 ( 16893 17901 ) VIA12
      NEW M2 ( 16965 17901 ) VIA23
      NEW M1 ( 16857 18135 ) VIA12
      NEW M2 ( 16857 18135 ) VIA23
      NEW M2 ( 16857 17901 ) VIA23
      NEW M1 ( 15381 16281 ) VIA12
      NEW M2 ( 15381 16281 ) VIA23
      NEW M2 ( 15381 16155 ) VIA23
      NEW M1 ( 15381 16551 ) VIA12
      NEW M2 ( 15381 16551 ) VIA23
      NEW M1 ( 15093 16857 ) VIA12
      NEW M2 ( 15381 16857 ) VIA23
      NEW M1 ( 15129 17055 ) VIA12
      NEW M2 ( 15129 17055 ) VIA23
      NEW M2 ( 15129 16857 ) VIA23
      NEW M2 ( 15129 17235 ) VIA23
      NEW M1 ( 15309 17361 ) VIA12
      NEW M2 ( 15129 17361 ) VIA23
      NEW M1 ( 15309 17631 ) VIA12
      NEW M2 ( 15309 17631 ) VIA23
      NEW M2 ( 15309 17361 ) VIA23
      NEW M1 ( 15309 17901 ) VIA12
      NEW M2 ( 15309 17901 ) VIA23
      NEW M1 ( 15237 15075 ) VIA12
      NEW M2 ( 15237 15075 ) VIA23
      NEW M2 ( 15237 15201 ) VIA23
      NEW M1 ( 15489 15201 ) VIA12
      NEW M2 ( 15165 15075 ) VIA23
      NEW M1 ( 15237 14805 ) VIA12
      NEW M2 ( 15165 14805 ) VIA23
      NEW M1 ( 15237 14535 ) VIA12
      NEW M2 ( 15165 14535 ) VIA23
      NEW M1 ( 15237 14265 ) VIA12
      NEW M2 ( 15165 14265 ) VIA23
      NEW M1 ( 15453 13995 ) VIA12
      NEW M2 ( 15165 13995 ) VIA23
      NEW M1 ( 15453 13725 ) VIA12
      NEW M2 ( 15381 13725 ) VIA23
      NEW M2 ( 15381 13995 ) VIA23
      NEW M1 ( 15165 13041 ) VIA12
      NEW M2 ( 15165 13041 ) VIA23
      NEW M2 ( 15165 13455 ) VIA23
      NEW M1 ( 15885 13455 ) VIA12
      NEW M1 ( 16785 14661 ) VIA12
      NEW M2 ( 16785 14661 ) VIA23
      NEW M2 ( 16785 13455 ) VIA23
      NEW M1 ( 16821 14121 ) VIA12
      NEW M2 ( 16785 14121 ) VIA23
      NEW M1 ( 16965 13455 ) VIA12
      NEW M1 ( 16965 13185 ) VIA12
      NEW M2 ( 16965 13185 ) VIA23
      NEW M2 ( 16965 13455 ) VIA23
      NEW M1 ( 16965 13545 ) VIA12
      NEW M2 ( 16965 13545 ) VIA23
      NEW M1 ( 16929 14499 ) VIA12
      NEW M2 ( 16785 14499 ) VIA23
      NEW M1 ( 16893 12879 ) VIA12
      NEW M2 ( 16965 12879 ) VIA23
      NEW M1 ( 12249 15039 ) VIA12
      NEW M2 ( 12357 15039 ) VIA23
      NEW M1 ( 12321 15165 ) VIA12
      NEW M2 ( 12357 15165 ) VIA23
      NEW M1 ( 12357 15471 ) VIA12
      NEW M2 ( 12357 15471 ) VIA23
      NEW M1 ( 12249 16119 ) VIA12
      NEW M2 ( 12357 16119 ) VIA23
      NEW M1 ( 12321 16245 ) VIA12
      NEW M2 ( 12357 16245 ) VIA23
      NEW M1 ( 12321 16515 ) VIA12
      NEW M2 ( 12321 16515 ) VIA23
      NEW M2 ( 12321 16245 ) VIA23
      NEW M1 ( 12249 16821 ) VIA12
      NEW M2 ( 12321 16821 ) VIA23
      NEW M1 ( 12357 17091 ) VIA12
      NEW M2 ( 12321 17091 ) VIA23
      NEW M1 ( 12357 17361 ) VIA12
      NEW M2 ( 12321 17361 ) VIA23
      NEW M1 ( 12429 17595 ) VIA12
      NEW M2 ( 12321 17595 ) VIA23
      NEW M1 ( 12357 17901 ) VIA12
      NEW M2 ( 12321 17901 ) VIA23
      NEW M1 ( 13869 15201 ) VIA12
      NEW M2 ( 13725 15201 ) VIA23
      NEW M1 ( 13725 15435 ) VIA12
      NEW M2 ( 13725 15435 ) VIA23
      NEW M1 ( 13869 15741 ) VIA12
      NEW M2 ( 13725 15741 ) VIA23
      NEW M1 ( 13581 16317 ) VIA12
      NEW M2 ( 13725 16317 ) VIA23
      NEW M1 ( 13725 16785 ) VIA12
      NEW M2 ( 13725 16785 ) VIA23
      NEW M1 ( 13833 17055 ) VIA12
      NEW M2 ( 13725 17055 ) VIA23
      NEW M1 ( 13869 17361 ) VIA12
      NEW M2 ( 13725 17361 ) VIA23
      NEW M1 ( 13833 17595 ) VIA12
      NEW M2 ( 13725 17595 ) VIA23
      NEW M2 ( 13725 17235 ) VIA23
      NEW M1 ( 14481 16155 ) VIA12
      NEW M2 ( 14769 13455 ) VIA23
      NEW M1 ( 14769 13383 ) VIA12
      NEW M2 ( 14769 13383 ) VIA23
      NEW M1 ( 13761 13959 ) VIA12
      NEW M2 ( 14229 13959 ) VIA23
      NEW M2 ( 14229 13455 ) VIA23
      NEW M1 ( 13761 14121 ) VIA12
      NEW M2 ( 13761 14121 ) VIA23
      NEW M2 ( 13761 13959 ) VIA23
      NEW M1 ( 13905 14661 ) VIA12
      NEW M2 ( 13761 14661 ) VIA23
      NEW M2 ( 13725 14661 ) VIA23
      NEW M1 ( 13437 14499 ) VIA12
      NEW M2 ( 13761 14499 ) VIA23
      NEW M1 ( 12249 14499 ) VIA12
      NEW M1 ( 12321 13455 ) VIA12
      NEW M2 ( 12321 13455 ) VIA23
      NEW M2 ( 12321 14499 ) VIA23
      NEW M1 ( 12321 13995 ) VIA12
      NEW M2 ( 12321 13995 ) VIA23
      NEW M1 ( 12357 13689 ) VIA12
      NEW M2 ( 12321 13689 ) VIA23
      NEW M1 ( 12357 14661 ) VIA12
      NEW M2 ( 12321 14661 ) VIA23
      NEW M2 ( 12357 14661 ) VIA23
      NEW M1 ( 12321 13185 ) VIA12
      NEW M2 ( 12321 13185 ) VIA23
      NEW M2 ( 16785 15201 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16785 15471 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16785 16011 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16965 17325 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16965 17199 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16857 18135 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15381 16281 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15381 16551 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15129 17055 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15129 16857 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15309 17631 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15309 17361 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15309 17901 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15237 15075 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15381 13995 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 15165 13041 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 15165 13455 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 16785 14661 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 16785 14121 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 16965 13185 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16965 13455 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16965 13545 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 16785 14499 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 12357 15471 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12321 16515 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12321 16245 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13725 15435 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13725 16785 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 13725 17235 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 14769 13383 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13761 14121 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13761 13959 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 13761 14499 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 12321 13455 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12321 14499 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12321 13995 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 12321 13995 ) RECT ( -9 -23 9 0 ) 
      NEW M3 ( 12321 13689 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 12357 14661 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12321 13185 ) RECT ( -23 -9 0 9 )  ;
END NETS
END DESIGN
