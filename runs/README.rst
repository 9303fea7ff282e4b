..
   ==========================================================================
   README.rst  Table of the flow's runs
   ==========================================================================

====================
Runs of the flow
====================

1. Runs
=======

Each run below was made with the flow in this repository, at ``PEERS`` = 2
(the first synthesis runs aside). Timing is setup at SS (0.63 V, 100 C) with
5% OCV and the 30 ps and 8 ps uncertainties, with the scan enable left free.
Up to placement the clocks are ideal and the parasitics estimated from
placement, so hold is only indicative there. From the clock tree on, the
clocks are propagated, hold is the worst of SS and FF, and the route rows use
global-route parasitics and the final row extracted ones. Overflow is global
placement's estimate (share of routing tiles over capacity, and its final
weighted congestion), or the global router's overflowed tracks (trk). DRC is
the detailed router's count of violations left. Area and cells count standard
cells without taps and macros. The record column names the file with the
cause, fix and figures. The RTL changed between runs while its long paths
were shortened, so two rows compare a flow change only where their record
says that they share the RTL.

The table lists every run that decided something.

==================  =================  ===================  =========  =========  ==========  ===========  =========  ==========  ===========
Run                 Record             Stage reached        WNS ps     TNS ns     Hold ps     Overflow     DRC        Area um2    Cells
==================  =================  ===================  =========  =========  ==========  ===========  =========  ==========  ===========
peers 2, 4, 6, 8    peers              synthesis            n/a        n/a        n/a         n/a          n/a        10,419 *    89,399 *
floorplan first     floorplan          floorplan (44.8%)    n/a        n/a        n/a         n/a          n/a        n/a         n/a
gpl timing-driven   scan_enable        global place, stop   n/a        n/a        n/a         n/a          n/a        n/a         n/a
place, 8 threads    repair_threads     electrical, stopped  n/a        n/a        n/a         n/a          n/a        n/a         n/a
place first         place_first        setup repair, error  -613.0     -296.8     n/a         6.09%, 1.20  n/a        n/a         n/a
repair, no gain     buffer_gain        electrical repair    -1388.3    -2,138.8   11.1        5.79%, 1.19  n/a        14,256      110,093
repair, gain 4      buffer_gain        electrical repair    -1128.9    -1,124.4   1.6         5.79%, 1.19  n/a        15,656      106,809
place, gain 4       buffer_gain        setup repair         -388.8     -147.0     n/a         5.79%, 1.19  n/a        n/a         n/a
place, RTL 00:17    place              placement            -732.0     -33.1      1.2         19.0%, 1.62  n/a        17,816      122,361
place, 7c3c3b1      place              placement            -655.4     -60.4      1.3         16.8%        n/a        17,470      119,163
place, 2eb424f      place              placement            -711.1     -20.5      1.4         6.72%        n/a        16,564      112,557
tree 2, 2eb424f     cts                clock tree, repair   -902.6     -133.0     -133.0      n/a          n/a        18,822      136,627
route 52%, 2eb424f  route              global route         n/a        n/a        n/a         621,142 trk  n/a        18,822      136,627
place 40%, 84a57f2  final              placement            -126.0     -0.42      1.2         2.79%        n/a        16,524      108,826
tree 4, 84a57f2     final              clock tree, repair   -601.5     -44.8      -103.3      n/a          n/a        18,968      135,268
route 40%, 84a57f2  final              global route         -682.0     -318.5     -240.9      169,342 trk  n/a        18,968      135,268
final, 84a57f2      final              GDS                  +111.4     0.0        -99.4       n/a          287,389    29,501 f    229,376 f  
place, ad12be4      place              placement            -97.9      -0.75      1.1         n/a          n/a        16,408      109,107
place, 1a8f19e      place              placement            -8.9       -0.017     1.0         1.68%        n/a        16,370      108,438 
place wide, sparse  route              placement            -61.0      -0.37      1.3         3.35%        n/a        16,540      109,812
place, lower M4-M7  route              global route, trial  n/a        n/a        n/a         5,632 trk    n/a        16,370      108,438
tree, 1a8f19e       cts                clock tree, repair   -59.6      -0.69      -74.8       n/a          n/a        18,504      131,076
route, 1a8f19e      route              detailed, stopped    n/a        n/a        n/a         41,033 trk   203,513    18,504      131,076
tree repeaters      cts                clock tree, repair   -161.9     -1.39      -37.8       n/a          n/a        18,640      132,881
route repeaters     route              global route         n/a        n/a        n/a         211,255 trk  n/a        18,640      132,881
tree delay cells    cts                clock tree, repair   -7.5       -0.020     -27.9       n/a          n/a        18,175      122,552
route delay cells   route              global route         n/a        n/a        n/a         31,890 trk   n/a        18,175      122,552
final, 1a8f19e      final              GDS, sign-off        -706.1     -376.3     -85.8       31,890 trk   178,954    29,501 f    224,797 f
power grid          power_grid         power grid, IR       n/a        n/a        n/a         n/a          n/a        18,175      122,552
post-route trial    post_route         global route, stop   -706.1     -384.0     -101.6      stopped      n/a        18,175      122,552
place 52%, free     floorplan          global route, trial  -44.1      -0.28      1.2         106,926 trk  n/a        16,459      109,157
place 52%, fenced   floorplan          repair, stopped      n/a        n/a        n/a         n/a          n/a        n/a         n/a
place 52%, channel  floorplan          global route, trial  -319.9     -45.70     2.1         288,715 trk  n/a        16,666      108,545
place 52%, tables   floorplan          global route, trial  -263.3     -1.72      1.1         97,729 trk   n/a        16,352      108,725
place 52%, 0.60     floorplan          placement            -340.5     -1.88      1.2         n/a          n/a        16,336      108,707
place 52%, rules    floorplan          placement            -360.7     -62.66     1.4         n/a          n/a        16,608      108,319
place 52%, read     floorplan          global route, trial  -333.6     -1.10      1.1         114,027 trk  n/a        16,223      107,541
place 52%, halves   floorplan          global route, trial  -87.5      -0.50      n/a         121,442 trk  n/a        16,391      107,580
place closure RTL   floorplan          global route, trial  -173.3     -1.11      n/a         186,296 trk  n/a        16,547      109,238
place 52%, split A  floorplan          global route, trial  -159.5     -8.57      1.1         345,686 trk  n/a        16,507      109,020
place 52%, split B  floorplan          global route, trial  -241.9     -3.14      1.2         309,092 trk  n/a        16,543      109,284
place 52%, split C  floorplan          global route, trial  -331.6     -7.29      1.1         223,459 trk  n/a        16,573      109,989
place 52%, split D  floorplan          global route, trial  -168.6     -2.09      1.1         266,939 trk  n/a        16,580      109,673
tree leaf order A   cts                clock tree, repair   -146.9     -0.30      -31.6       n/a          n/a        17,865      119,530
tree leaf order B   cts                clock tree, repair   -1.1       -0.003     -30.4       n/a          n/a        17,880      119,621
tree leaf order C   cts                clock tree, repair   -14.6      -0.037     -27.7       n/a          n/a        17,881      119,628
tree trunk trim F   cts                clock tree, repair   -13.0      -0.023     -16.9       n/a          n/a        17,570      116,597
eco trial, 1a8f19e  eco                ECO repair, legal.   -656.0 k   -250.6 k   -78.3 k     n/a          n/a        19,551      133,069
closure, 302809b    final              GDS, sign-off        -460.1     -69.57     -61.5       309,189 trk  718,412    17,863      118,346
eco, 302809b        eco                ECO legalization     -322.6     -19.13     +5.0        n/a          n/a        19,240      127,064
grid M3 at 5.4 um   power_grid         global route, trial  -199.7     -3.21      0.6         146,553 trk  n/a        16,580      109,695
eco legal. window   eco                ECO legalization     n/a        n/a        n/a         n/a          n/a        n/a         127,064
eco routed 29392de  eco                GDS, sign-off        -2099.4    -628.84    -39.8       667,059 trk  1,432,980  19,240      127,064
rtl rows, b811a17   issue_stage        floorplan            n/a        n/a        n/a         n/a          n/a        13,120 s    96,126 s
rtl stage, dae302b  issue_stage        scan swap            n/a        n/a        n/a         n/a          n/a        13,625 s    99,182 s
timer, 302809b      timer              final report, trial  -460.1     -69.86     -60.3       309,189 trk  718,412    17,863      118,346
growth, 302809b     growth             clock tree, repair   -241.7     -2.87      -51.8       n/a          n/a        17,863      118,346
repair, SE kept     growth             placement            -167.0     -1.16      1.2         n/a          n/a        16,079      108,145
repair, sizing 8    growth             placement            -217.5     -3.02      11.1        n/a          n/a        15,213      107,086
tree, SE kept       growth             clock tree, repair   -141.2     -1.51      -20.5       n/a          n/a        17,585      119,127
tree, no dummies    growth             clock tree, repair   -149.1     -0.96      -11.0       n/a          n/a        17,259      115,667
tree, no gate tree  growth             clock tree, repair   -154.6     -0.54      -12.6       n/a          n/a        16,901      114,619
tree, BUFx8 leaves  growth             clock tree, repair   -154.6     -0.72      -13.9       n/a          n/a        16,987      115,164
A1 staggered, free  arrangement        global route, trial  -51.6      -0.22      n/a         25,063 trk   n/a        16,293      109,002
B1 aligned, free    arrangement        global route, trial  -138.9     -1.39      n/a         170,644 trk  n/a        16,448      109,952
A2 split pt pins    arrangement        global route, trial  -48.1      -0.66      n/a         35,629 trk   n/a        16,349      109,276
A3 to A5 fenced     arrangement        repair, stopped      n/a        n/a        n/a         n/a          n/a        n/a         n/a
A6 pt south-west    arrangement        global route, trial  -63.4      -0.70      n/a         18,541 trk   n/a        15,873      107,978
A7 SE kept          arrangement        global route, trial  -72.6      -1.23      n/a         21,409 trk   n/a        15,822      107,894
M1 rows RTL, x1.26  arrangement        global route, trial  -318.3     -131.35    1.6         57,800 trk   n/a        16,808      111,886
M2 pt north-east    arrangement        global route, trial  -1345.3    -140.69    n/a         93,758 trk   n/a        16,812      112,165
M3 read stage       arrangement        global route, trial  -145.0     -24.02     1.4         109,845 trk  n/a        17,630      117,406
M4 channel fences   arrangement        repair, stopped      n/a        n/a        n/a         n/a          n/a        n/a         n/a
M5 flow, 3e52eb5    arrangement        global route, trial  -263.2     -89.41     1.6         62,221 trk   n/a        17,489      116,499
rows base, 8829675  route_zero         setup repair, error  -559.8 r   -405.9 r   1.7         44,954 trk   n/a        16,737      111,737
rows A, control     route_zero         global route, trial  -520.0     -33.12     1.7         100,457 trk  n/a        16,822      112,659
rows B, stage 1     route_zero         global route, trial  -190.7     -77.70     1.4         168,862 trk  n/a        16,750      112,738
rows C, M6 pairs    route_zero         global route, trial  -307.0     -87.01     1.4         45,269 trk   n/a        16,718      111,167
rows D, core gap    route_zero         global route, trial  -257.4     -62.13     1.5         56,094 trk   n/a        16,727      111,584
rows E, pins NE     route_zero         global route, trial  -673.8     -61.14     1.4         74,146 trk   n/a        16,661      111,293
rows F, channel 1   route_zero         global route, trial  -305.4     -28.02     1.3         31,970 trk   n/a        16,707      111,371
rows G, C and D     route_zero         global route, trial  -309.9     -38.25     1.5         50,064 trk   n/a        16,725      111,617
rows H, pins gap    route_zero         global route, trial  -438.3     -165.93    1.4         235,635 trk  n/a        16,711      112,456
rows I, F and H     route_zero         global route, trial  -259.7     -91.63     1.3         118,183 trk  n/a        16,630      111,561
tree rows, base     cts_rows           clock tree, repair   -503.9     -57.63     -53.5       n/a          n/a        17,487      118,816
tree rows, T5       cts_rows           clock tree, repair   -544.5     -33.00     -57.6       n/a          n/a        17,207      116,794
tree rows, clones   cts_rows           clock tree, repair   -395.3     -26.68     -23.8       n/a          n/a        17,194      116,647
C5 M5 repeated      route_rows         global route, trial  -263.2     -89.41     1.6         62,221 trk   n/a        17,489      116,499
C5 clock stage      route_rows         global route, trial  -1094.3    -452.06    -33.5       618,947 trk  n/a        19,131      127,420
Q1 early sizing 8   route_rows         global route, trial  -172.0     -122.65    10.0        28,592 trk   n/a        16,539      115,332
Q2 pt overlap       route_rows         global route, trial  -797.4     -121.25    1.3         353,502 trk  n/a        17,710      119,136
Q3 Q1 and Q2        route_rows         global route, trial  -395.6     -128.48    10.2        259,769 trk  n/a        16,751      117,875
R2a pt first band   route_rows         global route, trial  -379.6     -155.42    8.2         139,235 trk  n/a        16,658      117,546
R2b pt both bands   route_rows         global route, trial  -827.2     -388.46    10.2        546,812 trk  n/a        16,675      117,318
F2 placed, 4ac66f9  route_rows         placement            -73.2      -0.41      10.2        15,241 trk   n/a        16,384      113,880
F2 tree, 4ac66f9    route_rows         clock tree, repair   -207.0     -13.18     -6.4        n/a          n/a        17,893      123,922
F2 route, 4ac66f9   route_rows         global route         -837.7     -117.68    -180.8      267,807 trk  n/a        17,893      123,922
F2 final, 4ac66f9   route_rows         GDS, sign-off        -854.0     -108.41    -175.2      267,807 trk  601,707    22,162 f    192,923 f
S1 words fenced     route_rows         global route, trial  -1416.8    -212.15    11.2        596,183 trk  n/a        16,272      113,538
H2 leaf balance     tree_hold          global route, trial  -510.8     -112.15    -302.9      256,759 trk  n/a        17,902      123,981
H1 input D swap     tree_hold          global route, trial  -433.9     -58.30     -166.6      68,078 trk   n/a        17,846      123,559
H3 input swap       tree_hold          global route, trial  -351.6     -81.01     -126.6      55,217 trk   n/a        17,731      122,906
H4 tree locked      tree_hold          global route, trial  -363.2     -81.00     -138.3      54,276 trk   n/a        17,729      122,895
H5 registers held   tree_hold          clock tree, error    n/a        n/a        n/a         n/a          n/a        n/a         n/a
H6 registers, tree  tree_hold          global route, trial  -374.8     -63.97     -132.2      52,038 trk   n/a        17,728      122,912
F3 placed, d7e0e98  tree_hold          placement            -73.2      -0.41      10.2        n/a          n/a        16,384      113,880
F3 tree, d7e0e98    tree_hold          clock tree, repair   -145.7     -15.70     -7.5        n/a          n/a        17,729      122,891
F3 route, d7e0e98   tree_hold          global route         -600.7     -68.89     -172.5      54,478 trk   n/a        17,729      122,891
F4 placed, 39beff2  tree_hold          placement            -73.2      -0.41      10.2        n/a          n/a        16,384      113,880
F4 tree, 39beff2    tree_hold          clock tree, repair   -147.8     -18.27     -6.4        n/a          n/a        17,730      122,922
F4 route, 39beff2   tree_hold          global route         -420.7     -72.78     -241.9      52,756 trk   n/a        17,730      122,922
G1 gate sites       tree_hold          global route, trial  -522.8     -131.41    -262.4      50,191 trk   n/a        17,636      122,038
G2 sites, straps    tree_hold          global route, trial  -433.7     -84.52     -86.8       79,846 trk   n/a        17,743      122,780
G3 gates only       tree_hold          global route, trial  -519.3     -81.91     -93.6       80,970 trk   n/a        17,743      122,784
F5 placed, b1e3c25  tree_hold          placement            -73.2      -0.41      10.2        n/a          n/a        16,384      113,880
F5 tree, b1e3c25    tree_hold          clock tree, repair   -148.0     -18.31     -31.7       n/a          n/a        17,730      122,922
F5 route, b1e3c25   tree_hold          global route         -413.3     -84.62     -163.7      53,080 trk   n/a        17,730      122,922
F5 final, b1e3c25   tree_hold          GDS, sign-off        -365.9     -62.40     -144.5      53,080 trk   243,297    22,162 f    194,817 f
P1 after placement  wirelength         global route, trial  -389.9     -48.43     -159.8      26,673 trk   n/a        17,652      122,651
P4 before repair    wirelength         global route, trial  -381.1     -52.47     -160.0      29,329 trk   n/a        17,678      122,963
P2 optimizer, tree  wirelength         global route, trial  -268.6     -38.51     -152.3      15,441 trk   n/a        17,728      122,912
P5 P4 and P2        wirelength         global route, trial  -195.3     -35.21     -85.1       10,808 trk   n/a        17,678      122,960
F6 placed, 1fda998  wirelength         placement            -51.2      -0.28      9.2         5,477 trk    n/a        16,379      113,873
F6 tree, 1fda998    wirelength         clock tree, repair   -155.1     -8.28      -51.7       n/a          n/a        17,678      122,964
F6 route, 1fda998   wirelength         global route         -183.4     -30.63     -81.9       10,838 trk   n/a        17,678      122,964
F6 final, 1fda998   wirelength         GDS, sign-off        -175.1     -10.06     -64.7       10,838 trk   116,310    22,162 f    203,004 f
T1 pass-through     crossing           placement, trial     -110.7     -0.18      9.2         17,863 trk   n/a        16,338      114,829
I10 iterations      crossing           global route, trial  n/a        n/a        n/a         8,650 trk    n/a        17,678      122,964
I20 iterations      crossing           global route, trial  n/a        n/a        n/a         29,289 trk   n/a        17,678      122,964
I50 iterations      crossing           global route, trial  n/a        n/a        n/a         9,636 trk    n/a        17,678      122,964
D1 router passes    crossing           detailed, stopped    n/a        n/a        n/a         10,838 trk   16,725     17,678      122,964
W0 no M6 over F6    macro_straps       global route, trial  n/a        n/a        n/a         8,155 trk    n/a        17,678      122,964
W2 half M6 over F6  macro_straps       global route, trial  n/a        n/a        n/a         9,453 trk    n/a        17,678      122,964
R1 narrow M6, F6    macro_straps       global route, trial  n/a        n/a        n/a         8,663 trk    n/a        17,678      122,964
W1 default V6 cuts  macro_straps       detailed, stopped    -280.1     -36.79     -149.6      6,970 trk    107,479    17,483      121,167
F7 placed, 843e840  macro_straps       placement            -99.3      -0.44      10.6        4,351 trk    n/a        16,376      113,876
F7 tree, 843e840    macro_straps       clock tree, repair   -175.8     -11.49     -28.9       n/a          n/a        17,483      121,163
F7 route, 843e840   macro_straps       global route         -198.4     -33.43     -78.2       7,008 trk    n/a        17,483      121,163
F7 final, 843e840   macro_straps       GDS, sign-off        -184.2     -16.23     -78.6       7,008 trk    21,879     22,162 f    203,074 f
X1 pass-through     macro_straps       placement, trial     -81.7      -0.17      8.5         16,699 trk   n/a        16,321      114,536
X2 write slot       macro_straps       placement, trial     -63.1      -0.18      8.1         12,978 trk   n/a        16,473      114,767
X5 slot copy, RTL   macro_straps       placement, trial     -100.2     -0.20      8.6         5,343 trk    n/a        16,460      114,130
X3, X4 unpacker     macro_straps       repair, stopped      n/a        n/a        n/a         n/a          n/a        n/a         n/a
Y1 write path copy  write_path         placement, trial     -64.3      -0.20      8.4         4,829 trk    n/a        16,793      116,093
Y1 route, trial     write_path         global route, trial  -821.8     -137.69    -232.3      21,454 trk   n/a        18,205      125,726
Y2 no skid copy     write_path         placement, trial     -66.4      -0.21      9.2         4,729 trk    n/a        16,589      115,138
Y3 copies fenced    write_path         placement, trial     -98.6      -0.87      8.8         34,597 trk   n/a        16,867      116,630
Y4 select copy      write_path         placement, trial     -4.7       -0.005     5.6         6,082 trk    n/a        16,741      116,495
Y4 route, trial     write_path         global route, trial  -476.0     -82.98     -157.1      77,021 trk   n/a        18,316      127,491
K1 F7, 8 passes     macro_straps       detailed, stopped    n/a        n/a        n/a         7,008 trk    18,944     17,483      121,163
Z1 pt_in pins       pass_pins          placement, trial     -35.1      -0.21      10.6        3,028 trk    n/a        16,368      113,855
Z1 route, trial     pass_pins          global route, trial  -166.8     -29.71     -91.2       6,654 trk    n/a        17,612      122,494
Z2 pt_in channel 2  pass_pins          placement, trial     -77.7      -0.58      11.0        5,176 trk    n/a        16,491      114,396
F8 tree, b7b75fc    pass_pins          clock tree, repair   -85.3      -2.31      -30.5       n/a          n/a        17,612      122,494
F8 route, b7b75fc   pass_pins          global route         -166.8     -29.71     -91.2       6,654 trk    n/a        17,612      122,494
F8 final, b7b75fc   pass_pins          GDS, sign-off        -134.1     -7.44      -79.9       6,654 trk    28,446     22,162 f    203,123 f
N1 route, trial     gate_clones        global route, trial  -429.5     -84.80     -149.2      7,528 trk    n/a        17,630      122,327
N2 route, trial     gate_clones        global route, trial  -281.4     -54.02     -130.2      4,936 trk    n/a        17,430      120,852
N3 tree, trial      gate_clones        clock tree, trial    -67.5      -1.56      -59.9       n/a          n/a        17,451      121,131
N3 route, trial     gate_clones        global route, trial  -313.6     -27.29     -75.5       5,168 trk    n/a        17,451      121,131
L1 tree, 8bcb4e7    make_signoff       clock tree, repair   -98.0      -2.62      -30.2       n/a          n/a        17,613      122,497
L1 route, 8bcb4e7   make_signoff       global route         -137.5     -23.29     -85.8       6,674 trk    n/a        17,613      122,497
L1 final, 8bcb4e7   make_signoff       GDS, sign-off        -134.2     -6.68      -71.1       6,674 trk    27,847     22,162 f    202,934 f
L1 ECO, 8bcb4e7     make_signoff       ECO route, stopped   n/a        n/a        n/a         60,885 trk   211,091    n/a         n/a
J1 place, cc89ab0   repaired_rtl       placement            -31.6      -1.87      7.8         n/a          n/a        17,130      119,008
J1 route, cc89ab0   repaired_rtl       global route         -288.0     -64.17     -79.3       21,177 trk   n/a        18,024      125,962
J2 place, 3724862   repaired_rtl       placement            -76.0      -137.39    8.2         24,880 trk   n/a        17,550      122,372
J2 tree, 3724862    repaired_rtl       clock tree, repair   -276.5     -9.98      -21.1       n/a          n/a        18,485      129,640
J2 route, 3724862   repaired_rtl       global route, stop   -498.3     -199.42    -142.8      109,959 trk  n/a        18,485      129,640
V1 place, 85472a0   tag_state          placement            -67.5      -0.45      8.2         n/a          n/a        17,200      119,609
V1 tree, 85472a0    tag_state          clock tree, repair   -96.0      -1.80      -28.7       n/a          n/a        18,010      125,748
V1 route, 85472a0   tag_state          global route, stop   -334.6     -69.19     -96.0       29,524 trk   n/a        18,010      125,748
V2 place, d4dad44   tag_state          placement            -285.3     -26.60     8.0         10,132 trk   n/a        17,197      119,777
V2 tree, d4dad44    tag_state          clock tree, repair   -354.4     -25.39     -66.8       n/a          n/a        18,089      126,685
V2 route, d4dad44   tag_state          detailed, stopped    -470.2     -97.20     -99.4       32,344 trk   110,381    18,089      126,685
U4 gpl, trial       north_east         global place, stop   n/a        n/a        n/a         2.96%, 1.12  n/a        n/a         n/a
U5 place, trial     north_east         placement, trial     -137.4     -0.14      9.8         5,886 trk    n/a        16,852      117,041
U6 place, trial     north_east         placement, trial     -67.6      -0.27      9.6         3,664 trk    n/a        16,651      115,048
U8 place, trial     north_east         placement, trial     -253.5     -118.23    9.5         39,423 trk   n/a        17,352      119,824
U9 place, trial     north_east         placement, trial     -352.3     -1.76      6.4         36,135 trk   n/a        17,168      119,869
U3 final, ecfd3d7   north_east         GDS, sign-off        -456.5     -54.12     -93.9       32,344 trk   107,570    22,162 f    202,867 f
U3 ECO, ecfd3d7     north_east         ECO route, stopped   n/a        n/a        n/a         381,580 trk  n/a        n/a         n/a
AA0 place, f73281d  capture_placement  placement            -285.3     -26.60     8.0         10,132 trk   n/a        17,197      119,777
AA1 place, trial    capture_placement  placement, trial     -27.7      -0.69      7.8         12,372 trk   n/a        17,175      119,859
AA3 place, trial    capture_placement  placement, trial     -338.7     -15.12     8.4         7,836 trk    n/a        17,184      119,384
AA4 place, trial    capture_placement  placement, trial     -519.1     -4.38      8.5         65,699 trk   n/a        17,493      121,504
AA5 place, trial    capture_placement  placement, trial     -123.5     -5.18      8.0         4,790 trk    n/a        17,051      118,529
AA6 place, trial    capture_placement  placement, trial     -121.4     -27.84     11.4        11,778 trk   n/a        17,175      119,192
AA5 tree, trial     capture_placement  clock tree, repair   -128.7     -1.98      -20.6       n/a          n/a        17,946      125,523
AA5 route, trial    capture_placement  global route         -241.1     -27.99     -64.7       7,436 trk    n/a        17,946      125,523
AC1 tree            signoff_gate       clock tree, repair   -128.5     -1.90      -18.6       n/a          n/a        17,946      125,524
AC1 route           signoff_gate       global route         -225.9     -30.50     -77.6       7,519 trk    n/a        17,946      125,524
AC1 final           signoff_gate       GDS, sign-off        -189.9     -14.77     -68.0       7,519 trk    118,719    22,162 f    207,535 f
AC1 ECO             signoff_gate       ECO route, killed    n/a        n/a        n/a         156,735 trk  n/a        n/a         n/a
AC2 ECO             signoff_gate       ECO GDS, sign-off    -1047.7    -229.25    -46.9       156,735 trk  534,189    n/a         201,695 f
AE1 place, trial    port_buffers       placement, trial     -128.3     -1.61      8.4         n/a          n/a        16,955      118,193
AE1 tree, trial     port_buffers       clock tree, repair   -129.3     -0.70      -47.2       n/a          n/a        17,919      125,787
AE1 route, trial    port_buffers       global route         -268.2     -36.19     -55.8       4,955 trk    n/a        17,919      125,787
AD1 final, 397fc8b  signoff_passes     GDS, sign-off        -208.6     -15.54     -71.4       7,519 trk    23,224     22,162 f    207,535 f
AD1 ECO, 397fc8b    signoff_passes     ECO GDS, sign-off    -1100.1    -225.14    -51.0       159,238 trk  539,067    n/a         201,686 f
AF1 place, trial    gate_enables       placement            -877.9     -32.81     7.8         n/a          n/a        16,836      112,156
AF1 tree, trial     gate_enables       clock tree, failed   n/a        n/a        n/a         n/a          n/a        n/a         n/a
AF2 place, trial    gate_enables       placement            -590.0     -2.75      8.0         n/a          n/a        16,981      118,185
AF2 route, trial    gate_enables       global route         -557.7     -31.66     -68.2       4,963 trk    n/a        17,819      124,442
AG1 place, 697349f  gate_enables       placement            -172.4     -0.98      9.5         n/a          n/a        16,685      111,330
AG1 route, 697349f  gate_enables       global route, stop   -488.5     -66.62     -177.7      36,814 trk   n/a        17,736      119,084
AH1 place, trial    gate_enables       placement, stopped   -427.1     -1.64      11.9        n/a          n/a        16,953      118,330
AH3 place, 3f7e417  gate_enables       placement            -28.4      -1.96      11.8        n/a          n/a        16,945      118,219
AH3 tree, 3f7e417   gate_enables       clock tree, repair   -82.0      -1.07      -10.5       n/a          n/a        17,791      124,567
AH3 route, 3f7e417  gate_enables       global route         -435.4     -40.83     -65.6       6,007 trk    n/a        17,791      124,567
AH3 final, 3f7e417  gate_enables       GDS stages           -460.5     -19.40     -66.2       6,007 trk    25,499     22,162 f    209,078 f
AI2 route, trial    gate_enables       global route, trial  -249.1     -8.68      -13.6       6,007 trk    n/a        18,094      126,780
==================  =================  ===================  =========  =========  ==========  ===========  =========  ==========  ===========

\* At ``PEERS`` = 2, before the scan swap. The record gives every ``PEERS``.

s At synthesis, with the area after the scan swap as the floorplan stage counts it.

r After electrical repair. Setup repair at placement stopped with an assertion in odb's journal
(``runs/route_zero.rst``), which the flow now avoids by skipping buffer removal.

f With fillers and decaps. The row ``final, 84a57f2`` gives the flow's own final report,
which read no parasitics at all (the stage extracted them but never read them back,
``runs/timer.rst``), and the row ``final, 1a8f19e`` the sign-off's (``runs/final.rst``). The row ``post-route trial`` gives the post-route
stage's figures at its start, on OpenRCX parasitics of the second pass's wiring. That
trial was stopped in its incremental global route (``runs/post_route.rst``).

k Under the kit update, on the second pass wiring with the updated rules and the nets that the
ECO changed on wire load. Legalization of the ECO's cells did not finish (``runs/eco.rst``).

2. Not run
==========

No run reached a clean route. The first run to the GDS (commit
``84a57f2``) stopped its detailed route with 287,389 violations, and the
second, on the frozen RTL, stopped after three router passes with 178,954.
The closure run (commit ``302809b``) and runs F2, F5 and F6 each ran one
router pass over an overflowed global route, and left 718,412, 601,707,
243,297 and 116,310 violations. The rows ``final`` give the sign-off's timing on its own
extraction, and ``signoff.csv`` holds the figures that the sign-off's
record group wrote in run AD1's ``make signoff``, for the frozen layout and
the ECO database. The macros
have only a typical view, so every figure that passes through them is an
estimate. Detailed routing to zero violations, the post-route repair and a
clean layout were not reached by any run. Run D1 took run F6's global
route through 11 router passes and was stopped with 16,725 violations.
Run F7 ran six router passes over a global route 7,008 tracks over
capacity and left 21,879 violations, the fewest of any run that wrote
its routed database. Run F8, with the pass-through's upper pins over
channel 1, routed 6,654 tracks over capacity after the tree and left
28,446 after six passes. Run L1 rebuilt run F8's flow with one ``make signoff``
on an empty build and left 27,847. Trials N1 to N3 moved the clock gate
cloning into the repair stage and the M3 pairs closer, and N3 took the
route after the tree to 5,168 tracks over capacity. Run AD1, the
RTL of commit ``397fc8b`` with six router passes over a route 7,519 tracks
over, left 23,224. Run AH3, with the port buffers past the macros and the
new gate enables, routed 6,007 tracks over after the tree and left 25,499.
It was not signed off, so its row ``final`` gives the flow's own report.
