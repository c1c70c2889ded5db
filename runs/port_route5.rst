Port partitions on the mended RTL
=================================

Three faults in the RTL, shown by directed simulations of the engine at its pins and of the port alone, were mended at commit eef04bd, and the partition's link outputs now have an output -min of -40 ps, the requirements' figure at the partition edge, in place of -30 ps.
Two of the mends and the constraint change the partition, so both partitions were laid out again from synthesis on an empty build folder (runs 63 and 64, ``make THREADS=6 port_w-final port_w-views`` and the same for are_port_s, side by side, at commit eef04bd).
Commit 70a2672 changes only a comment in ``are_port_clock``, and the partition's and the top's synthesized netlists are byte for byte those of eef04bd, so ``make`` at any later commit takes the same stages.
The bench tests of the mends, which fail on the RTL before them, are in RTL repairs.

The mends
---------

- The transmit FIFO's zero fill (``padding``) follows the data flits that remain after the cycle's launch. The link side still launches in the first cycle of ``link_fifo_reset``, and a last data flit launched there had set ``padding`` with nothing left to pad, so every later credit sent an all-zero flit.
- The link clock mux gives its turn in reset to the clock that ``lnk_rate`` selects, through a two-flop synchronizer of ``lnk_rate`` in each raw clock (``mux_f_rate_sync``, ``mux_c_rate_sync``), and out of reset to the link side's select. At power-up the start flag and the select, not yet reset, had given the compatibility gate the turn at ``lnk_rate`` 0.
- The scheduler clears ``run`` on an abandon only when ``run`` was 1 at the abandon's request (the top, not the partition).

The receive FIFO's other uses of ``link_fifo_reset`` beside the registered ``link_run`` were read for the same one-cycle overlap.
A flit taken in that cycle is written while the write pointer is reset, so it is lost, and the rest of its packet is skipped because ``skip`` sets once ``link_run`` falls.
The packet is then dropped whole, as any packet cut by the reset is, and no fault follows.

Layout
------

Both partitions took the flow's stages unchanged, each in about an hour.
The figures are the flow's own reports, at SS for setup and FF for hold, worst of every mode:

==================================  ===========  ===========  ===========  ===========
Figure                              are_port_w   are_port_w   are_port_s   are_port_s
                                    run 50       run 63       run 56       run 64
==================================  ===========  ===========  ===========  ===========
core_clk setup, tree stage          -            -7.6 ps      -            -16.8 ps
lnk_tree setup, tree stage          -            -28.0 ps     -            -21.6 ps
core_clk setup, route stage         -            -3.5 ps      -            -13.0 ps
lnk_tree setup, route stage         -            -12.6 ps     -            -23.5 ps
core_clk setup, final               +9.3 ps      +10.5 ps     +10.0 ps     +10.2 ps
lnk_tree setup, final               +10.1 ps     +10.0 ps     +10.4 ps     +10.2 ps
hold at FF, final                   +5.0 ps      +5.0 ps      +4.8 ps      +4.7 ps
cells                               41,873       41,285       -            41,465
cell area                           6,898.4 um2  6,742.1 um2  6,734.2 um2  6,652.1 um2
SLVT cells                          1.8%         1.4%         1.9%         1.7%
==================================  ===========  ===========  ===========  ===========

Both route stages ended with no violation, and each ECO's incremental route ended clean (are_port_w 297, 33, 21 and 0 violations at its reports, are_port_s 21, 20, 6 and 0 in its second pass), so neither was routed again whole.
Hold on the link outputs, now against -40 ps, is part of the lnk_f rows (+15.0 ps at FF on are_port_w, +14.8 ps on are_port_s).

The project's scripts
---------------------

The scripts ran on the final layouts of runs 63 and 64 in the build folder, one at a time on one thread, beside the top's run:

::

    make scan-flush-port_w scan-flush-port_s reset-x-port_w reset-x-port_s
    make measure-cells MEASURE_CELL_LEVELS="are_port_w are_port_s"
    make measure-clocks MEASURE_CLOCK_RUNS="are_port_w.func_full are_port_w.func_compat are_port_s.func_full are_port_s.func_compat"
    make switch-port_w switch-port_s release-port_w release-port_s release-case-mutant

Every one passed:

=================================  ===========================================  ===========================================
Script                             are_port_w (run 63)                          are_port_s (run 64)
=================================  ===========================================  ===========================================
link tree, full rate (420, 80 ps)  369.4 to 402.8 ps, skew 33.4 ps              373.5 to 404.0 ps, skew 30.5 ps
link tree, compatibility rate      368.8 to 402.2 ps, skew 33.4 ps              373.2 to 403.7 ps, skew 30.5 ps
core tree from the pin             329.9 to 361.6 ps, skew 31.6 ps              312.1 to 342.0 ps, skew 29.9 ps
utilization (58%)                  56.1%                                        55.4%
SLVT share (25%)                   1.39%                                        1.73%
scan flush                         8 chains of 1,014 to 1,016 flops, 8,816      the same
                                   bits, no mismatch
four-state reset                   no control output unknown, port up 23.4 ns   no control output unknown, port up 34.7 ns
                                   after release                                after release
switch test, SS and FF             shortest pulse 484.6 and 494.9 ps, every     shortest pulse 484.7 and 494.8 ps, every
                                   word received and sent                       word received and sent
release test, SS and FF            12 offsets each, no early lnk_clk_ready      12 offsets each, no early lnk_clk_ready
=================================  ===========================================  ===========================================

The release test's bad input, run 63's netlist with the stop logic's ``~|f_active`` term tied out, still fails as it should, with ``lnk_clk_ready`` early at 7 of 12 offsets at SS and 5 at FF.
The core tree's row is the partition's own, from its pin; the 595 ps and 100 ps limits apply across the hierarchy and are measured only with the top.

Sign-off
--------

The whole ``signoff run signoff/NAME.toml -j 3 --record`` of each partition ran at commit aaad09c, whose partition bench has the two new runs, beside the top's run, and took about 40 minutes (started at 01:46, ended at 02:25 and 02:30)::

    SIGNOFF PASS are_port_w: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS are_port_s: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first pair of whole runs, started at commit 70a2672 before the two new runs were in the configurations, was stopped after 22 passing checks so that the verdict would count them.

========================  ======================================  ======================================
Item                      are_port_w (run 63)                     are_port_s (run 64)
========================  ======================================  ======================================
setup, worst              +10.1 ps, ``core_ctl_chunk[9]`` input   +12.6 ps, ``core_tx_ready`` output
hold, worst               +5.0 ps                                 +4.7 ps
ir, VDD and VSS           0.83% and 0.38% (limit 1%)              0.54% and 0.43%
bench                     17 of 17 items, six partition runs      the same
coverage                  lines 99.5%, branches 98.3%             the same
mutants                   all 100%, control 95% (19 of 20)        the same
========================  ======================================  ======================================

The notes stand as before: the drc deck ran on 36 of the die's 132 windows, lvs traced metal and vias to the cells' pins with no device extracted, ir is static with ideal supplies at the partition's pins, and one control mutant survives the zero-delay bench, ``'~|f_active' stuck at 0`` in ``f_stop``, which the release test's bad input above covers.
Coverage and mutants count the top bench, through which each partition is tested as the top's ports, and the partition bench together; by the top bench alone, which is what binds at a release, lines are 99.5% and branches 97.8%, and mutants 93.3% of all and 75.0% of control.
signoff/pending holds no row of either partition.
