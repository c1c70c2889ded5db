Top level: repair after routing
===============================

Run 42 took the top on the signed-off partitions to GDS with no repair after the tree stage, and its extracted timing read -140.9 ps of setup over 684 endpoints and -26.8 ps of hold at FF (Top level on the fourth pass's partitions, section Routing and GDS on the signed-off partitions).
This record finds where those misses came from, adds repair at global route and a post-route ECO to the top's flow, and takes the top through them again.

Where run 42's misses came from
-------------------------------

Run 42's final database, read with its extracted parasitics in a session of its own (SS), grouped its failing setup endpoints by start and end into 39 groups.
The worst were wire-bound reaches across the L:

=========================================================================  =========  =========
Start to end                                                               worst, ps  endpoints
=========================================================================  =========  =========
``multicast.head_register`` to P0's ``core_tx_data``                       -140.9     232
``multicast.capture_bank`` to ``multicast.head_register``                  -110.4     49
``local_write_bank`` to the pool SRAMs' ``wd_in``                          -108.8     71
``evt_ready`` to ``event_queue.store_count``                               -76.3      4
``local_transmit_valid`` to ``reduce_transmit.transmit_register``          -72.2      169
``multicast.head_register`` to P1's ``core_tx_data``                       -64.0      18
=========================================================================  =========  =========

The worst path runs from the head register at (293, 126) um, beside the pool banks, to P0's pin at the far end of the west column, about 580 um away.
Its seven buffers and their wires took 676 ps; one BUFx5 stage took 154.4 ps into 34.9 fF, which at that length is the delay of M2 or M3, not of M6 or M7.
The global router's layer assignment had ignored resistance, so that long nets were left on the thin layers while M7 carried 4.1% of its capacity.

Repair at global route (run 43)
-------------------------------

Run 41's tree (``4_cts.odb``) was routed globally in a scratch folder with the route stage's settings and ``-resistance_aware`` added to ``global_route``, and then repaired for setup on the global route's parasitics (``repair_timing -setup``, the tree stage's margins), four threads.
A second copy with ``-critical_nets_percentage 10`` as well gave the same figures to the picosecond and was stopped.

=====================================  =========================  =========================
Point (core_clk, SS setup)             run 42's route stage       run 43
=====================================  =========================  =========================
global route, before repair            -184.7 ps (240)            -109.2 ps (42), TNS -696.4 ps
after setup repair                     none                       +10.0 ps, in 33 s
M7 use                                 4.10%                      5.56%
global route time                      319 s (10 threads)         1,030 s (4 threads)
=====================================  =========================  =========================

The layer assignment runs on one thread and takes most of the stage's time, and the repair itself, on these wires, needed only 72 resized cells, 9 removed buffers and 3 new ones.
Hold repair on the same parasitics had not ended its first iteration after 11 minutes, since each buffer it adds is routed again at once, and was stopped; hold goes to the ECO below.

The route stage (``flow/top_route.tcl``) now has resistance-aware layer assignment, in the first global route and in each incremental one, then electrical repair and setup repair on the global route's parasitics, each followed by legalization and an incremental global route.

Post-route ECO on run 42 (run 44)
---------------------------------

``flow/top_eco.tcl`` is the top's ECO, three sessions as in the partitions' (extraction alone; repair on the extracted parasitics; the detailed route of the nets whose pins changed).
Its repair session legalizes with every unchanged cell locked, and takes the wires off each net whose pins changed or whose cells moved or changed size.
On a copy of run 42's routed database, before the clock tree cells were held (below):

=====================================  ======================================
Figure                                 Run 44 (repair session, SS setup, hold at SS and FF)
=====================================  ======================================
before the ECO                         setup -140.9 ps (684), hold -42.8 / -26.8 ps
electrical repair                      21 slew misses, 14 buffers
setup repair                           -8.6 ps (4 endpoints): 344 cells sized up, 790 swapped to a faster threshold
hold repair                            +15.0 ps: 1,364 hold buffers
cells added, resized, moved            1,378, 228, 165; 3,246 nets routed again
time                                   83 s
=====================================  ======================================

The route session then routed the 3,246 changed nets around the old wires, four threads.
It stopped twice with the router's own

::

    [ERROR DRT-1231] Pin chain\[2\].slice.skid_data\[47\]_reg/SI does not have access point

and the same on ``chain[0].slice.out_data[98]_reg/SI``, each about 20 minutes into an attempt (1,177 and 2,072 violations left at the end of their first passes); the session takes that net's wires off and starts again, and it was stopped in its third attempt.
Both pins are scan inputs of chain slice flops where the hold repair had put buffers.
The ECO's repair session now takes the wires off every net, and its route session routes the whole top again on the global route's guides, which took 31 minutes for run 42.

Clock port buffers and the held tree (run 45)
---------------------------------------------

Sign-off's electrical check found core_clk among 4,154 top ports with no buffer (run 42's partial run), and the test mux's copies took core_clk and scan_clk straight from their pins.
The tree stage now puts a BUFx16f at the root ahead of the copies for each of them, so that every branch and the register side are delayed alike (``flow/top_cts.tcl``).

The first tree stage with those buffers (run 45) read -227.6 ps after its repair, against run 41's -108.1 ps on the same placement, and the same again when rerun.
Its repair had swapped the port buffer, the register side's test mux copy, its four pads, its root and the first trunk's three repeaters to SLVT: these cells are on the launch clock of every top register's path into a partition pin, which the repair sped up, and on the capture clock of every path from a partition into the top's gate copies, which came about 70 ps earlier.
Run 42's database has the same cells in RVT, and its core_clk net is of clock type, where run 45's was not; why the repair took the tree's cells for data cells there and not before was not found.
The stages now hold the tree: before each repair they note the cell of every buffer, inverter, test mux copy and clock gate from the clock pins to the sinks, hold the buffers and inverters as dont-touch (held as dont-touch, the gates and mux copies stopped electrical repair with RSZ-3006 on the data nets that they load), and after the repair put every tree cell back to its noted cell.
With the tree held, the tree stage on the same placement (run 46) read -103.2 ps over 65 endpoints after its repair (TNS -2,877.0 ps), hold +1.7 ps at SS and +10.6 ps at FF, and put two of the 1,823 tree cells back; run 41 had read -108.1 ps over 66.

The top through the new stages (run 46)
---------------------------------------

``make TOP_THREADS=10 THREADS=10 top-final`` took run 39's placement through the tree stage with the clock port buffers and the held tree, the route stage with repair at global route, the ECO and the final stage, ten threads.
Every figure is the stage's own (SS setup, hold at SS and FF):

=======================================  ===================================  =========================  ========
Point                                    core_clk setup                       core_clk hold, SS / FF     Time
=======================================  ===================================  =========================  ========
tree stage, after repair (placement)     -103.2 ps (65)                       +1.7 / +10.6 ps            -
global route, before repair              -111.0 ps (33)                       -25.2 / -13.5 ps           730 s
after electrical and setup repair        +10.9 ps                             -32.5 / -22.7 ps           778 s
detailed route, extracted                -101.8 ps (445)                      -54.0 / -32.3 ps           2,567 s
ECO repair (its own view)                +10.0 ps                             +15.0 ps                   87 s
ECO route, final stage, extracted        -73.5 ps (86), TNS -1,675.9 ps       +12.4 / +8.2 ps            2,516 s
=======================================  ===================================  =========================  ========

The global route had no overflow, with M7 at 5.54% and M6 at 11.63%, and both detailed routes ended with no violation and no antenna violation.
Most of the repair's 778 s is its two incremental routes with resistance-aware layer assignment; the setup repair itself took 30 s and resized 27 cells.
The global route's parasitics read setup 112.7 ps better than the extracted wires of the same route, so that repair there is no stand-in for the ECO.
The ECO sized up 236 cells, swapped 657 to a faster threshold and added 1,487 hold buffers, so that the final top has 57,219 cells, 4,217 of them hold buffers, and 2.6% SLVT cells.

Routing the whole top again after the ECO moved the setup paths from the ECO's +10.0 ps to -73.5 ps.
Grouped by start and end, the 86 misses are few:

=======================================================================  =========  =========
Start to end                                                             worst, ps  endpoints
=======================================================================  =========  =========
``evt_ready`` to the event queue's count, room and read slot             -73.5      9
``local_write_bank`` to the pool SRAMs' ``wd_in``                        -68.4      58
``multicast.head_register`` to P0's ``core_tx_data``                     -33.1      15
``gather_transmit.transmit_entry`` to the gather reader's gate copies    -5.4       3
``multicast.capture_bank`` to ``multicast.head_register``                -3.5       1
=======================================================================  =========  =========

The worst path shows two causes that the top's flow has not met before.
The event port's budget counts from the register that sign-off's rule takes as the clock's mean, ``config_decoder.valid_below[1]``, clocked at 624.6 ps, while the event queue's count register is clocked at 529.1 ps, so that the spread of the register tree costs the input 95.5 ps.
And the ECO's hold repair put an HB4xp67 (104.6 ps) on ``evt_ready``'s own net, which all of the queue's registers share, for a short path into one of them; the hold repair runs with ``-allow_setup_violations``, as the tree stage's does.
In run 42 the local writer's path into the pool SRAMs carried an HB4xp67 of the same kind behind ``local_write_bank`` (118.7 ps); run 46's path has not been read cell by cell.

A second ECO round (run 47)
---------------------------

``flow/top_eco.tcl`` with ``ECO_ROUND=2`` repairs again on the wires of a first round and differs in two things: its hold repair keeps setup met (no ``-allow_setup_violations``), and it takes the wires off only the nets whose pins changed or whose cells moved or changed size, so that the rest of the top keeps its wires.
Its repair session on a copy of run 46's routed database, with that database's extracted parasitics, four threads:

=====================================  ======================================
Figure                                 Run 47 (repair session)
=====================================  ======================================
before the round                       setup -73.5 ps (86), hold met
setup repair                           153 endpoints, +10.0 ps after 113 resized cells
hold repair                            131 endpoints, +15.0 ps after 129 hold buffers
cells added, resized, moved            132, 47, 25; 376 nets changed, 244 of them with wires taken off
time                                   52 s
=====================================  ======================================

Its first incremental route of those nets was stopped in its first iteration, when the machine's free memory fell to 8 GB beside the sign-off run of run 46 (which the out-of-memory killer then ended all the same).
The repair was run again with the three nets that sign-off's routing check had marked on run 46 (``ECO_NETS``), which took their wires off too (379 nets changed, 247 with wires taken off, 503 nets without wires), and its route session, four threads, routed them in 2,069 s with no antenna violation and two violations left after its last iteration, both shorts of a top wire against a west partition's M6 obstruction beside its pins:

::

    violation type: Short
        srcs: net:net20557 inst:u_port1
        bbox = (116.9170, 398.4000) - (117.0720, 398.4320) on Layer M6
    violation type: Short
        srcs: net:net20612 inst:u_port2
        bbox = (116.9170, 299.6480) - (117.0720, 299.6800) on Layer M6

The final stage on that database (``flow/top_final.tcl`` in the scratch folder, eight threads) reads, extracted:

=====================================  ======================================
Figure                                 Run 47
=====================================  ======================================
core_clk setup, SS                     -29.8 ps (4 endpoints), TNS -43.7 ps
core_clk hold, SS / FF                 +15.0 / +12.9 ps
cells                                  57,351, 4,346 hold buffers, 2.6% SLVT
=====================================  ======================================

The event port's and the local writer's misses are gone; what is left is the multicast's head register into P0's ``core_tx_data`` (-29.8 ps) and the multicast's capture into its head register (-7.6 ps), two ends of the one reach from the pool banks to P0.
So the second round converges where routing the whole top again did not, and the make flow now runs both rounds (``TOP_ECO_NETS`` names the extra nets; run 47 gave it the three above).
The shorts against the partitions' obstructions, here, in run 42 and among sign-off's markers on run 46, all lie at x 116.9 to 117.2 um, on the east edge of the west partitions' obstruction, and are not yet prevented.

Checks on run 46
----------------

``make scan-flush-top`` on run 46's final netlist, with the signed-off partitions' netlists, passes:

::

    PASS scan-flush are_top (build/lead/s11/run46/6_final.v): 8 chains of 9135 to 9152 flops, 10252 shift cycles, 8879 bits compared with no mismatch, 2723 s

``make reset-x-top`` passes on the same netlists:

::

    PASS reset-x are_top (build/lead/s11/run46/6_final.v): no control output unknown from 134.992 to 334.992 ns, every link up 34.692 ns after release, 65 s

``make measure-ports`` passes on run 46 (87 ports meet a buffer at the top, 4,152 a partition pin behind which the partition's own port meets one buffer, 16 a partition's clock input), and fails on the placed top (``tests/cases/measure/unbuffered_clock_port.case``), whose core_clk and scan_clk pins still meet the test mux with no buffer.
``make measure-cells`` passes: 51.5% of the L, SLVT 2.56% of the top's cells and 1.98% of the engine's, channels of 5.41 and 5.57 um.
``make measure-clocks`` fails on the top's core tree, as on run 42: top registers 600.4 to 685.6 ps (the chain slices' output registers latest), SRAMs 613.7 to 639.3 ps, the partitions' registers 575.2 to 630.1 ps behind pins at 279.1 to 302.4 ps, 110.5 ps across the hierarchy; the partitions' own trees pass.

A ``signoff run signoff/are_top.toml -j 6 --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,routing,antenna,lvs,placement,macros,grid,levels,equiv,structure,ir,power`` on run 46 gave, in its own lines, before it ended:

::

    PASS  structure    7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 333 s
    PASS  power        19 of 19 items passed, 2200 s

Its routing check's router pass found three markers beside the west partitions' pins, which the flow's detailed route had not reported: a minimum width and an end-of-line keep-out on M5 for ``chain[2].slice.out_data[26]`` and ``chain[3].slice.in_data[26]`` at (117.2, 134.0) um, and a metal spacing on M4 between ``chain[1].slice.out_data[41]`` and P2 at (117.1, 252.9) um.
The run was then ended by the machine's out-of-memory killer, with its own process at 40 GB beside the incremental route of run 47 (11 GB), so it has no verdict on slack, clocks, electrical, routing, lvs or levels.

``make measure-flat`` on run 46 read the top's netlist and parasitics from that run's layout export and extraction and the partitions' from their whole sign-off runs (runs 37 and 38), one sta session for each mode and corner:

==============  ======  =====================  =====================
Mode            Corner  core clock setup       core clock hold
==============  ======  =====================  =====================
func_full       SS      -68.4 ps (411)         -5.9 ps (18)
func_full       FF      +295.5 ps              -1.6 ps (1)
func_compat     SS      -68.4 ps (411)         -5.9 ps (18)
func_compat     FF      +295.5 ps              -1.6 ps (1)
scan_shift      SS      +4,366.6 ps            -6.0 ps (20)
scan_shift      FF      +4,588.3 ps            -1.9 ps (1)
==============  ======  =====================  =====================

The worst setup endpoint is a pool SRAM's ``wd_in`` and the worst hold endpoints are chain slice registers (``chain[2].slice.skid_data[19]`` at SS); every link clock's register paths meet.
Run 42 had read -164.5 ps of setup and -56.6 ps (SS) and -38.2 ps (FF) of hold in the functional modes and -55.7 ps of hold in scan shift.
Flat, hold reads 18.3 ps (SS) and 9.8 ps (FF) worse than the top's own report on the partitions' timing views (+12.4 and +8.2 ps), on top registers whose data come from the partitions' sum outputs; why the views and the flat netlist differ by that much here has not been traced.

Checks on run 47
----------------

``signoff run signoff/are_top.toml -D build=build/lead/s11/b47 -j 4 --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``, with run 47's database and GDS in a scratch build folder, gave in its own lines:

::

    PASS  parasitics   3 of 3 items passed, 2108 s
    FAIL  electrical   9 of 19 items passed, 2108 s
            fail slew/func_full/SS: 28 pins over; worst reduce_transmit.hold_register.gate.icg_copy7/SE 0.4333 ns (at most 0.32), ...
            fail port_buffers: 4152 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    FAIL  slack        52 of 54 items passed, 2108 s
            fail setup/func_full/SS: -0.029827 ns (at least 0), multicast.head_register.q[200]_reg/QN to u_port0/core_tx_data[200]; 4 of 24494 endpoints miss, by 0.04369 ns in all
            fail setup/func_compat/SS: -0.029827 ns (at least 0), ...
    PASS  corners      14 of 14 items passed, 2109 s

Slack agrees with the final stage's report to the tenth of a picosecond, and every hold item, in every mode at every corner, passes.
The slew misses are the scan enables of the transmit units' clock gate copies (433.3 ps at worst, 518.4 ps on run 42), which neither the repair at global route nor the ECO's electrical repair mended; the nets behind them are the next thing to read.
The port_buffers item is the 'tool:' row of signoff/pending.
The run's clocks, sdc, constrained and exceptions checks had not ended when this record was written.

``make measure-flat`` on run 47 (its netlist and parasitics from that run):

==============  ======  =====================  =====================
Mode            Corner  core clock setup       core clock hold
==============  ======  =====================  =====================
func_full       SS      -65.1 ps (307)         -6.2 ps (12)
func_full       FF      +295.5 ps              +2.9 ps
func_compat     SS      -65.1 ps (307)         -6.2 ps (12)
func_compat     FF      +295.5 ps              +2.9 ps
scan_shift      SS      +4,366.7 ps            -6.3 ps (13)
scan_shift      FF      +4,588.3 ps            +2.5 ps
==============  ======  =====================  =====================

Flat, the worst setup path runs from the multicast's head register into P0's own transmit slice (``u_port0/port.tx_slice.skid_data[200]``), 35.3 ps worse than the top reads it on P0's timing view, and the worst hold endpoint is again a chain slice register fed from a partition's sum output.

The same run ended in SIGNOFF FAIL with 5 checks passed (parasitics, corners, constrained, exceptions, sdc) and slack, clocks and electrical failed; clocks failed only on clock-pin slew at TT:

::

    FAIL  clocks       12 of 15 items passed, 5788 s
            fail slew/func_full/TT: 84.914 ps (at most 60), multicast.head_register.q[99]_reg/CLK; 2940 of 8194 pins over

The worst pins sit behind the clock gate copies, each of which drives up to 32 flops with no leaf buffer; the tree's gate copy size is the thing to change.

Run 48: the head register placed, smaller gate copies, keep-out strips
----------------------------------------------------------------------

Run 48 is ``make TOP_THREADS=10 THREADS=10 top-final`` from placement with the flow of commit 4066b06 and, from the ECO on, commit f9c8dca, on the signed-off partitions' views (runs 37 and 38), ten threads.
It puts into one run every change that runs 46 and 47 and the partial sign-off on run 47 called for:

- The multicast's head register drives ``core_tx_data`` of all six compute ports. Placed by global placement alone (run 39's placement) it stood beside the multicast's store south of the pool banks, at x 238 to 308 um and y 122 to 145 um, so that its reach to P0's pins (y 465 to 573 um at x 117 um) ran about 600 um, over 200 of them back north past the capture logic at y 238 um. ``flow/top_place.tcl`` now sets its 256 flops down as a block of twelve columns at (175.9, 256.0) to (204.1, 267.8) um, north-west of the pool banks on the way to P0, fixed while global placement places the rest, then freed for legalization. A first try, an incremental global placement after the full one, did nothing: the placer skips its incremental mode once every cell is placed (GPL-0156).
- Clock gate copies of at most 16 flops within 30 um, in place of 32 (``top_gate_max_flops``), for the clock-pin slew at TT.
- Electrical repair 40% under each slew limit (``-slew_margin 40``) in the tree stage, at global route and in the ECO, for the gate copies' scan enables.
- Strips of routing obstruction, 0.25 um wide, beside the partitions' inner edges on the two layers that run beside their pins (M5 and M6 at the west partitions, M4 and M6 at the south ones), for the shorts and sign-off's routing markers at x 116.9 to 117.2 um.

Placement, against run 39's placement of run 46 (ideal clocks, placement parasitics; read by a script of ``report_checks`` from and to the head register on each database):

=====================================  =========================  =========================
Figure                                 run 39 (runs 46, 47)       run 48
=====================================  =========================  =========================
core_clk setup                         -21.3 ps (14), TNS -130.9  -14.9 ps (1), TNS -14.9
head register to P0's core_tx_data     +3.2 ps                    +101.4 ps
capture logic to the head register     +11.6 ps                   +6.5 ps
cells, area                            70,548, 7,840.2 um2        71,765, 8,084.3 um2
=====================================  =========================  =========================

So the block gave the reach to P0 98 ps and took 5 ps from the side that feeds it.

The tree stage made 16 to 30 copies of each 256-flop gate.
Its own figures at SS, placement parasitics: the partitions' flops at 595.2 to 608.6 ps (mean 601.8 ps), the top's registers' mean 610.6 ps, and the top's registers and SRAMs at 584.7 to 639.9 ps; setup -78.1 ps over 24 endpoints after its repair (run 46: -103.2 ps over 65), hold +16.3 ps (SS) and +14.1 ps (FF), 58,104 cells, 0.5% SLVT, 719 clock buffers and 3,505 hold buffers.

The route stage's global route took 852 s and had no overflow (M6 at 12.31%, M7 at 5.85%); setup read -78.1 ps over 48 endpoints before its repair and +10.4 ps after it.
Its detailed route, 2,544 s, ended its 20 iterations with 179 violations, where run 46's had ended clean:

::

    [INFO DRT-0195] Start 20th optimization iteration.
    [INFO DRT-0199]   Number of violations = 179.
    violation type: Short
            srcs: net:chain\[0\].slice.in_data\[87\] inst:u_port0
            bbox = (116.8800, 479.2210) - (116.9040, 479.3050) on Layer M5

All of them lie at the west partitions' inner edges, x 116.8 to 117.2 um: shorts on M4, M5 and M6 against the partitions' obstruction and between the nets of neighbouring pins, end-of-line keep-outs on M4 and spacings on M5 and M6.
The strips had taken the M5 and M6 tracks just outside the edge, where the router had brought the west partitions' M4 pins up, and it brought them up inside the partition instead.
So the strips did the opposite of what they were for; the ECO (commit f9c8dca) takes them out before its routes, and the final stage checks that none is left.
Extracted, the routed stage read setup -96.8 ps over 435 endpoints (TNS -10,314.3 ps) and hold -50.6 ps (SS) and -42.8 ps (FF).

The ECO's first round found 687 slew misses at the 40% margin and put 612 buffers on 630 nets; its setup repair took 544 endpoints to +10.1 ps by its own view, with 392 cells resized (389 of them to a faster threshold), and its hold repair 1,666 endpoints to +15.0 ps with 1,609 hold buffers: 60,451 cells, 1.3% SLVT, 5,113 hold buffers.
Its incremental global route, with the strips still in place, ended with congestion (GRT-0115), and on those parasitics setup read -1,522.3 ps over 360 endpoints, where run 46's read +3.6 ps; where those parasitics detour has not been traced.
Its detailed route of every net, without the strips, had 35,915 violations after its first iteration and 4,362 after its second.
The route ended after 2,912 s with 13 violations left after its last iteration, and its extraction read:

=====================================  ======================================
Figure                                 Run 48, after the first ECO round
=====================================  ======================================
core_clk setup, SS                     -2,325.8 ps (829), TNS -354,991.5 ps
core_clk hold, SS / FF                 -1.4 ps (1) / +8.2 ps
=====================================  ======================================

The second round's repair took setup only to -1,556.2 ps over 139 endpoints (RSZ-0062), the worst into ``gather_reader.head_data[154]``, with 1,001 RSZ-0075 warnings (makeBufferedNet failed), and the run was stopped in that round's route for lack of time in the session.
Run 48 therefore has no final database, no GDS and no checks, and none of its changes is judged by it past placement and the tree stage.
The worst path of the extracted first round, read afterwards in a session of its own on that round's database and parasitics (SS), shows where the time goes: two nets of one path carry 133.2 fF and 169.7 fF, several hundred micrometres of wire each, and take 971.9 ps and 1,462.1 ps:

::

    Fanout    Cap   Slew  Delay   Time   Description
         1  133.2  675.4  110.7 1312.6 ^ place19256/Y (BUFx3_ASAP7_75t_R)
         1  169.7 1108.2  971.9 2284.4 ^ wire37231/Y (BUFx2_ASAP7_75t_L)
         3    4.1  113.0 1462.1 3746.5 ^ _49843_/Y (OA21x2_ASAP7_75t_R)
                            -2325.8   slack (VIOLATED)

from ``gather_reader.capture_bank[1]`` to ``gather_reader.head_data[154]``; the second round's repair warned 1,001 times that it could not buffer the net of ``_49843_`` (RSZ-0075).
Whether those wires were routed around something or their cells were set far apart, and how many of the 829 endpoints share such nets, has not been read.
The figures point at the ECO's first round rather than at the placement or the tree, since the route stage's own extraction read -96.8 ps, about what run 46's read (-101.8 ps): that round's global route ended with congestion and read -1,522.3 ps, so its guides, made with the strips still in place, are the first thing to read.
The route stage no longer makes the strips (the commit after f9c8dca); the head register block, the gate copies of 16 flops and the 40% slew margin stay in the flow, unjudged past the tree stage.

Run 49: run 48's detours traced, the route stage again without strips
---------------------------------------------------------------------

Run 48's first ECO round was read again, on its routed database and extracted parasitics, in sessions of their own.
Its parasitics hold 112 nets over 60 fF; in run 47's final parasitics no net reaches 50 fF (the largest, 48.4 fF, of 66,041 nets).
Their wires were measured segment by segment from the routed database and set against the box around their pins: the two nets of the worst path run 667.8 um for a 42.9 um box and 824.3 um for a 69.2 um box, and every one of the 40 largest runs 500 to 1,000 um, most of it on M6 and M7, for a box of 25 to 131 um.
The wires leave the cells near y 146 um, climb to M7, run down to the die's south edge and back along it (M2, M4 and M6 segments at y 0.8 to 0.9 um, from x 236 to 458 um), and climb again to their sinks:

::

    net19256 (place19256/Y to wire37231/A), pins 42.9 um apart, 667.8 um of wire
       M7 234.560   1.024 234.592 107.168
       M2 237.024   0.918 344.466   0.936
       M7 344.960   1.088 344.992 117.344

So the cells were not set far apart: the wires were routed around something.
The guides that the detailed route followed came from the incremental global route of that round's repair session, which had ended with congestion (GRT-0115).
That session still had the 16 keep-out strips (they were taken out only in the route session), so the strips were the first suspect; run 49 (below) shows that they were not the cause.
Run 47's final database has no such net (below).

A check now stands in the flow for this: ``flow/route_detours.py`` (run by the Makefile on the route stage's database, on the first ECO round's and on the final one) counts the nets whose routed length is more than three times their pin box and more than 150 um beyond it, and fails the stage if there is one.
On run 48's first ECO round it finds 213 such nets and exits 1; on run 47's final database it finds none of 66,041 routed nets and exits 0.
A database that does not exist also exits 1.

Run 49 goes on from run 48's tree-stage database (commit fb00f6c's flow, the route stage without strips), by ``make top-final``.
The route stage's global route took 986 s with no overflow (M6 12.33%, M7 5.85%); setup read -74.4 ps over 45 endpoints before its repair and +10.4 ps after it, as in run 48.
Its detailed route took 3,043 s and ended its 20 iterations with 119 violations, again all at the west partitions' inner edges (x 116.9 to 117.2 um): shorts on M4 to M6 against the partitions' obstruction and between the nets of neighbouring pins, and end-of-line keep-outs on M4.
So the strips had only added to them (179 in run 48); run 46's route stage, on its own placement, had ended clean.
Along those edges the west partitions have 933 M4 pins each, at a pitch of 0.096 and 0.144 um, under an M5 and M6 obstruction that reaches the edge; the first 5 um of the top beside them is 41.1% cells by area on run 48's placement against 36.0% on run 46's.
The routing detour check found none of 66,939 routed nets over its limit on the route stage's database.
Extracted, the route stage read setup -111.8 ps over 502 endpoints and hold -51.7 ps (SS) and -41.7 ps (FF).

The ECO's first round found 718 slew misses and put 636 buffers on 659 nets, resized 440 cells (436 to a faster threshold) for 603 setup endpoints and put in 1,680 hold buffers (110 s).
Its incremental global route, with no strip anywhere, again ended with congestion (GRT-0115) and read setup at -1,417.2 ps over 254 endpoints.
So the strips were not the cause: that round takes the wires off all 66,939 nets, and the incremental global route that closes the repair session routes them all again around the repair's edits, where the route stage's full global route of the same placement has no overflow.
Run 49 was stopped there, before its detailed route, and the first round's route session now global-routes the whole top again, with the route stage's layer adjustments and iterations, before the detailed route (commit after fb00f6c); the rest of the ECO ran by hand with the Makefile's commands on run 49's repair database.
The second round also routes again every net in the first round's last violation report.

The first round's route session, on that repair database, global-routed the whole top again in 668 s with no overflow (M6 at 12.21%, M7 at 5.28%), and on those parasitics read setup -160.9 ps over 350 endpoints and hold -20.3 ps (SS) and -23.7 ps (FF).
Its detailed route took 2,563 s and ended with no violation, so the 119 violations that the route stage had left at the west partitions' edges did not come back when the whole top was routed again after the repair.
The routing detour check found none of 69,255 routed nets over its limit on that round's database.
Extracted, the first round read:

=====================================  ======================================
Figure                                 Run 49, after the first ECO round
=====================================  ======================================
core_clk setup, SS                     -171.5 ps (431), TNS -12,173.4 ps
hold, SS / FF                          +4.7 ps / -11.7 ps (26)
router violations                      0
=====================================  ======================================

So the fresh global route took away run 48's long detours (-2,325.8 ps there), but the round still ended 98 ps worse than run 46's single round (-73.5 ps over 86 endpoints); the worst endpoint is the address input of ``staging.pool_bank[1]``, and the paths behind the other 430 have not been read.

The second round found 312 slew misses and put 260 buffers on them, took 524 setup endpoints from -171.5 ps to +10.2 ps by its own view with 237 cells resized (232 to a faster threshold) and 2 cloned, and put in 349 hold buffers (+15.0 ps by its own view), with 28 RSZ-0075 warnings; in all 611 cells added and 1,364 nets changed, the wires taken off 753 nets, and none of them from the first round's violation report, which was empty.
On the parasitics of its incremental global route it read setup +76.6 ps and hold -15.6 ps (SS) and -39.1 ps (FF) over 375 endpoints.
Its detailed route had left 1,979 nets without wires and 15,260 violations after its first iteration when the machine was replaced and its build cache lost, so run 49 has no second-round result, no final database, no GDS and no checks.
Runs 50 to 52 rebuild are_port_w, are_port_s and the top from synthesis on an empty build folder with the flow of commit e8c7574, so that the make flow's two ECO rounds run end to end.

Run 52: the top rebuilt on a new machine
----------------------------------------

Run 52 places the top from synthesis on runs 50 and 51's views with the flow of commit e8c7574 and 14 threads (``make TOP_THREADS=14 THREADS=14 top-final``), where runs 48 and 49 had ten and run 38's are_port_s views.
Placed, core_clk read -38.9 ps over 10 endpoints (run 48: -14.9 ps over 1), with 71,801 cells, 8,077.8 um2 and 51.3% of the L.
The tree stage put the partitions' flops at a mean of 586.9 ps and the top's registers at 587.3 ps, with the top's registers and SRAMs at 564.3 to 618.5 ps (placement parasitics), and its setup repair reached +7.7 ps by its own view.
Its hold repair, which may cost setup at this stage, then put in 3,298 hold buffers and left setup at -213.1 ps over 17 endpoints (run 48: -78.1 ps over 24), hold +16.5 ps (SS) and +12.3 ps (FF).
The worst path, read in a session of its own on the tree stage's database (placement parasitics, SS), runs from ``reduce_reader.store_count[1]_reg`` into the address of ``staging.reduce_bank[0].half_word[1]`` through three HB4 delay cells that the hold repair added for ``reduce_read_address[0]_reg``, whose clock at FF arrives 105 ps before the SRAM's (326.3 against 431.2 ps) against a hold time of 50 ps:

::

     1    0.8   35.0  113.6 1501.2 v hold33902/Y (HB4xp67_ASAP7_75t_R)
     2    9.5   43.5   50.8 1552.1 v place17053/Y (BUFx3_ASAP7_75t_R)
     1    6.2  119.0  172.1 1724.1 v hold33903/Y (HB4xp67_ASAP7_75t_R)
                            -172.7   slack (VIOLATED)

So the padding for one early register's hold sits on the SRAM's shared address net, where every other path into that address pays it.
The next worst endpoints in that session are the multicast's head register's inputs from the pool banks (-61.5 ps at ``q[249]``), which have not been read further.

The route stage's global route took 1,724 s with no overflow (M6 12.38%, M7 5.75%), with an are_port_s sign-off run and the path sessions beside it, and on its parasitics read setup -186.6 ps over 36 endpoints and hold -30.3 ps (SS) and -19.4 ps (FF).
Its electrical and setup repair took setup to +10.0 ps, leaving hold at -44.5 ps (SS) and -40.8 ps (FF), over 635 and 998 endpoints, to the ECO.
Its detailed route took 4,209 s and ended with no violation (29,263 after its first iteration, then 4,882, 4,304, 238, 94, 1 and 0 at its reports), where run 49's route stage had left 119 at the west partitions' edges on run 48's placement.
The routing detour check found none of 66,685 routed nets over its limit.
Extracted, the route stage read setup -138.7 ps over 643 endpoints (TNS -21,078.1 ps) and hold -48.6 ps (SS) and -62.2 ps (FF), against run 49's -111.8 ps over 502 and -51.7 and -41.7 ps.
The ECO's first round was in its repair session when this session's work was landed, so run 52 has no ECO result and no GDS yet.

The path figures of run 52's tree stage above were read in sessions that set the clock wires' resistance and capacitance from M5's layer values (``set_wire_rc -clock -layer M5``, as ``read_top_constraints`` does), where the tree stage itself sets 19.2 ohm and 0.075 fF a um after it.
Read again on run 52's tree database before repair with the stage's own figures (a session of its own, FF), ``reduce_read_address[0]_reg`` is clocked at 285.8 ps and ``staging.reduce_bank[0].half_word[1]`` at 354.6 ps, 68.8 ps apart in place of 105 ps, and the address path misses hold by 26.5 ps before any repair.
Eight of the fourteen SRAMs have inputs under 0 ps of hold at FF before the repair in that session, 32 of them at ``reduce_bank[0].half_word[1]`` (worst -39.6 ps), and six have none (both halves of ``pool_bank[0]`` and ``pool_bank[3]``, ``pool_bank[2].half_word[0]`` and ``reduce_bank[1].half_word[0]``).
The SRAMs are clocked at 567.5 to 618.5 ps at SS in that session, as the stage's own report gives them.

Runs 54 and 55: hold legs at the tree stage
-------------------------------------------

The tree is balanced at SS, and the branches to the SRAMs and to the registers around them mix trunk wire and pad buffers differently, so that at FF, where only the gates speed up, their arrivals come apart.
The tree stage's ``repair_timing -hold`` then puts its delay cells where the path's hold is mended for the least area, which on the SRAM inputs is the shared net behind the address mux; every setup path into that address pays them.
The partitions' stages already mend hold with legs (``pad_hold_legs`` in flow/stages.tcl): a delay cell on the first load pin of each short path whose setup slack has room for it, so that only that path pays.
Commit 9ba6cb9 runs ``pad_hold_legs`` at the top's tree stage between its setup repair and its hold repair, with the partitions' delay cells and the top's 15 ps hold margin, and leaves the hold repair to mend what the legs leave.

Both runs are the tree stage's repair section of flow/top_cts.tcl, from its ``Repair`` comment on, verbatim, on a copy of run 52's tree database (``4_cts_tree.odb``) in a scratch folder, with two and three threads; they give the stage's own report.
Run 54 gave the legs 6 rounds, run 55 the 20 of the partitions' stages:

==================================  ======================  ======================  ======================
Figure                              run 52 (hold repair)    run 54 (6 leg rounds)   run 55 (20 leg rounds)
==================================  ======================  ======================  ======================
core_clk setup at SS                -213.1 ps (17), TNS     -50.6 ps (3), TNS       -3.4 ps (1), TNS
                                    -1,071.3 ps             -100.2 ps               -3.4 ps
hold at SS and FF                   +16.5 and +12.3 ps      +17.0 and +12.2 ps      +17.0 and +12.2 ps
legs, then hold repair's buffers    none, 3,298             3,854, 22               3,877, none needed
cells, area                         57,904, 127,205.1 um2   58,482, 127,150.1 um2   58,483, 127,149.5 um2
repair time                         311 s (14 threads)      591 s (3 threads)       872 s (2 threads)
==================================  ======================  ======================  ======================

Run 54's legs left 22 paths under the margin after their sixth round, and its hold repair padded them on the SRAMs' shared address nets again: its worst setup path runs from ``reduce_reader.store_count[1]_reg`` through the hold repair's HB4 (``hold33886``, 110.2 ps) into ``reduce_bank[0].half_word[0]``'s ``addr_in[7]``.
Run 55's legs left no path under the margin after ten of their twenty rounds, and the hold repair found nothing to mend.
Its one miss is the enable of a reduce transmit unit's clock gate copy, ``reduce_transmit.write_register.gate.icg_copy30/ENA``, at -3.4 ps in a path session of its own with the stage's clock wire figures; the multicast's head register, -61.0 ps in run 54's session, meets.
The legs cost no area against the hold repair's buffers: one delay cell a path, in place of buffer strings on the shared nets.

Runs 54 and 55 end at the tree stage and were not routed; run 52's route stage and ECO go on from its own tree stage, and the next top run from placement takes the legs through the route stage and the ECO.

Runs 57 and 58: hold legs in the ECO's first round, not adopted
---------------------------------------------------------------

The same legs were tried in the ECO's first round, whose hold repair on run 52 padded the SRAMs' shared address nets as the tree stage's had (below).
Both runs are the first round's repair session of flow/top_eco.tcl, up to its repair time, on a copy of run 52's route stage database and extraction in scratch folders, with a timing summary at that point (extracted parasitics on the nets that the repair did not change, none on the rest); they were not routed.
Run 57 put ``pad_hold_legs`` (20 rounds, the cells that the repair did not change locked) between the setup repair and the hold repair; run 58 is the session as committed, without them.

==================================  ======================  ======================
Figure, after the repair            run 58 (as committed)   run 57 (legs first)
==================================  ======================  ======================
core_clk setup at SS                -285.4 ps (271)         -289.4 ps (95)
core_clk TNS                        -13,206.2 ps            -12,146.7 ps
hold at SS and FF                   +15.1 and +15.0 ps      +15.1 and +15.0 ps
hold buffers and legs in all        5,230                   6,872 (3,563 legs)
cells, area                         60,514, 127,468.4 um2   62,156, 127,540.4 um2
==================================  ======================  ======================

The legs cut the failing endpoints from 271 to 95 but not the worst slack, and cost 1,642 cells more; the worst paths of either session were not read, and the nets without parasitics may dominate both figures.
With no routed result to judge them by, the legs stay out of the ECO.

Run 52: the ECO and the GDS
---------------------------

Run 52's ECO (row 59 of the run table) ran with ``make TOP_THREADS=12 THREADS=12 top-final`` on the flow of commit e8c7574, from the route stage's database of the previous session, with the partitions' sign-off runs and the probes above beside it.

The first round's repair took setup to +10.2 ps on the route stage's extracted parasitics (499 resizes, 483 of them threshold swaps, 587 buffers for 659 slew misses), then put in 1,932 hold buffers (setup allowed to fail) for 2,011 endpoints under the margin, hold +15.0 ps, in 236 s.
Its fresh global route of the whole top had no overflow (M6 12.26%, M7 5.24%, 1,325 s) and read -512.6 ps over 702 endpoints on its own parasitics; the detailed route ended clean after 4,676 s (28,409, 6,690, 6,046, 457, 123, 72, 2, 2 and 0 violations at its reports), and the detour check found none of 69,204 nets over its limit.
Extracted, the first round read -452.9 ps over 786 endpoints (TNS -47,724.9 ps), hold -21.3 ps (SS) and -17.9 ps (FF).
Its worst path, read in a session of its own on those parasitics, runs from ``gather_transmit.write_bank[1]_reg`` into ``staging.pool_bank[2].half_word[1]``'s ``addr_in[2]`` through seven HB4 delay cells, five of them on the nets behind the address mux, each 84 to 171 ps:

::

     1    7.9  192.6  171.0 1762.9 ^ hold37865/Y (HB4xp67_ASAP7_75t_R)
     2   10.0   38.3   75.5 1838.4 ^ place17015/Y (BUFx6f_ASAP7_75t_R)
     1    7.2  174.1  165.0 2003.4 ^ hold37866/Y (HB4xp67_ASAP7_75t_R)
                            -452.9   slack (VIOLATED)

This is the tree stage's fault of runs 54 and 55 again, in the ECO's own hold repair.

The second round's repair took setup from -448.9 ps to +5.4 ps by its own view with 469 resizes and 130 pin swaps, and hold to +9.4 ps with 11 buffers, in 216 s; it changed 1,724 nets and routed 1,004 again, reading -71.7 ps over 18 endpoints on global route parasitics.
Its detailed route of those nets took 7,229 s and 13 reports to end clean (20,113, 1,937, 1,235, 295, 116, 86, 71, 46, 46, 9, 6, 6 and 0 violations).
The final stage, the GDS (520 MB, with the partitions' and the SRAMs' layouts merged) and the picture followed:

==================================  ======================  ======================
Figure, extracted                   run 47 (cells: run 46)  run 52
==================================  ======================  ======================
core_clk setup                      -29.8 ps (4)            -105.7 ps (270)
core_clk TNS                        -43.7 ps                -9,058.5 ps
hold at SS and FF                   +15.0 and +12.9 ps      +1.3 and +4.6 ps
link clocks' setup                  met                     met, +85.3 ps at worst
cells                               57,219                  61,234, 5,644 hold buffers
SLVT of the top's cells              2.6% (run 46)           2.2% (1,363)
==================================  ======================  ======================

The worst path runs from ``reduce_transmit.write_bank[0]_reg`` into ``staging.pool_bank[2].half_word[1]``'s ``wd_in[26]`` through two HB4 cells of the hold repairs (193.6 and 112.7 ps), one on the shared net behind the data mux.
The final report lists 30 pins over the slew limit, the worst ``_46113_/C2`` and its neighbours at 399.9 ps against 320 ps, with transmit registers and the chain slices' clock gate copies among them; they were not traced this session.
Run 52 stands on run 51's are_port_s views, which run 56 has since replaced, and on the tree stage before commit 9ba6cb9; the make flow now rebuilds the top from placement, with the legs at the tree stage.

``signoff run signoff/are_top.toml --only electrical -j 4`` on run 52's final layout, to try the port_buffers 'tool:' row again, was started at 09:13 and stopped at 10:24, unfinished in its timing sessions (func_compat at TT), when this session's work was landed; it has no verdict.
