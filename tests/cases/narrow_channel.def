VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opuwo_pfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 FS DO 1031 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_stride.g_bank[0].u_bank.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - u_stride.g_bank[1].u_bank.u_macro fakeram_256x64 + FIXED ( 19880 2160 ) N ;
END COMPONENTS
NETS 278 ;
    - bank0_addr_in_0 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[0] ) + USE SIGNAL ;
    - bank0_addr_in_1 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[1] ) + USE SIGNAL ;
    - bank0_addr_in_2 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[2] ) + USE SIGNAL ;
    - bank0_addr_in_3 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[3] ) + USE SIGNAL ;
    - bank0_addr_in_4 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[4] ) + USE SIGNAL ;
    - bank0_addr_in_5 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[5] ) + USE SIGNAL ;
    - bank0_addr_in_6 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[6] ) + USE SIGNAL ;
    - bank0_addr_in_7 ( u_stride.g_bank\[0\].u_bank.u_macro addr_in[7] ) + USE SIGNAL ;
    - bank0_wd_in_0 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[0] ) + USE SIGNAL ;
    - bank0_wd_in_1 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[1] ) + USE SIGNAL ;
    - bank0_wd_in_2 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[2] ) + USE SIGNAL ;
    - bank0_wd_in_3 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[3] ) + USE SIGNAL ;
    - bank0_wd_in_4 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[4] ) + USE SIGNAL ;
    - bank0_wd_in_5 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[5] ) + USE SIGNAL ;
    - bank0_wd_in_6 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[6] ) + USE SIGNAL ;
    - bank0_wd_in_7 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[7] ) + USE SIGNAL ;
    - bank0_wd_in_8 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[8] ) + USE SIGNAL ;
    - bank0_wd_in_9 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[9] ) + USE SIGNAL ;
    - bank0_wd_in_10 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[10] ) + USE SIGNAL ;
    - bank0_wd_in_11 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[11] ) + USE SIGNAL ;
    - bank0_wd_in_12 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[12] ) + USE SIGNAL ;
    - bank0_wd_in_13 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[13] ) + USE SIGNAL ;
    - bank0_wd_in_14 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[14] ) + USE SIGNAL ;
    - bank0_wd_in_15 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[15] ) + USE SIGNAL ;
    - bank0_wd_in_16 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[16] ) + USE SIGNAL ;
    - bank0_wd_in_17 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[17] ) + USE SIGNAL ;
    - bank0_wd_in_18 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[18] ) + USE SIGNAL ;
    - bank0_wd_in_19 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[19] ) + USE SIGNAL ;
    - bank0_wd_in_20 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[20] ) + USE SIGNAL ;
    - bank0_wd_in_21 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[21] ) + USE SIGNAL ;
    - bank0_wd_in_22 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[22] ) + USE SIGNAL ;
    - bank0_wd_in_23 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[23] ) + USE SIGNAL ;
    - bank0_wd_in_24 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[24] ) + USE SIGNAL ;
    - bank0_wd_in_25 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[25] ) + USE SIGNAL ;
    - bank0_wd_in_26 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[26] ) + USE SIGNAL ;
    - bank0_wd_in_27 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[27] ) + USE SIGNAL ;
    - bank0_wd_in_28 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[28] ) + USE SIGNAL ;
    - bank0_wd_in_29 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[29] ) + USE SIGNAL ;
    - bank0_wd_in_30 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[30] ) + USE SIGNAL ;
    - bank0_wd_in_31 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[31] ) + USE SIGNAL ;
    - bank0_wd_in_32 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[32] ) + USE SIGNAL ;
    - bank0_wd_in_33 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[33] ) + USE SIGNAL ;
    - bank0_wd_in_34 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[34] ) + USE SIGNAL ;
    - bank0_wd_in_35 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[35] ) + USE SIGNAL ;
    - bank0_wd_in_36 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[36] ) + USE SIGNAL ;
    - bank0_wd_in_37 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[37] ) + USE SIGNAL ;
    - bank0_wd_in_38 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[38] ) + USE SIGNAL ;
    - bank0_wd_in_39 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[39] ) + USE SIGNAL ;
    - bank0_wd_in_40 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[40] ) + USE SIGNAL ;
    - bank0_wd_in_41 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[41] ) + USE SIGNAL ;
    - bank0_wd_in_42 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[42] ) + USE SIGNAL ;
    - bank0_wd_in_43 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[43] ) + USE SIGNAL ;
    - bank0_wd_in_44 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[44] ) + USE SIGNAL ;
    - bank0_wd_in_45 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[45] ) + USE SIGNAL ;
    - bank0_wd_in_46 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[46] ) + USE SIGNAL ;
    - bank0_wd_in_47 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[47] ) + USE SIGNAL ;
    - bank0_wd_in_48 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[48] ) + USE SIGNAL ;
    - bank0_wd_in_49 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[49] ) + USE SIGNAL ;
    - bank0_wd_in_50 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[50] ) + USE SIGNAL ;
    - bank0_wd_in_51 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[51] ) + USE SIGNAL ;
    - bank0_wd_in_52 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[52] ) + USE SIGNAL ;
    - bank0_wd_in_53 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[53] ) + USE SIGNAL ;
    - bank0_wd_in_54 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[54] ) + USE SIGNAL ;
    - bank0_wd_in_55 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[55] ) + USE SIGNAL ;
    - bank0_wd_in_56 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[56] ) + USE SIGNAL ;
    - bank0_wd_in_57 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[57] ) + USE SIGNAL ;
    - bank0_wd_in_58 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[58] ) + USE SIGNAL ;
    - bank0_wd_in_59 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[59] ) + USE SIGNAL ;
    - bank0_wd_in_60 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[60] ) + USE SIGNAL ;
    - bank0_wd_in_61 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[61] ) + USE SIGNAL ;
    - bank0_wd_in_62 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[62] ) + USE SIGNAL ;
    - bank0_wd_in_63 ( u_stride.g_bank\[0\].u_bank.u_macro wd_in[63] ) + USE SIGNAL ;
    - bank0_rd_out_0 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[0] ) + USE SIGNAL ;
    - bank0_rd_out_1 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[1] ) + USE SIGNAL ;
    - bank0_rd_out_2 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[2] ) + USE SIGNAL ;
    - bank0_rd_out_3 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[3] ) + USE SIGNAL ;
    - bank0_rd_out_4 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[4] ) + USE SIGNAL ;
    - bank0_rd_out_5 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[5] ) + USE SIGNAL ;
    - bank0_rd_out_6 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[6] ) + USE SIGNAL ;
    - bank0_rd_out_7 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[7] ) + USE SIGNAL ;
    - bank0_rd_out_8 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[8] ) + USE SIGNAL ;
    - bank0_rd_out_9 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[9] ) + USE SIGNAL ;
    - bank0_rd_out_10 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[10] ) + USE SIGNAL ;
    - bank0_rd_out_11 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[11] ) + USE SIGNAL ;
    - bank0_rd_out_12 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[12] ) + USE SIGNAL ;
    - bank0_rd_out_13 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[13] ) + USE SIGNAL ;
    - bank0_rd_out_14 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[14] ) + USE SIGNAL ;
    - bank0_rd_out_15 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[15] ) + USE SIGNAL ;
    - bank0_rd_out_16 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[16] ) + USE SIGNAL ;
    - bank0_rd_out_17 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[17] ) + USE SIGNAL ;
    - bank0_rd_out_18 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[18] ) + USE SIGNAL ;
    - bank0_rd_out_19 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[19] ) + USE SIGNAL ;
    - bank0_rd_out_20 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[20] ) + USE SIGNAL ;
    - bank0_rd_out_21 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[21] ) + USE SIGNAL ;
    - bank0_rd_out_22 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[22] ) + USE SIGNAL ;
    - bank0_rd_out_23 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[23] ) + USE SIGNAL ;
    - bank0_rd_out_24 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[24] ) + USE SIGNAL ;
    - bank0_rd_out_25 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[25] ) + USE SIGNAL ;
    - bank0_rd_out_26 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[26] ) + USE SIGNAL ;
    - bank0_rd_out_27 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[27] ) + USE SIGNAL ;
    - bank0_rd_out_28 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[28] ) + USE SIGNAL ;
    - bank0_rd_out_29 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[29] ) + USE SIGNAL ;
    - bank0_rd_out_30 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[30] ) + USE SIGNAL ;
    - bank0_rd_out_31 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[31] ) + USE SIGNAL ;
    - bank0_rd_out_32 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[32] ) + USE SIGNAL ;
    - bank0_rd_out_33 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[33] ) + USE SIGNAL ;
    - bank0_rd_out_34 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[34] ) + USE SIGNAL ;
    - bank0_rd_out_35 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[35] ) + USE SIGNAL ;
    - bank0_rd_out_36 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[36] ) + USE SIGNAL ;
    - bank0_rd_out_37 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[37] ) + USE SIGNAL ;
    - bank0_rd_out_38 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[38] ) + USE SIGNAL ;
    - bank0_rd_out_39 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[39] ) + USE SIGNAL ;
    - bank0_rd_out_40 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[40] ) + USE SIGNAL ;
    - bank0_rd_out_41 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[41] ) + USE SIGNAL ;
    - bank0_rd_out_42 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[42] ) + USE SIGNAL ;
    - bank0_rd_out_43 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[43] ) + USE SIGNAL ;
    - bank0_rd_out_44 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[44] ) + USE SIGNAL ;
    - bank0_rd_out_45 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[45] ) + USE SIGNAL ;
    - bank0_rd_out_46 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[46] ) + USE SIGNAL ;
    - bank0_rd_out_47 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[47] ) + USE SIGNAL ;
    - bank0_rd_out_48 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[48] ) + USE SIGNAL ;
    - bank0_rd_out_49 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[49] ) + USE SIGNAL ;
    - bank0_rd_out_50 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[50] ) + USE SIGNAL ;
    - bank0_rd_out_51 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[51] ) + USE SIGNAL ;
    - bank0_rd_out_52 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[52] ) + USE SIGNAL ;
    - bank0_rd_out_53 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[53] ) + USE SIGNAL ;
    - bank0_rd_out_54 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[54] ) + USE SIGNAL ;
    - bank0_rd_out_55 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[55] ) + USE SIGNAL ;
    - bank0_rd_out_56 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[56] ) + USE SIGNAL ;
    - bank0_rd_out_57 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[57] ) + USE SIGNAL ;
    - bank0_rd_out_58 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[58] ) + USE SIGNAL ;
    - bank0_rd_out_59 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[59] ) + USE SIGNAL ;
    - bank0_rd_out_60 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[60] ) + USE SIGNAL ;
    - bank0_rd_out_61 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[61] ) + USE SIGNAL ;
    - bank0_rd_out_62 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[62] ) + USE SIGNAL ;
    - bank0_rd_out_63 ( u_stride.g_bank\[0\].u_bank.u_macro rd_out[63] ) + USE SIGNAL ;
    - bank0_ce_in ( u_stride.g_bank\[0\].u_bank.u_macro ce_in ) + USE SIGNAL ;
    - bank0_we_in ( u_stride.g_bank\[0\].u_bank.u_macro we_in ) + USE SIGNAL ;
    - bank0_clk ( u_stride.g_bank\[0\].u_bank.u_macro clk ) + USE SIGNAL ;
    - bank1_addr_in_0 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[0] ) + USE SIGNAL ;
    - bank1_addr_in_1 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[1] ) + USE SIGNAL ;
    - bank1_addr_in_2 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[2] ) + USE SIGNAL ;
    - bank1_addr_in_3 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[3] ) + USE SIGNAL ;
    - bank1_addr_in_4 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[4] ) + USE SIGNAL ;
    - bank1_addr_in_5 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[5] ) + USE SIGNAL ;
    - bank1_addr_in_6 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[6] ) + USE SIGNAL ;
    - bank1_addr_in_7 ( u_stride.g_bank\[1\].u_bank.u_macro addr_in[7] ) + USE SIGNAL ;
    - bank1_wd_in_0 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[0] ) + USE SIGNAL ;
    - bank1_wd_in_1 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[1] ) + USE SIGNAL ;
    - bank1_wd_in_2 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[2] ) + USE SIGNAL ;
    - bank1_wd_in_3 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[3] ) + USE SIGNAL ;
    - bank1_wd_in_4 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[4] ) + USE SIGNAL ;
    - bank1_wd_in_5 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[5] ) + USE SIGNAL ;
    - bank1_wd_in_6 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[6] ) + USE SIGNAL ;
    - bank1_wd_in_7 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[7] ) + USE SIGNAL ;
    - bank1_wd_in_8 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[8] ) + USE SIGNAL ;
    - bank1_wd_in_9 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[9] ) + USE SIGNAL ;
    - bank1_wd_in_10 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[10] ) + USE SIGNAL ;
    - bank1_wd_in_11 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[11] ) + USE SIGNAL ;
    - bank1_wd_in_12 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[12] ) + USE SIGNAL ;
    - bank1_wd_in_13 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[13] ) + USE SIGNAL ;
    - bank1_wd_in_14 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[14] ) + USE SIGNAL ;
    - bank1_wd_in_15 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[15] ) + USE SIGNAL ;
    - bank1_wd_in_16 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[16] ) + USE SIGNAL ;
    - bank1_wd_in_17 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[17] ) + USE SIGNAL ;
    - bank1_wd_in_18 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[18] ) + USE SIGNAL ;
    - bank1_wd_in_19 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[19] ) + USE SIGNAL ;
    - bank1_wd_in_20 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[20] ) + USE SIGNAL ;
    - bank1_wd_in_21 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[21] ) + USE SIGNAL ;
    - bank1_wd_in_22 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[22] ) + USE SIGNAL ;
    - bank1_wd_in_23 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[23] ) + USE SIGNAL ;
    - bank1_wd_in_24 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[24] ) + USE SIGNAL ;
    - bank1_wd_in_25 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[25] ) + USE SIGNAL ;
    - bank1_wd_in_26 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[26] ) + USE SIGNAL ;
    - bank1_wd_in_27 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[27] ) + USE SIGNAL ;
    - bank1_wd_in_28 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[28] ) + USE SIGNAL ;
    - bank1_wd_in_29 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[29] ) + USE SIGNAL ;
    - bank1_wd_in_30 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[30] ) + USE SIGNAL ;
    - bank1_wd_in_31 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[31] ) + USE SIGNAL ;
    - bank1_wd_in_32 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[32] ) + USE SIGNAL ;
    - bank1_wd_in_33 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[33] ) + USE SIGNAL ;
    - bank1_wd_in_34 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[34] ) + USE SIGNAL ;
    - bank1_wd_in_35 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[35] ) + USE SIGNAL ;
    - bank1_wd_in_36 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[36] ) + USE SIGNAL ;
    - bank1_wd_in_37 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[37] ) + USE SIGNAL ;
    - bank1_wd_in_38 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[38] ) + USE SIGNAL ;
    - bank1_wd_in_39 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[39] ) + USE SIGNAL ;
    - bank1_wd_in_40 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[40] ) + USE SIGNAL ;
    - bank1_wd_in_41 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[41] ) + USE SIGNAL ;
    - bank1_wd_in_42 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[42] ) + USE SIGNAL ;
    - bank1_wd_in_43 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[43] ) + USE SIGNAL ;
    - bank1_wd_in_44 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[44] ) + USE SIGNAL ;
    - bank1_wd_in_45 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[45] ) + USE SIGNAL ;
    - bank1_wd_in_46 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[46] ) + USE SIGNAL ;
    - bank1_wd_in_47 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[47] ) + USE SIGNAL ;
    - bank1_wd_in_48 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[48] ) + USE SIGNAL ;
    - bank1_wd_in_49 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[49] ) + USE SIGNAL ;
    - bank1_wd_in_50 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[50] ) + USE SIGNAL ;
    - bank1_wd_in_51 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[51] ) + USE SIGNAL ;
    - bank1_wd_in_52 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[52] ) + USE SIGNAL ;
    - bank1_wd_in_53 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[53] ) + USE SIGNAL ;
    - bank1_wd_in_54 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[54] ) + USE SIGNAL ;
    - bank1_wd_in_55 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[55] ) + USE SIGNAL ;
    - bank1_wd_in_56 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[56] ) + USE SIGNAL ;
    - bank1_wd_in_57 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[57] ) + USE SIGNAL ;
    - bank1_wd_in_58 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[58] ) + USE SIGNAL ;
    - bank1_wd_in_59 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[59] ) + USE SIGNAL ;
    - bank1_wd_in_60 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[60] ) + USE SIGNAL ;
    - bank1_wd_in_61 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[61] ) + USE SIGNAL ;
    - bank1_wd_in_62 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[62] ) + USE SIGNAL ;
    - bank1_wd_in_63 ( u_stride.g_bank\[1\].u_bank.u_macro wd_in[63] ) + USE SIGNAL ;
    - bank1_rd_out_0 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[0] ) + USE SIGNAL ;
    - bank1_rd_out_1 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[1] ) + USE SIGNAL ;
    - bank1_rd_out_2 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[2] ) + USE SIGNAL ;
    - bank1_rd_out_3 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[3] ) + USE SIGNAL ;
    - bank1_rd_out_4 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[4] ) + USE SIGNAL ;
    - bank1_rd_out_5 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[5] ) + USE SIGNAL ;
    - bank1_rd_out_6 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[6] ) + USE SIGNAL ;
    - bank1_rd_out_7 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[7] ) + USE SIGNAL ;
    - bank1_rd_out_8 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[8] ) + USE SIGNAL ;
    - bank1_rd_out_9 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[9] ) + USE SIGNAL ;
    - bank1_rd_out_10 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[10] ) + USE SIGNAL ;
    - bank1_rd_out_11 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[11] ) + USE SIGNAL ;
    - bank1_rd_out_12 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[12] ) + USE SIGNAL ;
    - bank1_rd_out_13 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[13] ) + USE SIGNAL ;
    - bank1_rd_out_14 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[14] ) + USE SIGNAL ;
    - bank1_rd_out_15 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[15] ) + USE SIGNAL ;
    - bank1_rd_out_16 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[16] ) + USE SIGNAL ;
    - bank1_rd_out_17 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[17] ) + USE SIGNAL ;
    - bank1_rd_out_18 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[18] ) + USE SIGNAL ;
    - bank1_rd_out_19 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[19] ) + USE SIGNAL ;
    - bank1_rd_out_20 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[20] ) + USE SIGNAL ;
    - bank1_rd_out_21 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[21] ) + USE SIGNAL ;
    - bank1_rd_out_22 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[22] ) + USE SIGNAL ;
    - bank1_rd_out_23 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[23] ) + USE SIGNAL ;
    - bank1_rd_out_24 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[24] ) + USE SIGNAL ;
    - bank1_rd_out_25 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[25] ) + USE SIGNAL ;
    - bank1_rd_out_26 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[26] ) + USE SIGNAL ;
    - bank1_rd_out_27 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[27] ) + USE SIGNAL ;
    - bank1_rd_out_28 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[28] ) + USE SIGNAL ;
    - bank1_rd_out_29 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[29] ) + USE SIGNAL ;
    - bank1_rd_out_30 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[30] ) + USE SIGNAL ;
    - bank1_rd_out_31 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[31] ) + USE SIGNAL ;
    - bank1_rd_out_32 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[32] ) + USE SIGNAL ;
    - bank1_rd_out_33 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[33] ) + USE SIGNAL ;
    - bank1_rd_out_34 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[34] ) + USE SIGNAL ;
    - bank1_rd_out_35 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[35] ) + USE SIGNAL ;
    - bank1_rd_out_36 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[36] ) + USE SIGNAL ;
    - bank1_rd_out_37 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[37] ) + USE SIGNAL ;
    - bank1_rd_out_38 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[38] ) + USE SIGNAL ;
    - bank1_rd_out_39 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[39] ) + USE SIGNAL ;
    - bank1_rd_out_40 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[40] ) + USE SIGNAL ;
    - bank1_rd_out_41 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[41] ) + USE SIGNAL ;
    - bank1_rd_out_42 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[42] ) + USE SIGNAL ;
    - bank1_rd_out_43 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[43] ) + USE SIGNAL ;
    - bank1_rd_out_44 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[44] ) + USE SIGNAL ;
    - bank1_rd_out_45 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[45] ) + USE SIGNAL ;
    - bank1_rd_out_46 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[46] ) + USE SIGNAL ;
    - bank1_rd_out_47 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[47] ) + USE SIGNAL ;
    - bank1_rd_out_48 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[48] ) + USE SIGNAL ;
    - bank1_rd_out_49 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[49] ) + USE SIGNAL ;
    - bank1_rd_out_50 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[50] ) + USE SIGNAL ;
    - bank1_rd_out_51 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[51] ) + USE SIGNAL ;
    - bank1_rd_out_52 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[52] ) + USE SIGNAL ;
    - bank1_rd_out_53 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[53] ) + USE SIGNAL ;
    - bank1_rd_out_54 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[54] ) + USE SIGNAL ;
    - bank1_rd_out_55 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[55] ) + USE SIGNAL ;
    - bank1_rd_out_56 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[56] ) + USE SIGNAL ;
    - bank1_rd_out_57 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[57] ) + USE SIGNAL ;
    - bank1_rd_out_58 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[58] ) + USE SIGNAL ;
    - bank1_rd_out_59 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[59] ) + USE SIGNAL ;
    - bank1_rd_out_60 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[60] ) + USE SIGNAL ;
    - bank1_rd_out_61 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[61] ) + USE SIGNAL ;
    - bank1_rd_out_62 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[62] ) + USE SIGNAL ;
    - bank1_rd_out_63 ( u_stride.g_bank\[1\].u_bank.u_macro rd_out[63] ) + USE SIGNAL ;
    - bank1_ce_in ( u_stride.g_bank\[1\].u_bank.u_macro ce_in ) + USE SIGNAL ;
    - bank1_we_in ( u_stride.g_bank\[1\].u_bank.u_macro we_in ) + USE SIGNAL ;
    - bank1_clk ( u_stride.g_bank\[1\].u_bank.u_macro clk ) + USE SIGNAL ;
END NETS
END DESIGN
