Runs
====

Each row is one flow run that decided something, at the SS corner with 5% OCV, on the func_full constraints.
Placement rows have ideal clocks; routed rows have the built trees and extracted parasitics, with setup at SS and hold at FF.
WNS, TNS and hold are core_clk's in placement rows and the worst of every clock in routed rows, in ps, by the flow's own report.
Overflow is that of a trial global route, and DRC is not counted before routing.
The records beside this table give the cause and the fix.

===  =======  ==========  ==========  ========  =========  =====  ========  ===  ==============  ====================
Run  Commit   Level       Stage       WNS       TNS        Hold   Overflow  DRC  Area            Record
===  =======  ==========  ==========  ========  =========  =====  ========  ===  ==============  ====================
1    54537ba  are_port_w  placement   -61.6     -1,923.7   +5.2   0         -    5,406.5 um2     port_place.rst
2    54537ba  are_port_s  placement   -47.6     -1,517.2   +4.3   0         -    -               port_place.rst
3    1e74da0  are_top     floorplan   -         -          -      804       -    -               top_corner_route.rst
4    1e74da0  are_top     floorplan   -         -          -      0         -    -               top_corner_route.rst
5    1e74da0  are_top     placement   -319.2    -25,482    +57.6  -         -    -               top_place.rst
6    66664a7  are_port_w  placement   +22.0     0          +4.8   -         -    5,590.5 um2     port_place.rst
7    66664a7  are_port_s  placement   +1.1      0          +5.2   -         -    5,590.1 um2     port_place.rst
8    896d4f3  are_top     placement   -88.5     -5,470.6   +50.0  0         -    51.7% of the L  top_place.rst
9    b04a857  are_top     placement   +2.5      0          +52.2  0         -    51.8% of the L  top_place.rst
10   ba0ca0d  are_top     placement   +1.0      0          +49.4  0         -    51.8% of the L  top_place.rst
11   082d521  are_port_w  GDS         -700.6    -46,615.7  -0.1   0         0    6,381.8 um2     port_route.rst
12   082d521  are_port_s  GDS         -658.0    -69,097.1  -0.3   0         0    6,417.4 um2     port_route.rst
13   0665fdd  are_port_w  GDS         -482.1    -47,529.1  +0.8   0         0    6,711.1 um2     port_route2.rst
14   0665fdd  are_port_s  GDS         -960.6    -59,336.1  +1.3   0         0    6,704.8 um2     port_route2.rst
15   0665fdd  are_top     tree        -189.9    -71,033.3  +12.5  -         -    -               clock_trees.rst
16   0665fdd  are_top     global      -270.3    -137,110   -22.1  0         -    -               clock_trees.rst
17   0665fdd  are_top     GDS         -476.5    -220,800   -27.8  0         0    -               top_route.rst
18   4c86e08  are_port_w  GDS         -25.4     -683.2     +1.3   0         0    6,658.6 um2     port_route3.rst
19   4c86e08  are_port_s  GDS         -37.4     -747.6     -2.4   0         0    6,688.1 um2     port_route3.rst
20   4c86e08  are_top     placement   -222.8    -61,191    +42.9  1,801     -    52.5% of the L  top_place.rst
21   bc31577  are_top     tree        -286.3    -13,399.3  +12.5  -         -    -               clock_trees.rst
22   4e3b75f  are_top     placement   +2.1      0          +53.0  0         -    51.2% of the L  top_place.rst
23   4e3b75f  are_top     placement   -20.1     -          -      -         -    -               top_place.rst
24   4e3b75f  are_top     placement   -122.6    -          -      -         -    -               top_place.rst
25   75831a8  are_port_w  GDS         -3.4      -7.6       -0.3   0         0    6,943.1 um2     port_route4.rst
26   e512745  are_port_w  GDS         -20.4     -207.5     +1.1   0         -    6,917.2 um2     port_route4.rst
27   e512745  are_port_s  GDS         -4.2      -7.4       +2.8   0         -    6,725.7 um2     port_route4.rst
28   e512745  are_top     placement   -1.6      -1.6       +52.7  0         -    51.2% of the L  top_place.rst
29   e512745  are_top     tree        -239.3    -          +8.1   -         -    -               top_pass4.rst
30   5666cdc  are_top     global      -304.9    -          -51.5  0         -    -               top_pass4.rst
31   8a92d2a  are_port_w  GDS         +0.5      0          +5.0   0         0    6,898.4 um2     port_route4.rst
32   8a92d2a  are_port_s  ECO         -27.2     -          +0.5   0         292  -               port_route4.rst
33   4ed9874  are_port_w  GDS         +0.5      0          +5.0   0         0    6,898.4 um2     port_route4.rst
34   4ed9874  are_port_s  GDS         +1.3      0          +4.8   0         0    6,729.2 um2     port_route4.rst
35   31f16eb  are_top     placement   -22.4     -67.9      +55.1  0         -    51.2% of the L  top_pass4.rst
36   31f16eb  are_top     tree        -148.7    -2,934.5   +11.4  -         -    -               top_pass4.rst
37   ed43bd9  are_port_w  GDS         +9.3      0          +5.0   0         0    6,898.4 um2     port_route4.rst
38   ed43bd9  are_port_s  GDS         +10.2     0          +4.8   0         0    6,729.2 um2     port_route4.rst
39   ed43bd9  are_top     placement   -21.3     -130.9     +36.2  0         -    51.2% of the L  top_pass4.rst
40   ed43bd9  are_top     tree        -185.3    -11,946.1  +13.3  -         -    -               top_pass4.rst
41   3338328  are_top     tree        -108.1    -3,180.9   +13.3  -         -    -               top_pass4.rst
42   3338328  are_top     GDS         -140.9    -24,311.9  -26.8  0         1    -               top_pass4.rst
43   3338328  are_top     global      +10.0     0          -      0         -    -               top_closure.rst
44   3338328  are_top     ECO         -8.6      -14.1      +15.0  -         -    -               top_closure.rst
45   0ac8a81  are_top     tree        -227.6    -13,287.6  +11.4  -         -    -               top_closure.rst
46   cf226e3  are_top     GDS         -73.5     -1,675.9   +8.2   0         0    51.5% of the L  top_closure.rst
47   94611f2  are_top     GDS         -29.8     -43.7      +12.9  -         2    51.5% of the L  top_closure.rst
48   f9c8dca  are_top     ECO         -2,325.8  -354,992   -1.4   0         13   -               top_closure.rst
49   e8c7574  are_top     ECO         -171.5    -12,173.4  -11.7  0         0    -               top_closure.rst
50   29105c7  are_port_w  GDS         +9.3      0          +5.0   0         0    6,898.4 um2     port_route4.rst
51   7276627  are_port_s  GDS         +10.0     0          +2.2   0         0    6,728.4 um2     port_route4.rst
52   e8c7574  are_top     route       -138.7    -21,078.1  -62.2  0         0    51.3% of the L  top_closure.rst
53   e094fd9  are_port_s  GDS         +10.1     0          +4.8   0         0    6,734.1 um2     port_route4.rst
54   9ba6cb9  are_top     tree        -50.6     -100.2     +12.2  -         -    -               top_closure.rst
55   9ba6cb9  are_top     tree        -3.4      -3.4       +12.2  -         -    -               top_closure.rst
56   e094fd9  are_port_s  GDS         +10.0     0          +4.8   0         0    6,734.2 um2     port_route4.rst
57   9ba6cb9  are_top     ECO         -289.4    -12,146.7  +15.0  -         -    -               top_closure.rst
58   9ba6cb9  are_top     ECO         -285.4    -13,206.2  +15.0  -         -    -               top_closure.rst
59   e8c7574  are_top     GDS         -105.7    -9,058.5   +4.6   0         0    -               top_closure.rst
60   44c744a  are_top     route       -115.2    -12,286.9  -52.8  0         3    51.3% of the L  top_closure.rst
61   36a024b  are_top     ECO         +10.2     0          +15.0  -         -    -               top_closure.rst
62   36a024b  are_top     ECO         -152.2    -13,342.2  -7.6   0         0    -               top_closure.rst
63   eef04bd  are_port_w  GDS         +10.0     0          +5.0   0         0    6,742.1 um2     port_route5.rst
64   eef04bd  are_port_s  GDS         +10.2     0          +4.7   0         0    6,652.1 um2     port_route5.rst
65   70a2672  are_top     route       -95.7     -8,129.5   -47.1  0         0    51.3% of the L  top_closure.rst
66   e05f047  are_top     swap        +10.0     0          -47.1  -         -    -               top_closure.rst
67   70a2672  are_top     ECO         -128.5    -5,868.8   -6.9   0         1    -               top_closure.rst
68   34374a7  are_top     GDS         -10.4     -21.8      -6.9   -         1    -               top_closure.rst
69   92aff2f  are_top     GDS         -3.9      -3.9       +1.7   -         0    -               top_closure.rst
70   27ad598  are_top     GDS         +1.1      0          +4.5   -         1    -               top_closure.rst
71   be253dc  are_top     mend        -         -          -      -         6    -               top_closure.rst
72   be253dc  are_top     mend        -         -          -      -         16   -               top_closure.rst
73   d989850  are_top     mend        +0.3      0          +4.7   -         36   -               top_closure.rst
74   d989850  are_top     GDS         +1.3      0          +4.7   -         1    -               top_closure.rst
75   d989850  are_top     GDS         +0.5      0          +5.2   -         1    -               top_closure.rst
76   d989850  are_top     mend        -         -          -      -         7    -               top_closure.rst
===  =======  ==========  ==========  ========  =========  =====  ========  ===  ==============  ====================

Run 5 used a constraint file with core_clk alone, since the partitions had no timing views yet.
Runs 3 and 4 route the partitions' nets of the floorplan only (design review R8).
Run 8 is the last of four top placements on the real constraints with the partition views; the earlier three are in its record.
Run 10 tried copies of the discard register, which were not kept.
Runs 11 and 12 are the first routed partitions; their TNS adds core_clk's and lnk_tree's, and signoff's own figures for them are in Sign-off runs, first pass.
Runs 13 and 14 are the second implementation of the partitions, on the RTL with the reset fixes; the top's runs 15 and 16 still stand on the first pass's partitions (runs 11 and 12).
Run 15's figures use placement parasitics, and run 16's those of the global route (stage global), before any repair there.
Run 17's WNS is a link clock's, at a partition's link input on the first pass's views; core_clk's is -323.9 ps, and its TNS adds core_clk's and the eight link clocks'.
Runs 18 and 19 are the third implementation of the partitions, on an empty build folder; signoff's own figures for them are in Port partitions to GDS, third pass.
Run 20 places the top on the third pass's views with the placement stages of commit 082d521, unchanged since; its overflow is that of the design review's corner check (R8), which fails on it.
Run 21 is the reworked tree on run 20's placement, with placement parasitics; every link group meets setup and hold.
Runs 22 to 24 are the control copy and select tree trials (runs C, D and E of their record) on the third pass's views, which were written without the extracted wires; run 22 has the RTL and settings of commit 4e3b75f, run 23 the settings on the RTL before it, and run 24 only the transmit word select.
Run 25 is the fourth pass's first are_port_w layout (the RTL of commit 62185b6 and the ECO of commit 75831a8, six threads); its link tree missed the insertion and skew limits, and both partitions were rebuilt from the tree stage.
Runs 26 and 27 are both partitions rebuilt from the tree stage with the link tree built on its own, the padding measured at the flops and the bounded gate delays; signoff's slack, clocks, electrical, routing and lvs checks ran on them, and all but slack pass (Port partitions to GDS, fourth pass, section Rebuilt layouts), and their DRC count waits for the whole run.
Run 28 places the top of commit 4e3b75f's RTL and settings on the views of runs 26 and 27; its overflow is the corner check's (R8), which passes with no congested gcell.
Runs 29 and 30 take run 28's placement into the tree stage and global routing in a scratch folder with three threads; run 29's figures are the tree stage's own after its repair, with placement parasitics, and run 30's those of the global route before its repair. Run 30's detailed routing ended unfinished when its machine was replaced.
Runs 31 and 32 rebuild both partitions from placement on the ``core_sum_ready`` budget (Port partitions to GDS, fourth pass, section Budget for core_sum_ready), with six threads; run 32's figures are those before its ECO, whose detailed route stopped with 292 violations.
Runs 33 and 34 rebuild both partitions from synthesis on an empty build folder with six threads, after the machine of runs 31 and 32 was replaced; run 33's recorded figures equal run 31's.
Run 35 places the top on the views of runs 33 and 34; its overflow is the corner check's (R8).
Run 36 takes run 35's placement into the tree stage in a scratch folder with three threads; its figures are the stage's own after repair, with placement parasitics.
Runs 37 and 38 redo both partitions from the ECO with the ECO of commit ed43bd9; each has a whole ``signoff run`` that ends in SIGNOFF PASS.
Runs 39 to 41 place the top on the views of runs 37 and 38 and take it through the tree stage in the build folder; the tree rows' figures are the stage's own after repair, with placement parasitics.
Run 42 routes run 41's tree and writes its GDS; its WNS and TNS are core_clk's, its hold at SS is -42.8 ps, and its one DRC is a short that the detailed route kept after 20 iterations.
Run 43 routes run 41's tree globally in a scratch folder with resistance-aware layer assignment and repairs setup on those parasitics, four threads; its WNS is after the repair (-109.2 ps over 42 endpoints before it), and it has no hold figure, since its hold repair was stopped.
Run 44 is the post-route ECO's repair session on a copy of run 42's routed database, with run 42's extracted parasitics; its figures are the repair's own, before the incremental detailed route.
Run 45 is the tree stage with port buffers on core_clk and scan_clk, before the stages held the tree; its repair swapped 14 of the tree's cells to SLVT, and the route begun on it was stopped.
Run 46 takes run 39's placement through the tree stage, the route stage with repair at global route, the ECO and the final stage of commit cf226e3; its WNS and TNS are core_clk's, its hold at SS is +12.4 ps, and its global route and both detailed routes ended clean.
Run 47 is a second ECO round (ECO_ROUND=2, with the three nets of sign-off's routing markers on run 46) on run 46's routed database and the final stage, in a scratch folder; its two DRCs are the incremental route's shorts against the west partitions' M6 obstruction, and its area is run 46's measured figure.
Run 48 places the top with the multicast's head register set down as a block, builds the tree with clock gate copies of at most 16 flops and routes it with keep-out strips beside the partitions' edges (commit 4066b06, the ECO of commit f9c8dca), ten threads; its figures are those of the first ECO round, extracted, with the route stage's global route overflow and the first round's 13 violations left, and it was stopped in its second round's route with no GDS.
Run 49 takes run 48's tree-stage database through the route stage of commit fb00f6c (no keep-out strips; its detailed route left 119 violations at the west partitions' edges) and the ECO's first round of commit e8c7574 (a fresh global route of the whole top before its detailed route), ten threads, the ECO run by hand with the Makefile's commands; its figures are those of the first ECO round, extracted, and its second round's route was cut off when the machine was replaced, with no GDS.
Runs 50 and 51 rebuild both partitions from synthesis on an empty build folder after the machine of run 49 was replaced, six threads each; run 50 repeats run 37, and run 51's ECO route, which the incremental route left at 292 violations, was routed again whole by hand with 14 threads (Port partitions to GDS, fourth pass, section Rebuild on a new machine).
Run 52 rebuilds the top from synthesis on runs 50 and 51's views with 14 threads; its figures are the route stage's, extracted, before the ECO (+10.0 ps after its repair at global route, on global route parasitics), and its tree stage read -213.1 ps over 17 endpoints after the hold repair there.
Run 53 is the partition ECO's second pass (commit e094fd9 without its slew split) on run 51's whole route, by hand with the Makefile's commands and three threads in a scratch folder, through the final stage; its final report lists 18 pins over the slew limit, which the table's columns do not show.
Runs 54 and 55 are the top's tree stage repair with hold legs (6 and 20 rounds) on a copy of run 52's tree database, with three and two threads; they were not routed.
Run 56 is the partition ECO's second pass of commit e094fd9, with its slew split, on run 51's whole route, the same way, through the final stage, the GDS and the views (Port partitions to GDS, fourth pass, section Second repair after a whole route).
Runs 57 and 58 are the top ECO's first-round repair session on a copy of run 52's route stage, run 57 with hold legs ahead of its hold repair (a change to flow/top_eco.tcl that was not committed) and run 58 as committed; their figures are the repair's own, with extracted parasitics on unchanged nets only, and they were not routed.
Run 59 is run 52 taken on through both ECO rounds, the final stage and the GDS with 12 threads by the Makefile of commit e8c7574; its first round read -452.9 ps over 786 endpoints extracted (Top level: repair after routing, section Run 52: the ECO and the GDS).
Run 60 rebuilds the top from placement on the views of runs 50 and 56 with 14 threads, with the tree stage's legs of commit 9ba6cb9 and the ECO of commit 36a024b; its figures are the route stage's, extracted, before the ECO, and its 3 DRCs are the detailed route's M6 shorts against u_port0's obstruction.
Run 61 is the ECO's first-round repair session with legs and a hold repair that keeps setup (the change that commit 36a024b makes) on the copy of run 52's route stage that runs 57 and 58 used, two threads; its figures are the repair's own, with extracted parasitics on unchanged nets only, and it was not routed.
Run 62 is run 60's first ECO round on the flow of commit 36a024b, routed whole and extracted; its second round began at the session's landing.
Runs 63 and 64 rebuild both partitions from synthesis on the mended RTL of commit eef04bd, on an empty build folder, six threads each (Port partitions on the mended RTL).
Run 65 rebuilds the top from synthesis on the views of runs 63 and 64 with the make flow of commit 70a2672 and ``THREADS=8``, whose OpenROAD stages ran on four threads (the top's ``TOP_THREADS``, 4 in flow/are_top.mk, which ``THREADS`` does not set; each log's ORD-0030 line reads 4); its figures are the route stage's, extracted, before the ECO.
Run 66 is the threshold swaps of commit e05f047 on run 65's route stage and its extraction, one thread, in a scratch folder; its figures are the script's own on those parasitics, which swaps do not change.
Run 67 is run 65's first ECO round: its repair session on the flow of commit 70a2672, cut off at the previous session's stop after it had written its database, and its route session by the Makefile's command, both on four threads (``TOP_THREADS``, as run 65); the first round's script is unchanged through commit 34374a7. Its figures are the round's, extracted, and its one DRC is an M6 short against ``u_port1``'s obstruction.
Run 68 takes run 67 through the swaps, the final stage and the GDS with ``make THREADS=14 top-final`` at commit 34374a7, on four threads (``TOP_THREADS``, as run 65) (one ECO round, ``TOP_ECO_ROUNDS`` = 1), after the second round of commit e05f047 was stopped in a detailed route that did not converge; its figures are the final stage's own, extracted, and its one DRC is run 67's short.
Run 69 is the first round of the last repair (``flow/top_fix.tcl`` of commit 92aff2f) on run 68's last swaps, by hand with the Makefile's commands in the build folder, its route with 14 threads (``TOP_THREADS=14``), and then ``make THREADS=14 TOP_THREADS=14 top-final`` from the final stage; its figures are the final stage's own, extracted, and its routes' first attempt, routing only the changed nets, was stopped after three DRT-1231 stops (Top level: repair after routing, section The last repair).
Run 70 is the last repair's second round (commit fc8eaf2, the gates step of commit 27ad598) on run 69's first round, by hand with the Makefile's commands in the build folder with ten threads, and then ``make THREADS=14 TOP_THREADS=14 top-final`` from the final stage; its figures are the final stage's own, extracted, and its one DRC is the M6 short against ``u_port1``'s obstruction that runs 42, 47, 60, 67 and 68 also had.
Run 71 is the trial mend of that short (``flow/top_mend.tcl`` of commit be253dc, outside the flow) on run 70's ``5_fix.odb``, by hand with the Makefile's variables and eight threads; it was not timed, its 6 DRCs are its own detailed route's, and it was not taken on (Top level: repair after routing, section A trial mend of the M6 short).
Run 72 is a variant of that script on the same database, with M7 barred in the strip as well and the strips made before the incremental global route, not committed; it was stopped in its detailed route's nineteenth iteration at 16 DRCs, and was not taken on (same section).
Run 73 is the mend stage of commit d989850 on run 70's ``5_fix.odb`` with a version of ``flow/block_abstract.py`` that obstructed every layer over the whole block and no cell move, not committed, by ``make THREADS=14 TOP_THREADS=14`` up to ``5_mend.odb``; its figures are the stage's own after the clock gates' step, extracted, and its 36 DRCs are its route's; it was not taken on (Top level: repair after routing, section The partitions' abstracts).
Run 74 is the same stage with the committed ``flow/block_abstract.py`` and no cell move (``flow/top_moves.txt`` came after it), and then ``make THREADS=14 TOP_THREADS=14 top-final``; its figures are the final stage's own, extracted, and its one DRC is the M6 short against ``u_port1``.
Run 75 is the mend stage of commit d989850 as committed (block abstracts and the move of ``wire27534``) on run 70's ``5_fix.odb``, then the final stage and the GDS, by ``make THREADS=14 TOP_THREADS=14 top-final``; its figures are the final stage's own, extracted, and its one DRC is the M6 short against ``u_port1``. It is the top's final layout; commit 9982290 then lists the floorplan's obstruction beside the larger one in the block abstracts, as run 75's database already holds them, and changes the comment of ``flow/top_moves.txt``, so ``make`` redoes the stage.
Run 76 is run 75's stage with V6 barred in strips along every partition edge, a version of ``flow/top_obstruct.py`` that was not committed; it was stopped after its detailed route, whose 7 DRCs it counts, and was not taken on.
