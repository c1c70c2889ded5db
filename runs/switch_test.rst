Switch test, first run
======================

``make switch`` simulates each routed partition (the databases of commit 082d521, netlist written from each database, parasitics extracted, SDF from OpenSTA at SS and at FF) in Icarus Verilog under sustained traffic, and switches its link clock mux ten times in each direction with the phase of lnk_c_clk spread over the 333 ps span of the 3:4 ratio (design review R7).
It records every edge at the test mux output and at the glitch-free mux's OR output, and counts the numbered words on the link and core sides.
13 to 16 flits passed in the 16 link cycles before each switch.

==========  ======  =======================================  ================  ================  =======
Partition   Corner  Shortest pulse, test mux (OR output)     Words received    Words sent        Verdict
==========  ======  =======================================  ================  ================  =======
are_port_w  SS      486.0 ps (492.2 ps)                      1,058 of 1,106    1,183 of 1,183    FAIL
are_port_w  FF      494.3 ps (497.8 ps)                      1,129 of 1,129    1,204 of 1,204    PASS
are_port_s  SS      486.3 ps (492.3 ps)                      973 of 1,143      1,230 of 1,230    FAIL
are_port_s  FF      494.4 ps (497.6 ps)                      1,129 of 1,129    1,204 of 1,204    PASS
==========  ======  =======================================  ================  ================  =======

No pulse under 450 ps appeared at either corner on either partition.
The shortest pulse is an ordinary full-rate low phase, narrowed by the cells' unequal rise and fall delays; every handover pulse is longer, and each switch takes 16.5 to 17.7 ns.

The word check fails at SS on both partitions.
The lost words are receive framing errors, data flits taken as headers, and on are_port_s the first comes at 173 ns, before the first switch at 181 ns.
The harness drives link inputs 300 ps after the edge; with them driven 80 ps after it, both SS runs passed with every word delivered.
Both times lie inside the interface's window, so the netlist loses receive words at SS through the link input setup misses of Port partitions to GDS, first pass, and not through the mux.

The test was seen to fail on a bad input: with both of the mux's clock gate enables tied high (``make switch-case-forced``) the shortest pulse was 55.8 ps and words were lost, and with the threshold raised to 500 ps the FF run failed on its 494.3 ps pulses.

What the simulation leaves out, as written by its generator ``tb/switch/annotate.py``: each arc keeps its default delay under every condition (at most 9.6 ps from the conditional values on the mux cells at SS), no timing check or metastability is simulated, wires into output pins carry no delay (at most 5.4 ps), and a pulse shorter than a path's delay is dropped by the simulator, so the test refuses to judge if any delay reaches the threshold (the longest is 201.8 ps at SS).
Every flop is loaded with 0 before the clocks start, since the reset handshake's toggle flops have no reset.
One seed and the nominal clock ratio were run, with no jitter.
The FF runs used the bench before two later edits to its unknown-value check and its report, which cannot turn a failure into a pass.

Second pass
-----------

The same test ran on the second-pass layouts (Port partitions to GDS, second pass), ten switches each way, seed 1:

==========  ======  ================  ================  ================  =======
Partition   Corner  Shortest pulse    Words received    Words sent        Result
==========  ======  ================  ================  ================  =======
are_port_w  SS      485.5 ps          17 of 1,091       1,172 of 1,172    FAIL
are_port_w  FF      495.2 ps          1,253 of 1,253    1,357 of 1,357    PASS
are_port_s  SS      485.0 ps          6 of 1,214        1,302 of 1,302    FAIL
are_port_s  FF      495.0 ps          1,124 of 1,124    1,204 of 1,204    PASS
==========  ======  ================  ================  ================  =======

No pulse under 450 ps appeared.
At SS almost every received word is lost, against about one in twenty on the first pass: the link input paths of the second pass miss setup by up to 907 ps at SS (signoff), more than the first pass's 644 ps, and the harness drives the inputs 300 ps after the edge.
The word half of the test waits on those paths.

Third pass
----------

On the third-pass layouts (Port partitions to GDS, third pass; ``make switch-port_w switch-port_s``), ten switches each way, seed 1, every word arrived at both corners:

==========  ======  ================  ================  ================  =======
Partition   Corner  Shortest pulse    Words received    Words sent        Result
==========  ======  ================  ================  ================  =======
are_port_w  SS      485.1 ps          1,111 of 1,111    1,190 of 1,190    PASS
are_port_w  FF      494.9 ps          1,135 of 1,135    1,201 of 1,201    PASS
are_port_s  SS      484.6 ps          1,130 of 1,130    1,218 of 1,218    PASS
are_port_s  FF      494.8 ps          1,124 of 1,124    1,204 of 1,204    PASS
==========  ======  ================  ================  ================  =======

The link input paths now meet setup at SS in signoff, and with them the word check passes, with the harness still driving the inputs 300 ps after the edge.
The mux's shortest pulse is 484.6 ps, above the 450 ps of design review R7, in both directions.
