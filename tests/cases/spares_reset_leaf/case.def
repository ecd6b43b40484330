# Spare check case for the reset leaf limit, written by make_case.py from release 1.3's routed
# build: group spare_g00 and the reset net reset_tree_net_0_78
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdi_corrector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3373440 843360 ) ;
ROW ROW_1_1 CoreSite 30240 34020 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_2_1 CoreSite 30240 37800 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_3_1 CoreSite 30240 41580 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_4_1 CoreSite 30240 45360 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_5_1 CoreSite 30240 49140 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_6_1 CoreSite 30240 52920 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_7_1 CoreSite 30240 56700 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_8_1 CoreSite 30240 60480 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_9_1 CoreSite 30240 64260 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_10_1 CoreSite 30240 68040 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_11_1 CoreSite 30240 71820 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_12_1 CoreSite 30240 75600 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_13_1 CoreSite 30240 79380 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_14_1 CoreSite 30240 83160 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_15_1 CoreSite 30240 86940 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_16_1 CoreSite 30240 90720 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_17_1 CoreSite 30240 94500 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_18_1 CoreSite 30240 98280 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_19_1 CoreSite 30240 102060 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_20_1 CoreSite 30240 105840 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_21_1 CoreSite 30240 109620 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_22_1 CoreSite 30240 113400 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_23_1 CoreSite 30240 117180 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_24_1 CoreSite 30240 120960 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_25_1 CoreSite 30240 124740 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_26_1 CoreSite 30240 128520 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_27_1 CoreSite 30240 132300 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_28_1 CoreSite 30240 136080 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_29_1 CoreSite 30240 139860 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_30_1 CoreSite 30240 143640 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_31_1 CoreSite 30240 147420 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_32_1 CoreSite 30240 151200 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_33_1 CoreSite 30240 154980 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_34_1 CoreSite 30240 158760 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_35_1 CoreSite 30240 162540 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_36_1 CoreSite 30240 166320 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_37_1 CoreSite 30240 170100 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_38_1 CoreSite 30240 173880 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_39_1 CoreSite 30240 177660 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_40_1 CoreSite 30240 181440 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_41_1 CoreSite 30240 185220 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_42_1 CoreSite 30240 189000 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_43_1 CoreSite 30240 192780 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_44_1 CoreSite 30240 196560 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_45_1 CoreSite 30240 200340 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_46_1 CoreSite 30240 204120 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_47_1 CoreSite 30240 207900 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_48_1 CoreSite 30240 211680 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_49_1 CoreSite 30240 215460 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_50_1 CoreSite 30240 219240 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_51_1 CoreSite 30240 223020 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_52_1 CoreSite 30240 226800 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_53_1 CoreSite 30240 230580 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_153_3 CoreSite 1629600 608580 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 30240 234360 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 30240 238140 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 30240 241920 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 30240 245700 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 30240 249480 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 30240 253260 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 30240 257040 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 30240 260820 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 30240 264600 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 30240 268380 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 30240 272160 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 30240 275940 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 30240 279720 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 30240 283500 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 30240 287280 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 30240 291060 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 30240 294840 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 30240 298620 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 30240 302400 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 30240 306180 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 30240 309960 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 30240 313740 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 30240 317520 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 30240 321300 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 30240 325080 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 30240 328860 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 30240 332640 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 30240 336420 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 30240 340200 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 30240 343980 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 30240 347760 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 30240 351540 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 30240 355320 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 30240 359100 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 30240 362880 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 30240 366660 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 30240 370440 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 30240 374220 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 30240 378000 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 30240 381780 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 30240 385560 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 30240 389340 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 30240 393120 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 30240 396900 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 30240 400680 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 30240 404460 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 30240 408240 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 30240 412020 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 30240 415800 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 30240 419580 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 30240 423360 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 30240 427140 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 30240 430920 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 30240 434700 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 30240 438480 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 30240 442260 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 30240 446040 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 30240 449820 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 30240 453600 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 30240 457380 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 30240 461160 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 30240 464940 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 30240 468720 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 30240 472500 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 30240 476280 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 30240 480060 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 30240 483840 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 30240 487620 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 30240 491400 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 30240 495180 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 30240 498960 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 30240 502740 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 30240 506520 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 30240 510300 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 30240 514080 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 30240 517860 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 30240 521640 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 30240 525420 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 30240 529200 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 30240 532980 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 30240 536760 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 30240 540540 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 30240 544320 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 30240 548100 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 30240 551880 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 30240 555660 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 30240 559440 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 30240 563220 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 30240 567000 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 30240 570780 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 30240 574560 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 30240 578340 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 30240 582120 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 30240 585900 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 30240 589680 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 30240 593460 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 30240 597240 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 30240 601020 FS DO 6902 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 30240 604800 N DO 6902 BY 1 STEP 480 0 ;
ROW ROW_154_3 CoreSite 1629600 612360 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_155_3 CoreSite 1629600 616140 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_156_3 CoreSite 1629600 619920 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_157_3 CoreSite 1629600 623700 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_158_3 CoreSite 1629600 627480 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_159_3 CoreSite 1629600 631260 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_160_3 CoreSite 1629600 635040 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_161_3 CoreSite 1629600 638820 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_162_3 CoreSite 1629600 642600 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_163_3 CoreSite 1629600 646380 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_164_3 CoreSite 1629600 650160 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_165_3 CoreSite 1629600 653940 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_166_3 CoreSite 1629600 657720 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_167_3 CoreSite 1629600 661500 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_168_3 CoreSite 1629600 665280 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_169_3 CoreSite 1629600 669060 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_170_3 CoreSite 1629600 672840 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_171_3 CoreSite 1629600 676620 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_172_3 CoreSite 1629600 680400 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_173_3 CoreSite 1629600 684180 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_174_3 CoreSite 1629600 687960 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_175_3 CoreSite 1629600 691740 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_176_3 CoreSite 1629600 695520 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_177_3 CoreSite 1629600 699300 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_178_3 CoreSite 1629600 703080 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_179_3 CoreSite 1629600 706860 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_180_3 CoreSite 1629600 710640 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_181_3 CoreSite 1629600 714420 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_182_3 CoreSite 1629600 718200 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_183_3 CoreSite 1629600 721980 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_184_3 CoreSite 1629600 725760 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_185_3 CoreSite 1629600 729540 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_186_3 CoreSite 1629600 733320 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_187_3 CoreSite 1629600 737100 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_188_3 CoreSite 1629600 740880 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_189_3 CoreSite 1629600 744660 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_190_3 CoreSite 1629600 748440 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_191_3 CoreSite 1629600 752220 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_192_3 CoreSite 1629600 756000 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_193_3 CoreSite 1629600 759780 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_194_3 CoreSite 1629600 763560 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_195_3 CoreSite 1629600 767340 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_196_3 CoreSite 1629600 771120 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_197_3 CoreSite 1629600 774900 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_198_3 CoreSite 1629600 778680 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_199_3 CoreSite 1629600 782460 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_200_3 CoreSite 1629600 786240 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_201_3 CoreSite 1629600 790020 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_202_3 CoreSite 1629600 793800 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_203_3 CoreSite 1629600 797580 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_204_3 CoreSite 1629600 801360 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_205_3 CoreSite 1629600 805140 FS DO 238 BY 1 STEP 480 0 ;
ROW ROW_206_3 CoreSite 1629600 808920 N DO 238 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 30240 30240 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_0_4 CoreSite 3296160 30240 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_1_4 CoreSite 3296160 34020 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_2_4 CoreSite 3296160 37800 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_3_4 CoreSite 3296160 41580 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_4_4 CoreSite 3296160 45360 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_5_4 CoreSite 3296160 49140 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_6_4 CoreSite 3296160 52920 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_7_4 CoreSite 3296160 56700 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_8_4 CoreSite 3296160 60480 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_9_4 CoreSite 3296160 64260 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_10_4 CoreSite 3296160 68040 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_11_4 CoreSite 3296160 71820 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_12_4 CoreSite 3296160 75600 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_13_4 CoreSite 3296160 79380 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_14_4 CoreSite 3296160 83160 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_15_4 CoreSite 3296160 86940 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_16_4 CoreSite 3296160 90720 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_17_4 CoreSite 3296160 94500 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_18_4 CoreSite 3296160 98280 N DO 98 BY 1 STEP 480 0 ;
ROW ROW_19_4 CoreSite 3296160 102060 FS DO 98 BY 1 STEP 480 0 ;
ROW ROW_20_3 CoreSite 2491680 105840 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_21_3 CoreSite 2491680 109620 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_22_3 CoreSite 2491680 113400 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_23_3 CoreSite 2491680 117180 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_24_3 CoreSite 2491680 120960 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_25_3 CoreSite 2491680 124740 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_26_3 CoreSite 2491680 128520 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_27_3 CoreSite 2491680 132300 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_28_3 CoreSite 2491680 136080 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_29_3 CoreSite 2491680 139860 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_30_3 CoreSite 2491680 143640 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_31_3 CoreSite 2491680 147420 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_32_3 CoreSite 2491680 151200 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_33_3 CoreSite 2491680 154980 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_34_3 CoreSite 2491680 158760 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_35_3 CoreSite 2491680 162540 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_36_3 CoreSite 2491680 166320 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_37_3 CoreSite 2491680 170100 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_38_3 CoreSite 2491680 173880 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_39_3 CoreSite 2491680 177660 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_40_3 CoreSite 2491680 181440 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_41_3 CoreSite 2491680 185220 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_42_3 CoreSite 2491680 189000 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_43_3 CoreSite 2491680 192780 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_44_3 CoreSite 2491680 196560 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_45_3 CoreSite 2491680 200340 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_46_3 CoreSite 2491680 204120 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_47_3 CoreSite 2491680 207900 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_48_3 CoreSite 2491680 211680 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_49_3 CoreSite 2491680 215460 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_50_3 CoreSite 2491680 219240 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_51_3 CoreSite 2491680 223020 FS DO 1774 BY 1 STEP 480 0 ;
ROW ROW_52_3 CoreSite 2491680 226800 N DO 1774 BY 1 STEP 480 0 ;
ROW ROW_53_3 CoreSite 2491680 230580 FS DO 1774 BY 1 STEP 480 0 ;
COMPONENTS 65 ;
    - spare_g00_a21oi_0 sg13g2_a21oi_1 + FIXED ( 2102400 306180 ) FS ;
    - spare_g00_buf_0 sg13g2_buf_2 + FIXED ( 2095200 298620 ) FS ;
    - spare_g00_dlygate4sd3_0 sg13g2_dlygate4sd3_1 + FIXED ( 2104800 302400 ) N ;
    - spare_g00_inv_0 sg13g2_inv_1 + FIXED ( 2107680 283500 ) FS ;
    - spare_g00_inv_1 sg13g2_inv_1 + FIXED ( 2111040 313740 ) FS ;
    - spare_g00_mux2_0 sg13g2_mux2_1 + FIXED ( 2111520 306180 ) FS ;
    - spare_g00_nand2_0 sg13g2_nand2_1 + FIXED ( 2100480 306180 ) FS ;
    - spare_g00_nand2_1 sg13g2_nand2_1 + FIXED ( 2114880 287280 ) N ;
    - spare_g00_nor2_0 sg13g2_nor2_1 + FIXED ( 2096640 302400 ) N ;
    - spare_g00_nor2_1 sg13g2_nor2_1 + FIXED ( 2122560 294840 ) N ;
    - spare_g00_o21ai_0 sg13g2_o21ai_1 + FIXED ( 2120160 294840 ) N ;
    - spare_g00_sdfrbpq_0 sg13g2_sdfrbpq_1 + FIXED ( 2101440 298620 ) FS ;
    - spare_g00_sdfrbpq_1 sg13g2_sdfrbpq_1 + FIXED ( 2103360 294840 ) N ;
    - spare_g00_slgcp_0 sg13g2_slgcp_1 + FIXED ( 2118240 298620 ) FS ;
    - spare_g00_tiehi_0 sg13g2_tiehi + FIXED ( 2118240 306180 ) FS ;
    - spare_g00_tielo_0 sg13g2_tielo + FIXED ( 2098560 302400 ) N ;
    - spare_g00_tielo_1 sg13g2_tielo + FIXED ( 2116320 306180 ) FS ;
    - spare_g00_tielo_2 sg13g2_tielo + FIXED ( 2109120 283500 ) FS ;
    - spare_g00_tielo_3 sg13g2_tielo + FIXED ( 2109120 313740 ) FS ;
    - spare_g00_tielo_4 sg13g2_tielo + FIXED ( 2093280 298620 ) FS ;
    - spare_g00_xor2_0 sg13g2_xor2_1 + FIXED ( 2111040 287280 ) N ;
    - _24543_ sg13g2_mux2_1 + PLACED ( 1884480 302400 ) N ;
    - clkbuf_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1727520 657720 ) N ;
    - clkbuf_10_4_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2268000 400680 ) N ;
    - clkbuf_11_4_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2191200 408240 ) N ;
    - clkbuf_12_6_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2036160 430920 ) N ;
    - clkbuf_13_8_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2035200 438480 ) N ;
    - clkbuf_13_9__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2027520 430920 ) N ;
    - clkbuf_14_10_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2029920 434700 ) FS ;
    - clkbuf_15_13__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2032320 268380 ) FS ;
    - clkbuf_15_15_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2088960 415800 ) N ;
    - clkbuf_16_5_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2160000 272160 ) N ;
    - clkbuf_16_7__f_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 2172960 412020 ) FS ;
    - clkbuf_17_5__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2155680 268380 ) FS ;
    - clkbuf_17_9__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2125440 362880 ) N ;
    - clkbuf_1_0_0_clk sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1763040 559440 ) N ;
    - clkbuf_2_0_0_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1793280 400680 ) N ;
    - clkbuf_3_0_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1962240 415800 ) N ;
    - clkbuf_4_0_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2105280 408240 ) N ;
    - clkbuf_5_0_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2293920 400680 ) N ;
    - clkbuf_6_1_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 2283360 396900 ) FS ;
    - clkbuf_7_1_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2274240 400680 ) N ;
    - clkbuf_8_2_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2275200 396900 ) FS ;
    - clkbuf_9_2_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2267040 404460 ) FS ;
    - clkbuf_leaf_0__00568_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 2138400 298620 ) FS ;
    - clkbuf_leaf_0__00578_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 2117280 313740 ) FS ;
    - clkbuf_leaf_10_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 2022720 427140 ) FS ;
    - clkbuf_leaf_1__00569_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 2140320 309960 ) N ;
    - clkbuf_leaf_1__00578_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 2122560 306180 ) FS ;
    - clkbuf_leaf_67_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 2148960 275940 ) FS ;
    - clkbuf_leaf_71_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2119680 347760 ) N ;
    - reset_tree_0_78 sg13g2_buf_4 + PLACED ( 2122080 313740 ) FS ;
    - reset_tree_1_9 sg13g2_buf_8 + PLACED ( 2087040 291060 ) FS ;
    - reset_tree_2_1 sg13g2_buf_16 + PLACED ( 2425920 313740 ) FS ;
    - reset_tree_3_0 sg13g2_buf_16 + PLACED ( 1870080 302400 ) N ;
    - u_sequencer.g_queue_entry\[2\].u_entry_gate.u_cell sg13g2_slgcp_1 + PLACED ( 2132160 309960 ) N ;
    - u_sequencer.g_queue_entry\[3\].u_entry_gate.u_cell sg13g2_slgcp_1 + PLACED ( 2132640 325080 ) N ;
    - u_sequencer.g_slot\[3\].u_slot_gate.u_cell sg13g2_slgcp_1 + PLACED ( 2122560 317520 ) N ;
    - u_sequencer.queue_frame_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2126880 313740 ) FS ;
    - u_sequencer.queue_frame_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2129280 302400 ) N ;
    - u_sequencer.queue_frame_q\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2127840 306180 ) FS ;
    - u_sequencer.queue_frame_q\[8\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2128800 294840 ) N ;
    - u_sequencer.slot_count_q\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2112000 309960 ) N ;
    - u_sequencer.slot_count_q\[11\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2104320 321300 ) FS ;
    - u_sequencer.slot_count_q\[9\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2112480 302400 ) N ;
END COMPONENTS
NETS 43 ;
    - _00568_ ( u_sequencer.g_queue_entry\[2\].u_entry_gate.u_cell GCLK ) ( clkbuf_leaf_0__00568_ A ) + USE SIGNAL ;
    - _00569_ ( u_sequencer.g_queue_entry\[3\].u_entry_gate.u_cell GCLK ) ( clkbuf_leaf_1__00569_ A ) + USE SIGNAL ;
    - _00578_ ( u_sequencer.g_slot\[3\].u_slot_gate.u_cell GCLK ) ( clkbuf_leaf_0__00578_ A ) ( clkbuf_leaf_1__00578_ A ) + USE SIGNAL ;
    - _01690_ ( _24543_ X ) ( reset_tree_3_0 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0_0_clk A ) + USE SIGNAL ;
    - clknet_10_4_0_clk ( clkbuf_10_4_0_clk X ) ( clkbuf_11_4_0_clk A ) + USE SIGNAL ;
    - clknet_11_4_0_clk ( clkbuf_11_4_0_clk X ) ( clkbuf_12_6_0_clk A ) + USE SIGNAL ;
    - clknet_12_6_0_clk ( clkbuf_12_6_0_clk X ) ( clkbuf_13_8_0_clk A ) ( clkbuf_13_9__f_clk A ) + USE SIGNAL ;
    - clknet_13_8_0_clk ( clkbuf_13_8_0_clk X ) ( clkbuf_14_10_0_clk A ) + USE SIGNAL ;
    - clknet_13_9__f_clk ( clkbuf_13_9__f_clk X ) ( clkbuf_leaf_10_clk A ) + USE SIGNAL ;
    - clknet_14_10_0_clk ( clkbuf_14_10_0_clk X ) ( clkbuf_15_13__f_clk A ) + USE SIGNAL ;
    - clknet_15_13__f_clk ( clkbuf_15_13__f_clk X ) ( clkbuf_16_5_0_clk A ) + USE SIGNAL ;
    - clknet_15_15_0_clk ( clkbuf_15_15_0_clk X ) ( clkbuf_16_7__f_clk A ) + USE SIGNAL ;
    - clknet_16_5_0_clk ( clkbuf_16_5_0_clk X ) ( clkbuf_17_5__f_clk A ) + USE SIGNAL ;
    - clknet_16_7__f_clk ( clkbuf_16_7__f_clk X ) ( clkbuf_17_9__f_clk A ) + USE SIGNAL ;
    - clknet_17_5__f_clk ( clkbuf_17_5__f_clk X ) ( clkbuf_leaf_67_clk A ) + USE SIGNAL ;
    - clknet_17_9__f_clk ( clkbuf_17_9__f_clk X ) ( clkbuf_leaf_71_clk A ) + USE SIGNAL ;
    - clknet_1_0_0_clk ( clkbuf_1_0_0_clk X ) ( clkbuf_2_0_0_clk A ) + USE SIGNAL ;
    - clknet_2_0_0_clk ( clkbuf_2_0_0_clk X ) ( clkbuf_3_0_0_clk A ) + USE SIGNAL ;
    - clknet_3_0_0_clk ( clkbuf_3_0_0_clk X ) ( clkbuf_4_0_0_clk A ) + USE SIGNAL ;
    - clknet_4_0_0_clk ( clkbuf_4_0_0_clk X ) ( clkbuf_5_0_0_clk A ) + USE SIGNAL ;
    - clknet_5_0_0_clk ( clkbuf_5_0_0_clk X ) ( clkbuf_6_1_0_clk A ) + USE SIGNAL ;
    - clknet_6_1_0_clk ( clkbuf_6_1_0_clk X ) ( clkbuf_7_1_0_clk A ) + USE SIGNAL ;
    - clknet_7_1_0_clk ( clkbuf_7_1_0_clk X ) ( clkbuf_8_2_0_clk A ) + USE SIGNAL ;
    - clknet_8_2_0_clk ( clkbuf_8_2_0_clk X ) ( clkbuf_9_2_0_clk A ) + USE SIGNAL ;
    - clknet_9_2_0_clk ( clkbuf_9_2_0_clk X ) ( clkbuf_10_4_0_clk A ) + USE SIGNAL ;
    - clknet_leaf_0__00568_ ( clkbuf_leaf_0__00568_ X ) ( u_sequencer.queue_frame_q\[8\]$_DFF_PP0_ CLK ) ( u_sequencer.queue_frame_q\[7\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - clknet_leaf_0__00578_ ( clkbuf_leaf_0__00578_ X ) ( u_sequencer.slot_count_q\[11\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - clknet_leaf_10_clk ( clkbuf_leaf_10_clk X ) ( clkbuf_15_15_0_clk A ) + USE SIGNAL ;
    - clknet_leaf_1__00569_ ( clkbuf_leaf_1__00569_ X ) ( u_sequencer.queue_frame_q\[11\]$_DFF_PP0_ CLK ) ( u_sequencer.queue_frame_q\[10\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - clknet_leaf_1__00578_ ( clkbuf_leaf_1__00578_ X ) ( u_sequencer.slot_count_q\[9\]$_DFF_PP0_ CLK ) ( u_sequencer.slot_count_q\[10\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - clknet_leaf_67_clk ( clkbuf_leaf_67_clk X ) ( u_sequencer.g_slot\[3\].u_slot_gate.u_cell CLK ) ( u_sequencer.g_queue_entry\[2\].u_entry_gate.u_cell CLK ) + USE SIGNAL ;
    - clknet_leaf_71_clk ( clkbuf_leaf_71_clk X ) ( u_sequencer.g_queue_entry\[3\].u_entry_gate.u_cell CLK ) + USE SIGNAL ;
    - reset_tree_net_0_78 ( reset_tree_0_78 X ) ( u_sequencer.slot_count_q\[9\]$_DFF_PP0_ RESET_B ) ( u_sequencer.queue_frame_q\[11\]$_DFF_PP0_ RESET_B ) ( u_sequencer.queue_frame_q\[7\]$_DFF_PP0_ RESET_B ) ( u_sequencer.slot_count_q\[10\]$_DFF_PP0_ RESET_B ) ( u_sequencer.queue_frame_q\[10\]$_DFF_PP0_ RESET_B ) ( u_sequencer.slot_count_q\[11\]$_DFF_PP0_ RESET_B ) + USE SIGNAL ;
    - reset_tree_net_1_9 ( reset_tree_1_9 X ) ( reset_tree_0_78 A ) + USE SIGNAL ;
    - reset_tree_net_2_1 ( reset_tree_2_1 X ) ( reset_tree_1_9 A ) + USE SIGNAL ;
    - reset_tree_net_3_0 ( reset_tree_3_0 X ) ( reset_tree_2_1 A ) + USE SIGNAL ;
    - spare_g00_lo0 ( spare_g00_tielo_0 L_LO ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_buf_0 A ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) + USE SIGNAL ;
    - spare_g00_lo1 ( spare_g00_tielo_1 L_LO ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B ) ( spare_g00_a21oi_0 A1 ) ( spare_g00_a21oi_0 A2 ) ( spare_g00_a21oi_0 B1 ) ( spare_g00_o21ai_0 A1 ) ( spare_g00_o21ai_0 A2 ) + USE SIGNAL ;
    - spare_g00_lo2 ( spare_g00_tielo_2 L_LO ) ( spare_g00_o21ai_0 B1 ) ( spare_g00_mux2_0 A0 ) ( spare_g00_mux2_0 A1 ) ( spare_g00_mux2_0 S ) ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B ) ( spare_g00_sdfrbpq_0 D ) ( spare_g00_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - spare_g00_lo3 ( spare_g00_tielo_3 L_LO ) ( spare_g00_sdfrbpq_0 SCE ) ( spare_g00_sdfrbpq_0 CLK ) ( spare_g00_sdfrbpq_0 RESET_B ) ( spare_g00_sdfrbpq_1 D ) ( spare_g00_sdfrbpq_1 SCD ) ( spare_g00_sdfrbpq_1 SCE ) ( spare_g00_sdfrbpq_1 CLK ) ( spare_g00_sdfrbpq_1 RESET_B ) + USE SIGNAL ;
    - spare_g00_lo4 ( spare_g00_tielo_4 L_LO ) ( spare_g00_slgcp_0 GATE ) ( spare_g00_slgcp_0 SCE ) ( spare_g00_slgcp_0 CLK ) ( spare_g00_dlygate4sd3_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
