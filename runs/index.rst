.. ----------------------------------------------------------------------------
.. index.rst : table of implementation runs
.. ----------------------------------------------------------------------------

======================
Ontario-LSU Run Table
======================

Every run that decided something is listed in the following table, with a
record of its own. WNS and TNS are setup slack at SS with OCV and the clock
uncertainty of the mode named, hold is the worst hold slack, and overflow is
the global router's total. A dash marks a figure that the run's stage does
not give. A word after a figure names its reading when it is not
sign-off's: cts, grt and eco for the flow's reading at that stage or in an
ECO round, vt for the threshold-voltage round's apply session, flat for
make flat-timing's.

===  ====================  ==========  ==============  ==========  ============  ==========  ========  =====  ============  ================================
No.  Run                   Level       Stage reached   WNS (ps)    TNS (ns)      Hold (ps)   Overflow  DRC    Area (um2)    Record
===  ====================  ==========  ==============  ==========  ============  ==========  ========  =====  ============  ================================
1    part-place-1          lsu_part    detailed place  -444.7      -458.6        -5.9        --        --     25,509 die    part_place1.rst
2    part-ci-flow-1        lsu_part    global place    --          --            --          --        --     22,159 die    part_place1.rst
3    top-place-1           lsu_top     detailed place  -908.5      -252.9        +0.4        --        --     187,989 die   top_place1.rst
4    top-trial-route-1     lsu_top     global route    --          --            --          0         --     187,989 die   top_place1.rst
5    sizing-1              lsu_part    synthesis       --          --            --          --        --     7,712 cells   sizing.rst
6    top-place-2           lsu_top     detailed place  -635.6      -88.6         +1.3        --        --     187,989 die   top_place2.rst
7    part-place-2          lsu_part    detailed place  -9.3        -0.009        -5.8        --        --     22,774 die    part_place2.rst
8    mutants-1 to 5        both        mutants         --          --            --          --        --     --            mutants.rst
9    top-place-3           lsu_top     detailed place  -90.8       -2.865        +4.8        --        --     187,989 die   top_place3.rst
10   top-place-4           lsu_top     detailed place  -68.3       -0.123        +4.5        --        --     187,989 die   top_place3.rst
11   top-place-5           lsu_top     repair (fail)   --          --            --          --        --     187,989 die   top_place3.rst
12   top-place-6           lsu_top     detailed place  -3.0        -0.006        +4.6        --        --     187,989 die   top_place3.rst
13   part-cts-probes       lsu_part    clock tree      --          --            --          --        --     --            part_cts1.rst
14   part-place-3          lsu_part    detailed place  -8.8        -0.020        -5.7        --        --     22,774 die    part_place3.rst
15   part-cts-1            lsu_part    clock tree      -86.4       -5.236        -73.2       --        --     22,774 die    part_cts1.rst
16   power-dry-1           both        power activity  --          --            --          --        --     --            power_dry1.rst
17   netsim-1              both        netlist sim     --          --            --          --        --     --            netsim1.rst
18   part-cts-2            lsu_part    clock tree      -95.6       -5.316        -71.9       --        --     22,774 die    part_cts2.rst
19   top-cts-1             lsu_top     clock tree      -92.8       --            -128.4      --        --     187,989 die   top_cts1.rst
20   part-route-1a         lsu_part    detailed route  -26.8       -0.400        +4.3        0         fail   23,242 die    part_route1.rst
21   part-route-1b         lsu_part    GDS             -32.0       -0.395        +10.0       0         0      23,242 die    part_route1.rst
22   top-route-1           lsu_top     route, stopped  -109.6      --            -137.2      0         --     173,637 die   top_route1.rst
23   signoff-part-1        lsu_part    sign-off        --          --            --          --        --     23,242 die    signoff_part1.rst
24   part-eco-1            lsu_part    GDS             -38.3       -0.650        +1.3        --        0      23,242 die    part_eco1.rst
25   signoff-part-2        lsu_part    sign-off        -38.3       -0.650        +1.3        --        0      23,242 die    signoff_part2.rst
26   part-place-5          lsu_part    detailed place  +0.9        0.0           -5.6        --        --     23,242 die    part_place5.rst
27   top-route-2           lsu_top     global route    -288.6      -50.872       +10.0       0         --     173,637 die   top_route2.rst
28   part-eco-2            lsu_part    GDS             +0.1        0.0           -15.1       --        0      23,242 die    part_eco1.rst
29   signoff-part-3        lsu_part    sign-off, part  -110.4      -1.922        -19.3       --        --     23,242 die    signoff_part3.rst
30   part-route-2          lsu_part    final report    -71.1       -14.885       -3.9        0         --     23,372 die    part_route2.rst
31   top-route-3a          lsu_top     clock tree      -180.5      -10.163       -0.1        --        --     173,654 die   top_route3.rst
32   top-route-3b          lsu_top     global route    -141.2      -4.089        +0.2        0         --     173,654 die   top_route3.rst
33   top-route-4           lsu_top     clock tree      +0.03       --            -1.4        --        --     174,387 die   top_route4.rst
34   part-route-3          lsu_part    GDS             -80.6       -8.393        +0.5        0         0      23,372 die    part_route3.rst
35   signoff-part-4        lsu_part    sign-off        -80.6       -8.038        +0.7        --        0      23,372 die    signoff_part4.rst
36   part-eco-3            lsu_part    ECO, stopped    -6.3        -0.015        +10.0       --        --     23,372 die    signoff_part4.rst
37   top-route-5           lsu_top     global route    -24.0 tree  --            +10.0       0         --     174,387 die   top_route5.rst
38   part-eco-4            lsu_part    ECO, stopped    -1.3        -0.002        +10.0       --        --     23,372 die    part_eco4.rst
39   top-route-5b          lsu_top     global route    +0.05       0.0           +10.0       0         --     174,387 die   top_route6.rst
40   top-route-6           lsu_top     route, stopped  -2.6        -0.011        +10.0       0         --     174,387 die   top_route6.rst
41   part-eco-5            lsu_part    GDS             +1.8        0.0           +10.0       --        0      23,372 die    part_eco5.rst
42   signoff-part-5        lsu_part    sign-off        -96.5       -9.531        +6.7        --        0      23,372 die    signoff_part5.rst
43   top-route-6b          lsu_top     route, stopped  --          --            --          0         --     174,387 die   top_route6.rst
44   part-eco-6            lsu_part    GDS             -20.8       -1.181        +10.0       --        0      23,372 die    part_eco6.rst
45   signoff-part-6        lsu_part    sign-off        -74.6       -5.192        +8.4        --        0      23,372 die    signoff_part6.rst
46   part-vt-1             lsu_part    GDS             -51.6       -3.063        +8.4        --        0      23,372 die    part_vt1.rst
47   signoff-part-7        lsu_part    sign-off        -51.2       -2.998        +8.4        --        0      23,372 die    signoff_part7.rst
48   top-route-6c          lsu_top     GDS             --          --            --          0         0      174,387 die   top_route6.rst
49   signoff-top-1         lsu_top     sign-off        -80.6       -12.480       -58.7       --        0      174,387 die   signoff_top1.rst
50   top-eco-1             lsu_top     ECO, stopped    +9.6        --            +10.0       --        --     174,387 die   top_eco1.rst
51   part-route-4          lsu_part    GDS             -39.0       -0.487        -2.2        0         0      23,372 die    part_route4.rst
52   part-vt-2             lsu_part    Vt round, stop  -39.0       -0.487        -2.2        --        --     23,372 die    part_route4.rst
53   part-eco-7            lsu_part    GDS             -2.5        -0.030        +10.0       --        0      23,372 die    part_route4.rst
54   part-vt-3             lsu_part    GDS             +3.3        0.0           +8.7        --        0      23,372 die    part_route4.rst
55   top-route-7           lsu_top     GDS             +0.1        0.0           +10.0       0         0      174,387 die   top_route7.rst
56   signoff-part-8        lsu_part    sign-off PASS   +2.7        0.0           +8.6        --        0      23,372 die    signoff_part8.rst
57   signoff-top-2         lsu_top     sign-off        -82.8       -14.950       -11.3       --        0      174,387 die   signoff_top2.rst
58   make-signoff-1        lsu_part    sign-off PASS   +2.7        0.0           +8.6        0         0      23,372 die    make_signoff1.rst
59   make-signoff-1        lsu_top     GDS             +0.1        0.0           +10.0       0         0      174,387 die   make_signoff1.rst
60   make-signoff-1        lsu_top     sign-off        -87.2       -14.320       -14.8       --        0      174,387 die   make_signoff1.rst
61   top-grid-probe-1      lsu_top     IR probe        --          --            --          --        --     174,387 die   make_signoff1.rst
62   make-signoff-2        lsu_part    sign-off PASS   +2.7        0.0           +8.6        0         0      23,372 die    make_signoff2.rst
63   make-signoff-2        lsu_top     GDS             -23.7 grt   -0.024        +10.0       0         0      174,387 die   make_signoff2.rst
64   top-feed-probe-1      lsu_top     clock probe     --          --            --          --        --     174,387 die   make_signoff2.rst
65   top-eco-2             lsu_top     ECO, stopped    -45.1       -0.869        +10.0       --        --     174,387 die   make_signoff2.rst
66   top-eco-2b            lsu_top     ECO, stopped    -45.1       -0.869        +10.0       --        --     174,387 die   make_signoff2.rst
67   make-signoff-2        lsu_top     sign-off        -122.9      -20.860       -10.6       --        0      174,387 die   make_signoff2.rst
68   top-cts-probe-1       lsu_top     tree, stopped   -47.4 cts   -4.610        --          --        --     174,387 die   top_clock_paths1.rst
69   top-clock-paths-1     lsu_top     analysis        -122.9      --            -10.6       --        --     174,387 die   top_clock_paths1.rst
70   as-built-1            both        measurement     --          --            --          --        --     173,702 die   as_built1.rst
71   top-route-8           lsu_top     grt, stopped    +0.6 cts    --            +10.0       3,675     --     173,702 die   top_route8.rst
72   top-route-9           lsu_top     grt, stopped    -13.2 grt   --            +10.0       0         --     173,702 die   top_route8.rst
73   views-1               both        hand-off views  --          --            --          --        --     173,702 die   views1.rst
74   bench-mends-1         both        bench           --          --            --          --        --     --            bench_mends1.rst
75   make-signoff-3        lsu_part    GDS             +6.5        0.0           +5.3        0         0      24,367 die    make_signoff3.rst
76   make-signoff-3        lsu_part    sign-off        +6.5        0.0           +5.3        --        0      24,367 die    make_signoff3.rst
77   make-signoff-3        lsu_top     grt, stopped    +0.1 cts    --            +10.0       0         --     180,791 die   make_signoff3.rst
78   make-signoff-4        lsu_part    sign-off        +6.5        0.0           +5.3        --        0      24,367 die    make_signoff4.rst
79   make-signoff-4        lsu_top     GDS             -31.1 grt   --            --          0         0      180,791 die   make_signoff4.rst
80   make-signoff-4        lsu_top     sign-off        -127.8      -11.260       -15.0       --        --     180,791 die   make_signoff4.rst
81   part-rebuild-1        lsu_part    GDS             +3.4 eco    0.0           +8.5        0         0      24,349 die    part_rebuild1.rst
82   part-rebuild-1        lsu_part    sign-off        +2.8        0.0           +8.5        --        0      24,349 die    part_rebuild1.rst
83   make-signoff-5        lsu_part    GDS             +3.4 eco    0.0           +8.5        0         0      24,349 die    make_signoff5.rst
84   make-signoff-5        lsu_part    sign-off        +2.8        0.0           +8.5        --        0      24,349 die    make_signoff5.rst
85   top-grid-probe-2      lsu_top     IR probe        --          --            --          --        --     180,791 die   make_signoff5.rst
86   make-signoff-5a       lsu_top     grt, stopped    -5.7 cts    -0.006        --          --        --     180,791 die   make_signoff5.rst
87   make-signoff-5b       lsu_top     grt probe       -54.1 grt   -2.795        --          0         --     180,791 die   make_signoff5.rst
88   make-signoff-5b       lsu_top     global route    -9.8 grt    --            +10.0       0         --     180,791 die   make_signoff5.rst
89   make-signoff-5b       lsu_top     GDS             --          --            --          0         0      180,726 die   top_eco3.rst
90   signoff-top-3         lsu_top     sign-off        -145.5      -10.370       -3.9        --        0      180,726 die   top_eco3.rst
91   top-eco-3             lsu_top     ECO, stopped    -10.6 eco   --            +10.0       --        --     180,726 die   top_eco3.rst
92   top-eco-4             lsu_top     GDS             -11.4 eco   -0.021        +10.0       0         0      180,726 die   top_eco3.rst
93   signoff-top-4         lsu_top     timing only     -164.3      -11.860       -3.9        --        --     180,726 die   top_eco3.rst
94   top-vt-1              lsu_top     GDS             -39.7 vt    -2.463        -1.3        --        --     180,726 die   top_vt1.rst
95   signoff-top-5         lsu_top     sign-off        -39.7       -2.453        -1.5        --        0      180,726 die   top_vt1.rst
96   top-lanes-1           lsu_top     script lanes    -39.7 flat  --            -39.6 flat  --        --     180,726 die   top_vt1.rst
===  ====================  ==========  ==============  ==========  ============  ==========  ========  =====  ============  ================================
