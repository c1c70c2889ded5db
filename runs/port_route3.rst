Port partitions to GDS, third pass
==================================

The second pass missed setup on link input paths by up to 960.6 ps (runs/port_route2.rst).
This pass finds why, changes the hold repair of every stage, and gives the partitions the outline that the second pass's growth called for.
Both partitions were implemented again from synthesis with the stages of commit 4c86e08 (``make THREADS=4 port_w-final port_w-views`` and the same for are_port_s, on an empty build folder).
A first run of the same stages on an earlier build machine gave the same figures up to global route and was cut off there with that machine.
Figures are the flow's own at SS with 5% OCV (setup) and at SS and FF (hold), on the func_full constraints, unless a mode or run is named.

Diagnosis
---------

The second pass's are_port_s was read stage by stage on its own databases.
After the tree and before any repair, the worst framing path from a link input met setup by 345.2 ps, and its shortest path into the same flop missed hold by 160.5 ps at FF and by 205.7 ps at SS::

      65.0   65.0 v input external delay
      22.0   87.7 v input2821/Y (BUFx2_ASAP7_75t_R)
      32.1  119.7 v _36488_/Y (OA211x2_ASAP7_75t_R)
      15.4  135.2 v _36489_/Y (OA21x2_ASAP7_75t_R)
       0.0  135.2 v port.rx_fifo.remaining[6]_reg/D (SDFHx1_ASAP7_75t_R)
    ...
    -160.5   slack (VIOLATED)

The two meet in the gates just ahead of the flop: the long path decodes the header's count (``header_malformed``), the short one carries a count bit into the same mux.
A cell on the short path's own branch into ``_36488_`` delays it alone; a cell after the gate delays both.
The tree stage's hold repair, which was allowed to break setup, padded the shared segment, and the long path then missed setup by 351.1 ps.
At global route, setup repair then removed 65 buffers and swapped 1,569 cells to faster thresholds, hold broke at 961 endpoints, and the same repair put 815 buffers back between the gates of the framing logic, which is where the -960.6 ps of the final layout came from.

The delay cells' spread between corners makes the choice matter.
Measured on one of them in the second pass's layout, driving one gate input:

=================  ============  ============
Cell               Delay at SS   Delay at FF
=================  ============  ============
HB4xp67            115 ps        48 ps
HB3xp67            95 ps         39 ps
HB2xp67            76 ps         30 ps
HB1xp67            60 ps         23 ps
BUFx2              37 ps         15 ps
=================  ============  ============

Each ps of hold bought at FF costs about 2.4 ps of setup at SS, while the link tree's insertion is only 1.4 times longer at SS than at FF.
So a hold cell has to go where setup has room, and only on the branch that needs it.

Two other changes were tried and not kept.
Taking out the tree builder's nine delay buffers (five behind the test mux, four ahead of core registers) left the link tree's longest branch, the FIFO entries behind their clock gates, at 426 ps and did not lower the link inputs' hold need (-332.5 ps against -317.1 ps), while core_clk's hold before repair went from -45.1 to -91.1 ps.
Hold repair that may not break setup, alone, left 23 link endpoints at -75.3 ps of hold at FF, and a second repair that may then break setup took the link setup to -499.6 ps.

Change
------

``pad_hold_legs`` (flow/stages.tcl) walks each failing hold path from its start and puts one delay cell ahead of the first load pin whose worst setup slack takes it, driving that pin alone; the cell is the smallest of the table whose FF delay covers the miss, or else the largest that the pin's slack takes, and paths through a pin changed in a round wait for the next.
Each stage now repairs hold first where setup allows and then by these cells, in func_full at the tree stage and at global route and in scan shift and at the compatibility rate, and no repair is allowed to break setup.
Setup repair at global route no longer removes buffers, so the tree stage's hold cells stay.
On the second pass's placement of are_port_s, the tree stage went from -351.1 ps of link setup and -72.2 ps of core_clk setup to -28.0 and -36.5 ps, with hold met at SS and FF and 257 cells added.
A first version that kept the repair allowed to break setup for the paths left over put four delay cells on the framing logic's long path of are_port_w (-349.1 ps) for the one path left to it, so that repair was taken out.

The outline now allows for 28% of growth from the floorplan's cells (10% before), since the second pass grew 24% to the routed layout.

Results
-------

Each stage's own report, at SS with 5% OCV for setup, on the func_full constraints:

==============================  ====================  ====================
Figure                          are_port_w            are_port_s
==============================  ====================  ====================
Utilization at floorplan        45.3%                 45.3%
core_clk setup, tree stage      -42.6 ps (128)        -45.0 ps (209)
lnk_tree setup, tree stage      -44.8 ps (59)         -40.8 ps (20)
core_clk setup, global route    -22.9 ps (29)         -31.9 ps (73)
lnk_tree setup, global route    -30.0 ps (19)         -17.6 ps (6)
core_clk setup, final           -25.0 ps (31)         -37.4 ps (65)
lnk_tree setup, final           -25.4 ps (26)         -9.2 ps (3)
Hold, final, SS / FF            +12.2 / +1.3 ps       +14.8 / -2.4 ps (1)
Short-path cells, tree / GR     253 / 191             113 / 136
Router violations               0                     0
Cells, final                    40,876                41,041
Utilization, final              55.6%                 55.9%
SLVT share                      1.5%                  1.9%
==============================  ====================  ====================

Endpoint counts are in parentheses, and the global route rows are after repair there.
Before that repair, are_port_s missed link setup by 235.9 ps on global route parasitics, and the repair took it to -17.6 ps without a buffer taken out, where the second pass had ended at -960.6 ps.
Global route took 914 s and 796 s, the repair on its parasitics 797 s and 816 s, and detailed routing 2,897 s and 3,111 s on four threads, from 11,397 and 11,969 violations in its first iteration to none.
Utilization is ``make measure-cells`` over the core (taps counted), within the 58% of the specification, and SLVT is its share of the cells.

The worst setup paths left are the core side's inputs.
On are_port_s the worst is ``core_opd_data[189]`` into ``port.operand[189]_reg``, where the input's 650 ps of external delay against the skid flop's clock is followed by a short-path cell, the input buffer and one gate::

     650.0  998.8 ^ input external delay
       3.7 1002.6 ^ core_opd_data[189] (in)
      62.0 1064.6 ^ hold_leg_13/Y (HB1xp67_ASAP7_75t_R)
      64.0 1128.5 ^ input2200/Y (BUFx2_ASAP7_75t_R)
      64.0 1192.5 ^ _45480_/Y (OA21x2_ASAP7_75t_R)
     -37.4   slack (VIOLATED)

The one hold miss of are_port_s (-2.4 ps at FF) is on the link tree.
Both are left to the post-route ECO stage (section Post-route ECO).

The link trees measured within their limits at both rates (``make measure-clocks``, extracted from the final databases): are_port_w 381.0 to 406.3 ps at full rate with 25.3 ps of skew and 378.7 to 404.1 ps with 25.3 ps at compatibility rate, are_port_s 371.3 to 401.9 ps with 30.6 ps at full rate and 371.0 to 401.6 ps with 30.6 ps at compatibility rate.
The core trees span 323.8 to 352.6 ps (are_port_w) and 327.5 to 356.0 ps (are_port_s) from the pin.

The netlist simulations of the final netlists passed: the scan flush of eight chains of 1,014 to 1,016 flops on each partition (2,116 shift cycles, 8,816 bits compared, no mismatch), and the four-state reset run (no control output unknown after reset, the port up 23.4 ns and 34.7 ns after release).

Sign-off
--------

``signoff run`` ran whole on each layout (``-j 3 --record``, about 75 minutes each).
On each partition 25 checks passed: lock, design, size, structure, equiv, crossings (13 of 13), placement, lvs, grid, power, parasitics, electrical, corners, bench (17 of 17), coverage (99.5% of lines and 97.7% of branches, with the partition bench's three runs), routing, ir, gatesim (24 of 24), drc (36 of 132 windows, as the command draws them), rtl, mutants, clocks, sdc, constrained and exceptions.
The slack check failed, and with it the verdict (``SIGNOFF FAIL``, 25 passed, failed: slack):

====================================  ==============================  ==============================
Item                                  are_port_w                      are_port_s
====================================  ==============================  ==============================
setup, func_full and func_compat, SS  -24.8 ps, 31 endpoints          -30.0 ps, 36 endpoints
hold, func_full and func_compat, FF   met                             -2.8 ps, 5 endpoints
hold, scan_shift, FF                  met                             -2.4 ps, 3 endpoints
setup at TT and FF                    met                             met
====================================  ==============================  ==============================

Every setup miss is a core-side input (``core_opd_data``, ``core_tx_data``, ``core_sum_ready``) into its skid or operand register or a clock gate's enable; the link inputs, which missed by up to 907 ps in the second pass, meet setup at every corner.
The slack check also failed on the pending rows that the second pass had left and that no longer match a miss; ``signoff/pending`` now lists the third pass's misses in their place.
The mutants check noted one survivor on each partition, ``'~|f_active' stuck at 0`` in the link clock's stop logic, which differs from the design only while ``lnk_rst_n`` is low and the link side quiet, and which no zero-delay simulation can show at the partition's pins (the run record "Port partitions to GDS, fourth pass" gives the reasoning and the timed case that would).
The header parser, adder, rate sequencer and reset handshake survivors of the second pass are killed by the partition bench.

Post-route ECO
--------------

The stage ``5_eco`` (flow/eco.tcl, commit 6346ca5) repairs the routed database on extracted parasitics in all three modes at once, each in a slow and a fast scene.
It swaps thresholds on failing setup paths, swaps cells on hold misses to slower thresholds, removes or shrinks hold cells on failing setup paths only where every mode's hold slack allows, and adds short-path cells where hold is still missed; the changed nets are then routed again and the swaps repeated on the new wires.
Clock gates are left out of the swaps: a faster gate moves its registers' clock, and one of them is the reference register of the port budgets, so a swap that helped inside the session read -17.9 ps at 10 endpoints in a fresh one.

The first incremental route of an earlier try exploded to 905,287 violations in its first iteration, and its cause was found here: ``extract_parasitics`` rewrites the wires of the database it runs on and drops the router's patches (64,014 patch shapes on are_port_s), and routing such a database again gave 461,839 violations at 30% of the first iteration, twice.
The stage therefore runs as five sessions (extraction, repair with its global route, detailed route, extraction, swaps), and no database is routed or written after extraction in the session that extracted it.
The detailed route stopped once with DRT-1231 on a pin of a net that was not touched (``port.tx_slice.skid_data[239]_reg/SE``); the stage then destroys that net's wires and routes again.

On copies of the routed databases (the stage's last trial version, run outside make), each mode's figures in a fresh session:

========================================  ==========================  ==========================
Figure                                    are_port_w                  are_port_s
========================================  ==========================  ==========================
core_clk setup SS, before / after         -25.0 (31) / -15.3 (8)      -37.4 (65) / -19.2 (8)
lnk_tree setup SS, before / after         -25.4 (26) / +0.4           -9.2 (3) / +2.9
lnk_tree hold FF, before / after          +2.5 / +2.5                 -2.4 (1) / +1.0
Edits                                     36 swaps                    71 swaps, one short-path cell
Router violations after the ECO           routing unchanged           0 (50, 3, 0 by iteration)
Run time                                  537 s                       about 1,700 s
========================================  ==========================  ==========================

The eight endpoints left on are_port_w are the output slice's clock gate enables, fed by ``core_sum_ready`` on its 650 ps input budget: the gates are clocked about 200 ps before the budget's reference register and take 75 ps of setup, and the cells on those paths are already SLVT.
They need a change to that enable's timing or its budget, which the ECO cannot make; are_port_s's eight were not read.
No hold cell on a failing path had slack to spare, so the trimming step made no edit on either partition.

Run by make in the flow (``make port_w-final port_w-views``), the stage gave are_port_w the same figures as its trial, and final's own report matched them (core_clk -15.3 ps over 8 endpoints, lnk_tree +0.4 ps, hold +1.3 ps at FF).
``signoff run --only slack,lvs,routing,equiv`` on that layout passed lvs, routing and equiv and left slack open, with only the pending items failing::

    OPEN  slack        43 of 45 items passed, 583 s
          fail setup/func_full/SS: -0.015097 ns (at least 0), core_sum_ready to port.sum.output_slice.out_gate.icg_copy1/ENA; 8 of 16703 endpoints miss
    figures: wire_length_um=2.1324e+05 period_ns=0.9434 setup_slack_ns=-0.015097 hold_slack_ns=0.001258

On are_port_s the stage, run by make, made 71 threshold swaps and one short-path cell, rerouted the changed nets from 50 violations to none in three iterations after one retry on DRT-1231 (``net554`` again), and gave the trial's figures: core_clk -19.2 ps over 8 endpoints, lnk_tree +2.9 ps, hold +1.0 ps at FF in every mode.
The same partial sign-off on are_port_s passed lvs, routing and equiv and left slack open: setup -11.9 ps over 5 clock gate enables behind ``core_sum_ready`` in func_full and func_compat, and hold at FF -2.8 ps over 4 endpoints (``core_tx_data[33]`` into the transmit FIFO's write data) and -2.3 ps over 2 in scan shift.
The ECO's own timing reads that input hold as met (+1.0 ps), so its view of input hold differs from signoff's by about 4 ps, which has not been traced.
The whole run has not been repeated on the ECO layouts.
