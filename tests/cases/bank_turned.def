# Bank group floorplan with bank 2 turned R180, its pins facing the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cst_bank_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151416 110700 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1080 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1350 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 432 1620 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 432 1890 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 432 2160 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 432 2430 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 432 2700 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 432 2970 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 432 3240 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 432 3510 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 432 3780 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 432 4050 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 432 4320 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 432 4590 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 432 4860 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 432 5130 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 432 5400 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 432 5670 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 432 5940 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 432 6210 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 432 6480 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 432 6750 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 432 7020 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 432 7290 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 432 7560 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 432 7830 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 432 8100 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 432 8370 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 432 8640 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 432 8910 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 432 9180 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 432 9450 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 432 9720 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 432 9990 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 432 10260 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 432 10530 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 432 10800 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 432 11070 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 432 11340 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 432 11610 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 432 11880 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 432 12150 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 432 12420 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 432 12690 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 432 12960 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 432 13230 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 432 13500 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 432 13770 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 432 14040 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 432 14310 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 432 14580 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 432 14850 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 432 15120 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 432 15390 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 432 15660 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 432 15930 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 432 16200 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 432 16470 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 432 16740 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 432 17010 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 432 17280 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 432 17550 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 432 17820 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 432 18090 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 432 18360 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 432 18630 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 432 18900 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 432 19170 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 432 19440 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 432 19710 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 432 19980 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 432 20250 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 432 20520 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 432 20790 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 432 21060 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 432 21330 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 432 21600 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 432 21870 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 432 22140 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 432 22410 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 432 22680 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 432 22950 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 432 23220 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 432 23490 FS DO 2788 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 432 23760 N DO 2788 BY 1 STEP 54 0 ;
ROW ROW_88_2 asap7sc7p5t 19170 24300 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_89_2 asap7sc7p5t 19170 24570 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_90_2 asap7sc7p5t 19170 24840 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_91_2 asap7sc7p5t 19170 25110 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_92_2 asap7sc7p5t 19170 25380 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_93_2 asap7sc7p5t 19170 25650 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_94_2 asap7sc7p5t 19170 25920 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_95_2 asap7sc7p5t 19170 26190 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_96_2 asap7sc7p5t 19170 26460 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_97_2 asap7sc7p5t 19170 26730 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_98_2 asap7sc7p5t 19170 27000 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_99_2 asap7sc7p5t 19170 27270 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_100_2 asap7sc7p5t 19170 27540 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_101_2 asap7sc7p5t 19170 27810 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_102_2 asap7sc7p5t 19170 28080 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_103_2 asap7sc7p5t 19170 28350 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_104_2 asap7sc7p5t 19170 28620 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_105_2 asap7sc7p5t 19170 28890 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_106_2 asap7sc7p5t 19170 29160 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_107_2 asap7sc7p5t 19170 29430 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_108_2 asap7sc7p5t 19170 29700 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_109_2 asap7sc7p5t 19170 29970 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_110_2 asap7sc7p5t 19170 30240 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_111_2 asap7sc7p5t 19170 30510 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_112_2 asap7sc7p5t 19170 30780 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_113_2 asap7sc7p5t 19170 31050 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_114_2 asap7sc7p5t 19170 31320 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_115_2 asap7sc7p5t 19170 31590 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_116_2 asap7sc7p5t 19170 31860 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_117_2 asap7sc7p5t 19170 32130 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_118_2 asap7sc7p5t 19170 32400 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_119_2 asap7sc7p5t 19170 32670 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_120_2 asap7sc7p5t 19170 32940 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_121_2 asap7sc7p5t 19170 33210 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_122_2 asap7sc7p5t 19170 33480 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_123_2 asap7sc7p5t 19170 33750 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_124_2 asap7sc7p5t 19170 34020 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_125_2 asap7sc7p5t 19170 34290 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_126_2 asap7sc7p5t 19170 34560 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_127_2 asap7sc7p5t 19170 34830 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_128_2 asap7sc7p5t 19170 35100 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_129_2 asap7sc7p5t 19170 35370 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_130_2 asap7sc7p5t 19170 35640 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_131_2 asap7sc7p5t 19170 35910 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_132_2 asap7sc7p5t 19170 36180 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_133_2 asap7sc7p5t 19170 36450 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_134_2 asap7sc7p5t 19170 36720 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_135_2 asap7sc7p5t 19170 36990 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_136_2 asap7sc7p5t 19170 37260 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_137_2 asap7sc7p5t 19170 37530 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_138_2 asap7sc7p5t 19170 37800 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_139_2 asap7sc7p5t 19170 38070 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_140_2 asap7sc7p5t 19170 38340 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_141_2 asap7sc7p5t 19170 38610 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_142_2 asap7sc7p5t 19170 38880 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_143_2 asap7sc7p5t 19170 39150 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_144_2 asap7sc7p5t 19170 39420 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_145_2 asap7sc7p5t 19170 39690 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_146_2 asap7sc7p5t 19170 39960 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_147_2 asap7sc7p5t 19170 40230 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_148_2 asap7sc7p5t 19170 40500 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_149_2 asap7sc7p5t 19170 40770 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_150_2 asap7sc7p5t 19170 41040 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_151_2 asap7sc7p5t 19170 41310 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_152_2 asap7sc7p5t 19170 41580 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_153_2 asap7sc7p5t 19170 41850 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_154_2 asap7sc7p5t 19170 42120 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_155_2 asap7sc7p5t 19170 42390 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_156_2 asap7sc7p5t 19170 42660 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_157_2 asap7sc7p5t 19170 42930 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_158_2 asap7sc7p5t 19170 43200 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_159_2 asap7sc7p5t 19170 43470 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_160_2 asap7sc7p5t 19170 43740 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_161_2 asap7sc7p5t 19170 44010 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_162_2 asap7sc7p5t 19170 44280 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_163_2 asap7sc7p5t 19170 44550 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_164_2 asap7sc7p5t 19170 44820 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_165_2 asap7sc7p5t 19170 45090 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_166_2 asap7sc7p5t 19170 45360 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_167_2 asap7sc7p5t 19170 45630 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_168_2 asap7sc7p5t 19170 45900 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_169_2 asap7sc7p5t 19170 46170 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_170_2 asap7sc7p5t 19170 46440 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_171_2 asap7sc7p5t 19170 46710 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_172_2 asap7sc7p5t 19170 46980 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_173_2 asap7sc7p5t 19170 47250 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_174_2 asap7sc7p5t 19170 47520 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_175_2 asap7sc7p5t 19170 47790 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_176_2 asap7sc7p5t 19170 48060 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_177_2 asap7sc7p5t 19170 48330 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_178_2 asap7sc7p5t 19170 48600 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_179_2 asap7sc7p5t 19170 48870 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_180_2 asap7sc7p5t 19170 49140 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_181_2 asap7sc7p5t 19170 49410 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_182_2 asap7sc7p5t 19170 49680 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_183_2 asap7sc7p5t 19170 49950 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_184_2 asap7sc7p5t 19170 50220 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_185_2 asap7sc7p5t 19170 50490 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_186_2 asap7sc7p5t 19170 50760 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_187_2 asap7sc7p5t 19170 51030 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_188_2 asap7sc7p5t 19170 51300 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_189_2 asap7sc7p5t 19170 51570 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_190_2 asap7sc7p5t 19170 51840 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_191_2 asap7sc7p5t 19170 52110 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_192_2 asap7sc7p5t 19170 52380 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_193_2 asap7sc7p5t 19170 52650 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_194_2 asap7sc7p5t 19170 52920 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_195_2 asap7sc7p5t 19170 53190 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_196_2 asap7sc7p5t 19170 53460 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_197_2 asap7sc7p5t 19170 53730 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_198_2 asap7sc7p5t 19170 54000 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_199_2 asap7sc7p5t 19170 54270 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_200_2 asap7sc7p5t 19170 54540 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_201_2 asap7sc7p5t 19170 54810 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_202_2 asap7sc7p5t 19170 55080 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_203_2 asap7sc7p5t 19170 55350 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_204_2 asap7sc7p5t 19170 55620 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_205_2 asap7sc7p5t 19170 55890 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_206_2 asap7sc7p5t 19170 56160 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_207_2 asap7sc7p5t 19170 56430 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_208_2 asap7sc7p5t 19170 56700 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_209_2 asap7sc7p5t 19170 56970 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_210_2 asap7sc7p5t 19170 57240 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_211_2 asap7sc7p5t 19170 57510 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_212_2 asap7sc7p5t 19170 57780 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_213_2 asap7sc7p5t 19170 58050 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_214_2 asap7sc7p5t 19170 58320 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_215_2 asap7sc7p5t 19170 58590 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_216_2 asap7sc7p5t 19170 58860 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_217_2 asap7sc7p5t 19170 59130 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_218_2 asap7sc7p5t 19170 59400 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_219_2 asap7sc7p5t 19170 59670 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_220_2 asap7sc7p5t 19170 59940 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_221_2 asap7sc7p5t 19170 60210 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_222_2 asap7sc7p5t 19170 60480 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_223_2 asap7sc7p5t 19170 60750 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_224_2 asap7sc7p5t 19170 61020 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_225_2 asap7sc7p5t 19170 61290 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_226_2 asap7sc7p5t 19170 61560 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_227_2 asap7sc7p5t 19170 61830 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_228_2 asap7sc7p5t 19170 62100 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_229_2 asap7sc7p5t 19170 62370 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_230_2 asap7sc7p5t 19170 62640 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_231_2 asap7sc7p5t 19170 62910 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_232_2 asap7sc7p5t 19170 63180 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_233_2 asap7sc7p5t 19170 63450 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_234_2 asap7sc7p5t 19170 63720 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_235_2 asap7sc7p5t 19170 63990 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_236_2 asap7sc7p5t 19170 64260 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_237_2 asap7sc7p5t 19170 64530 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_238_2 asap7sc7p5t 19170 64800 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_239_2 asap7sc7p5t 19170 65070 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_240_2 asap7sc7p5t 19170 65340 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_241_2 asap7sc7p5t 19170 65610 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_242_2 asap7sc7p5t 19170 65880 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_243_3 asap7sc7p5t 19170 66150 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_244_3 asap7sc7p5t 19170 66420 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_245_3 asap7sc7p5t 19170 66690 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_246_3 asap7sc7p5t 19170 66960 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_247_3 asap7sc7p5t 19170 67230 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_248_3 asap7sc7p5t 19170 67500 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_249_3 asap7sc7p5t 19170 67770 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_250_3 asap7sc7p5t 19170 68040 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_251_3 asap7sc7p5t 19170 68310 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_252_3 asap7sc7p5t 19170 68580 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_253_3 asap7sc7p5t 19170 68850 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_254_3 asap7sc7p5t 19170 69120 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_255_3 asap7sc7p5t 19170 69390 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_256_3 asap7sc7p5t 19170 69660 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_257_3 asap7sc7p5t 19170 69930 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_258_2 asap7sc7p5t 19170 70200 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_259_2 asap7sc7p5t 19170 70470 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_260_2 asap7sc7p5t 19170 70740 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_261_2 asap7sc7p5t 19170 71010 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_262_2 asap7sc7p5t 19170 71280 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_263_2 asap7sc7p5t 19170 71550 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_264_2 asap7sc7p5t 19170 71820 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_265_2 asap7sc7p5t 19170 72090 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_266_2 asap7sc7p5t 19170 72360 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_267_2 asap7sc7p5t 19170 72630 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_268_2 asap7sc7p5t 19170 72900 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_269_2 asap7sc7p5t 19170 73170 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_270_2 asap7sc7p5t 19170 73440 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_271_2 asap7sc7p5t 19170 73710 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_272_2 asap7sc7p5t 19170 73980 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_273_2 asap7sc7p5t 19170 74250 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_274_2 asap7sc7p5t 19170 74520 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_275_2 asap7sc7p5t 19170 74790 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_276_2 asap7sc7p5t 19170 75060 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_277_2 asap7sc7p5t 19170 75330 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_278_2 asap7sc7p5t 19170 75600 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_279_2 asap7sc7p5t 19170 75870 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_280_2 asap7sc7p5t 19170 76140 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_281_2 asap7sc7p5t 19170 76410 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_282_2 asap7sc7p5t 19170 76680 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_283_2 asap7sc7p5t 19170 76950 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_284_2 asap7sc7p5t 19170 77220 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_285_2 asap7sc7p5t 19170 77490 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_286_2 asap7sc7p5t 19170 77760 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_287_2 asap7sc7p5t 19170 78030 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_288_2 asap7sc7p5t 19170 78300 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_289_2 asap7sc7p5t 19170 78570 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_290_2 asap7sc7p5t 19170 78840 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_291_2 asap7sc7p5t 19170 79110 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_292_2 asap7sc7p5t 19170 79380 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_293_2 asap7sc7p5t 19170 79650 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_294_2 asap7sc7p5t 19170 79920 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_295_2 asap7sc7p5t 19170 80190 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_296_2 asap7sc7p5t 19170 80460 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_297_2 asap7sc7p5t 19170 80730 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_298_2 asap7sc7p5t 19170 81000 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_299_2 asap7sc7p5t 19170 81270 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_300_2 asap7sc7p5t 19170 81540 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_301_2 asap7sc7p5t 19170 81810 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_302_2 asap7sc7p5t 19170 82080 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_303_2 asap7sc7p5t 19170 82350 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_304_2 asap7sc7p5t 19170 82620 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_305_2 asap7sc7p5t 19170 82890 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_306_2 asap7sc7p5t 19170 83160 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_307_2 asap7sc7p5t 19170 83430 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_308_2 asap7sc7p5t 19170 83700 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_309_2 asap7sc7p5t 19170 83970 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_310_2 asap7sc7p5t 19170 84240 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_311_2 asap7sc7p5t 19170 84510 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_312_2 asap7sc7p5t 19170 84780 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_313_2 asap7sc7p5t 19170 85050 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_314_2 asap7sc7p5t 19170 85320 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_315_2 asap7sc7p5t 19170 85590 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_316_2 asap7sc7p5t 19170 85860 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_317_2 asap7sc7p5t 19170 86130 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_318_2 asap7sc7p5t 19170 86400 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_319_2 asap7sc7p5t 19170 86670 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_320_2 asap7sc7p5t 19170 86940 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_321_2 asap7sc7p5t 19170 87210 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_322_2 asap7sc7p5t 19170 87480 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_323_2 asap7sc7p5t 19170 87750 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_324_2 asap7sc7p5t 19170 88020 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_325_2 asap7sc7p5t 19170 88290 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_326_2 asap7sc7p5t 19170 88560 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_327_2 asap7sc7p5t 19170 88830 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_328_2 asap7sc7p5t 19170 89100 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_329_2 asap7sc7p5t 19170 89370 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_330_2 asap7sc7p5t 19170 89640 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_331_2 asap7sc7p5t 19170 89910 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_332_2 asap7sc7p5t 19170 90180 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_333_2 asap7sc7p5t 19170 90450 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_334_2 asap7sc7p5t 19170 90720 N DO 2094 BY 1 STEP 54 0 ;
ROW ROW_335_2 asap7sc7p5t 19170 90990 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_336_2 asap7sc7p5t 19170 91260 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_337_2 asap7sc7p5t 19170 91530 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_338_2 asap7sc7p5t 19170 91800 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_339_2 asap7sc7p5t 19170 92070 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_340_2 asap7sc7p5t 19170 92340 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_341_2 asap7sc7p5t 19170 92610 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_342_2 asap7sc7p5t 19170 92880 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_343_2 asap7sc7p5t 19170 93150 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_344_2 asap7sc7p5t 19170 93420 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_345_2 asap7sc7p5t 19170 93690 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_346_2 asap7sc7p5t 19170 93960 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_347_2 asap7sc7p5t 19170 94230 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_348_2 asap7sc7p5t 19170 94500 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_349_2 asap7sc7p5t 19170 94770 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_350_2 asap7sc7p5t 19170 95040 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_351_2 asap7sc7p5t 19170 95310 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_352_2 asap7sc7p5t 19170 95580 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_353_2 asap7sc7p5t 19170 95850 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_354_2 asap7sc7p5t 19170 96120 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_355_2 asap7sc7p5t 19170 96390 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_356_2 asap7sc7p5t 19170 96660 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_357_2 asap7sc7p5t 19170 96930 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_358_2 asap7sc7p5t 19170 97200 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_359_2 asap7sc7p5t 19170 97470 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_360_2 asap7sc7p5t 19170 97740 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_361_2 asap7sc7p5t 19170 98010 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_362_2 asap7sc7p5t 19170 98280 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_363_2 asap7sc7p5t 19170 98550 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_364_2 asap7sc7p5t 19170 98820 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_365_2 asap7sc7p5t 19170 99090 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_366_2 asap7sc7p5t 19170 99360 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_367_2 asap7sc7p5t 19170 99630 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_368_2 asap7sc7p5t 19170 99900 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_369_2 asap7sc7p5t 19170 100170 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_370_2 asap7sc7p5t 19170 100440 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_371_2 asap7sc7p5t 19170 100710 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_372_2 asap7sc7p5t 19170 100980 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_373_2 asap7sc7p5t 19170 101250 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_374_2 asap7sc7p5t 19170 101520 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_375_2 asap7sc7p5t 19170 101790 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_376_2 asap7sc7p5t 19170 102060 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_377_2 asap7sc7p5t 19170 102330 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_378_2 asap7sc7p5t 19170 102600 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_379_2 asap7sc7p5t 19170 102870 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_380_2 asap7sc7p5t 19170 103140 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_381_2 asap7sc7p5t 19170 103410 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_382_2 asap7sc7p5t 19170 103680 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_383_2 asap7sc7p5t 19170 103950 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_384_2 asap7sc7p5t 19170 104220 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_385_2 asap7sc7p5t 19170 104490 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_386_2 asap7sc7p5t 19170 104760 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_387_2 asap7sc7p5t 19170 105030 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_388_2 asap7sc7p5t 19170 105300 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_389_2 asap7sc7p5t 19170 105570 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_390_2 asap7sc7p5t 19170 105840 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_391_2 asap7sc7p5t 19170 106110 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_392_2 asap7sc7p5t 19170 106380 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_393_2 asap7sc7p5t 19170 106650 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_394_2 asap7sc7p5t 19170 106920 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_395_2 asap7sc7p5t 19170 107190 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_396_2 asap7sc7p5t 19170 107460 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_397_2 asap7sc7p5t 19170 107730 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_398_2 asap7sc7p5t 19170 108000 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_399_2 asap7sc7p5t 19170 108270 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_400_2 asap7sc7p5t 19170 108540 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_401_2 asap7sc7p5t 19170 108810 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_402_2 asap7sc7p5t 19170 109080 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_403_2 asap7sc7p5t 19170 109350 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_404_2 asap7sc7p5t 19170 109620 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_405_2 asap7sc7p5t 19170 109890 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_87_2 asap7sc7p5t 19170 24030 FS DO 2094 BY 1 STEP 54 0 ;
ROW ROW_336_3 asap7sc7p5t 80784 91260 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_337_3 asap7sc7p5t 80784 91530 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_338_3 asap7sc7p5t 80784 91800 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_339_3 asap7sc7p5t 80784 92070 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_340_3 asap7sc7p5t 80784 92340 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_341_3 asap7sc7p5t 80784 92610 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_342_3 asap7sc7p5t 80784 92880 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_343_3 asap7sc7p5t 80784 93150 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_344_3 asap7sc7p5t 80784 93420 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_345_3 asap7sc7p5t 80784 93690 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_346_3 asap7sc7p5t 80784 93960 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_347_3 asap7sc7p5t 80784 94230 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_348_3 asap7sc7p5t 80784 94500 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_349_3 asap7sc7p5t 80784 94770 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_350_3 asap7sc7p5t 80784 95040 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_351_3 asap7sc7p5t 80784 95310 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_352_3 asap7sc7p5t 80784 95580 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_353_3 asap7sc7p5t 80784 95850 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_354_3 asap7sc7p5t 80784 96120 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_355_3 asap7sc7p5t 80784 96390 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_356_3 asap7sc7p5t 80784 96660 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_357_3 asap7sc7p5t 80784 96930 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_358_3 asap7sc7p5t 80784 97200 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_359_3 asap7sc7p5t 80784 97470 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_360_3 asap7sc7p5t 80784 97740 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_361_3 asap7sc7p5t 80784 98010 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_362_3 asap7sc7p5t 80784 98280 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_363_3 asap7sc7p5t 80784 98550 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_364_3 asap7sc7p5t 80784 98820 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_365_3 asap7sc7p5t 80784 99090 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_366_3 asap7sc7p5t 80784 99360 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_367_3 asap7sc7p5t 80784 99630 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_368_3 asap7sc7p5t 80784 99900 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_369_3 asap7sc7p5t 80784 100170 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_370_3 asap7sc7p5t 80784 100440 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_371_3 asap7sc7p5t 80784 100710 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_372_3 asap7sc7p5t 80784 100980 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_373_3 asap7sc7p5t 80784 101250 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_374_3 asap7sc7p5t 80784 101520 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_375_3 asap7sc7p5t 80784 101790 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_376_3 asap7sc7p5t 80784 102060 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_377_3 asap7sc7p5t 80784 102330 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_378_3 asap7sc7p5t 80784 102600 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_379_3 asap7sc7p5t 80784 102870 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_380_3 asap7sc7p5t 80784 103140 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_381_3 asap7sc7p5t 80784 103410 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_382_3 asap7sc7p5t 80784 103680 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_383_3 asap7sc7p5t 80784 103950 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_384_3 asap7sc7p5t 80784 104220 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_385_3 asap7sc7p5t 80784 104490 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_386_3 asap7sc7p5t 80784 104760 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_387_3 asap7sc7p5t 80784 105030 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_388_3 asap7sc7p5t 80784 105300 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_389_3 asap7sc7p5t 80784 105570 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_390_3 asap7sc7p5t 80784 105840 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_391_3 asap7sc7p5t 80784 106110 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_392_3 asap7sc7p5t 80784 106380 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_393_3 asap7sc7p5t 80784 106650 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_394_3 asap7sc7p5t 80784 106920 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_395_3 asap7sc7p5t 80784 107190 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_396_3 asap7sc7p5t 80784 107460 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_397_3 asap7sc7p5t 80784 107730 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_398_3 asap7sc7p5t 80784 108000 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_399_3 asap7sc7p5t 80784 108270 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_400_3 asap7sc7p5t 80784 108540 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_401_3 asap7sc7p5t 80784 108810 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_402_3 asap7sc7p5t 80784 109080 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_403_3 asap7sc7p5t 80784 109350 FS DO 953 BY 1 STEP 54 0 ;
ROW ROW_404_3 asap7sc7p5t 80784 109620 N DO 953 BY 1 STEP 54 0 ;
ROW ROW_405_3 asap7sc7p5t 80784 109890 FS DO 953 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_banks.g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 432 26160 ) FN ;
    - u_banks.g_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 432 68160 ) FN ;
    - u_banks.g_bank\[2\].u_bank.u_macro fakeram_256x64 + FIXED ( 134264 26160 ) S ;
    - u_banks.g_bank\[3\].u_bank.u_macro fakeram_256x64 + FIXED ( 134264 68160 ) N ;
    - u_reconv_table.u_entries.u_macro fakeregfile_32x46 + FIXED ( 72684 93360 ) N ;
END COMPONENTS
END DESIGN
