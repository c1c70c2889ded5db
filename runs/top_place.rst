Top placement
=============

The first placement of the top (commit 1e74da0) used a constraint file with core_clk alone, because the partitions had no timing views yet.
It missed by 319 ps, all on the core reset: one synchronizer output reached about 8,700 flops.
The top now distributes the synchronized reset through one register per unit and per partition, all at the same depth (commit 4fae086), at the cost of one core cycle of reset latency.

The partition views were then written from the placed partitions, one corner a session, and the top was placed on its real func_full constraints.

Four placements on the real constraints followed (WNS is core_clk's), while the top's RTL was still changing, so they are not a clean comparison.

===  ==================================================  ===========  ================================================
Run  Change                                              WNS          Main cause
===  ==================================================  ===========  ================================================
1    func_full with the partition views                  -42.6 ps     the six-port ready/valid join of the scheduler
                                                                      across the L; scan links -10.9 ps unbuffered
2    port buffers on every pin                           -45.4 ps     link groups fell to -55 ps, because buffers
                                                                      between a die pin and the partition pin beside
                                                                      it were pushed off the partition
3    netlist with the reset tree                         -114.3 ps    one INVx4 drove 104 fF with 2,183 ps of slew
                                                                      from the multicast register to P0, unseen by
                                                                      repair because the views give partition pins
                                                                      no slew limit
4    wires cut at 150 um in repair                       -88.5 ps     logic depth in the scheduler, event queue and
                                                                      configuration decoder
===  ==================================================  ===========  ================================================

Link nets are now left unbuffered at the top, since each partition buffers its own pins, and repair caps wires at 150 um.
The remaining misses of run 4 are control paths of 20 to 26 cells::

    scheduler.final_pending_reg -> event_queue.store_count      -88.5 ps   25 cells
    gather_reader.slot_role -> reduce_transmit.transmit_word    -67 ps     20 cells
    scheduler.port_up_now -> event_queue.entry[*]               -44 ps     81 endpoints
    cfg_ready -> cfg_ready                                      -32 ps     21 cells

Placement repair with LVT and RVT cells cannot recover these, so they are pipelined in the RTL.
The partition views come from the placed partitions with ideal clocks, and they carry no slew limit on the partition pins, so a maximum transition in the top's constraints is still needed.

The four paths were then pipelined without changing the behaviour cycle by cycle (commit b04a857): the event queue works out each source's slot for both values of the scheduler's late valid and picks at the end, a port's fall is a flop, the transmit side reads a slot's role and length from a lookup registered a cycle ahead, and the configuration decoder's round robin is a registered mask.
The workload run gave the same 2,830 cycles and ring_permille 1000, and the top met the clock::

    group            check     wns_ps     tns_ps  failing endpoints
    core_clk         setup        2.5        0.0        0     13885
    core_clk          hold       52.2        0.0        0     13885
    path delay       setup       70.1        0.0        0        81

The margin is thin.
A further try that gave the gather side the same slot lookup placed at -136.3 ps, because the discard register, which synthesis merged with the chain slice's flush flop, then fed all eight ports, the chain and the event queue across the L through about 740 ps of buffers.
That try was reverted, and the placement of the kept RTL reproduced +2.5 ps exactly.
Eight copies of the discard register, one for each port with its chain slice and header pulses, were then tried on top of commit ba0ca0d.
The bench passed unchanged (2,830 cycles, ring_permille 1000), but the placement gave +1.0 ps against +2.5 ps, since repair stops once the slack is positive and the copies moved no path far enough to show.
The change was not kept, and a wider margin is left to the clock tree stage, where the real latencies replace the ideal clocks.
The top has 62,517 cells placed, taps and buffers included, with no SLVT cell.
