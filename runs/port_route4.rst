Port partitions to GDS, fourth pass
===================================

After the third pass's post-route ECO, the only setup misses left on both partitions were the output slice's clock gate enables behind ``core_sum_ready`` (Port partitions to GDS, third pass, section Post-route ECO).
The gate copies are clocked about 200 ps before the budget's reference register, and their enable takes 75 ps of setup, so the 650 ps input budget left them 15.1 ps short on are_port_w and 11.9 ps on are_port_s.
This pass changes the RTL so that the pin reaches only flops, gives the ECO steps that delay early clock gates and resize weak output buffers, and rebuilds both partitions from synthesis (``make THREADS=6 port_w-final port_w-views``, and the same for are_port_s).

RTL change
----------

``are_port_slice`` has a parameter ``READY_FROM_PIN``, set only on the sum's output slice (commit 62185b6).
With it, the data register's clock gate opens whenever there is a word to load (``skid_valid | in_valid``, both flops), and ``out_free`` selects the load at the register's inputs.
The interface specification samples every core-side input into a flop at the partition edge, and this is that form.
The bench passed unchanged (17 of 17 on each partition, and the partition bench's runs under the coverage check), and coverage stayed at 99.5% of lines and 97.7% of branches.

The change moved the miss rather than removing it.
At the tree stage of are_port_w, 257 endpoints behind ``core_sum_ready`` missed by up to 54.7 ps (placement parasitics, one corner, read on ``4_cts.odb``)::

    Startpoint: core_sum_ready (input port clocked by core_clk)
    Endpoint: core_sum_data[72]_reg
         358.8 ^ core_sum_data[106]_reg/CLK        (budget reference register)
        1008.8 v input external delay
        1038.2 v input2092/Y (BUFx12f_ASAP7_75t_L)
        1079.6 v _37324_/Y (OR2x6_ASAP7_75t_L)
        1136.4 v place1663/Y (BUFx2_ASAP7_75t_L, 21 loads)
        1244.3 v core_sum_data[72]_reg/D
        1244.6 ^ core_sum_data[72]_reg/CLK          (943.4 ps later: 301.2 ps)
         -54.7   slack (VIOLATED)

The slice's 256 flops hang on eight gate copies whose leaves sit at different depths of the tree, and the capturing copy was 57.6 ps earlier than the copy that holds the reference register.
The same flops launch ``core_sum_data`` against the 650 ps output budget, so a later clock there costs the output paths what it gives the input paths.

ECO: delays ahead of early gates
--------------------------------

The ECO's repair step (flow/eco.tcl) now looks up the clock gate of every failing setup endpoint and puts clock buffers ahead of that gate's clock pin, one at a time, choosing among BUFx2, BUFx4, BUFx8 and BUFx12f the one that leaves the larger of the two worst slacks, at the gate's failing endpoints and on every path that its flops launch.
It stops after three buffers or when the larger of the two no longer grows, and it leaves alone a gate whose flops hold a budget reference register, since the budgets would move with it.
The new cells are legalized with the hold legs while every placed cell is locked, and their nets are routed with the others that changed.

The ECO's legs now pad hold to the flow's 5 ps margin rather than to zero.
The ECO chooses each clock's budget reference register over all its scenes at once, and sign-off chooses it with one corner loaded, so an input's hold at FF that read +1.0 ps in the ECO read -2.8 ps in sign-off on the third pass (``core_tx_data[33]`` into the transmit FIFO's write data, reproduced at -2.7818 ps in a session with only the fast corner loaded).

Setting the platform's via resistances on the technology's cut layers before extraction, as sign-off's own extraction script does, was tried on the third pass's ECO layout of are_port_s and changed neither that hold slack nor any clock latency (``report_clock_latency`` identical), so it was not kept.

Timing views
------------

``flow/views.tcl`` extracted the routed database and wrote the view without reading the parasitics back, and OpenROAD's timer then has no wires.
On the third pass's ECO layout of are_port_w, ``port.header.add_reg`` was clocked 238.2 ps after ``core_clk`` without them and 271.7 ps with them, and the worst setup path into it read 412.9 ps of slack against 192.7 ps.
That is why the views' core_clk arcs stood 35 to 55 ps short of the partitions' own registers (Clock trees, second pass, section Third pass).
The views now read the SPEF back (commit 9777f09); on the same layout the view's ``core_clk`` clock tree path went from 203.3 to 246.2 ps (rising, shortest) and from 246.2 to 284.4 ps (rising, longest).
Every top-level figure on earlier views, placement and tree runs 20 and 21 among them, rests on views without wires.

Results
-------

Each stage's own report, at SS with 5% OCV for setup, on the func_full constraints:

==============================  ====================  ====================
Figure                          are_port_w            are_port_s
==============================  ====================  ====================
core_clk setup, tree stage      -50.6 ps (440)        -58.9 ps (499)
lnk_f setup, tree stage         -56.2 ps (225)        -77.2 ps (257)
lnk_tree setup, tree stage      -70.7 ps (209)        -82.4 ps (251)
core_clk setup, global route    -49.6 ps (504)        -61.0 ps (605)
lnk_f setup, global route       -50.2 ps (167)        -61.8 ps (41)
lnk_tree setup, global route    -78.2 ps (347)        -64.3 ps (259)
core_clk setup, before ECO      -47.5 ps (405)        -61.1 ps (521)
lnk_f setup, before ECO         -21.2 ps (64)         -21.3 ps (31)
lnk_tree setup, before ECO      -87.9 ps (355)        -59.9 ps (282)
==============================  ====================  ====================

Endpoint counts are in parentheses; the global route rows are after repair there, and the rows before the ECO are on extracted parasitics.
Every stage up to the routed database ran with six threads; the third pass ran with four, and its tree stage read -42.6 and -45.0 ps for core_clk.
The link figures of this pass are worse than the third pass's at every stage before the ECO, on link side RTL that did not change (section Link tree has the cause).

The ECO of commit 75831a8 on are_port_w (run 25) took core_clk setup from -47.5 ps (405 endpoints) to +0.2 ps, lnk_tree from -87.9 ps (355) to +0.3 ps and lnk_f from -21.2 ps (64) to -3.4 ps (6), with hold at FF -0.3 ps on one link endpoint, by its own extracted timing.
It resized 68 output buffers, took one delay buffer off a late gate's clock path, put 14 buffers ahead of 11 early clock gates, swapped 1,131 thresholds and added 284 hold legs and 149 input legs.
The whole ``signoff run`` on that layout (commit 75831a8, ``--record``) passed 23 checks and failed three::

    FAIL  electrical   10 of 19 items passed
      fail slew/func_full/SS: 45 pins over; worst port.tx_fifo.output_gate.icg_copy16/SE 0.3799 ns (at most 0.32)
    FAIL  slack        40 of 47 items passed
      fail output_setup/func_full/SS: -0.003389 ns, lnk_tx_data[24]_reg/QN to lnk_tx_data[24]; 7 of 631 endpoints miss
      fail hold/func_full/FF: -0.000256 ns, port.rx_fifo.entries[1].entry_data[62]_reg/QN to ...entries[2].entry_data[62]_reg/SI
      fail output_setup/func_compat/SS: -0.000964 ns, core_sum_data[149]_reg/QN to core_sum_data[149]
    FAIL  clocks       16 of 21 items passed
      fail port_skew/func_full/SS/lnk_tree: 0.074028 ns (at most 0.05), port.rx_fifo.entries[2].entry_data[41]_reg/CLK at 0.4635, mean 0.3895
      fail port_skew/func_full/SS/core_clk: 0.053555 ns (at most 0.04717), core_sum_data[132]_reg/CLK at 0.3736, mean 0.3201

The port skew misses are the ECO's own work: two buffers ahead of the sum slice's gate copies put ``core_sum_data`` 53.6 ps after the mean, and a buffer ahead of a receive FIFO entry's gate copy put its flops 74.0 ps after the link tree's mean.
The gate delays now stop where a gate's flops would lie more than 4% of the period after the budget reference register (commit e512745), and gates on the link tree get none.
On run 25's routed database the bounded step put one buffer ahead of each of 10 gates and left the sum slice's flops at 375 ps against 386 ps allowed, with the worst ``core_sum_ready`` endpoints still at -19.3 ps before the threshold swaps.
The scan enable reached 78 gate copies through one BUFx8 over a long wire, where a BUFx24 would still have given 339 ps; the rebuilt layouts pass the electrical check, but no stage splits such a net on purpose.

Link tree
---------

``make measure-clocks`` on the ECO'd are_port_w put the link flops 366.1 to 502.9 ps behind ``lnk_f_clk`` (136.8 ps of skew), against the specification's 420 ps and 80 ps; the third pass had 378.7 to 406.3 ps.
The clock paths show two sources of the spread.
The tree builder counts the test mux among core_clk's sinks, since core_clk reaches the link tree through it in test mode, and its latency balancing put two delay buffers of core_clk (``delaybuf_3_core_clk`` and ``delaybuf_2_core_clk``, 75 ps together) into the link tree's trunk towards the gated leaves.
The link tree's own balancing then put four delay buffers (133 ps) ahead of the ungated link registers to match::

     136.1 ^ port.link_clock.test_mux.ao22/Y (AO22x2_ASAP7_75t_R)
     182.1 ^ delaybuf_6_lnk_tree/Y (BUFx24_ASAP7_75t_R)
     ...
     315.2 ^ clkbuf_regs_3_lnk_tree/Y (BUFx24_ASAP7_75t_R)
     404.3 ^ port.tx_fifo.read_index[1]_reg/CLK

The ECO's gate delays added the rest, a BUFx4 (35 ps) ahead of a receive FIFO entry's gate copy to mend a link input's setup.

The test mux's core_clk input is now taken off before the tree is built and joined to the pin's own net after it (``flow/clock_gates.tcl``), so the tree builder no longer sees the link tree as a branch of core_clk.
On are_port_w at the tree stage, with placement parasitics, that gave:

==============================  ====================  ====================
Tree stage, are_port_w          input on core_clk     input taken off
==============================  ====================  ====================
link insertion                  384.3 to 498.1 ps     401.1 to 449.3 ps
link skew                       113.8 ps              48.2 ps
core insertion                  350.9 to 399.4 ps     351.1 to 398.2 ps
core_clk setup                  -50.6 ps (440)        -44.3 ps (431)
lnk_f setup                     -56.2 ps (225)        -44.4 ps (225)
lnk_tree setup                  -70.7 ps (209)        -54.9 ps (69)
lnk_tree hold at FF             -24.8 ps (4)          -2.4 ps (1)
==============================  ====================  ====================

At the tree stage the insertion still read about 30 ps over the limit, with placement parasitics; the routed and extracted layouts meet both limits (section Rebuilt layouts).
Both partitions were rebuilt from the tree stage with the change and with the link input padding below.

The padding step puts the same chain of delay cells after every link input's port buffer and sizes the chains from what one cell gives the worst input.
It read that gain from the ports, and after one cell the worst input hold path was one through logic ahead of the chain, which gained little: on the rebuilt tree are_port_s measured 17.2 ps a cell and asked for 18 cells on each of 256 inputs.
The gain is now read at the flops behind the chains (commit aef3e0f), where one HB4xp67 gives 159.3 ps on are_port_s and 130.6 ps on are_port_w at the worst corner, and the chains take two and three cells, against five on the first fourth-pass layout of are_port_w.

After repair at global route (global route parasitics, setup at SS, endpoints in parentheses):

==============  ====================  ====================  ====================  ====================
Clock           are_port_w, first     are_port_w, rebuilt   are_port_s, first     are_port_s, rebuilt
==============  ====================  ====================  ====================  ====================
core_clk        -49.6 ps (504)        -49.4 ps (253)        -61.0 ps (605)        -41.4 ps (256)
lnk_f           -50.2 ps (167)        -12.7 ps (4)          -61.8 ps (41)         -4.3 ps (1)
lnk_tree        -78.2 ps (347)        -57.2 ps (169)        -64.3 ps (259)        -43.7 ps (98)
==============  ====================  ====================  ====================  ====================


Rebuilt layouts
---------------

Both partitions were rebuilt from the tree stage on the flow of commit e512745 (``make THREADS=6 port_w-final port_w-views``, and the same for are_port_s).
Each stage's own report, on extracted parasitics, and ``make measure-clocks`` on the final databases:

==================================  ======================  ======================
Figure                              are_port_w              are_port_s
==================================  ======================  ======================
core_clk setup before the ECO       -43.8 ps (225)          -35.2 ps (210)
lnk_tree setup before the ECO       -64.8 ps (169)          -47.0 ps (106)
core_clk setup, final               -20.4 ps (25)           -4.2 ps (2)
lnk_f setup, final                  +11.3 ps                +40.2 ps
lnk_tree setup, final               +2.3 ps                 +0.6 ps
hold at FF, final                   +1.1 ps                 +2.8 ps
link tree, full rate                382.7 to 415.6 ps       372.9 to 404.7 ps
link tree skew                      32.9 ps                 31.8 ps
link tree, compatibility rate       380.3 to 413.2 ps       372.1 to 403.8 ps
core tree                           327.3 to 378.9 ps       313.5 to 365.4 ps
cells, area, SLVT                   42,244, 6,917.2 um2,    41,646, 6,725.7 um2,
                                    3.8%                    3.8%
==================================  ======================  ======================

Both link trees now meet the specification's 420 ps and 80 ps at both rates.
A ``signoff run`` of slack, clocks, electrical, routing and lvs on each passed lvs, routing, electrical and clocks, whose port skew items failed on run 25, and failed only slack on the ``core_sum_ready`` endpoints below and on the third pass's pending hold rows of are_port_s, which nothing fails under any more and which are removed.
The remaining setup misses are all ``core_sum_ready`` into the sum slice's output register: the bounded gate delays gave one buffer a gate (seven gates on are_port_w, nine on are_port_s), and the 25 endpoints left on are_port_w start at -24.4 ps before the threshold swaps.
The input reaches 256 data flops through the load select, and its 650 ps budget leaves no room for a buffer tree of that fanout with the flops at the clock's mean, so the next step is in the budget or in the RTL's slice, not in the flow.

Budget for core_sum_ready
-------------------------

The rebuilt layouts left ``core_sum_ready`` as the partitions' only setup miss, and the top's placement on them (run 28) showed room on the other side of the pin: the top drives it straight from a register, and the worst of its eight paths, to P6, arrived 357.3 ps after the launch edge, 373.8 ps inside the 650 ps part.
Commit 8a92d2a moves the split to 550 ps for the top and 363.4 ps for the partition, in both functional modes (Port budgets, section core_sum_ready); scan shift keeps 2,000 ps.
Both partitions were then rebuilt from placement with six threads (runs 31 and 32).

Run 31, are_port_w, went to GDS and views and met every clock at every corner by its own final report (core_clk +0.5 ps at SS, hold +5.0 ps at FF; 41,873 cells, 6,898.4 um2, 1.8% SLVT).
Its whole ``signoff run`` passed every check but slack, and slack failed only on the four pending rows of the rebuilt layouts, which no longer failed and which signoff asked to remove; the run ended with the machine before the repeat without them.

Run 32, are_port_s, stopped in the ECO.
Before the ECO it read -16.3 ps on core_clk (12 endpoints) and -27.2 ps on lnk_tree (96), and the repair step added 113 hold legs and 122 input legs, these on the first load with setup room along each input path, which on this partition is a port buffer or the first gate behind the core-side pins.
The incremental detailed route then stood at 292 violations from its fifth iteration to its 64th (1,719 s), 133 of them shorts and 101 end-of-line keep-outs, nearly all between 100 and 120 um in y, the core-side pin band where the legs sat beside the port buffers.
A second route after destroying the wires of the 255 nets that the markers name ended at the same 292, so more rounds of the same route would not have helped.
The ECO now takes an ``input_leg_load`` setting, and are_port_s puts its input legs on the last load with setup room, at the capturing register, away from the pin band (commit 4ed9874); are_port_w keeps the first load, with which run 31 routed clean.

Runs 33 and 34 rebuilt both partitions from synthesis on an empty build folder at commit 4ed9874, since the machine of runs 31 and 32 was replaced and its build cache lost (``make THREADS=6 port_w-final port_w-views``, and the same for are_port_s).
are_port_w's stages are those of run 31, and every figure that run 31 recorded from its stage reports came out the same (slack at each stage, cells, area and SLVT).
On are_port_s the repair step added the same kinds of cells (113 hold legs, 122 input legs, now at the registers), and the incremental route went from 504 violations to 29, 24 and 0 in 615 s.
Each stage's own report, on extracted parasitics from the ECO on:

==================================  ======================  ======================
Figure                              are_port_w (run 33)     are_port_s (run 34)
==================================  ======================  ======================
core_clk setup after the tree       -1.2 ps (1)             -40.6 ps (80)
lnk_tree setup after the tree       -64.2 ps (134)          -29.9 ps (289)
core_clk setup at global route      -9.7 ps (6)             -11.0 ps (11)
lnk_tree setup at global route      -12.8 ps (34)           -17.6 ps (96)
core_clk setup before the ECO       -12.6 ps (9)            -16.3 ps (12)
lnk_tree setup before the ECO       -18.5 ps (68)           -27.2 ps (96)
ECO cells                           95 hold, 17 input legs  113 hold, 122 input legs
ECO route                           400 s, 0 violations     615 s, 0 violations
core_clk setup, final               +0.5 ps                 +1.3 ps
lnk_f setup, final                  +34.5 ps                +40.9 ps
lnk_tree setup, final               +0.6 ps                 +1.5 ps
lnk_tree setup, compatibility rate  +181.8 ps               +183.8 ps
hold at SS, final                   +17.7 ps                +17.7 ps
hold at FF, final                   +5.0 ps                 +4.8 ps
cells, area                         41,873, 6,898.4 um2     41,600, 6,729.2 um2
SLVT                                763 (1.8%)              803 (1.9%)
hold buffers, clock buffers         2,767, 1,810            3,078, 1,497
==================================  ======================  ======================

The whole ``signoff run`` of each (``signoff run signoff/NAME.toml -j 5 --record``) failed.
On are_port_w only the sdc check failed, on its two items for ``core_sum_ready``: the sign-off configuration still gave every core-side input 650 ps, against the SDC's 550 ps.
On are_port_s the sdc check failed the same way, and two more:

- slack, setup at SS in both functional modes: -0.7 ps on four input paths, ``core_tx_data[198]`` into ``tx_fifo.write_data[198]_reg`` the worst, through an input leg that the flow's final report read at +1.3 ps; sign-off chooses the budget's reference register with one corner loaded, and the ECO's swaps took only paths under 0 ps.
- electrical, slew at SS in every mode: an INVx1 (``_40757_``) driving the enables of the nine copies of ``cfg_slice.skid_gate`` at 339.8 ps against 320 ps. It was already over the limit on the routed database before the ECO, and no stage after the route's ``repair_design`` looks at slew.

Commit ed43bd9 gives ``core_sum_ready`` its 550 ps entry in both partitions' sign-off configurations (Port budgets, section core_sum_ready), resizes slew violators' drivers up their family in the ECO's repair step, and lets the final swap step take every path under the 10 ps setup margin towards it rather than only the failing ones.
Runs 37 and 38 redid both partitions from the ECO on (``make THREADS=6 port_w-final port_w-views``, and the same for are_port_s).
On are_port_w the repair step found no slew violator and came out as run 33's, and the swap step made 51 swaps on 169 paths under the margin; on are_port_s the repair step resized ``_40757_`` to INVx2, the incremental route ended clean in 818 s, and the swap step made 63 swaps.
Each final report, on extracted parasitics:

==================================  ======================  ======================
Figure                              are_port_w (run 37)     are_port_s (run 38)
==================================  ======================  ======================
core_clk setup                      +9.3 ps                 +10.2 ps
lnk_f setup                         +34.5 ps                +40.9 ps
lnk_tree setup                      +10.1 ps                +10.6 ps
lnk_tree setup, compatibility rate  +191.3 ps               +192.9 ps
hold at SS                          +17.7 ps                +17.7 ps
hold at FF                          +5.0 ps                 +4.8 ps
slew over the limit                 none                    none
cells, area                         41,873, 6,898.4 um2     41,600, 6,729.2 um2
SLVT                                763 (1.8%)              803 (1.9%)
==================================  ======================  ======================

The whole ``signoff run`` of each, with ``--record``, then ended::

    SIGNOFF PASS are_port_w: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS are_port_s: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Slack passed 45 of 45 items on each, with 16.9 ps of setup and 3.7 ps of hold at worst on are_port_w and 8.2 ps and 4.9 ps on are_port_s (the figures in ``runs/signoff.csv``); electrical 19 of 19, clocks 21 of 21, sdc 31 of 31, drc 3 of 3, lvs 7 of 7, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3 (99.5% of lines and 97.7% of branches by the design's own bench) and ir 2 of 2.
The command's own notes stand beside the verdicts: its drc deck ran on 36 of the die's 132 windows (``--seed`` draws others), and 14,016 and 13,106 markers lie in the 15 rules that stock blocks break too, which it does not judge; asap7 has no LVS deck, so lvs traced the GDS's metal and vias to the cells' pins and extracted no device; the ir check is static with ideal supplies at the partition's M6 pins; power leaves out glitch power; and the mutants check keeps one survivor on each, ``'~|f_active' stuck at 0`` in the link clock's stop logic (section Bench).
signoff/pending is empty.

The project's own scripts ran on the same layouts, all passing:

- ``make measure-clocks`` (extracted parasitics, SS): the link tree at full rate 385.7 to 419.4 ps with 33.7 ps of skew on are_port_w and 382.1 to 409.4 ps with 27.2 ps on are_port_s, at the compatibility rate 382.7 to 416.4 ps and 380.8 to 408.0 ps; the core tree from the pin 327.4 to 357.9 ps (30.5 ps of skew) and 311.3 to 337.1 ps (25.7 ps).
- ``make measure-cells``: 57.3% and 56.0% of the core, 1.8% and 1.9% SLVT, 3,535 and 3,590 hold padding cells.
- ``make scan-flush-port_w scan-flush-port_s``: 8 chains of 1,014 to 1,016 flops each, 8,816 bits compared with no mismatch.
- ``make reset-x-port_w reset-x-port_s``: no control output unknown after reset, the port up 23.4 and 34.7 ns after the release.
- ``make switch``: ten switches each way at SS and FF on each partition, the shortest mux pulse 484.8 ps at SS and 494.6 to 494.9 ps at FF, every word received and sent (1,124 to 1,135 received, 1,201 to 1,218 sent), no error.

Bench
-----

The partition bench runs only under sign-off's coverage and mutants checks, never under its bench check, whose 17 items are the design's twelve runs, the design itself, its three clocks and its reset.
CI's partition step therefore runs coverage too from commit d4f6451, so that the partition bench runs on every landing.

A new partition run, ``discard``, holds ``core_ctl_discard`` at 1 and sends DATA, REDUCE and GATHER packets (with a matching descriptor and operand words offered), malformed headers of count 0 and 300, RESULT, unknown types 9, 0 and 15, and a CONFIG packet.
It checks that only the malformed, RESULT and unknown headers pulse ``core_hdr_valid`` with ``core_hdr_error`` at 1, that CONFIG is still unpacked, that every credit comes back, and that after ``core_ctl_discard`` falls a REDUCE packet gives the right sums, followed by error headers, an accepted GATHER and CONFIG.
The top's ``single`` and ``abandon`` runs now also send malformed, RESULT and unknown headers while ``run`` is 0, before the first start, after SCHEDULE_DONE, inside the abandon's drain and after it, and fail on any HEADER_ERROR event.
Each check was seen to fail once: on edited expectations (a report expected for a silent REDUCE, a RESULT report dropped, seven credits back instead of eight) and on copies of the RTL with one behaviour changed (ring types reported under discard, error headers silent, descriptors kept, dropped flits not taken, operand words not dropped, and at the top the discard mask removed from the header pulses).
With the new run, the mutants check on are_port_w caught 30 of 30 mutants of the design and 19 of 20 of the control set.

A probe of the top bench found that a header is judged by ``run`` about five link cycles after it reaches the port's pins, and that ``run`` changes about eight link cycles after the CTRL flit.
So a malformed header that reaches P0 one to five link cycles before ``run`` is set raises HEADER_ERROR, and one that reaches it up to four link cycles before ``run`` is cleared raises none; the interface specification now says that the outcome is free in that window, and the bench does not check it.

The survivor ``'~|f_active' stuck at 0`` keeps the full-rate gate open while ``lnk_rst_n`` is low and stops it only in the extra edges after the release.
In reset the link flops are held either way, so ``lnk_rx_credit``, ``lnk_tx_valid``, ``lnk_tx_data`` and ``lnk_clk_ready`` keep their reset values, and the core side sees the same hold.
After the release the link side leaves reset at the third edge in both versions, its rate sequencer is reset again one edge before it would raise ``lnk_clk_ready``, and from the 19th edge both run the same start, with ``lnk_clk_ready`` high at the 24th edge as the specification states.
No zero-delay simulation can therefore kill it.
It is not harmless in silicon: the link side's release synchronizer is clocked through the mux and the link tree (371 to 406 ps of insertion on the third pass), while the mux's own synchronizer takes the raw clock, and a release that falls between the two edges reaches the link side one edge early.
With the mutant, the sequencer then gets a fourth settle edge and pulses ``lnk_clk_ready`` for one cycle 13 edges after the release.
A scratch copy with a one-flop link release synchronizer, standing in for that skew, fails every partition run with the mutant and passes them without it.
Only a timed netlist simulation that releases ``lnk_rst_n`` inside that window would catch it, and none is written yet.

The top's mutants check, on the RTL of commit 4e3b75f, left five survivors, and three of them now fail a bench check (commit 89eb53f).
A small test-mode bench (``are_scan_tb``, run ``capture``) holds ``test_mode`` at 1 and ``scan_en`` at 0 and fails when a link pin moves other than on a rising ``scan_clk`` edge, which kills the inverted test mux input on P6.
The ``single`` run now stalls the event port while one-word chunks run, so that the fetch reaches eight entries ahead of the oldest waiting unit, which kills the entry table written every cycle.
The ``reset_core`` run starts CONFIG packets on six ports 12 link cycles after the first core release, which must be discarded whole, and that kills the bypassed settle count on P5.
With these, the top's check caught 28 of 30 mutants of the design and 20 of 20 of the control set, and the partition's check on are_port_w 30 of 30 and 19 of 20.
The test-mode bench is an extra bench, so a release run, which counts only the design's own bench, will list the inverted test mux input as a survivor again.

Two survivors remain at the top, and neither can be shown by a zero-delay simulation at the pins.
``lane_add`` reset to 1 in the header parser is never read: the adders' first stage loads only when a word is issued, words are issued only in PASS mode, a reset puts the parser in DROP mode, and the edge that enters PASS also loads every ``lane_add`` bit from the descriptor.
A copy with every lane of every port mutated passed all twelve top runs with pin logs identical to the design's on six of them, which supports the argument but does not prove it.
``'~|c_active' stuck at 0`` keeps the compatibility-rate gate open through a link reset.
Unlike its full-rate twin, it leaves ``mux_f_started`` to be cleared by the unmutated full-rate stop, so ``link_alive`` cannot rise early and, by reasoning alone, not even a timed simulation within the reset rules would show it; its only effect is the compatibility clock toggling the link tree during the reset.
A scratch run of ``reset_link`` with every port at the compatibility rate and every instance mutated gave pin and event logs identical to the design's for P0 to P5.

The same probe found that the link side comes up 15 to 21 link cycles after ``core_rst_n`` rises, where the Interface specification said that every packet started before the 24th cycle is discarded whole.
The specification now says that a packet started within 12 cycles is discarded whole and one started from the 13th to the 23rd may be discarded or taken (Interface specification, Core reset alone), and the bench checks only the 12th and the 24th cycles.

Rebuild on a new machine
------------------------

The machine of run 49 was replaced with its build cache, and runs 50 and 51 rebuilt both partitions from synthesis on an empty build folder at commit 29105c7 (``make THREADS=6 port_w-final port_w-views``, and the same for are_port_s, side by side).
are_port_w came out as run 37 in every figure of its final report (core_clk +9.3 ps, lnk_tree +10.1 ps, hold +5.0 ps at FF, 41,873 cells, 6,898.4 um2).
are_port_s matched run 34 through global routing (core_clk -11.0 ps over 11 endpoints and lnk_tree -17.6 ps over 96 after the repair there), but its detailed route did not repeat: before the ECO it read -15.3 ps over 12 and -27.2 ps over 81, where run 34 read -16.3 ps over 12 and -27.2 ps over 96.
The ECO's repair step then added 104 hold legs and 120 input legs, and its incremental detailed route stood at 292 violations from its fourth iteration to its 64th (2,055 s), as run 32's had:

::

    [INFO DRT-0199]   Number of violations = 292.
    [ERROR FLW-0178] Incremental route left 292 violations.

The markers are spread over the partition, and the largest groups are long M3 shorts between pairs of nets that run side by side from the core-side gates at y 110 to 114 um down to the transmit FIFO's registers at y 37 to 43 um.
One pair is ``_09867_``, the 76 um net from ``_58287_`` to the input leg ``input_leg_22`` that now sits at its register, and ``_09866_``, the neighbouring data net into ``tx_fifo.write_data[181]_reg``, shorted on the same M3 track at x 80.9 um every 4 um from y 43.8 to 55.9 um.
The incremental route follows the guides of the repair step's incremental global route, and run 32 had shown that routing the marked nets again on those guides ends at the same count.

So the ECO's route step now bounds the incremental route at 30 iterations, and if violations are left it takes every wire off and routes the partition again, globally and in detail, with the route stage's settings; the extraction and swap steps that follow judge the new wires as before.
On are_port_w, whose incremental route ended clean after its third iteration, the step is unchanged.
On run 51 the step was run by hand from the repair's database with ``ECO_ROUTE=whole``, which skips the incremental route that had already failed, and with 14 threads: the global route took 191 s with no overflow, and the detailed route ended clean after 868 s (1,399, 779, 15, 1, 1 and 0 violations at its reports).
The extraction and swap steps followed by the Makefile's commands (68 threshold swaps), and the final stage, the GDS and the views by ``make``:

==================================  ======================  ======================
Figure                              are_port_s (run 38)     are_port_s (run 51)
==================================  ======================  ======================
core_clk setup                      +10.2 ps                +10.0 ps
lnk_f setup                         +40.9 ps                +42.4 ps
lnk_tree setup                      +10.6 ps                +10.4 ps
lnk_tree setup, compatibility rate  +192.9 ps               +192.7 ps
hold at SS                          +17.7 ps                +16.8 ps
hold at FF                          +4.8 ps                 +2.2 ps
cells, area                         41,600, 6,729.2 um2     41,589, 6,728.4 um2
SLVT                                803 (1.9%)              803 (1.9%)
==================================  ======================  ======================

Every clock meets setup and hold in all three modes by the ECO's own report on extracted parasitics.
The hold at FF is 2.2 ps on core_clk, inside the 5 ps margin that the partition's hold repair aims at, since the hold legs were sized on the wires of the first route.
The top bench now also covers every link cycle of the two windows that the Interface specification leaves open (commit a9192a3), which the paragraphs above describe as unchecked.

The whole ``signoff run signoff/are_port_s.toml -j 4 --record`` on run 51 ended in SIGNOFF FAIL with 25 checks passed, slack, clocks, drc, lvs, crossings, equivalence, gatesim, coverage, mutants and ir among them, and electrical failed on slew in every mode and corner:

::

    FAIL  electrical   10 of 19 items passed, 1793 s
            fail slew/func_full/SS: 18 pins over; worst port.tx_fifo.entries[2].entry_gate.icg/SE 0.347 ns (at most 0.32), ...

The pins are the scan enables of the transmit FIFO's entry gates, on the whole route's wires.
On the first route's wires the repair step had found one slew violator (``_40757_``, resized to INVx2), and no step after the whole route looks at slew, so the whole route needs the repair step again after it, which is not yet in the flow.
The nine items are rows of signoff/pending, so are_port_s is not signed off on the layout that ``make`` now builds; run 38's signed-off layout was lost with the machine.

Second repair after a whole route
---------------------------------

Run 51's final report already listed the 18 pins over the slew limit that sign-off failed (346.95 ps at worst in the flow's report), all loads of one net: ``net3230``, which a BUFx8 (``wire3234``) at (54.1, 37.8) um drives into 67 loads: the scan enables of the transmit FIFO's 54 entry clock gates (eight and their 46 copies) and of 12 of its and the reset unit's registers, and one buffer, spread from x 5.0 to 54.1 um.
The violators are the eight original entry gates at x 5 to 8 um and the nearer copies, the farthest loads from the driver.

The partition's ECO now runs its repair and route steps a second time when the route step had to route the whole partition (``ECO_PASS=2`` in the Makefile, reports ``5_eco2.*``), and the swap step follows the second route.
Both runs below are that second pass, by hand with the Makefile's commands and three threads, on run 51's whole route (``5_eco_route.odb`` and its extraction) in a scratch folder, followed by the final stage, the GDS and the views:

- Run 53, with the repair step as it was: it resized ``wire3234`` from BUFx8 to BUFx12, added 43 hold legs and 33 input legs on the new wires and routed 396 nets again, and its incremental route ended clean (583, 9, 5 and 0 violations at its reports, 1,950 s). Its final report still listed the same 18 pins, now at up to 352.3 ps: the far end's slew is the wire's, which a larger driver does not shorten. It was not signed off.
- Run 56 adds a split in the second pass (``split_slew_nets`` in flow/eco.tcl): each net still over the limit after the resize gets a BUFx6f that takes over its loads beyond half the farthest load's distance from the driver, placed at their centre and legalized with the other new cells. On ``net3230`` it took 35 of the 67 loads from (19.0, 23.3) um. The incremental route of 397 nets ended clean (617, 9, 9 and 0 violations, 2,122 s), and the final report lists no pin over a slew, capacitance or fanout limit.

The first pass still resizes only: its wires are the route stage's, which that stage's ``repair_design`` has seen, and on are_port_w, whose incremental route ends clean, the ECO is unchanged.

==================================  ======================  ======================
Figure                              are_port_s (run 51)     are_port_s (run 56)
==================================  ======================  ======================
core_clk setup                      +10.0 ps                +10.0 ps
lnk_f setup                         +42.4 ps                +42.5 ps
lnk_tree setup                      +10.4 ps                +10.0 ps
lnk_tree setup, compatibility rate  +192.7 ps               +192.3 ps
hold at SS                          +16.8 ps                +16.9 ps
hold at FF                          +2.2 ps                 +4.8 ps
pins over the slew limit            18 (346.95 ps)          none
cells, area                         41,589, 6,728.4 um2     41,666, 6,734.2 um2
SLVT                                803 (1.9%)              803 (1.9%)
==================================  ======================  ======================

Run 56 was made in a scratch build folder, since the top's run 52 was reading run 51's views from the build folder at the time; its database, GDS and views then replaced run 51's there, so that ``make`` finds its own stages up to date.

Sign-off of runs 50 and 56
--------------------------

``signoff run signoff/are_port_s.toml -D build=build/lead/s15/b -j 4 --record`` on run 56's layout in the scratch folder ended in SIGNOFF FAIL the first time, with every slew item passing and electrical failing only on the nine slew rows of signoff/pending, which the command had read at its start and which no longer named a failing item (``nothing fails under the pending row ...: remove the row``).
With the rows removed, the whole run again ended in SIGNOFF PASS, 26 checks passed, electrical 19 of 19, slack 45 of 45 (setup +7.1 ps, hold +4.8 ps), clocks 21 of 21, drc and lvs among them:

::

    PASS  electrical   19 of 19 items passed, 1305 s
    PASS  slack        45 of 45 items passed, 1308 s
    SIGNOFF PASS are_port_s: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The whole ``signoff run signoff/are_port_w.toml -j 3 --record`` on run 50's layout, which had not been signed off since it repeated run 37, also ended in SIGNOFF PASS, 26 checks passed (setup +16.9 ps, hold +3.7 ps), with the one surviving mutant that the README lists (``'~|f_active' stuck at 0``).
runs/signoff.csv holds both runs' recorded figures.

Timed release test
------------------

The survivor ``'~|f_active' stuck at 0`` (section Bench) now has a test that kills it: ``make release-port_w`` and ``make release-port_s`` simulate the routed partition netlist with its extracted delays in Icarus, on the switch test's SDF and annotation scripts, and release ``lnk_rst_n`` at 12 offsets after a raw ``lnk_f_clk`` edge, swept across the link tree's insertion.
Each link reset follows the interface rules (``lnk_rst_n`` falls only once ``lnk_clk_ready`` is low and the link clock has stopped), and each release must give one rise of ``lnk_clk_ready``, first sampled high at the 24th edge and held, with no flit, credit or unknown on the link pins before it.
The bench measures the insertion in the simulation, from the raw clock pin to the clock pins of the two release synchronizers:

==========================  ===============  ===============  ===============  ===============
Insertion                   are_port_w SS    are_port_w FF    are_port_s SS    are_port_s FF
==========================  ===============  ===============  ===============  ===============
link side's synchronizer    387.3 ps         200.0 ps         388.4 ps         199.4 ps
mux's own synchronizer      122.0 ps         62.9 ps          114.6 ps         58.9 ps
offsets swept               142.0-487.3 ps   82.9-300.0 ps    134.6-488.4 ps   78.9-299.4 ps
result                      pass             pass             pass             pass
==========================  ===============  ===============  ===============  ===============

On run 50's and run 56's netlists ``lnk_clk_ready`` rises once at every offset, 23.0 to 23.3 ns after the release.
``make release-case-mutant`` writes a copy of are_port_w's netlist with the mutant's effect (``tests/cases/release/tie_active_nor.py`` finds the cell whose inputs are the four ``mux_f_active_sync`` outputs and ties the term out of the stop) and runs it beside the unchanged netlist at both corners.
The copy fails with the early pulse that the Bench section predicts at 7 of the 12 offsets at SS and 5 at FF, those up to 330.3 ps (SS) and 161.9 ps (FF), where the release reaches the link side's synchronizer before that flop's edge: ``lnk_clk_ready`` rises 12.1 to 12.3 ns after the release, falls a cycle later and rises again at the 24th edge.
It also fails at every offset on a link clock still running 130 edges into the reset.
The case passes only when the unchanged netlist passes and the copy fails on the early pulse. It runs on are_port_w; the script also finds the term in are_port_s's netlist, whose copy was not simulated.
The simulation has no timing checks, so an offset where the release reaches the synchronizer within a picosecond of its edge (181.6 ps at FF) is decided by the delays alone, and the test runs at full rate only, without traffic, one netlist and corner in 2 to 3 minutes; it is outside CI, as the switch test is.
Sign-off's mutants check runs only the design's own zero-delay bench, so it still lists the survivor.
