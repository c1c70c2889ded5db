Sign-off runs, first pass
=========================

The machine's ``signoff`` command ran whole on each partition's routed layout of commit 082d521 (``signoff run signoff/NAME.toml -j 3``, about 70 minutes each), in all three modes and at SS, TT and FF.
Both ended in SIGNOFF FAIL, and every failing item is now a row of ``signoff/pending`` (commit 467fa81).

Partitions
----------

==============  ==============================  ==============================
Check           are_port_w                      are_port_s
==============  ==============================  ==============================
lock            PASS                            PASS
design          PASS                            PASS
size            PASS                            PASS
structure       PASS                            PASS
placement       PASS                            PASS
lvs             PASS                            PASS
equiv           PASS (scan_en = 0)              PASS (scan_en = 0)
grid            PASS                            PASS
crossings       PASS, 11 of 11                  PASS, 11 of 11
routing         PASS, no marker                 PASS, no marker
bench           PASS, 17 of 17                  PASS, 17 of 17
coverage        PASS                            PASS
parasitics      PASS                            PASS
electrical      PASS                            PASS
corners         PASS                            PASS
slack           FAIL, 34 of 45                  FAIL, 34 of 45
power           PASS, 20.7 mW                   PASS, 20.2 mW
ir              FAIL, 1.90% and 2.00%           FAIL, 1.69% and 1.80%
drc             PASS                            PASS
gatesim         FAIL, 0 of 24                   FAIL, 0 of 24
rtl             PASS                            PASS
mutants         PASS, 6 survivors noted         PASS, 5 survivors noted
exceptions      PASS                            PASS
clocks          PASS                            PASS
constrained     PASS                            PASS
sdc             PASS                            PASS
record          ERROR, no row yet               ERROR, no row yet
==============  ==============================  ==============================

antenna, macros, frozen, rebuilt, levels, goals and faults had nothing to judge.
The first attempt of both runs failed structure on the sixteen lockup latches, which are now listed under ``[[allow]]``, and parasitics on sixteen nets at the bracketed scan output buffers, which the final stage now renames.
Those two checks pass in the runs above.

Slack, as the tool printed it for are_port_w::

    fail setup/func_full/SS: -0.64407 ns (at least 0), lnk_rx_data[32] to port.rx_fifo.remaining[4]_reg/D; 940 of 16403 endpoints miss, by 39.8 ns in all
    fail hold/func_compat/SS: -0.20864 ns (at least 0), port.enable_c_reg/QN to port.rate_control.enable_c_sync.stage1_reg/D; 1 of 16356 endpoints miss, by 0.2086 ns in all
    fail hold/scan_shift/SS: -0.46474 ns (at least 0), port.tx_fifo.write_code[0]_reg/QN to port.tx_fifo.write_pointer_sync.stage1[0]_reg/D; 1022 of 16392 endpoints miss, by 105.5 ns in all

The setup misses are the link input paths of Port partitions to GDS, first pass.
The hold misses in func_compat and scan_shift come from a flow that repairs hold in func_full alone: in func_compat the link tree carries lnk_c, so the raw lnk_c enable register into the sequencer's synchronizer becomes a timed path, and in scan_shift every link flop takes core_clk through the test mux.
The core_clk setup misses that the flow's own report showed at SS (-123.3 ps) do not appear among the tool's worst items, since the tool times the port budgets from the mean arrival of the built tree.

IR drop, as printed::

    fail drop/VDD: 1.8987 % (at most 1), 13.3 mV at clkbuf_2_3__f_port.ctl_slice.skid_clk (105.354, 51.57)
    note: static, with ideal supplies: VDD over its 10 pin shapes on M6; VSS over its 10 pin shapes on M6

The partition's M5 and M6 straps stand 10.8 um apart, twice the kit's default, and the drop sits in the rails between them.

gatesim fails every run from the all-ones start, while all three random starts pass::

    fail synth/test=workload: fails from ones: BENCH FAIL, after: first failing check at 9.050 ns: port 0 drives lnk_clk_ready 1 rx_credit 0 tx_valid 0 8 link edges into its link reset

Its cause is not yet known: the link clock mux or the reset sequencer from an all-ones state, or a bench check on the power-up reset.

record had no row for either partition.
A run with ``--only size,placement,record --record`` then wrote the four size figures to ``runs/signoff.csv``.

Surviving mutants noted by are_port_w's run, each caught by no bench run: ``core_up_next`` stuck at 1 in the header's reset, one bit of a lane's leading-zero count stuck at 0, the header's malformed count check stuck at 0, ``link_started`` stuck at 1 in ``link_alive``, the header's ``newest`` update condition inverted, and the rate sequencer's count bit 0 stuck at 1.
