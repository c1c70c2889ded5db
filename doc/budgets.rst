Timing budgets
==============

Every pin of piculet-are is timed against one clock, with a window derived from the figures in the requirements (Interfaces, and Clocks and modes).
This page derives those windows for the top's pins and for the port partition's pins, and splits each path that runs between a partition and the top.
The constraints of each level and mode set exactly these figures.
Times are in picoseconds, as in the SDC.

Reading a budget
----------------

An input delay is the time after the launching edge at which the data is valid at the block's pin.
It stands for a register outside the die, and is that register's clock-to-output plus the wire to the block's pin, less any clock skew (Definition of Clock setup slack, the first reply and its worked example).
A neighbour's figure of "valid N ps after the edge" is therefore the input delay itself, -max at the latest time and -min at the earliest (Timequest...need expert, the first reply, which turns a data sheet's 2 to 5 ns into -min 2 and -max 5 and adds the board delays to both).

An output delay -max is the receiver's setup time plus everything else that eats into the window, each term added with the sign by which it hurts setup (Timequest & Output delay problem, the replies that correct the cookbook's sign).
A hold requirement becomes a negative -min, so data that must stay 40 ps after the edge gives -min -40 (Bidirectional IO timing constraints, the first reply, where a hold of 6 ns becomes set_output_delay -min -6).

The link pins are timed against the selected link clock at its own pin, because the requirements state their figures against that clock at the edge.
The window then counts from the clock's edge at the pin, and the link tree's insertion delay is part of every link path.
The event, core-side and scan pins count instead from the mean arrival of their clock at the registers, since the registers at both ends hang on balanced trees from one source and the tree delay cancels.
The SDC takes that reference from the sign-off command's at_mean_arrival, which names a register near the mean once the tree is built.

Link pins at the top
--------------------

The link controller launches and samples on the selected clock's rising edge, and the interface specification (Top-level pins) puts every link pin of a port on that edge, lnk_clk_ready included.

The pins below carry the port's prefix p<i>\_ at the top (p3_rx_data, for example).

======================================  ===========  ===========  =====  =====  ====================================================
Pins                                    Mode         Clock        -max   -min   Figure in the requirements
======================================  ===========  ===========  =====  =====  ====================================================
rx_valid, rx_data, tx_credit            func_full    p<i>_lnk_f   420    80     valid 420 ps at the latest and 80 ps at the earliest
rx_valid, rx_data, tx_credit            func_compat  p<i>_lnk_c   560    80     valid 560 ps and 80 ps after the edge
rx_credit, tx_valid, tx_data, ready     func_full    p<i>_lnk_f   380    -40    stable from 380 ps before to 40 ps after the edge
rx_credit, tx_valid, tx_data, ready     func_compat  p<i>_lnk_c   500    -40    stable from 500 ps before to 40 ps after the edge
======================================  ===========  ===========  =====  =====  ====================================================

Here "ready" is lnk_clk_ready, which the specification's limits leave out of the link budgets.
The SDC gives it the same figures, counted from the link clock's mean arrival at the top's registers, and since no register of the top runs on a link clock that is the clock pin as well.

At full rate this leaves an output 1,000 - 380 - 30 = 590 ps from the clock pin's edge, for the link tree, the flop's clock-to-output and the path to the pin, and the output must not change before 40 + 10 = 50 ps.
An input has 1,000 - 420 - 30 = 550 ps plus the tree's insertion delay to reach its flop.
Its earliest arrival at 80 ps must still clear the flop's hold at the end of the tree, about 100 ps at the fast corner, which is why every link input carries hold buffers.

Link pins at a partition
------------------------

A partition stands against the die edge with its link pins facing out, and each top pin stands straight in front of its partition pin, with no buffer of the top on the link nets.
The requirements give the link figures at the partition edge, against the selected clock's edge there, so the partition's link pins take them as they stand.
The partition keeps 15 ps of margin on each input bound and 40 ps on the output -max, so that the short wires from the top's pins, on the data and on the link clock alike, fit inside the requirements' figures at the top.
The output -min has no margin, because any wire at the top only delays the output and its clock and so helps the hold at the top's pin:

* input -max = 420 + 15 = 435 (560 + 15 = 575 at compatibility rate)
* input -min = 80 - 15 = 65
* output -max = 380 + 40 = 420 (500 + 40 = 540 at compatibility rate)
* output -min = -40

========================================================  ===========  =====  =====  =====
Pins                                                      Mode         Clock  -max   -min
========================================================  ===========  =====  =====  =====
lnk_rx_valid, lnk_rx_data, lnk_tx_credit                  func_full    lnk_f  435    65
lnk_rx_valid, lnk_rx_data, lnk_tx_credit                  func_compat  lnk_c  575    65
lnk_rx_credit, lnk_tx_valid, lnk_tx_data, lnk_clk_ready   func_full    lnk_f  420    -40
lnk_rx_credit, lnk_tx_valid, lnk_tx_data, lnk_clk_ready   func_compat  lnk_c  540    -40
========================================================  ===========  =====  =====  =====

The top's own run times its pins with the requirements' figures through the partition's timing view, so a wire that takes more than the margin shows up at the top.

That view is written from a constraint set of its own, in which both raw link clocks reach the link flops through the mux, so it carries each link pin's arcs against lnk_f_clk and against lnk_c_clk.
The sign-off modes of the partition instead name the mux output's clock lnk_tree, and a view written from them would have no link arcs at all, since a view times only against its own clock pins.
Each mode of the top then disables the arcs of the raw clock that it does not use (lnk_c_clk at full rate and in scan shift, lnk_f_clk at compatibility rate).

Event port
----------

The event outputs get the requirements' 470 ps output delay as -max.
No hold figure is given for the fabric switch, so -min is 0, the bound that the specification's limits ask for.
For evt_ready the Design plan assumes the same 470 ps until the fabric switch's figure is known, with -min 0, the earliest change of a register clocked on the same edge.

=====================  ========  ======  ====  ====
Pins                   Clock     Side    -max  -min
=====================  ========  ======  ====  ====
evt_valid, evt_data    core_clk  output  470   0
evt_ready              core_clk  input   470   0
=====================  ========  ======  ====  ====

The event registers thus have 943.4 - 470 - 30 = 443 ps from their clock edge to the pin.

Core side of a partition
------------------------

Every core-side pin of a partition is driven from a flop or sampled into one at the partition edge (interface specification, Internal bus between a port and the top).
A path between the two levels runs from a register in one to a register in the other within 943.4 - 30 = 913.4 ps.
The top takes the larger part, because the crossbar, the reduce set and the multicast register sit at the inner corner of the L, up to about 360 um of routing from the far partitions (P0 and P7) in the 457 um outline, while a partition's edge register sits close to its pin.

======================  ============================================  ========================================  ======
Direction               Partition's part                              Top's part                                Total
======================  ============================================  ========================================  ======
partition to top        clock-to-output, output buffer, wire: 263.4   route, repeaters, capture setup: 650      913.4
top to partition        input buffer, wire, flop setup: 263.4         clock-to-output, route, repeaters: 650    913.4
======================  ============================================  ========================================  ======

The partition's SDC therefore sets 650 ps as -max on its core-side inputs and outputs, against core_clk's mean arrival.

``core_sum_ready`` is the one exception.
Inside the partition it enables the sum slice's clock gate copies, which sit high in the core tree and are clocked well ahead of the flops, and each copy's enable has the gate's own setup to meet; on the fourth-pass layouts that path missed by 20.0 ps on are_port_w and 2.3 ps on are_port_s with the cells already at SLVT (Port partitions to GDS, fourth pass).
At the top the pin is driven straight from a register (``sum_ready`` in the gather and reduce transmit units, the local writer and the chain slices), and on the top placed on those layouts the worst of the eight paths, to P6, arrived 357.3 ps after its launch edge with 373.8 ps of slack against the 650 ps part (run 28).
The pin's budget therefore gives the top 550 ps and the partition 363.4 ps:

======================  ============================================  ========================================  ======
Pin                     Partition's part                              Top's part                                Total
======================  ============================================  ========================================  ======
core_sum_ready          input buffer, wire, clock gate setup: 363.4   clock-to-output, route, repeaters: 550    913.4
======================  ============================================  ========================================  ======

The partition's SDC sets 550 ps as -max on ``core_sum_ready``; the top's timing reads the partition's side of it through the partition's timing view, so the top's 550 ps is checked there and not by a budget of its own.
Hold is left to the top, whose clock trunk is balanced against each partition's insertion delay, so -min is 0 on both sides.

Scan and asynchronous pins
--------------------------

In scan shift every data pin is timed against scan_clk's mean arrival, with 2,000 ps as -max and 0 as -min on each side, a fifth of the 10 ns period, since the tester moves only the scan pins and holds the rest.
At the top the link pins keep their full-rate budgets in shift, because the partitions' timing views time them against the link clock pins.
In the functional modes a partition's scan pins take the core-side budget and the top's take the event port's, so that the chains' end paths stay timed.
A partition's chains run on the core clock and on the link clock, so in the functional modes a scan link at the top can join a chain's end on one clock to the next chain's start on another.
scan_en holds those links unused there, and they are bounded to one core cycle without a hold check.

The link reset and the rate select of each port, and the top's core_rst_n, are asynchronous by the interface specification and enter only two-flop synchronizers.
They get a set_max_delay of one cycle (1,000 ps, or 943.4 ps for core_rst_n) and no hold check.
Inside a partition core_rst_n comes from the top's reset synchronizer, so there it is a core-side input.

Crossings
---------

Each crossing inside a partition is bounded by set_max_delay, with the clock latency ignored, to the shorter period of its two clocks, and has no hold check.
That keeps the bits of a pointer, and the FIFO entries that the pointer qualifies, within one cycle of each other.

=================================================  ===========================================  =====================
Crossing                                           Clocks                                       Bound
=================================================  ===========================================  =====================
pointers, reset handshake, FIFO entries            core_clk and lnk_tree                        943.4
select and enables of the glitch-free mux          lnk_tree and the unselected raw clock        1,000
enables between the two raw clocks                 lnk_f and lnk_c                              1,000
same, in scan shift                                scan_clk and each raw clock                  1,000 or 1,333.3
the mux's hold of the core side in a link reset    lnk_f and core_clk (scan_clk in scan shift)  943.4 (1,000)
=================================================  ===========================================  =====================

lnk_tree is the clock behind the mux, defined on the test mux output as the selected raw clock.
Between the tree and the selected raw clock itself the synchronizers' paths are timed as ordinary paths of that clock, since the tree is the same clock delayed by its insertion, so a few hold buffers cover them.

Electrical settings
-------------------

Every input, clocks included, is driven by a BUFx4_ASAP7_75t_R.
Outputs carry 10 fF at the top and on a partition's link pins, and 5 fF on a partition's core-side and scan pins, which drive a short route to a buffer of the top.
Cells and nets take 5% derates, early and late, and the SRAMs 10%, since they have a typical view only.
