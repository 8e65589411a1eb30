Runs
====

Every run that decided something, newest last. WNS and TNS are setup at the
slow corner with 5% OCV and 25 ps uncertainty, ideal clocks until the clock
tree exists. Overflow is the global placer's final overflow until global
routing exists. A dash means not measured at that stage. Runs 20 and 27 are signoff's own
runs on the tile routed for one router pass, with hold at the fast corner;
run 27 is the whole run, whose DRC figure is the deck's count in the GDS.
Run 28 was stopped at 70% of the router's first pass. Runs 35 and 36 are
the flat timing of the whole die, top and tiles with their parasitics; the
cells there are the die's without fill. Top instances count the tiles and
macros as one each; the top's final row counts its cells without taps
and fill. Run 37 is signoff's timing of the top in a run of its own, since
its whole run was killed for memory in DRC. Runs 38 to 40 are the top of
pass 5, with the grid and routing of that commit on the tile views of pass 3;
its clock tree came out as in run 31. Run 41 is signoff's timing and DRC
of pass 5 in runs of their own, the DRC figure the deck's marker count.
Run 44 was stopped in the router's second pass; run 45 is the same route
with the database written after each pass, and its DRC figure the router's
count after the pass named. Run 46 resumed run 45 from its second pass.
Runs 47 to 54 are one run that resumed it by steps: an incremental pass,
then rows 3 to 9 of the router's schedule, each with the router's count
after it. Runs 55 and 56 are trials of the tile's global route stage with
one change each (a star on the commit): the route after the hold repair
incremental without the resistance weighting (55), and a full
resistance-aware route (56). Run 57 resumed from run 54 and stopped with
DRT-1231 half-way through its incremental pass; its DRC figure is the
count at 30% of that pass. Runs 58 and 59 resumed from run 54 with the
pins of run 57 rerouted, and stopped on DRT-1231 in row 11. Runs 60 to 64
are one run that resumed from there, ended by its time bound. Run 65 is the
ECO's cell stage with the global route stage's hold mending, whose slacks
were read 10^12 too large, before that fix (a star: the state of the
commit named, less its later changes); run 66 is the ECO's route of a cell
stage that extracted its own wires before writing them back, stopped at
80% of its incremental pass with the count shown. Run 67 is the cell
stage as committed, timed with its rerouted nets estimated, and run 68 its
route's incremental pass, ended by its time bound. Run 69 is signoff's
whole run on the route handed to the ECO (run 64's route, finished
without the ECO); its DRC column is signoff's routing count, and its DRC
deck passes. Runs 70 and 71 resumed the ECO's route of run 68 by an
incremental pass and row 3, ended by its time bound. Run 72 is signoff's
slack, electrical, power and IR checks (``--only``, hence the star) on
that route, handed over unfinished and finished without further routing.
Run 73 is a trial of the top's first global route on pass 5's clock-tree
database with 15% of each layer held back, without repair (a star: the
trial script on an older database). Run 74 is the top of pass 6 at global
route, on the views of run 69's tile, and run 75 its detailed route,
stopped unfinished during its ninth pass with the count after the eighth.
Run 76 is the tile's route mending on run 69's route, with the router's
count after its nineteenth pass (pass 18), stopped by the out-of-memory
killer in the next; nothing was written. Run 77 is a trial of the tile's
clock tree stage with a BUFx12 root buffer and padded clock gates (a
star: two changes to the stage in a copy of the tree), and run 78 the
same with groups of 64 registers a gate copy and no padding; run 79 is run
78 with each gate copy placed at its register nearest its group's centre.
Run 80 is the top of pass 6's detailed route run again with up to 30
router passes, stopped in pass 25 with the count after pass 24. Run 81 is
the trial script's first global route of pass 6's clock-tree database with
25% of each layer held back (overflow in markers), and run 82 the same
with 15% over the bank mouths of tile row 0, stopped in its overflow
passes after the router's capacities underflowed. Runs 83 to 87 are
trials of the tile's clock tree stage in a copy of the tree, each with
changes to the stage of commit c67207b: the registers without a clock
gate behind an always-on clock gate with a tied enable (83; the timer then
left 22,679 endpoints unconstrained, so its slacks are not shown), the
same behind an AND2x2 (84), the gate copies on slots of their own (85),
held in place while the tree is built (86), and groups also bounded to 40
um (87). Runs 88 and 89 are the tile rebuilt from its scan database with
the clock tree and global route stages of commit b20c83a. Run 90 is the
top of pass 7 at global route: pass 6's clock-tree database routed with
25% of each layer held back and the repairs run. Run 91 is the first
pass of the tile's detailed route on run 89, stopped a minute into its
second. Run 92 is the top's detailed route on run 90, to the end of its
30 passes. Run 93 resumed run 91's snapshot: three attempts stopped on
DRT-1231 in the incremental pass, and a fourth finished that pass and
stopped at its time bound before row 3, with the count shown. Run 94 is
the top of pass 8 (upper banks flipped) from synthesis through global
route, and run 95 its detailed route; run 96 is signoff's routing check
(``--only``) on pass 8's final database, its DRC column the markers and
shorts that it read, and run 97 signoff's timing group (``--only``) on
the same database, with hold at the fast corner; run 98 is signoff's DRC
(``--only``) on its GDS, the DRC column the judged markers. Runs 99 and
100 built the tile again from synthesis on a machine whose build folder
began empty, with pass 8's flow unchanged: the global route stage (99)
and the detailed route's first pass (100), each the same to the last
digit as runs 89 and 91, and the route's second pass (101). Runs 102 to
106 are the tile of pass 9, started at 36% utilization (the star: commit
8c20317 with that change, which the flow now makes): its global route
stage (102), the trial at 32% (103, not routed) and the detailed route's
first three passes (104 to 106); run 107 resumed that route at commit
e1f1b5d and counted its violations in an incremental pass. Runs 108 to
110 are the tile of pass 10, built from synthesis in a copy of the tree at
660a8a4 with the crowded-pin cells left out and the start at 39.05% (the
star: the change that the flow now makes, less its comments): the stages to global route
(108) and the detailed route's first two passes (109 and 110). Runs 111
to 114 are the same route's later passes, each row with the router's
count after the pass named, up to its end (114). Run 115 is fill,
extraction and the views of that route at ceca577, whose tile flow is the
route's, and run 116 signoff's whole run on it, whose DRC column is
signoff's routing count. Run 117 is the same run again with the stale
pending rows removed, recorded in ``signoff.csv``. Runs 118 and 119
are the top of pass 9, on the views of run 115: its clock tree and its
global route stage. Run 120 is the tile's ECO cell stage on run 114's
route, with the changed nets estimated; its route did not run. Run 121
is the top's detailed route of pass 9, stopped in its fifth pass, with
the count after its fourth (pass 3).

===  ==========  ========  ==========  =========  ==========  ======  =========  =======  ==========  ==================
No.  Level       Commit    Stage       WNS (ps)   TNS (ns)    Hold    Overflow   DRC      Cells       Record
===  ==========  ========  ==========  =========  ==========  ======  =========  =======  ==========  ==================
1    tile        2136638   placement   -388.9     -2994.3     --      --         --       62,919      first_placement
2    tile        8086d7c   placement   -179.3     -129.6      --      0.099      --       69,740      first_placement
3    top         1c4791a   placement   -235.2     -17.8       --      --         --       56,050      top_placement
4    tile        e1a8b91   placement   +50.7      0           --      --         --       64,125      first_placement
5    top         9e61863   placement   -84.8      -0.25       --      --         --       55,854      top_placement
6    tile        e1a8b91   clock tree  -197.8     -53.5       -26.2   --         --       70,626      tile_backend
7    tile        e1a8b91   groute      -161.8     -321.8      -59.1   0          --       74,383      tile_backend
8    tile        fbca656   droute 0    --         --          --      --         72516    74,561      tile_backend
9    tile        aa3bc3d   groute      -51.5      -13.9       -51.5   0          --       77,574      tile_backend
10   tile        aa3bc3d   groute      -176.6     -32.8       -56.2   0          --       78,479      tile_backend
11   tile        aa3bc3d   droute 0    --         --          --      --         51992    78,479      tile_backend
12   tile        58d2ad1   cts         -50.0      -42.6       -29.7   --         --       78,184      tile_backend
13   tile        58d2ad1   groute      -518.1     -309.5      -44.5   0          --       80,125      tile_backend
14   top         58d2ad1   clock tree  -110.6     -25.7       0.0     --         --       61,959      top_backend
15   top         58d2ad1   groute      -177.4     -46.5       -27.0   205        --       --          top_backend
16   top         261ffd2   clock tree  -839.5     -86.5       0.0     --         --       63,464      top_backend
17   top         261ffd2   groute      --         --          --      269        --       63,464      top_backend
18   tile        58d2ad1   droute 0    --         --          --      --         52445    80,125      tile_backend
19   tile        58d2ad1   droute 1    --         --          --      --         14668    80,125      tile_backend
20   tile        58d2ad1   signoff     -448.7     -303.9      -31.9   --         52445    77,749      tile_backend
21   tile        ce0100a   cts         -56.4      -43.9       -24.5   --         --       76,497      tile_backend
22   tile        ce0100a   groute      -418.6     -384.3      -48.8   0          --       78,643      tile_backend
23   tile        56f52a0   cts         -59.9      -51.1       -23.3   --         --       78,509      tile_backend
24   tile        56f52a0   groute      -2178.0    -2118.0     -73.8   0          --       80,482      tile_backend
25   top         74330d4   clock tree  -213.7     -58.5       0.0     --         --       63,200      top_backend
26   top         74330d4   groute      --         --          --      67         --       63,200      top_backend
27   tile        635ce36   signoff     -448.7     -303.9      -31.9   --         341      77,749      tile_backend
28   tile        56f52a0   droute 0    --         --          --      --         27934    80,482      tile_backend
29   tile        03f559d   cts         -44.7      -28.3       -29.4   --         --       78,544      tile_backend
30   tile        03f559d   groute      -485.6     -679.9      -104.6  0          --       80,332      tile_backend
31   top         8bb371f   clock tree  -217.2     -68.8       0.0     --         --       63,853      top_backend
32   top         8bb371f   groute      -596.3     -600.0      -163.4  40         --       63,853      top_backend
33   top         8bb371f   droute 10   --         --          --      --         17       63,853      top_backend
34   top         2b5b555   final       -646.0     -739.9      -186.4  --         --       41,423      top_backend
35   die         2b5b555   flat SS     -1012.5    -3042.3     -159.9  --         --       663,415     top_backend
36   die         2b5b555   flat FF     -401.7     -4.4        -186.4  --         --       663,415     top_backend
37   top         e747b82   signoff     -646.0     -640.8      -186.4  --         --       41,423      top_backend
38   top         5fcbc44   groute      -424.8     -352.0      -114.3  59         --       63,853      top_backend
39   top         5fcbc44   droute 10   --         --          --      --         47       63,853      top_backend
40   top         5fcbc44   final       -504.4     -602.6      -177.7  --         --       41,423      top_backend
41   top         5fcbc44   signoff     -504.4     -536.2      -177.7  --         264245   41,423      top_backend
42   tile        a26ab35   cts         -30.4      -7.3        -27.7   --         --       78,212      tile_backend
43   tile        aa310dc   groute      -194.9     -99.4       -48.0   0          --       79,107      tile_backend
44   tile        ee6830d   droute 0    --         --          --      --         82656    79,107      tile_backend
45   tile        9fbc640   droute 1    --         --          --      --         23435    79,107      tile_backend
46   tile        5ee61ba   resumed 0   --         --          --      --         25832    79,107      tile_backend
47   tile        f11d027   step incr   --         --          --      --         25832    79,107      tile_backend
48   tile        f11d027   row 3       --         --          --      --         3678     79,107      tile_backend
49   tile        f11d027   row 4       --         --          --      --         1897     79,107      tile_backend
50   tile        f11d027   row 5       --         --          --      --         1235     79,107      tile_backend
51   tile        f11d027   row 6       --         --          --      --         878      79,107      tile_backend
52   tile        f11d027   row 7       --         --          --      --         594      79,107      tile_backend
53   tile        f11d027   row 8       --         --          --      --         398      79,107      tile_backend
54   tile        f11d027   row 9       --         --          --      --         339      79,107      tile_backend
55   tile        5cffe9e*  groute A    -757.1     -594.1      -68.8   0          --       79,107      tile_backend
56   tile        5cffe9e*  groute C    -164.8     -62.0       -23.0   0          --       79,107      tile_backend
57   tile        f11d027   step incr   --         --          --      --         1472     79,107      tile_backend
58   tile        fd15b30   step incr   --         --          --      --         3223     79,107      tile_backend
59   tile        fd15b30   row 10      --         --          --      --         552      79,107      tile_backend
60   tile        4640dc9   step incr   --         --          --      --         2351     79,107      tile_backend
61   tile        4640dc9   row 11      --         --          --      --         432      79,107      tile_backend
62   tile        4640dc9   row 12      --         --          --      --         189      79,107      tile_backend
63   tile        4640dc9   row 13      --         --          --      --         91       79,107      tile_backend
64   tile        4640dc9   row 14      --         --          --      --         32       79,107      tile_backend
65   tile        8e262d9*  eco cells   -95.3      -28.3       -10.7   --         --       --          tile_backend
66   tile        af4a92a*  eco incr    --         --          --      --         4344420  81,262      tile_backend
67   tile        af4a92a   eco cells   -60.8      -0.8        -19.9   0          --       81,262      tile_backend
68   tile        af4a92a   eco incr    --         --          --      --         27746    81,262      tile_backend
69   tile        af4a92a   signoff     -184.3     -262.6      -37.2   --         18       76,731      tile_backend
70   tile        abd579a   eco incr    --         --          --      --         25839    81,262      tile_backend
71   tile        abd579a   eco row 3   --         --          --      --         18029    81,262      tile_backend
72   tile        abd579a*  signoff     -255.2     -250.8      -30.2   --         --       78,886      tile_backend
73   top         d64af98*  groute      -341.2     -33.6       -44.1   0          --       63,853      top_backend
74   top         d64af98   groute      -35.4      -0.2        -6.3    0          --       62,947      top_backend
75   top         d64af98   droute 7    --         --          --      --         1498     62,947      top_backend
76   tile        6297b6f   mend 18     --         --          --      --         88       79,107      tile_backend
77   tile        bd1dc8d*  clock tree  -24.0      -4.5        -31.6   --         --       77,692      tile_backend
78   tile        bd1dc8d*  clock tree  -25.7      -5.3        -17.0   --         --       78,182      tile_backend
79   tile        bd1dc8d*  clock tree  -28.8      -7.2        -23.7   --         --       78,209      tile_backend
80   top         d64af98   droute 24   --         --          --      --         226      62,947      top_backend
81   top         b8d0422*  groute      -507.8     -242.7      -51.9   89         --       62,776      top_backend
82   top         b8d0422*  groute      --         --          --      --         --       62,776      top_backend
83   tile        c67207b*  clock tree  --         --          --      --         --       76,661      tile_backend
84   tile        c67207b*  clock tree  -41.2      -7.1        -32.1   --         --       78,492      tile_backend
85   tile        c67207b*  clock tree  -33.8      -8.3        -16.8   --         --       78,357      tile_backend
86   tile        c67207b*  clock tree  -23.3      -7.0        -26.6   --         --       80,761      tile_backend
87   tile        c67207b*  clock tree  -31.7      -11.7       -20.9   --         --       81,905      tile_backend
88   tile        b20c83a   clock tree  -29.9      -9.5        -24.8   --         --       80,758      tile_backend
89   tile        b20c83a   groute      -52.1      -33.1       -20.2   0          --       81,356      tile_backend
90   top         b8d0422   groute      -122.2     -20.5       -34.6   0          --       64,190      top_backend
91   tile        b20c83a   droute 0    --         --          --      --         69395    81,356      tile_backend
92   top         b8d0422   droute 29   --         --          --      --         18       64,190      top_backend
93   tile        b20c83a   resumed 0   --         --          --      --         60745    81,356      tile_backend
94   top         9575854   groute      -326.4     -99.2       -86.7   0          --       63,480      top_backend
95   top         9575854   droute 30   --         --          --      --         17       63,480      top_backend
96   top         9575854*  signoff     --         --          --      --         19       41,050      top_backend
97   top         9575854*  signoff     -421.7     -210.5      -111.7  --         --       41,050      top_backend
98   top         9575854*  signoff     --         --          --      --         6        41,050      top_backend
99   tile        305ad68   groute      -52.1      -33.1       -20.2   0          --       81,356      tile_backend
100  tile        305ad68   droute 0    --         --          --      --         69395    81,356      tile_backend
101  tile        305ad68   droute 1    --         --          --      --         20297    81,356      tile_backend
102  tile        8c20317*  groute      -83.8      -65.1       -32.4   0          --       82,085      tile_backend
103  tile        8c20317*  groute      -69.7      -54.0       -30.3   0          --       82,935      tile_backend
104  tile        8c20317*  droute 0    --         --          --      --         60819    82,085      tile_backend
105  tile        8c20317*  droute 1    --         --          --      --         16230    82,085      tile_backend
106  tile        8c20317*  droute 2    --         --          --      --         14165    82,085      tile_backend
107  tile        e1f1b5d   resumed 0   --         --          --      --         16234    82,085      tile_backend
108  tile        660a8a4*  groute      -81.8      -50.0       -28.8   0          --       97,763      tile_backend
109  tile        660a8a4*  droute 0    --         --          --      --         44875    97,763      tile_backend
110  tile        660a8a4*  droute 1    --         --          --      --         9106     97,763      tile_backend
111  tile        660a8a4*  droute 2    --         --          --      --         7220     97,763      tile_backend
112  tile        660a8a4*  droute 3    --         --          --      --         542      97,763      tile_backend
113  tile        660a8a4*  droute 4    --         --          --      --         60       97,763      tile_backend
114  tile        660a8a4*  droute 9    --         --          --      --         0        97,763      tile_backend
115  tile        ceca577   final       -153.0     -143.1      -2.6    --         --       95,047      tile_backend
116  tile        ceca577   signoff     -153.0     -125.9      -31.6   --         0        95,047      tile_backend
117  tile        465191d   signoff     -153.0     -125.9      -31.6   --         0        95,047      tile_backend
118  top         540de11   clock tree  -263.3     -96.8       0.0     --         --       63,343      top_backend
119  top         540de11   groute      -581.5     -56.8       -69.2   0          --       64,525      top_backend
120  tile        59d3518   eco cells   -42.1      -0.8        -63.1   --         --       --          tile_backend
121  top         2437382   droute 3    --         --          --      --         1644     64,525      top_backend
===  ==========  ========  ==========  =========  ==========  ======  =========  =======  ==========  ==================

The cycle model that sized the wave storage is recorded in ``sizing``.
