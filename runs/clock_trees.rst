Clock trees, second pass
========================

The first pass left two faults in the trees (Port partitions to GDS, first pass; Top level to GDS, first pass).
In the partitions the tree builder put the link tree's test mux behind a delay chain on core_clk, and in scan shift the link flops were clocked a whole link tree after the core flops.
At the top the register tree reached its flops at 672.8 ps mean, and up to 1,058.9 ps, over the 595 ps limit before any partition flop was counted.
This record gives the tries that followed, with the tool's figures, and the trees that the stages now build.
Figures are at SS with placement parasitics and the clock wires estimated on M5.

Clock gates
-----------

Every clock gate of the RTL serves a whole register.
The top has 35 gates, each of 32 or 256 flops, for 6,944 of its 8,181 clock sinks, and a partition has 78, of 16 to 258 flops, for 96% of its flops.
The placer puts a gate beside its enable logic, which may lie 100 um from its flops, and the tree builder then builds a tree of its own behind each gate::

    clkbuf_leaf_4_core_clk_registers  BUFx16f  fanout 4    at 314.1 233.8
    reduce_transmit.write_register.gate.icg  ICGx1  fanout 2  at 324.2 233.8
    clkbuf_0_reduce_transmit.write_register.gate.gated_clk  BUFx24  fanout 3  at 388.9 172.8
    clkbuf_1_1__f_reduce_transmit.write_register.gate.gated_clk  BUFx24  fanout 8  at 388.9 202.5
    clkbuf_leaf_12_reduce_transmit.write_register.gate.gated_clk  BUFx16f  fanout 20  at 322.1 118.3

This chain put ``reduce_transmit.write_data[18]_reg`` at 1,058.9 ps.
The tree stages now split every gate with more than 32 flops into copies by location (``flow/clock_gates.tcl``), each of at most 32 flops within 30 um, placed at its group's centre and driving its flops with no buffer.
Each copy is an ICGx4 with the gate's own clock, enable and test enable.
A first grouping by count alone left copies whose flops lay along a data path: one drove 64.9 fF with a 273.9 ps slew.
The span bound cured that.
The top now has 299 gates, are_port_w 406 and are_port_s 400.

Partitions
----------

Two more changes came from the paths of the first pass.

- The link tree's test mux takes core_clk straight from the pin's net (``direct_test_clock``). The tree builder had put ten delay buffers ahead of it, and the first pass's worst scan-shift hold path ran from a core flop clocked at 287 ps to a link flop clocked at 817 ps (-464.7 ps).
- Link inputs are padded only ahead of the flops that capture them directly; paths through logic keep their setup time, and hold repair covers them.

Hold is then repaired in scan shift and at the compatibility rate, each in a session of its own (``flow/hold_modes.tcl``), since a session holds one set of constraints.

A trial on the first pass's placement of are_port_w gave these figures after the tree:

==================================  ==================  ==================
Figure                              first pass          trial
==================================  ==================  ==================
core_clk arrival at the flops       288.1 to 363.2 ps   300.9 to 326.7 ps
lnk_tree arrival at the flops       324.9 to 372.2 ps   320.8 to 394.6 ps
Hold buffers after repair           3,559 + 774 pads    1,416 + 1,536 pads
scan_shift hold, before its repair  -464.7 ps           -37.5 ps (11 endpoints)
scan_shift hold, after its repair   not repaired        +27.3 ps
func_compat hold, after its repair  not repaired        +25.5 ps
core_clk setup after repair         -123.3 ps (final)   -89.6 ps
lnk_tree setup after repair         -700.6 ps (final)   -280.3 ps
==================================  ==================  ==================

The lnk_tree miss that remains is one path kind: a link input through the FIFO's write enable into a clock gate copy's enable, which hold repair delays at the port for the other loads of the same input.

Top: the stock tree builder
---------------------------

Six runs of the stock builder on the top's placement, each with the gates split, gave no usable tree.
With its latency balancing on (the default), the builder balanced the registers against the partitions' flops, but from a slow start: the partitions' pins at 444.8 to 516.4 ps and the registers at 671.7 to 950.6 ps.
Without it, the registers spread from 374.7 to 654.2 ps and the pins from 466.8 to 595.6 ps.
A wider buffer distance or ``-balance_levels`` made it later still (registers 718 to 993 ps).
With the partitions and the registers behind separate roots, the registers spread from 476.2 to 961.5 ps.
The paths showed why: the builder laid an H-tree of pairs of BUFx16f over the whole square, eleven levels of about 40 ps each from the root to a leaf::

     2   16.4   23.5   41.9  255.9 ^ clkbuf_0_core_clk_registers_regs/Y (BUFx24_ASAP7_75t_R)
     1   10.2   18.4   39.2  295.1 ^ clkbuf_1_0_0_core_clk_registers_regs/Y (BUFx16f_ASAP7_75t_R)
     2   11.0   19.9   39.8  335.0 ^ clkbuf_1_0_1_core_clk_registers_regs/Y (BUFx16f_ASAP7_75t_R)
     1   10.2   18.4   39.8  374.8 ^ clkbuf_2_1_0_core_clk_registers_regs/Y (BUFx16f_ASAP7_75t_R)
     2   12.7   22.3   40.3  415.1 ^ clkbuf_2_1_1_core_clk_registers_regs/Y (BUFx16f_ASAP7_75t_R)
     9   53.2   58.5   43.6  458.7 ^ clkbuf_3_3_0_core_clk_registers_regs/Y (BUFx16f_ASAP7_75t_R)
    20   12.1   26.2  127.3  586.0 ^ clkbuf_leaf_16_core_clk_registers_regs/Y (BUFx16f_ASAP7_75t_R)

Top: the designed tree
----------------------

The top's tree stage now builds core_clk itself (``flow/top_tree.tcl``):

- Two root buffers beside the test mux, one for the partitions and one for the top's own sinks.
- A branch to each partition's pin, a BUFx24 every 100 um along the Manhattan path.
- The top's flops, lockup latches and SRAM clock pins on leaves of at most 16 sinks within 40 um, the clock gate copies beside the leaves, and upper levels of at most 8 (the first within 150 um), each buffer at the centre of what it drives.
- Balance: BUFx4 pads ahead of the early partition branches until the pins meet the latest, then ahead of the early leaves and gate copies until each meets the late end of the register side, then ahead of the register root until the registers' mean meets the mean of the partitions' flops, each partition's own insertion (from its timing view) behind its pin.
- Each of the register side's top-level buffers, which lie up to 400 um from the root, is reached by a repeated branch like a partition's pin. Without the repeaters one such net took 315.1 ps.

Four tries of the designed tree led to the stage's settings:

==========================================  ==================  ==================  ==================  ===================
Try                                         partition pins      partition flops     top registers       leaf and root pads
==========================================  ==================  ==================  ==================  ===================
Leaves of 16 by count, no balance           248.0 to 398.8 ps   478 to 629 ps       270.7 to 699.0 ps   none
Balanced, leaves and gates by count         441.7 to 489.6 ps   671.5 to 719.4 ps   mean 732.0 ps       454
Gates and leaves bounded in span            439.8 to 487.5 ps   669.6 to 717.3 ps   mean 728.0 ps       1,739
Repeated trunk to the register side         408.5 to 436.4 ps   637.4 to 665.1 ps   mean 652.1 ps       1,555
==========================================  ==================  ==================  ==================  ===================

The partitions' flops are their pins' arrival plus their own insertion from the timing views, 228.7 ps (are_port_s) and 229.8 ps (are_port_w), the mean of the shortest and longest paths of a rising edge.
The second try's hold repair met hold with 6,684 buffers and left setup at -445.9 ps over 497 endpoints; its worst hold path before repair, -264.4 ps, ran from P6 into a register behind a gate copy that drove 64.9 fF, which the span bounds then removed.

The balance holds across the hierarchy: the partitions' pins lie within 27.9 ps of each other and the registers' mean within 4.5 ps of the partitions' flops.
The specification's 595 ps is missed by about 60 ps.
The partition branches set the level: from the root a BUFx24 stage every 100 um takes about 70 ps at SS on the M5 estimate, the far pins lie about 400 um from the inner corner, and the test mux and the root take another 110 ps.
A faster trunk (wider or higher wires than the M5 estimate, or a root buffer nearer each arm) and a shorter insertion inside the partitions are the two levers left.

With the fourth tree, repair met hold at both corners (+14.0 ps at SS, +12.5 ps at FF) with 5,088 hold buffers and left core_clk setup at -189.9 ps over 1,274 endpoints, against 11,898 buffers and -1,656.6 ps on the first pass's tree.
Before repair, setup missed by 405.3 ps on a path from P7's ``core_sum_valid`` (420.8 ps after its pin in the view) into a clock gate copy's enable, whose net now fans out to the copies (40 loads, 545 ps slew); repair buffers such nets.
Hold is repaired in func_full only at the top; scan shift and the compatibility rate are not yet repaired there.

Measured on the routed top
--------------------------

``make measure-clocks`` on the routed and extracted top (with the first pass's partitions, whose own trees it reads from their layouts) shows that the balance made on the placement estimate did not survive routing:

=====================  ===================  ===================
Sinks                  earliest             latest
=====================  ===================  ===================
partitions' pins       356.5 ps (P6)        460.0 ps (P0)
partitions' flops      628.6 ps (P6)        795.9 ps (P0)
top registers          not separated        734.4 ps
SRAM clock pins        547.4 ps             726.8 ps
=====================  ===================  ===================

The pins spread over 103.5 ps, against 27.9 ps on the estimate, and the partitions' flops and the SRAMs alone span 248.5 ps, against the 100 ps limit; the partitions' flops all lie over the 595 ps limit.
The branches were balanced with every clock wire estimated on M5, and routed on M4 to M7 with other lengths; the far branch to P0 came out 104 ps slower than the one to P6.
The script's register row also counts the partitions' pins among the top's registers, since their timing views model them as registers, so its earliest top register (356.5 ps) is P6's pin; the top's own earliest register was not separated in this run.

Why the balance did not hold
----------------------------

The routed top (run 17) was read against its tree stage branch by branch: arrivals at SS on the placement estimate of ``4_cts.odb`` and on the extracted parasitics of ``6_final.spef``, the clock nets' wire by layer from the final DEF, and R and C by net from the SPEF.
Two more estimates were made on copies of the tree stage: a global route of the clock nets alone with clock layers M5 to M7, and the placement estimate with a clock wire of 0.0192 ohm and 0.075 fF a um.

=======  ==========  ==========  ========  ============  ===========  ===============  ===============
Branch   Tree stage  Routed      Change    C estimated   C to ground  C to clock nets  C to signal nets
=======  ==========  ==========  ========  ============  ===========  ===============  ===============
P0       420.5 ps    460.0 ps    +39.5     67.6 fF       30.0 fF      19.5 fF          35.9 fF
P1       411.3 ps    418.4 ps    +7.1      49.1 fF       19.3 fF      19.5 fF          11.1 fF
P2       405.4 ps    405.8 ps    +0.4      31.1 fF       12.4 fF      16.2 fF          0.6 fF
P3       405.7 ps    394.9 ps    -10.8     47.3 fF       24.0 fF      11.3 fF          14.1 fF
P4       407.1 ps    387.3 ps    -19.8     47.5 fF       20.3 fF      10.3 fF          4.2 fF
P5       415.7 ps    390.8 ps    -24.9     33.2 fF       18.8 fF      0.1 fF           7.3 fF
P6       406.8 ps    356.5 ps    -50.3     47.4 fF       25.3 fF      1.1 fF           2.6 fF
P7       434.3 ps    372.0 ps    -62.3     61.7 fF       28.0 fF      1.3 fF           0.6 fF
=======  ==========  ==========  ========  ============  ===========  ===============  ===============

The estimate prices every clock wire at M5's 0.172 fF a um; extracted, the branches' wires lie between 0.077 and 0.241 fF a um, and the difference is coupling.
The west branches leave the root on neighbouring M4 tracks (P0, P1 and P2 at y 266.844, 266.892 and 266.940 um), so P0's first net couples 10.4 fF to P1's and 8.2 fF to a trunk net; its delay went from 17.5 to 34.1 ps, and the slew it passed on (106 ps) added 12.2 ps in the next buffer.
P6 and P7 run alone, at 29 to 30 fF against 47 to 62 fF estimated, and came out 50 and 62 ps early.
Resistance matches the platform's per-layer figures within 11%, and the routed length is within 2% of the Steiner length except on a few M7 legs; 45% of the 3,801 um of branch and trunk wire is on M4, which extracts as fast as M5.
No clock net carried a non-default rule, and the eight nets into the partitions' pins were routed and estimated as leaf nets: ``set_wire_rc -clock`` did not reach them.

=============================================  ================  ================================
Parasitics the eight pins were timed on        Spread of pins    Routed minus this, across pins
=============================================  ================  ================================
placement estimate, clock wire of M5            28.8 ps           -62.3 to +39.5 ps
the flow's global route                         51.3 ps           -69.9 to +35.1 ps
global route of clock nets alone, M5 to M7      25.8 ps           -33.6 to +50.9 ps
estimate with 0.075 fF a um, against routed     28.6 ps           -38.5 to -27.4 ps
with coupling left out
=============================================  ================  ================================

Balancing on global route parasitics, or restricting the clock's layers, would not have held the balance.
Coupling would: the estimate at the isolated wire's figures tracks the routed branches within an 11 ps band once coupling is left out.
The next top pass therefore keeps the branch and trunk nets apart (a spacing rule on them, and branches that leave the root in different rows), estimates clock wire at the isolated figures, treats the eight pin nets as clock nets, and trims the branch pads once more on extracted parasitics after routing.
The SRAMs' spread (547.4 to 726.8 ps) was already there at the tree stage (535.6 to 749.9 ps): the leaf balance skips macros, and the two scheduler SRAMs sit behind one unrepeated 309 um net.

Third pass: the top's tree on the third pass's partitions
---------------------------------------------------------

The changes named above were made in the top's tree stage (commit bc31577).
The test mux moves to the inner corner, and each partition's branch starts from a copy of it and leaves in a lane of its own, 2.16 um from the next.
Branches are built for speed, with INVx13 repeaters every 150 um, which reached the far pins 54 ps sooner than BUFx24 every 100 um, and a last repeater stands 1 um short of each partition's pin, so the pin net is a stub.
Every net above the leaves carries a rule of three times the spacing on M4 to M7, except the stubs, where the global router dropped the rule to reach the pins (GRT-0273).
The estimate prices clock wire at the isolated figures (0.0192 ohm and 0.075 fF a um), the leaves are balanced with the SRAMs' clock pins among them, and any register-tree net over 100 um gets repeaters.

The balance target changed as well.
The partitions' views give their core_clk arcs 203 and 246 ps of clock tree delay at SS, while the partitions' own timing puts their registers 257.5 to 282.0 ps behind the pin (are_port_w under the view's constraints), 35 to 55 ps later.
Balanced on the views, the top's registers came out about 80 ps early and the hierarchy spanned 114.8 ps, so the register side is now balanced on each partition's mean insertion from its final stage (311.5 and 316.0 ps at SS), which is within 4 ps of what ``make measure-clocks`` adds for are_port_w.
The cause was found later: the views were written without the extracted wires (Port partitions to GDS, fourth pass, section Timing views).

The tree was built on a copy of the top placed on the third pass's final views, outside make, and judged on four sets of parasitics (late rising arrivals at SS in ps; partition flops are the pin's arrival plus the partition's own range behind its pin):

=====================================  ==============  ================  ==============  ==============  =================
Parasitics                             Partition pins  Partition flops   SRAMs           Top registers   Hierarchy (skew)
=====================================  ==============  ================  ==============  ==============  =================
tree estimate                          263.8 - 266.4   557.1 - 594.4     564.6 - 595.1   551.1 - 602.5   51.4
global route of clock nets, platform   288.3 - 356.3   586.8 - 681.4     612.7 - 667.5   591.5 - 714.9   128.2
same route, isolated capacitance       251.5 - 262.9   544.8 - 589.3     564.8 - 595.4   550.8 - 605.5   60.7
clock nets routed alone, extracted     249.3 - 255.8   542.7 - 583.8     563.4 - 590.6   539.8 - 604.6   64.9
=====================================  ==============  ================  ==============  ==============  =================

With the clock nets routed alone and extracted, every pin came out 8.1 to 15.5 ps before the estimate, within a 7.4 ps band, and P0's branch, which coupled 19.5 fF to other clock nets in the second pass, now couples at most 0.21 fF to them.
At FF the same route gives a hierarchy of 296.9 to 366.5 ps (69.6 ps).
Skew across the hierarchy is within the 100 ps limit on every set of parasitics except the global route with the platform's per-layer capacitance, which prices every wire as coupled and is an upper bound under the spacing rule.
Insertion is not: the partitions' flops are reached by 583.8 ps, but 23 of the top's registers lie over 595 ps (604.6 ps at the latest, ``port_reset[0].register.q_reg``), since the register side is matched to the partitions' mean and not to their latest flop.
That extraction has no signal nets around the clock, its detailed route of the clock nets left one violation, and the stubs between each mux copy and its branch head were not routed.

Setup and hold at the tree stage, placement parasitics, on the same copy:

=====================================  ===============================  ========================  ==============  ============
Balance target                         Before repair: setup / hold SS   After repair: setup       Hold SS / FF    Hold cells
                                       / hold FF                        (endpoints)
=====================================  ===============================  ========================  ==============  ============
partitions' views                      -474.6 / -25.2 / -26.9 ps        -213.4 ps (1,464)         +16.2 / +12.5   3,953
partitions' own insertion              -415.0 / -97.3 / -55.8 ps        -286.3 ps (392)           +14.7 / +12.5   5,457
=====================================  ===============================  ========================  ==============  ============

The stage was then run by make on the top's own placement (run 21, ``make top-cts``) and gave the second row's figures to the tenth of a ps: -415.0 ps of setup before repair and -286.3 ps after it over 392 endpoints, hold +14.7 ps at SS and +12.5 ps at FF, 5,457 hold cells, and every link group met.
Which paths the 392 endpoints lie on has not been read yet.
No full route with the signal nets has been made on this tree, and the branch pads have not been trimmed on extracted parasitics.
