VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opuwo_pfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 N DO 660 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - cell0 INVx1_ASAP7_75t_L + PLACED ( 4000 4050 ) N ;
    - cell1 INVx1_ASAP7_75t_L + PLACED ( 6000 4050 ) N ;
    - cell2 INVx1_ASAP7_75t_L + PLACED ( 8000 4050 ) N ;
    - cell3 INVx1_ASAP7_75t_L + PLACED ( 10000 4050 ) N ;
    - cell4 INVx1_ASAP7_75t_SL + PLACED ( 12000 4050 ) N ;
    - cell5 INVx1_ASAP7_75t_SL + PLACED ( 14000 4050 ) N ;
    - cell6 INVx1_ASAP7_75t_SL + PLACED ( 16000 4050 ) N ;
    - cell7 INVx1_ASAP7_75t_SL + PLACED ( 18000 4050 ) N ;
    - cell8 INVx1_ASAP7_75t_SL + PLACED ( 20000 4050 ) N ;
    - cell9 INVx1_ASAP7_75t_SL + PLACED ( 22000 4050 ) N ;
END COMPONENTS
END DESIGN
