Top level on the fourth pass's partitions
=========================================

Run 28 placed the top on the views of the rebuilt fourth-pass partitions (runs 26 and 27) with core_clk at -1.6 ps (Top level placement, section Fourth pass).
This record takes that placement into the clock tree stage and routing, and then places the top again on the partitions rebuilt for the ``core_sum_ready`` budget (Port partitions to GDS, fourth pass, section Budget for core_sum_ready) and takes that placement into the tree stage.

Clock tree on run 28's placement (run 29)
------------------------------------------

The tree stage of commit e512745 (``flow/top_cts.tcl``, unchanged since commit aef3e0f) ran on run 28's ``3_place.odb`` in a scratch folder that held copies of the views of runs 26 and 27, with three threads, since the partitions were being rebuilt in the build folder at the same time.
Its own report (``4_cts.tree_design.txt``, placement parasitics, SS):

=====================================  ======================================
Figure                                 Run 29
=====================================  ======================================
partition pins                         284.1 to 286.9 ps
partitions' own insertion              318.9 ps (are_port_w), 302.8 ps (are_port_s)
partition flops                        586.9 to 605.5 ps, mean 596.5 ps
top registers and SRAMs (8,208)        607.4 to 703.5 ps, mean 633.4 ps
SRAMs                                  623.0 to 693.4 ps (the scheduler's two latest)
=====================================  ======================================

Against the specification's 595 ps, every top register and SRAM and the flops of the four are_port_w partitions lie over the limit, and the hierarchy spans 586.9 to 703.5 ps, 116.6 ps against 100.
The two partition masters' own core trees take 303 to 319 ps, so a branch of 285 ps to the far pins leaves them no room; the limit needs both shorter partition trees and a shorter register side, which this pass does not change.

Timing by the stage's own summary (placement parasitics, SS setup; hold at SS and FF):

=====================================  =========================  =========================
Point                                  core_clk setup             core_clk hold, SS / FF
=====================================  =========================  =========================
after the tree, before repair          -470.5 ps (1,488)          -83.2 / -62.1 ps
after repair                           -239.3 ps (456)            +16.3 / +8.1 ps
=====================================  =========================  =========================

Every link clock group met setup and hold (setup +61.6 ps on P0 to P3, +89.6 ps on P4 to P7).
Repair added 2,881 hold buffers and 105 other buffers to 806 clock buffers, for 55,252 cells; no cell was SLVT, because placement's dont-use list, which bars SLVT until the tree is built, was still in force in the tree stage's repair (fixed in commit 5666cdc).

The misses after repair, grouped by start and end (151 groups, read on ``4_cts.odb`` with the stage's clock wire estimate):

- The worst are P0's ``core_tx_ready`` into the multicast's clock gate copies (store and head registers), down to -239.3 ps. P0's flops launch about 604 ps after the edge (pin 284.0 ps and its own tree), the view's clock-to-output puts the pin at 829.6 ps, and the top's logic and wire to the enable take 647.7 ps; the gate copy is clocked 380.9 ps after the edge, 223 ps before P0's flops, and needs 56.3 ps of setup and 30 ps of uncertainty. With ideal clocks the gate and P0's flops shared the 318.9 ps latency, which is why placement met.
- The same shape from P7's ``core_tx_ready`` and ``core_sum_valid`` into the reduce and gather transmit units' gate copies, -110 to -127 ps.
- From P0's ``core_tx_ready`` into the multicast's own flops (``packet_word``, ``packet_last``, ``tx_valid``), -77.7 to -113.2 ps, and from P5's and P6's ``core_ctl_ready`` into the control registers, down to -64.0 ps.
- ``evt_ready`` into ``evt_valid_reg`` and the event queue's count, -147.4 and -101.9 ps.
- The local writer's registers into the pool SRAMs' write data, -64.2 ps over 51 endpoints and -68.9 ps over 3.
- The top's ``scan_in`` ports into P0's ``scan_in`` pins, -334.5 ps in the path delay group: the input's budget counts from the reference register's arrival (588.4 ps), while the scan links' ``set_max_delay -ignore_clock_latency`` of the functional modes gives the capture no clock latency, so the tree's latency is counted on one side only. This is a fault of the top's functional-mode constraints, not of the layout, and is not yet fixed.

So after the tree the top's misses are clock gate enables fed from the far partitions, where each gate copy is clocked about 150 to 220 ps ahead of the registers whose outputs feed it.
None of this showed at placement, where ideal clocks put gates, registers and partitions at one latency.

Routing on run 29's tree (run 30)
---------------------------------

The route stage of commit 5666cdc (``flow/top_route.tcl``) ran on run 29's ``4_cts.odb`` in the same scratch folder, with three threads.
Global routing finished with no overflow in 1,231 s.
On the global route's parasitics, before the stage's repair, core_clk setup read -304.9 ps over 903 endpoints and hold -40.1 ps at SS and -51.5 ps at FF.
Detailed routing was in its first iteration when the machine that ran it was replaced and its build cache lost; the run has no detailed-route, extraction or sign-off figures, and it was not repeated, since the partitions were rebuilt first.

Placement on the rebuilt partitions (run 35)
--------------------------------------------

The top was placed again (``make THREADS=4 top-place``) on the views of runs 33 and 34, the partitions rebuilt for the ``core_sum_ready`` budget, with the placement stage of commit f577a1f (each tied partition input on a tie cell of its own, a port buffer and electrical repair on ``test_mode``) and the constraints of commit 31f16eb, in which the scan inputs' budgets count from core_clk's edge in the functional modes.
Its own summary (placement parasitics, ideal clocks, SS):

=====================================  ======================================
Figure                                 Run 35
=====================================  ======================================
core_clk setup                         -22.4 ps (5 endpoints, -67.9 ps in all)
core_clk hold                          +55.1 ps
link clock groups, setup               +11.7 ps (P0 to P3), +21.3 ps (P4 to P7)
path delay group (scan inputs)         +144.3 ps
cells, area                            70,510, 7,834.5 um2, no SLVT
utilization of the L                   51.2%
corner check (R8)                      no overflow, no congested gcell
=====================================  ======================================

The five misses are two long reaches across the L: P0's ``core_hdr_error`` into the event queue's error count and error history (-22.4 to -2.2 ps), where a BUFx16f drives 225.5 ps of wire, and P7's ``core_tx_ready`` into the reduce transmit unit's sum entry register (-20.0 and -11.6 ps).
Run 28 met these paths on the earlier views with -1.6 ps at worst; what moved them, the new views or the placement stage's electrical repair, has not been isolated.

Clock tree on run 35's placement (run 36)
------------------------------------------

The tree stage of commit 5666cdc, which frees SLVT for the repair after the tree, ran on run 35's placement in a scratch folder with three threads.
Its own report (``4_cts.tree_design.txt``, placement parasitics, SS):

=====================================  ======================================
Figure                                 Run 36
=====================================  ======================================
partition pins                         280.8 to 282.6 ps
partitions' own insertion              312.6 ps (are_port_w), 300.8 ps (are_port_s)
partition flops, mean of each          581.7 to 595.2 ps, mean 588.3 ps
top registers and SRAMs (8,208)        563.9 to 656.4 ps, mean 586.9 ps
SRAMs                                  569.2 to 614.8 ps
core_clk setup before / after repair   -624.7 ps (1,209) / -148.7 ps (61)
core_clk hold after repair, SS / FF    +15.4 / +11.4 ps
cells                                  57,295, 927 SLVT (1.6%), 3,964 hold buffers, 851 clock buffers
=====================================  ======================================

Against run 29 the register side now meets the partitions' flops (mean 586.9 against 588.3 ps, where run 29 had 633.4 against 596.5 ps), the top's registers and SRAMs span 92.5 ps, and the latest of them still lie up to 61.4 ps over the specification's 595 ps. The partitions' figures are each pin's arrival plus the partition's mean insertion; their flops spread about 50 ps around that mean inside each partition, so the span across the hierarchy is wider than 100 ps and needs the measurement on a routed top.
Every link clock group met setup and hold, and the scan inputs' path delay group met by 144.3 ps, so the functional-mode fault of run 29 is gone.

The 61 setup misses after repair, grouped by start and end (read on ``4_cts.odb`` with the stage's clock wire estimate):

- P5's ``core_ctl_ready`` into ``ctl_count``, -148.7 ps on 3 endpoints. P5's pin output comes 492.3 ps after its clock pin; the path crosses the L through 13 cells and two HB4xp67 hold cells (about 200 ps) that the hold repair, run with ``-allow_setup_violations``, put at the register's input for a shorter path that shares it.
- ``reduce_reader.capture_valid`` into the reduce banks' SRAM addresses, -89.3 ps on 2.
- P0's ``core_tx_ready`` into the multicast's gate copies (store and head registers), -53.8 to -78.8 ps on 28; P7's ``core_tx_ready`` into the reduce transmit unit's gate copies and sum entry, -6.9 to -41.4 ps on 17; P7's ``core_sum_valid`` into the gather transmit unit's write gate, -3.2 ps.
- ``evt_ready`` into the event queue's count and room, -70.9 and -14.5 ps on 7.
- A chain slice's last scan flop into ``scan_out``, -8.5 ps on 1.

The top on the signed-off partitions (runs 39 to 41)
-----------------------------------------------------

Runs 37 and 38 changed only the partitions' ECO, so their views differ from those of runs 33 and 34 by the final threshold swaps and one resized inverter.
``make THREADS=4 top-place`` placed the top on them again (run 39): core_clk -21.3 ps over 14 endpoints (-130.9 ps in all), hold +36.2 ps, every link group met, the scan inputs' group +145.3 ps, 70,548 cells, 51.2% of the L, and the corner check (R8) with no overflow and no congested gcell.

The tree stage of commit 5666cdc on it (run 40) built a register tree of three levels and eight trunks, whose leaves came out at a mean of 467.8 ps against the partitions' flops at 588.3 ps.
The stage counted six pads of the branches' 18.1 ps for the difference, but each pad at the register root added about 33 ps, and the side's mean came out at 659.9 ps, 71.6 ps late, with the top's registers and SRAMs at 634.8 to 691.1 ps.
After repair core_clk read -185.3 ps over 272 endpoints (-11,946.1 ps in all), hold +14.7 ps at SS and +13.3 ps at FF.
A scratch copy of the stage without ``-allow_setup_violations`` on the hold repair gave the same cells and hold buffers and -185.3 ps over 264 endpoints, so that flag is not what costs setup here, and it stays.

Commit 3338328 pads the register side one buffer at a time and measures after each; on the same placement (run 41, ``make top-cts``) the side's mean went 495.6, 528.9, 562.2 and 595.6 ps and stopped at four pads:

=====================================  ======================================
Figure                                 Run 41
=====================================  ======================================
partition pins                         280.8 to 282.6 ps
partition flops, mean of each          581.7 to 595.2 ps, mean 588.3 ps
top registers and SRAMs (8,208)        567.5 to 623.7 ps, mean 592.5 ps
SRAMs                                  579.0 to 601.6 ps
core_clk setup after repair            -108.1 ps (66 endpoints, -3,180.9 ps in all)
core_clk hold after repair, SS / FF    +15.3 / +13.3 ps
link groups                            setup +84.6 ps, hold +113.1 ps at FF at worst
cells                                  56,059, 886 SLVT (1.6%), 3,071 hold buffers, 855 clock buffers
=====================================  ======================================

The top's registers and SRAMs span 56.2 ps, and the latest lie up to 28.7 ps over the specification's 595 ps.
The 66 misses, grouped by start and end:

- P0's ``core_tx_ready`` into the multicast's gate copies (store and head registers), -46.3 to -108.1 ps on 25 endpoints, and into ``packet_word``, -9.3 ps on 2.
- ``evt_ready`` into the event queue's count, room and read slot, -1.6 to -84.4 ps on 9.
- The local writer's bank and data registers into the pool SRAMs' write data, -51.0 and -63.6 ps on 10.
- P7's ``core_tx_ready`` and ``core_sum_valid`` into the reduce and gather transmit units' gate copies, -22.2 to -26.0 ps on 20.

Each is a reach across the L into a clock gate's enable or an SRAM pin, and the repair after the tree cannot shorten them further; they need placement (the multicast and event queue nearer P0 and the event port) or the RTL (a register on the far side), and neither is done in this pass.

Routing and GDS on the signed-off partitions (run 42)
-----------------------------------------------------

``make TOP_THREADS=10 THREADS=10 top-final`` took run 41's tree through the route stage of commit 5666cdc and the final stage, ten threads.
Global routing ended with no overflow in 319 s (M3 the fullest at 15.9%, M7 at 4.1%); on its parasitics, before any repair, core_clk read -184.7 ps of setup over 240 endpoints and -39.7 ps (SS) and -42.7 ps (FF) of hold.
The detailed route, bounded at 20 iterations, took 1,845 s and went from 9 violations at its fifth iteration to 7 at its tenth and 1 from its 18th, which it kept:

::

    violation type: Short
        srcs: net:chain\[1\].slice.in_data\[254\] inst:u_port1
        bbox = (116.9170, 452.8640) - (117.0720, 452.8960) on Layer M6

a top wire touching P1's obstruction on M6 beside one of its pins; no antenna violation was found.
The final stage's own report, on extracted parasitics (SS setup, hold at SS and FF):

=====================================  ======================================
Figure                                 Run 42
=====================================  ======================================
core_clk setup                         -140.9 ps (684 endpoints, -24,311.9 ps in all)
core_clk hold, SS / FF                 -42.8 ps (444) / -26.8 ps (342)
link groups                            setup +85.3 ps, hold +113.3 ps at FF at worst
cells                                  56,059, 886 SLVT (1.6%)
GDS                                    written, with the partitions' GDS merged
=====================================  ======================================

The route stage has no repair of its own (the tree stage's is the last), so the extracted wires cost the top 32.8 ps of setup and turned 13.3 ps of hold at FF into -26.8 ps; a post-route ECO of the kind the partitions have is the next step at the top, and none is written yet.

``make measure-clocks`` on run 42 (commit d4a0eec, which stops counting the partitions' own clock pins as top registers; extracted parasitics, SS):

=====================================  ======================================
Tree                                   Run 42
=====================================  ======================================
top registers (8,208)                  580.0 to 679.0 ps, the ring chain's first slice latest
SRAM clock pins (14)                   591.4 to 630.5 ps
partitions' registers                  567.4 to 617.3 ps, behind pins at 278.3 to 292.7 ps
across the hierarchy                   567.4 to 679.0 ps, 111.6 ps of skew
=====================================  ======================================

The routed tree misses both of the specification's limits: 595 ps to any flop or macro (only P4's registers, the earliest SRAMs and the earliest top registers lie within it) and 100 ps across the hierarchy.
The tree stage's estimate (run 41) had the top's registers and SRAMs at 567.5 to 623.7 ps; routing moved the latest top registers 55 ps later and the partitions' pins up to 10 ps apart.

Flat timing across the hierarchy on run 42
------------------------------------------

``make measure-flat`` read the top's netlist and parasitics from a ``signoff run --only slack,clocks,electrical,routing,levels`` of run 42 (its layout export and extraction) and the partitions' from their whole sign-off runs (runs 37 and 38), one sta session for each mode and corner:

==============  ======  =====================  =====================  ==============================================
Mode            Corner  core_clk setup         core_clk hold          worst setup endpoint
==============  ======  =====================  =====================  ==============================================
func_full       SS      -164.5 ps (1,065)      -56.6 ps (789)         ``u_port0/port.tx_slice.skid_data[247]_reg/D``
func_full       FF      +260.3 ps              -38.2 ps (817)         -
func_compat     SS      -164.5 ps (1,065)      -56.6 ps (789)         as func_full
func_compat     FF      +260.3 ps              -38.2 ps (817)         -
scan_shift      SS      +4,354.2 ps            -55.7 ps (768)         -
scan_shift      FF      +4,570.7 ps            -38.5 ps (822)         -
==============  ======  =====================  =====================  ==============================================

Every link clock met setup and hold in every session.
With the same top netlist and parasitics given, the two flat timing cases of ``make measure-cases`` (a missing and an unreadable parasitics file) fail as they should; without them both fail earlier, on the missing top netlist, since the build folder holds no whole sign-off run of the top. The other four cases fail as they should on the default inputs.
Flat, the top's setup reads 23.6 ps worse than its own final report and its hold at SS 13.8 ps worse, and the worst hold endpoints are the ring chain slices' skid registers at the top, clocked up to 679 ps.
Among the paths from the top's pins, which the script lists and does not judge, the scan inputs into P0's first scan flops read -202.6 ps of hold at SS in the functional modes: the top's hold exception on P0's ``scan_in`` pins names a partition pin, which is no endpoint in the flat netlist, and the scan inputs' budgets now count from core_clk's edge with no latency.
The sign-off run that exported the layout (``signoff run signoff/are_top.toml -j 6 --only slack,clocks,electrical,routing,levels``, no sign-off by its own terms) gave, in its own lines:

::

    ERROR routing      5 of 6 items passed, 1731 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 236 STEP 2428 ;; see .../routing/tile17.log
    FAIL  electrical   9 of 19 items passed, 2391 s
            fail slew/func_full/SS: 108 pins over; worst reduce_transmit.hold_register.gate.icg_copy7/SE 0.5184 ns (at most 0.32), ...
            fail port_buffers: 4154 ports meet logic with no buffer or pad between: core_clk, p0_lnk_clk_ready, p0_lnk_rate, p0_lnk_rst_n, p0_rx_credit and 4149 more
    FAIL  slack        43 of 54 items passed, 2391 s
            fail setup/func_full/SS: -0.14091 ns (at least 0), multicast.head_register.q[247]_reg/QN to u_port0/core_tx_data[247]; 686 of 24494 endpoints miss, by 24.51 ns in all
            fail hold/func_full/SS: -0.04279 ns (at least 0), u_port0/core_sum_data[223] to chain[0].slice.skid_data[223]_reg/D; 444 of 24413 endpoints miss, by 5.164 ns in all
            fail hold/func_full/FF: -0.02679 ns (at least 0), u_port2/core_sum_data[102] to chain[2].slice.skid_data[102]_reg/D; 342 of 24413 endpoints miss, by 2.467 ns in all

Its clocks and levels checks had not ended after 85 minutes, and the run was stopped before them, so they have no verdict.
The routing error is the check's own session ending with ``-9`` while the six flat sessions (about 4.5 GB each) ran beside it, so that check did not run to the end and says nothing of the layout.
Slack agrees with the final stage's report (-140.9 ps of setup, -42.8 ps of hold at SS); the same misses stand in func_compat, and scan shift misses hold by 41.9 ps at SS.
Electrical fails the slew on 108 pins at SS, the worst the scan enables of the transmit units' clock gate copies (up to 518.4 ps against 320 ps), which no stage of the top's flow repaired, and the port_buffers item, which finds 4,154 of the top's ports meeting logic with no buffer or pad between; neither has a fix in the top's flow yet.
