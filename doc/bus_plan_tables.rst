..
   Generated file: written by make bus-plan (scripts/bus_plan.tcl and
   scripts/bus_plan.py) on the databases of the run record Fifth closure
   pass (the top of its run of record, the slice of the clean build of
   commit b6b2315), with the slack of make flat-timing on the same databases, and copied here
   unchanged below the title.

Bus plan tables
===============

Bus plan of plr_top from build/plr_top/6_final.odb and build/plr_slice/6_final.odb

Stations at the top, in um from the block's origin. A station of many cells is placed by the
centre of its bounding box and by the mean of its cells' centres.

================================  =====  ============  =============  ============
station                           cells  centre        extent         mean
================================  =====  ============  =============  ============
fabric port                       267    0.0, 24.9     0.1 x 45.8     0.0, 24.6
west port                         290    0.0, 127.5    0.1 x 43.3     0.0, 125.8
east port                         290    826.2, 127.5  0.1 x 43.3     826.2, 125.8
fill edge register                266    74.4, 40.4    146.5 x 47.8   57.1, 34.2
fill centre station               269    407.2, 58.3   47.2 x 28.1    399.9, 53.7
request crossbar                  64     436.8, 58.6   614.0 x 40.0   409.6, 62.8
slice 0                           1      107.4, 145.4  193.7 x 129.6  107.4, 145.4
slice 1                           1      311.1, 145.4  193.7 x 129.6  311.1, 145.4
slice 2                           1      514.8, 145.4  193.7 x 129.6  514.8, 145.4
slice 3                           1      718.4, 145.4  193.7 x 129.6  718.4, 145.4
bank 0                            3      311.0, 21.6   68.1 x 42.0    311.7, 15.6
bank 1                            3      379.1, 21.6   68.1 x 42.0    379.8, 15.6
bank 2                            3      447.1, 21.6   68.1 x 42.0    447.8, 15.6
bank 3                            3      515.2, 21.6   68.1 x 42.0    515.9, 15.6
bank-side register 0              70     274.7, 49.4   256.1 x 57.8   314.0, 36.9
return register 0                 70     179.6, 62.0   64.7 x 33.2    174.4, 61.2
bank-side register 1              70     372.2, 56.4   69.7 x 43.7    375.6, 46.9
return register 1                 70     356.1, 57.2   40.7 x 42.1    351.2, 64.1
bank-side register 2              70     501.8, 47.4   83.6 x 61.8    475.3, 30.4
return register 2                 70     522.5, 67.2   48.8 x 22.7    523.2, 69.0
bank-side register 3              70     603.4, 48.5   286.1 x 59.7   532.5, 32.8
return register 3                 70     666.1, 62.6   168.5 x 31.9   705.4, 62.2
u_slice0: fill input register     262    85.4, 102.1   55.9 x 41.3    85.1, 90.7
u_slice0: index request register  21     129.0, 82.5   11.9 x 2.2     128.3, 82.4
u_slice0: index input register    58     172.5, 82.9   25.2 x 3.0     172.6, 82.7
u_slice0: feedthrough station     581    190.4, 127.5  24.9 x 41.8    193.3, 125.7
u_slice1: fill input register     262    289.1, 102.1  55.9 x 41.3    288.8, 90.7
u_slice1: index request register  21     332.6, 82.5   11.9 x 2.2     331.9, 82.4
u_slice1: index input register    58     376.2, 82.9   25.2 x 3.0     376.3, 82.7
u_slice1: feedthrough station     581    394.0, 127.5  24.9 x 41.8    396.9, 125.7
u_slice2: fill input register     262    492.8, 102.1  55.9 x 41.3    492.5, 90.7
u_slice2: index request register  21     536.4, 82.5   11.9 x 2.2     535.6, 82.4
u_slice2: index input register    58     579.9, 82.9   25.2 x 3.0     580.0, 82.7
u_slice2: feedthrough station     581    597.7, 127.5  24.9 x 41.8    600.6, 125.7
u_slice3: fill input register     262    696.4, 102.1  56.0 x 41.3    696.1, 90.7
u_slice3: index request register  21     740.0, 82.5   11.9 x 2.2     739.3, 82.4
u_slice3: index input register    58     783.6, 82.9   25.2 x 3.0     783.6, 82.7
u_slice3: feedthrough station     581    801.4, 127.5  24.9 x 41.8    804.3, 125.7
================================  =====  ============  =============  ============

Stations inside a slice, in um from the slice's origin.

======================  =====  ===========  ===========  ===========
station                 cells  centre       extent       mean
======================  =====  ===========  ===========  ===========
fill pins               262    75.8, 0.0    57.3 x 0.1   74.8, 0.0
index request pins      22     118.3, 0.0   4.2 x 0.1    118.2, 0.0
index return pins       70     132.1, 0.0   22.1 x 0.1   129.8, 0.0
feedthrough in pins     290    0.0, 46.9    0.1 x 43.3   0.0, 45.2
feedthrough out pins    290    193.6, 46.9  0.1 x 43.3   193.6, 45.2
fill input register     262    74.8, 21.5   55.9 x 41.3  74.5, 10.0
index request register  21     118.4, 1.9   11.9 x 2.2   117.7, 1.8
index input register    58     162.0, 2.3   25.2 x 3.0   162.0, 2.1
feedthrough station     581    179.8, 46.8  24.9 x 41.8  182.7, 45.0
======================  =====  ===========  ===========  ===========

Routed wire of each bus in um by layer, summed over the nets of its hops, other ends included. The block
holds four slices. Nets without a wire: 0 at the top, 0 in the slice.

===========  =========  =======  ======  =======  ======  ======  =====  =======
bus          where      M2       M3      M4       M5      M6      M7     total
===========  =========  =======  ======  =======  ======  ======  =====  =======
fill         top        109,190  44,276  101,144  17,622  70,381  647    343,261
index        top        42,042   30,422  31,151   17,928  46,876  2,295  170,714
feedthrough  top        2,816    247     6,195    65      5,798   0      15,121
fill         one slice  434      1,732   374      1,012   23      0      3,576
index        one slice  718      510     1,282    137     360     0      3,006
feedthrough  one slice  5,531    4,712   18,163   2,237   32,574  0      63,217
===========  =========  =======  ======  =======  ======  ======  =====  =======

Hops at the top. A hop runs from the outputs of one station through logic and repeaters to the
next registers, memories, slices or ports, and ends that belong to no station are listed as other.
Repeaters are the buffers and delay cells on the way, and their spacing is the distance from the
cell that drives each one. Slack in ps is the worst of the hop's flat timing stage, func mode.

===========  ====================  ===========================  ====  =========  =========  =====================================================================================================================  ==========  ========  =======  =======
bus          from                  to                           bits  repeaters  in series  cell types                                                                                                             spacing um  setup SS  hold SS  hold FF
===========  ====================  ===========================  ====  =========  =========  =====================================================================================================================  ==========  ========  =======  =======
fill         fabric port           fill edge register           266   888        4          BUF 314 (x2 to x12, 141 SLVT), HB1 20 (xp67, 10 SLVT), HB2 37 (xp67, 1 SLVT), HB3 16 (xp67), HB4 501 (xp67, 308 SLVT)  8.74        -         -        -
fill         fabric port           other: u_fill_bus            1     1          1          BUF 1 (x2, 1 SLVT)                                                                                                     1.32        -         -        -
fill         fill centre station   bank 0                       258   467        5          BUF 353 (x2 to x16f, 4 SLVT), HB4 114 (xp67, 8 SLVT)                                                                   37.52       -         -        -
fill         fill centre station   bank 1                       258   410        5          BUF 296 (x2 to x16f, 3 SLVT), HB4 114 (xp67, 8 SLVT)                                                                   34.66       -         -        -
fill         fill centre station   bank 2                       258   428        4          BUF 313 (x2 to x16f, 1 SLVT), HB4 115 (xp67, 8 SLVT)                                                                   33.92       -         -        -
fill         fill centre station   bank 3                       258   468        4          BUF 354 (x2 to x16f, 2 SLVT), HB4 114 (xp67, 8 SLVT)                                                                   35.9        -         -        -
fill         fill centre station   slice 0                      262   746        6          BUF 632 (x2 to x16f, 6 SLVT), HB4 114 (xp67, 8 SLVT)                                                                   62.2        -34.5     344.4    183.1
fill         fill centre station   slice 1                      262   615        6          BUF 501 (x2 to x16f, 5 SLVT), HB4 114 (xp67, 8 SLVT)                                                                   53.79       177.1     180.2    64.6
fill         fill centre station   slice 2                      262   596        5          BUF 482 (x2 to x16f, 3 SLVT), HB4 114 (xp67, 8 SLVT)                                                                   45.73       190.5     162.5    61.8
fill         fill centre station   slice 3                      262   836        6          BUF 722 (x2 to x16f, 3 SLVT), HB4 114 (xp67, 8 SLVT)                                                                   62.64       -49.0     350.4    205.9
fill         fill centre station   other: u_dispatch            8     5          4          BUF 5 (x2 to x6f, 3 SLVT)                                                                                              20.36       -         -        -
fill         fill edge register    fill centre station          265   1107       7          BUF 1089 (x2 to x16f), HB4 18 (xp67)                                                                                   60.19       342.6     170.5    88.6
fill         fill edge register    other: top level of plr_top  2     2          2          BUF 2 (x2 to x6f)                                                                                                      1.43        -         -        -
fill         fill edge register    other: u_counters            2     2          2          BUF 2 (x2 to x6f)                                                                                                      1.43        -         -        -
fill         fill edge register    other: u_dispatch            208   636        8          BUF 618 (x2 to x16f, 3 SLVT), HB4 18 (xp67)                                                                            51.14       -         -        -
fill         fill edge register    other: u_fab_arb             1     11         7          BUF 11 (x2 to x6f, 5 SLVT)                                                                                             7.68        -         -        -
fill         fill edge register    other: u_fill_bus            3     13         6          BUF 13 (x2 to x12)                                                                                                     47.38       -         -        -
index        bank 0                bank 0                       6     7          2          BUF 7 (x2 to x6f, 1 SLVT)                                                                                              2.94        -         -        -
index        bank 0                bank-side register 0         134   31         2          BUF 31 (x6f to x12, 1 SLVT)                                                                                            49.9        49.7      38.9     6.7
index        bank 0                bank-side register 1         134   5          2          BUF 5 (x6f)                                                                                                            30.89       49.7      38.9     6.7
index        bank 0                bank-side register 2         134   13         1          BUF 13 (x6f)                                                                                                           25.8        49.7      38.9     6.7
index        bank 0                bank-side register 3         134   59         3          BUF 59 (x2 to x12f, 25 SLVT)                                                                                           57.75       49.7      38.9     6.7
index        bank 1                bank 1                       6     5          3          BUF 5 (x2 to x6f, 1 SLVT)                                                                                              1.45        -         -        -
index        bank 1                bank-side register 0         134   31         2          BUF 31 (x6f to x12, 1 SLVT)                                                                                            49.9        49.7      38.9     6.7
index        bank 1                bank-side register 1         134   5          2          BUF 5 (x6f)                                                                                                            30.89       49.7      38.9     6.7
index        bank 1                bank-side register 2         134   14         1          BUF 14 (x2 to x6f)                                                                                                     24.4        49.7      38.9     6.7
index        bank 1                bank-side register 3         134   59         3          BUF 59 (x2 to x12f, 25 SLVT)                                                                                           57.75       49.7      38.9     6.7
index        bank 2                bank 2                       6     14         3          BUF 14 (x2 to x6f, 4 SLVT)                                                                                             5.73        -         -        -
index        bank 2                bank-side register 0         134   32         2          BUF 32 (x2 to x12, 1 SLVT)                                                                                             48.49       49.7      38.9     6.7
index        bank 2                bank-side register 1         134   5          2          BUF 5 (x6f)                                                                                                            30.89       49.7      38.9     6.7
index        bank 2                bank-side register 2         134   13         1          BUF 13 (x6f)                                                                                                           25.8        49.7      38.9     6.7
index        bank 2                bank-side register 3         134   59         3          BUF 59 (x2 to x12f, 25 SLVT)                                                                                           57.75       49.7      38.9     6.7
index        bank 3                bank 3                       6     17         5          BUF 17 (x2 to x12, 3 SLVT)                                                                                             19.94       -         -        -
index        bank 3                bank-side register 0         134   38         4          BUF 38 (x2 to x12, 2 SLVT)                                                                                             47.69       49.7      38.9     6.7
index        bank 3                bank-side register 1         134   11         2          BUF 11 (x2 to x12, 1 SLVT)                                                                                             38.01       49.7      38.9     6.7
index        bank 3                bank-side register 2         134   19         2          BUF 19 (x2 to x12, 1 SLVT)                                                                                             31.53       49.7      38.9     6.7
index        bank 3                bank-side register 3         134   66         4          BUF 66 (x2 to x12f, 26 SLVT)                                                                                           55.63       49.7      38.9     6.7
index        bank-side register 0  return register 0            70    103        3          BUF 89 (x2 to x12f), HB4 14 (xp67)                                                                                     49.08       -         -        -
index        bank-side register 0  other: u_irsp_xbar           1     1          1          BUF 1 (x3)                                                                                                             17.67       -         -        -
index        bank-side register 1  return register 1            70    4          1          BUF 3 (x6f), HB4 1 (xp67)                                                                                              6.07        -         -        -
index        bank-side register 1  other: u_irsp_xbar           1     0          0                                                                                                                                 -           -         -        -
index        bank-side register 2  return register 2            70    30         2          BUF 24 (x2 to x6f), HB4 6 (xp67)                                                                                       32.55       -         -        -
index        bank-side register 2  other: u_irsp_xbar           1     0          0                                                                                                                                 -           -         -        -
index        bank-side register 3  return register 3            70    145        4          BUF 141 (x2 to x12f), HB4 4 (xp67)                                                                                     55.21       -         -        -
index        bank-side register 3  other: u_irsp_xbar           1     1          1          BUF 1 (x12)                                                                                                            81.43       -         -        -
index        request crossbar      bank 0                       26    114        9          BUF 113 (x2 to x24, 54 SLVT), HB4 1 (xp67, 1 SLVT)                                                                     21.66       -         -        -
index        request crossbar      bank 1                       26    102        9          BUF 102 (x2 to x16f, 47 SLVT)                                                                                          21.55       -         -        -
index        request crossbar      bank 2                       26    112        9          BUF 111 (x2 to x16f, 45 SLVT), HB4 1 (xp67)                                                                            19.18       -         -        -
index        request crossbar      bank 3                       26    118        8          BUF 117 (x2 to x16f, 44 SLVT), HB4 1 (xp67)                                                                            28.64       -         -        -
index        request crossbar      bank-side register 0         14    67         5          BUF 61 (x2 to x12, 1 SLVT), HB4 6 (xp67)                                                                               34.75       -         -        -
index        request crossbar      bank-side register 1         14    26         5          BUF 19 (x2 to x6f), HB4 7 (xp67)                                                                                       32.84       -         -        -
index        request crossbar      bank-side register 2         14    37         4          BUF 37 (x2 to x10)                                                                                                     28.32       -         -        -
index        request crossbar      bank-side register 3         14    104        6          BUF 95 (x2 to x16f, 34 SLVT), HB4 9 (xp67, 1 SLVT)                                                                     46.83       -         -        -
index        request crossbar      request crossbar             8     72         6          BUF 72 (x2 to x6f, 35 SLVT)                                                                                            1.72        -         -        -
index        request crossbar      slice 0                      8     28         8          BUF 28 (x2 to x12f, 17 SLVT)                                                                                           9.32        -         -        -
index        request crossbar      slice 1                      8     24         6          BUF 24 (x2 to x6f, 12 SLVT)                                                                                            2.35        -         -        -
index        request crossbar      slice 2                      8     28         9          BUF 28 (x2 to x12f, 16 SLVT)                                                                                           6.79        -         -        -
index        request crossbar      slice 3                      8     27         10         BUF 27 (x2 to x12f, 16 SLVT)                                                                                           15.15       -         -        -
index        request crossbar      other: u_irsp_xbar           16    25         7          BUF 23 (x2 to x6f, 5 SLVT), HB4 2 (xp67, 1 SLVT)                                                                       28.51       -         -        -
index        return register 0     slice 0                      70    31         1          BUF 31 (x2 to x6f)                                                                                                     15.57       392.3     159.4    73.8
index        return register 1     slice 1                      70    1          1          BUF 1 (x2)                                                                                                             8.79        484.1     90.5     7.4
index        return register 2     slice 2                      70    4          1          BUF 4 (x2)                                                                                                             20.28       451.4     116.9    25.8
index        return register 3     slice 3                      70    62         3          BUF 62 (x2 to x12)                                                                                                     22.08       315.1     98.8     27.6
index        slice 0               bank 0                       11    111        12         BUF 111 (x2 to x24, 91 SLVT)                                                                                           29.97       -360.7    43.6     22.1
index        slice 0               bank 1                       11    95         12         BUF 95 (x2 to x16f, 77 SLVT)                                                                                           29.04       -360.7    43.6     22.1
index        slice 0               bank 2                       11    103        14         BUF 103 (x2 to x16f, 81 SLVT)                                                                                          28.15       -360.7    43.6     22.1
index        slice 0               bank 3                       11    98         12         BUF 98 (x2 to x16f, 72 SLVT)                                                                                           41.93       -360.7    43.6     22.1
index        slice 0               request crossbar             21    141        10         BUF 141 (x2 to x16f, 89 SLVT)                                                                                          24.8        -360.7    43.6     22.1
index        slice 0               slice 0                      11    50         10         BUF 50 (x2 to x16f, 32 SLVT)                                                                                           55.75       -360.7    43.6     22.1
index        slice 0               slice 1                      11    49         8          BUF 49 (x2 to x16f, 30 SLVT)                                                                                           53.08       -360.7    43.6     22.1
index        slice 0               slice 2                      11    55         11         BUF 55 (x2 to x16f, 36 SLVT)                                                                                           50.04       -360.7    43.6     22.1
index        slice 0               slice 3                      11    49         13         BUF 49 (x2 to x16f, 31 SLVT)                                                                                           54.53       -360.7    43.6     22.1
index        slice 1               bank 0                       11    77         9          BUF 77 (x2 to x24, 64 SLVT)                                                                                            13.37       -185.1    79.6     56.3
index        slice 1               bank 1                       11    62         9          BUF 62 (x2 to x10, 54 SLVT)                                                                                            7.99        -185.1    79.6     56.3
index        slice 1               bank 2                       11    67         9          BUF 67 (x2 to x10, 53 SLVT)                                                                                            10.15       -185.1    79.6     56.3
index        slice 1               bank 3                       11    67         7          BUF 67 (x2 to x12f, 46 SLVT)                                                                                           27.72       -185.1    79.6     56.3
index        slice 1               request crossbar             21    91         6          BUF 91 (x2 to x10, 45 SLVT)                                                                                            8.06        -185.1    79.6     56.3
index        slice 1               slice 0                      11    19         6          BUF 19 (x2 to x12f, 9 SLVT)                                                                                            33.87       -185.1    79.6     56.3
index        slice 1               slice 1                      11    16         4          BUF 16 (x2 to x6f, 7 SLVT)                                                                                             26.32       -185.1    79.6     56.3
index        slice 1               slice 2                      11    26         8          BUF 26 (x2 to x12f, 14 SLVT)                                                                                           24.47       -185.1    79.6     56.3
index        slice 1               slice 3                      11    19         9          BUF 19 (x2 to x12f, 12 SLVT)                                                                                           36.14       -185.1    79.6     56.3
index        slice 2               bank 0                       11    101        11         BUF 101 (x2 to x24, 92 SLVT)                                                                                           26.68       -286.1    53.3     36.8
index        slice 2               bank 1                       11    82         11         BUF 82 (x2 to x12f, 75 SLVT)                                                                                           24.31       -286.1    53.3     36.8
index        slice 2               bank 2                       11    86         13         BUF 86 (x2 to x12f, 75 SLVT)                                                                                           26.7        -286.1    53.3     36.8
index        slice 2               bank 3                       11    85         10         BUF 85 (x2 to x12f, 72 SLVT)                                                                                           41.44       -286.1    53.3     36.8
index        slice 2               request crossbar             21    121        8          BUF 121 (x2 to x12f, 81 SLVT)                                                                                          19.3        -286.1    53.3     36.8
index        slice 2               slice 0                      11    38         8          BUF 38 (x2 to x12f, 32 SLVT)                                                                                           60.88       -286.1    53.3     36.8
index        slice 2               slice 1                      11    39         6          BUF 39 (x2 to x12f, 32 SLVT)                                                                                           54.87       -286.1    53.3     36.8
index        slice 2               slice 2                      11    44         9          BUF 44 (x2 to x12f, 37 SLVT)                                                                                           52.23       -286.1    53.3     36.8
index        slice 2               slice 3                      11    35         11         BUF 35 (x2 to x12f, 29 SLVT)                                                                                           48.43       -286.1    53.3     36.8
index        slice 3               bank 0                       11    113        12         BUF 113 (x2 to x24, 90 SLVT)                                                                                           42.29       -360.7    81.0     41.4
index        slice 3               bank 1                       11    104        14         BUF 104 (x2 to x16f, 82 SLVT)                                                                                          42.8        -360.7    81.0     41.4
index        slice 3               bank 2                       11    104        13         BUF 104 (x2 to x16f, 78 SLVT)                                                                                          43.78       -360.7    81.0     41.4
index        slice 3               bank 3                       11    102        11         BUF 102 (x2 to x16f, 72 SLVT)                                                                                          56.31       -360.7    81.0     41.4
index        slice 3               request crossbar             21    139        10         BUF 139 (x2 to x16f, 79 SLVT)                                                                                          36.71       -360.7    81.0     41.4
index        slice 3               slice 0                      11    52         10         BUF 52 (x2 to x16f, 31 SLVT)                                                                                           82.09       -360.7    81.0     41.4
index        slice 3               slice 1                      11    55         8          BUF 55 (x2 to x16f, 33 SLVT)                                                                                           76.99       -360.7    81.0     41.4
index        slice 3               slice 2                      11    53         12         BUF 53 (x2 to x16f, 33 SLVT)                                                                                           74.29       -360.7    81.0     41.4
index        slice 3               slice 3                      11    57         13         BUF 57 (x2 to x16f, 35 SLVT)                                                                                           82.72       -360.7    81.0     41.4
feedthrough  east port             slice 3                      1     1          1          BUF 1 (x2, 1 SLVT)                                                                                                     1.34        -65.5     35.9     7.3
feedthrough  slice 0               slice 1                      289   0          0                                                                                                                                 -           153.2     34.2     3.9
feedthrough  slice 0               west port                    1     1          1          BUF 1 (x2)                                                                                                             10.04       -5.7      3.6      -9.8
feedthrough  slice 1               slice 0                      1     0          0                                                                                                                                 -           153.2     34.2     3.9
feedthrough  slice 1               slice 2                      289   0          0                                                                                                                                 -           201.5     82.6     37.0
feedthrough  slice 2               slice 1                      1     0          0                                                                                                                                 -           201.5     82.6     37.0
feedthrough  slice 2               slice 3                      289   0          0                                                                                                                                 -           251.6     132.3    90.2
feedthrough  slice 3               east port                    289   289        1          BUF 289 (x2)                                                                                                           9.96        -65.5     35.9     7.3
feedthrough  slice 3               slice 2                      1     0          0                                                                                                                                 -           251.6     132.3    90.2
feedthrough  west port             slice 0                      289   391        2          BUF 290 (x2, 3 SLVT), HB4 101 (xp67)                                                                                   1.14        -5.7      3.6      -9.8
===========  ====================  ===========================  ====  =========  =========  =====================================================================================================================  ==========  ========  =======  =======

Hops inside a slice, the same in all four.

===========  ======================  =============================  ====  =========  =========  =================================================  ==========
bus          from                    to                             bits  repeaters  in series  cell types                                         spacing um
===========  ======================  =============================  ====  =========  =========  =================================================  ==========
fill         fill pins               fill input register            262   524        2          BUF 262 (x2, 1 SLVT), HB4 262 (xp67, 1 SLVT)       2.28
fill         fill pins               other: u_mreq_arb              1     2          2          BUF 1 (x2, 1 SLVT), HB4 1 (xp67, 1 SLVT)           11.47
index        index request pins      index request register         1     5          3          BUF 4 (x2 to x6f, 3 SLVT), HB4 1 (xp67)            1.07
index        index request pins      other: u_index_req             1     14         3          BUF 13 (x2 to x6f, 10 SLVT), HB4 1 (xp67)          2.98
index        index request register  index request pins             21    21         1          BUF 21 (x2, 5 SLVT)                                1.79
index        index request register  index request register         21    5          3          BUF 4 (x2, 2 SLVT), HB4 1 (xp67)                   1.71
index        index request register  other: top level of plr_slice  1     3          3          BUF 3 (x2 to x5)                                   2.98
index        index request register  other: u_index_req             1     14         3          BUF 13 (x2 to x6f, 9 SLVT), HB4 1 (xp67)           3.2
index        index return pins       index input register           58    128        3          BUF 62 (x2 to x6f, 2 SLVT), HB4 66 (xp67, 1 SLVT)  15.52
feedthrough  feedthrough in pins     feedthrough station            289   526        2          BUF 526 (x3 to x12, 1 SLVT)                        40.86
feedthrough  feedthrough out pins    feedthrough station            1     2          2          BUF 1 (x2), HB4 1 (xp67)                           11.55
feedthrough  feedthrough station     feedthrough in pins            1     2          2          BUF 2 (x2 to x12f)                                 44.05
feedthrough  feedthrough station     feedthrough out pins           289   289        1          BUF 289 (x2)                                       0.94
feedthrough  feedthrough station     feedthrough station            291   10         2          BUF 10 (x2 to x10)                                 13.81
===========  ======================  =============================  ====  =========  =========  =================================================  ==========

Worst slack per stage from flat timing in ps, func mode, from build/checks/flat
(parasitics: top flow extraction, build/plr_top/6_final.spef,
slice sign-off extraction, build/signoff/plr_slice/parasitics/SS.spef).

====================================================  ========  =======  =======
stage                                                 setup SS  hold SS  hold FF
====================================================  ========  =======  =======
fill, edge register to centre station                 342.6     170.5    88.6
fill, centre station to slice input, slices 0 to 3    -49.0     162.5    61.8
index, request and grant loop into the SRAM address   -360.7    43.6     22.1
index, SRAM read and compare                          49.7      107.9    141.2
index, result to return crossbar                      49.7      38.9     6.7
index, return crossbar to slice input, slices 0 to 3  315.1     90.5     7.4
feedthrough, west port to slice 0                     -5.7      3.6      -9.8
feedthrough, slice to slice, three hops               153.2     34.2     3.9
feedthrough, slice 3 to east port                     -65.5     35.9     7.3
====================================================  ========  =======  =======

