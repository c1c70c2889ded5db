Design plan
===========

piculet-are is the all-reduce engine of a training package that carries six compute dies and one I/O die.
It sits on the I/O die and performs every gradient all-reduce of the package.
The engine adds the gradients of the six dies, reduces that sum around a ring of packages and sends the global sum back to the six dies.
It is built in ASAP7 for a core clock of 1,060 MHz as one top level, ``are_top``, with eight hardened port partitions and fourteen SRAM macros.

What is seen at the pins and registers is given in the Interface specification, and the I/O budgets are derived in Timing budgets.

Data flow
---------

A chunk holds up to 256 words of 256 bits, and each word carries sixteen BF16 lanes.
Every chunk passes through local reduce, the ring and multicast, and the scheduler runs the three phases on consecutive chunks at the same time.
With two chunks in the ring phase, one on each lap, four chunks are busy in steady state.
While chunk n is multicast, chunk n+1 is on its gather lap, chunk n+2 is on its reduce lap and chunk n+3 is in local reduce.
A chunk in the middle of the ring lives for about four chunk times plus the gather round trip, so the scheduler's entry table has eight rows, which lets chunks wait between phases without holding the next one back.
Result banks are handed out strictly in schedule order, so the four banks are never held by younger chunks while an older one waits.

Local reduce
~~~~~~~~~~~~

The add stages of the six compute ports are wired as a fixed chain through the top, from P0 through P1, P2, P3 and P4 to P5.
Each port adds its own die's word to the running sum from the port before it, and P0 passes its own word on unchanged.
Every lane is therefore summed in the order ``((((d0 + d1) + d2) + d3) + d4) + d5``.
The words of the six dies need not arrive together, because each add waits for both of its operands.
P5's output is written into the reduce set.

Ring
~~~~

Each chunk makes two laps of the ring.
On the reduce lap, partial sums travel downstream. They arrive on P6 from the upstream package, P6's add stage adds the local sum read from the reduce set, and the sum leaves on P7.
On the gather lap the global sum travels upstream, arriving on P7 and leaving on P6.
Because the two laps run in opposite directions, both ring links carry data both ways at once.
The chunk's schedule entry gives this package's role.

======  ==========================================================  ==========================================================
Role    Reduce lap                                                  Gather lap
======  ==========================================================  ==========================================================
SINGLE  No ring traffic. P5's sum is written straight into a        None. The ring ports stay idle.
        result bank.
FIRST   The local sum is read from the reduce set and leaves on P7  GATHER arrives on P7 and is written into a result bank.
        with no add.
MIDDLE  REDUCE arrives on P6, the local sum is added, and the sum   GATHER arrives on P7, is written into a result bank and is
        leaves on P7.                                               forwarded unchanged on P6.
LAST    REDUCE arrives on P6, and its sum with the local sum is     P6 sends GATHER, read from the result bank.
        the global sum. It is written into a result bank.
======  ==========================================================  ==========================================================

P7 sends REDUCE packets and P6 sends GATHER packets in schedule order.
With several packages one engine can be LAST for one chunk while it still forwards an earlier chunk's gather lap as MIDDLE.
In a ring of five packages, for example, chunk A may start at package 0 and end at package 4, while chunk B starts at package 2 and ends at package 1.
Package 1 then finishes B's global sum while A's gather lap still has to pass through its P6.
B's sum waits in its result bank until A's GATHER packet has left, and P6 transmit then reads it as one of the bank's counted readers.

Multicast
~~~~~~~~~

The multicast replicator reads a chunk's global sum from its result bank and offers each word to the transmit FIFOs of P0 to P5 at once.
It moves on to the next word when all six have taken the current one, so a slow die holds back the other five.
CHUNK_DONE is posted when the last word has been written into all six transmit FIFOs.

Packets and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

Every packet on a link starts with one header flit, which carries the packet type, the chunk number and the word count, and its data flits follow.
Link throughput counts flits, headers included.
The receiving port strips the header, compares it with the descriptor of the packet that the top expects next and passes only data words to its add stage.
A header that does not match is discarded with its data flits, and a HEADER_ERROR event reports it.
Configuration packets can arrive on any port.
The port unpacks each data flit into a register write on its configuration bus, and the top's decoder writes the schedule memory or the control register.

Units
-----

The port partition is the RTL module ``are_port``.
Its two physical variants, ``are_port_w`` and ``are_port_s``, are thin wrappers around it (see Floorplan).
SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``are_sram_256x128``, ``are_sram_256x64``, ``are_clock_gate``, ``are_clock_or``, ``are_clock_mux`` and ``are_sync``.

=====================  =====  =======================================================================================
Unit                   Level  Function
=====================  =====  =======================================================================================
Link clock mux         port   Glitch-free selection of ``lnk_f`` or ``lnk_c`` by two clock gates and an OR, with each
                              gate's enable synchronized in its own clock. A test mux behind it selects the
                              ``core_clk`` pin in scan shift.
Receive FIFO           port   Link to core crossing of ``DEPTH`` entries, each 256 data bits and a header marker.
                              Entries are written straight from the pins on the capture edge. The pointers use a
                              cyclic code of 2 x ``DEPTH`` states that changes one bit a step, and receive credits
                              are returned from the synchronized read pointer.
Transmit FIFO          port   Core to link crossing of ``DEPTH`` entries, with the credit counter for the link
                              controller's receive buffer.
Header handling        port   Receive framing and header check against the top's descriptors, unpacking of
                              configuration packets, and transmit headers passed from the top.
Add stage              port   Sixteen BF16 adders with round to nearest even and IEEE handling of zeros, subnormals,
                              infinities and NaN, in three pipeline stages. It joins the port's own word with the
                              operand from the top, and a bypass passes the own word on bit-exact.
Crossbar               top    Routes the chain sums, ring sums and bank reads to the banks, the ring transmit buses
                              and the multicast bus, through one register stage.
Scheduler              top    Reads schedule entries, runs the three phases and keeps a reader count for every
                              staging bank.
Multicast replicator   top    Fans one bank read out to six transmit buses and advances when all six accept.
Configuration decoder  top    Serves the eight configuration buses round robin and writes the schedule memory and
                              the control register.
Event queue            top    Holds eight chunk-completion and error events for the 64-bit valid/ready port to the
                              fabric switch.
=====================  =====  =======================================================================================

FIFO depth is the parameter ``DEPTH``, accepted from 4 to 8 and set to 8 (see Sizes and margins).
The pointer code must change exactly one bit on every step, the wrap included, at every depth in range.
A reflected Gray count does that only when the number of states is a power of two.
At ``DEPTH`` 8 the sixteen states are a plain Gray count.
At ``DEPTH`` 6 a twelve-state reflected Gray count would wrap from 1110 to 0000 and change three bits. The code therefore takes the middle twelve codes of a four-bit Gray count instead (0011 to 1011), whose wrap changes only the top bit.

The scheduler never frees a staging bank before its last reader is done.
A reduce bank has one reader, the P6 operand or, for a FIRST chunk, P7 transmit.
A result bank has the multicast as reader, and for a LAST chunk P6 transmit as well.
A configuration write and a scheduler read of the same schedule macro in one cycle are ordered by the decoder, which lets the write go first and stalls the read by one cycle.

Memories
--------

Each staging bank is two ``fakeram_256x128`` macros side by side, one for the low and one for the high 128 bits.
A bank thus holds one chunk of 256 words and serves one access per core cycle.

=========  ===========  ==========================  =============================================  =============================================
Set        Banks        Macros                      Written by                                     Read by
=========  ===========  ==========================  =============================================  =============================================
Reduce     2 (ping and  4 ``fakeram_256x128``       P5 sum (local reduce)                          P6 operand, or P7 transmit when FIRST
           pong)
Result     2            4 ``fakeram_256x128``       P6 sum when LAST, GATHER words from P7, or P5  Multicast, and P6 transmit when LAST
                                                    sum when SINGLE
Gather     2            4 ``fakeram_256x128``       as the result set                              as the result set
Schedule   2 macros     2 ``fakeram_256x64``        Configuration decoder                          Scheduler (entries 0 to 255 in one macro,
                                                                                                   256 to 511 in the other)
=========  ===========  ==========================  =============================================  =============================================

The result and gather sets form one pool of four banks for global sums.
The scheduler gives each chunk any free bank of the pool, in the order in which chunks need them, and frees it after the bank's last read.
Two banks of the pool are busy at once whenever the engine finishes one chunk's reduce lap while another chunk's gather lap passes through.
If the result set took only sums finished here and the gather set only sums arriving on the gather lap, an engine with one fixed role (always LAST, say) would use two of the four banks and stall the ring while the multicast drains.

The fakeram macros come with a typical-only timing model.
Every timing and hold figure that involves them is an estimate, and the documents mark it so.

Clocks, resets and modes
------------------------

=================================  ==========================  ====================  ==================  =========================================
Clock (SDC name)                   Source pin                  Period                Setup / hold        Drives
                                                                                     uncertainty
=================================  ==========================  ====================  ==================  =========================================
``core_clk``                       ``core_clk``                943.4 ps (1,060 MHz)  30 / 10 ps          the top and the core side of every port
``lnk_f`` (top: ``p<i>_lnk_f``)    ``lnk_f_clk`` of the port   1,000 ps              30 / 10 ps          the link side at full rate
``lnk_c`` (top: ``p<i>_lnk_c``)    ``lnk_c_clk`` of the port   1,333.3 ps (750 MHz)  40 / 10 ps          the link side at compatibility rate
``scan_clk``                       ``scan_clk``                10 ns (100 MHz)       30 / 10 ps          every flop in scan shift
=================================  ==========================  ====================  ==================  =========================================

There are three modes.

=============  =============  ===========  ===================================================
Mode           ``test_mode``  ``scan_en``  Clock on the link trees
=============  =============  ===========  ===================================================
func_full      0              0            ``lnk_f`` in every port
func_compat    0              0            ``lnk_c`` in every port
scan_shift     1              1            ``scan_clk`` (through the ``core_clk`` pin)
=============  =============  ===========  ===================================================

Each port's link domain is asynchronous to the core and to every other port, and the top holds no link-clocked logic.
The two rate modes therefore cover every mix of rates across the ports.
In scan shift the top's test mux puts ``scan_clk`` on every partition's ``core_clk`` pin, and each partition's test mux puts that pin on its link tree.
At the partition level the shift clock arrives on the ``core_clk`` pin and is named ``scan_clk`` in the partition's scan_shift constraints.
Each port has one link tree behind its mux, and that tree serves all three modes. There is no tree per mode.

Resets
~~~~~~

There are nine reset domains, the core (``core_rst_n``) and the link side of each port (``p<i>_lnk_rst_n``).
No ASAP7 scan flop has an asynchronous reset, and the flops behind each reset use a synchronous one.
Each reset is therefore asserted and released through a two-flop synchronizer in every clock that it reaches.
This way every flop of one clock enters and leaves reset on the same edge, even beside logic that keeps running.
A reset of either domain clears both sides of the port's two FIFOs, because pointers reset on one side only would let the other side read stale entries or read one twice.
While either side of a port is in reset, the port takes no flit, sends no flit and grants no credit.

After ``lnk_rst_n`` falls, the port keeps its selected link clock running for eight more edges.
Two carry the reset through its synchronizer, the third takes the link side into reset, the fourth drives ``rx_credit``, ``tx_valid`` and ``lnk_clk_ready`` low, and the rest are margin.
The gate closes only once the link side is seen in reset with those three outputs low, through a synchronizer in each raw clock, since at power-up the count of edges may start full.
The link reset reaches the core side as a level from the mux, which holds the core side in reset and clears the reset handshake's toggles until the link clock runs again, so the toggles need no reset of their own and the resets may be released in any order.
The link reset also clears the receive credits that the controller holds, the transmit credits that the port holds and the packet framing.
When ``lnk_rst_n`` rises, the full-rate gate opens first and the link side leaves reset on ``lnk_f_clk``.
At compatibility rate the port then changes to ``lnk_c_clk``, and ``lnk_clk_ready`` rises once the clock that ``lnk_rate`` selects runs.
The core side of the port leaves reset only after the link side has been clocked in reset.

A core reset leaves the link-side credit counts and framing as they are, because the link controllers do not see it.
It clears the top, the control register and the core side and FIFO pointers of every port, and the schedule memory keeps its contents.
A flit that arrives during the core reset is discarded and frees the credit that it used.
After release the port grants credits for every free entry, as far as the controller's count allows, and takes the first whole packet that starts after release.

The link clock mux's enable flops run on the raw ``lnk_f`` and ``lnk_c``, take ``lnk_rst_n`` and ``lnk_rate`` through a synchronizer in each raw clock and are left out of the scan chains.
In reset the mux gives its turn to the clock that ``lnk_rate`` selects, and out of reset to the link side's select, because at power-up the select and the start flag are not yet reset and could open the other clock.
The full-rate request in reset still holds the start flag, so at power-up at compatibility rate the full-rate gate can open first, and the mux's own synchronizers and enables can start holding either turn.
The outcome of each reset for the chain, the ring and the events is given in the Interface specification, section Resets.

Rate change
~~~~~~~~~~~

A port changes its link clock when its controller changes ``lnk_rate`` after retraining the link.
The port sees the change through a synchronizer in the running link clock.
It stops sending flits and credits, lowers ``lnk_clk_ready``, closes the old clock's gate, opens the new one and raises ``lnk_clk_ready`` once the new clock runs.
It then waits two link cycles before it sends again.
The controller sends nothing from the moment it changes ``lnk_rate``, but it keeps accepting the port's flits and credits until ``lnk_clk_ready`` falls, so that nothing in flight is lost.
The mux never gives a pulse shorter than the shorter phase of the two clocks, which is 500 ps for a full-rate clock with a 50% duty cycle and meets the 450 ps of the switch test.
The cycle-level sequence is in the Interface specification, section Rate change.

Floorplan
---------

The top outline is an L.
Its bounding box is S by S, and the notch is the northeast quarter (S/2 by S/2), which holds the I/O die's fabric switch.
The event port and the ``core_clk`` pin sit on the notch's south edge next to the inner corner of the L.

ASAP7 does not allow a cell to be turned by 90 degrees, because its gates and fins run in one direction.
A single hardened partition therefore cannot face both the west and the south edge, and the port is hardened twice from the same RTL.
``are_port_w`` has its link pins on its west edge and its core pins on its east edge.
``are_port_s`` has its link pins on its south edge and its core pins on its north edge.
Both are placed R0 or mirrored, never rotated.

P0 to P3 (``are_port_w``) stand in a column on the west edge with P0 at the north.
P4 to P7 (``are_port_s``) stand in a row on the south edge from west to east.
The chain thus runs down the west column and along the south row, and the two ring ports are neighbours at the east end.
The southwest corner square belongs to the top.
A partition placed there would face most of its neighbour's inner edge across one channel, and a 12 um channel holds about 580 usable tracks against the about 870 core pins of a partition.
The chain's hop from P3 to P4 crosses that corner square.
Plain channels between partitions in a row are at most 12 um wide.

For partitions a wide along the edge and d deep, with channels c and a corner gap g, each arm of the L has the length

.. math::

   S = d + g + 4a + 3c

Utilization at the top counts the top's own cells, the SRAMs and the partitions' footprints over the area of the L (three quarters of S squared).
The targets of 58% in the partitions and 52% at the top fix the outline, and the partition's aspect is the free choice.
The figures below are plan estimates.
The floorplan script derives the outline in the same way from the synthesized areas, which include ``DEPTH`` 8 and the hold padding.

===============================================  ==============================================================
Item                                             Estimate
===============================================  ==============================================================
Partition cells after scan and the clock tree    25,000 cells, about 4,400 um²
Partition footprint at 58%                       about 7,600 um², 84 um along the edge (a) by 90 um deep (d)
Eight partitions                                 about 60,800 um²
Twelve ``fakeram_256x128`` (16.72 by 84 um)      about 16,850 um²
Two ``fakeram_256x64`` (16.72 by 42 um)          about 1,400 um²
Top cells                                        about 2,900 um²
Outline S                                        about 457 um, which puts the top at about 52%
Channels and corner gap                          3c + g = 457 - 90 - 336 = 31 um, for example c = 7 um, g = 10 um
===============================================  ==============================================================

Channels at the full 12 um would need S of 462 um with this partition aspect, and the channels therefore stay narrower than the limit unless the aspect changes.

The first synthesis and placement replaced these estimates.
A partition synthesized to 35,286 cells (4,900 um² before scan, 5,590 um² placed with scan flops, taps and repair), so its core was sized for 58% with a tenth added for the tree and repair.
The placed partitions are 107.35 by 100.44 um (are_port_w) and 100.33 by 107.46 um (are_port_s), at 54.1%.
The top's own logic synthesized to 38,926 cells, about 4,700 um², and the floorplan reserves about 660 um² for hold buffers on the SRAM inputs.
The floorplan script then gives the figures below, with a core inset e of 1.08 um added to the formula (S = 2e + d + g + 4a + 3c).

===============================================  ==============================================================
Item                                             From the first synthesis and placement
===============================================  ==============================================================
Partition footprint                              a = 100.3 um along the edge, d = 107.5 um deep
Outline S                                        535.68 um on the 4.32 um grid
Notch                                            the northeast quarter, about 268 by 268 um
Channels and corner gap                          c = 6.26 um, g = 6.32 um
Top utilization over the L                       51.8% after placement
===============================================  ==============================================================

Macro placement
~~~~~~~~~~~~~~~

The macros follow the data flow.
The staging banks fill the south arm and the inner corner.
The reduce set lies between P5, which writes it, and P6, which reads it.
The result and gather sets lie between the ring ports and the inner corner, and the schedule macros and the scheduler sit at the inner corner.
The multicast register also sits at the inner corner, so that its fan-out to P0 to P5 runs along both arms.
Each bank's two macros face their pin edges into one shared channel.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6, with supply straps on M5 and M6 and their supply pins on M6.
The top routes on M1 to M7.
Its M7 straps run across the whole L and join the partitions' M6 pins, and its M5 straps run over the SRAMs and join their M4 supply pins.
Static IR drop may reach 3% per rail in all.
The drops of the two levels add, so the top is given 2% and each partition 1%, with 5 mW assumed for each ``fakeram_256x128`` and 3 mW for each ``fakeram_256x64``.

Clock trees
~~~~~~~~~~~

The core clock trunk starts at the ``core_clk`` pin by the inner corner and runs along both arms to the partitions' ``core_clk`` pins and the top's register groups.
It is balanced against each partition's own insertion delay, so that insertion stays within 595 ps to any flop or macro and skew within 100 ps across the hierarchy.
The SRAMs are clocked from the register tree and not ahead of it, which keeps the hold padding on their inputs small.
Each link tree runs from the port's clock pins through the mux to the port's flops within 420 ps of insertion and 80 ps of skew.

Sizes and margins
-----------------

FIFO depth
~~~~~~~~~~

At full rate a receive credit comes back to the controller only after the flit that used it has crossed into the core and been read.
The loop runs from a flit's launch to the launch that reuses its credit.

================================================================  ====================
Step                                                              Link cycles
================================================================  ====================
Flit captured into its entry on the capture edge                  1
Write pointer through two core flops, and the pop                 1.9 to 2.8
Read pointer through two link flops                               about 2
Credit driven from the synchronizer                               0
Controller turnaround (credit sampled, flit from the next edge)   1
Total                                                             about 6 to 7
================================================================  ====================

With ``DEPTH`` credits a port carries ``DEPTH`` flits per loop.
``DEPTH`` 8 covers the loop's long end of 6.8 cycles with more than a cycle to spare, and its sixteen pointer states are a plain Gray count.
``DEPTH`` 6 gives 6 / 6.8, about 0.9 of full rate, and ``DEPTH`` 5 about 0.74, which matches the three words in four expected below 6.
``DEPTH`` 4 gives about 4 / 6.8, 0.59 of full rate, below the three words in four that the requirements expect below 6.
``DEPTH`` is 8 because 7 would only just cover the long end.
The transmit refill loop is about 5 to 6 link cycles and is covered by ``DEPTH`` 8 as well.
The extra two entries in each FIFO cost about 1,000 flops a partition.

Ring cut-through
~~~~~~~~~~~~~~~~

The ring cut-through runs from a word leaving P6's receive FIFO to its sum entering P7's transmit FIFO, and it may take at most ten core cycles.
The plan spends eight.

=============================  ===========
Stage                          Core cycles
=============================  ===========
Receive FIFO read              1
Add stage                      3
P6 output register             1
Crossbar register in the top   1
P7 input register              1
Transmit FIFO write            1
Total                          8
=============================  ===========

Clock insertion
~~~~~~~~~~~~~~~

The link tree is planned at about 300 ps of insertion, well under the 420 ps limit.
Link outputs must be stable 380 ps before the pin edge, and at SS a 420 ps tree would leave only about 15 ps of setup on them.
A longer tree would also add hold padding on the link inputs, which may change 80 ps after the pin edge.
The core tree must stay within 595 ps of insertion and 100 ps of skew across the hierarchy, with the trunk balanced to each partition's measured insertion.
These are plan targets, and the derivation of each budget is in Timing budgets.

Cells
~~~~~

The cell counts below are plan estimates, and the first synthesis and layout replace them.
Hold padding is a line of its own because it does not scale with the logic.

====================================================  ==========================================================
Item                                                  Estimate
====================================================  ==========================================================
Port partition logic                                  25,000 cells each
``DEPTH`` 8 instead of 6                              about 1,000 flops each
Hold padding on link inputs                           about 3 buffers on each of 258 inputs, about 780 each
Top logic                                             18,000 cells
Hold padding on SRAM inputs                           up to 3 buffers on each of 1,804 inputs, up to about 5,400
Total                                                 about 218,000 before ``DEPTH`` 8 and padding, about
                                                      238,000 with them
====================================================  ==========================================================

The first synthesis gave 35,286 cells for each partition and 38,926 for the top's own logic, so the whole engine comes to about 321,200 cells before the clock trees and hold padding.
The partitions are 41% over the estimate, mostly in the sixteen add lanes (about 700 cells each) and the two 8 by 257-bit FIFOs, and the top is 2.1 times its estimate, mostly in its ten 256-bit chain and transmit registers, the eight-row entry table and the event queue.
Both stay within the locked ceilings of 50,000 and 36,000 cells with the 1.5 allowance for synthesis, and no function was added or removed for size.

The link inputs are valid from 80 ps after the pin edge, and each needs about three buffers against the tree at FF.
The SRAM padding rests on the fakeram typical-only model and is therefore an estimate as well.
If the SRAMs were clocked early, their padding could grow to about 11,000 buffers, which is why they hang on the register tree.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 25% of the cells may be SLVT.
Flops and clock buffers are RVT, and SLVT cells enter only through timing repair.

Verification
------------

A Python reference model computes, from the same inputs as the testbench, every flit that each port should send and every event.
It adds in BF16 with round to nearest even in the fixed orders given above, and it follows the roles, the multicast and the reset outcomes of the Interface specification.
The self-checking testbench drives the engine from link controller models and compares each port and the event port with the model.

===============  ===========================================================================================
Run              Drives and checks
===============  ===========================================================================================
workload         Back-to-back chunks as a MIDDLE package at full rate. Prints ``FIGURE ring_permille N``, the
                 flits (headers included) that P7 sends per thousand of its own full-rate link cycles over a
                 steady-state window, which must be 1000. Gives the activity for power.
roles            FIRST, MIDDLE and LAST chunks mixed, including a LAST chunk that waits for an earlier
                 chunk's gather lap on P6.
single           SINGLE chunks over several entries, with the ring ports idle.
reset_core       Core reset alone in mid-traffic, and an access in the first cycle after release. A CONFIG
                 packet that starts 12 link cycles after release must be discarded whole. Those that start at
                 every link cycle from 13 to 23, at both rates, must be taken whole or discarded whole, with
                 their credits back and the port's next packet taken.
reset_link       Link reset of each port alone in mid-traffic, and an access in the first cycle after release.
rate_switch      Every port's mux switched in both directions under sustained traffic. On the netlist it also
                 checks that no mux output pulse is shorter than 450 ps and that no word is lost or duplicated.
compat           Every port at compatibility rate, and ports at mixed rates.
config           Configuration packets on several ports at once, schedule writes during a run, and ``CTRL``.
header_error     Headers with a wrong type, chunk or count, and malformed counts.
backpressure     Slow dies and neighbours, a stalled event port and a full event queue.
bf16             Lane values at the edges of BF16 (zeros, subnormals, infinities, NaN, ties in rounding).
abandon          ``CTRL`` written with ``run`` 0 in mid-traffic. Malformed, RESULT and unknown headers at every
                 link cycle from 1 to 8 after the ``CTRL`` flits that set and clear ``run``, each of which may
                 raise HEADER_ERROR or be discarded with no event.
===============  ===========================================================================================

Every run also asserts that each synchronized FIFO pointer changes one bit a step.
A workload run at ``DEPTH`` 6 is kept as a run record.

The link protocol and the scheduler are model-checked in Murphi before their RTL is written, and ``make model`` runs both models outside CI.
The messages model covers flits, credits, resets and the rate change, and a message that a state does not expect is an error.
The scheduler model follows the scheduler cycle by cycle with its eight-row entry table, the reader counts and the four-bank pool, in two sizes that together fill the table and reuse a slot (Protocol models, Sizes).
Both check ownership, data, order and deadlock, and each counterexample becomes a testbench case.
What each model leaves out is stated in Protocol models.

The sign-off command checks, at each of the three levels, the testbench on RTL and netlists with coverage and mutants, equivalence, clock-domain crossings, setup and hold in every mode at the slow and fast corners with extracted parasitics and 5% OCV, port budgets and skew at the port registers, slew, capacitance and fanout, placement, routing, antennas, the power grid, static IR drop, DRC and LVS.
The project's own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a short four-state simulation (Icarus) in which no control output is unknown after reset,
* flat timing across the hierarchy, since the top is timed against the partitions' Liberty models,
* link tree insertion and skew from the pin through the mux, and core tree insertion and skew across the hierarchy,
* the SLVT share, and the floorplan targets (utilization, channel width, pin sides, macro orientation, routing layers).
