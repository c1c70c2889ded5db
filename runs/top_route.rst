Top level to GDS, first pass
============================

The top was placed again on the routed partitions' views, with its own flops swapped to scan flops and stitched, then taken into the clock tree stage and routing by the stages of commits 082d521 to 3530f4d.

Scan
----

8,172 of the top's 8,173 flops became scan flops; the one left plain is the core reset synchronizer's first stage.
Each of the eight top segments starts at P7's ``scan_out`` through a lockup latch on P7's clock pin and takes an equal share of the top's flops, walked in bands by location::

    chain  flops  lockups  buffers  roots
        0   1021        1        4  u_port7 core_clock_mux.ao22
        5   1022        1       40  u_port7 core_clock_mux.ao22

The scan flush passed on the stitched top with the routed partitions: eight chains of 9,141 to 9,158 flops, 17 lockup latches each, every bit of 1,100 a chain compared (``make scan-flush-top`` on the globally placed netlist).

Placement
---------

The partitions' views from their routed layouts carry each partition's own core_clk insertion in every arc, so with ideal clocks the top's paths into and out of the partitions read 670 ps short.
The placement now gives core_clk the partitions' larger mean insertion (307.0 ps at SS) as ideal latency, which is where the trunk is to bring the top's registers.
Placement then met core_clk at -118.0 ps over 111 endpoints and utilization was 52.1% of the L, against the plan's 52%.
The link groups missed by 572.8 ps, since each partition's link inputs now carry the hold delay of Port partitions to GDS, first pass.
``repair_design`` took 791 s, against 44 s before scan, and ``repair_timing`` 1,046 s.

Clock tree
----------

The stage puts the partitions' core_clk pins and the top's own clock sinks behind a root buffer each, takes the fourteen SRAMs' clock pins off before the tree and hangs each on the leaf net of its nearest register that no clock gate stands ahead of, and builds the rest with the stock tree builder.

Three tries failed before the tree held:

- With every clock net named to the builder (``-clk_nets``), the register side came out as a loop: the buffer that drives ``core_clk_registers_regs`` took its input from a leaf of that same tree, so tracing any register's clock reached no root.
- With ``-macro_clustering_size 1`` the builder crashed (``Signal 11`` in ``cts::TritonCTS::checkUpstreamConnections``) while writing the partitions' tree.
- With the stock options the builder took the two root buffers as sinks of the test mux's net, built a two-leaf tree to them and left the register root buffer's input open. No top register was clocked, which showed only as a core_clk path group with no paths; the first routing pass on that tree was stopped.

The stage now connects an open root buffer input to the free leaf of that small tree, and stops if core_clk reaches no top register.
After the tree, before repair, core_clk's mean arrival at the top's registers was 672.8 ps at SS, and the partitions' pins were reached at 200 to 312 ps.
The balance of the register side against the partitions is not yet designed, and the 595 ps limit is missed already at the top's own registers.

Before repair core_clk missed setup by 483.3 ps and hold by 522.0 ps at SS (3,145 endpoints) and 361.6 ps at FF (5,034).
Repair then met hold at both corners (+21.6 ps at SS, +8.5 ps at FF) with 11,898 hold buffers, and left setup at -1,656.6 ps over 3,661 endpoints: with setup violations allowed, the hold padding took the setup paths through the same cells.
The hold misses come from the spread between the top's registers (672.8 ps mean), the SRAMs on their leaves, and the partitions' flops behind pins reached at 200 to 312 ps, so the trunk's balance is the first fix here too.

Routing
-------

The first routing pass, on the tree that left the registers unclocked, was bounded to ten global route iterations and left 1,101 overflow, 1,022 of it on M6, in 67 small spots beside the south arm's staging banks (around x = 300 to 375 um, y = 100 to 140 um), at 14% use of the routing resources.
``repair_design`` on its global route parasitics stood at its first iteration after 25 minutes, so the routing stage now goes from global to detailed routing without repair.
On the mended tree, five global route iterations took 612 s and left 2,072 overflow.
Detailed routing, bounded to 20 iterations on 12 threads, showed 22,564 violations 80% through its first iteration, 20 minutes in, and had not finished when this record was written.

Second pass: designed tree to GDS
---------------------------------

The top was taken again from the same placement (the first pass's partitions, the same netlist) through the designed tree of Clock trees, second pass, and routed by the stages of commit 0665fdd.
The stages ran outside make, since the port RTL that the top's synthesis hash reads had changed for the partitions' second pass while the top still stands on the first; the top's own netlist is the same.

Global route, with M6 and M7 keeping 10% in reserve against 25% on the other layers and fifteen congestion iterations, ended with no overflow in 833 s (12.7% of the routing resources used, M7 at 4.8%).
Detailed routing on 7 threads took 5,569 s and ended clean::

    [INFO DRT-0199]   Number of violations = 26413.
    [INFO DRT-0199]   Number of violations = 5591.
    [INFO DRT-0199]   Number of violations = 4722.
    [INFO DRT-0199]   Number of violations = 284.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Antenna check: no net or pin violation.
The final stage placed filler, extracted the parasitics and wrote the GDS with the partitions' and cells' GDS merged (445 MB).

==================================  ==========================
Figure                              are_top
==================================  ==========================
core_clk setup WNS, SS              -323.9 ps (2,532 endpoints)
core_clk setup TNS, SS              -195,088.1 ps
core_clk hold WNS, SS / FF          -24.9 / -27.8 ps (790 endpoints at FF)
Link clocks setup WNS, SS           -476.5 ps (P0 to P3), -400.6 ps (P4 to P7) on the first pass's views
Global route overflow               0
Router violations                   0
Wire length                         1,343,742 um
Cells (no filler or tap)            52,516
Hold buffers                        5,088
==================================  ==========================

Setup went from -189.9 ps after the tree to -270.3 ps on global route parasitics and -323.9 ps extracted; hold, met at the tree stage, is missed by up to 27.8 ps at FF once routed.
Neither was repaired after routing in this pass: the route stage goes from global to detailed routing without repair, and the ECO that repairs the last violations on the routed database is not yet written.
The link clock misses are the partitions' own link input paths as their first-pass views give them.

Sign-off, partial
-----------------

A ``signoff run`` of the routed top without drc, bench, coverage, mutants and gatesim (``--only`` the layout, equivalence and timing checks, ``-j 6``, four times each tool's time-out) started at 07:21 and was stopped 75 minutes later, before the session's end, still in its timing sessions (one corner and mode at a time).
By then lock, design, size, equiv (6 of 6), rtl (6 of 6), placement (4 of 4) and grid (7 of 7) had passed, and structure had failed on 32 constant outputs of the event word, the bits that the Interface specification, section Events, holds at 0.
Those bits are now listed under ``[[allow]]`` in the top's configuration, and structure then passed 7 of 7 in a run of its own.
No slack, lvs, drc, routing, ir or crossings verdict exists yet for the top, and the whole run waits for the next session, which also moves the top onto the second-pass partitions.

Whole sign-off attempts
-----------------------

The routed top of the second pass (on the first pass's partitions) was given the whole ``signoff run`` with the configuration of commit 4c86e08, ``-j 6``, on the previous build machine (48 GB).
These checks passed before the run was ended: lock, design, bench (32 of 32), size, structure (7 of 7), coverage (3 of 3), equiv (6 of 6), gatesim (24 of 24), mutants (2 of 2) and rtl (6 of 6); antenna does not apply at the top.
The run was then ended by the kernel's out-of-memory killer during drc, with signoff's own process at 38 GB.
By then drc had finished 30 of its 584 windows in about 35 minutes, so the whole drc check would take about 6.5 hours at six jobs.
The 42,397 markers in those windows were sorted by rule: every marker inside a window is of a rule that signoff does not judge (V*.M*.AUX.2, M4.S.5 and M5.S.5, M1.S.2 in its unnamed category, LIG, V0, V1 and GATE), and the markers of judged rules lie only in the windows' margins.
V5.M6.AUX.2 markers were three times as many as elsewhere, because the partitions' and the top's via cells share names in the GDS merge; prefixing the partitions' via names would avoid that.

A second run without drc got through placement (4 of 4) and grid (7 of 7) and was stopped at 28.5 GB in its routing and parasitics checks, to keep memory for the partitions' runs beside it.
The top's whole run therefore needs the machine to itself, about 40 GB, and about seven hours, and is planned as a run of its own.
No slack, lvs, drc, routing, ir or crossings verdict exists for the top yet.

Netlist simulations
-------------------

The scan flush on the top's final netlist passed: eight chains of 9,141 to 9,158 flops, 10,258 shift cycles, 8,900 bits compared, no mismatch (``make scan-flush-top``, 3,749 s).
The four-state reset simulation of the top failed with the first pass's partitions, which still hold the old reset fault (``rx_credit`` and ``evt_valid`` unknown until 334 ns, no credits returned), and passed with the second pass's partition netlists in their place: no control output unknown from 134.992 to 334.992 ns, links up 34.692 ns after release.
Flat timing (``make measure-flat``) failed with the first pass's partitions, since the current constraints name ``core_hold_sync``, which the old RTL lacks; its run on the second pass's partitions was cut off with that machine and has not been repeated.
