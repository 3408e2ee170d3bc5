VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decode_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 179280 ) ;
ROW ROW_0 core 0 0 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_1 core 0 270 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_2 core 0 540 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_3 core 0 810 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_4 core 0 1080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_5 core 0 1350 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_6 core 0 1620 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_7 core 0 1890 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_8 core 0 2160 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_9 core 0 2430 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_10 core 0 2700 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_11 core 0 2970 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_12 core 0 3240 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_13 core 0 3510 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_14 core 0 3780 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_15 core 0 4050 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_16 core 0 4320 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_17 core 0 4590 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_18 core 0 4860 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_19 core 0 5130 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_20 core 0 5400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_21 core 0 5670 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_22 core 0 5940 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_23 core 0 6210 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_24 core 0 6480 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_25 core 0 6750 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_26 core 0 7020 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_27 core 0 7290 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_28 core 0 7560 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_29 core 0 7830 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_30 core 0 8100 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_31 core 0 8370 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_32 core 0 8640 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_33 core 0 8910 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_34 core 0 9180 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_35 core 0 9450 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_36 core 0 9720 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_37 core 0 9990 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_38 core 0 10260 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_39 core 0 10530 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_40 core 0 10800 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_41 core 0 11070 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_42 core 0 11340 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_43 core 0 11610 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_44 core 0 11880 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_45 core 0 12150 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_46 core 0 12420 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_47 core 0 12690 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_48 core 0 12960 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_49 core 0 13230 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_50 core 0 13500 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_51 core 0 13770 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_52 core 0 14040 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_53 core 0 14310 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_54 core 0 14580 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_55 core 0 14850 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_56 core 0 15120 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_57 core 0 15390 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_58 core 0 15660 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_59 core 0 15930 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_60 core 0 16200 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_61 core 0 16470 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_62 core 0 16740 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_63 core 0 17010 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_64 core 0 17280 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_65 core 0 17550 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_66 core 0 17820 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_67 core 0 18090 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_68 core 0 18360 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_69 core 0 18630 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_70 core 0 18900 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_71 core 0 19170 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_72 core 0 19440 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_73 core 0 19710 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_74 core 0 19980 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_75 core 0 20250 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_76 core 0 20520 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_77 core 0 20790 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_78 core 0 21060 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_79 core 0 21330 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_80 core 0 21600 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_81 core 0 21870 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_82 core 0 22140 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_83 core 0 22410 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_84 core 0 22680 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_85 core 0 22950 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_86 core 0 23220 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_87 core 0 23490 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_88 core 0 23760 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_89 core 0 24030 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_90 core 0 24300 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_91 core 0 24570 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_92 core 0 24840 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_93 core 0 25110 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_94 core 0 25380 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_95 core 0 25650 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_96 core 0 25920 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_97 core 0 26190 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_98 core 0 26460 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_99 core 0 26730 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_100 core 0 27000 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_101 core 0 27270 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_102 core 0 27540 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_103 core 0 27810 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_104 core 0 28080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_105 core 0 28350 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_106 core 0 28620 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_107 core 0 28890 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_108 core 0 29160 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_109 core 0 29430 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_110 core 0 29700 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_111 core 0 29970 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_112 core 0 30240 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_113 core 0 30510 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_114 core 0 30780 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_115 core 0 31050 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_116 core 0 31320 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_117 core 0 31590 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_118 core 0 31860 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_119 core 0 32130 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_120 core 0 32400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_121 core 0 32670 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_122 core 0 32940 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_123 core 0 33210 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_124 core 0 33480 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_125 core 0 33750 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_126 core 0 34020 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_127 core 0 34290 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_128 core 0 34560 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_129 core 0 34830 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_130 core 0 35100 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_131 core 0 35370 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_132 core 0 35640 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_133 core 0 35910 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_134 core 0 36180 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_135 core 0 36450 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_136 core 0 36720 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_137 core 0 36990 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_138 core 0 37260 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_139 core 0 37530 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_140 core 0 37800 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_141 core 0 38070 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_142 core 0 38340 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_143 core 0 38610 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_144 core 0 38880 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_145 core 0 39150 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_146 core 0 39420 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_147 core 0 39690 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_148 core 0 39960 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_149 core 0 40230 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_150 core 0 40500 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_151 core 0 40770 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_152 core 0 41040 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_153 core 0 41310 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_154 core 0 41580 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_155 core 0 41850 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_156 core 0 42120 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_157 core 0 42390 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_158 core 0 42660 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_159 core 0 42930 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_160 core 0 43200 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_161 core 0 43470 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_162 core 0 43740 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_163 core 0 44010 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_164 core 0 44280 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_165 core 0 44550 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_166 core 0 44820 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_167 core 0 45090 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_168 core 0 45360 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_169 core 0 45630 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_170 core 0 45900 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_171 core 0 46170 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_172 core 0 46440 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_173 core 0 46710 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_174 core 0 46980 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_175 core 0 47250 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_176 core 0 47520 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_177 core 0 47790 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_178 core 0 48060 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_179 core 0 48330 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_180 core 0 48600 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_181 core 0 48870 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_182 core 0 49140 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_183 core 0 49410 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_184 core 0 49680 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_185 core 0 49950 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_186 core 0 50220 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_187 core 0 50490 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_188 core 0 50760 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_189 core 0 51030 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_190 core 0 51300 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_191 core 0 51570 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_192 core 0 51840 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_193 core 0 52110 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_194 core 0 52380 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_195 core 0 52650 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_196 core 0 52920 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_197 core 0 53190 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_198 core 0 53460 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_199 core 0 53730 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_200 core 0 54000 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_201 core 0 54270 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_202 core 0 54540 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_203 core 0 54810 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_204 core 0 55080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_205 core 0 55350 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_206 core 0 55620 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_207 core 0 55890 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_208 core 0 56160 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_209 core 0 56430 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_210 core 0 56700 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_211 core 0 56970 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_212 core 0 57240 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_213 core 0 57510 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_214 core 0 57780 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_215 core 0 58050 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_216 core 0 58320 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_217 core 0 58590 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_218 core 0 58860 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_219 core 0 59130 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_220 core 0 59400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_221 core 0 59670 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_222 core 0 59940 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_223 core 0 60210 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_224 core 0 60480 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_225 core 0 60750 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_226 core 0 61020 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_227 core 0 61290 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_228 core 0 61560 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_229 core 0 61830 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_230 core 0 62100 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_231 core 0 62370 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_232 core 0 62640 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_233 core 0 62910 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_234 core 0 63180 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_235 core 0 63450 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_236 core 0 63720 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_237 core 0 63990 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_238 core 0 64260 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_239 core 0 64530 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_240 core 0 64800 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_241 core 0 65070 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_242 core 0 65340 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_243 core 0 65610 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_244 core 0 65880 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_245 core 0 66150 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_246 core 0 66420 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_247 core 0 66690 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_248 core 0 66960 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_249 core 0 67230 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_250 core 0 67500 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_251 core 0 67770 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_252 core 0 68040 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_253 core 0 68310 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_254 core 0 68580 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_255 core 0 68850 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_256 core 0 69120 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_257 core 0 69390 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_258 core 0 69660 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_259 core 0 69930 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_260 core 0 70200 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_261 core 0 70470 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_262 core 0 70740 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_263 core 0 71010 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_264 core 0 71280 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_265 core 0 71550 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_266 core 0 71820 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_267 core 0 72090 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_268 core 0 72360 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_269 core 0 72630 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_270 core 0 72900 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_271 core 0 73170 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_272 core 0 73440 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_273 core 0 73710 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_274 core 0 73980 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_275 core 0 74250 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_276 core 0 74520 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_277 core 0 74790 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_278 core 0 75060 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_279 core 0 75330 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_280 core 0 75600 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_281 core 0 75870 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_282 core 0 76140 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_283 core 0 76410 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_284 core 0 76680 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_285 core 0 76950 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_286 core 0 77220 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_287 core 0 77490 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_288 core 0 77760 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_289 core 0 78030 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_290 core 0 78300 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_291 core 0 78570 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_292 core 0 78840 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_293 core 0 79110 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_294 core 0 79380 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_295 core 0 79650 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_296 core 0 79920 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_297 core 0 80190 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_298 core 0 80460 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_299 core 0 80730 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_300 core 0 81000 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_301 core 0 81270 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_302 core 0 81540 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_303 core 0 81810 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_304 core 0 82080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_305 core 0 82350 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_306 core 0 82620 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_307 core 0 82890 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_308 core 0 83160 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_309 core 0 83430 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_310 core 0 83700 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_311 core 0 83970 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_312 core 0 84240 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_313 core 0 84510 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_314 core 0 84780 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_315 core 0 85050 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_316 core 0 85320 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_317 core 0 85590 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_318 core 0 85860 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_319 core 0 86130 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_320 core 0 86400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_321 core 0 86670 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_322 core 0 86940 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_323 core 0 87210 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_324 core 0 87480 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_325 core 0 87750 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_326 core 0 88020 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_327 core 0 88290 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_328 core 0 88560 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_329 core 0 88830 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_330 core 0 89100 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_331 core 0 89370 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_332 core 0 89640 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_333 core 0 89910 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_334 core 0 90180 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_335 core 0 90450 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_336 core 0 90720 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_337 core 0 90990 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_338 core 0 91260 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_339 core 0 91530 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_340 core 0 91800 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_341 core 0 92070 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_342 core 0 92340 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_343 core 0 92610 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_344 core 0 92880 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_345 core 0 93150 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_346 core 0 93420 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_347 core 0 93690 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_348 core 0 93960 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_349 core 0 94230 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_350 core 0 94500 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_351 core 0 94770 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_352 core 0 95040 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_353 core 0 95310 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_354 core 0 95580 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_355 core 0 95850 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_356 core 0 96120 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_357 core 0 96390 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_358 core 0 96660 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_359 core 0 96930 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_360 core 0 97200 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_361 core 0 97470 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_362 core 0 97740 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_363 core 0 98010 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_364 core 0 98280 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_365 core 0 98550 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_366 core 0 98820 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_367 core 0 99090 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_368 core 0 99360 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_369 core 0 99630 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_370 core 0 99900 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_371 core 0 100170 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_372 core 0 100440 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_373 core 0 100710 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_374 core 0 100980 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_375 core 0 101250 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_376 core 0 101520 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_377 core 0 101790 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_378 core 0 102060 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_379 core 0 102330 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_380 core 0 102600 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_381 core 0 102870 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_382 core 0 103140 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_383 core 0 103410 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_384 core 0 103680 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_385 core 0 103950 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_386 core 0 104220 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_387 core 0 104490 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_388 core 0 104760 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_389 core 0 105030 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_390 core 0 105300 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_391 core 0 105570 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_392 core 0 105840 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_393 core 0 106110 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_394 core 0 106380 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_395 core 0 106650 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_396 core 0 106920 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_397 core 0 107190 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_398 core 0 107460 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_399 core 0 107730 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_400 core 0 108000 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_401 core 0 108270 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_402 core 0 108540 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_403 core 0 108810 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_404 core 0 109080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_405 core 0 109350 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_406 core 0 109620 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_407 core 0 109890 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_408 core 0 110160 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_409 core 0 110430 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_410 core 0 110700 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_411 core 0 110970 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_412 core 0 111240 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_413 core 0 111510 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_414 core 0 111780 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_415 core 0 112050 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_416 core 0 112320 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_417 core 0 112590 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_418 core 0 112860 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_419 core 0 113130 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_420 core 0 113400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_421 core 0 113670 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_422 core 0 113940 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_423 core 0 114210 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_424 core 0 114480 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_425 core 0 114750 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_426 core 0 115020 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_427 core 0 115290 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_428 core 0 115560 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_429 core 0 115830 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_430 core 0 116100 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_431 core 0 116370 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_432 core 0 116640 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_433 core 0 116910 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_434 core 0 117180 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_435 core 0 117450 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_436 core 0 117720 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_437 core 0 117990 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_438 core 0 118260 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_439 core 0 118530 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_440 core 0 118800 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_441 core 0 119070 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_442 core 0 119340 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_443 core 0 119610 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_444 core 0 119880 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_445 core 0 120150 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_446 core 0 120420 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_447 core 0 120690 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_448 core 0 120960 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_449 core 0 121230 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_450 core 0 121500 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_451 core 0 121770 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_452 core 0 122040 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_453 core 0 122310 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_454 core 0 122580 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_455 core 0 122850 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_456 core 0 123120 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_457 core 0 123390 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_458 core 0 123660 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_459 core 0 123930 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_460 core 0 124200 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_461 core 0 124470 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_462 core 0 124740 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_463 core 0 125010 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_464 core 0 125280 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_465 core 0 125550 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_466 core 0 125820 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_467 core 0 126090 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_468 core 0 126360 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_469 core 0 126630 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_470 core 0 126900 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_471 core 0 127170 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_472 core 0 127440 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_473 core 0 127710 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_474 core 0 127980 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_475 core 0 128250 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_476 core 0 128520 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_477 core 0 128790 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_478 core 0 129060 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_479 core 0 129330 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_480 core 0 129600 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_481 core 0 129870 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_482 core 0 130140 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_483 core 0 130410 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_484 core 0 130680 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_485 core 0 130950 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_486 core 0 131220 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_487 core 0 131490 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_488 core 0 131760 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_489 core 0 132030 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_490 core 0 132300 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_491 core 0 132570 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_492 core 0 132840 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_493 core 0 133110 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_494 core 0 133380 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_495 core 0 133650 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_496 core 0 133920 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_497 core 0 134190 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_498 core 0 134460 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_499 core 0 134730 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_500 core 0 135000 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_501 core 0 135270 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_502 core 0 135540 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_503 core 0 135810 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_504 core 0 136080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_505 core 0 136350 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_506 core 0 136620 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_507 core 0 136890 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_508 core 0 137160 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_509 core 0 137430 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_510 core 0 137700 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_511 core 0 137970 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_512 core 0 138240 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_513 core 0 138510 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_514 core 0 138780 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_515 core 0 139050 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_516 core 0 139320 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_517 core 0 139590 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_518 core 0 139860 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_519 core 0 140130 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_520 core 0 140400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_521 core 0 140670 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_522 core 0 140940 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_523 core 0 141210 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_524 core 0 141480 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_525 core 0 141750 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_526 core 0 142020 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_527 core 0 142290 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_528 core 0 142560 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_529 core 0 142830 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_530 core 0 143100 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_531 core 0 143370 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_532 core 0 143640 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_533 core 0 143910 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_534 core 0 144180 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_535 core 0 144450 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_536 core 0 144720 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_537 core 0 144990 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_538 core 0 145260 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_539 core 0 145530 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_540 core 0 145800 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_541 core 0 146070 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_542 core 0 146340 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_543 core 0 146610 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_544 core 0 146880 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_545 core 0 147150 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_546 core 0 147420 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_547 core 0 147690 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_548 core 0 147960 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_549 core 0 148230 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_550 core 0 148500 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_551 core 0 148770 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_552 core 0 149040 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_553 core 0 149310 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_554 core 0 149580 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_555 core 0 149850 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_556 core 0 150120 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_557 core 0 150390 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_558 core 0 150660 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_559 core 0 150930 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_560 core 0 151200 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_561 core 0 151470 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_562 core 0 151740 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_563 core 0 152010 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_564 core 0 152280 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_565 core 0 152550 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_566 core 0 152820 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_567 core 0 153090 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_568 core 0 153360 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_569 core 0 153630 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_570 core 0 153900 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_571 core 0 154170 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_572 core 0 154440 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_573 core 0 154710 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_574 core 0 154980 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_575 core 0 155250 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_576 core 0 155520 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_577 core 0 155790 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_578 core 0 156060 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_579 core 0 156330 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_580 core 0 156600 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_581 core 0 156870 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_582 core 0 157140 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_583 core 0 157410 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_584 core 0 157680 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_585 core 0 157950 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_586 core 0 158220 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_587 core 0 158490 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_588 core 0 158760 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_589 core 0 159030 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_590 core 0 159300 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_591 core 0 159570 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_592 core 0 159840 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_593 core 0 160110 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_594 core 0 160380 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_595 core 0 160650 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_596 core 0 160920 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_597 core 0 161190 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_598 core 0 161460 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_599 core 0 161730 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_600 core 0 162000 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_601 core 0 162270 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_602 core 0 162540 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_603 core 0 162810 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_604 core 0 163080 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_605 core 0 163350 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_606 core 0 163620 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_607 core 0 163890 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_608 core 0 164160 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_609 core 0 164430 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_610 core 0 164700 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_611 core 0 164970 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_612 core 0 165240 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_613 core 0 165510 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_614 core 0 165780 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_615 core 0 166050 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_616 core 0 166320 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_617 core 0 166590 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_618 core 0 166860 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_619 core 0 167130 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_620 core 0 167400 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_621 core 0 167670 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_622 core 0 167940 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_623 core 0 168210 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_624 core 0 168480 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_625 core 0 168750 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_626 core 0 169020 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_627 core 0 169290 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_628 core 0 169560 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_629 core 0 169830 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_630 core 0 170100 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_631 core 0 170370 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_632 core 0 170640 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_633 core 0 170910 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_634 core 0 171180 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_635 core 0 171450 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_636 core 0 171720 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_637 core 0 171990 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_638 core 0 172260 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_639 core 0 172530 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_640 core 0 172800 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_641 core 0 173070 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_642 core 0 173340 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_643 core 0 173610 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_644 core 0 173880 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_645 core 0 174150 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_646 core 0 174420 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_647 core 0 174690 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_648 core 0 174960 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_649 core 0 175230 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_650 core 0 175500 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_651 core 0 175770 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_652 core 0 176040 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_653 core 0 176310 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_654 core 0 176580 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_655 core 0 176850 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_656 core 0 177120 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_657 core 0 177390 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_658 core 0 177660 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_659 core 0 177930 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_660 core 0 178200 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_661 core 0 178470 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_662 core 0 178740 N DO 2264 BY 1 STEP 54 0 ;
ROW ROW_663 core 0 179010 N DO 2264 BY 1 STEP 54 0 ;
TRACKS X 12 DO 100 STEP 48 LAYER M1 ;
TRACKS X 12 DO 100 STEP 48 LAYER M2 ;
TRACKS X 12 DO 100 STEP 48 LAYER M3 ;
TRACKS X 12 DO 100 STEP 48 LAYER M4 ;
TRACKS X 12 DO 100 STEP 48 LAYER M5 ;
TRACKS X 12 DO 100 STEP 48 LAYER M6 ;
TRACKS X 12 DO 100 STEP 48 LAYER M7 ;
TRACKS X 12 DO 100 STEP 48 LAYER M8 ;
TRACKS X 12 DO 100 STEP 48 LAYER M9 ;
TRACKS X 12 DO 100 STEP 48 LAYER Pad ;
COMPONENTS 10 ;
    - u_rams RAM_TEST + FIXED ( 11016 2160 ) N ;
    - scan_en_buffer BUF_TEST + PLACED ( 50000 170100 ) N ;
    - chain0_flop SDFH_TEST + PLACED ( 20000 175230 ) N ;
    - chain1_flop SDFH_TEST + PLACED ( 30000 175230 ) N ;
    - chain2_flop SDFH_TEST + PLACED ( 40000 175230 ) N ;
    - chain3_flop SDFH_TEST + PLACED ( 50000 175230 ) N ;
    - chain4_flop SDFH_TEST + PLACED ( 60000 175230 ) N ;
    - chain5_flop SDFH_TEST + PLACED ( 70000 175230 ) N ;
    - chain6_flop SDFH_TEST + PLACED ( 80000 175230 ) N ;
    - chain7_flop SDFH_TEST + PLACED ( 90000 175230 ) N ;
END COMPONENTS
PINS 18 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 20004 179080 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 60012 179080 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 22004 179080 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 62012 179080 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 24004 179080 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 64012 179080 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 26004 179080 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 66012 179080 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 28004 179080 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 68012 179080 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 30004 179080 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 70012 179080 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 32004 179080 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 72012 179080 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 34004 179080 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 74012 179080 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 40020 179080 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 61116 179080 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_q ( chain0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_q ( chain1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - chain2_q ( chain2_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - chain3_q ( chain3_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - chain4_q ( chain4_flop QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - chain5_q ( chain5_flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) + USE SIGNAL ;
    - chain6_q ( chain6_flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SI ) + USE SIGNAL ;
    - chain7_q ( chain7_flop QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_buffer Y ) ( chain0_flop SE ) ( chain1_flop SE ) ( chain2_flop SE ) ( chain3_flop SE ) ( chain4_flop SE ) ( chain5_flop SE ) ( chain6_flop SE ) ( chain7_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
