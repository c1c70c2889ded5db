Interface specification
=======================

piculet-are is seen from outside through eight link ports, one event port, the core clock and reset, and the test pins.
Each link port carries packets of 256-bit flits with valid/credit flow control.
Configuration packets that arrive on any port write the schedule memory and the control register.
This document gives everything that a testbench needs to drive and check the engine.
The internal bus between a port partition and the top is specified as well, because the partitions are hardened on their own and tested where they stand.

Top-level pins
--------------

Port ``i`` runs from 0 to 7.
P0 to P5 face the six compute dies, P6 receives from the upstream package in the ring and transmits to it, and P7 does the same with the downstream package.

================================  =========  ===========================================================
Pin                               Direction  Function
================================  =========  ===========================================================
``core_clk``                      in         core clock, 1,060 MHz
``core_rst_n``                    in         core reset, active low, asynchronous
``scan_clk``                      in         shift clock, 100 MHz, used only when ``test_mode`` is 1
``test_mode``                     in         1 in scan shift; 0 in both functional modes
``scan_en``                       in         scan shift enable
``scan_in[7:0]``                  in         scan chain inputs
``scan_out[7:0]``                 out        scan chain outputs
``p<i>_lnk_f_clk``                in         full-rate link clock, 1,000 MHz
``p<i>_lnk_c_clk``                in         compatibility-rate link clock, 750 MHz
``p<i>_lnk_rate``                 in         0 selects ``lnk_f``, 1 selects ``lnk_c``; asynchronous
``p<i>_lnk_rst_n``                in         link reset of the port, active low, asynchronous
``p<i>_lnk_clk_ready``            out        the port's link clock runs and its link side is out of reset
``p<i>_rx_valid``                 in         a flit is on ``p<i>_rx_data``
``p<i>_rx_data[255:0]``           in         receive flit
``p<i>_rx_credit``                out        one receive credit returned to the controller
``p<i>_tx_valid``                 out        a flit is on ``p<i>_tx_data``
``p<i>_tx_data[255:0]``           out        transmit flit
``p<i>_tx_credit``                in         one transmit credit returned by the controller
``evt_valid``                     out        an event is on ``evt_data``
``evt_data[63:0]``                out        event word
``evt_ready``                     in         the fabric switch takes the event
================================  =========  ===========================================================

Every link pin of port ``i`` is sampled and driven on the rising edge of the port's selected link clock.
``evt_*`` pins are sampled and driven on the rising edge of ``core_clk``.

Link protocol
-------------

Flow control
~~~~~~~~~~~~

A flit is transferred in every link cycle in which ``valid`` is 1.
The sender needs one credit for each flit, and a credit is returned by a one-cycle pulse on the credit pin.
Each credit pulse is worth exactly one flit.

On the receive side the port is the credit owner.
After reset the controller holds no credits, and the port grants one credit per link cycle until the controller holds ``DEPTH`` credits (8), less any entries still occupied in the receive FIFO.
The controller may send a flit in the link cycle after the one in which it samples a credit pulse; the testbench's controller model does exactly that.

On the transmit side the controller owns the credits for its own receive buffer.
After a link reset the port holds no transmit credits, and the controller grants them with ``p<i>_tx_credit`` pulses.
The port never has more flits outstanding than credits received.
A controller grants at most 255 transmit credits in all.

Packets
~~~~~~~

Every packet starts with one header flit and is followed by exactly the number of data flits given in the header.
Packets follow each other with no gap required, and idle cycles may appear anywhere, inside a packet too.

Header flit:

==========  ===========  ===========================================================
Bits        Field        Meaning
==========  ===========  ===========================================================
3:0         type         1 DATA, 2 REDUCE, 3 GATHER, 4 RESULT, 5 CONFIG
15:4        reserved     sent as 0, ignored on receive
31:16       chunk        chunk number
40:32       count        number of data flits that follow, 1 to 256
255:41      reserved     sent as 0, ignored on receive
==========  ===========  ===========================================================

A header with a count of 0 or above 256 is malformed, whatever its type.
The port discards the header alone, and a HEADER_ERROR event reports it.
A header of an unknown type, or of type RESULT, with a count of 1 to 256 is discarded with the data flits that its count gives, and a HEADER_ERROR event reports it.

============  ===========  ==================================================================
Type          Direction    Use
============  ===========  ==================================================================
DATA          die to P0-5  the die's own gradient words of one chunk
REDUCE        P7 out, P6   reduce lap: partial sums travel downstream, from P7 to the next
              in           package's P6
GATHER        P6 out, P7   gather lap: the global sum travels upstream, from P6 to the next
              in           package's P7
RESULT        P0-5 to die  the global sum of one chunk, multicast to every die
CONFIG        any port in  register writes, one per data flit. The chunk field is ignored.
============  ===========  ==================================================================

A data flit of a DATA, REDUCE, GATHER or RESULT packet holds sixteen BF16 lanes.
Lane ``k`` is bits ``16k+15`` to ``16k``.

A data flit of a CONFIG packet holds one register write: the address in bits 15:0 and the data in bits 127:64.
The other bits are ignored.

Rate change
~~~~~~~~~~~

A port changes its link clock when ``p<i>_lnk_rate`` changes.
The sequence is:

1. The controller changes ``lnk_rate``. From then on it sends no flit and no credit, but it keeps taking the port's flits and credits until ``lnk_clk_ready`` falls.
2. The port samples ``lnk_rate`` through a synchronizer in the running link clock. It then stops launching flits and credits, and one link cycle later drives ``lnk_clk_ready`` low.
3. Two link cycles after ``lnk_clk_ready`` falls, the port closes the old clock's gate, waits for it to close, and opens the new one. The glitch-free mux never gives a clock pulse shorter than the shorter of the two clocks' high or low phases.
4. Once the new clock runs, the port drives ``lnk_clk_ready`` high. It sends no flit and no credit in the first two link cycles after ``lnk_clk_ready`` rises.
5. The controller resumes once it samples ``lnk_clk_ready`` high on the new clock.

Credits held on either side before the change stay valid after it, and no flit or credit is lost or repeated.
The controller holds ``lnk_rate`` from its change until it samples ``lnk_clk_ready`` high on the new clock.

Events
------

The event port is a 64-bit valid/ready output on ``core_clk``.
An event is transferred in a cycle in which ``evt_valid`` and ``evt_ready`` are both 1.
``evt_valid`` and ``evt_data`` are held until the transfer.

==========  ===========  ===========================================================
Bits        Field        Meaning
==========  ===========  ===========================================================
3:0         code         1 CHUNK_DONE, 2 HEADER_ERROR, 3 PORT_RESET, 4 SCHEDULE_DONE
7:4         port         the port concerned, or 0
23:8        reserved     0
39:24       chunk        the chunk concerned (for HEADER_ERROR, the received chunk field)
48:40       index        the schedule entry concerned
62:49       reserved     0
63          lost         1 if one or more error events were dropped before this one
==========  ===========  ===========================================================

For SCHEDULE_DONE the chunk and index fields are those of the last entry, and for PORT_RESET those of the oldest entry whose CHUNK_DONE was not queued before the event's cycle (with none in flight, chunk 0 and the next entry's index).
HEADER_ERROR gives index 0.
CHUNK_DONE is posted when the last RESULT flit of a chunk has been written into every transmit FIFO of P0 to P5.
SCHEDULE_DONE follows the CHUNK_DONE of the last entry.
The queue holds eight events.
When it is full, the scheduler holds CHUNK_DONE and SCHEDULE_DONE back, and so stalls, while HEADER_ERROR and PORT_RESET events are dropped and counted by the ``lost`` bit of the next event that is queued.
The queue takes at most one error event from each port a cycle, and a second one from the same port in that cycle is also counted as lost.
Events raised in one cycle are queued in this order: PORT_RESET, then CHUNK_DONE or SCHEDULE_DONE, then HEADER_ERROR by port number.
Malformed, RESULT and unknown headers that arrive while ``run`` is 0 are discarded with no event, like every other header then, except in the window around a CTRL flit given in Outcome where requests meet.

Registers
---------

Registers are 64 bits wide and written only, by CONFIG packets.

==============  ===============  ==================================================================
Address         Name             Contents
==============  ===============  ==================================================================
0x0000-0x01FF   SCHEDULE[n]      schedule entry ``n``; entries 0 to 255 sit in one macro, 256 to
                                 511 in the other
0x1000          CTRL             bit 0 ``run``; bits 25:16 ``entries``, the number of schedule
                                 entries to run, 1 to 512
==============  ===============  ==================================================================

A write to any other address is ignored.

Writing CTRL with ``run`` 1 starts the schedule at entry 0.
A CTRL write with ``run`` 1 while ``run`` is 1, or with ``run`` 1 and ``entries`` of 0 or above 512, is ignored.
The engine clears ``run`` itself after SCHEDULE_DONE, or when a port reset abandons the schedule while ``run`` is 1.
Writing ``run`` 0 while the schedule runs abandons it at once, like a port reset but with no event.
After an abandon the engine drains for 32 core cycles, in which it takes and drops every sum word still in flight and keeps ``core_ctl_discard`` at 1.
A write of ``run`` 1 taken while ``run`` is 0 and the schedule is being abandoned or drained is kept, and takes effect when the drain ends, so DATA, REDUCE and GATHER packets that arrive before then are still discarded.
A CHUNK_DONE not yet queued when the schedule is abandoned is dropped.
While ``run`` is 0, every DATA, REDUCE and GATHER packet that a port receives is discarded with no event, so the dies and the neighbouring packages send them only from 11 link cycles of their own port after the CTRL flit that sets ``run``.
CONFIG packets are taken whatever ``run`` is.

Schedule entry:

==========  ===========  ==================================================================
Bits        Field        Meaning
==========  ===========  ==================================================================
15:0        chunk        chunk number, carried in every header of the chunk
23:16       words        number of words in the chunk, minus one (1 to 256 words)
25:24       role         0 SINGLE, 1 FIRST, 2 MIDDLE, 3 LAST
63:26       reserved     written as 0
==========  ===========  ==================================================================

Entries are taken in order, and the schedule of every package in a ring lists the chunks in the same order.

Data flow and ordering
----------------------

Every chunk passes through three phases, local reduce, ring and multicast, and the engine runs them on consecutive chunks at once.
In steady state one chunk is in multicast, one on its gather lap, one on its reduce lap and one in local reduce, and chunks that wait between phases keep their place.
The scheduler keeps up to eight chunks in flight, one row each in its entry table, and reads an entry no earlier than the entry before it enters local reduce (entry 0 when the run starts).
Result banks are handed out strictly in schedule order: the oldest chunk that needs a bank gets the next free one, so younger chunks never hold all four banks while an older one waits.
A reduce bank is freed once its last word has been read for the reduce lap, and a result bank after its last reader.

Local reduce
~~~~~~~~~~~~

Each of P0 to P5 receives one DATA packet of the chunk, with the chunk number and word count of the current local entry.
Word ``w`` of the six packets is summed lane by lane in the fixed order ``((((d0 + d1) + d2) + d3) + d4) + d5``, each add in BF16 with round to nearest even.
The words of the six ports need not arrive in step, because each add waits for both of its operands.

Ring
~~~~

The entry's role decides what the ring ports do.

=======  ===============================================  ====================================================
Role     Reduce lap                                       Gather lap
=======  ===============================================  ====================================================
SINGLE   none; the local sum is the global sum            none
FIRST    P7 sends REDUCE with the local sum               P7 receives GATHER, which is the global sum
MIDDLE   P6 receives REDUCE; P7 sends the received        P7 receives GATHER and P6 forwards it unchanged
         words plus the local sum (received + local)
LAST     P6 receives REDUCE; received + local is the      P6 sends GATHER with the global sum
         global sum
=======  ===============================================  ====================================================

The sum order in the ring is therefore ``(((s_first + s_2) + s_3) + ...) + s_last``, with each package's local sum as the right operand of its own add.
P7 sends REDUCE packets, and P6 sends GATHER packets, in schedule order.
P6 expects REDUCE packets, and P7 expects GATHER packets, in schedule order, counting only the entries whose role uses that port.
A LAST package whose gather lap is ready while P6 still forwards an earlier chunk's GATHER packet waits, with the global sum held in its result bank.

A FIRST or MIDDLE package takes a chunk's GATHER packet from the time the chunk's reduce lap starts, and a GATHER word never overtakes the REDUCE word of the same index.
The result bank of a LAST chunk has two readers, P6's GATHER transmit and the multicast, and is freed after the later of the two.

Multicast
~~~~~~~~~

Once a chunk's global sum is complete in the engine, P0 to P5 each send one RESULT packet with the chunk number and the word count.
The six packets carry the same words.
A word is offered to all six transmit FIFOs at once, and the next word follows when all six have taken it, so a slow die holds back the others.
Chunks are multicast, and their CHUNK_DONE events posted, in schedule order.

Outcome where requests meet
---------------------------

=====================================================  ==================================================================
Case                                                   Outcome
=====================================================  ==================================================================
A CONFIG write and a scheduler read of the same        The write goes first, and the read stalls one cycle and then sees
schedule macro in one cycle                            the new data.
Two ports deliver configuration writes in the same     The decoder takes them round robin, from the port after the last
cycle                                                  served. Writes to one address land in that order, and the last one
                                                       stays.
A configuration write to SCHEDULE[n] while entry n     Allowed. The scheduler reads each entry once, when the entry
is in flight                                           before enters local reduce (entry 0 when the run starts). A later
                                                       write takes effect on the next run.
Two writers into the result pool                       Each chunk gets its own bank of the four, so two writers never
                                                       share a bank. Banks are handed out in the order in which chunks
                                                       need them.
A header whose type, chunk or count differs from the   The header and its data flits are discarded, their credits are
one the port expects next                              returned, and a HEADER_ERROR event names the port and the received
                                                       chunk. The port then waits for the expected packet.
A header that arrives before the engine expects it     The port holds it in its FIFO until the scheduler reaches it, so
                                                       the link backs up.
A malformed, RESULT or unknown header that reaches     It may raise HEADER_ERROR or be discarded with no event. Outside
its port from 3 link cycles before to 11 after the     that window it is judged by the new value of ``run``.
CTRL flit that sets or clears ``run``, counted in
link cycles of the header's own port and with no
other port delivering configuration writes
Link reset of port i in the middle of a chunk          See Resets.
=====================================================  ==================================================================

Resets
------

There are nine reset domains: the core (``core_rst_n``) and the link side of each port (``p<i>_lnk_rst_n``).
Each reset is asserted and released through a two-flop synchronizer in every clock that it reaches, because every flop behind it has a synchronous reset.
No port takes or sends a flit, nor grants a credit, while either side of it is in reset.

The core side of a port passes a core reset to the link side as a request.
The link side clears its FIFO pointers and echoes the request back.
A side starts to move flits and credits only when its own reset input is released, the link side has echoed the core side's latest request, and the other side has left its own reset.
``lnk_clk_ready`` rises once the link side has left its own reset, whatever the core side does, and the port grants credits and moves flits only once both sides are out of reset.
The request and the echo are toggles, so a second core reset that arrives before the first is answered is not lost.
A link reset clears the whole port, so it reaches the core side as a level instead.
The level holds the core side in reset, with its FIFO pointers cleared and both toggles at 0, until the link clock runs again after the release.
The toggles therefore need no other reset, and a core reset alone leaves the link side's state as it is.
``core_rst_n`` is held low for at least two ``core_clk`` cycles.

At power-up both resets are low while the clocks start, and the flops may start in any state.
The power-up reset counts as a fall of every ``lnk_rst_n`` and of ``core_rst_n``, and the resets may then be released in any order.

Link reset of one port alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``p<i>_lnk_rst_n`` falls, the port's selected link clock keeps running for eight edges, so that the reset reaches every link flop, and ``rx_credit``, ``tx_valid`` and ``lnk_clk_ready`` are low before the clock stops.
At power-up these three outputs are low within eight edges of the clock that ``lnk_rate`` selects, whatever state the port starts in, and the port stops its link clock only after the link side has been seen in reset with the three outputs low.
The reset clears the link side of the port, both FIFOs on both sides, the receive credits that the controller holds, the transmit credits that the port holds and the packet framing.
``lnk_rst_n`` is held low for at least twelve edges of the clock that ``lnk_rate`` selects.
While it is low the mux gives its turn to the clock that ``lnk_rate`` selects, so if the clock is stopped for a rate change when ``lnk_rst_n`` falls, the port runs that clock until the link side has been clocked in reset.
At power-up the full-rate gate can also open in reset while the mux's start flag holds its power-up value, and a synchronizer or enable of the mux that powers up holding the other clock's turn can open that clock's gate in reset, so the three outputs can then change on the edges of the clock that ``lnk_rate`` does not select.
Once ``lnk_rst_n`` is high again the full-rate gate opens first, at either rate, and the link side leaves reset on ``lnk_f_clk``.
At compatibility rate the port then changes to ``lnk_c_clk`` with ``lnk_clk_ready`` still low.
``lnk_clk_ready`` rises on the clock that ``lnk_rate`` selects, and the port starts to grant receive credits once both sides are out of reset.
At full rate, the first edge of ``lnk_f_clk`` that samples ``lnk_clk_ready`` high is the 24th after the release: two edges synchronize the release, six are the stop delay, one opens the gate, seven are start edges, two bring the start into the link side, one sets its reset flag, and the last of four settling edges raises ``lnk_clk_ready``.
The core side of the port leaves reset only after the link side has been clocked in reset.
After a link reset the port runs on the clock that ``lnk_rate`` selects, and a rate change in progress is dropped.
The controller ignores ``rx_credit`` and ``tx_valid`` from the fall of ``lnk_rst_n`` until it samples ``lnk_clk_ready`` high, and does not change ``lnk_rate`` in that time.

If the schedule is running, the top sees the port go into reset, abandons every chunk in flight, posts one PORT_RESET event with the port number and the chunk and index given in Events, and clears ``run``.
Every other port discards the rest of any packet in progress and every packet after it until the schedule starts again.
Transmit packets that the other ports have started are completed with zero data flits, so the far side keeps its framing.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the top, the control register (``run`` is 0) and the core side and FIFO pointers of every port.
The schedule memory keeps its contents.
It does not clear the link-side credit counts or framing, because the controllers do not see a core reset.
Flits that arrive while the core side is in reset are discarded, and each one frees the credit that it used.
For a link controller the core reset ends 24 link cycles after ``core_rst_n`` rises, which covers the synchronizers and the handshake between the two sides at either rate.
From then on the port grants credits for every free entry, as the controller's count allows, and it takes the first whole packet that starts in that cycle or later.
A packet that starts within 12 link cycles of the rise is discarded whole, and one that starts later but before the 24th cycle may be discarded or taken, since the link side comes up 15 to 21 link cycles after the rise.
A controller that waits the 24 cycles sees neither case.
After release the link side first completes a transmit packet that was cut by the reset with zero data flits, and then sends new packets.
A packet whose last data flit leaves in the cycle in which the reset reaches the link side is complete and gets no zero flits.

Internal bus between a port and the top
---------------------------------------

Every core-side pin of a port partition is driven from a flop and sampled into a flop at the partition edge.
A bus with valid and ready transfers a word in a cycle in which both are 1, and both sides drive their handshake outputs from flops.

=============================  =========  ================================================================
Partition pin                  Direction  Function
=============================  =========  ================================================================
``core_sum_valid``             out        sum word valid
``core_sum_data[255:0]``       out        own word plus operand, or own word alone
``core_sum_ready``             in         the top takes the sum word
``core_opd_valid``             in         operand word valid
``core_opd_data[255:0]``       in         operand from the top (the previous port's sum, or the local sum
                                          from the reduce set)
``core_opd_ready``             out        the port takes the operand
``core_tx_valid``              in         transmit flit valid
``core_tx_data[255:0]``        in         transmit flit
``core_tx_hdr``                in         the flit is a header
``core_tx_ready``              out        the transmit FIFO takes the flit
``core_hdr_valid``             out        one-cycle pulse: a header was taken or discarded
``core_hdr_error``             out        with ``core_hdr_valid``: the header was discarded
``core_hdr_type[3:0]``         out        with ``core_hdr_valid``: received type
``core_hdr_chunk[15:0]``       out        with ``core_hdr_valid``: received chunk
``core_cfg_valid``             out        configuration write valid
``core_cfg_addr[15:0]``        out        register address
``core_cfg_data[63:0]``        out        register data
``core_cfg_ready``             in         the decoder takes the write
``core_ctl_valid``             in         descriptor of the next packet that the port is to accept
``core_ctl_type[3:0]``         in         expected type
``core_ctl_chunk[15:0]``       in         expected chunk
``core_ctl_count[8:0]``        in         expected number of data flits
``core_ctl_add``               in         1: sum = own word + operand; 0: own word passed bit-exact
``core_ctl_ready``             out        the port takes the descriptor
``core_ctl_discard``           in         discard every DATA, REDUCE and GATHER packet (``run`` is 0)
``core_stat_up``               out        both sides of the port are out of reset
=============================  =========  ================================================================

The top hands the port one descriptor (``core_ctl_*``) for every DATA, REDUCE or GATHER packet that the port is to accept, in the order of the packets.
The header unit holds two descriptors, and the input register slice of ``core_ctl_*`` up to two more, so the next one is in place before a packet ends and packets pass back to back.
When a DATA, REDUCE or GATHER header reaches the head of the receive FIFO, the port compares it with its oldest descriptor and retires that descriptor if they match.
While it holds no descriptor, such a header waits at the head of the FIFO, unless ``core_ctl_discard`` is 1.
``core_ctl_discard`` is a level, and while it is 1 the port also drops every descriptor it holds, drops the operand words it holds, and takes and drops every word offered on ``core_opd_*``.
A DATA, REDUCE or GATHER header dropped while ``core_ctl_discard`` is 1 gives no ``core_hdr_valid`` pulse.
A malformed header, or one of type RESULT or of an unknown type, gives its pulse with ``core_hdr_error`` at 1 whatever ``core_ctl_discard`` is, and the top ignores a port's header pulses while its discard to that port is set, so that such headers raise no event while ``run`` is 0.
After any reset of the core side, ``core_hdr_error``, ``core_hdr_type`` and ``core_hdr_chunk`` are 0 until the next header.
Every ``core_ctl_*`` input is sampled into a flop at the partition edge like the other core-side pins.
``core_ctl_ready`` may be 1 in the first cycle of ``core_ctl_valid``, and a descriptor reaches the header check two cycles after its transfer.
The sum words of a packet leave on ``core_sum_*`` in order, and with ``core_ctl_add`` at 1 each one waits for its operand word on ``core_opd_*``.
CONFIG packets are unpacked whatever ``core_ctl_*`` say.
The partition's link pins are ``lnk_f_clk``, ``lnk_c_clk``, ``lnk_rate``, ``lnk_rst_n``, ``lnk_clk_ready``, ``lnk_rx_valid``, ``lnk_rx_data[255:0]``, ``lnk_rx_credit``, ``lnk_tx_valid``, ``lnk_tx_data[255:0]`` and ``lnk_tx_credit``, wired to the top's ``p<i>_`` pins of the same function (``p3_rx_data`` to ``lnk_rx_data`` of P3).
Its other pins are ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``.
The top drives each partition's ``core_rst_n`` from a register of its core reset tree, one core cycle behind the synchronizer, so that pin is synchronous to ``core_clk``.
In scan shift the top's test mux puts ``scan_clk`` on every partition's ``core_clk`` pin, and each partition's own test mux puts its ``core_clk`` pin on the link tree.
