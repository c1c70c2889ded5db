Reset faults found by the netlist runs
======================================

Two runs of the first pass found faults in the port's reset logic.
Neither is fixed yet, and both need an RTL change and a new implementation of both partitions, so RTL freeze is not declared.

Power-up from an arbitrary state
--------------------------------

signoff's gatesim failed every bench run on both partitions from the all-ones start, on the synthesized and the final netlists alike::

    fail synth/test=workload: fails from ones: BENCH FAIL, after: first failing check at 9.050 ns: port 0 drives lnk_clk_ready 1 rx_credit 0 tx_valid 0 8 link edges into its link reset

The bench's check follows the Interface specification, Resets: after ``lnk_rst_n`` falls, the selected link clock runs for eight edges, and ``rx_credit``, ``tx_valid`` and ``lnk_clk_ready`` are low before it stops.
The RTL bench with every flop started at 1 (Verilator, ``+verilator+rand+reset+1``) fails at the same 9.050 ns, and one of three random seeds fails too (seed 2, on port 3), so the fault is the design's.

The trace from all ones, port 0 at full rate:

- At time 0 both clock mux enables and both gate latches are 1, and both stop-delay shift registers hold ones, so each stop already claims six edges of reset.
- The first full-rate edge clears the full-rate enable, and the first compatibility-rate edge the other, so both gates close before the reset synchronizer has reached ``link_alive``.
- Two zeros shifted in from the synchronizer's stale state reopen the gate for two edges, the link side then sees the reset, and the gate closes again one edge before the ``lnk_clk_ready`` flop would have been clocked in reset.
- ``lnk_clk_ready`` then stays 1 while the clock is stopped.

The specification has the controller hold ``lnk_rst_n`` low until ``lnk_clk_ready`` is low and the clock has stopped, so any controller that keeps it deadlocks against this port.
The stop counts raw clock edges and trusts the count, which at power-up is stale.
A fix has been tried on the RTL alone: the stop acts only once ``link_alive``, ``lnk_clk_ready``, ``lnk_rx_credit`` and ``lnk_tx_valid`` are seen low in each raw clock through a four-bit synchronizer.
It passed 48 of 48 bench runs from all ones and three random seeds (the present RTL fails 24 of them), added 16 flops, and still gives a reset that falls with the clock running its nine link edges.
It has not been implemented, and needs one more crossing entry in each partition's configuration.
The specification also needs a sentence that the power-up reset counts as a fall of ``lnk_rst_n`` from any state.

Reset handshake toggles
-----------------------

The four-state reset simulation (``make reset-x-port_w``, ``reset-x-port_s``, ``reset-x-top``) fails at every level: after both resets the port never comes up, and ``core_stat_up``, the core readies and ``lnk_rx_credit`` stay unknown.
The reset handshake's four toggles (``core_request``, ``core_echo``, ``link_request``, ``link_echo``) have no reset, by design, so that a reset of one side alone does not lose the other's state; in a four-state simulation they never take a known value.
Forced to each of their 16 start values, the port came up 23 to 36 ns after release with eight credits and no unknown output, on the placed and the clock-tree netlists of both partitions.

At the top a second cause shows: the link clock does not run during the power-up hold, so the link side's ready flag is unknown and the partitions' core outputs are unknown for about 14 ns after a joint release, which the configuration decoder latches.
With the toggles forced and ``core_rst_n`` released 80 ns after the link resets, the top passed.
The Interface specification does not say in which order the resets end at power-up.
Either the toggles get a reset that only the link reset drives, or the specification orders the power-up release (link resets first, ``core_rst_n`` once every ``lnk_clk_ready`` has risen).
