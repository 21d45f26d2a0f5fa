# An SRAM in the block, and cells on more than 70% of the rows beside it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sch_bstore ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 24000 ) ;
ROW ROW_0 asap7sc7p5t 500 540 N DO 351 BY 1 STEP 54 0 ;
COMPONENTS 264 ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 5000 5130 ) N ;
    - u_ram fakeram7_128x64 + FIXED ( 1080 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 8100 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 500 540 ) N ;
    - u_fill_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - u_fill_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1350 ) N ;
    - u_fill_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1620 ) N ;
    - u_fill_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1890 ) N ;
    - u_fill_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - u_fill_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2430 ) N ;
    - u_fill_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2700 ) N ;
    - u_fill_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2970 ) N ;
    - u_fill_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3240 ) N ;
    - u_fill_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3510 ) N ;
    - u_fill_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3780 ) N ;
    - u_fill_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4050 ) N ;
    - u_fill_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4320 ) N ;
    - u_fill_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4590 ) N ;
    - u_fill_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4860 ) N ;
    - u_fill_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5130 ) N ;
    - u_fill_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5400 ) N ;
    - u_fill_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5670 ) N ;
    - u_fill_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5940 ) N ;
    - u_fill_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6210 ) N ;
    - u_fill_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6480 ) N ;
    - u_fill_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6750 ) N ;
    - u_fill_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7020 ) N ;
    - u_fill_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7290 ) N ;
    - u_fill_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7560 ) N ;
    - u_fill_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7830 ) N ;
    - u_fill_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8100 ) N ;
    - u_fill_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8370 ) N ;
    - u_fill_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8640 ) N ;
    - u_fill_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8910 ) N ;
    - u_fill_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9180 ) N ;
    - u_fill_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9450 ) N ;
    - u_fill_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9720 ) N ;
    - u_fill_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9990 ) N ;
    - u_fill_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - u_fill_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10530 ) N ;
    - u_fill_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10800 ) N ;
    - u_fill_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11070 ) N ;
    - u_fill_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11340 ) N ;
    - u_fill_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11610 ) N ;
    - u_fill_40 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11880 ) N ;
    - u_fill_41 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12150 ) N ;
    - u_fill_42 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12420 ) N ;
    - u_fill_43 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12690 ) N ;
    - u_fill_44 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12960 ) N ;
    - u_fill_45 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13230 ) N ;
    - u_fill_46 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13500 ) N ;
    - u_fill_47 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13770 ) N ;
    - u_fill_48 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14040 ) N ;
    - u_fill_49 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14310 ) N ;
    - u_fill_50 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14580 ) N ;
    - u_fill_51 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14850 ) N ;
    - u_fill_52 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15120 ) N ;
    - u_fill_53 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15390 ) N ;
    - u_fill_54 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15660 ) N ;
    - u_fill_55 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15930 ) N ;
    - u_fill_56 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16200 ) N ;
    - u_fill_57 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16470 ) N ;
    - u_fill_58 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16740 ) N ;
    - u_fill_59 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17010 ) N ;
    - u_fill_60 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17280 ) N ;
    - u_fill_61 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17550 ) N ;
    - u_fill_62 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17820 ) N ;
    - u_fill_63 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18090 ) N ;
    - u_fill_64 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18360 ) N ;
    - u_fill_65 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18630 ) N ;
    - u_fill_66 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18900 ) N ;
    - u_fill_67 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19170 ) N ;
    - u_fill_68 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19440 ) N ;
    - u_fill_69 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19710 ) N ;
    - u_fill_70 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19980 ) N ;
    - u_fill_71 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20250 ) N ;
    - u_fill_72 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20520 ) N ;
    - u_fill_73 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20790 ) N ;
    - u_fill_74 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21060 ) N ;
    - u_fill_75 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21330 ) N ;
    - u_fill_76 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21600 ) N ;
    - u_fill_77 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21870 ) N ;
    - u_fill_78 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 22140 ) N ;
    - u_fill_79 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 22410 ) N ;
    - u_fill_80 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - u_fill_81 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1350 ) N ;
    - u_fill_82 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1620 ) N ;
    - u_fill_83 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1890 ) N ;
    - u_fill_84 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - u_fill_85 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2430 ) N ;
    - u_fill_86 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2700 ) N ;
    - u_fill_87 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2970 ) N ;
    - u_fill_88 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3240 ) N ;
    - u_fill_89 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3510 ) N ;
    - u_fill_90 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3780 ) N ;
    - u_fill_91 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4050 ) N ;
    - u_fill_92 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4320 ) N ;
    - u_fill_93 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4590 ) N ;
    - u_fill_94 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4860 ) N ;
    - u_fill_95 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5130 ) N ;
    - u_fill_96 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5400 ) N ;
    - u_fill_97 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5670 ) N ;
    - u_fill_98 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5940 ) N ;
    - u_fill_99 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6210 ) N ;
    - u_fill_100 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6480 ) N ;
    - u_fill_101 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6750 ) N ;
    - u_fill_102 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7020 ) N ;
    - u_fill_103 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7290 ) N ;
    - u_fill_104 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7560 ) N ;
    - u_fill_105 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7830 ) N ;
    - u_fill_106 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8100 ) N ;
    - u_fill_107 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8370 ) N ;
    - u_fill_108 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8640 ) N ;
    - u_fill_109 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8910 ) N ;
    - u_fill_110 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9180 ) N ;
    - u_fill_111 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9450 ) N ;
    - u_fill_112 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9720 ) N ;
    - u_fill_113 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9990 ) N ;
    - u_fill_114 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - u_fill_115 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10530 ) N ;
    - u_fill_116 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10800 ) N ;
    - u_fill_117 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11070 ) N ;
    - u_fill_118 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11340 ) N ;
    - u_fill_119 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11610 ) N ;
    - u_fill_120 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11880 ) N ;
    - u_fill_121 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12150 ) N ;
    - u_fill_122 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12420 ) N ;
    - u_fill_123 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12690 ) N ;
    - u_fill_124 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12960 ) N ;
    - u_fill_125 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13230 ) N ;
    - u_fill_126 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13500 ) N ;
    - u_fill_127 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13770 ) N ;
    - u_fill_128 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14040 ) N ;
    - u_fill_129 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14310 ) N ;
    - u_fill_130 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14580 ) N ;
    - u_fill_131 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14850 ) N ;
    - u_fill_132 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15120 ) N ;
    - u_fill_133 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15390 ) N ;
    - u_fill_134 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15660 ) N ;
    - u_fill_135 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15930 ) N ;
    - u_fill_136 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16200 ) N ;
    - u_fill_137 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16470 ) N ;
    - u_fill_138 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16740 ) N ;
    - u_fill_139 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17010 ) N ;
    - u_fill_140 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17280 ) N ;
    - u_fill_141 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17550 ) N ;
    - u_fill_142 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17820 ) N ;
    - u_fill_143 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18090 ) N ;
    - u_fill_144 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18360 ) N ;
    - u_fill_145 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18630 ) N ;
    - u_fill_146 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18900 ) N ;
    - u_fill_147 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19170 ) N ;
    - u_fill_148 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19440 ) N ;
    - u_fill_149 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19710 ) N ;
    - u_fill_150 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19980 ) N ;
    - u_fill_151 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20250 ) N ;
    - u_fill_152 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20520 ) N ;
    - u_fill_153 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20790 ) N ;
    - u_fill_154 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21060 ) N ;
    - u_fill_155 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21330 ) N ;
    - u_fill_156 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21600 ) N ;
    - u_fill_157 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21870 ) N ;
    - u_fill_158 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 22140 ) N ;
    - u_fill_159 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 22410 ) N ;
    - u_fill_160 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - u_fill_161 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1350 ) N ;
    - u_fill_162 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1620 ) N ;
    - u_fill_163 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1890 ) N ;
    - u_fill_164 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - u_fill_165 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2430 ) N ;
    - u_fill_166 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2700 ) N ;
    - u_fill_167 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2970 ) N ;
    - u_fill_168 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3240 ) N ;
    - u_fill_169 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3510 ) N ;
    - u_fill_170 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3780 ) N ;
    - u_fill_171 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4050 ) N ;
    - u_fill_172 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4320 ) N ;
    - u_fill_173 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4590 ) N ;
    - u_fill_174 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4860 ) N ;
    - u_fill_175 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5130 ) N ;
    - u_fill_176 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5400 ) N ;
    - u_fill_177 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5670 ) N ;
    - u_fill_178 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5940 ) N ;
    - u_fill_179 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6210 ) N ;
    - u_fill_180 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6480 ) N ;
    - u_fill_181 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6750 ) N ;
    - u_fill_182 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7020 ) N ;
    - u_fill_183 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7290 ) N ;
    - u_fill_184 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7560 ) N ;
    - u_fill_185 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 7830 ) N ;
    - u_fill_186 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8100 ) N ;
    - u_fill_187 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8370 ) N ;
    - u_fill_188 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8640 ) N ;
    - u_fill_189 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 8910 ) N ;
    - u_fill_190 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9180 ) N ;
    - u_fill_191 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9450 ) N ;
    - u_fill_192 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9720 ) N ;
    - u_fill_193 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 9990 ) N ;
    - u_fill_194 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - u_fill_195 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10530 ) N ;
    - u_fill_196 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10800 ) N ;
    - u_fill_197 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11070 ) N ;
    - u_fill_198 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11340 ) N ;
    - u_fill_199 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11610 ) N ;
    - u_fill_200 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 11880 ) N ;
    - u_fill_201 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12150 ) N ;
    - u_fill_202 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12420 ) N ;
    - u_fill_203 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12690 ) N ;
    - u_fill_204 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 12960 ) N ;
    - u_fill_205 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13230 ) N ;
    - u_fill_206 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13500 ) N ;
    - u_fill_207 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13770 ) N ;
    - u_fill_208 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14040 ) N ;
    - u_fill_209 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14310 ) N ;
    - u_fill_210 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14580 ) N ;
    - u_fill_211 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 14850 ) N ;
    - u_fill_212 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15120 ) N ;
    - u_fill_213 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15390 ) N ;
    - u_fill_214 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15660 ) N ;
    - u_fill_215 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 15930 ) N ;
    - u_fill_216 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16200 ) N ;
    - u_fill_217 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16470 ) N ;
    - u_fill_218 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 16740 ) N ;
    - u_fill_219 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17010 ) N ;
    - u_fill_220 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17280 ) N ;
    - u_fill_221 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17550 ) N ;
    - u_fill_222 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 17820 ) N ;
    - u_fill_223 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18090 ) N ;
    - u_fill_224 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18360 ) N ;
    - u_fill_225 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18630 ) N ;
    - u_fill_226 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 18900 ) N ;
    - u_fill_227 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19170 ) N ;
    - u_fill_228 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19440 ) N ;
    - u_fill_229 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19710 ) N ;
    - u_fill_230 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 19980 ) N ;
    - u_fill_231 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20250 ) N ;
    - u_fill_232 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20520 ) N ;
    - u_fill_233 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 20790 ) N ;
    - u_fill_234 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21060 ) N ;
    - u_fill_235 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21330 ) N ;
    - u_fill_236 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21600 ) N ;
    - u_fill_237 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 21870 ) N ;
    - u_fill_238 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 22140 ) N ;
    - u_fill_239 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 22410 ) N ;
    - u_fill_240 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - u_fill_241 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1350 ) N ;
    - u_fill_242 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1620 ) N ;
    - u_fill_243 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1890 ) N ;
    - u_fill_244 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - u_fill_245 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2430 ) N ;
    - u_fill_246 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2700 ) N ;
    - u_fill_247 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2970 ) N ;
    - u_fill_248 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3240 ) N ;
    - u_fill_249 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3510 ) N ;
    - u_fill_250 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 3780 ) N ;
    - u_fill_251 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4050 ) N ;
    - u_fill_252 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4320 ) N ;
    - u_fill_253 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4590 ) N ;
    - u_fill_254 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 4860 ) N ;
    - u_fill_255 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5130 ) N ;
    - u_fill_256 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5400 ) N ;
    - u_fill_257 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5670 ) N ;
    - u_fill_258 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 5940 ) N ;
    - u_fill_259 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 6210 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -350 -24000 ) ( 350 0 )
        + FIXED ( 5000 24000 ) N
      + PORT
        + LAYER M9 ( -350 -24000 ) ( 350 0 )
        + FIXED ( 15000 24000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -350 -24000 ) ( 350 0 )
        + FIXED ( 10000 24000 ) N ;
    - queue_entry[0] + NET queue_entry[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 15000 ) N ;
    - queue_push[3] + NET queue_push[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 14000 ) N ;
    - queue_entry[1220] + NET queue_entry[1220] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 19988 15000 ) N ;
    - queue_credit[4] + NET queue_credit[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + FIXED ( 19984 14000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 23958 ) N ;
    - set_open[0] + NET set_open[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10576 23965 ) N ;
    - task_valid + NET task_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 9424 35 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 700 + SHAPE STRIPE ( 5000 0 ) ( 5000 24000 )
      NEW M9 700 + SHAPE STRIPE ( 15000 0 ) ( 15000 24000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 500 540 ) ( 19500 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 700 + SHAPE STRIPE ( 10000 0 ) ( 10000 24000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 500 810 ) ( 19500 810 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_cell Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 5100 5200 ) ( 8100 * )
      NEW M2 ( 8100 5200 ) VIA23
      NEW M3 ( 8100 5200 ) ( * 8200 ) ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M5 ( 10000 23958 ) ( * 12000 )
      NEW M4 ( 10000 12000 ) ( 8200 * ) VIA45 ;
END NETS
END DESIGN
