VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 255 ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 20000 20000 ) N ;
    - logic_1 sg13g2_nand2_1 + PLACED ( 80000 20000 ) N ;
    - logic_2 sg13g2_nand2_1 + PLACED ( 140000 20000 ) N ;
    - logic_3 sg13g2_nand2_1 + PLACED ( 200000 20000 ) N ;
    - logic_4 sg13g2_nand2_1 + PLACED ( 260000 20000 ) N ;
    - logic_5 sg13g2_nand2_1 + PLACED ( 320000 20000 ) N ;
    - logic_6 sg13g2_nand2_1 + PLACED ( 380000 20000 ) N ;
    - logic_7 sg13g2_nand2_1 + PLACED ( 440000 20000 ) N ;
    - logic_8 sg13g2_nand2_1 + PLACED ( 500000 20000 ) N ;
    - logic_9 sg13g2_nand2_1 + PLACED ( 560000 20000 ) N ;
    - logic_10 sg13g2_nand2_1 + PLACED ( 620000 20000 ) N ;
    - logic_11 sg13g2_nand2_1 + PLACED ( 680000 20000 ) N ;
    - logic_12 sg13g2_nand2_1 + PLACED ( 740000 20000 ) N ;
    - logic_13 sg13g2_nand2_1 + PLACED ( 800000 20000 ) N ;
    - logic_14 sg13g2_nand2_1 + PLACED ( 860000 20000 ) N ;
    - logic_15 sg13g2_nand2_1 + PLACED ( 920000 20000 ) N ;
    - logic_16 sg13g2_nand2_1 + PLACED ( 20000 80000 ) N ;
    - logic_17 sg13g2_nand2_1 + PLACED ( 80000 80000 ) N ;
    - logic_18 sg13g2_nand2_1 + PLACED ( 140000 80000 ) N ;
    - logic_19 sg13g2_nand2_1 + PLACED ( 200000 80000 ) N ;
    - logic_20 sg13g2_nand2_1 + PLACED ( 260000 80000 ) N ;
    - logic_21 sg13g2_nand2_1 + PLACED ( 320000 80000 ) N ;
    - logic_22 sg13g2_nand2_1 + PLACED ( 380000 80000 ) N ;
    - logic_23 sg13g2_nand2_1 + PLACED ( 440000 80000 ) N ;
    - logic_24 sg13g2_nand2_1 + PLACED ( 500000 80000 ) N ;
    - logic_25 sg13g2_nand2_1 + PLACED ( 560000 80000 ) N ;
    - logic_26 sg13g2_nand2_1 + PLACED ( 620000 80000 ) N ;
    - logic_27 sg13g2_nand2_1 + PLACED ( 680000 80000 ) N ;
    - logic_28 sg13g2_nand2_1 + PLACED ( 740000 80000 ) N ;
    - logic_29 sg13g2_nand2_1 + PLACED ( 800000 80000 ) N ;
    - logic_30 sg13g2_nand2_1 + PLACED ( 860000 80000 ) N ;
    - logic_31 sg13g2_nand2_1 + PLACED ( 920000 80000 ) N ;
    - logic_32 sg13g2_nand2_1 + PLACED ( 20000 140000 ) N ;
    - logic_33 sg13g2_nand2_1 + PLACED ( 80000 140000 ) N ;
    - logic_34 sg13g2_nand2_1 + PLACED ( 140000 140000 ) N ;
    - logic_35 sg13g2_nand2_1 + PLACED ( 200000 140000 ) N ;
    - logic_36 sg13g2_nand2_1 + PLACED ( 260000 140000 ) N ;
    - logic_37 sg13g2_nand2_1 + PLACED ( 320000 140000 ) N ;
    - logic_38 sg13g2_nand2_1 + PLACED ( 380000 140000 ) N ;
    - logic_39 sg13g2_nand2_1 + PLACED ( 440000 140000 ) N ;
    - logic_40 sg13g2_nand2_1 + PLACED ( 500000 140000 ) N ;
    - logic_41 sg13g2_nand2_1 + PLACED ( 560000 140000 ) N ;
    - logic_42 sg13g2_nand2_1 + PLACED ( 620000 140000 ) N ;
    - logic_43 sg13g2_nand2_1 + PLACED ( 680000 140000 ) N ;
    - logic_44 sg13g2_nand2_1 + PLACED ( 740000 140000 ) N ;
    - logic_45 sg13g2_nand2_1 + PLACED ( 800000 140000 ) N ;
    - logic_46 sg13g2_nand2_1 + PLACED ( 860000 140000 ) N ;
    - logic_47 sg13g2_nand2_1 + PLACED ( 920000 140000 ) N ;
    - logic_48 sg13g2_nand2_1 + PLACED ( 20000 200000 ) N ;
    - logic_49 sg13g2_nand2_1 + PLACED ( 80000 200000 ) N ;
    - logic_50 sg13g2_nand2_1 + PLACED ( 140000 200000 ) N ;
    - logic_51 sg13g2_nand2_1 + PLACED ( 200000 200000 ) N ;
    - logic_52 sg13g2_nand2_1 + PLACED ( 260000 200000 ) N ;
    - logic_53 sg13g2_nand2_1 + PLACED ( 320000 200000 ) N ;
    - logic_54 sg13g2_nand2_1 + PLACED ( 380000 200000 ) N ;
    - logic_55 sg13g2_nand2_1 + PLACED ( 440000 200000 ) N ;
    - logic_56 sg13g2_nand2_1 + PLACED ( 500000 200000 ) N ;
    - logic_57 sg13g2_nand2_1 + PLACED ( 560000 200000 ) N ;
    - logic_58 sg13g2_nand2_1 + PLACED ( 620000 200000 ) N ;
    - logic_59 sg13g2_nand2_1 + PLACED ( 680000 200000 ) N ;
    - logic_60 sg13g2_nand2_1 + PLACED ( 740000 200000 ) N ;
    - logic_61 sg13g2_nand2_1 + PLACED ( 800000 200000 ) N ;
    - logic_62 sg13g2_nand2_1 + PLACED ( 860000 200000 ) N ;
    - logic_63 sg13g2_nand2_1 + PLACED ( 920000 200000 ) N ;
    - logic_64 sg13g2_nand2_1 + PLACED ( 20000 260000 ) N ;
    - logic_65 sg13g2_nand2_1 + PLACED ( 80000 260000 ) N ;
    - logic_66 sg13g2_nand2_1 + PLACED ( 140000 260000 ) N ;
    - logic_67 sg13g2_nand2_1 + PLACED ( 200000 260000 ) N ;
    - logic_68 sg13g2_nand2_1 + PLACED ( 260000 260000 ) N ;
    - logic_69 sg13g2_nand2_1 + PLACED ( 320000 260000 ) N ;
    - logic_70 sg13g2_nand2_1 + PLACED ( 380000 260000 ) N ;
    - logic_71 sg13g2_nand2_1 + PLACED ( 440000 260000 ) N ;
    - logic_72 sg13g2_nand2_1 + PLACED ( 500000 260000 ) N ;
    - logic_73 sg13g2_nand2_1 + PLACED ( 560000 260000 ) N ;
    - logic_74 sg13g2_nand2_1 + PLACED ( 620000 260000 ) N ;
    - logic_75 sg13g2_nand2_1 + PLACED ( 680000 260000 ) N ;
    - logic_76 sg13g2_nand2_1 + PLACED ( 740000 260000 ) N ;
    - logic_77 sg13g2_nand2_1 + PLACED ( 800000 260000 ) N ;
    - logic_78 sg13g2_nand2_1 + PLACED ( 860000 260000 ) N ;
    - logic_79 sg13g2_nand2_1 + PLACED ( 920000 260000 ) N ;
    - logic_80 sg13g2_nand2_1 + PLACED ( 20000 320000 ) N ;
    - logic_81 sg13g2_nand2_1 + PLACED ( 80000 320000 ) N ;
    - logic_82 sg13g2_nand2_1 + PLACED ( 140000 320000 ) N ;
    - logic_83 sg13g2_nand2_1 + PLACED ( 200000 320000 ) N ;
    - logic_84 sg13g2_nand2_1 + PLACED ( 260000 320000 ) N ;
    - logic_85 sg13g2_nand2_1 + PLACED ( 320000 320000 ) N ;
    - logic_86 sg13g2_nand2_1 + PLACED ( 380000 320000 ) N ;
    - logic_87 sg13g2_nand2_1 + PLACED ( 440000 320000 ) N ;
    - logic_88 sg13g2_nand2_1 + PLACED ( 500000 320000 ) N ;
    - logic_89 sg13g2_nand2_1 + PLACED ( 560000 320000 ) N ;
    - logic_90 sg13g2_nand2_1 + PLACED ( 620000 320000 ) N ;
    - logic_91 sg13g2_nand2_1 + PLACED ( 680000 320000 ) N ;
    - logic_92 sg13g2_nand2_1 + PLACED ( 740000 320000 ) N ;
    - logic_93 sg13g2_nand2_1 + PLACED ( 800000 320000 ) N ;
    - logic_94 sg13g2_nand2_1 + PLACED ( 860000 320000 ) N ;
    - logic_95 sg13g2_nand2_1 + PLACED ( 920000 320000 ) N ;
    - logic_96 sg13g2_nand2_1 + PLACED ( 20000 380000 ) N ;
    - logic_97 sg13g2_nand2_1 + PLACED ( 80000 380000 ) N ;
    - logic_98 sg13g2_nand2_1 + PLACED ( 140000 380000 ) N ;
    - logic_99 sg13g2_nand2_1 + PLACED ( 200000 380000 ) N ;
    - logic_100 sg13g2_nand2_1 + PLACED ( 260000 380000 ) N ;
    - logic_101 sg13g2_nand2_1 + PLACED ( 320000 380000 ) N ;
    - logic_102 sg13g2_nand2_1 + PLACED ( 380000 380000 ) N ;
    - logic_103 sg13g2_nand2_1 + PLACED ( 440000 380000 ) N ;
    - logic_104 sg13g2_nand2_1 + PLACED ( 500000 380000 ) N ;
    - logic_105 sg13g2_nand2_1 + PLACED ( 560000 380000 ) N ;
    - logic_106 sg13g2_nand2_1 + PLACED ( 620000 380000 ) N ;
    - logic_107 sg13g2_nand2_1 + PLACED ( 680000 380000 ) N ;
    - logic_108 sg13g2_nand2_1 + PLACED ( 740000 380000 ) N ;
    - logic_109 sg13g2_nand2_1 + PLACED ( 800000 380000 ) N ;
    - logic_110 sg13g2_nand2_1 + PLACED ( 860000 380000 ) N ;
    - logic_111 sg13g2_nand2_1 + PLACED ( 920000 380000 ) N ;
    - logic_112 sg13g2_nand2_1 + PLACED ( 20000 440000 ) N ;
    - logic_113 sg13g2_nand2_1 + PLACED ( 80000 440000 ) N ;
    - logic_114 sg13g2_nand2_1 + PLACED ( 140000 440000 ) N ;
    - logic_115 sg13g2_nand2_1 + PLACED ( 200000 440000 ) N ;
    - logic_116 sg13g2_nand2_1 + PLACED ( 260000 440000 ) N ;
    - logic_117 sg13g2_nand2_1 + PLACED ( 320000 440000 ) N ;
    - logic_118 sg13g2_nand2_1 + PLACED ( 380000 440000 ) N ;
    - logic_119 sg13g2_nand2_1 + PLACED ( 440000 440000 ) N ;
    - logic_120 sg13g2_nand2_1 + PLACED ( 500000 440000 ) N ;
    - logic_121 sg13g2_nand2_1 + PLACED ( 560000 440000 ) N ;
    - logic_122 sg13g2_nand2_1 + PLACED ( 620000 440000 ) N ;
    - logic_123 sg13g2_nand2_1 + PLACED ( 680000 440000 ) N ;
    - logic_124 sg13g2_nand2_1 + PLACED ( 740000 440000 ) N ;
    - logic_125 sg13g2_nand2_1 + PLACED ( 800000 440000 ) N ;
    - logic_126 sg13g2_nand2_1 + PLACED ( 860000 440000 ) N ;
    - logic_127 sg13g2_nand2_1 + PLACED ( 920000 440000 ) N ;
    - logic_128 sg13g2_nand2_1 + PLACED ( 20000 500000 ) N ;
    - logic_129 sg13g2_nand2_1 + PLACED ( 80000 500000 ) N ;
    - logic_130 sg13g2_nand2_1 + PLACED ( 140000 500000 ) N ;
    - logic_131 sg13g2_nand2_1 + PLACED ( 200000 500000 ) N ;
    - logic_132 sg13g2_nand2_1 + PLACED ( 260000 500000 ) N ;
    - logic_133 sg13g2_nand2_1 + PLACED ( 320000 500000 ) N ;
    - logic_134 sg13g2_nand2_1 + PLACED ( 380000 500000 ) N ;
    - logic_135 sg13g2_nand2_1 + PLACED ( 440000 500000 ) N ;
    - logic_136 sg13g2_nand2_1 + PLACED ( 500000 500000 ) N ;
    - logic_137 sg13g2_nand2_1 + PLACED ( 560000 500000 ) N ;
    - logic_138 sg13g2_nand2_1 + PLACED ( 620000 500000 ) N ;
    - logic_139 sg13g2_nand2_1 + PLACED ( 680000 500000 ) N ;
    - logic_140 sg13g2_nand2_1 + PLACED ( 740000 500000 ) N ;
    - logic_141 sg13g2_nand2_1 + PLACED ( 800000 500000 ) N ;
    - logic_142 sg13g2_nand2_1 + PLACED ( 860000 500000 ) N ;
    - logic_143 sg13g2_nand2_1 + PLACED ( 920000 500000 ) N ;
    - logic_144 sg13g2_nand2_1 + PLACED ( 20000 560000 ) N ;
    - logic_145 sg13g2_nand2_1 + PLACED ( 80000 560000 ) N ;
    - logic_146 sg13g2_nand2_1 + PLACED ( 140000 560000 ) N ;
    - logic_147 sg13g2_nand2_1 + PLACED ( 200000 560000 ) N ;
    - logic_148 sg13g2_nand2_1 + PLACED ( 260000 560000 ) N ;
    - logic_149 sg13g2_nand2_1 + PLACED ( 320000 560000 ) N ;
    - logic_150 sg13g2_nand2_1 + PLACED ( 380000 560000 ) N ;
    - logic_151 sg13g2_nand2_1 + PLACED ( 440000 560000 ) N ;
    - logic_152 sg13g2_nand2_1 + PLACED ( 500000 560000 ) N ;
    - logic_153 sg13g2_nand2_1 + PLACED ( 560000 560000 ) N ;
    - logic_154 sg13g2_nand2_1 + PLACED ( 620000 560000 ) N ;
    - logic_155 sg13g2_nand2_1 + PLACED ( 680000 560000 ) N ;
    - logic_156 sg13g2_nand2_1 + PLACED ( 740000 560000 ) N ;
    - logic_157 sg13g2_nand2_1 + PLACED ( 800000 560000 ) N ;
    - logic_158 sg13g2_nand2_1 + PLACED ( 860000 560000 ) N ;
    - logic_159 sg13g2_nand2_1 + PLACED ( 920000 560000 ) N ;
    - logic_160 sg13g2_nand2_1 + PLACED ( 20000 620000 ) N ;
    - logic_161 sg13g2_nand2_1 + PLACED ( 80000 620000 ) N ;
    - logic_162 sg13g2_nand2_1 + PLACED ( 140000 620000 ) N ;
    - logic_163 sg13g2_nand2_1 + PLACED ( 200000 620000 ) N ;
    - logic_164 sg13g2_nand2_1 + PLACED ( 260000 620000 ) N ;
    - logic_165 sg13g2_nand2_1 + PLACED ( 320000 620000 ) N ;
    - logic_166 sg13g2_nand2_1 + PLACED ( 380000 620000 ) N ;
    - logic_167 sg13g2_nand2_1 + PLACED ( 440000 620000 ) N ;
    - logic_168 sg13g2_nand2_1 + PLACED ( 500000 620000 ) N ;
    - logic_169 sg13g2_nand2_1 + PLACED ( 560000 620000 ) N ;
    - logic_170 sg13g2_nand2_1 + PLACED ( 620000 620000 ) N ;
    - logic_171 sg13g2_nand2_1 + PLACED ( 680000 620000 ) N ;
    - logic_172 sg13g2_nand2_1 + PLACED ( 740000 620000 ) N ;
    - logic_173 sg13g2_nand2_1 + PLACED ( 800000 620000 ) N ;
    - logic_174 sg13g2_nand2_1 + PLACED ( 860000 620000 ) N ;
    - logic_175 sg13g2_nand2_1 + PLACED ( 920000 620000 ) N ;
    - logic_176 sg13g2_nand2_1 + PLACED ( 20000 680000 ) N ;
    - logic_177 sg13g2_nand2_1 + PLACED ( 80000 680000 ) N ;
    - logic_178 sg13g2_nand2_1 + PLACED ( 140000 680000 ) N ;
    - logic_179 sg13g2_nand2_1 + PLACED ( 200000 680000 ) N ;
    - logic_180 sg13g2_nand2_1 + PLACED ( 260000 680000 ) N ;
    - logic_181 sg13g2_nand2_1 + PLACED ( 320000 680000 ) N ;
    - logic_182 sg13g2_nand2_1 + PLACED ( 380000 680000 ) N ;
    - logic_183 sg13g2_nand2_1 + PLACED ( 440000 680000 ) N ;
    - logic_184 sg13g2_nand2_1 + PLACED ( 500000 680000 ) N ;
    - logic_185 sg13g2_nand2_1 + PLACED ( 560000 680000 ) N ;
    - logic_186 sg13g2_nand2_1 + PLACED ( 620000 680000 ) N ;
    - logic_187 sg13g2_nand2_1 + PLACED ( 680000 680000 ) N ;
    - logic_188 sg13g2_nand2_1 + PLACED ( 740000 680000 ) N ;
    - logic_189 sg13g2_nand2_1 + PLACED ( 800000 680000 ) N ;
    - logic_190 sg13g2_nand2_1 + PLACED ( 860000 680000 ) N ;
    - logic_191 sg13g2_nand2_1 + PLACED ( 920000 680000 ) N ;
    - logic_192 sg13g2_nand2_1 + PLACED ( 20000 740000 ) N ;
    - logic_193 sg13g2_nand2_1 + PLACED ( 80000 740000 ) N ;
    - logic_194 sg13g2_nand2_1 + PLACED ( 140000 740000 ) N ;
    - logic_195 sg13g2_nand2_1 + PLACED ( 200000 740000 ) N ;
    - logic_196 sg13g2_nand2_1 + PLACED ( 260000 740000 ) N ;
    - logic_197 sg13g2_nand2_1 + PLACED ( 320000 740000 ) N ;
    - logic_198 sg13g2_nand2_1 + PLACED ( 380000 740000 ) N ;
    - logic_199 sg13g2_nand2_1 + PLACED ( 440000 740000 ) N ;
    - logic_200 sg13g2_nand2_1 + PLACED ( 500000 740000 ) N ;
    - logic_201 sg13g2_nand2_1 + PLACED ( 560000 740000 ) N ;
    - logic_202 sg13g2_nand2_1 + PLACED ( 620000 740000 ) N ;
    - logic_203 sg13g2_nand2_1 + PLACED ( 680000 740000 ) N ;
    - logic_204 sg13g2_nand2_1 + PLACED ( 740000 740000 ) N ;
    - logic_205 sg13g2_nand2_1 + PLACED ( 800000 740000 ) N ;
    - logic_206 sg13g2_nand2_1 + PLACED ( 860000 740000 ) N ;
    - logic_207 sg13g2_nand2_1 + PLACED ( 920000 740000 ) N ;
    - logic_208 sg13g2_nand2_1 + PLACED ( 20000 800000 ) N ;
    - logic_209 sg13g2_nand2_1 + PLACED ( 80000 800000 ) N ;
    - logic_210 sg13g2_nand2_1 + PLACED ( 140000 800000 ) N ;
    - logic_211 sg13g2_nand2_1 + PLACED ( 200000 800000 ) N ;
    - logic_212 sg13g2_nand2_1 + PLACED ( 260000 800000 ) N ;
    - logic_213 sg13g2_nand2_1 + PLACED ( 320000 800000 ) N ;
    - logic_214 sg13g2_nand2_1 + PLACED ( 380000 800000 ) N ;
    - logic_215 sg13g2_nand2_1 + PLACED ( 440000 800000 ) N ;
    - logic_216 sg13g2_nand2_1 + PLACED ( 500000 800000 ) N ;
    - logic_217 sg13g2_nand2_1 + PLACED ( 560000 800000 ) N ;
    - logic_218 sg13g2_nand2_1 + PLACED ( 620000 800000 ) N ;
    - logic_219 sg13g2_nand2_1 + PLACED ( 680000 800000 ) N ;
    - logic_220 sg13g2_nand2_1 + PLACED ( 740000 800000 ) N ;
    - logic_221 sg13g2_nand2_1 + PLACED ( 800000 800000 ) N ;
    - logic_222 sg13g2_nand2_1 + PLACED ( 860000 800000 ) N ;
    - logic_223 sg13g2_nand2_1 + PLACED ( 920000 800000 ) N ;
    - logic_224 sg13g2_nand2_1 + PLACED ( 20000 860000 ) N ;
    - logic_225 sg13g2_nand2_1 + PLACED ( 80000 860000 ) N ;
    - logic_226 sg13g2_nand2_1 + PLACED ( 140000 860000 ) N ;
    - logic_227 sg13g2_nand2_1 + PLACED ( 200000 860000 ) N ;
    - logic_228 sg13g2_nand2_1 + PLACED ( 260000 860000 ) N ;
    - logic_229 sg13g2_nand2_1 + PLACED ( 320000 860000 ) N ;
    - logic_230 sg13g2_nand2_1 + PLACED ( 380000 860000 ) N ;
    - logic_231 sg13g2_nand2_1 + PLACED ( 440000 860000 ) N ;
    - logic_232 sg13g2_nand2_1 + PLACED ( 500000 860000 ) N ;
    - logic_233 sg13g2_nand2_1 + PLACED ( 560000 860000 ) N ;
    - logic_234 sg13g2_nand2_1 + PLACED ( 620000 860000 ) N ;
    - logic_235 sg13g2_nand2_1 + PLACED ( 680000 860000 ) N ;
    - logic_236 sg13g2_nand2_1 + PLACED ( 740000 860000 ) N ;
    - logic_237 sg13g2_nand2_1 + PLACED ( 800000 860000 ) N ;
    - logic_238 sg13g2_nand2_1 + PLACED ( 860000 860000 ) N ;
    - logic_239 sg13g2_nand2_1 + PLACED ( 920000 860000 ) N ;
    - logic_240 sg13g2_nand2_1 + PLACED ( 20000 920000 ) N ;
    - logic_241 sg13g2_nand2_1 + PLACED ( 80000 920000 ) N ;
    - logic_242 sg13g2_nand2_1 + PLACED ( 140000 920000 ) N ;
    - logic_243 sg13g2_nand2_1 + PLACED ( 200000 920000 ) N ;
    - logic_244 sg13g2_nand2_1 + PLACED ( 260000 920000 ) N ;
    - logic_245 sg13g2_nand2_1 + PLACED ( 320000 920000 ) N ;
    - logic_246 sg13g2_nand2_1 + PLACED ( 380000 920000 ) N ;
    - logic_247 sg13g2_nand2_1 + PLACED ( 440000 920000 ) N ;
    - logic_248 sg13g2_nand2_1 + PLACED ( 500000 920000 ) N ;
    - logic_249 sg13g2_nand2_1 + PLACED ( 560000 920000 ) N ;
    - spare_0_0 sg13g2_nand2_1 + PLACED ( 30000 30000 ) N ;
    - spare_0_1 sg13g2_sdfrbpq_1 + PLACED ( 40000 30000 ) N ;
    - spare_0_2 sg13g2_sdfrbpq_1 + PLACED ( 60000 30000 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 80000 30000 ) N ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 100000 30000 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_0 B ) ( spare_0_1 SCE ) ( spare_0_1 RESET_B ) ( spare_0_2 D ) ( spare_0_2 SCD ) ( spare_0_2 SCE ) ( spare_0_2 RESET_B ) ;
    - eco_a ( logic_0 Y ) ( spare_0_0 A ) ;
    - eco_b ( spare_0_0 Y ) ( spare_0_1 D ) ( spare_0_1 SCD ) ;
    - clock ( clock_buffer X ) ( spare_0_1 CLK ) ( spare_0_2 CLK ) ;
END NETS
END DESIGN
