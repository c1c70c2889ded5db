RTL repairs
===========

Commit eef04bd mends three faults in the RTL: the transmit FIFO's zero fill after a core reset, the link clock's
turn while a port is in reset, and the clear of ``run`` on an abandon.
Each mend has a bench run that fails on the RTL of commit 8a30dc0, the one before the mends, and passes on the RTL
of eef04bd.
The runs were built with Verilator 5.046 from the working tree's benches, once with ``rtl/`` as it stands and once
with ``rtl/`` taken from 8a30dc0, in a scratch copy of the checkout.

Zero fill after a whole packet
------------------------------

The transmit FIFO set its zero-fill flag in the first cycle of ``link_fifo_reset`` whenever data flits remained, and
that set had priority over the clear on the last launch.
The link side still launches in that cycle, so a packet whose last data flit left then was complete, yet the flag
stayed set with nothing left to pad, and every later credit sent an all-zero flit.
The flag now follows the count that remains after the cycle's launch.

The partition bench's run ``core_reset_sweep`` puts a RESULT packet in the transmit FIFO with no credit, grants a
credit for each of its flits, and drops ``core_rst_n`` for 12 core cycles at an offset from the grant.
The offset steps by 0.25 ns, a quarter link cycle, from -4.0 to +6.0 ns for a packet of six words and from -4.0 to
+1.0 ns for a packet of one word, 62 falls in all.
Each fall is placed on the core edge whose distance from a link edge comes closest to the offset, within 0.03 ns.
The far side's framing is checked on every flit: a packet goes out whole, or is cut and ends in zero data flits, or
is dropped whole if its header never left.
After each fall the controller grants three more credits with nothing to send, waits 40 link cycles, and then a new
packet must start with its header.
The run fails if the sweep does not reach all three outcomes.

On eef04bd the sweep gave 10 packets dropped whole, 28 cut and completed with zero flits, and 24 sent whole.
On 8a30dc0 the first fall at which the six-word packet left whole, 3.248 ns after the grant, was followed by an
all-zero flit:

::

    [4123.050 ns] 6-word packet, core_rst_n fell 3.002 ns after the grant: header and 5 data flits, then 1 zero flits
    [4252.050 ns] 6-word packet, core_rst_n fell 3.248 ns after the grant: whole
    first failing check at 4256.050 ns: transmit flit 0000000000000000 that the top did not send

The same line came in both partitions' configurations (``PORT_SOUTH`` defined or not).
The one-word sweep alone, run on a copy of the bench without the six-word part, fails the same way at its first
whole packet, 1.763 ns before the grant.

Run 1 written after run 0
-------------------------

A write of ``run`` 0 during a schedule makes the scheduler abandon it, and the abandon asserted ``run_clear`` two
cycles after the write.
A write of ``run`` 1 taken in the cycle after the ``run`` 0 write was then cleared, and the engine stayed stopped.
The scheduler now clears ``run`` on an abandon only when ``run`` was 1 at the request, which is the case of a port
reset alone.

The top bench's run ``abandon`` ends with a new phase of one SINGLE entry of two words (``tests/cases/generate.py``).
The phase is started with CTRL, and while the scheduler waits for the dies' DATA packets P0 sends one CONFIG
packet that writes CTRL with ``run`` 0 and then with ``run`` 1 and ``entries`` 1.
Once the drain is over, a malformed header on P4 must raise HEADER_ERROR, and the dies' packets must then give the
entry's CHUNK_DONE and SCHEDULE_DONE.
On 8a30dc0:

::

    [4073.000 ns] CTRL written with run 0 and then run 1 in one CONFIG packet while the schedule runs
    first failing check at 4681.000 ns: no HEADER_ERROR for a malformed header after CTRL run 0 and run 1 in one packet, so run was left at 0

On eef04bd the run passes with 46 events taken.

Link clock at power-up
----------------------

At power-up the mux's start flag and the link side's select are not yet reset, and with both at 1 the compatibility
gate took the turn at ``lnk_rate`` 0.
The link side then ran in reset on ``lnk_c_clk``, and ``lnk_clk_ready`` fell late and on that clock.
In reset each raw clock's turn now follows ``lnk_rate`` through a synchronizer of its own.

The partition bench's run ``power_up`` reaches this start state at the pins, because the bench may not set flops
inside the design.
The port is brought up at compatibility rate, so the select, the start flag and ``lnk_clk_ready`` are 1.
Test mode then moves the link side onto the stopped core clock, which freezes it, ``lnk_rate`` goes to 0 and
``lnk_f_clk`` stops.
A link reset of ten ``lnk_c_clk`` edges follows, and ``lnk_c_clk`` stops four edges after its release, inside the
stop delay, which has cleared the compatibility enable.
With every reset low and test mode off, the three clocks start again.
``lnk_clk_ready``, ``lnk_rx_credit`` and ``lnk_tx_valid`` are sampled before every ``lnk_f_clk`` edge and must be low
from the ninth, and any change off a ``lnk_f_clk`` edge fails the run.
The port must then come up at full rate and take a CONFIG packet.

The other flops stand as follows at the restart.
The synchronizers hold what they last sampled: ``mux_f_reset_sync`` and ``mux_c_reset_sync`` read the reset as
released, ``mux_f_other_sync`` reads the compatibility enable as 1 and ``mux_c_other_sync`` the full-rate enable as
0, both select syncs and ``mux_c_started_sync`` read 1, both rate syncs read 0, and both activity syncs read
``link_alive`` and ``lnk_clk_ready`` as 1.
The full-rate stop delay is empty and the compatibility stop delay holds four ones.
The link side is as it was while it ran at compatibility rate.
On 8a30dc0:

::

    [126.774 ns] power-up at lnk_rate 0 with lnk_clk_ready high
    first failing check at 134.824 ns: lnk_clk_ready 1 rx_credit 0 tx_valid 0 sampled on lnk_f_clk edge 9 after power-up

On eef04bd the full-rate enable rose on the third ``lnk_f_clk`` edge and ``lnk_clk_ready`` fell on the seventh (seen
with a probe on a copy of the bench), ``lnk_clk_ready`` rose 24 full-rate edges after the release, and the CONFIG
packet was taken.

The result depends on the synchronizers' start state.
Two other start states, reached the same way with different stop points, were run on copies of the bench with a
probe on the mux's enables:

=======================================================  ============================  ===============================
Compatibility side at the restart                        8a30dc0                       eef04bd
=======================================================  ============================  ===============================
Reset sync released, stop delay holding four ones        fails (the run above)         passes
Reset sync released, stop delay empty                    fails, a change off an edge   passes at the pins, with both
                                                                                       enables at 1 for 6 ns from the
                                                                                       third full-rate edge
Reset sync in reset, stop delay holding two ones, rate   fails, a change off an edge   fails, ``lnk_clk_ready`` falls
syncs at 1                                                                             on ``lnk_c_clk`` 4.1 ns in
=======================================================  ============================  ===============================

So the mend holds for the start state of the run, but not for every start state.
A reset synchronizer that powers up reading released while the stop delay is empty, or a rate synchronizer that
powers up reading 1, still gives the compatibility gate its turn in reset.
In the third state the rule of Interface specification, Link reset of one port alone, that the outputs are low
within eight edges whatever state the port starts in, is broken.
In the second both gates are open together, which the checks at the pins do not see because the outputs happened to
change on full-rate edges.

Checks
------

The landing checks were run from the checkout on one core, each with ``--out`` to a scratch folder::

    signoff run signoff/are_top.toml --only lock,design,bench,coverage,mutants -j 1
    signoff run signoff/are_port_w.toml --only lock,design,bench,coverage -j 1
    signoff run signoff/are_port_s.toml --only lock,design,bench,coverage -j 1
    python3 tests/cases/generate.py

=================================  ================================================================================
Check                              Result on the working tree
=================================  ================================================================================
``are_top`` lock, design           pass
``are_top`` bench                  32 of 32 items, 12 runs, ``abandon`` among them
``are_top`` coverage               pass, lines 98.8% and branches 97.7% by the design's own bench
``are_top`` mutants                pass, 90.0% of all and 100.0% of control by the design's own bench; survivors
                                   14 (``lane_add`` reset stuck at 1) and 24 (``~|c_active`` stuck at 0)
``are_port_w`` lock to coverage    pass, bench 17 of 17 items, lines 99.5% and branches 97.8%
``are_port_s`` lock to coverage    pass, bench 17 of 17 items, lines 99.5% and branches 97.8%
``generate.py``                    regenerated files equal the ones in the tree
=================================  ================================================================================

Each run ends in SIGNOFF PARTIAL, as ``--only`` gives::

    PASS  mutants      2 of 2 items passed, 2249 s
    SIGNOFF PARTIAL are_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...
    SIGNOFF PARTIAL are_port_w (not signed off): 4 passed; not run: mutants, gatesim, size, equiv, ...
    SIGNOFF PARTIAL are_port_s (not signed off): 4 passed; not run: mutants, gatesim, size, equiv, ...

The top's twelve runs took 16.5 s of simulation, and the partition bench's sweep 0.16 s.
With ``+test=core_reset_sweep`` and ``+test=power_up`` added to the partition bench's plusargs in copies of
``signoff/are_port_w.toml`` and ``signoff/are_port_s.toml`` outside the checkout, the same four checks passed on each
partition, both new runs passed under coverage, and branch coverage rose from 97.8% to 98.3%.

Random power-ups
----------------

The start states above were reached at the pins, so ``are_port_w`` alone was also powered up from random flop states
to see how often a start state fails.
The harness in ``tests/cases/power_up/`` is built with Verilator 5.046 and ``--x-initial unique`` and run with
``+verilator+rand+reset+2`` and ``+verilator+seed+N``, so every flop and latch of the partition starts at a random
value, the mux's synchronizers, stop delays, start flag and enables included.
``lnk_rst_n`` and ``core_rst_n`` stay low and ``test_mode`` at 0 for 120 ns, while ``lnk_f_clk``, ``lnk_c_clk`` and
``core_clk`` run from time 0, each with its first rising edge at a random point within one period.
The three link outputs are sampled just before each edge of the clock that ``lnk_rate`` selects.
A power-up is late if any of them is sampled high at the ninth edge or later, and off edge if any of them changes
at a time that is not an edge of that clock.
The harness reads ``mux_f_enable`` and ``mux_c_enable`` hierarchically and records how long both are 1.
In the start condition "enables 0" it writes both enables to 0 at time 0 and leaves every other flop as it was, so
each seed gives the same start state as in "random" apart from the enables.
The harness writes the enables rather than forcing them, because Verilator 5.046 gave a released variable back its
value from before the force.
The RTL is taken with ``git archive`` at 8a30dc0 and at 745bd84, whose ``rtl/`` differs from eef04bd in one
comment.
The run is outside CI::

    python3 tests/cases/power_up/run_power_up.py --runs 20000

It uses seeds 1 to 20,000 for every row, on two cores in 4 minutes 14 seconds.
A second run gave every result line identical.
Each row below counts 20,000 power-ups.
"Other gate opened" counts power-ups in which the enable of the clock that ``lnk_rate`` does not select rose, and
"both enables" those in which both enables were 1 at some time.

=======  ========  =========  ====  ========  ===============  ==========  ============  ===============
RTL      lnk_rate  Start      Late  Off edge  Off edge after   Other gate  Both enables  Longest time of
                                              the eighth edge  opened                    both enables
=======  ========  =========  ====  ========  ===============  ==========  ============  ===============
8a30dc0  0         random     4     6,989     11               3,663       9,032         8.0 ns
8a30dc0  0         enables 0  10    2,988     38               6,305       4,329         8.0 ns
8a30dc0  1         random     0     11,785    0                16,388      9,032         8.0 ns
8a30dc0  1         enables 0  0     14,951    0                18,459      4,329         8.0 ns
745bd84  0         random     0     6,596     0                2,174       8,311         8.0 ns
745bd84  0         enables 0  0     1,733     0                3,439       2,786         8.0 ns
745bd84  1         random     0     11,442    0                15,464      9,878         8.0 ns
745bd84  1         enables 0  0     13,833    0                17,096      5,811         8.0 ns
=======  ========  =========  ====  ========  ===============  ==========  ============  ===============

Every late power-up was also off edge, so the off-edge column is the count of failing power-ups.
On 8a30dc0 at ``lnk_rate`` 0 the 14 late power-ups are the failure described under Link clock at power-up: the
compatibility gate opened first, ``lnk_clk_ready`` was sampled high on the ninth or tenth ``lnk_f_clk`` edge, and it
fell on ``lnk_c_clk``.
Seed 8 with the enables at 0 is one of them::

    POWER-UP seed=8 rate=0 start=enables_low late=1 first_late_edge=9 last_high_edge=9 off_edge=1 ...
    first failing check: lnk_clk_ready 1 rx_credit 0 tx_valid 0 sampled on lnk_f_clk edge 9 after power-up
    first failing check: link outputs changed at 8.5539 ns, off the edges of lnk_f_clk (on lnk_c_clk)
    POWER-UP FAIL

The same seed passes on 745bd84.
On 745bd84 no power-up was late and no output changed off edge after the eighth edge.
The latest high sample was on the eighth ``lnk_f_clk`` edge (4 power-ups) and on the seventh ``lnk_c_clk`` edge.

The mend does not keep the other gate shut in reset.
At ``lnk_rate`` 0 with the enables at 0, the compatibility gate still opened in 3,439 power-ups, and the outputs fell
on ``lnk_c_clk`` in 1,733 of them, which is 8.7%.
A copy of the harness that also printed the mux's synchronizers at time 0 found that the gate opened only where a
stage of ``mux_c_rate_sync`` started at 1 or a stage of ``mux_c_reset_sync`` started reading the reset released.
None of the 1,247 power-ups with all four stages at 0 opened it, which agrees with the second and third start
states in the table above.
With random enables both are 1 at time 0 in about a quarter of the power-ups (5,058 at ``lnk_rate`` 0 on 745bd84).
Because an enable can only rise in reset, both gates then stay open until the stop delays close them, up to 8.0 ns.
At ``lnk_rate`` 1 the full-rate gate opened in reset in 77% to 92% of the power-ups, on either RTL.
Its request holds ``~mux_f_started``, and the start flag is random at power-up.
The outputs then fall on ``lnk_f_clk`` in 57% to 75%.

So the Interface specification's rule for power-up, outputs low within eight edges of the clock that ``lnk_rate``
selects, held in all 80,000 power-ups on 745bd84 and failed in 14 of 40,000 at ``lnk_rate`` 0 on 8a30dc0.
The rule that the link pins change only on the selected clock's edges failed in 8.7% to 75% of the power-ups on
both versions, depending on the rate and the start.
Both gates open together in reset in 14% to 49% of them.
A copy of the harness with a probe on the link clock (3,000 power-ups for each rate and start, on 745bd84 only)
saw low pulses as short as 0.05 ps on the link clock while both gates were open.
Without both open the shortest low pulse was 0.34 ns, also under the 450 ps of the switch test.

The partition's own assertions ``write_pointer_step`` in ``are_port_rx_fifo`` and ``read_pointer_step`` in
``are_port_tx_fifo`` failed in 25 (random) and 31 (enables 0) power-ups of every row, alike on both versions.
The harness runs on past them, and the table counts only the link outputs.
They fail at 2 or 3 ns, in the first three core cycles, while ``core_up`` and the flops behind ``core_fifo_reset``
still hold their random start values.

Not run or not covered
----------------------

The partition bench's two new runs are not yet listed in the ``[[extra_bench]]`` plusargs of
``signoff/are_port_w.toml`` and ``signoff/are_port_s.toml``, so sign-off's coverage and mutants checks do not run
them.
The top bench already has twelve runs, the most that sign-off allows, so the CTRL case went into the run
``abandon`` and no core reset sweep was added at the top.
Gatesim was not run.
The layouts in ``build/`` come from RTL before the mends, so gatesim of ``are_top`` on them is expected to fail the
run ``abandon`` until the top is laid out again.
Mutants of the partitions were not run.
