Port partitions to GDS, first pass
==================================

Both partitions were taken from their placement (commit 66664a7's netlists) through the clock trees, repair at both corners, global and detailed routing, filler, extraction and GDS by the stages of commit 5f53ab3 and the filler fix after it.
Figures are the flow's own at SS with 5% OCV (setup) and at SS and FF (hold), on the func_full constraints with propagated clocks.
Sign-off's figures are in Sign-off runs, first pass.

Clock tree, first tries
-----------------------

The first tree stopped in the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

With two corners loaded the builder found no master for its dummy loads, so the tree is built with ``-dont_use_dummy_load``.

The second tree showed hold misses of 390 ps on core_clk's own register paths.
The constraints had been read before the tree, when the mean clock arrival that the port budgets count from was still zero, so every core input was timed against an ideal clock.
The stage now reads the constraints again once the tree is built (``::clock_tree_built``), as ``signoff help timing`` prescribes.

The third tree put two BUFx24 on each raw link clock ahead of the mux, which serve only the mux's enable flops and the synchronizers beside it, and stood in front of the whole link tree.
The path from lnk_f_clk to the tree's root was 214.6 ps at SS, of which the two buffers took 71.8 ps.
A try that named every clock net below core_clk and the mux output to the builder (``-clk_nets``) left the raw clocks bare but balanced the gated branches worse: core_clk setup went from -60.9 to -102.9 ps and hold from -57.7 to -112.9 ps before repair.
The stage keeps the builder's own tree and takes the raw clocks' buffers out again with ``remove_buffers``.

The fourth run stopped with ``RSZ-0060 Max buffer count reached`` after 7,568 hold buffers.
Every link input fans out to the eight receive FIFO entries, and the repair padded each entry's data pin on its own.
The stage now pads each link input once, after its port buffer, with HB4xp67 delay cells (design review R10), three a pin, measured by one trial cell on every input::

    [INFO FLW-0135] Link input hold -325.9 ps, 127.4 ps a cell, 3 cells an input.

Pass that reached GDS
---------------------

==================================  ================  ================
Figure                              are_port_w        are_port_s
==================================  ================  ================
core_clk setup WNS, SS              -123.3 ps         -101.5 ps
core_clk setup TNS, SS              -19,100.9 ps      -17,618.5 ps
lnk_tree setup WNS, SS              -700.6 ps         -658.0 ps
lnk_f setup WNS (link outputs), SS  +41.4 ps          +44.3 ps
Hold WNS, FF                        -0.1 ps           -0.3 ps
Global route overflow               0                 0
Router violations                   0                 0
Wire length                         205,266 um        204,672 um
Cells (no filler or tap)            41,535            41,812
Hold buffers and delay cells        4,598 + 774       4,874 + 774
SLVT share                          4.1%              4.6%
Mean core_clk insertion, SS / FF    307.0 / 171.7 ps  293.0 / 164.7 ps
Run time, tree to GDS (7 threads)   about 75 min      about 80 min
==================================  ================  ================

Repair at global route took 26 and 33 minutes, and detailed routing 30 and 28.
Both routed with no violation.

Diagnosis
---------

The trees are the cause of both misses.
The tree builder builds each clock gate's branch on its own and balances the gated against the free branches coarsely: on are_port_w the link tree's free flops (``rx_fifo.remaining``) are clocked 255 ps after the pin at SS and the gated FIFO entries about 470 ps after it, and core_clk spreads from 146 to 366 ps before repair.
The link inputs are valid 65 ps after the pin's edge, so they need up to 400 ps of delay to meet hold at the late entries, and the same inputs reach ``rx_fifo.remaining`` through five gates, where the early clock leaves no room for that delay.
Hold repair at global route then put further delay cells on those logic paths, and the worst lnk_tree path now carries eleven of them::

     435.0  435.0 v input external delay
     116.7  555.3 v hold6871/Y (HB4xp67_ASAP7_75t_R)
     ...
     112.4 1897.6 v hold6878/Y (HB4xp67_ASAP7_75t_R)
       0.0 1897.6 v port.rx_fifo.remaining[4]_reg/D (SDFHx1_ASAP7_75t_R)
    -700.6   slack (VIOLATED)

core_clk's setup misses are of the same kind: core inputs, timed from the mean arrival, into clock gates that the tree clocks 130 ps ahead of the registers.

Next
----

- A tree balanced across the clock gates, by the builder's own balancing or by a designed tree below the mux, to bring the link tree's skew under 80 ps and its insertion near 300 ps.
- Link input padding only ahead of the flops that capture an input directly, so that paths through logic keep their setup time.
- Repair of hold at one corner at a time, once the tree is balanced, since two corners in one session give the fast corner some of the slow corner's clock delays ('signoff help closing').
