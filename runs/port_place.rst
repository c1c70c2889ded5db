Port partition placement, first two runs
========================================

The first placement of are_port_w (commit 54537ba, SS corner, 5% OCV, ideal clocks, func_full constraints) missed core_clk by 61.6 ps.
Every failing path started at the input pin ``core_ctl_valid``, while the worst register-to-register path was at -3.2 ps.
The path was the 650 ps input budget, the port buffer and five gates of descriptor-queue logic into ``header.oldest``, ``newest``, ``held`` and ``core_ctl_ready_reg``::

    clock      check     wns_ps     tns_ps    failing  endpoints
    core_clk   setup      -61.6    -1923.7         62      11614
    core_clk    hold        5.2        0.0          0      11614
    lnk_tree   setup       34.9        0.0          0       4803

The interface specification already required every core-side pin to be sampled into a flop at the partition edge, and this one was not.
The next netlist registers ``core_ctl_*`` in a register slice, gives each add lane its own copy of the add flag (the single flag had fanned out to sixteen lanes through three buffer levels), and moves the alignment shift into the first add stage and the leading-zero count into the second.
The sum latency stayed at five core cycles from the FIFO read.
The second run (commit 66664a7) met the clock with 22 ps to spare::

    clock      check     wns_ps     tns_ps    failing  endpoints
    core_clk   setup       22.0        0.0          0      11882
    core_clk    hold        4.8        0.0          0      11882
    lnk_tree   setup       40.3        0.0          0       4819

==========================  ===============  ===============
Figure                      Run 1            Run 2
==========================  ===============  ===============
core_clk setup WNS          -61.6 ps         +22.0 ps
core_clk setup TNS          -1,923.7 ps      0
Synthesized cells           33,735           35,286
Placed cell area            5,406.5 um2      5,590.5 um2
Utilization                 54.4%            54.1%
==========================  ===============  ===============

are_port_s, from the same netlist with its own pin sides, went from -47.6 ps to +1.1 ps.
Hold is still timed with ideal clocks and at the slow corner only, and the clock tree, the fast corner and routing have not been run.
