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

On the third pass's partitions
------------------------------

The top was placed again, with the same placement stages, on the views of the third-pass partitions (Port partitions to GDS, third pass), whose outline is larger.
The floorplan then takes a side of 565.92 um with channels of 3.67 um between the partitions, and utilization is 52.5% of the L.
The link groups, which missed by 572.8 ps on the first pass's views, now read -1.6 ps (P0 to P3) and +8.2 ps (P4 to P7), since the partitions' link inputs no longer carry the old hold delay.
core_clk misses by 222.8 ps over 1,200 endpoints with the ideal latency of 316.0 ps, against -118.0 ps on the first pass's views::

    group            check     wns_ps     tns_ps  failing endpoints
    core_clk         setup     -222.8   -61191.3     1200     22073
    core_clk          hold       42.9        0.0        0     22065

The failing endpoints were sorted by their worst path's startpoint (``find_timing_paths`` on the placed database, one path an endpoint):

=========================================  =========
Startpoint                                 Endpoints
=========================================  =========
``u_port7/core_tx_ready``                  298
``multicast.capture_bank``                 273
``gather_transmit.transmit_entry``         239
``abandon_reg``                            167
``gather_reader.capture_bank``             108
``gather_reader.capture_valid_reg``        41
``chain[*].slice.flush_reg``               13
=========================================  =========

The worst single path is the chain slice's flush register, which synthesis merges with the discard register, into ``u_port6/core_opd_valid`` through about 950 ps of wire buffers across the L.
The others fan out from a few control registers and from P7's transmit ready to the transmit and gather data paths of every port.
The design review's corner check (R8) fails on this placement: the pins-only global route leaves 1,801 overflow, 1,800 of it on M6, and one congested gcell at the top edge of P4, inside the corner window (``make top-place``, ``3_corner_route.txt``).
The paths from the capture and entry registers are select trees that synthesis built of BUFx2 cells with ten loads each, and placement repair left single gates on them with up to 305 ps of slew (an ``INVx1`` on 22 fF, an ``AO21x1`` on 19 fF), for example::

    multicast.capture_bank[0]_reg/QN   110.1  426.1
    _45172_/Y (BUFx2, 10 loads)         81.7  566.9
    _45173_/Y (INVx1, 8 loads, 22.1 fF) 179.2  746.1   slew 296.8
    _45662_/Y (AO21x1, 19.4 fF)         150.3 1036.3   slew 304.5
    slack                               -89.2

P7's transmit ready leaves the partition 184.8 ps after its pin's edge by the third pass's view and then passes eleven cells to the ring transmit register (-156.9 ps).
The next placement of the top is to size these select trees and limit their fanout, and the transmit ready is a candidate for a register at the top.
The top has not been taken further on these partitions yet.

Control copies and select trees
-------------------------------

Three placements on the third pass's views then separated the flow's part of those misses from the RTL's.
All three used views that were later found to have been written without the extracted wires (Port partitions to GDS, fourth pass, section Timing views), so their figures compare with each other but not with later runs.

===  ==========================================================  ===========  ==========================================
Run  Change against run 20                                       core_clk     Main cause left
===  ==========================================================  ===========  ==========================================
C    flow settings below, discard and abandon copies, and the    +2.1 ps      none; TNS 0, hold +53.0 ps, 51.2% of the
     P6 and P7 transmit words picked without ``out_free``                     L, the corner check 0 overflow
D    flow settings only, on the frozen RTL                       -20.1 ps     the multicast's six-ready join behind
                                                                              ``u_port0/core_tx_ready`` (11 endpoints)
E    the transmit word select only                               -122.6 ps    the discard register across the L
===  ==========================================================  ===========  ==========================================

The flow settings remove synthesis's BUFx2 trees before global placement, except on nets that reach a port, so that repair builds the select trees again by location, make global placement timing-driven, and set a 150 ps transition limit on every pin for placement repair, where the kit's own 320 ps had left single small gates with 300 ps of slew on trees of 256 loads.
The outline is sized for 51% so that the tree and hold repair stay within the specification's 52%, which gives a side of 574.56 um and channels of 5.40 um.
Run C placed 69,946 cells and was repeated with the same result.

In the RTL, each port now takes ``core_ctl_discard`` and each chain slice its flush from a discard copy of its own, each datapath unit its abandon from its own copy, and P6's and P7's transmit registers choose their next word without ``out_free``, which only opens the load (commit 4e3b75f).
The bench, coverage and mutants checks passed on the new RTL unchanged.
Run C also showed a single tie cell driving every tied partition input with slews of about 6 ns, which placement repair does not split and which the tree stage will have to see; it is not yet handled.

On the fourth pass's rebuilt partitions (runs 26 and 27, views with the extracted wires), the same stages placed the top at -1.6 ps (run 28)::

    group            check     wns_ps     tns_ps  failing endpoints
    core_clk         setup       -1.6       -1.6        1     22099
    core_clk          hold       52.7        0.0        0     22091
    p0_lnk_f         setup       14.0        0.0        0       517
    p4_lnk_f         setup       20.1        0.0        0       517
    path delay       setup      148.5        0.0        0        81

The one endpoint is ``reduce_transmit.sum_entry[9]_reg``, from P7's output pin.
The top has 69,994 cells and fills 51.2% of the L.
Its tree, routing and whole ``signoff run`` on these partitions have not been done.
