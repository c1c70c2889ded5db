Protocol models
===============

The link protocol and the chunk scheduler are checked with three small Murphi models before their RTL is written.
The link model follows one port and its link controller edge by edge through credits, both resets and the rate change.
The ring model follows REDUCE and GATHER packets between two packages.
The scheduler model follows the scheduler cycle by cycle with its bank tables, reader counts and chunk roles.
Each model runs at the smallest size at which requests still collide, and a message that a state does not expect is an error.

``make model`` runs every configuration with rumur (Debian package ``rumur``) on two threads, compiles the generated verifier with ``cc -O2 -mcx16`` and stops any run after five minutes.
The target fails when rumur is missing, a constant it sets does not exist, a run times out or crashes, or a verdict differs from the expected one.
Sources are in ``model/murphi`` and the generated files and logs go to ``build/model``.
Each model takes its rules as constants, and a run overrides them, so one file serves both the rule as the interface specification states it and the rule taken out.

Results
-------

The figures below come from one ``make model`` run on two threads (commit 4c86e08 with the eight-slot scheduler model), which took 13 minutes while layout runs shared the machine.
A run expected to fail is a control: a rule is taken out, and the check must catch it.
The three runs ``link_no_reset_handshake``, ``link_no_rate_hold`` and ``link_no_reset_width`` each take out one rule that the models found missing and that the interface specification now states (see Findings).

=============================  ======  ========  =========  =====  ===================================================
Run                            Expect  Verdict   States     Time   First error
=============================  ======  ========  =========  =====  ===================================================
link_rx_resets                 pass    pass      540,320    44 s
link_tx_resets                 pass    pass      624,491    35 s
link_rx_rates                  pass    pass      8,633      1 s
link_tx_rates                  pass    pass      12,209     1 s
link_rx_mixed                  pass    pass      236,106    15 s
link_tx_mixed                  pass    pass      296,111    20 s
link_both_rates                pass    pass      556,801    44 s
link_both_reset                pass    pass      3,109,911  223 s
link_no_reset_handshake        fail    fail      16,626     0 s    transmit read of an empty entry
link_no_rate_hold              fail    fail      14,817     2 s    liveness: credits never return
link_no_reset_width            fail    fail      39,708     0 s    lnk_clk_ready fell without a rate change or reset
link_no_reset_edges            fail    fail      3,929      0 s    lnk_clk_ready fell without a rate change or reset
link_reset_edges               pass    pass      709,409    62 s
link_no_rate_quiet             fail    fail      4,531      0 s    flit while the controller ignores the port
ring                           pass    pass      26,404     0 s
ring_no_pool_check             fail    fail      6,460      0 s    no result bank beyond the pool
sched                          pass    pass      363,886    35 s
sched_full_table               pass    pass      1,368,530  118 s
sched_no_gather_order          fail    fail      3,622      0 s    GATHER packets leave P6 out of schedule order
sched_no_p6_reader             fail    fail      3,435      0 s    bank read by a chunk that does not own it
sched_no_pool_order            fail    fail      423,459    30 s   deadlock
sched_table_fills              fail    fail      58,302     3 s    the table holds eight chunks
=============================  ======  ========  =========  =====  ===================================================

State counts of a failing run vary a little between runs, because two threads race to the first error.

Link model
----------

The link model (``link.m``) holds one port with its receive FIFO, its transmit FIFO and its link controller.
A rule is one rising edge: of the link clock for the port's link side and the controller together while the gate is open, of the controller's own clock alone while the gate is closed, or of ``core_clk``.
Edges of the two clocks interleave freely, so every ratio and phase of the link and core clocks is covered.
Each edge updates all flops of its domain from the values before the edge, and each synchronizer is one flop, which keeps the order of events and drops only their latency.
Words are sequence numbers modulo 4, and a packet is one header (even number) and one data word (odd number).
DEPTH is 2 for both FIFOs and the controller's buffer holds 2 flits, so a credit returns while the next flit is in flight.
The controller sends, returns credits and drains its buffer at will, the top pushes and pops at will, and resets and rate changes happen at any edge.

The model checks ownership, data, order and progress.
No flit is captured without a credit, and no entry is written while it holds an unread word.
The controller never holds more than DEPTH credits, and the port never holds more transmit credits than the controller's buffer has entries.
Outside a reset, the credits, the flits in flight and the occupied entries add up to at most the buffer size.
Every word reaches the other side once and in order, and a packet that a reset cuts ends with a padding flit or is dropped whole.
No entry that both sides cleared in a reset is read afterwards.
The controller sees no flit or credit between the fall and the rise of ``lnk_clk_ready``, and ``lnk_clk_ready`` never falls unless the controller is changing the rate or resetting the link.
From every state, a state is reachable in which both FIFOs are empty and every credit is back with its owner.

The model leaves out the pointer code (a pointer is sampled whole), metastability, the synchronizers' second flop, header checking against descriptors, the events and the abandonment of the chunk in the top.
The second flop delays the port's reaction to ``lnk_rst_n`` by one more edge than the controller's, so a short link reset leaves a wider window than the model shows in which the controller can sample ``lnk_clk_ready`` high from before the reset.
The minimum length of ``lnk_rst_n`` that the interface specification now states closes that window as well.
To stay within five minutes, a run allows two resets, two rate changes, or one of each, and the runs with two resets or with a reset and a rate change carry traffic in one direction only.
Traffic in both directions with two resets and two rate changes ran past five minutes (more than 17 million states) and is not checked.
``link_both_reset`` takes about three quarters of its five minutes, so a busy machine can push it over.

Ring model
----------

The ring model (``ring.m``) follows packets between package A, which is FIRST, and package B, which is LAST, for three chunks of two words.
REDUCE flits travel from A's P7 to B's P6 and GATHER flits from B's P6 to A's P7, each direction with 2 credits.
Each flit carries the set of local sums it contains, so a missing or doubled add shows up as a wrong set.
The result pool is cut to two banks a package, because with four banks and three chunks no header ever waits for a bank.
B sends GATHER words as soon as they are summed, and each package's multicast reads a word as soon as it is written.

The model checks that credits plus returns plus flits in flight equal DEPTH on both links, that each port receives exactly the header and word it expects next, that each global sum holds both packages' local sums, that no package holds more banks than its pool, and that every chunk reaches both packages' dies.
It leaves out resets, rate changes, roles other than FIRST and LAST, the second ring link pair, and the arithmetic of the add.

Scheduler model
---------------

The scheduler model (``sched.m``) follows the scheduler one rule a core cycle, with the eight chunk slots of the RTL.
Each schedule entry's role is chosen when the entry is read, from SINGLE, FIRST, MIDDLE and LAST, so every mix of roles is covered.
The model keeps the scheduler's tables: eight chunk slots, one pointer each for entry read, local reduce, reduce lap, gather lap, multicast and retirement, the reduce set of two banks and the result pool of four banks, each bank with its owner, its reader count and the chunk and kind of sum in each word.
An entry is read once the entry before it has left local reduce and fewer than eight chunks are in flight, and a chunk gives up its slot when the multicast and the gather lap have both passed it.
The RTL fetches an entry while the one before it is still in local reduce, and the model reads it when local reduce moves on, which is the first time the RTL uses it.
Result banks go out in schedule order, one a cycle, and the lowest free bank goes to the oldest chunk in flight that has none.
A SINGLE chunk asks for its bank in local reduce and a LAST chunk on its reduce lap.
A FIRST or MIDDLE chunk asks once its reduce lap has sent the first word, because the model does not separate the REDUCE header, after which the RTL asks, from that word.
Every cycle takes five free inputs: a word from the dies' chain, a step of the reduce lap (the upstream REDUCE word together with P7's credit), a GATHER word on P7, P6's credit, and the six dies taking a multicast word.
A GATHER word of a chunk arrives only after this package has sent the REDUCE word of the same index.
The stalls are the ones the plan states: an entry waits for a free slot, local reduce waits for a reduce bank, a chunk waits for its turn and a free result bank, and a phase waits for its input word or its transmit credit.
The only bypass is word-by-word cut-through between phases of one chunk.

The model checks that no entry is read into a slot that a chunk still holds, and that a bank is claimed only when free, written only by the chunk that owns it and only once per word, read only after the word was written and by its owner, and freed only by its last counted reader.
Each multicast word must hold the global sum of the chunk and word expected next, so every chunk reaches the multicast exactly once and in schedule order.
GATHER packets leaving P6 must come in schedule order over the chunks whose role is MIDDLE or LAST, without interleaving.
Pointers and word counts only grow, so the check for deadlock (a state in which no input changes anything) also shows that every schedule completes.
The model leaves out packet headers, descriptors, configuration writes, the event queue and resets, and it lets the multicast start before a chunk's sum is complete, which covers the specified behaviour as one of its timings.
It also frees banks in the cycle of their last read, while the RTL takes releases one cycle late, which only makes a bank free later.

Sizes
~~~~~

A full table of eight chunks with every role does not fit in five minutes, even at one word a chunk, so the scheduler is checked in two passing runs.

=====================  ======  =====  ===========================  ==========================================
Run                    Chunks  Words  Roles                        Reaches
=====================  ======  =====  ===========================  ==========================================
``sched``              5       2      SINGLE, FIRST, MIDDLE, LAST  more chunks in flight than result banks
``sched_full_table``   9       1      SINGLE, FIRST, LAST          a full table and the reuse of a slot
=====================  ======  =====  ===========================  ==========================================

In ``sched``, five chunks are one more than the pool has banks, so chunks wait for banks and the order of hand-out decides whether the schedule completes, but the table never fills.
Nine chunks are the fewest with which an entry waits for a slot and then takes it over.
``sched_table_fills`` claims that the table never holds eight chunks and fails, which shows that ``sched_full_table`` does reach a full table.
In its counterexample entry 0 is SINGLE and entries 1 to 7 are FIRST, and GATHER of chunk 1 does not arrive.
Chunk 0 retires and entry 8 is read into slot 0, so eight chunks are in flight.
Chunk 1 holds a result bank and waits for its GATHER, chunks 2 to 5 have finished their reduce lap and wait for the gather lap without a bank, chunks 6 and 7 hold the two reduce banks, and chunk 8 waits for its turn at the pool.
This is the case of row L4 of the design review.

The two cuts in ``sched_full_table`` keep every way in which chunks use slots and banks.
A chunk claims and frees its slot and each of its banks once, whatever its length, so the word count matters only within a chunk and between two chunks on P6 (cut-through between phases, word order, and GATHER packets that must not interleave).
``sched`` covers those with two words.
With the order rule in force, a MIDDLE chunk acts on the tables like a FIRST chunk.
Its gather lap also needs P6's credit, but that free input only adds stalls that the GATHER input already gives, and P6's own state is read by the checks alone.
Leaving MIDDLE out therefore drops only the P6 checks on MIDDLE chunks, which ``sched`` makes.

Two further measures make every scheduler run smaller or faster without changing what it checks.
The banks of a set are identical, so a state is stored with its banks renumbered in the schedule order of their owners, which cuts the state count about three times for five chunks and more than nine times for nine.
Counterexample traces show the renumbered banks, so a chunk's bank number can change from one step to the next.
An input that no phase can take in a state is held low, because setting it gives the same next state.
This halves the rules fired, and the state count stays the same.

Not covered are eight chunks in flight with two words a chunk or with MIDDLE entries, and schedules longer than nine entries.
Nine chunks of one word with every role had explored 4.8 million states after five minutes, with about half a million still queued, and the run was stopped.
Six chunks of two words with every role pass (1,356,891 states in 156 s), but the run is not part of ``make model``, because the two runs above already cover its slot and bank cases.
Only slot 0 is reused, by the ninth entry, and the reuse of the other slots under the same rule is not run.

Findings
--------

Order of the two sides in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``link_no_reset_handshake`` fails, with a core reset or with a link reset, depending on which error the two threads reach first.
The interface specification as first written required that no port moves a flit while either side of it is in reset, but each side learned of a reset only through its own synchronizer of the reset pin.
It ordered the core side's release after the link side's for a link reset, and it stated no order for a core reset and no way for the link side to know that the core side had acted.
With a core reset the counterexample takes nine steps:

1. The link is up and ``core_rst_n`` falls.
2. The link side samples the reset and clears its transmit read pointer.
3. In the core side's last cycle before the reset acts, the top writes a header into transmit entry 0, so the write pointer is 1.
4. ``core_rst_n`` rises.
5. The link side leaves reset.
6. The link side samples the write pointer 1.
7. The core side applies its reset, and the write pointer goes to 0.
8. The link side sends entry 0, the word from before the reset, and its read pointer goes to 1.
9. The read pointer is now one ahead of the write pointer, so the link side reads entry 1, which was never written.

With a link reset the steps are the same in another order.
``lnk_rst_n`` falls, the top writes entry 0 in the core side's last cycle before the reset acts, the link side applies the reset and stops its clock, ``lnk_rst_n`` rises, and the link side leaves reset and samples the write pointer 1.
Only then does the core side apply the reset, and the link side sends entry 0 and reads the unwritten entry 1 while the core side is still in reset.

With the reset handshake that the interface specification now states (``HANDSHAKE``), ``link_rx_resets``, ``link_tx_resets`` and ``link_both_reset`` pass with resets of either kind at any edge.
A first version of the handshake, in which the core side waited for an acknowledge level, failed when a second reset came before the first acknowledge had dropped, because the core side took the old acknowledge for the new reset.
The handshake therefore uses a toggle that the link side echoes.

Bench test: with transmit traffic on P0 at full rate, pulse ``core_rst_n`` for three core cycles so that its release falls within one link cycle of the top's last transmit write, and repeat with ``lnk_rst_n`` timed the same way against the core side's last write.
After release, the test checks that P0 sends only a padding completion of the cut packet and then whole new packets, that no word written before the reset leaves the port, and that an access in the first cycle after release goes through.

Rate change back
~~~~~~~~~~~~~~~~

Run ``link_no_rate_hold`` fails.
The controller changes ``lnk_rate`` and changes it back before the port's synchronizer has sampled the first change.
The port sees no change, so ``lnk_clk_ready`` never falls, while the controller waits for it to fall and sends no flit and no credit from then on.
The link stops for good with words in the transmit FIFO.
The controller cannot see when the port takes up a change, which is why the interface specification has it hold ``lnk_rate`` until it samples ``lnk_clk_ready`` high on the new clock.

Bench test: the controller model changes ``lnk_rate`` and changes it back once ``lnk_clk_ready`` has fallen, with traffic in both directions.
That change back is outside what the interface specification allows, so the test accepts either a rise of ``lnk_clk_ready`` on the clock of the change back or a rise on the other clock followed by a second fall and rise, and it fails if ``lnk_clk_ready`` has not fallen within 16 link cycles of a change.

Link reset during a rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``link_no_reset_width`` fails.

1. The controller changes ``lnk_rate``, and before the port has dropped ``lnk_clk_ready``, ``lnk_rst_n`` falls.
2. The controller resets, forgets the rate change and starts with no credits.
3. The port's link side samples the reset and its new ``lnk_rate``, and ``lnk_rst_n`` rises before the clock stops.
4. The link side applies the reset, keeps its old clock, and raises ``lnk_clk_ready``.
5. The controller samples ``lnk_clk_ready`` high and resumes.
6. The port then carries out the rate change it had sampled, and ``lnk_clk_ready`` falls while the controller is not changing the rate, which the controller does not expect.
7. A transmit credit that the controller sends after this point reaches a stopped clock and is lost, so the credits never all return.

The eight edges that the clock runs after ``lnk_rst_n`` falls do not prevent this, and the interface specification therefore sets a minimum length of ``lnk_rst_n`` and drops a rate change in progress.

Bench test: start a rate change on P6 under traffic, assert ``lnk_rst_n`` one link cycle after the change, before ``lnk_clk_ready`` falls, hold it low for at least twelve link cycles, and check that the port comes back on the clock that ``lnk_rate`` selects with one rise of ``lnk_clk_ready``, no later fall, and credits counted from zero.

Controls
~~~~~~~~

``link_no_reset_edges`` stops the clock at the fall of ``lnk_rst_n``, before the link side has been clocked in reset.
``lnk_clk_ready`` then stays high from before the reset, the controller takes it as the end of the reset, and it falls later when the reset finally acts.
``link_reset_edges`` is the same run with the eight edges, and it passes, so with the reset handshake and no rate change the eight edges are enough.
Bench test: pulse ``lnk_rst_n`` on P3 in mid-traffic, check that ``lnk_clk_ready`` is low before the link clock stops, and check an access in the first cycle after ``lnk_clk_ready`` rises.

``link_no_rate_quiet`` lets the port launch flits until its gate closes.
A flit launched after ``lnk_clk_ready`` fell is one the controller ignores, so the word is lost, and a flit frozen on the pins would be taken twice.
Bench test: the rate switch of every port in both directions under sustained traffic, with the controller model failing on any flit or credit between the fall and the rise of ``lnk_clk_ready``.

``ring_no_pool_check`` lets a header claim a result bank when none is free, and the pool invariant catches it.
Bench test: the ring workload with a slow die on P0 that holds back the multicast, checked word by word against the reference model.

Gather order
~~~~~~~~~~~~

``sched_no_gather_order`` lets a LAST chunk start its GATHER on P6 as soon as its global sum has a word, as the plan's description of the LAST role reads.
The model finds the hazard in five core cycles.

1. Entry 0 is read as MIDDLE. Its two local words are summed, and its reduce lap sends both words on P7.
2. Entry 1 is read as LAST. Its local words and the upstream REDUCE word 0 give global word 0 in a result bank.
3. GATHER of chunk 0 has not yet arrived on P7.
4. P6 has a credit and starts GATHER of chunk 1, ahead of chunk 0, which the upstream package expects first.

This is the case of five packages at 20 link cycles a hop in which chunk A runs from package 0 to package 4 and chunk B from package 2 to package 1.
Package 1 is MIDDLE for A and LAST for B, and B's sum is ready before A's GATHER comes back.
With the rule of the interface specification (GATHER packets leave P6 in schedule order, and the finished sum waits in its result bank), run ``sched`` passes.

``sched_no_p6_reader`` does not count P6 as a reader of a LAST chunk's result bank.
The multicast's last read frees the bank while P6 has not sent the whole GATHER, and P6 then reads a bank that another chunk owns.

Bench test: the engine as package 1 with chunk A MIDDLE and chunk B LAST, B's REDUCE delivered on P6 before A's GATHER arrives on P7, P6's transmit credits held back and the dies fast.
The test checks that P6 sends GATHER of A before GATHER of B without interleaving, and that the words of B match the reference model, so B's bank was not reused.

Result banks in schedule order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sched_no_pool_order`` gives a free result bank to whichever chunk asks for one, and the model finds a deadlock in 14 core cycles.

1. Entry 0 is read as FIRST, and its local sum is written into a reduce bank.
2. P7 has no credit, so the reduce lap of chunk 0 does not start, and chunk 0 does not yet ask for a result bank.
3. Entries 1 to 4 are read as SINGLE. Local reduce gives each of them a result bank and writes its sum, so the pool is full.
4. P7's credit comes and chunk 0's reduce lap runs, but no bank is left for its GATHER.
5. The multicast waits for chunk 0, and only the multicast frees the banks of chunks 1 to 4.

The case needs five chunks in flight, so the model with four slots could not show it.
With the rule of the interface specification (the oldest chunk that needs a bank gets the next free one), chunk 1 waits in local reduce until chunk 0 has its bank, and ``sched`` passes.

The bench has no case for this yet.
The case would read entry 0 as FIRST and entries 1 to 4 as SINGLE, hold back P7's transmit credits for longer than the dies take to send chunks 1 to 4, and check that every chunk reaches the dies in schedule order.

Decisions
---------

These points were not stated by the interface specification when the models were written, and the models take them as follows.
The first three are needed for the models to pass, and the interface specification now states each of them.
For ``RATE_HOLD`` and ``RESET_WIDTH`` the wording below is the specification's, and the row says how the model differs.

=====================================  ===================================================================================
Point                                  Wording
=====================================  ===================================================================================
Reset order between the two sides      "A reset of either side is passed to the other side of the port as a request. The
of a port (``HANDSHAKE``)              side that receives it clears its FIFO pointers and echoes the request. A side starts
                                       to grant credits and move flits only when its own reset input is released, the
                                       other side has echoed the current request, and the other side is no longer in
                                       reset."
Holding ``lnk_rate`` (``RATE_HOLD``)   "The controller holds ``lnk_rate`` from its change until it samples
                                       ``lnk_clk_ready`` high on the new clock." The model's controller holds it only
                                       until ``lnk_clk_ready`` falls, and may change it back before the rise and wait for
                                       a second fall and rise, which the specification does not allow.
Length of ``lnk_rst_n`` and a rate     "``lnk_rst_n`` is held low for at least twelve edges of the clock that ``lnk_rate``
change in progress (``RESET_WIDTH``)   selects. If the clock is stopped for a rate change when ``lnk_rst_n`` falls, the
                                       port runs the clock that ``lnk_rate`` selects until the link side has been clocked
                                       in reset. After a link reset the port runs on the clock that ``lnk_rate`` selects,
                                       and a rate change in progress is dropped. ``core_rst_n`` stays low for at least two
                                       ``core_clk`` cycles." The model counts no edges, and it holds ``lnk_rst_n`` low
                                       until ``lnk_clk_ready`` is low and the port has stopped its link clock.
Controller outputs around a link       "The controller ignores ``rx_credit`` and ``tx_valid`` from the fall of
reset                                  ``lnk_rst_n`` until it samples ``lnk_clk_ready`` high, because the port's outputs run
                                       for up to three link cycles after the fall. It does not change ``lnk_rate`` in that
                                       time."
Cut transmit packet after a core       "After release the link side first completes a transmit packet cut by the reset with
reset                                  zero data flits, and then sends new packets."
Reader count of a LAST chunk's         "The result bank of a LAST chunk has two readers, the multicast and P6's GATHER
result bank                            transmit, and is freed after the later of the two."
GATHER before REDUCE has finished      "A FIRST or MIDDLE package takes a chunk's GATHER packet from the time the chunk's
                                       reduce lap starts. A GATHER word never overtakes the REDUCE word of the same index."
Reset assertion                        The interface specification and the plan assert and release every reset through a
                                       two-flop synchronizer, and the models follow them.
=====================================  ===================================================================================

With eight slots, up to eight chunks are in flight against four result banks, so chunks do wait for a bank, and the order of hand-out decides whether the schedule completes (see Result banks in schedule order).
