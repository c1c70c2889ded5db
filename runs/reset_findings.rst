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

Fix
---

Both faults are fixed in the RTL of commit 6882f4e, in the port's clock mux and reset handshake:

- The stop of each raw clock in a link reset acts only once the link side's reset flag, ``lnk_clk_ready``, ``lnk_rx_credit`` and ``lnk_tx_valid`` are seen low through a four-bit synchronizer in that raw clock. In the extra edges after the release the stop acts whatever the link side shows, so the mux restarts from both gates closed even where the link side's state is unknown.
- A link reset reaches the core side as a level, the mux's hold, synchronized into ``core_clk``. The level holds the core side in reset and clears the core side's request toggle, and the link side clears its echo while it is in reset, so both toggles start known. The link side's own request toggle and the core side's echo of it had no purpose left and were removed.
- The Interface specification, section Resets, now says that both resets are low at power-up, that the power-up reset counts as a fall of every reset from any state, and that the resets may be released in any order.

Each port gains 19 flops and loses 8.
The new crossing, the mux's hold into ``core_clk``, is bounded in every mode like the other synchronizer paths (Timing budgets, Crossings), and has its own ``[[crossing]]`` entry in each partition's configuration, as has the link side's state into the raw clocks.

Checks run on the new RTL:

===========================================================  ===============================================================================================================
Check                                                        Result
===========================================================  ===============================================================================================================
RTL bench (Verilator), from zeros, all ones and six seeds    96 of 96 runs pass (the old RTL: 36 of 60)
Bench with the core reset released before the link resets    60 of 60
Power-up runs of the port alone, 2,006 random starts         2,005 pass; the one miss, a FIFO pointer assertion at 2 ns before the core reset acts, fails on the old RTL too
``signoff run --only lock,design,bench,coverage``            pass at every level; lines 99.5% and branches 97.7% in each partition, 98.8% and 97.6% at the top
Four-state reset simulation, synthesized partition netlists  pass: are_port_w up 23.4 ns and are_port_s 34.7 ns after release
Four-state reset simulation, top with those partitions       pass, every link up 34.7 ns after a joint release
signoff's gatesim on a synthesized are_port_w netlist        12 of 12 items, 48 runs, from all ones and three seeds
===========================================================  ===============================================================================================================

These ran on netlists synthesized for the check, outside the flow's stages; the partitions' second implementation carries the fix into the layouts.
Mutants of the new stop terms were not run: from a zero start they behave like the old logic, so gatesim from all ones and the four-state run are what catch them.
