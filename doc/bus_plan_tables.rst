..
   Generated file: written by make bus-plan (scripts/bus_plan.tcl and
   scripts/bus_plan.py) on the databases of the run record Third closure pass,
   with the slack of make flat-timing on the same databases, and copied here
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
fill edge register                266    94.6, 37.7    186.7 x 52.7   77.6, 34.3
fill centre station               269    406.9, 59.5   46.6 x 29.4    399.4, 54.5
request crossbar                  64     436.8, 58.3   613.3 x 40.5   413.5, 67.0
slice 0                           1      107.4, 145.4  193.7 x 129.6  107.4, 145.4
slice 1                           1      311.1, 145.4  193.7 x 129.6  311.1, 145.4
slice 2                           1      514.8, 145.4  193.7 x 129.6  514.8, 145.4
slice 3                           1      718.4, 145.4  193.7 x 129.6  718.4, 145.4
bank 0                            3      311.0, 21.6   68.1 x 42.0    311.7, 15.6
bank 1                            3      379.1, 21.6   68.1 x 42.0    379.8, 15.6
bank 2                            3      447.1, 21.6   68.1 x 42.0    447.8, 15.6
bank 3                            3      515.2, 21.6   68.1 x 42.0    515.9, 15.6
bank-side register 0              70     269.2, 50.2   245.7 x 56.2   300.0, 38.5
return register 0                 70     230.4, 66.3   167.2 x 24.6   189.9, 64.0
bank-side register 1              70     365.7, 57.1   81.4 x 42.4    387.1, 44.4
return register 1                 70     357.6, 57.6   45.4 x 41.3    352.2, 63.6
bank-side register 2              70     503.2, 50.1   78.3 x 56.4    486.6, 37.8
return register 2                 70     526.0, 69.5   39.6 x 18.1    527.1, 70.3
bank-side register 3              70     603.7, 47.9   284.9 x 61.3   520.5, 33.0
return register 3                 70     685.9, 62.9   139.0 x 32.9   707.4, 64.7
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
fill         top        102,292  41,300  100,300  17,528  77,914  529    339,863
index        top        41,904   31,284  32,846   17,759  46,299  1,962  172,055
feedthrough  top        2,803    259     6,188    68      5,803   0      15,121
fill         one slice  434      1,732   374      1,012   23      0      3,576
index        one slice  718      510     1,282    137     360     0      3,006
feedthrough  one slice  5,531    4,712   18,163   2,237   32,574  0      63,217
===========  =========  =======  ======  =======  ======  ======  =====  =======

Hops at the top. A hop runs from the outputs of one station through logic and repeaters to the
next registers, memories, slices or ports, and ends that belong to no station are listed as other.
Repeaters are the buffers and delay cells on the way, and their spacing is the distance from the
cell that drives each one. Slack in ps is the worst of the hop's flat timing stage, func mode.

===========  ====================  ===========================  ====  =========  =========  =======================================================  ==========  ========  =======  =======
bus          from                  to                           bits  repeaters  in series  cell types                                               spacing um  setup SS  hold SS  hold FF
===========  ====================  ===========================  ====  =========  =========  =======================================================  ==========  ========  =======  =======
fill         fabric port           fill edge register           266   759        4          BUF 301 (x2 to x12, 165 SLVT), HB4 458 (xp67, 312 SLVT)  11.8        -         -        -
fill         fabric port           other: u_fill_bus            1     1          1          BUF 1 (x12, 1 SLVT)                                      7.99        -         -        -
fill         fill centre station   bank 0                       258   372        6          BUF 308 (x2 to x16f, 6 SLVT), HB4 64 (xp67, 5 SLVT)      42.7        -         -        -
fill         fill centre station   bank 1                       258   335        6          BUF 271 (x2 to x16f, 5 SLVT), HB4 64 (xp67, 5 SLVT)      40.93       -         -        -
fill         fill centre station   bank 2                       258   321        3          BUF 257 (x2 to x16f), HB4 64 (xp67, 5 SLVT)              38.8        -         -        -
fill         fill centre station   bank 3                       258   357        4          BUF 293 (x2 to x16f), HB4 64 (xp67, 5 SLVT)              39.55       -         -        -
fill         fill centre station   slice 0                      262   654        6          BUF 590 (x2 to x16f, 8 SLVT), HB4 64 (xp67, 5 SLVT)      66.71       -28.1     305.1    178.6
fill         fill centre station   slice 1                      262   543        5          BUF 479 (x2 to x16f, 6 SLVT), HB4 64 (xp67, 5 SLVT)      58.82       186.0     176.1    75.6
fill         fill centre station   slice 2                      262   479        4          BUF 415 (x2 to x16f), HB4 64 (xp67, 5 SLVT)              54.04       183.5     153.5    52.6
fill         fill centre station   slice 3                      262   717        6          BUF 653 (x2 to x16f), HB4 64 (xp67, 5 SLVT)              68.26       2.1       290.8    154.9
fill         fill centre station   other: u_dispatch            8     5          4          BUF 5 (x2 to x6f)                                        10.58       -         -        -
fill         fill edge register    fill centre station          265   931        6          BUF 921 (x2 to x16f), HB4 10 (xp67)                      65.7        401.9     174.7    78.2
fill         fill edge register    other: top level of plr_top  2     1          1          BUF 1 (x6f)                                              1.31        -         -        -
fill         fill edge register    other: u_counters            2     1          1          BUF 1 (x6f)                                              1.31        -         -        -
fill         fill edge register    other: u_dispatch            208   486        6          BUF 478 (x2 to x16f), HB4 8 (xp67)                       58.05       -         -        -
fill         fill edge register    other: u_fab_arb             1     13         5          BUF 13 (x2 to x16f, 9 SLVT)                              12.39       -         -        -
fill         fill edge register    other: u_fill_bus            3     11         4          BUF 11 (x2 to x16f)                                      65.3        -         -        -
index        bank 0                bank 0                       6     6          2          BUF 6 (x2 to x6f, 1 SLVT)                                12.34       -         -        -
index        bank 0                bank-side register 0         134   39         2          BUF 39 (x6f to x12, 30 SLVT)                             55.18       22.5      15.9     11.5
index        bank 0                bank-side register 1         134   0          0                                                                   -           22.5      15.9     11.5
index        bank 0                bank-side register 2         134   64         3          BUF 64 (x2 to x6f)                                       63.69       22.5      15.9     11.5
index        bank 0                bank-side register 3         134   39         3          BUF 39 (x2 to x12, 4 SLVT)                               58.97       22.5      15.9     11.5
index        bank 1                bank 1                       6     8          2          BUF 8 (x2 to x6f, 1 SLVT)                                7.66        -         -        -
index        bank 1                bank-side register 0         134   39         2          BUF 39 (x6f to x12, 30 SLVT)                             55.18       22.5      15.9     11.5
index        bank 1                bank-side register 1         134   0          0                                                                   -           22.5      15.9     11.5
index        bank 1                bank-side register 2         134   64         3          BUF 64 (x2 to x6f)                                       63.69       22.5      15.9     11.5
index        bank 1                bank-side register 3         134   39         3          BUF 39 (x2 to x12, 4 SLVT)                               58.97       22.5      15.9     11.5
index        bank 2                bank 2                       6     7          2          BUF 7 (x2 to x6f, 4 SLVT)                                38.6        -         -        -
index        bank 2                bank-side register 0         134   39         2          BUF 39 (x6f to x12, 30 SLVT)                             55.18       22.5      15.9     11.5
index        bank 2                bank-side register 1         134   0          0                                                                   -           22.5      15.9     11.5
index        bank 2                bank-side register 2         134   64         3          BUF 64 (x2 to x6f)                                       63.69       22.5      15.9     11.5
index        bank 2                bank-side register 3         134   39         3          BUF 39 (x2 to x12, 4 SLVT)                               58.97       22.5      15.9     11.5
index        bank 3                bank 3                       6     12         5          BUF 12 (x2 to x6f, 9 SLVT)                               33.96       -         -        -
index        bank 3                bank-side register 0         134   42         3          BUF 42 (x2 to x12, 32 SLVT)                              54.33       22.5      15.9     11.5
index        bank 3                bank-side register 1         134   7          2          BUF 7 (x2 to x5, 3 SLVT)                                 119.96      22.5      15.9     11.5
index        bank 3                bank-side register 2         134   71         4          BUF 71 (x2 to x6f, 3 SLVT)                               69.24       22.5      15.9     11.5
index        bank 3                bank-side register 3         134   46         3          BUF 46 (x2 to x12, 7 SLVT)                               68.26       22.5      15.9     11.5
index        bank-side register 0  return register 0            70    88         3          BUF 78 (x2 to x12f), HB4 10 (xp67)                       43.72       -         -        -
index        bank-side register 0  other: u_irsp_xbar           1     0          0                                                                   -           -         -        -
index        bank-side register 1  return register 1            70    1          1          BUF 1 (x6f)                                              4.38        -         -        -
index        bank-side register 1  other: u_irsp_xbar           1     0          0                                                                   -           -         -        -
index        bank-side register 2  return register 2            70    12         1          BUF 4 (x2), HB4 8 (xp67)                                 13.42       -         -        -
index        bank-side register 2  other: u_irsp_xbar           1     0          0                                                                   -           -         -        -
index        bank-side register 3  return register 3            70    160        4          BUF 157 (x2 to x12f), HB4 3 (xp67)                       53.76       -         -        -
index        bank-side register 3  other: u_irsp_xbar           1     1          1          BUF 1 (x12f)                                             71.01       -         -        -
index        request crossbar      bank 0                       26    98         10         BUF 98 (x2 to x16f, 60 SLVT)                             24.23       -         -        -
index        request crossbar      bank 1                       26    100        9          BUF 100 (x2 to x16f, 59 SLVT)                            22.07       -         -        -
index        request crossbar      bank 2                       26    105        10         BUF 105 (x2 to x16f, 59 SLVT)                            26.36       -         -        -
index        request crossbar      bank 3                       26    94         9          BUF 94 (x2 to x16f, 55 SLVT)                             25.77       -         -        -
index        request crossbar      bank-side register 0         14    71         8          BUF 67 (x2 to x16f, 36 SLVT), HB4 4 (xp67)               40.99       -         -        -
index        request crossbar      bank-side register 1         14    14         2          BUF 13 (x2 to x10), HB4 1 (xp67)                         22.37       -         -        -
index        request crossbar      bank-side register 2         14    90         5          BUF 86 (x2 to x16f, 2 SLVT), HB4 4 (xp67)                52.4        -         -        -
index        request crossbar      bank-side register 3         14    84         6          BUF 67 (x2 to x16f, 17 SLVT), HB4 17 (xp67)              44.47       -         -        -
index        request crossbar      request crossbar             8     75         6          BUF 75 (x2 to x6f, 35 SLVT)                              2.14        -         -        -
index        request crossbar      slice 0                      8     25         6          BUF 25 (x2 to x12f, 12 SLVT)                             6.42        -         -        -
index        request crossbar      slice 1                      8     25         6          BUF 25 (x2 to x6f, 10 SLVT)                              2.56        -         -        -
index        request crossbar      slice 2                      8     24         5          BUF 24 (x2 to x6f, 12 SLVT)                              5.49        -         -        -
index        request crossbar      slice 3                      8     26         9          BUF 26 (x2 to x6f, 14 SLVT)                              10.79       -         -        -
index        request crossbar      other: u_irsp_xbar           16    11         4          BUF 11 (x2 to x6f)                                       37.29       -         -        -
index        return register 0     slice 0                      70    36         2          BUF 36 (x2 to x12)                                       23.42       245.3     162.3    76.4
index        return register 1     slice 1                      70    0          0                                                                   -           467.9     80.7     4.9
index        return register 2     slice 2                      70    0          0                                                                   -           449.8     96.8     27.0
index        return register 3     slice 3                      70    46         2          BUF 46 (x2 to x12)                                       23.76       365.6     101.0    30.5
index        slice 0               bank 0                       11    110        15         BUF 110 (x2 to x16f, 81 SLVT)                            26.82       -277.0    53.2     22.6
index        slice 0               bank 1                       11    99         11         BUF 99 (x2 to x16f, 76 SLVT)                             29.73       -277.0    53.2     22.6
index        slice 0               bank 2                       11    100        12         BUF 100 (x2 to x16f, 65 SLVT)                            31.83       -277.0    53.2     22.6
index        slice 0               bank 3                       11    95         12         BUF 95 (x2 to x24, 66 SLVT)                              34.59       -277.0    53.2     22.6
index        slice 0               request crossbar             21    121        10         BUF 117 (x2 to x16f, 64 SLVT), HB4 4 (xp67)              26.17       -277.0    53.2     22.6
index        slice 0               slice 0                      11    42         6          BUF 42 (x2 to x16f, 19 SLVT)                             55.62       -277.0    53.2     22.6
index        slice 0               slice 1                      11    44         7          BUF 44 (x2 to x16f, 20 SLVT)                             52.31       -277.0    53.2     22.6
index        slice 0               slice 2                      11    46         7          BUF 46 (x2 to x16f, 19 SLVT)                             59.81       -277.0    53.2     22.6
index        slice 0               slice 3                      11    45         10         BUF 45 (x2 to x16f, 23 SLVT)                             54.03       -277.0    53.2     22.6
index        slice 1               bank 0                       11    80         13         BUF 80 (x2 to x12f, 65 SLVT)                             12.53       -163.7    64.2     45.5
index        slice 1               bank 1                       11    75         10         BUF 75 (x2 to x6f, 63 SLVT)                              11.86       -163.7    64.2     45.5
index        slice 1               bank 2                       11    71         9          BUF 71 (x2 to x12f, 53 SLVT)                             13.81       -163.7    64.2     45.5
index        slice 1               bank 3                       11    60         7          BUF 60 (x2 to x24, 46 SLVT)                              17.84       -163.7    64.2     45.5
index        slice 1               request crossbar             21    86         6          BUF 86 (x2 to x6f, 51 SLVT)                              8.98        -163.7    64.2     45.5
index        slice 1               slice 0                      11    19         5          BUF 19 (x2 to x12f, 10 SLVT)                             35.52       -163.7    64.2     45.5
index        slice 1               slice 1                      11    15         3          BUF 15 (x2 to x6f, 4 SLVT)                               38.63       -163.7    64.2     45.5
index        slice 1               slice 2                      11    17         4          BUF 17 (x2 to x6f, 8 SLVT)                               35.29       -163.7    64.2     45.5
index        slice 1               slice 3                      11    14         7          BUF 14 (x2 to x6f, 12 SLVT)                              28.1        -163.7    64.2     45.5
index        slice 2               bank 0                       11    101        15         BUF 101 (x2 to x12f, 81 SLVT)                            24.77       -268.5    59.4     39.4
index        slice 2               bank 1                       11    93         11         BUF 93 (x2 to x12, 77 SLVT)                              25.35       -268.5    59.4     39.4
index        slice 2               bank 2                       11    89         12         BUF 89 (x2 to x12f, 63 SLVT)                             26.4        -268.5    59.4     39.4
index        slice 2               bank 3                       11    79         10         BUF 79 (x2 to x24, 60 SLVT)                              31.93       -268.5    59.4     39.4
index        slice 2               request crossbar             21    103        8          BUF 103 (x2 to x12, 60 SLVT)                             21.58       -268.5    59.4     39.4
index        slice 2               slice 0                      11    33         8          BUF 33 (x2 to x12f, 18 SLVT)                             60.99       -268.5    59.4     39.4
index        slice 2               slice 1                      11    30         6          BUF 30 (x2 to x12, 16 SLVT)                              61.24       -268.5    59.4     39.4
index        slice 2               slice 2                      11    29         5          BUF 29 (x2 to x12, 16 SLVT)                              61.45       -268.5    59.4     39.4
index        slice 2               slice 3                      11    27         10         BUF 27 (x2 to x12, 19 SLVT)                              61.78       -268.5    59.4     39.4
index        slice 3               bank 0                       11    114        17         BUF 114 (x2 to x16f, 96 SLVT)                            40.37       -277.0    81.2     49.7
index        slice 3               bank 1                       11    114        13         BUF 114 (x2 to x16f, 96 SLVT)                            39.92       -277.0    81.2     49.7
index        slice 3               bank 2                       11    110        12         BUF 110 (x2 to x16f, 84 SLVT)                            41.97       -277.0    81.2     49.7
index        slice 3               bank 3                       11    102        11         BUF 102 (x2 to x24, 81 SLVT)                             46.42       -277.0    81.2     49.7
index        slice 3               request crossbar             21    132        10         BUF 132 (x2 to x16f, 88 SLVT)                            37.3        -277.0    81.2     49.7
index        slice 3               slice 0                      11    60         9          BUF 60 (x2 to x16f, 44 SLVT)                             70.22       -277.0    81.2     49.7
index        slice 3               slice 1                      11    50         8          BUF 50 (x2 to x16f, 35 SLVT)                             65.26       -277.0    81.2     49.7
index        slice 3               slice 2                      11    54         10         BUF 54 (x2 to x16f, 39 SLVT)                             75.34       -277.0    81.2     49.7
index        slice 3               slice 3                      11    53         10         BUF 53 (x2 to x16f, 40 SLVT)                             77.34       -277.0    81.2     49.7
feedthrough  east port             slice 3                      1     2          2          BUF 1 (x2, 1 SLVT), HB4 1 (xp67, 1 SLVT)                 0.99        -111.7    63.2     11.1
feedthrough  slice 0               slice 1                      289   0          0                                                                   -           141.7     22.7     -8.1
feedthrough  slice 0               west port                    1     1          1          BUF 1 (x2)                                               10.04       -59.3     18.8     7.2
feedthrough  slice 1               slice 0                      1     0          0                                                                   -           141.7     22.7     -8.1
feedthrough  slice 1               slice 2                      289   0          0                                                                   -           196.1     77.1     33.3
feedthrough  slice 2               slice 1                      1     0          0                                                                   -           196.1     77.1     33.3
feedthrough  slice 2               slice 3                      289   0          0                                                                   -           239.7     120.3    67.9
feedthrough  slice 3               east port                    289   289        1          BUF 289 (x2)                                             9.97        -111.7    63.2     11.1
feedthrough  slice 3               slice 2                      1     0          0                                                                   -           239.7     120.3    67.9
feedthrough  west port             slice 0                      289   433        2          BUF 289 (x2, 6 SLVT), HB4 144 (xp67, 1 SLVT)             1.12        -59.3     18.8     7.2
===========  ====================  ===========================  ====  =========  =========  =======================================================  ==========  ========  =======  =======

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
fill, edge register to centre station                 401.9     174.7    78.2
fill, centre station to slice input, slices 0 to 3    -28.1     153.5    52.6
index, request and grant loop into the SRAM address   -277.0    53.2     22.6
index, SRAM read and compare                          -37.7     155.8    171.3
index, result to return crossbar                      22.5      15.9     11.5
index, return crossbar to slice input, slices 0 to 3  245.3     80.7     4.9
feedthrough, west port to slice 0                     -59.3     18.8     7.2
feedthrough, slice to slice, three hops               141.7     22.7     -8.1
feedthrough, slice 3 to east port                     -111.7    63.2     11.1
====================================================  ========  =======  =======

