VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 1811 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 1811 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 1811 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 1811 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 1811 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 1811 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 1811 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 1811 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 1811 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 1811 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 1811 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 1811 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 1811 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 1811 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 1080 9180 N DO 1811 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 1080 9450 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 1080 9720 N DO 1811 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 1080 9990 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 1080 10260 N DO 1811 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 1080 10530 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 1080 10800 N DO 1811 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 1080 11070 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 1080 11340 N DO 1811 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 1080 11610 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 1080 11880 N DO 1811 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 1080 12150 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 1080 12420 N DO 1811 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 1080 12690 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 1080 12960 N DO 1811 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 1080 13230 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 1080 13500 N DO 1811 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 1080 13770 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 1080 14040 N DO 1811 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 1080 14310 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 1080 14580 N DO 1811 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 1080 14850 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 1080 15120 N DO 1811 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 1080 15390 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 1080 15660 N DO 1811 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 1080 15930 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 1080 16200 N DO 1811 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 1080 16470 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 1080 16740 N DO 1811 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 1080 17010 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_60 asap7sc7p5t 1080 17280 N DO 1811 BY 1 STEP 54 0 ;
ROW row_61 asap7sc7p5t 1080 17550 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_62 asap7sc7p5t 1080 17820 N DO 1811 BY 1 STEP 54 0 ;
ROW row_63 asap7sc7p5t 1080 18090 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_64 asap7sc7p5t 1080 18360 N DO 1811 BY 1 STEP 54 0 ;
ROW row_65 asap7sc7p5t 1080 18630 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_66 asap7sc7p5t 1080 18900 N DO 1811 BY 1 STEP 54 0 ;
ROW row_67 asap7sc7p5t 1080 19170 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_68 asap7sc7p5t 1080 19440 N DO 1811 BY 1 STEP 54 0 ;
ROW row_69 asap7sc7p5t 1080 19710 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_70 asap7sc7p5t 1080 19980 N DO 1811 BY 1 STEP 54 0 ;
ROW row_71 asap7sc7p5t 1080 20250 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_72 asap7sc7p5t 1080 20520 N DO 1811 BY 1 STEP 54 0 ;
ROW row_73 asap7sc7p5t 1080 20790 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_74 asap7sc7p5t 1080 21060 N DO 1811 BY 1 STEP 54 0 ;
ROW row_75 asap7sc7p5t 1080 21330 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_76 asap7sc7p5t 1080 21600 N DO 1811 BY 1 STEP 54 0 ;
ROW row_77 asap7sc7p5t 1080 21870 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_78 asap7sc7p5t 1080 22140 N DO 1811 BY 1 STEP 54 0 ;
ROW row_79 asap7sc7p5t 1080 22410 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_80 asap7sc7p5t 1080 22680 N DO 1811 BY 1 STEP 54 0 ;
ROW row_81 asap7sc7p5t 1080 22950 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_82 asap7sc7p5t 1080 23220 N DO 1811 BY 1 STEP 54 0 ;
ROW row_83 asap7sc7p5t 1080 23490 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_84 asap7sc7p5t 1080 23760 N DO 1811 BY 1 STEP 54 0 ;
ROW row_85 asap7sc7p5t 1080 24030 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_86 asap7sc7p5t 1080 24300 N DO 1811 BY 1 STEP 54 0 ;
ROW row_87 asap7sc7p5t 1080 24570 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_88 asap7sc7p5t 1080 24840 N DO 1811 BY 1 STEP 54 0 ;
ROW row_89 asap7sc7p5t 1080 25110 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_90 asap7sc7p5t 1080 25380 N DO 1811 BY 1 STEP 54 0 ;
ROW row_91 asap7sc7p5t 1080 25650 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_92 asap7sc7p5t 1080 25920 N DO 1811 BY 1 STEP 54 0 ;
ROW row_93 asap7sc7p5t 1080 26190 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_94 asap7sc7p5t 1080 26460 N DO 1811 BY 1 STEP 54 0 ;
ROW row_95 asap7sc7p5t 1080 26730 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_96 asap7sc7p5t 1080 27000 N DO 1811 BY 1 STEP 54 0 ;
ROW row_97 asap7sc7p5t 1080 27270 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_98 asap7sc7p5t 1080 27540 N DO 1811 BY 1 STEP 54 0 ;
ROW row_99 asap7sc7p5t 1080 27810 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_100 asap7sc7p5t 1080 28080 N DO 1811 BY 1 STEP 54 0 ;
ROW row_101 asap7sc7p5t 1080 28350 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_102 asap7sc7p5t 1080 28620 N DO 1811 BY 1 STEP 54 0 ;
ROW row_103 asap7sc7p5t 1080 28890 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_104 asap7sc7p5t 1080 29160 N DO 1811 BY 1 STEP 54 0 ;
ROW row_105 asap7sc7p5t 1080 29430 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_106 asap7sc7p5t 1080 29700 N DO 1811 BY 1 STEP 54 0 ;
ROW row_107 asap7sc7p5t 1080 29970 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_108 asap7sc7p5t 1080 30240 N DO 1811 BY 1 STEP 54 0 ;
ROW row_109 asap7sc7p5t 1080 30510 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_110 asap7sc7p5t 1080 30780 N DO 1811 BY 1 STEP 54 0 ;
ROW row_111 asap7sc7p5t 1080 31050 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_112 asap7sc7p5t 1080 31320 N DO 1811 BY 1 STEP 54 0 ;
ROW row_113 asap7sc7p5t 1080 31590 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_114 asap7sc7p5t 1080 31860 N DO 1811 BY 1 STEP 54 0 ;
ROW row_115 asap7sc7p5t 1080 32130 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_116 asap7sc7p5t 1080 32400 N DO 1811 BY 1 STEP 54 0 ;
ROW row_117 asap7sc7p5t 1080 32670 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_118 asap7sc7p5t 1080 32940 N DO 1811 BY 1 STEP 54 0 ;
ROW row_119 asap7sc7p5t 1080 33210 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_120 asap7sc7p5t 1080 33480 N DO 1811 BY 1 STEP 54 0 ;
ROW row_121 asap7sc7p5t 1080 33750 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_122 asap7sc7p5t 1080 34020 N DO 1811 BY 1 STEP 54 0 ;
ROW row_123 asap7sc7p5t 1080 34290 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_124 asap7sc7p5t 1080 34560 N DO 1811 BY 1 STEP 54 0 ;
ROW row_125 asap7sc7p5t 1080 34830 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_126 asap7sc7p5t 1080 35100 N DO 1811 BY 1 STEP 54 0 ;
ROW row_127 asap7sc7p5t 1080 35370 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_128 asap7sc7p5t 1080 35640 N DO 1811 BY 1 STEP 54 0 ;
ROW row_129 asap7sc7p5t 1080 35910 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_130 asap7sc7p5t 1080 36180 N DO 1811 BY 1 STEP 54 0 ;
ROW row_131 asap7sc7p5t 1080 36450 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_132 asap7sc7p5t 1080 36720 N DO 1811 BY 1 STEP 54 0 ;
ROW row_133 asap7sc7p5t 1080 36990 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_134 asap7sc7p5t 1080 37260 N DO 1811 BY 1 STEP 54 0 ;
ROW row_135 asap7sc7p5t 1080 37530 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_136 asap7sc7p5t 1080 37800 N DO 1811 BY 1 STEP 54 0 ;
ROW row_137 asap7sc7p5t 1080 38070 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_138 asap7sc7p5t 1080 38340 N DO 1811 BY 1 STEP 54 0 ;
ROW row_139 asap7sc7p5t 1080 38610 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_140 asap7sc7p5t 1080 38880 N DO 1811 BY 1 STEP 54 0 ;
ROW row_141 asap7sc7p5t 1080 39150 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_142 asap7sc7p5t 1080 39420 N DO 1811 BY 1 STEP 54 0 ;
ROW row_143 asap7sc7p5t 1080 39690 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_144 asap7sc7p5t 1080 39960 N DO 1811 BY 1 STEP 54 0 ;
ROW row_145 asap7sc7p5t 1080 40230 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_146 asap7sc7p5t 1080 40500 N DO 1811 BY 1 STEP 54 0 ;
ROW row_147 asap7sc7p5t 1080 40770 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_148 asap7sc7p5t 1080 41040 N DO 1811 BY 1 STEP 54 0 ;
ROW row_149 asap7sc7p5t 1080 41310 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_150 asap7sc7p5t 1080 41580 N DO 1811 BY 1 STEP 54 0 ;
ROW row_151 asap7sc7p5t 1080 41850 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_152 asap7sc7p5t 1080 42120 N DO 1811 BY 1 STEP 54 0 ;
ROW row_153 asap7sc7p5t 1080 42390 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_154 asap7sc7p5t 1080 42660 N DO 1811 BY 1 STEP 54 0 ;
ROW row_155 asap7sc7p5t 1080 42930 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_156 asap7sc7p5t 1080 43200 N DO 1811 BY 1 STEP 54 0 ;
ROW row_157 asap7sc7p5t 1080 43470 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_158 asap7sc7p5t 1080 43740 N DO 1811 BY 1 STEP 54 0 ;
ROW row_159 asap7sc7p5t 1080 44010 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_160 asap7sc7p5t 1080 44280 N DO 1811 BY 1 STEP 54 0 ;
ROW row_161 asap7sc7p5t 1080 44550 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_162 asap7sc7p5t 1080 44820 N DO 1811 BY 1 STEP 54 0 ;
ROW row_163 asap7sc7p5t 1080 45090 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_164 asap7sc7p5t 1080 45360 N DO 1811 BY 1 STEP 54 0 ;
ROW row_165 asap7sc7p5t 1080 45630 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_166 asap7sc7p5t 1080 45900 N DO 1811 BY 1 STEP 54 0 ;
ROW row_167 asap7sc7p5t 1080 46170 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_168 asap7sc7p5t 1080 46440 N DO 1811 BY 1 STEP 54 0 ;
ROW row_169 asap7sc7p5t 1080 46710 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_170 asap7sc7p5t 1080 46980 N DO 1811 BY 1 STEP 54 0 ;
ROW row_171 asap7sc7p5t 1080 47250 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_172 asap7sc7p5t 1080 47520 N DO 1811 BY 1 STEP 54 0 ;
ROW row_173 asap7sc7p5t 1080 47790 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_174 asap7sc7p5t 1080 48060 N DO 1811 BY 1 STEP 54 0 ;
ROW row_175 asap7sc7p5t 1080 48330 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_176 asap7sc7p5t 1080 48600 N DO 1811 BY 1 STEP 54 0 ;
ROW row_177 asap7sc7p5t 1080 48870 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_178 asap7sc7p5t 1080 49140 N DO 1811 BY 1 STEP 54 0 ;
ROW row_179 asap7sc7p5t 1080 49410 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_180 asap7sc7p5t 1080 49680 N DO 1811 BY 1 STEP 54 0 ;
ROW row_181 asap7sc7p5t 1080 49950 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_182 asap7sc7p5t 1080 50220 N DO 1811 BY 1 STEP 54 0 ;
ROW row_183 asap7sc7p5t 1080 50490 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_184 asap7sc7p5t 1080 50760 N DO 1811 BY 1 STEP 54 0 ;
ROW row_185 asap7sc7p5t 1080 51030 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_186 asap7sc7p5t 1080 51300 N DO 1811 BY 1 STEP 54 0 ;
ROW row_187 asap7sc7p5t 1080 51570 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_188 asap7sc7p5t 1080 51840 N DO 1811 BY 1 STEP 54 0 ;
ROW row_189 asap7sc7p5t 1080 52110 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_190 asap7sc7p5t 1080 52380 N DO 1811 BY 1 STEP 54 0 ;
ROW row_191 asap7sc7p5t 1080 52650 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_192 asap7sc7p5t 1080 52920 N DO 1811 BY 1 STEP 54 0 ;
ROW row_193 asap7sc7p5t 1080 53190 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_194 asap7sc7p5t 1080 53460 N DO 1811 BY 1 STEP 54 0 ;
ROW row_195 asap7sc7p5t 1080 53730 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_196 asap7sc7p5t 1080 54000 N DO 1811 BY 1 STEP 54 0 ;
ROW row_197 asap7sc7p5t 1080 54270 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_198 asap7sc7p5t 1080 54540 N DO 1811 BY 1 STEP 54 0 ;
ROW row_199 asap7sc7p5t 1080 54810 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_200 asap7sc7p5t 1080 55080 N DO 1811 BY 1 STEP 54 0 ;
ROW row_201 asap7sc7p5t 1080 55350 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_202 asap7sc7p5t 1080 55620 N DO 1811 BY 1 STEP 54 0 ;
ROW row_203 asap7sc7p5t 1080 55890 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_204 asap7sc7p5t 1080 56160 N DO 1811 BY 1 STEP 54 0 ;
ROW row_205 asap7sc7p5t 1080 56430 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_206 asap7sc7p5t 1080 56700 N DO 1811 BY 1 STEP 54 0 ;
ROW row_207 asap7sc7p5t 1080 56970 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_208 asap7sc7p5t 1080 57240 N DO 1811 BY 1 STEP 54 0 ;
ROW row_209 asap7sc7p5t 1080 57510 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_210 asap7sc7p5t 1080 57780 N DO 1811 BY 1 STEP 54 0 ;
ROW row_211 asap7sc7p5t 1080 58050 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_212 asap7sc7p5t 1080 58320 N DO 1811 BY 1 STEP 54 0 ;
ROW row_213 asap7sc7p5t 1080 58590 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_214 asap7sc7p5t 1080 58860 N DO 1811 BY 1 STEP 54 0 ;
ROW row_215 asap7sc7p5t 1080 59130 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_216 asap7sc7p5t 1080 59400 N DO 1811 BY 1 STEP 54 0 ;
ROW row_217 asap7sc7p5t 1080 59670 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_218 asap7sc7p5t 1080 59940 N DO 1811 BY 1 STEP 54 0 ;
ROW row_219 asap7sc7p5t 1080 60210 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_220 asap7sc7p5t 1080 60480 N DO 1811 BY 1 STEP 54 0 ;
ROW row_221 asap7sc7p5t 1080 60750 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_222 asap7sc7p5t 1080 61020 N DO 1811 BY 1 STEP 54 0 ;
ROW row_223 asap7sc7p5t 1080 61290 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_224 asap7sc7p5t 1080 61560 N DO 1811 BY 1 STEP 54 0 ;
ROW row_225 asap7sc7p5t 1080 61830 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_226 asap7sc7p5t 1080 62100 N DO 1811 BY 1 STEP 54 0 ;
ROW row_227 asap7sc7p5t 1080 62370 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_228 asap7sc7p5t 1080 62640 N DO 1811 BY 1 STEP 54 0 ;
ROW row_229 asap7sc7p5t 1080 62910 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_230 asap7sc7p5t 1080 63180 N DO 1811 BY 1 STEP 54 0 ;
ROW row_231 asap7sc7p5t 1080 63450 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_232 asap7sc7p5t 1080 63720 N DO 1811 BY 1 STEP 54 0 ;
ROW row_233 asap7sc7p5t 1080 63990 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_234 asap7sc7p5t 1080 64260 N DO 1811 BY 1 STEP 54 0 ;
ROW row_235 asap7sc7p5t 1080 64530 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_236 asap7sc7p5t 1080 64800 N DO 1811 BY 1 STEP 54 0 ;
ROW row_237 asap7sc7p5t 1080 65070 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_238 asap7sc7p5t 1080 65340 N DO 1811 BY 1 STEP 54 0 ;
ROW row_239 asap7sc7p5t 1080 65610 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_240 asap7sc7p5t 1080 65880 N DO 1811 BY 1 STEP 54 0 ;
ROW row_241 asap7sc7p5t 1080 66150 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_242 asap7sc7p5t 1080 66420 N DO 1811 BY 1 STEP 54 0 ;
ROW row_243 asap7sc7p5t 1080 66690 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_244 asap7sc7p5t 1080 66960 N DO 1811 BY 1 STEP 54 0 ;
ROW row_245 asap7sc7p5t 1080 67230 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_246 asap7sc7p5t 1080 67500 N DO 1811 BY 1 STEP 54 0 ;
ROW row_247 asap7sc7p5t 1080 67770 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_248 asap7sc7p5t 1080 68040 N DO 1811 BY 1 STEP 54 0 ;
ROW row_249 asap7sc7p5t 1080 68310 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_250 asap7sc7p5t 1080 68580 N DO 1811 BY 1 STEP 54 0 ;
ROW row_251 asap7sc7p5t 1080 68850 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_252 asap7sc7p5t 1080 69120 N DO 1811 BY 1 STEP 54 0 ;
ROW row_253 asap7sc7p5t 1080 69390 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_254 asap7sc7p5t 1080 69660 N DO 1811 BY 1 STEP 54 0 ;
ROW row_255 asap7sc7p5t 1080 69930 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_256 asap7sc7p5t 1080 70200 N DO 1811 BY 1 STEP 54 0 ;
ROW row_257 asap7sc7p5t 1080 70470 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_258 asap7sc7p5t 1080 70740 N DO 1811 BY 1 STEP 54 0 ;
ROW row_259 asap7sc7p5t 1080 71010 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_260 asap7sc7p5t 1080 71280 N DO 1811 BY 1 STEP 54 0 ;
ROW row_261 asap7sc7p5t 1080 71550 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_262 asap7sc7p5t 1080 71820 N DO 1811 BY 1 STEP 54 0 ;
ROW row_263 asap7sc7p5t 1080 72090 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_264 asap7sc7p5t 1080 72360 N DO 1811 BY 1 STEP 54 0 ;
ROW row_265 asap7sc7p5t 1080 72630 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_266 asap7sc7p5t 1080 72900 N DO 1811 BY 1 STEP 54 0 ;
ROW row_267 asap7sc7p5t 1080 73170 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_268 asap7sc7p5t 1080 73440 N DO 1811 BY 1 STEP 54 0 ;
ROW row_269 asap7sc7p5t 1080 73710 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_270 asap7sc7p5t 1080 73980 N DO 1811 BY 1 STEP 54 0 ;
ROW row_271 asap7sc7p5t 1080 74250 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_272 asap7sc7p5t 1080 74520 N DO 1811 BY 1 STEP 54 0 ;
ROW row_273 asap7sc7p5t 1080 74790 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_274 asap7sc7p5t 1080 75060 N DO 1811 BY 1 STEP 54 0 ;
ROW row_275 asap7sc7p5t 1080 75330 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_276 asap7sc7p5t 1080 75600 N DO 1811 BY 1 STEP 54 0 ;
ROW row_277 asap7sc7p5t 1080 75870 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_278 asap7sc7p5t 1080 76140 N DO 1811 BY 1 STEP 54 0 ;
ROW row_279 asap7sc7p5t 1080 76410 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_280 asap7sc7p5t 1080 76680 N DO 1811 BY 1 STEP 54 0 ;
ROW row_281 asap7sc7p5t 1080 76950 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_282 asap7sc7p5t 1080 77220 N DO 1811 BY 1 STEP 54 0 ;
ROW row_283 asap7sc7p5t 1080 77490 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_284 asap7sc7p5t 1080 77760 N DO 1811 BY 1 STEP 54 0 ;
ROW row_285 asap7sc7p5t 1080 78030 FS DO 1811 BY 1 STEP 54 0 ;
ROW row_286 asap7sc7p5t 1080 78300 N DO 1811 BY 1 STEP 54 0 ;
ROW row_287 asap7sc7p5t 1080 78570 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_west case_partition + FIXED ( 2000 2000 ) N ;
- u_east case_partition + FIXED ( 57000 2000 ) N ;
- u_north case_partition + FIXED ( 2000 46000 ) N ;
END COMPONENTS
END DESIGN
