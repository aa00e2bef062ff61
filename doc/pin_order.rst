Pin order
=========

The 1,661 signal pins of ``cplt`` in order along each die edge, as placed in
the final layout of run r25 (``6_final.def``, MD5
805e03b490874a4efe228652a0a08f80). The die is 315.360 x 263.520 um with its
lower-left corner at the origin. The position is the centre of the pin along
its edge, in um from the south-west corner: x on the north and south edges, y
on the west and east edges. The order runs from that corner, so west to east
and south to north.

This file is generated from the final DEF by ``scripts/pin_order.py`` (``make
views``) and copied here by ``make pin-order-doc``. It is not edited by hand.
The same rows, with both coordinates, are in ``build/views/cplt_pins.tsv`` for
the top's pin placement.

Summary
-------

===== ==================== ==== ====== ========== =========
edge  interface            pins layers first (um) last (um)
===== ==================== ==== ====== ========== =========
west  completion ingress   613  M4, M6 43.644     219.900
north read requests        130  M5, M7 3.516      20.048
north sub-requests         130  M5, M7 20.124     36.688
east  completion egress    613  M4, M6 64.524     234.012
east  posted-write order   50   M4, M6 220.944    233.484
south register ring        36   M5, M7 9.564      18.576
south scan                 82   M5, M7 18.780     253.712
south test access port     5    M5, M7 29.328     30.352
south core clock and reset 2    M5, M7 128.508    128.784
===== ==================== ==== ====== ========== =========

Pins
----

===== ===== ======================== ==================== ========= ===== =============
edge  order pin                      interface            direction layer position (um)
===== ===== ======================== ==================== ========= ===== =============
west  1     cpl_in_active            completion ingress   output    M4    43.644
west  2     cpl_in_credit            completion ingress   output    M6    43.920
west  3     cpl_in_data[0]           completion ingress   input     M4    44.220
west  4     cpl_in_data[1]           completion ingress   input     M6    44.496
west  5     cpl_in_data[2]           completion ingress   input     M4    44.796
west  6     cpl_in_data[3]           completion ingress   input     M6    45.072
west  7     cpl_in_data[4]           completion ingress   input     M4    45.372
west  8     cpl_in_data[5]           completion ingress   input     M6    45.648
west  9     cpl_in_data[6]           completion ingress   input     M4    45.948
west  10    cpl_in_data[7]           completion ingress   input     M6    46.224
west  11    cpl_in_data[8]           completion ingress   input     M4    46.524
west  12    cpl_in_data[9]           completion ingress   input     M6    46.800
west  13    cpl_in_data[10]          completion ingress   input     M4    47.100
west  14    cpl_in_data[11]          completion ingress   input     M6    47.376
west  15    cpl_in_data[12]          completion ingress   input     M4    47.676
west  16    cpl_in_data[13]          completion ingress   input     M6    47.952
west  17    cpl_in_data[14]          completion ingress   input     M4    48.252
west  18    cpl_in_data[15]          completion ingress   input     M6    48.528
west  19    cpl_in_data[16]          completion ingress   input     M4    48.828
west  20    cpl_in_data[17]          completion ingress   input     M6    49.104
west  21    cpl_in_data[18]          completion ingress   input     M4    49.404
west  22    cpl_in_data[19]          completion ingress   input     M6    49.680
west  23    cpl_in_data[20]          completion ingress   input     M4    49.980
west  24    cpl_in_data[21]          completion ingress   input     M6    50.256
west  25    cpl_in_data[22]          completion ingress   input     M4    50.556
west  26    cpl_in_data[23]          completion ingress   input     M6    50.832
west  27    cpl_in_data[24]          completion ingress   input     M4    51.132
west  28    cpl_in_data[25]          completion ingress   input     M6    51.408
west  29    cpl_in_data[26]          completion ingress   input     M4    51.708
west  30    cpl_in_data[27]          completion ingress   input     M6    51.984
west  31    cpl_in_data[28]          completion ingress   input     M4    52.284
west  32    cpl_in_data[29]          completion ingress   input     M6    52.560
west  33    cpl_in_data[30]          completion ingress   input     M4    52.860
west  34    cpl_in_data[31]          completion ingress   input     M6    53.136
west  35    cpl_in_data[32]          completion ingress   input     M4    53.436
west  36    cpl_in_data[33]          completion ingress   input     M6    53.712
west  37    cpl_in_data[34]          completion ingress   input     M4    54.012
west  38    cpl_in_data[35]          completion ingress   input     M6    54.288
west  39    cpl_in_data[36]          completion ingress   input     M4    54.588
west  40    cpl_in_data[37]          completion ingress   input     M6    54.864
west  41    cpl_in_data[38]          completion ingress   input     M4    55.164
west  42    cpl_in_data[39]          completion ingress   input     M6    55.440
west  43    cpl_in_data[40]          completion ingress   input     M4    55.740
west  44    cpl_in_data[41]          completion ingress   input     M6    56.016
west  45    cpl_in_data[42]          completion ingress   input     M4    56.316
west  46    cpl_in_data[43]          completion ingress   input     M6    56.592
west  47    cpl_in_data[44]          completion ingress   input     M4    56.892
west  48    cpl_in_data[45]          completion ingress   input     M6    57.168
west  49    cpl_in_data[46]          completion ingress   input     M4    57.468
west  50    cpl_in_data[47]          completion ingress   input     M6    57.744
west  51    cpl_in_data[48]          completion ingress   input     M4    58.044
west  52    cpl_in_data[49]          completion ingress   input     M6    58.320
west  53    cpl_in_data[50]          completion ingress   input     M4    58.620
west  54    cpl_in_data[51]          completion ingress   input     M6    58.896
west  55    cpl_in_data[52]          completion ingress   input     M4    59.196
west  56    cpl_in_data[53]          completion ingress   input     M6    59.472
west  57    cpl_in_data[54]          completion ingress   input     M4    59.772
west  58    cpl_in_data[55]          completion ingress   input     M6    60.048
west  59    cpl_in_data[56]          completion ingress   input     M4    60.348
west  60    cpl_in_data[57]          completion ingress   input     M6    60.624
west  61    cpl_in_data[58]          completion ingress   input     M4    60.924
west  62    cpl_in_data[59]          completion ingress   input     M6    61.200
west  63    cpl_in_data[60]          completion ingress   input     M4    61.500
west  64    cpl_in_data[61]          completion ingress   input     M6    61.776
west  65    cpl_in_data[62]          completion ingress   input     M4    62.076
west  66    cpl_in_data[63]          completion ingress   input     M6    62.352
west  67    cpl_in_data[64]          completion ingress   input     M4    62.652
west  68    cpl_in_data[65]          completion ingress   input     M6    62.928
west  69    cpl_in_data[66]          completion ingress   input     M4    63.228
west  70    cpl_in_data[67]          completion ingress   input     M6    63.504
west  71    cpl_in_data[68]          completion ingress   input     M4    63.804
west  72    cpl_in_data[69]          completion ingress   input     M6    64.080
west  73    cpl_in_data[70]          completion ingress   input     M4    64.380
west  74    cpl_in_data[71]          completion ingress   input     M6    64.656
west  75    cpl_in_data[72]          completion ingress   input     M4    64.956
west  76    cpl_in_data[73]          completion ingress   input     M6    65.232
west  77    cpl_in_data[74]          completion ingress   input     M4    65.532
west  78    cpl_in_data[75]          completion ingress   input     M6    65.808
west  79    cpl_in_data[76]          completion ingress   input     M4    66.108
west  80    cpl_in_data[77]          completion ingress   input     M6    66.384
west  81    cpl_in_data[78]          completion ingress   input     M4    66.684
west  82    cpl_in_data[79]          completion ingress   input     M6    66.960
west  83    cpl_in_data[80]          completion ingress   input     M4    67.260
west  84    cpl_in_data[81]          completion ingress   input     M6    67.536
west  85    cpl_in_data[82]          completion ingress   input     M4    67.836
west  86    cpl_in_data[83]          completion ingress   input     M6    68.112
west  87    cpl_in_data[84]          completion ingress   input     M4    68.412
west  88    cpl_in_data[85]          completion ingress   input     M6    68.688
west  89    cpl_in_data[86]          completion ingress   input     M4    68.988
west  90    cpl_in_data[87]          completion ingress   input     M6    69.264
west  91    cpl_in_data[88]          completion ingress   input     M4    69.564
west  92    cpl_in_data[89]          completion ingress   input     M6    69.840
west  93    cpl_in_data[90]          completion ingress   input     M4    70.140
west  94    cpl_in_data[91]          completion ingress   input     M6    70.416
west  95    cpl_in_data[92]          completion ingress   input     M4    70.716
west  96    cpl_in_data[93]          completion ingress   input     M6    70.992
west  97    cpl_in_data[94]          completion ingress   input     M4    71.292
west  98    cpl_in_data[95]          completion ingress   input     M6    71.568
west  99    cpl_in_data[96]          completion ingress   input     M4    71.868
west  100   cpl_in_data[97]          completion ingress   input     M6    72.144
west  101   cpl_in_data[98]          completion ingress   input     M4    72.444
west  102   cpl_in_data[99]          completion ingress   input     M6    72.720
west  103   cpl_in_data[100]         completion ingress   input     M4    73.020
west  104   cpl_in_data[101]         completion ingress   input     M6    73.296
west  105   cpl_in_data[102]         completion ingress   input     M4    73.596
west  106   cpl_in_data[103]         completion ingress   input     M6    73.872
west  107   cpl_in_data[104]         completion ingress   input     M4    74.172
west  108   cpl_in_data[105]         completion ingress   input     M6    74.448
west  109   cpl_in_data[106]         completion ingress   input     M4    74.748
west  110   cpl_in_data[107]         completion ingress   input     M6    75.024
west  111   cpl_in_data[108]         completion ingress   input     M4    75.324
west  112   cpl_in_data[109]         completion ingress   input     M6    75.600
west  113   cpl_in_data[110]         completion ingress   input     M4    75.900
west  114   cpl_in_data[111]         completion ingress   input     M6    76.176
west  115   cpl_in_data[112]         completion ingress   input     M4    76.476
west  116   cpl_in_data[113]         completion ingress   input     M6    76.752
west  117   cpl_in_data[114]         completion ingress   input     M4    77.052
west  118   cpl_in_data[115]         completion ingress   input     M6    77.328
west  119   cpl_in_data[116]         completion ingress   input     M4    77.628
west  120   cpl_in_data[117]         completion ingress   input     M6    77.904
west  121   cpl_in_data[118]         completion ingress   input     M4    78.204
west  122   cpl_in_data[119]         completion ingress   input     M6    78.480
west  123   cpl_in_data[120]         completion ingress   input     M4    78.780
west  124   cpl_in_data[121]         completion ingress   input     M6    79.056
west  125   cpl_in_data[122]         completion ingress   input     M4    79.356
west  126   cpl_in_data[123]         completion ingress   input     M6    79.632
west  127   cpl_in_data[124]         completion ingress   input     M4    79.932
west  128   cpl_in_data[125]         completion ingress   input     M6    80.208
west  129   cpl_in_data[126]         completion ingress   input     M4    80.508
west  130   cpl_in_data[127]         completion ingress   input     M6    80.784
west  131   cpl_in_data[128]         completion ingress   input     M4    81.084
west  132   cpl_in_data[129]         completion ingress   input     M6    81.360
west  133   cpl_in_data[130]         completion ingress   input     M4    81.660
west  134   cpl_in_data[131]         completion ingress   input     M6    81.936
west  135   cpl_in_data[132]         completion ingress   input     M4    82.236
west  136   cpl_in_data[133]         completion ingress   input     M6    82.512
west  137   cpl_in_data[134]         completion ingress   input     M4    82.812
west  138   cpl_in_data[135]         completion ingress   input     M6    83.088
west  139   cpl_in_data[136]         completion ingress   input     M4    83.388
west  140   cpl_in_data[137]         completion ingress   input     M6    83.664
west  141   cpl_in_data[138]         completion ingress   input     M4    83.964
west  142   cpl_in_data[139]         completion ingress   input     M6    84.240
west  143   cpl_in_data[140]         completion ingress   input     M4    84.540
west  144   cpl_in_data[141]         completion ingress   input     M6    84.816
west  145   cpl_in_data[142]         completion ingress   input     M4    85.116
west  146   cpl_in_data[143]         completion ingress   input     M6    85.392
west  147   cpl_in_data[144]         completion ingress   input     M4    85.692
west  148   cpl_in_data[145]         completion ingress   input     M6    85.968
west  149   cpl_in_data[146]         completion ingress   input     M4    86.268
west  150   cpl_in_data[147]         completion ingress   input     M6    86.544
west  151   cpl_in_data[148]         completion ingress   input     M4    86.844
west  152   cpl_in_data[149]         completion ingress   input     M6    87.120
west  153   cpl_in_data[150]         completion ingress   input     M4    87.420
west  154   cpl_in_data[151]         completion ingress   input     M6    87.696
west  155   cpl_in_data[152]         completion ingress   input     M4    87.996
west  156   cpl_in_data[153]         completion ingress   input     M6    88.272
west  157   cpl_in_data[154]         completion ingress   input     M4    88.572
west  158   cpl_in_data[155]         completion ingress   input     M6    88.848
west  159   cpl_in_data[156]         completion ingress   input     M4    89.148
west  160   cpl_in_data[157]         completion ingress   input     M6    89.424
west  161   cpl_in_data[158]         completion ingress   input     M4    89.724
west  162   cpl_in_data[159]         completion ingress   input     M6    90.000
west  163   cpl_in_data[160]         completion ingress   input     M4    90.300
west  164   cpl_in_data[161]         completion ingress   input     M6    90.576
west  165   cpl_in_data[162]         completion ingress   input     M4    90.876
west  166   cpl_in_data[163]         completion ingress   input     M6    91.152
west  167   cpl_in_data[164]         completion ingress   input     M4    91.452
west  168   cpl_in_data[165]         completion ingress   input     M6    91.728
west  169   cpl_in_data[166]         completion ingress   input     M4    92.028
west  170   cpl_in_data[167]         completion ingress   input     M6    92.304
west  171   cpl_in_data[168]         completion ingress   input     M4    92.604
west  172   cpl_in_data[169]         completion ingress   input     M6    92.880
west  173   cpl_in_data[170]         completion ingress   input     M4    93.180
west  174   cpl_in_data[171]         completion ingress   input     M6    93.456
west  175   cpl_in_data[172]         completion ingress   input     M4    93.756
west  176   cpl_in_data[173]         completion ingress   input     M6    94.032
west  177   cpl_in_data[174]         completion ingress   input     M4    94.332
west  178   cpl_in_data[175]         completion ingress   input     M6    94.608
west  179   cpl_in_data[176]         completion ingress   input     M4    94.908
west  180   cpl_in_data[177]         completion ingress   input     M6    95.184
west  181   cpl_in_data[178]         completion ingress   input     M4    95.484
west  182   cpl_in_data[179]         completion ingress   input     M6    95.760
west  183   cpl_in_data[180]         completion ingress   input     M4    96.060
west  184   cpl_in_data[181]         completion ingress   input     M6    96.336
west  185   cpl_in_data[182]         completion ingress   input     M4    96.636
west  186   cpl_in_data[183]         completion ingress   input     M6    96.912
west  187   cpl_in_data[184]         completion ingress   input     M4    97.212
west  188   cpl_in_data[185]         completion ingress   input     M6    97.488
west  189   cpl_in_data[186]         completion ingress   input     M4    97.788
west  190   cpl_in_data[187]         completion ingress   input     M6    98.064
west  191   cpl_in_data[188]         completion ingress   input     M4    98.364
west  192   cpl_in_data[189]         completion ingress   input     M6    98.640
west  193   cpl_in_data[190]         completion ingress   input     M4    98.940
west  194   cpl_in_data[191]         completion ingress   input     M6    99.216
west  195   cpl_in_data[192]         completion ingress   input     M4    99.516
west  196   cpl_in_data[193]         completion ingress   input     M6    99.792
west  197   cpl_in_data[194]         completion ingress   input     M4    100.092
west  198   cpl_in_data[195]         completion ingress   input     M6    100.368
west  199   cpl_in_data[196]         completion ingress   input     M4    100.668
west  200   cpl_in_data[197]         completion ingress   input     M6    100.944
west  201   cpl_in_data[198]         completion ingress   input     M4    101.244
west  202   cpl_in_data[199]         completion ingress   input     M6    101.520
west  203   cpl_in_data[200]         completion ingress   input     M4    101.820
west  204   cpl_in_data[201]         completion ingress   input     M6    102.096
west  205   cpl_in_data[202]         completion ingress   input     M4    102.396
west  206   cpl_in_data[203]         completion ingress   input     M6    102.672
west  207   cpl_in_data[204]         completion ingress   input     M4    102.972
west  208   cpl_in_data[205]         completion ingress   input     M6    103.248
west  209   cpl_in_data[206]         completion ingress   input     M4    103.548
west  210   cpl_in_data[207]         completion ingress   input     M6    103.824
west  211   cpl_in_data[208]         completion ingress   input     M4    104.124
west  212   cpl_in_data[209]         completion ingress   input     M6    104.400
west  213   cpl_in_data[210]         completion ingress   input     M4    104.700
west  214   cpl_in_data[211]         completion ingress   input     M6    104.976
west  215   cpl_in_data[212]         completion ingress   input     M4    105.276
west  216   cpl_in_data[213]         completion ingress   input     M6    105.552
west  217   cpl_in_data[214]         completion ingress   input     M4    105.852
west  218   cpl_in_data[215]         completion ingress   input     M6    106.128
west  219   cpl_in_data[216]         completion ingress   input     M4    106.428
west  220   cpl_in_data[217]         completion ingress   input     M6    106.704
west  221   cpl_in_data[218]         completion ingress   input     M4    107.004
west  222   cpl_in_data[219]         completion ingress   input     M6    107.280
west  223   cpl_in_data[220]         completion ingress   input     M4    107.580
west  224   cpl_in_data[221]         completion ingress   input     M6    107.856
west  225   cpl_in_data[222]         completion ingress   input     M4    108.156
west  226   cpl_in_data[223]         completion ingress   input     M6    108.432
west  227   cpl_in_data[224]         completion ingress   input     M4    108.732
west  228   cpl_in_data[225]         completion ingress   input     M6    109.008
west  229   cpl_in_data[226]         completion ingress   input     M4    109.308
west  230   cpl_in_data[227]         completion ingress   input     M6    109.584
west  231   cpl_in_data[228]         completion ingress   input     M4    109.884
west  232   cpl_in_data[229]         completion ingress   input     M6    110.160
west  233   cpl_in_data[230]         completion ingress   input     M4    110.460
west  234   cpl_in_data[231]         completion ingress   input     M6    110.736
west  235   cpl_in_data[232]         completion ingress   input     M4    111.036
west  236   cpl_in_data[233]         completion ingress   input     M6    111.312
west  237   cpl_in_data[234]         completion ingress   input     M4    111.612
west  238   cpl_in_data[235]         completion ingress   input     M6    111.888
west  239   cpl_in_data[236]         completion ingress   input     M4    112.188
west  240   cpl_in_data[237]         completion ingress   input     M6    112.464
west  241   cpl_in_data[238]         completion ingress   input     M4    112.764
west  242   cpl_in_data[239]         completion ingress   input     M6    113.040
west  243   cpl_in_data[240]         completion ingress   input     M4    113.340
west  244   cpl_in_data[241]         completion ingress   input     M6    113.616
west  245   cpl_in_data[242]         completion ingress   input     M4    113.916
west  246   cpl_in_data[243]         completion ingress   input     M6    114.192
west  247   cpl_in_data[244]         completion ingress   input     M4    114.492
west  248   cpl_in_data[245]         completion ingress   input     M6    114.768
west  249   cpl_in_data[246]         completion ingress   input     M4    115.068
west  250   cpl_in_data[247]         completion ingress   input     M6    115.344
west  251   cpl_in_data[248]         completion ingress   input     M4    115.644
west  252   cpl_in_data[249]         completion ingress   input     M6    115.920
west  253   cpl_in_data[250]         completion ingress   input     M4    116.220
west  254   cpl_in_data[251]         completion ingress   input     M6    116.496
west  255   cpl_in_data[252]         completion ingress   input     M4    116.796
west  256   cpl_in_data[253]         completion ingress   input     M6    117.072
west  257   cpl_in_data[254]         completion ingress   input     M4    117.372
west  258   cpl_in_data[255]         completion ingress   input     M6    117.648
west  259   cpl_in_data[256]         completion ingress   input     M4    117.948
west  260   cpl_in_data[257]         completion ingress   input     M6    118.224
west  261   cpl_in_data[258]         completion ingress   input     M4    118.524
west  262   cpl_in_data[259]         completion ingress   input     M6    118.800
west  263   cpl_in_data[260]         completion ingress   input     M4    119.100
west  264   cpl_in_data[261]         completion ingress   input     M6    119.376
west  265   cpl_in_data[262]         completion ingress   input     M4    119.676
west  266   cpl_in_data[263]         completion ingress   input     M6    119.952
west  267   cpl_in_data[264]         completion ingress   input     M4    120.252
west  268   cpl_in_data[265]         completion ingress   input     M6    120.528
west  269   cpl_in_data[266]         completion ingress   input     M4    120.828
west  270   cpl_in_data[267]         completion ingress   input     M6    121.104
west  271   cpl_in_data[268]         completion ingress   input     M4    121.404
west  272   cpl_in_data[269]         completion ingress   input     M6    121.680
west  273   cpl_in_data[270]         completion ingress   input     M4    121.980
west  274   cpl_in_data[271]         completion ingress   input     M6    122.256
west  275   cpl_in_data[272]         completion ingress   input     M4    122.556
west  276   cpl_in_data[273]         completion ingress   input     M6    122.832
west  277   cpl_in_data[274]         completion ingress   input     M4    123.132
west  278   cpl_in_data[275]         completion ingress   input     M6    123.408
west  279   cpl_in_data[276]         completion ingress   input     M4    123.708
west  280   cpl_in_data[277]         completion ingress   input     M6    123.984
west  281   cpl_in_data[278]         completion ingress   input     M4    124.284
west  282   cpl_in_data[279]         completion ingress   input     M6    124.560
west  283   cpl_in_data[280]         completion ingress   input     M4    124.860
west  284   cpl_in_data[281]         completion ingress   input     M6    125.136
west  285   cpl_in_data[282]         completion ingress   input     M4    125.436
west  286   cpl_in_data[283]         completion ingress   input     M6    125.712
west  287   cpl_in_data[284]         completion ingress   input     M4    126.012
west  288   cpl_in_data[285]         completion ingress   input     M6    126.288
west  289   cpl_in_data[286]         completion ingress   input     M4    126.588
west  290   cpl_in_data[287]         completion ingress   input     M6    126.864
west  291   cpl_in_data[288]         completion ingress   input     M4    127.164
west  292   cpl_in_data[289]         completion ingress   input     M6    127.440
west  293   cpl_in_data[290]         completion ingress   input     M4    127.740
west  294   cpl_in_data[291]         completion ingress   input     M6    128.016
west  295   cpl_in_data[292]         completion ingress   input     M4    128.316
west  296   cpl_in_data[293]         completion ingress   input     M6    128.592
west  297   cpl_in_data[294]         completion ingress   input     M4    128.892
west  298   cpl_in_data[295]         completion ingress   input     M6    129.168
west  299   cpl_in_data[296]         completion ingress   input     M4    129.468
west  300   cpl_in_data[297]         completion ingress   input     M6    129.744
west  301   cpl_in_data[298]         completion ingress   input     M4    130.044
west  302   cpl_in_data[299]         completion ingress   input     M6    130.320
west  303   cpl_in_data[300]         completion ingress   input     M4    130.620
west  304   cpl_in_data[301]         completion ingress   input     M6    130.896
west  305   cpl_in_data[302]         completion ingress   input     M4    131.196
west  306   cpl_in_data[303]         completion ingress   input     M6    131.472
west  307   cpl_in_data[304]         completion ingress   input     M4    131.772
west  308   cpl_in_data[305]         completion ingress   input     M6    132.048
west  309   cpl_in_data[306]         completion ingress   input     M4    132.348
west  310   cpl_in_data[307]         completion ingress   input     M6    132.624
west  311   cpl_in_data[308]         completion ingress   input     M4    132.924
west  312   cpl_in_data[309]         completion ingress   input     M6    133.200
west  313   cpl_in_data[310]         completion ingress   input     M4    133.500
west  314   cpl_in_data[311]         completion ingress   input     M6    133.776
west  315   cpl_in_data[312]         completion ingress   input     M4    134.076
west  316   cpl_in_data[313]         completion ingress   input     M6    134.352
west  317   cpl_in_data[314]         completion ingress   input     M4    134.652
west  318   cpl_in_data[315]         completion ingress   input     M6    134.928
west  319   cpl_in_data[316]         completion ingress   input     M4    135.228
west  320   cpl_in_data[317]         completion ingress   input     M6    135.504
west  321   cpl_in_data[318]         completion ingress   input     M4    135.804
west  322   cpl_in_data[319]         completion ingress   input     M6    136.080
west  323   cpl_in_data[320]         completion ingress   input     M4    136.380
west  324   cpl_in_data[321]         completion ingress   input     M6    136.656
west  325   cpl_in_data[322]         completion ingress   input     M4    136.956
west  326   cpl_in_data[323]         completion ingress   input     M6    137.232
west  327   cpl_in_data[324]         completion ingress   input     M4    137.532
west  328   cpl_in_data[325]         completion ingress   input     M6    137.808
west  329   cpl_in_data[326]         completion ingress   input     M4    138.108
west  330   cpl_in_data[327]         completion ingress   input     M6    138.384
west  331   cpl_in_data[328]         completion ingress   input     M4    138.684
west  332   cpl_in_data[329]         completion ingress   input     M6    138.960
west  333   cpl_in_data[330]         completion ingress   input     M4    139.260
west  334   cpl_in_data[331]         completion ingress   input     M6    139.536
west  335   cpl_in_data[332]         completion ingress   input     M4    139.836
west  336   cpl_in_data[333]         completion ingress   input     M6    140.112
west  337   cpl_in_data[334]         completion ingress   input     M4    140.412
west  338   cpl_in_data[335]         completion ingress   input     M6    140.688
west  339   cpl_in_data[336]         completion ingress   input     M4    140.988
west  340   cpl_in_data[337]         completion ingress   input     M6    141.264
west  341   cpl_in_data[338]         completion ingress   input     M4    141.564
west  342   cpl_in_data[339]         completion ingress   input     M6    141.840
west  343   cpl_in_data[340]         completion ingress   input     M4    142.140
west  344   cpl_in_data[341]         completion ingress   input     M6    142.416
west  345   cpl_in_data[342]         completion ingress   input     M4    142.716
west  346   cpl_in_data[343]         completion ingress   input     M6    142.992
west  347   cpl_in_data[344]         completion ingress   input     M4    143.292
west  348   cpl_in_data[345]         completion ingress   input     M6    143.568
west  349   cpl_in_data[346]         completion ingress   input     M4    143.868
west  350   cpl_in_data[347]         completion ingress   input     M6    144.144
west  351   cpl_in_data[348]         completion ingress   input     M4    144.444
west  352   cpl_in_data[349]         completion ingress   input     M6    144.720
west  353   cpl_in_data[350]         completion ingress   input     M4    145.020
west  354   cpl_in_data[351]         completion ingress   input     M6    145.296
west  355   cpl_in_data[352]         completion ingress   input     M4    145.596
west  356   cpl_in_data[353]         completion ingress   input     M6    145.872
west  357   cpl_in_data[354]         completion ingress   input     M4    146.172
west  358   cpl_in_data[355]         completion ingress   input     M6    146.448
west  359   cpl_in_data[356]         completion ingress   input     M4    146.748
west  360   cpl_in_data[357]         completion ingress   input     M6    147.024
west  361   cpl_in_data[358]         completion ingress   input     M4    147.324
west  362   cpl_in_data[359]         completion ingress   input     M6    147.600
west  363   cpl_in_data[360]         completion ingress   input     M4    147.900
west  364   cpl_in_data[361]         completion ingress   input     M6    148.176
west  365   cpl_in_data[362]         completion ingress   input     M4    148.476
west  366   cpl_in_data[363]         completion ingress   input     M6    148.752
west  367   cpl_in_data[364]         completion ingress   input     M4    149.052
west  368   cpl_in_data[365]         completion ingress   input     M6    149.328
west  369   cpl_in_data[366]         completion ingress   input     M4    149.628
west  370   cpl_in_data[367]         completion ingress   input     M6    149.904
west  371   cpl_in_data[368]         completion ingress   input     M4    150.204
west  372   cpl_in_data[369]         completion ingress   input     M6    150.480
west  373   cpl_in_data[370]         completion ingress   input     M4    150.780
west  374   cpl_in_data[371]         completion ingress   input     M6    151.056
west  375   cpl_in_data[372]         completion ingress   input     M4    151.356
west  376   cpl_in_data[373]         completion ingress   input     M6    151.632
west  377   cpl_in_data[374]         completion ingress   input     M4    151.932
west  378   cpl_in_data[375]         completion ingress   input     M6    152.208
west  379   cpl_in_data[376]         completion ingress   input     M4    152.508
west  380   cpl_in_data[377]         completion ingress   input     M6    152.784
west  381   cpl_in_data[378]         completion ingress   input     M4    153.084
west  382   cpl_in_data[379]         completion ingress   input     M6    153.360
west  383   cpl_in_data[380]         completion ingress   input     M4    153.660
west  384   cpl_in_data[381]         completion ingress   input     M6    153.936
west  385   cpl_in_data[382]         completion ingress   input     M4    154.236
west  386   cpl_in_data[383]         completion ingress   input     M6    154.512
west  387   cpl_in_data[384]         completion ingress   input     M4    154.812
west  388   cpl_in_data[385]         completion ingress   input     M6    155.088
west  389   cpl_in_data[386]         completion ingress   input     M4    155.388
west  390   cpl_in_data[387]         completion ingress   input     M6    155.664
west  391   cpl_in_data[388]         completion ingress   input     M4    155.964
west  392   cpl_in_data[389]         completion ingress   input     M6    156.240
west  393   cpl_in_data[390]         completion ingress   input     M4    156.540
west  394   cpl_in_data[391]         completion ingress   input     M6    156.816
west  395   cpl_in_data[392]         completion ingress   input     M4    157.116
west  396   cpl_in_data[393]         completion ingress   input     M6    157.392
west  397   cpl_in_data[394]         completion ingress   input     M4    157.692
west  398   cpl_in_data[395]         completion ingress   input     M6    157.968
west  399   cpl_in_data[396]         completion ingress   input     M4    158.268
west  400   cpl_in_data[397]         completion ingress   input     M6    158.544
west  401   cpl_in_data[398]         completion ingress   input     M4    158.844
west  402   cpl_in_data[399]         completion ingress   input     M6    159.120
west  403   cpl_in_data[400]         completion ingress   input     M4    159.420
west  404   cpl_in_data[401]         completion ingress   input     M6    159.696
west  405   cpl_in_data[402]         completion ingress   input     M4    159.996
west  406   cpl_in_data[403]         completion ingress   input     M6    160.272
west  407   cpl_in_data[404]         completion ingress   input     M4    160.572
west  408   cpl_in_data[405]         completion ingress   input     M6    160.848
west  409   cpl_in_data[406]         completion ingress   input     M4    161.148
west  410   cpl_in_data[407]         completion ingress   input     M6    161.424
west  411   cpl_in_data[408]         completion ingress   input     M4    161.724
west  412   cpl_in_data[409]         completion ingress   input     M6    162.000
west  413   cpl_in_data[410]         completion ingress   input     M4    162.300
west  414   cpl_in_data[411]         completion ingress   input     M6    162.576
west  415   cpl_in_data[412]         completion ingress   input     M4    162.876
west  416   cpl_in_data[413]         completion ingress   input     M6    163.152
west  417   cpl_in_data[414]         completion ingress   input     M4    163.452
west  418   cpl_in_data[415]         completion ingress   input     M6    163.728
west  419   cpl_in_data[416]         completion ingress   input     M4    164.028
west  420   cpl_in_data[417]         completion ingress   input     M6    164.304
west  421   cpl_in_data[418]         completion ingress   input     M4    164.604
west  422   cpl_in_data[419]         completion ingress   input     M6    164.880
west  423   cpl_in_data[420]         completion ingress   input     M4    165.180
west  424   cpl_in_data[421]         completion ingress   input     M6    165.456
west  425   cpl_in_data[422]         completion ingress   input     M4    165.756
west  426   cpl_in_data[423]         completion ingress   input     M6    166.032
west  427   cpl_in_data[424]         completion ingress   input     M4    166.332
west  428   cpl_in_data[425]         completion ingress   input     M6    166.608
west  429   cpl_in_data[426]         completion ingress   input     M4    166.908
west  430   cpl_in_data[427]         completion ingress   input     M6    167.184
west  431   cpl_in_data[428]         completion ingress   input     M4    167.484
west  432   cpl_in_data[429]         completion ingress   input     M6    167.760
west  433   cpl_in_data[430]         completion ingress   input     M4    168.060
west  434   cpl_in_data[431]         completion ingress   input     M6    168.336
west  435   cpl_in_data[432]         completion ingress   input     M4    168.636
west  436   cpl_in_data[433]         completion ingress   input     M6    168.912
west  437   cpl_in_data[434]         completion ingress   input     M4    169.212
west  438   cpl_in_data[435]         completion ingress   input     M6    169.488
west  439   cpl_in_data[436]         completion ingress   input     M4    169.788
west  440   cpl_in_data[437]         completion ingress   input     M6    170.064
west  441   cpl_in_data[438]         completion ingress   input     M4    170.364
west  442   cpl_in_data[439]         completion ingress   input     M6    170.640
west  443   cpl_in_data[440]         completion ingress   input     M4    170.940
west  444   cpl_in_data[441]         completion ingress   input     M6    171.216
west  445   cpl_in_data[442]         completion ingress   input     M4    171.516
west  446   cpl_in_data[443]         completion ingress   input     M6    171.792
west  447   cpl_in_data[444]         completion ingress   input     M4    172.092
west  448   cpl_in_data[445]         completion ingress   input     M6    172.368
west  449   cpl_in_data[446]         completion ingress   input     M4    172.668
west  450   cpl_in_data[447]         completion ingress   input     M6    172.944
west  451   cpl_in_data[448]         completion ingress   input     M4    173.244
west  452   cpl_in_data[449]         completion ingress   input     M6    173.520
west  453   cpl_in_data[450]         completion ingress   input     M4    173.820
west  454   cpl_in_data[451]         completion ingress   input     M6    174.096
west  455   cpl_in_data[452]         completion ingress   input     M4    174.396
west  456   cpl_in_data[453]         completion ingress   input     M6    174.672
west  457   cpl_in_data[454]         completion ingress   input     M4    174.972
west  458   cpl_in_data[455]         completion ingress   input     M6    175.248
west  459   cpl_in_data[456]         completion ingress   input     M4    175.548
west  460   cpl_in_data[457]         completion ingress   input     M6    175.824
west  461   cpl_in_data[458]         completion ingress   input     M4    176.124
west  462   cpl_in_data[459]         completion ingress   input     M6    176.400
west  463   cpl_in_data[460]         completion ingress   input     M4    176.700
west  464   cpl_in_data[461]         completion ingress   input     M6    176.976
west  465   cpl_in_data[462]         completion ingress   input     M4    177.276
west  466   cpl_in_data[463]         completion ingress   input     M6    177.552
west  467   cpl_in_data[464]         completion ingress   input     M4    177.852
west  468   cpl_in_data[465]         completion ingress   input     M6    178.128
west  469   cpl_in_data[466]         completion ingress   input     M4    178.428
west  470   cpl_in_data[467]         completion ingress   input     M6    178.704
west  471   cpl_in_data[468]         completion ingress   input     M4    179.004
west  472   cpl_in_data[469]         completion ingress   input     M6    179.280
west  473   cpl_in_data[470]         completion ingress   input     M4    179.580
west  474   cpl_in_data[471]         completion ingress   input     M6    179.856
west  475   cpl_in_data[472]         completion ingress   input     M4    180.156
west  476   cpl_in_data[473]         completion ingress   input     M6    180.432
west  477   cpl_in_data[474]         completion ingress   input     M4    180.732
west  478   cpl_in_data[475]         completion ingress   input     M6    181.008
west  479   cpl_in_data[476]         completion ingress   input     M4    181.308
west  480   cpl_in_data[477]         completion ingress   input     M6    181.584
west  481   cpl_in_data[478]         completion ingress   input     M4    181.884
west  482   cpl_in_data[479]         completion ingress   input     M6    182.160
west  483   cpl_in_data[480]         completion ingress   input     M4    182.460
west  484   cpl_in_data[481]         completion ingress   input     M6    182.736
west  485   cpl_in_data[482]         completion ingress   input     M4    183.036
west  486   cpl_in_data[483]         completion ingress   input     M6    183.312
west  487   cpl_in_data[484]         completion ingress   input     M4    183.612
west  488   cpl_in_data[485]         completion ingress   input     M6    183.888
west  489   cpl_in_data[486]         completion ingress   input     M4    184.188
west  490   cpl_in_data[487]         completion ingress   input     M6    184.464
west  491   cpl_in_data[488]         completion ingress   input     M4    184.764
west  492   cpl_in_data[489]         completion ingress   input     M6    185.040
west  493   cpl_in_data[490]         completion ingress   input     M4    185.340
west  494   cpl_in_data[491]         completion ingress   input     M6    185.616
west  495   cpl_in_data[492]         completion ingress   input     M4    185.916
west  496   cpl_in_data[493]         completion ingress   input     M6    186.192
west  497   cpl_in_data[494]         completion ingress   input     M4    186.492
west  498   cpl_in_data[495]         completion ingress   input     M6    186.768
west  499   cpl_in_data[496]         completion ingress   input     M4    187.068
west  500   cpl_in_data[497]         completion ingress   input     M6    187.344
west  501   cpl_in_data[498]         completion ingress   input     M4    187.644
west  502   cpl_in_data[499]         completion ingress   input     M6    187.920
west  503   cpl_in_data[500]         completion ingress   input     M4    188.220
west  504   cpl_in_data[501]         completion ingress   input     M6    188.496
west  505   cpl_in_data[502]         completion ingress   input     M4    188.796
west  506   cpl_in_data[503]         completion ingress   input     M6    189.072
west  507   cpl_in_data[504]         completion ingress   input     M4    189.372
west  508   cpl_in_data[505]         completion ingress   input     M6    189.648
west  509   cpl_in_data[506]         completion ingress   input     M4    189.948
west  510   cpl_in_data[507]         completion ingress   input     M6    190.224
west  511   cpl_in_data[508]         completion ingress   input     M4    190.524
west  512   cpl_in_data[509]         completion ingress   input     M6    190.800
west  513   cpl_in_data[510]         completion ingress   input     M4    191.100
west  514   cpl_in_data[511]         completion ingress   input     M6    191.376
west  515   cpl_in_eop               completion ingress   input     M4    191.676
west  516   cpl_in_hdr[0]            completion ingress   input     M6    191.952
west  517   cpl_in_hdr[1]            completion ingress   input     M4    192.252
west  518   cpl_in_hdr[2]            completion ingress   input     M6    192.528
west  519   cpl_in_hdr[3]            completion ingress   input     M4    192.828
west  520   cpl_in_hdr[4]            completion ingress   input     M6    193.104
west  521   cpl_in_hdr[5]            completion ingress   input     M4    193.404
west  522   cpl_in_hdr[6]            completion ingress   input     M6    193.680
west  523   cpl_in_hdr[7]            completion ingress   input     M4    193.980
west  524   cpl_in_hdr[8]            completion ingress   input     M6    194.256
west  525   cpl_in_hdr[9]            completion ingress   input     M4    194.556
west  526   cpl_in_hdr[10]           completion ingress   input     M6    194.832
west  527   cpl_in_hdr[11]           completion ingress   input     M4    195.132
west  528   cpl_in_hdr[12]           completion ingress   input     M6    195.408
west  529   cpl_in_hdr[13]           completion ingress   input     M4    195.708
west  530   cpl_in_hdr[14]           completion ingress   input     M6    195.984
west  531   cpl_in_hdr[15]           completion ingress   input     M4    196.284
west  532   cpl_in_hdr[16]           completion ingress   input     M6    196.560
west  533   cpl_in_hdr[17]           completion ingress   input     M4    196.860
west  534   cpl_in_hdr[18]           completion ingress   input     M6    197.136
west  535   cpl_in_hdr[19]           completion ingress   input     M4    197.436
west  536   cpl_in_hdr[20]           completion ingress   input     M6    197.712
west  537   cpl_in_hdr[21]           completion ingress   input     M4    198.012
west  538   cpl_in_hdr[22]           completion ingress   input     M6    198.288
west  539   cpl_in_hdr[23]           completion ingress   input     M4    198.588
west  540   cpl_in_hdr[24]           completion ingress   input     M6    198.864
west  541   cpl_in_hdr[25]           completion ingress   input     M4    199.164
west  542   cpl_in_hdr[26]           completion ingress   input     M6    199.440
west  543   cpl_in_hdr[27]           completion ingress   input     M4    199.740
west  544   cpl_in_hdr[28]           completion ingress   input     M6    200.016
west  545   cpl_in_hdr[29]           completion ingress   input     M4    200.316
west  546   cpl_in_hdr[30]           completion ingress   input     M6    200.592
west  547   cpl_in_hdr[31]           completion ingress   input     M4    200.892
west  548   cpl_in_hdr[32]           completion ingress   input     M6    201.168
west  549   cpl_in_hdr[33]           completion ingress   input     M4    201.468
west  550   cpl_in_hdr[34]           completion ingress   input     M6    201.744
west  551   cpl_in_hdr[35]           completion ingress   input     M4    202.044
west  552   cpl_in_hdr[36]           completion ingress   input     M6    202.320
west  553   cpl_in_hdr[37]           completion ingress   input     M4    202.620
west  554   cpl_in_hdr[38]           completion ingress   input     M6    202.896
west  555   cpl_in_hdr[39]           completion ingress   input     M4    203.196
west  556   cpl_in_hdr[40]           completion ingress   input     M6    203.472
west  557   cpl_in_hdr[41]           completion ingress   input     M4    203.772
west  558   cpl_in_hdr[42]           completion ingress   input     M6    204.048
west  559   cpl_in_hdr[43]           completion ingress   input     M4    204.348
west  560   cpl_in_hdr[44]           completion ingress   input     M6    204.624
west  561   cpl_in_hdr[45]           completion ingress   input     M4    204.924
west  562   cpl_in_hdr[46]           completion ingress   input     M6    205.200
west  563   cpl_in_hdr[47]           completion ingress   input     M4    205.500
west  564   cpl_in_hdr[48]           completion ingress   input     M6    205.776
west  565   cpl_in_hdr[49]           completion ingress   input     M4    206.076
west  566   cpl_in_hdr[50]           completion ingress   input     M6    206.352
west  567   cpl_in_hdr[51]           completion ingress   input     M4    206.652
west  568   cpl_in_hdr[52]           completion ingress   input     M6    206.928
west  569   cpl_in_hdr[53]           completion ingress   input     M4    207.228
west  570   cpl_in_hdr[54]           completion ingress   input     M6    207.504
west  571   cpl_in_hdr[55]           completion ingress   input     M4    207.804
west  572   cpl_in_hdr[56]           completion ingress   input     M6    208.080
west  573   cpl_in_hdr[57]           completion ingress   input     M4    208.380
west  574   cpl_in_hdr[58]           completion ingress   input     M6    208.656
west  575   cpl_in_hdr[59]           completion ingress   input     M4    208.956
west  576   cpl_in_hdr[60]           completion ingress   input     M6    209.232
west  577   cpl_in_hdr[61]           completion ingress   input     M4    209.532
west  578   cpl_in_hdr[62]           completion ingress   input     M6    209.808
west  579   cpl_in_hdr[63]           completion ingress   input     M4    210.108
west  580   cpl_in_hdr[64]           completion ingress   input     M6    210.384
west  581   cpl_in_hdr[65]           completion ingress   input     M4    210.684
west  582   cpl_in_hdr[66]           completion ingress   input     M6    210.960
west  583   cpl_in_hdr[67]           completion ingress   input     M4    211.260
west  584   cpl_in_hdr[68]           completion ingress   input     M6    211.536
west  585   cpl_in_hdr[69]           completion ingress   input     M4    211.836
west  586   cpl_in_hdr[70]           completion ingress   input     M6    212.112
west  587   cpl_in_hdr[71]           completion ingress   input     M4    212.412
west  588   cpl_in_hdr[72]           completion ingress   input     M6    212.688
west  589   cpl_in_hdr[73]           completion ingress   input     M4    212.988
west  590   cpl_in_hdr[74]           completion ingress   input     M6    213.264
west  591   cpl_in_hdr[75]           completion ingress   input     M4    213.564
west  592   cpl_in_hdr[76]           completion ingress   input     M6    213.840
west  593   cpl_in_hdr[77]           completion ingress   input     M4    214.140
west  594   cpl_in_hdr[78]           completion ingress   input     M6    214.416
west  595   cpl_in_hdr[79]           completion ingress   input     M4    214.716
west  596   cpl_in_hdr[80]           completion ingress   input     M6    214.992
west  597   cpl_in_hdr[81]           completion ingress   input     M4    215.292
west  598   cpl_in_hdr[82]           completion ingress   input     M6    215.568
west  599   cpl_in_hdr[83]           completion ingress   input     M4    215.868
west  600   cpl_in_hdr[84]           completion ingress   input     M6    216.144
west  601   cpl_in_hdr[85]           completion ingress   input     M4    216.444
west  602   cpl_in_hdr[86]           completion ingress   input     M6    216.720
west  603   cpl_in_hdr[87]           completion ingress   input     M4    217.020
west  604   cpl_in_hdr[88]           completion ingress   input     M6    217.296
west  605   cpl_in_hdr[89]           completion ingress   input     M4    217.596
west  606   cpl_in_hdr[90]           completion ingress   input     M6    217.872
west  607   cpl_in_hdr[91]           completion ingress   input     M4    218.172
west  608   cpl_in_hdr[92]           completion ingress   input     M6    218.448
west  609   cpl_in_hdr[93]           completion ingress   input     M4    218.748
west  610   cpl_in_hdr[94]           completion ingress   input     M6    219.024
west  611   cpl_in_hdr[95]           completion ingress   input     M4    219.324
west  612   cpl_in_sop               completion ingress   input     M6    219.600
west  613   cpl_in_valid             completion ingress   input     M4    219.900
north 1     rd_req_hdr[0]            read requests        input     M5    3.516
north 2     rd_req_hdr[1]            read requests        input     M7    3.664
north 3     rd_req_hdr[2]            read requests        input     M5    3.756
north 4     rd_req_hdr[3]            read requests        input     M7    3.920
north 5     rd_req_hdr[4]            read requests        input     M5    3.996
north 6     rd_req_hdr[5]            read requests        input     M7    4.176
north 7     rd_req_hdr[6]            read requests        input     M5    4.284
north 8     rd_req_hdr[7]            read requests        input     M7    4.432
north 9     rd_req_hdr[8]            read requests        input     M5    4.524
north 10    rd_req_hdr[9]            read requests        input     M7    4.688
north 11    rd_req_hdr[10]           read requests        input     M5    4.764
north 12    rd_req_hdr[11]           read requests        input     M7    4.944
north 13    rd_req_hdr[12]           read requests        input     M5    5.052
north 14    rd_req_hdr[13]           read requests        input     M7    5.200
north 15    rd_req_hdr[14]           read requests        input     M5    5.292
north 16    rd_req_hdr[15]           read requests        input     M7    5.456
north 17    rd_req_hdr[16]           read requests        input     M5    5.532
north 18    rd_req_hdr[17]           read requests        input     M7    5.712
north 19    rd_req_hdr[18]           read requests        input     M5    5.820
north 20    rd_req_hdr[19]           read requests        input     M7    5.968
north 21    rd_req_hdr[20]           read requests        input     M5    6.060
north 22    rd_req_hdr[21]           read requests        input     M7    6.224
north 23    rd_req_hdr[22]           read requests        input     M5    6.300
north 24    rd_req_hdr[23]           read requests        input     M7    6.480
north 25    rd_req_hdr[24]           read requests        input     M5    6.588
north 26    rd_req_hdr[25]           read requests        input     M7    6.736
north 27    rd_req_hdr[26]           read requests        input     M5    6.828
north 28    rd_req_hdr[27]           read requests        input     M7    6.992
north 29    rd_req_hdr[28]           read requests        input     M5    7.068
north 30    rd_req_hdr[29]           read requests        input     M7    7.248
north 31    rd_req_hdr[30]           read requests        input     M5    7.356
north 32    rd_req_hdr[31]           read requests        input     M7    7.504
north 33    rd_req_hdr[32]           read requests        input     M5    7.596
north 34    rd_req_hdr[33]           read requests        input     M7    7.760
north 35    rd_req_hdr[34]           read requests        input     M5    7.836
north 36    rd_req_hdr[35]           read requests        input     M7    8.016
north 37    rd_req_hdr[36]           read requests        input     M5    8.124
north 38    rd_req_hdr[37]           read requests        input     M7    8.272
north 39    rd_req_hdr[38]           read requests        input     M5    8.364
north 40    rd_req_hdr[39]           read requests        input     M7    8.528
north 41    rd_req_hdr[40]           read requests        input     M5    8.604
north 42    rd_req_hdr[41]           read requests        input     M7    8.784
north 43    rd_req_hdr[42]           read requests        input     M5    8.892
north 44    rd_req_hdr[43]           read requests        input     M7    9.040
north 45    rd_req_hdr[44]           read requests        input     M5    9.132
north 46    rd_req_hdr[45]           read requests        input     M7    9.296
north 47    rd_req_hdr[46]           read requests        input     M5    9.372
north 48    rd_req_hdr[47]           read requests        input     M7    9.552
north 49    rd_req_hdr[48]           read requests        input     M5    9.660
north 50    rd_req_hdr[49]           read requests        input     M7    9.808
north 51    rd_req_hdr[50]           read requests        input     M5    9.900
north 52    rd_req_hdr[51]           read requests        input     M7    10.064
north 53    rd_req_hdr[52]           read requests        input     M5    10.140
north 54    rd_req_hdr[53]           read requests        input     M7    10.320
north 55    rd_req_hdr[54]           read requests        input     M5    10.428
north 56    rd_req_hdr[55]           read requests        input     M7    10.576
north 57    rd_req_hdr[56]           read requests        input     M5    10.668
north 58    rd_req_hdr[57]           read requests        input     M7    10.832
north 59    rd_req_hdr[58]           read requests        input     M5    10.908
north 60    rd_req_hdr[59]           read requests        input     M7    11.088
north 61    rd_req_hdr[60]           read requests        input     M5    11.196
north 62    rd_req_hdr[61]           read requests        input     M7    11.344
north 63    rd_req_hdr[62]           read requests        input     M5    11.436
north 64    rd_req_hdr[63]           read requests        input     M7    11.600
north 65    rd_req_hdr[64]           read requests        input     M5    11.676
north 66    rd_req_hdr[65]           read requests        input     M7    11.856
north 67    rd_req_hdr[66]           read requests        input     M5    11.964
north 68    rd_req_hdr[67]           read requests        input     M7    12.112
north 69    rd_req_hdr[68]           read requests        input     M5    12.204
north 70    rd_req_hdr[69]           read requests        input     M7    12.368
north 71    rd_req_hdr[70]           read requests        input     M5    12.444
north 72    rd_req_hdr[71]           read requests        input     M7    12.624
north 73    rd_req_hdr[72]           read requests        input     M5    12.732
north 74    rd_req_hdr[73]           read requests        input     M7    12.880
north 75    rd_req_hdr[74]           read requests        input     M5    12.972
north 76    rd_req_hdr[75]           read requests        input     M7    13.136
north 77    rd_req_hdr[76]           read requests        input     M5    13.212
north 78    rd_req_hdr[77]           read requests        input     M7    13.392
north 79    rd_req_hdr[78]           read requests        input     M5    13.500
north 80    rd_req_hdr[79]           read requests        input     M7    13.648
north 81    rd_req_hdr[80]           read requests        input     M5    13.740
north 82    rd_req_hdr[81]           read requests        input     M7    13.904
north 83    rd_req_hdr[82]           read requests        input     M5    13.980
north 84    rd_req_hdr[83]           read requests        input     M7    14.160
north 85    rd_req_hdr[84]           read requests        input     M5    14.268
north 86    rd_req_hdr[85]           read requests        input     M7    14.416
north 87    rd_req_hdr[86]           read requests        input     M5    14.508
north 88    rd_req_hdr[87]           read requests        input     M7    14.672
north 89    rd_req_hdr[88]           read requests        input     M5    14.748
north 90    rd_req_hdr[89]           read requests        input     M7    14.928
north 91    rd_req_hdr[90]           read requests        input     M5    15.036
north 92    rd_req_hdr[91]           read requests        input     M7    15.184
north 93    rd_req_hdr[92]           read requests        input     M5    15.276
north 94    rd_req_hdr[93]           read requests        input     M7    15.440
north 95    rd_req_hdr[94]           read requests        input     M5    15.516
north 96    rd_req_hdr[95]           read requests        input     M7    15.696
north 97    rd_req_hdr[96]           read requests        input     M5    15.804
north 98    rd_req_hdr[97]           read requests        input     M7    15.952
north 99    rd_req_hdr[98]           read requests        input     M5    16.044
north 100   rd_req_hdr[99]           read requests        input     M7    16.208
north 101   rd_req_hdr[100]          read requests        input     M5    16.284
north 102   rd_req_hdr[101]          read requests        input     M7    16.464
north 103   rd_req_hdr[102]          read requests        input     M5    16.572
north 104   rd_req_hdr[103]          read requests        input     M7    16.720
north 105   rd_req_hdr[104]          read requests        input     M5    16.812
north 106   rd_req_hdr[105]          read requests        input     M7    16.976
north 107   rd_req_hdr[106]          read requests        input     M5    17.052
north 108   rd_req_hdr[107]          read requests        input     M7    17.232
north 109   rd_req_hdr[108]          read requests        input     M5    17.340
north 110   rd_req_hdr[109]          read requests        input     M7    17.488
north 111   rd_req_hdr[110]          read requests        input     M5    17.580
north 112   rd_req_hdr[111]          read requests        input     M7    17.744
north 113   rd_req_hdr[112]          read requests        input     M5    17.820
north 114   rd_req_hdr[113]          read requests        input     M7    18.000
north 115   rd_req_hdr[114]          read requests        input     M5    18.108
north 116   rd_req_hdr[115]          read requests        input     M7    18.256
north 117   rd_req_hdr[116]          read requests        input     M5    18.348
north 118   rd_req_hdr[117]          read requests        input     M7    18.512
north 119   rd_req_hdr[118]          read requests        input     M5    18.588
north 120   rd_req_hdr[119]          read requests        input     M7    18.768
north 121   rd_req_hdr[120]          read requests        input     M5    18.876
north 122   rd_req_hdr[121]          read requests        input     M7    19.024
north 123   rd_req_hdr[122]          read requests        input     M5    19.116
north 124   rd_req_hdr[123]          read requests        input     M7    19.280
north 125   rd_req_hdr[124]          read requests        input     M5    19.356
north 126   rd_req_hdr[125]          read requests        input     M7    19.536
north 127   rd_req_hdr[126]          read requests        input     M5    19.644
north 128   rd_req_hdr[127]          read requests        input     M7    19.792
north 129   rd_req_ready             read requests        output    M5    19.884
north 130   rd_req_valid             read requests        input     M7    20.048
north 131   sub_req_hdr[0]           sub-requests         output    M5    20.124
north 132   sub_req_hdr[1]           sub-requests         output    M7    20.304
north 133   sub_req_hdr[2]           sub-requests         output    M5    20.412
north 134   sub_req_hdr[3]           sub-requests         output    M7    20.560
north 135   sub_req_hdr[4]           sub-requests         output    M5    20.652
north 136   sub_req_hdr[5]           sub-requests         output    M7    20.816
north 137   sub_req_hdr[6]           sub-requests         output    M5    20.892
north 138   sub_req_hdr[7]           sub-requests         output    M7    21.072
north 139   sub_req_hdr[8]           sub-requests         output    M5    21.180
north 140   sub_req_hdr[9]           sub-requests         output    M7    21.328
north 141   sub_req_hdr[10]          sub-requests         output    M5    21.420
north 142   sub_req_hdr[11]          sub-requests         output    M7    21.584
north 143   sub_req_hdr[12]          sub-requests         output    M5    21.660
north 144   sub_req_hdr[13]          sub-requests         output    M7    21.840
north 145   sub_req_hdr[14]          sub-requests         output    M5    21.948
north 146   sub_req_hdr[15]          sub-requests         output    M7    22.096
north 147   sub_req_hdr[16]          sub-requests         output    M5    22.188
north 148   sub_req_hdr[17]          sub-requests         output    M7    22.352
north 149   sub_req_hdr[18]          sub-requests         output    M5    22.428
north 150   sub_req_hdr[19]          sub-requests         output    M7    22.608
north 151   sub_req_hdr[20]          sub-requests         output    M5    22.716
north 152   sub_req_hdr[21]          sub-requests         output    M7    22.864
north 153   sub_req_hdr[22]          sub-requests         output    M5    22.956
north 154   sub_req_hdr[23]          sub-requests         output    M7    23.120
north 155   sub_req_hdr[24]          sub-requests         output    M5    23.196
north 156   sub_req_hdr[25]          sub-requests         output    M7    23.376
north 157   sub_req_hdr[26]          sub-requests         output    M5    23.484
north 158   sub_req_hdr[27]          sub-requests         output    M7    23.632
north 159   sub_req_hdr[28]          sub-requests         output    M5    23.724
north 160   sub_req_hdr[29]          sub-requests         output    M7    23.888
north 161   sub_req_hdr[30]          sub-requests         output    M5    23.964
north 162   sub_req_hdr[31]          sub-requests         output    M7    24.144
north 163   sub_req_hdr[32]          sub-requests         output    M5    24.252
north 164   sub_req_hdr[33]          sub-requests         output    M7    24.400
north 165   sub_req_hdr[34]          sub-requests         output    M5    24.492
north 166   sub_req_hdr[35]          sub-requests         output    M7    24.656
north 167   sub_req_hdr[36]          sub-requests         output    M5    24.732
north 168   sub_req_hdr[37]          sub-requests         output    M7    24.912
north 169   sub_req_hdr[38]          sub-requests         output    M5    25.020
north 170   sub_req_hdr[39]          sub-requests         output    M7    25.168
north 171   sub_req_hdr[40]          sub-requests         output    M5    25.260
north 172   sub_req_hdr[41]          sub-requests         output    M7    25.424
north 173   sub_req_hdr[42]          sub-requests         output    M5    25.500
north 174   sub_req_hdr[43]          sub-requests         output    M7    25.680
north 175   sub_req_hdr[44]          sub-requests         output    M5    25.788
north 176   sub_req_hdr[45]          sub-requests         output    M7    25.936
north 177   sub_req_hdr[46]          sub-requests         output    M5    26.028
north 178   sub_req_hdr[47]          sub-requests         output    M7    26.192
north 179   sub_req_hdr[48]          sub-requests         output    M5    26.268
north 180   sub_req_hdr[49]          sub-requests         output    M7    26.448
north 181   sub_req_hdr[50]          sub-requests         output    M5    26.556
north 182   sub_req_hdr[51]          sub-requests         output    M7    26.704
north 183   sub_req_hdr[52]          sub-requests         output    M5    26.796
north 184   sub_req_hdr[53]          sub-requests         output    M7    26.960
north 185   sub_req_hdr[54]          sub-requests         output    M5    27.036
north 186   sub_req_hdr[55]          sub-requests         output    M7    27.216
north 187   sub_req_hdr[56]          sub-requests         output    M5    27.324
north 188   sub_req_hdr[57]          sub-requests         output    M7    27.472
north 189   sub_req_hdr[58]          sub-requests         output    M5    27.564
north 190   sub_req_hdr[59]          sub-requests         output    M7    27.728
north 191   sub_req_hdr[60]          sub-requests         output    M5    27.804
north 192   sub_req_hdr[61]          sub-requests         output    M7    27.984
north 193   sub_req_hdr[62]          sub-requests         output    M5    28.092
north 194   sub_req_hdr[63]          sub-requests         output    M7    28.240
north 195   sub_req_hdr[64]          sub-requests         output    M5    28.332
north 196   sub_req_hdr[65]          sub-requests         output    M7    28.496
north 197   sub_req_hdr[66]          sub-requests         output    M5    28.572
north 198   sub_req_hdr[67]          sub-requests         output    M7    28.752
north 199   sub_req_hdr[68]          sub-requests         output    M5    28.860
north 200   sub_req_hdr[69]          sub-requests         output    M7    29.008
north 201   sub_req_hdr[70]          sub-requests         output    M5    29.100
north 202   sub_req_hdr[71]          sub-requests         output    M7    29.264
north 203   sub_req_hdr[72]          sub-requests         output    M5    29.340
north 204   sub_req_hdr[73]          sub-requests         output    M7    29.520
north 205   sub_req_hdr[74]          sub-requests         output    M5    29.628
north 206   sub_req_hdr[75]          sub-requests         output    M7    29.776
north 207   sub_req_hdr[76]          sub-requests         output    M5    29.868
north 208   sub_req_hdr[77]          sub-requests         output    M7    30.032
north 209   sub_req_hdr[78]          sub-requests         output    M5    30.108
north 210   sub_req_hdr[79]          sub-requests         output    M7    30.288
north 211   sub_req_hdr[80]          sub-requests         output    M5    30.396
north 212   sub_req_hdr[81]          sub-requests         output    M7    30.544
north 213   sub_req_hdr[82]          sub-requests         output    M5    30.636
north 214   sub_req_hdr[83]          sub-requests         output    M7    30.800
north 215   sub_req_hdr[84]          sub-requests         output    M5    30.876
north 216   sub_req_hdr[85]          sub-requests         output    M7    31.056
north 217   sub_req_hdr[86]          sub-requests         output    M5    31.164
north 218   sub_req_hdr[87]          sub-requests         output    M7    31.312
north 219   sub_req_hdr[88]          sub-requests         output    M5    31.404
north 220   sub_req_hdr[89]          sub-requests         output    M7    31.568
north 221   sub_req_hdr[90]          sub-requests         output    M5    31.644
north 222   sub_req_hdr[91]          sub-requests         output    M7    31.824
north 223   sub_req_hdr[92]          sub-requests         output    M5    31.932
north 224   sub_req_hdr[93]          sub-requests         output    M7    32.080
north 225   sub_req_hdr[94]          sub-requests         output    M5    32.172
north 226   sub_req_hdr[95]          sub-requests         output    M7    32.336
north 227   sub_req_hdr[96]          sub-requests         output    M5    32.412
north 228   sub_req_hdr[97]          sub-requests         output    M7    32.592
north 229   sub_req_hdr[98]          sub-requests         output    M5    32.700
north 230   sub_req_hdr[99]          sub-requests         output    M7    32.848
north 231   sub_req_hdr[100]         sub-requests         output    M5    32.940
north 232   sub_req_hdr[101]         sub-requests         output    M7    33.104
north 233   sub_req_hdr[102]         sub-requests         output    M5    33.180
north 234   sub_req_hdr[103]         sub-requests         output    M7    33.360
north 235   sub_req_hdr[104]         sub-requests         output    M5    33.468
north 236   sub_req_hdr[105]         sub-requests         output    M7    33.616
north 237   sub_req_hdr[106]         sub-requests         output    M5    33.708
north 238   sub_req_hdr[107]         sub-requests         output    M7    33.872
north 239   sub_req_hdr[108]         sub-requests         output    M5    33.948
north 240   sub_req_hdr[109]         sub-requests         output    M7    34.128
north 241   sub_req_hdr[110]         sub-requests         output    M5    34.236
north 242   sub_req_hdr[111]         sub-requests         output    M7    34.384
north 243   sub_req_hdr[112]         sub-requests         output    M5    34.476
north 244   sub_req_hdr[113]         sub-requests         output    M7    34.640
north 245   sub_req_hdr[114]         sub-requests         output    M5    34.716
north 246   sub_req_hdr[115]         sub-requests         output    M7    34.896
north 247   sub_req_hdr[116]         sub-requests         output    M5    35.004
north 248   sub_req_hdr[117]         sub-requests         output    M7    35.152
north 249   sub_req_hdr[118]         sub-requests         output    M5    35.244
north 250   sub_req_hdr[119]         sub-requests         output    M7    35.408
north 251   sub_req_hdr[120]         sub-requests         output    M5    35.484
north 252   sub_req_hdr[121]         sub-requests         output    M7    35.664
north 253   sub_req_hdr[122]         sub-requests         output    M5    35.772
north 254   sub_req_hdr[123]         sub-requests         output    M7    35.920
north 255   sub_req_hdr[124]         sub-requests         output    M5    36.012
north 256   sub_req_hdr[125]         sub-requests         output    M7    36.176
north 257   sub_req_hdr[126]         sub-requests         output    M5    36.252
north 258   sub_req_hdr[127]         sub-requests         output    M7    36.432
north 259   sub_req_ready            sub-requests         input     M5    36.540
north 260   sub_req_valid            sub-requests         output    M7    36.688
east  1     cpl_out_active           completion egress    output    M4    64.524
east  2     cpl_out_credit           completion egress    input     M6    64.784
east  3     cpl_out_data[0]          completion egress    output    M4    65.052
east  4     cpl_out_data[1]          completion egress    output    M6    65.296
east  5     cpl_out_data[2]          completion egress    output    M4    65.532
east  6     cpl_out_data[3]          completion egress    output    M6    65.808
east  7     cpl_out_data[4]          completion egress    output    M4    66.060
east  8     cpl_out_data[5]          completion egress    output    M6    66.320
east  9     cpl_out_data[6]          completion egress    output    M4    66.588
east  10    cpl_out_data[7]          completion egress    output    M6    66.832
east  11    cpl_out_data[8]          completion egress    output    M4    67.068
east  12    cpl_out_data[9]          completion egress    output    M6    67.344
east  13    cpl_out_data[10]         completion egress    output    M4    67.596
east  14    cpl_out_data[11]         completion egress    output    M6    67.856
east  15    cpl_out_data[12]         completion egress    output    M4    68.124
east  16    cpl_out_data[13]         completion egress    output    M6    68.368
east  17    cpl_out_data[14]         completion egress    output    M4    68.604
east  18    cpl_out_data[15]         completion egress    output    M6    68.880
east  19    cpl_out_data[16]         completion egress    output    M4    69.132
east  20    cpl_out_data[17]         completion egress    output    M6    69.392
east  21    cpl_out_data[18]         completion egress    output    M4    69.660
east  22    cpl_out_data[19]         completion egress    output    M6    69.904
east  23    cpl_out_data[20]         completion egress    output    M4    70.140
east  24    cpl_out_data[21]         completion egress    output    M6    70.416
east  25    cpl_out_data[22]         completion egress    output    M4    70.668
east  26    cpl_out_data[23]         completion egress    output    M6    70.928
east  27    cpl_out_data[24]         completion egress    output    M4    71.196
east  28    cpl_out_data[25]         completion egress    output    M6    71.440
east  29    cpl_out_data[26]         completion egress    output    M4    71.676
east  30    cpl_out_data[27]         completion egress    output    M6    71.952
east  31    cpl_out_data[28]         completion egress    output    M4    72.204
east  32    cpl_out_data[29]         completion egress    output    M6    72.464
east  33    cpl_out_data[30]         completion egress    output    M4    72.732
east  34    cpl_out_data[31]         completion egress    output    M6    72.976
east  35    cpl_out_data[32]         completion egress    output    M4    73.212
east  36    cpl_out_data[33]         completion egress    output    M6    73.488
east  37    cpl_out_data[34]         completion egress    output    M4    73.740
east  38    cpl_out_data[35]         completion egress    output    M6    74.000
east  39    cpl_out_data[36]         completion egress    output    M4    74.268
east  40    cpl_out_data[37]         completion egress    output    M6    74.512
east  41    cpl_out_data[38]         completion egress    output    M4    74.748
east  42    cpl_out_data[39]         completion egress    output    M6    75.024
east  43    cpl_out_data[40]         completion egress    output    M4    75.276
east  44    cpl_out_data[41]         completion egress    output    M6    75.536
east  45    cpl_out_data[42]         completion egress    output    M4    75.804
east  46    cpl_out_data[43]         completion egress    output    M6    76.048
east  47    cpl_out_data[44]         completion egress    output    M4    76.284
east  48    cpl_out_data[45]         completion egress    output    M6    76.560
east  49    cpl_out_data[46]         completion egress    output    M4    76.812
east  50    cpl_out_data[47]         completion egress    output    M6    77.072
east  51    cpl_out_data[48]         completion egress    output    M4    77.340
east  52    cpl_out_data[49]         completion egress    output    M6    77.584
east  53    cpl_out_data[50]         completion egress    output    M4    77.820
east  54    cpl_out_data[51]         completion egress    output    M6    78.096
east  55    cpl_out_data[52]         completion egress    output    M4    78.348
east  56    cpl_out_data[53]         completion egress    output    M6    78.608
east  57    cpl_out_data[54]         completion egress    output    M4    78.876
east  58    cpl_out_data[55]         completion egress    output    M6    79.120
east  59    cpl_out_data[56]         completion egress    output    M4    79.356
east  60    cpl_out_data[57]         completion egress    output    M6    79.632
east  61    cpl_out_data[58]         completion egress    output    M4    79.884
east  62    cpl_out_data[59]         completion egress    output    M6    80.144
east  63    cpl_out_data[60]         completion egress    output    M4    80.412
east  64    cpl_out_data[61]         completion egress    output    M6    80.656
east  65    cpl_out_data[62]         completion egress    output    M4    80.892
east  66    cpl_out_data[63]         completion egress    output    M6    81.168
east  67    cpl_out_data[64]         completion egress    output    M4    81.420
east  68    cpl_out_data[65]         completion egress    output    M6    81.680
east  69    cpl_out_data[66]         completion egress    output    M4    81.948
east  70    cpl_out_data[67]         completion egress    output    M6    82.192
east  71    cpl_out_data[68]         completion egress    output    M4    82.428
east  72    cpl_out_data[69]         completion egress    output    M6    82.704
east  73    cpl_out_data[70]         completion egress    output    M4    82.956
east  74    cpl_out_data[71]         completion egress    output    M6    83.216
east  75    cpl_out_data[72]         completion egress    output    M4    83.484
east  76    cpl_out_data[73]         completion egress    output    M6    83.728
east  77    cpl_out_data[74]         completion egress    output    M4    83.964
east  78    cpl_out_data[75]         completion egress    output    M6    84.240
east  79    cpl_out_data[76]         completion egress    output    M4    84.492
east  80    cpl_out_data[77]         completion egress    output    M6    84.752
east  81    cpl_out_data[78]         completion egress    output    M4    85.020
east  82    cpl_out_data[79]         completion egress    output    M6    85.264
east  83    cpl_out_data[80]         completion egress    output    M4    85.500
east  84    cpl_out_data[81]         completion egress    output    M6    85.776
east  85    cpl_out_data[82]         completion egress    output    M4    86.028
east  86    cpl_out_data[83]         completion egress    output    M6    86.288
east  87    cpl_out_data[84]         completion egress    output    M4    86.556
east  88    cpl_out_data[85]         completion egress    output    M6    86.800
east  89    cpl_out_data[86]         completion egress    output    M4    87.036
east  90    cpl_out_data[87]         completion egress    output    M6    87.312
east  91    cpl_out_data[88]         completion egress    output    M4    87.564
east  92    cpl_out_data[89]         completion egress    output    M6    87.824
east  93    cpl_out_data[90]         completion egress    output    M4    88.092
east  94    cpl_out_data[91]         completion egress    output    M6    88.336
east  95    cpl_out_data[92]         completion egress    output    M4    88.572
east  96    cpl_out_data[93]         completion egress    output    M6    88.848
east  97    cpl_out_data[94]         completion egress    output    M4    89.100
east  98    cpl_out_data[95]         completion egress    output    M6    89.360
east  99    cpl_out_data[96]         completion egress    output    M4    89.628
east  100   cpl_out_data[97]         completion egress    output    M6    89.872
east  101   cpl_out_data[98]         completion egress    output    M4    90.108
east  102   cpl_out_data[99]         completion egress    output    M6    90.384
east  103   cpl_out_data[100]        completion egress    output    M4    90.636
east  104   cpl_out_data[101]        completion egress    output    M6    90.896
east  105   cpl_out_data[102]        completion egress    output    M4    91.164
east  106   cpl_out_data[103]        completion egress    output    M6    91.408
east  107   cpl_out_data[104]        completion egress    output    M4    91.644
east  108   cpl_out_data[105]        completion egress    output    M6    91.920
east  109   cpl_out_data[106]        completion egress    output    M4    92.172
east  110   cpl_out_data[107]        completion egress    output    M6    92.432
east  111   cpl_out_data[108]        completion egress    output    M4    92.700
east  112   cpl_out_data[109]        completion egress    output    M6    92.944
east  113   cpl_out_data[110]        completion egress    output    M4    93.180
east  114   cpl_out_data[111]        completion egress    output    M6    93.456
east  115   cpl_out_data[112]        completion egress    output    M4    93.708
east  116   cpl_out_data[113]        completion egress    output    M6    93.968
east  117   cpl_out_data[114]        completion egress    output    M4    94.236
east  118   cpl_out_data[115]        completion egress    output    M6    94.480
east  119   cpl_out_data[116]        completion egress    output    M4    94.716
east  120   cpl_out_data[117]        completion egress    output    M6    94.992
east  121   cpl_out_data[118]        completion egress    output    M4    95.244
east  122   cpl_out_data[119]        completion egress    output    M6    95.504
east  123   cpl_out_data[120]        completion egress    output    M4    95.772
east  124   cpl_out_data[121]        completion egress    output    M6    96.016
east  125   cpl_out_data[122]        completion egress    output    M4    96.252
east  126   cpl_out_data[123]        completion egress    output    M6    96.528
east  127   cpl_out_data[124]        completion egress    output    M4    96.780
east  128   cpl_out_data[125]        completion egress    output    M6    97.040
east  129   cpl_out_data[126]        completion egress    output    M4    97.308
east  130   cpl_out_data[127]        completion egress    output    M6    97.552
east  131   cpl_out_data[128]        completion egress    output    M4    97.788
east  132   cpl_out_data[129]        completion egress    output    M6    98.064
east  133   cpl_out_data[130]        completion egress    output    M4    98.316
east  134   cpl_out_data[131]        completion egress    output    M6    98.576
east  135   cpl_out_data[132]        completion egress    output    M4    98.844
east  136   cpl_out_data[133]        completion egress    output    M6    99.088
east  137   cpl_out_data[134]        completion egress    output    M4    99.324
east  138   cpl_out_data[135]        completion egress    output    M6    99.600
east  139   cpl_out_data[136]        completion egress    output    M4    99.852
east  140   cpl_out_data[137]        completion egress    output    M6    100.112
east  141   cpl_out_data[138]        completion egress    output    M4    100.380
east  142   cpl_out_data[139]        completion egress    output    M6    100.624
east  143   cpl_out_data[140]        completion egress    output    M4    100.860
east  144   cpl_out_data[141]        completion egress    output    M6    101.136
east  145   cpl_out_data[142]        completion egress    output    M4    101.388
east  146   cpl_out_data[143]        completion egress    output    M6    101.648
east  147   cpl_out_data[144]        completion egress    output    M4    101.916
east  148   cpl_out_data[145]        completion egress    output    M6    102.160
east  149   cpl_out_data[146]        completion egress    output    M4    102.396
east  150   cpl_out_data[147]        completion egress    output    M6    102.672
east  151   cpl_out_data[148]        completion egress    output    M4    102.924
east  152   cpl_out_data[149]        completion egress    output    M6    103.184
east  153   cpl_out_data[150]        completion egress    output    M4    103.452
east  154   cpl_out_data[151]        completion egress    output    M6    103.696
east  155   cpl_out_data[152]        completion egress    output    M4    103.932
east  156   cpl_out_data[153]        completion egress    output    M6    104.208
east  157   cpl_out_data[154]        completion egress    output    M4    104.460
east  158   cpl_out_data[155]        completion egress    output    M6    104.720
east  159   cpl_out_data[156]        completion egress    output    M4    104.988
east  160   cpl_out_data[157]        completion egress    output    M6    105.232
east  161   cpl_out_data[158]        completion egress    output    M4    105.468
east  162   cpl_out_data[159]        completion egress    output    M6    105.744
east  163   cpl_out_data[160]        completion egress    output    M4    105.996
east  164   cpl_out_data[161]        completion egress    output    M6    106.256
east  165   cpl_out_data[162]        completion egress    output    M4    106.524
east  166   cpl_out_data[163]        completion egress    output    M6    106.768
east  167   cpl_out_data[164]        completion egress    output    M4    107.004
east  168   cpl_out_data[165]        completion egress    output    M6    107.280
east  169   cpl_out_data[166]        completion egress    output    M4    107.532
east  170   cpl_out_data[167]        completion egress    output    M6    107.792
east  171   cpl_out_data[168]        completion egress    output    M4    108.060
east  172   cpl_out_data[169]        completion egress    output    M6    108.304
east  173   cpl_out_data[170]        completion egress    output    M4    108.540
east  174   cpl_out_data[171]        completion egress    output    M6    108.816
east  175   cpl_out_data[172]        completion egress    output    M4    109.068
east  176   cpl_out_data[173]        completion egress    output    M6    109.328
east  177   cpl_out_data[174]        completion egress    output    M4    109.596
east  178   cpl_out_data[175]        completion egress    output    M6    109.840
east  179   cpl_out_data[176]        completion egress    output    M4    110.076
east  180   cpl_out_data[177]        completion egress    output    M6    110.352
east  181   cpl_out_data[178]        completion egress    output    M4    110.604
east  182   cpl_out_data[179]        completion egress    output    M6    110.864
east  183   cpl_out_data[180]        completion egress    output    M4    111.132
east  184   cpl_out_data[181]        completion egress    output    M6    111.376
east  185   cpl_out_data[182]        completion egress    output    M4    111.612
east  186   cpl_out_data[183]        completion egress    output    M6    111.888
east  187   cpl_out_data[184]        completion egress    output    M4    112.140
east  188   cpl_out_data[185]        completion egress    output    M6    112.400
east  189   cpl_out_data[186]        completion egress    output    M4    112.668
east  190   cpl_out_data[187]        completion egress    output    M6    112.912
east  191   cpl_out_data[188]        completion egress    output    M4    113.148
east  192   cpl_out_data[189]        completion egress    output    M6    113.424
east  193   cpl_out_data[190]        completion egress    output    M4    113.676
east  194   cpl_out_data[191]        completion egress    output    M6    113.936
east  195   cpl_out_data[192]        completion egress    output    M4    114.204
east  196   cpl_out_data[193]        completion egress    output    M6    114.448
east  197   cpl_out_data[194]        completion egress    output    M4    114.684
east  198   cpl_out_data[195]        completion egress    output    M6    114.960
east  199   cpl_out_data[196]        completion egress    output    M4    115.212
east  200   cpl_out_data[197]        completion egress    output    M6    115.472
east  201   cpl_out_data[198]        completion egress    output    M4    115.740
east  202   cpl_out_data[199]        completion egress    output    M6    115.984
east  203   cpl_out_data[200]        completion egress    output    M4    116.220
east  204   cpl_out_data[201]        completion egress    output    M6    116.496
east  205   cpl_out_data[202]        completion egress    output    M4    116.748
east  206   cpl_out_data[203]        completion egress    output    M6    117.008
east  207   cpl_out_data[204]        completion egress    output    M4    117.276
east  208   cpl_out_data[205]        completion egress    output    M6    117.520
east  209   cpl_out_data[206]        completion egress    output    M4    117.756
east  210   cpl_out_data[207]        completion egress    output    M6    118.032
east  211   cpl_out_data[208]        completion egress    output    M4    118.284
east  212   cpl_out_data[209]        completion egress    output    M6    118.544
east  213   cpl_out_data[210]        completion egress    output    M4    118.812
east  214   cpl_out_data[211]        completion egress    output    M6    119.056
east  215   cpl_out_data[212]        completion egress    output    M4    119.292
east  216   cpl_out_data[213]        completion egress    output    M6    119.568
east  217   cpl_out_data[214]        completion egress    output    M4    119.820
east  218   cpl_out_data[215]        completion egress    output    M6    120.080
east  219   cpl_out_data[216]        completion egress    output    M4    120.348
east  220   cpl_out_data[217]        completion egress    output    M6    120.592
east  221   cpl_out_data[218]        completion egress    output    M4    120.828
east  222   cpl_out_data[219]        completion egress    output    M6    121.104
east  223   cpl_out_data[220]        completion egress    output    M4    121.356
east  224   cpl_out_data[221]        completion egress    output    M6    121.616
east  225   cpl_out_data[222]        completion egress    output    M4    121.884
east  226   cpl_out_data[223]        completion egress    output    M6    122.128
east  227   cpl_out_data[224]        completion egress    output    M4    122.364
east  228   cpl_out_data[225]        completion egress    output    M6    122.640
east  229   cpl_out_data[226]        completion egress    output    M4    122.892
east  230   cpl_out_data[227]        completion egress    output    M6    123.152
east  231   cpl_out_data[228]        completion egress    output    M4    123.420
east  232   cpl_out_data[229]        completion egress    output    M6    123.664
east  233   cpl_out_data[230]        completion egress    output    M4    123.900
east  234   cpl_out_data[231]        completion egress    output    M6    124.176
east  235   cpl_out_data[232]        completion egress    output    M4    124.428
east  236   cpl_out_data[233]        completion egress    output    M6    124.688
east  237   cpl_out_data[234]        completion egress    output    M4    124.956
east  238   cpl_out_data[235]        completion egress    output    M6    125.200
east  239   cpl_out_data[236]        completion egress    output    M4    125.436
east  240   cpl_out_data[237]        completion egress    output    M6    125.712
east  241   cpl_out_data[238]        completion egress    output    M4    125.964
east  242   cpl_out_data[239]        completion egress    output    M6    126.224
east  243   cpl_out_data[240]        completion egress    output    M4    126.492
east  244   cpl_out_data[241]        completion egress    output    M6    126.736
east  245   cpl_out_data[242]        completion egress    output    M4    126.972
east  246   cpl_out_data[243]        completion egress    output    M6    127.248
east  247   cpl_out_data[244]        completion egress    output    M4    127.500
east  248   cpl_out_data[245]        completion egress    output    M6    127.760
east  249   cpl_out_data[246]        completion egress    output    M4    128.028
east  250   cpl_out_data[247]        completion egress    output    M6    128.272
east  251   cpl_out_data[248]        completion egress    output    M4    128.508
east  252   cpl_out_data[249]        completion egress    output    M6    128.784
east  253   cpl_out_data[250]        completion egress    output    M4    129.036
east  254   cpl_out_data[251]        completion egress    output    M6    129.296
east  255   cpl_out_data[252]        completion egress    output    M4    129.564
east  256   cpl_out_data[253]        completion egress    output    M6    129.808
east  257   cpl_out_data[254]        completion egress    output    M4    130.044
east  258   cpl_out_data[255]        completion egress    output    M6    130.320
east  259   cpl_out_data[256]        completion egress    output    M4    130.572
east  260   cpl_out_data[257]        completion egress    output    M6    130.832
east  261   cpl_out_data[258]        completion egress    output    M4    131.100
east  262   cpl_out_data[259]        completion egress    output    M6    131.344
east  263   cpl_out_data[260]        completion egress    output    M4    131.580
east  264   cpl_out_data[261]        completion egress    output    M6    131.856
east  265   cpl_out_data[262]        completion egress    output    M4    132.108
east  266   cpl_out_data[263]        completion egress    output    M6    132.368
east  267   cpl_out_data[264]        completion egress    output    M4    132.636
east  268   cpl_out_data[265]        completion egress    output    M6    132.880
east  269   cpl_out_data[266]        completion egress    output    M4    133.116
east  270   cpl_out_data[267]        completion egress    output    M6    133.392
east  271   cpl_out_data[268]        completion egress    output    M4    133.644
east  272   cpl_out_data[269]        completion egress    output    M6    133.904
east  273   cpl_out_data[270]        completion egress    output    M4    134.172
east  274   cpl_out_data[271]        completion egress    output    M6    134.416
east  275   cpl_out_data[272]        completion egress    output    M4    134.652
east  276   cpl_out_data[273]        completion egress    output    M6    134.928
east  277   cpl_out_data[274]        completion egress    output    M4    135.180
east  278   cpl_out_data[275]        completion egress    output    M6    135.440
east  279   cpl_out_data[276]        completion egress    output    M4    135.708
east  280   cpl_out_data[277]        completion egress    output    M6    135.952
east  281   cpl_out_data[278]        completion egress    output    M4    136.188
east  282   cpl_out_data[279]        completion egress    output    M6    136.464
east  283   cpl_out_data[280]        completion egress    output    M4    136.716
east  284   cpl_out_data[281]        completion egress    output    M6    136.976
east  285   cpl_out_data[282]        completion egress    output    M4    137.244
east  286   cpl_out_data[283]        completion egress    output    M6    137.488
east  287   cpl_out_data[284]        completion egress    output    M4    137.724
east  288   cpl_out_data[285]        completion egress    output    M6    138.000
east  289   cpl_out_data[286]        completion egress    output    M4    138.252
east  290   cpl_out_data[287]        completion egress    output    M6    138.512
east  291   cpl_out_data[288]        completion egress    output    M4    138.780
east  292   cpl_out_data[289]        completion egress    output    M6    139.024
east  293   cpl_out_data[290]        completion egress    output    M4    139.260
east  294   cpl_out_data[291]        completion egress    output    M6    139.536
east  295   cpl_out_data[292]        completion egress    output    M4    139.788
east  296   cpl_out_data[293]        completion egress    output    M6    140.048
east  297   cpl_out_data[294]        completion egress    output    M4    140.316
east  298   cpl_out_data[295]        completion egress    output    M6    140.560
east  299   cpl_out_data[296]        completion egress    output    M4    140.796
east  300   cpl_out_data[297]        completion egress    output    M6    141.072
east  301   cpl_out_data[298]        completion egress    output    M4    141.324
east  302   cpl_out_data[299]        completion egress    output    M6    141.584
east  303   cpl_out_data[300]        completion egress    output    M4    141.852
east  304   cpl_out_data[301]        completion egress    output    M6    142.096
east  305   cpl_out_data[302]        completion egress    output    M4    142.332
east  306   cpl_out_data[303]        completion egress    output    M6    142.608
east  307   cpl_out_data[304]        completion egress    output    M4    142.860
east  308   cpl_out_data[305]        completion egress    output    M6    143.120
east  309   cpl_out_data[306]        completion egress    output    M4    143.388
east  310   cpl_out_data[307]        completion egress    output    M6    143.632
east  311   cpl_out_data[308]        completion egress    output    M4    143.868
east  312   cpl_out_data[309]        completion egress    output    M6    144.144
east  313   cpl_out_data[310]        completion egress    output    M4    144.396
east  314   cpl_out_data[311]        completion egress    output    M6    144.656
east  315   cpl_out_data[312]        completion egress    output    M4    144.924
east  316   cpl_out_data[313]        completion egress    output    M6    145.168
east  317   cpl_out_data[314]        completion egress    output    M4    145.404
east  318   cpl_out_data[315]        completion egress    output    M6    145.680
east  319   cpl_out_data[316]        completion egress    output    M4    145.932
east  320   cpl_out_data[317]        completion egress    output    M6    146.192
east  321   cpl_out_data[318]        completion egress    output    M4    146.460
east  322   cpl_out_data[319]        completion egress    output    M6    146.704
east  323   cpl_out_data[320]        completion egress    output    M4    146.940
east  324   cpl_out_data[321]        completion egress    output    M6    147.216
east  325   cpl_out_data[322]        completion egress    output    M4    147.468
east  326   cpl_out_data[323]        completion egress    output    M6    147.728
east  327   cpl_out_data[324]        completion egress    output    M4    147.996
east  328   cpl_out_data[325]        completion egress    output    M6    148.240
east  329   cpl_out_data[326]        completion egress    output    M4    148.476
east  330   cpl_out_data[327]        completion egress    output    M6    148.752
east  331   cpl_out_data[328]        completion egress    output    M4    149.004
east  332   cpl_out_data[329]        completion egress    output    M6    149.264
east  333   cpl_out_data[330]        completion egress    output    M4    149.532
east  334   cpl_out_data[331]        completion egress    output    M6    149.776
east  335   cpl_out_data[332]        completion egress    output    M4    150.012
east  336   cpl_out_data[333]        completion egress    output    M6    150.288
east  337   cpl_out_data[334]        completion egress    output    M4    150.540
east  338   cpl_out_data[335]        completion egress    output    M6    150.800
east  339   cpl_out_data[336]        completion egress    output    M4    151.068
east  340   cpl_out_data[337]        completion egress    output    M6    151.312
east  341   cpl_out_data[338]        completion egress    output    M4    151.548
east  342   cpl_out_data[339]        completion egress    output    M6    151.824
east  343   cpl_out_data[340]        completion egress    output    M4    152.076
east  344   cpl_out_data[341]        completion egress    output    M6    152.336
east  345   cpl_out_data[342]        completion egress    output    M4    152.604
east  346   cpl_out_data[343]        completion egress    output    M6    152.848
east  347   cpl_out_data[344]        completion egress    output    M4    153.084
east  348   cpl_out_data[345]        completion egress    output    M6    153.360
east  349   cpl_out_data[346]        completion egress    output    M4    153.612
east  350   cpl_out_data[347]        completion egress    output    M6    153.872
east  351   cpl_out_data[348]        completion egress    output    M4    154.140
east  352   cpl_out_data[349]        completion egress    output    M6    154.384
east  353   cpl_out_data[350]        completion egress    output    M4    154.620
east  354   cpl_out_data[351]        completion egress    output    M6    154.896
east  355   cpl_out_data[352]        completion egress    output    M4    155.148
east  356   cpl_out_data[353]        completion egress    output    M6    155.408
east  357   cpl_out_data[354]        completion egress    output    M4    155.676
east  358   cpl_out_data[355]        completion egress    output    M6    155.920
east  359   cpl_out_data[356]        completion egress    output    M4    156.156
east  360   cpl_out_data[357]        completion egress    output    M6    156.432
east  361   cpl_out_data[358]        completion egress    output    M4    156.684
east  362   cpl_out_data[359]        completion egress    output    M6    156.944
east  363   cpl_out_data[360]        completion egress    output    M4    157.212
east  364   cpl_out_data[361]        completion egress    output    M6    157.456
east  365   cpl_out_data[362]        completion egress    output    M4    157.692
east  366   cpl_out_data[363]        completion egress    output    M6    157.968
east  367   cpl_out_data[364]        completion egress    output    M4    158.220
east  368   cpl_out_data[365]        completion egress    output    M6    158.480
east  369   cpl_out_data[366]        completion egress    output    M4    158.748
east  370   cpl_out_data[367]        completion egress    output    M6    158.992
east  371   cpl_out_data[368]        completion egress    output    M4    159.228
east  372   cpl_out_data[369]        completion egress    output    M6    159.504
east  373   cpl_out_data[370]        completion egress    output    M4    159.756
east  374   cpl_out_data[371]        completion egress    output    M6    160.016
east  375   cpl_out_data[372]        completion egress    output    M4    160.284
east  376   cpl_out_data[373]        completion egress    output    M6    160.528
east  377   cpl_out_data[374]        completion egress    output    M4    160.764
east  378   cpl_out_data[375]        completion egress    output    M6    161.040
east  379   cpl_out_data[376]        completion egress    output    M4    161.292
east  380   cpl_out_data[377]        completion egress    output    M6    161.552
east  381   cpl_out_data[378]        completion egress    output    M4    161.820
east  382   cpl_out_data[379]        completion egress    output    M6    162.064
east  383   cpl_out_data[380]        completion egress    output    M4    162.300
east  384   cpl_out_data[381]        completion egress    output    M6    162.576
east  385   cpl_out_data[382]        completion egress    output    M4    162.828
east  386   cpl_out_data[383]        completion egress    output    M6    163.088
east  387   cpl_out_data[384]        completion egress    output    M4    163.356
east  388   cpl_out_data[385]        completion egress    output    M6    163.600
east  389   cpl_out_data[386]        completion egress    output    M4    163.836
east  390   cpl_out_data[387]        completion egress    output    M6    164.112
east  391   cpl_out_data[388]        completion egress    output    M4    164.364
east  392   cpl_out_data[389]        completion egress    output    M6    164.624
east  393   cpl_out_data[390]        completion egress    output    M4    164.892
east  394   cpl_out_data[391]        completion egress    output    M6    165.136
east  395   cpl_out_data[392]        completion egress    output    M4    165.372
east  396   cpl_out_data[393]        completion egress    output    M6    165.648
east  397   cpl_out_data[394]        completion egress    output    M4    165.900
east  398   cpl_out_data[395]        completion egress    output    M6    166.160
east  399   cpl_out_data[396]        completion egress    output    M4    166.428
east  400   cpl_out_data[397]        completion egress    output    M6    166.672
east  401   cpl_out_data[398]        completion egress    output    M4    166.908
east  402   cpl_out_data[399]        completion egress    output    M6    167.184
east  403   cpl_out_data[400]        completion egress    output    M4    167.436
east  404   cpl_out_data[401]        completion egress    output    M6    167.696
east  405   cpl_out_data[402]        completion egress    output    M4    167.964
east  406   cpl_out_data[403]        completion egress    output    M6    168.208
east  407   cpl_out_data[404]        completion egress    output    M4    168.444
east  408   cpl_out_data[405]        completion egress    output    M6    168.720
east  409   cpl_out_data[406]        completion egress    output    M4    168.972
east  410   cpl_out_data[407]        completion egress    output    M6    169.232
east  411   cpl_out_data[408]        completion egress    output    M4    169.500
east  412   cpl_out_data[409]        completion egress    output    M6    169.744
east  413   cpl_out_data[410]        completion egress    output    M4    169.980
east  414   cpl_out_data[411]        completion egress    output    M6    170.256
east  415   cpl_out_data[412]        completion egress    output    M4    170.508
east  416   cpl_out_data[413]        completion egress    output    M6    170.768
east  417   cpl_out_data[414]        completion egress    output    M4    171.036
east  418   cpl_out_data[415]        completion egress    output    M6    171.280
east  419   cpl_out_data[416]        completion egress    output    M4    171.516
east  420   cpl_out_data[417]        completion egress    output    M6    171.792
east  421   cpl_out_data[418]        completion egress    output    M4    172.044
east  422   cpl_out_data[419]        completion egress    output    M6    172.304
east  423   cpl_out_data[420]        completion egress    output    M4    172.572
east  424   cpl_out_data[421]        completion egress    output    M6    172.816
east  425   cpl_out_data[422]        completion egress    output    M4    173.052
east  426   cpl_out_data[423]        completion egress    output    M6    173.328
east  427   cpl_out_data[424]        completion egress    output    M4    173.580
east  428   cpl_out_data[425]        completion egress    output    M6    173.840
east  429   cpl_out_data[426]        completion egress    output    M4    174.108
east  430   cpl_out_data[427]        completion egress    output    M6    174.352
east  431   cpl_out_data[428]        completion egress    output    M4    174.588
east  432   cpl_out_data[429]        completion egress    output    M6    174.864
east  433   cpl_out_data[430]        completion egress    output    M4    175.116
east  434   cpl_out_data[431]        completion egress    output    M6    175.376
east  435   cpl_out_data[432]        completion egress    output    M4    175.644
east  436   cpl_out_data[433]        completion egress    output    M6    175.888
east  437   cpl_out_data[434]        completion egress    output    M4    176.124
east  438   cpl_out_data[435]        completion egress    output    M6    176.400
east  439   cpl_out_data[436]        completion egress    output    M4    176.652
east  440   cpl_out_data[437]        completion egress    output    M6    176.912
east  441   cpl_out_data[438]        completion egress    output    M4    177.180
east  442   cpl_out_data[439]        completion egress    output    M6    177.424
east  443   cpl_out_data[440]        completion egress    output    M4    177.660
east  444   cpl_out_data[441]        completion egress    output    M6    177.936
east  445   cpl_out_data[442]        completion egress    output    M4    178.188
east  446   cpl_out_data[443]        completion egress    output    M6    178.448
east  447   cpl_out_data[444]        completion egress    output    M4    178.716
east  448   cpl_out_data[445]        completion egress    output    M6    178.960
east  449   cpl_out_data[446]        completion egress    output    M4    179.196
east  450   cpl_out_data[447]        completion egress    output    M6    179.472
east  451   cpl_out_data[448]        completion egress    output    M4    179.724
east  452   cpl_out_data[449]        completion egress    output    M6    179.984
east  453   cpl_out_data[450]        completion egress    output    M4    180.252
east  454   cpl_out_data[451]        completion egress    output    M6    180.496
east  455   cpl_out_data[452]        completion egress    output    M4    180.732
east  456   cpl_out_data[453]        completion egress    output    M6    181.008
east  457   cpl_out_data[454]        completion egress    output    M4    181.260
east  458   cpl_out_data[455]        completion egress    output    M6    181.520
east  459   cpl_out_data[456]        completion egress    output    M4    181.788
east  460   cpl_out_data[457]        completion egress    output    M6    182.032
east  461   cpl_out_data[458]        completion egress    output    M4    182.268
east  462   cpl_out_data[459]        completion egress    output    M6    182.544
east  463   cpl_out_data[460]        completion egress    output    M4    182.796
east  464   cpl_out_data[461]        completion egress    output    M6    183.056
east  465   cpl_out_data[462]        completion egress    output    M4    183.324
east  466   cpl_out_data[463]        completion egress    output    M6    183.568
east  467   cpl_out_data[464]        completion egress    output    M4    183.804
east  468   cpl_out_data[465]        completion egress    output    M6    184.080
east  469   cpl_out_data[466]        completion egress    output    M4    184.332
east  470   cpl_out_data[467]        completion egress    output    M6    184.592
east  471   cpl_out_data[468]        completion egress    output    M4    184.860
east  472   cpl_out_data[469]        completion egress    output    M6    185.104
east  473   cpl_out_data[470]        completion egress    output    M4    185.340
east  474   cpl_out_data[471]        completion egress    output    M6    185.616
east  475   cpl_out_data[472]        completion egress    output    M4    185.868
east  476   cpl_out_data[473]        completion egress    output    M6    186.128
east  477   cpl_out_data[474]        completion egress    output    M4    186.396
east  478   cpl_out_data[475]        completion egress    output    M6    186.640
east  479   cpl_out_data[476]        completion egress    output    M4    186.876
east  480   cpl_out_data[477]        completion egress    output    M6    187.152
east  481   cpl_out_data[478]        completion egress    output    M4    187.404
east  482   cpl_out_data[479]        completion egress    output    M6    187.664
east  483   cpl_out_data[480]        completion egress    output    M4    187.932
east  484   cpl_out_data[481]        completion egress    output    M6    188.176
east  485   cpl_out_data[482]        completion egress    output    M4    188.412
east  486   cpl_out_data[483]        completion egress    output    M6    188.688
east  487   cpl_out_data[484]        completion egress    output    M4    188.940
east  488   cpl_out_data[485]        completion egress    output    M6    189.200
east  489   cpl_out_data[486]        completion egress    output    M4    189.468
east  490   cpl_out_data[487]        completion egress    output    M6    189.712
east  491   cpl_out_data[488]        completion egress    output    M4    189.948
east  492   cpl_out_data[489]        completion egress    output    M6    190.224
east  493   cpl_out_data[490]        completion egress    output    M4    190.476
east  494   cpl_out_data[491]        completion egress    output    M6    190.736
east  495   cpl_out_data[492]        completion egress    output    M4    191.004
east  496   cpl_out_data[493]        completion egress    output    M6    191.248
east  497   cpl_out_data[494]        completion egress    output    M4    191.484
east  498   cpl_out_data[495]        completion egress    output    M6    191.760
east  499   cpl_out_data[496]        completion egress    output    M4    192.012
east  500   cpl_out_data[497]        completion egress    output    M6    192.272
east  501   cpl_out_data[498]        completion egress    output    M4    192.540
east  502   cpl_out_data[499]        completion egress    output    M6    192.784
east  503   cpl_out_data[500]        completion egress    output    M4    193.020
east  504   cpl_out_data[501]        completion egress    output    M6    193.296
east  505   cpl_out_data[502]        completion egress    output    M4    193.548
east  506   cpl_out_data[503]        completion egress    output    M6    193.808
east  507   cpl_out_data[504]        completion egress    output    M4    194.076
east  508   cpl_out_data[505]        completion egress    output    M6    194.320
east  509   cpl_out_data[506]        completion egress    output    M4    194.556
east  510   cpl_out_data[507]        completion egress    output    M6    194.832
east  511   cpl_out_data[508]        completion egress    output    M4    195.084
east  512   cpl_out_data[509]        completion egress    output    M6    195.344
east  513   cpl_out_data[510]        completion egress    output    M4    195.612
east  514   cpl_out_data[511]        completion egress    output    M6    195.856
east  515   cpl_out_eop              completion egress    output    M4    196.092
east  516   cpl_out_hdr[0]           completion egress    output    M6    196.368
east  517   cpl_out_hdr[1]           completion egress    output    M4    196.620
east  518   cpl_out_hdr[2]           completion egress    output    M6    196.880
east  519   cpl_out_hdr[3]           completion egress    output    M4    197.148
east  520   cpl_out_hdr[4]           completion egress    output    M6    197.392
east  521   cpl_out_hdr[5]           completion egress    output    M4    197.628
east  522   cpl_out_hdr[6]           completion egress    output    M6    197.904
east  523   cpl_out_hdr[7]           completion egress    output    M4    198.156
east  524   cpl_out_hdr[8]           completion egress    output    M6    198.416
east  525   cpl_out_hdr[9]           completion egress    output    M4    198.684
east  526   cpl_out_hdr[10]          completion egress    output    M6    198.928
east  527   cpl_out_hdr[11]          completion egress    output    M4    199.164
east  528   cpl_out_hdr[12]          completion egress    output    M6    199.440
east  529   cpl_out_hdr[13]          completion egress    output    M4    199.692
east  530   cpl_out_hdr[14]          completion egress    output    M6    199.952
east  531   cpl_out_hdr[15]          completion egress    output    M4    200.220
east  532   cpl_out_hdr[16]          completion egress    output    M6    200.464
east  533   cpl_out_hdr[17]          completion egress    output    M4    200.700
east  534   cpl_out_hdr[18]          completion egress    output    M6    200.976
east  535   cpl_out_hdr[19]          completion egress    output    M4    201.228
east  536   cpl_out_hdr[20]          completion egress    output    M6    201.488
east  537   cpl_out_hdr[21]          completion egress    output    M4    201.756
east  538   cpl_out_hdr[22]          completion egress    output    M6    202.000
east  539   cpl_out_hdr[23]          completion egress    output    M4    202.236
east  540   cpl_out_hdr[24]          completion egress    output    M6    202.512
east  541   cpl_out_hdr[25]          completion egress    output    M4    202.764
east  542   cpl_out_hdr[26]          completion egress    output    M6    203.024
east  543   cpl_out_hdr[27]          completion egress    output    M4    203.292
east  544   cpl_out_hdr[28]          completion egress    output    M6    203.536
east  545   cpl_out_hdr[29]          completion egress    output    M4    203.772
east  546   cpl_out_hdr[30]          completion egress    output    M6    204.048
east  547   cpl_out_hdr[31]          completion egress    output    M4    204.300
east  548   cpl_out_hdr[32]          completion egress    output    M6    204.560
east  549   cpl_out_hdr[33]          completion egress    output    M4    204.828
east  550   cpl_out_hdr[34]          completion egress    output    M6    205.072
east  551   cpl_out_hdr[35]          completion egress    output    M4    205.308
east  552   cpl_out_hdr[36]          completion egress    output    M6    205.584
east  553   cpl_out_hdr[37]          completion egress    output    M4    205.836
east  554   cpl_out_hdr[38]          completion egress    output    M6    206.096
east  555   cpl_out_hdr[39]          completion egress    output    M4    206.364
east  556   cpl_out_hdr[40]          completion egress    output    M6    206.608
east  557   cpl_out_hdr[41]          completion egress    output    M4    206.844
east  558   cpl_out_hdr[42]          completion egress    output    M6    207.120
east  559   cpl_out_hdr[43]          completion egress    output    M4    207.372
east  560   cpl_out_hdr[44]          completion egress    output    M6    207.632
east  561   cpl_out_hdr[45]          completion egress    output    M4    207.900
east  562   cpl_out_hdr[46]          completion egress    output    M6    208.144
east  563   cpl_out_hdr[47]          completion egress    output    M4    208.380
east  564   cpl_out_hdr[48]          completion egress    output    M6    208.656
east  565   cpl_out_hdr[49]          completion egress    output    M4    208.908
east  566   cpl_out_hdr[50]          completion egress    output    M6    209.168
east  567   cpl_out_hdr[51]          completion egress    output    M4    209.436
east  568   cpl_out_hdr[52]          completion egress    output    M6    209.680
east  569   cpl_out_hdr[53]          completion egress    output    M4    209.916
east  570   cpl_out_hdr[54]          completion egress    output    M6    210.192
east  571   cpl_out_hdr[55]          completion egress    output    M4    210.444
east  572   cpl_out_hdr[56]          completion egress    output    M6    210.704
east  573   cpl_out_hdr[57]          completion egress    output    M4    210.972
east  574   cpl_out_hdr[58]          completion egress    output    M6    211.216
east  575   cpl_out_hdr[59]          completion egress    output    M4    211.452
east  576   cpl_out_hdr[60]          completion egress    output    M6    211.728
east  577   cpl_out_hdr[61]          completion egress    output    M4    211.980
east  578   cpl_out_hdr[62]          completion egress    output    M6    212.240
east  579   cpl_out_hdr[63]          completion egress    output    M4    212.508
east  580   cpl_out_hdr[64]          completion egress    output    M6    212.752
east  581   cpl_out_hdr[65]          completion egress    output    M4    212.988
east  582   cpl_out_hdr[66]          completion egress    output    M6    213.264
east  583   cpl_out_hdr[67]          completion egress    output    M4    213.516
east  584   cpl_out_hdr[68]          completion egress    output    M6    213.776
east  585   cpl_out_hdr[69]          completion egress    output    M4    214.044
east  586   cpl_out_hdr[70]          completion egress    output    M6    214.288
east  587   cpl_out_hdr[71]          completion egress    output    M4    214.524
east  588   cpl_out_hdr[72]          completion egress    output    M6    214.800
east  589   cpl_out_hdr[73]          completion egress    output    M4    215.052
east  590   cpl_out_hdr[74]          completion egress    output    M6    215.312
east  591   cpl_out_hdr[75]          completion egress    output    M4    215.580
east  592   cpl_out_hdr[76]          completion egress    output    M6    215.824
east  593   cpl_out_hdr[77]          completion egress    output    M4    216.060
east  594   cpl_out_hdr[78]          completion egress    output    M6    216.336
east  595   cpl_out_hdr[79]          completion egress    output    M4    216.588
east  596   cpl_out_hdr[80]          completion egress    output    M6    216.848
east  597   cpl_out_hdr[81]          completion egress    output    M4    217.116
east  598   cpl_out_hdr[82]          completion egress    output    M6    217.360
east  599   cpl_out_hdr[83]          completion egress    output    M4    217.596
east  600   cpl_out_hdr[84]          completion egress    output    M6    217.872
east  601   cpl_out_hdr[85]          completion egress    output    M4    218.124
east  602   cpl_out_hdr[86]          completion egress    output    M6    218.384
east  603   cpl_out_hdr[87]          completion egress    output    M4    218.652
east  604   cpl_out_hdr[88]          completion egress    output    M6    218.896
east  605   cpl_out_hdr[89]          completion egress    output    M4    219.132
east  606   cpl_out_hdr[90]          completion egress    output    M6    219.408
east  607   cpl_out_hdr[91]          completion egress    output    M4    219.660
east  608   cpl_out_hdr[92]          completion egress    output    M6    219.920
east  609   cpl_out_hdr[93]          completion egress    output    M4    220.188
east  610   cpl_out_hdr[94]          completion egress    output    M6    220.432
east  611   cpl_out_hdr[95]          completion egress    output    M4    220.668
east  612   cpl_out_pw_query_busy    posted-write order   input     M6    220.944
east  613   cpl_out_pw_query_rid[0]  posted-write order   output    M4    221.196
east  614   cpl_out_pw_query_rid[1]  posted-write order   output    M6    221.456
east  615   cpl_out_pw_query_rid[2]  posted-write order   output    M4    221.724
east  616   cpl_out_pw_query_rid[3]  posted-write order   output    M6    221.968
east  617   cpl_out_pw_query_rid[4]  posted-write order   output    M4    222.204
east  618   cpl_out_pw_query_rid[5]  posted-write order   output    M6    222.480
east  619   cpl_out_pw_query_rid[6]  posted-write order   output    M4    222.732
east  620   cpl_out_pw_query_rid[7]  posted-write order   output    M6    222.992
east  621   cpl_out_pw_query_rid[8]  posted-write order   output    M4    223.260
east  622   cpl_out_pw_query_rid[9]  posted-write order   output    M6    223.504
east  623   cpl_out_pw_query_rid[10] posted-write order   output    M4    223.740
east  624   cpl_out_pw_query_rid[11] posted-write order   output    M6    224.016
east  625   cpl_out_pw_query_rid[12] posted-write order   output    M4    224.268
east  626   cpl_out_pw_query_rid[13] posted-write order   output    M6    224.528
east  627   cpl_out_pw_query_rid[14] posted-write order   output    M4    224.796
east  628   cpl_out_pw_query_rid[15] posted-write order   output    M6    225.040
east  629   cpl_out_pw_query_seq[0]  posted-write order   output    M4    225.276
east  630   cpl_out_pw_query_seq[1]  posted-write order   output    M6    225.552
east  631   cpl_out_pw_query_seq[2]  posted-write order   output    M4    225.804
east  632   cpl_out_pw_query_seq[3]  posted-write order   output    M6    226.064
east  633   cpl_out_pw_query_seq[4]  posted-write order   output    M4    226.332
east  634   cpl_out_pw_query_seq[5]  posted-write order   output    M6    226.576
east  635   cpl_out_pw_query_seq[6]  posted-write order   output    M4    226.812
east  636   cpl_out_pw_query_seq[7]  posted-write order   output    M6    227.088
east  637   cpl_out_pw_query_seq[8]  posted-write order   output    M4    227.340
east  638   cpl_out_pw_query_seq[9]  posted-write order   output    M6    227.600
east  639   cpl_out_pw_query_seq[10] posted-write order   output    M4    227.868
east  640   cpl_out_pw_query_seq[11] posted-write order   output    M6    228.112
east  641   cpl_out_pw_query_seq[12] posted-write order   output    M4    228.348
east  642   cpl_out_pw_query_seq[13] posted-write order   output    M6    228.624
east  643   cpl_out_pw_query_seq[14] posted-write order   output    M4    228.876
east  644   cpl_out_pw_query_seq[15] posted-write order   output    M6    229.136
east  645   cpl_out_pw_query_valid   posted-write order   output    M4    229.404
east  646   cpl_out_pw_seq[0]        posted-write order   input     M6    229.648
east  647   cpl_out_pw_seq[1]        posted-write order   input     M4    229.884
east  648   cpl_out_pw_seq[2]        posted-write order   input     M6    230.160
east  649   cpl_out_pw_seq[3]        posted-write order   input     M4    230.412
east  650   cpl_out_pw_seq[4]        posted-write order   input     M6    230.672
east  651   cpl_out_pw_seq[5]        posted-write order   input     M4    230.940
east  652   cpl_out_pw_seq[6]        posted-write order   input     M6    231.184
east  653   cpl_out_pw_seq[7]        posted-write order   input     M4    231.420
east  654   cpl_out_pw_seq[8]        posted-write order   input     M6    231.696
east  655   cpl_out_pw_seq[9]        posted-write order   input     M4    231.948
east  656   cpl_out_pw_seq[10]       posted-write order   input     M6    232.208
east  657   cpl_out_pw_seq[11]       posted-write order   input     M4    232.476
east  658   cpl_out_pw_seq[12]       posted-write order   input     M6    232.720
east  659   cpl_out_pw_seq[13]       posted-write order   input     M4    232.956
east  660   cpl_out_pw_seq[14]       posted-write order   input     M6    233.232
east  661   cpl_out_pw_seq[15]       posted-write order   input     M4    233.484
east  662   cpl_out_sop              completion egress    output    M6    233.744
east  663   cpl_out_valid            completion egress    output    M4    234.012
south 1     ring_clk                 register ring        input     M5    9.564
south 2     ring_in_data[0]          register ring        input     M7    9.872
south 3     ring_in_data[1]          register ring        input     M5    10.092
south 4     ring_in_data[2]          register ring        input     M7    10.384
south 5     ring_in_data[3]          register ring        input     M5    10.620
south 6     ring_in_data[4]          register ring        input     M7    10.896
south 7     ring_in_data[5]          register ring        input     M5    11.100
south 8     ring_in_data[6]          register ring        input     M7    11.408
south 9     ring_in_data[7]          register ring        input     M5    11.628
south 10    ring_in_data[8]          register ring        input     M7    11.920
south 11    ring_in_data[9]          register ring        input     M5    12.156
south 12    ring_in_data[10]         register ring        input     M7    12.432
south 13    ring_in_data[11]         register ring        input     M5    12.636
south 14    ring_in_data[12]         register ring        input     M7    12.944
south 15    ring_in_data[13]         register ring        input     M5    13.164
south 16    ring_in_data[14]         register ring        input     M7    13.456
south 17    ring_in_data[15]         register ring        input     M5    13.692
south 18    ring_in_valid            register ring        input     M7    13.968
south 19    ring_out_data[0]         register ring        output    M5    14.172
south 20    ring_out_data[1]         register ring        output    M7    14.480
south 21    ring_out_data[2]         register ring        output    M5    14.700
south 22    ring_out_data[3]         register ring        output    M7    14.992
south 23    ring_out_data[4]         register ring        output    M5    15.228
south 24    ring_out_data[5]         register ring        output    M7    15.504
south 25    ring_out_data[6]         register ring        output    M5    15.708
south 26    ring_out_data[7]         register ring        output    M7    16.016
south 27    ring_out_data[8]         register ring        output    M5    16.236
south 28    ring_out_data[9]         register ring        output    M7    16.528
south 29    ring_out_data[10]        register ring        output    M5    16.764
south 30    ring_out_data[11]        register ring        output    M7    17.040
south 31    ring_out_data[12]        register ring        output    M5    17.244
south 32    ring_out_data[13]        register ring        output    M7    17.552
south 33    ring_out_data[14]        register ring        output    M5    17.772
south 34    ring_out_data[15]        register ring        output    M7    18.064
south 35    ring_out_valid           register ring        output    M5    18.300
south 36    ring_rst_n               register ring        input     M7    18.576
south 37    scan_en                  scan                 input     M5    18.780
south 38    scan_in[0]               scan                 input     M7    19.088
south 39    scan_in[1]               scan                 input     M5    19.308
south 40    scan_in[2]               scan                 input     M7    19.600
south 41    scan_in[3]               scan                 input     M5    19.836
south 42    scan_in[4]               scan                 input     M7    20.112
south 43    scan_in[5]               scan                 input     M5    20.316
south 44    scan_in[6]               scan                 input     M7    20.624
south 45    scan_in[7]               scan                 input     M5    20.844
south 46    scan_in[8]               scan                 input     M7    21.136
south 47    scan_in[9]               scan                 input     M5    21.372
south 48    scan_in[10]              scan                 input     M7    21.648
south 49    scan_in[11]              scan                 input     M5    21.852
south 50    scan_in[12]              scan                 input     M7    22.160
south 51    scan_in[13]              scan                 input     M5    22.380
south 52    scan_in[14]              scan                 input     M7    22.672
south 53    scan_in[15]              scan                 input     M5    22.908
south 54    scan_in[16]              scan                 input     M7    23.184
south 55    scan_in[17]              scan                 input     M5    23.388
south 56    scan_in[18]              scan                 input     M7    23.696
south 57    scan_in[19]              scan                 input     M5    23.916
south 58    scan_out[0]              scan                 output    M7    24.208
south 59    scan_out[1]              scan                 output    M5    24.444
south 60    scan_out[2]              scan                 output    M7    24.720
south 61    scan_out[3]              scan                 output    M5    24.924
south 62    scan_out[4]              scan                 output    M7    25.232
south 63    scan_out[5]              scan                 output    M5    25.452
south 64    scan_out[6]              scan                 output    M7    25.744
south 65    scan_out[7]              scan                 output    M5    25.980
south 66    scan_out[8]              scan                 output    M7    26.256
south 67    scan_out[9]              scan                 output    M5    26.460
south 68    scan_out[10]             scan                 output    M7    26.768
south 69    scan_out[11]             scan                 output    M5    26.988
south 70    scan_out[12]             scan                 output    M7    27.280
south 71    scan_out[13]             scan                 output    M5    27.516
south 72    scan_out[14]             scan                 output    M7    27.792
south 73    scan_out[15]             scan                 output    M5    27.996
south 74    scan_out[16]             scan                 output    M7    28.304
south 75    scan_out[17]             scan                 output    M5    28.524
south 76    scan_out[18]             scan                 output    M7    28.816
south 77    scan_out[19]             scan                 output    M5    29.052
south 78    tap_tck                  test access port     input     M7    29.328
south 79    tap_tdi                  test access port     input     M5    29.532
south 80    tap_tdo                  test access port     output    M7    29.840
south 81    tap_tms                  test access port     input     M5    30.060
south 82    tap_trst_n               test access port     input     M7    30.352
south 83    test_mode                scan                 input     M5    30.588
south 84    core_clk                 core clock and reset input     M5    128.508
south 85    core_rst_n               core clock and reset input     M7    128.784
south 86    scan_in[20]              scan                 input     M5    243.756
south 87    scan_in[21]              scan                 input     M7    243.984
south 88    scan_in[22]              scan                 input     M5    244.284
south 89    scan_in[23]              scan                 input     M7    244.496
south 90    scan_in[24]              scan                 input     M5    244.764
south 91    scan_in[25]              scan                 input     M7    245.008
south 92    scan_in[26]              scan                 input     M5    245.292
south 93    scan_in[27]              scan                 input     M7    245.520
south 94    scan_in[28]              scan                 input     M5    245.820
south 95    scan_in[29]              scan                 input     M7    246.032
south 96    scan_in[30]              scan                 input     M5    246.300
south 97    scan_in[31]              scan                 input     M7    246.544
south 98    scan_in[32]              scan                 input     M5    246.828
south 99    scan_in[33]              scan                 input     M7    247.056
south 100   scan_in[34]              scan                 input     M5    247.356
south 101   scan_in[35]              scan                 input     M7    247.568
south 102   scan_in[36]              scan                 input     M5    247.836
south 103   scan_in[37]              scan                 input     M7    248.080
south 104   scan_in[38]              scan                 input     M5    248.364
south 105   scan_in[39]              scan                 input     M7    248.592
south 106   scan_out[20]             scan                 output    M5    248.892
south 107   scan_out[21]             scan                 output    M7    249.104
south 108   scan_out[22]             scan                 output    M5    249.372
south 109   scan_out[23]             scan                 output    M7    249.616
south 110   scan_out[24]             scan                 output    M5    249.900
south 111   scan_out[25]             scan                 output    M7    250.128
south 112   scan_out[26]             scan                 output    M5    250.428
south 113   scan_out[27]             scan                 output    M7    250.640
south 114   scan_out[28]             scan                 output    M5    250.908
south 115   scan_out[29]             scan                 output    M7    251.152
south 116   scan_out[30]             scan                 output    M5    251.436
south 117   scan_out[31]             scan                 output    M7    251.664
south 118   scan_out[32]             scan                 output    M5    251.964
south 119   scan_out[33]             scan                 output    M7    252.176
south 120   scan_out[34]             scan                 output    M5    252.444
south 121   scan_out[35]             scan                 output    M7    252.688
south 122   scan_out[36]             scan                 output    M5    252.972
south 123   scan_out[37]             scan                 output    M7    253.200
south 124   scan_out[38]             scan                 output    M5    253.500
south 125   scan_out[39]             scan                 output    M7    253.712
===== ===== ======================== ==================== ========= ===== =============
