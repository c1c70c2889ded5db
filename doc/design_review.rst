Design review
=============

The plan was reviewed before design work against the requirements alone, for faults in ordinary operation, at limits, on errors and at mode changes, and against its budgets.
Every finding below was shown with a failing case, and its fix is now part of the Design plan or the Interface specification.
Rows R1 to R10 come from the first review and rows S1 to S5 from a second review of the plan.
Rows L1 to L4 were found later, by the protocol models and the workload run, and changed the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a capture cycle, a two-flop pointer synchronizer each way with its phase, a core pop, a credit register and the controller's turnaround, a credit came back 6.5 to 8.8 link cycles after its flit left. Six credits then carry only 0.7 to 0.87 of full rate, and the claim of a loop within ``DEPTH`` cycles did not hold.
     - high
     - ``DEPTH`` is 8. Flits are written into their entries on the capture edge and credits are driven from the read-pointer synchronizer, which brings the loop to 6 to 7 cycles. The cell estimate is redone at first synthesis.
     - workload (ring_permille 1000 at ``DEPTH`` 8), and a workload run at ``DEPTH`` 6 kept as a run record
   * - R2
     - With one chunk on the ring, P7 waits idle while each chunk goes round to the last package and its gather lap comes back (about 31 link cycles with two packages). The ring then sends about 890 flits per thousand cycles.
     - high
     - The ring phase holds one chunk on each lap, so four chunks are in flight.
     - workload with back-to-back chunks, roles, ``make model`` (scheduler model with four chunks in flight)
   * - R3
     - As the only package (SINGLE), the engine put the local sum into the reduce set, which the multicast never reads. Chunk 0 never reached the dies and its bank was never freed.
     - high
     - For SINGLE, P5 writes its sum straight into a result bank and the ring ports stay idle.
     - single
   * - R4
     - A 256-word chunk carries one header flit. A figure that counts only data words stops at 996 per thousand and can never reach the required 1000.
     - high
     - ring_permille counts every flit that P7 sends, headers included, per thousand of P7's own link cycles, with the engine as a MIDDLE package and chunks back to back.
     - workload
   * - R5
     - At ``DEPTH`` 6 the pointers have twelve states, and a reflected Gray count wraps from 1110 to 0000 with three bits changing. The other clock can sample a pointer four entries off and read stale entries.
     - high
     - The pointers use a cyclic code of 2 x ``DEPTH`` states that changes one bit a step, the wrap included, at every depth from 4 to 8.
     - assertion in every bench run that each synchronized pointer changes one bit a step, at ``DEPTH`` 8 and in the ``DEPTH`` 6 workload run
   * - R6
     - A core reset alone cleared the read pointer and kept the write pointer (a link reset the reverse). The core then read eleven words for six, or added seven stale words. The controller could also spend old credits while the core was in reset.
     - high
     - A reset of either domain clears both sides of both FIFOs, and each reset reaches every clock through its own synchronizer. No credit is granted while either side is in reset. The credit rules of a core reset are set by S2.
     - reset_core and reset_link (each reset alone in mid-traffic, an access in the first cycle after release, no word lost, repeated or summed twice)
   * - R7
     - A rate change stops the link clock for 2 to 4 ns. Outputs frozen high (``lnk_tx_valid``, ``lnk_rx_credit``) are counted several times by the controller, and a flit sent in the gap is lost. The mux's enable flops had no working reset.
     - high
     - The port handshakes the change on ``lnk_clk_ready`` (in its final form from S1). The mux's enable flops take ``lnk_rst_n`` through a synchronizer in each raw clock and stay out of the scan chains.
     - rate_switch on RTL, and the switch test on the routed partitions at SS and FF (Switch test): on the third pass no mux pulse under 450 ps (shortest 484.6 ps) and no word lost or repeated at either corner; the first two passes lost words at SS through their link input setup misses; on the signed-off partitions of Port partitions to GDS, fourth pass (runs 37 and 38) the shortest pulse is 484.8 ps at SS and every word is received and sent at both corners
   * - R8
     - With P3 in the southwest corner, 76 um of its 100 um inner edge faces P4 across a 12 um channel. The channel holds about 580 usable tracks, and P3 has about 870 core pins.
     - high
     - The southwest corner square belongs to the top, and both rows of partitions start past it.
     - global route of the top's floorplan with pins only, with no overflow at the corner: passed on the first pass's partitions, and fails on the third pass's placement with one congested gcell at P4's top edge (Top placement, On the third pass's partitions); passes on the top placed on the signed-off partitions (run 39) with no congested gcell
   * - R9
     - The outline of 502 by 420 um did not follow from the plan's own formula and pushed both rows past the die edge.
     - medium
     - The outline is recomputed with the corner gap as a square of about 457 um, with partitions of about 84 by 90 um and the top at about 52%.
     - the floorplan script, which derives the outline from the synthesized areas, and the floorplan check in CI
   * - R10
     - The cell counts had no hold padding. Link inputs valid from 80 ps after the pin edge need about three buffers each against a tree of about 100 ps at FF (258 inputs a port), and the 1,804 SRAM inputs with 50 ps of hold could take up to 11,000 buffers if the SRAMs were clocked early.
     - medium
     - Hold padding is a size line of its own, and the SRAMs are clocked from the register tree.
     - first routed partitions (Port partitions to GDS, first pass): 774 link input delay cells and 4,598 and 4,874 hold buffers, far above the estimate, since the link tree came out 250 to 500 ps deep at SS; second pass (Port partitions to GDS, second pass): 1,024 and 1,280 link input delay cells and 2,291 and 2,108 hold buffers, with hold met in every mode; the top's designed tree puts the SRAMs on its leaves beside the flops (Clock trees, second pass), and its routed SRAM pins lie 547 to 727 ps after the clock pin; third pass (Port partitions to GDS, third pass): 3,294 and 3,186 padding cells by ``make measure-cells``, of them 1,338 and 1,253 link input delay cells, with hold met in every mode on are_port_w and missed by 2.8 ps at FF on are_port_s; the signed-off partitions (runs 37 and 38) carry 3,535 and 3,590 hold padding cells (``make measure-cells``); the top routed on them with its ECO (run 46, Top level: repair after routing) carries 4,217 hold buffers, with its SRAM clock pins at 613.7 to 639.3 ps against its registers' 600.4 to 685.6 ps (``make measure-cells``, ``make measure-clocks``)
   * - S1
     - Under traffic the controller ignored the port's outputs as soon as it changed ``lnk_rate``, while the port saw the change only after its synchronizer and went on launching for two or more cycles. Flits were lost, the receive credits lost with them never came back, and nothing said that ``lnk_clk_ready`` falls.
     - high
     - The port stops flits and credits and then lowers ``lnk_clk_ready``. The controller accepts everything until that fall. Once ``lnk_clk_ready`` rises on the new clock, the port waits two cycles before it sends.
     - rate_switch, ``make model`` (messages model)
   * - S2
     - After a core reset alone the controller still holds eight receive credits and has not seen the reset. New grants would double them, and the transmit credits were either cleared or reloaded wrongly.
     - high
     - Only ``lnk_rst_n`` clears the link-side credit counts and framing. Flits that arrive during a core reset are discarded and free their credits, and the first whole packet after release is taken.
     - reset_core, ``make model`` (messages model)
   * - S3
     - Two gather laps can want P6 transmit at once, or leave it in the wrong order. With five packages, chunk A first at 0 and last at 4, and chunk B first at 2 and last at 1, package 1 is LAST for B while it still forwards A.
     - high
     - GATHER packets leave P6 in schedule order. A finished global sum waits in its result bank, and P6 transmit reads it there as a counted reader.
     - roles, ``make model`` (scheduler model)
   * - S4
     - A link reset could stop the link clock before the synchronous reset had acted, which left ``tx_valid`` and ``rx_credit`` high. At power-up the mux's count of reset edges can start full, and the same happened to ``lnk_clk_ready``.
     - high
     - The selected clock runs eight more edges after ``lnk_rst_n`` falls, and it stops only once the link side is seen in reset with ``lnk_clk_ready``, ``rx_credit`` and ``tx_valid`` low, through a synchronizer in each raw clock. The core side is released only after the link side has been clocked in reset.
     - reset_link, and every bench run from all ones and from random starts (Reset faults found by the netlist runs)
   * - S5
     - An asynchronous reset assertion into flops with a synchronous reset, beside logic that keeps running, can reset some flops one cycle before others.
     - medium
     - Every reset is asserted and released through a two-flop synchronizer in each clock that it reaches.
     - crossings check of the sign-off command (reset scheme), reset_link, reset_core
   * - L1
     - Each side of a port saw only its own synchronized reset. After a core reset the link side left reset, sampled a write pointer of 1 and only then saw the core side clear it to 0, so it sent the old entry 0 and then read entry 1, which was never written.
     - high
     - The core side passes a core reset as a toggled request that the link side echoes, and a side starts to move flits and credits only when its own input is released, the request is echoed and the other side is out of its own reset. A link reset reaches the core side as a level that holds it in reset and clears both toggles, so the toggles need no reset of their own.
     - ``make model`` (messages model, and its control run without the handshake), reset_core, reset_link, the four-state reset simulation of each partition
   * - L2
     - A controller that changed ``lnk_rate`` and back before the port sampled it waited for a fall of ``lnk_clk_ready`` that never came, and the link stopped with words queued.
     - medium
     - The controller holds ``lnk_rate`` from its change until it samples ``lnk_clk_ready`` high on the new clock.
     - ``make model`` (messages model), rate_switch
   * - L3
     - A link reset that came during a rate change and ended before the clock stopped made the port come back on the old clock and then carry out the change, so ``lnk_clk_ready`` fell while the controller ran and a credit was lost.
     - medium
     - ``lnk_rst_n`` is held low for at least twelve edges of the clock that ``lnk_rate`` selects, a rate change in progress is dropped by a link reset, and the link side is always clocked in reset on a running clock.
     - ``make model`` (messages model), reset_link
   * - L4
     - In a ring of real engines a FIRST package's chunk lives for about five chunk times, because the LAST package waits for its whole reduce lap before it starts the gather lap, and the scheduler's table held four chunks. Each new chunk waited for a slot, and a three-engine ring sent 872 flits per thousand.
     - high
     - The entry table has eight rows, an entry is read once the one before it enters local reduce, result banks are handed out in schedule order and reduce banks are freed at their last read.
     - workload (1000, though it does not show the case), a three-engine ring simulation outside the repository (999), and ``make model``: ``sched_full_table`` fills the eight-row table and reuses a slot, and ``sched_no_pool_order`` deadlocks without the schedule order of result banks. The bench has no ring of real engines yet.
