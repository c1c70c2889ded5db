Protocol models
===============

``make model`` was run on two threads after the interface specification took up the three link rules that the models had shown missing (commit 5f0afe1).
All nineteen configurations gave their expected verdict in about eleven minutes::

    link_both_reset              expect pass got pass       3109911 states  185 s
    link_no_reset_handshake      expect fail got fail         19140 states    0 s  transmit read of an empty entry
    link_no_rate_hold            expect fail got fail         14817 states    1 s  liveness property "credits return and the link drains" violated:
    sched                        expect pass got pass       1363754 states   99 s
    sched_no_gather_order        expect fail got fail          3383 states    0 s  GATHER packets leave P6 out of schedule order
    model: 0 of 19 runs did not give the expected verdict

Before that change, the three runs that check the specification as first written failed (reset order between the two sides, a rate change back, and a link reset during a rate change).
Their counterexamples are in Protocol models and rows L1 to L3 of the design review, and each became a case in the bench's reset_core, reset_link and rate_switch runs.
At that time the scheduler model still had four entry slots, while the RTL had eight (design review L4), so the in-order hand-out of result banks with eight rows was not model-checked.

Eight slots in the scheduler model
----------------------------------

The scheduler model now has the eight entry slots of the RTL and hands out result banks in schedule order.
Raising the slot count alone was not a real check, for two reasons.

The model let a FIRST or MIDDLE chunk take its result bank as soon as the reduce lap reached it, before its local sum was complete.
The RTL asks only after the chunk's REDUCE header has left P7, and the header waits for the whole local sum.
With the early claim, chunk 0 of a five-chunk schedule always had its bank before any younger chunk asked, so the order rule could not be seen to matter.
The claim now comes with the first REDUCE word, and with the order rule taken out (``sched_no_pool_order``) the model deadlocks.
A FIRST chunk waits for P7's credit while four younger SINGLE chunks take the whole pool, and the multicast then waits for the FIRST chunk.
The steps are in the Protocol models document, section Result banks in schedule order.

The other reason was size.
Eight slots only fill with at least nine chunks, and the state count grows about five times with each chunk, mostly from the role chosen for it.
Two changes make every scheduler run smaller or faster without changing what it checks.
Banks of a set are identical, so each state is stored with its banks renumbered in the schedule order of their owners.
An input that no phase can take in a state is held low, which leaves the state count as it was and halves the rules fired.
Even so, a full table with every role does not fit in five minutes, so the scheduler is checked in two passing runs, ``sched`` with five chunks of two words and every role, and ``sched_full_table`` with nine chunks of one word and no MIDDLE entries.
The Protocol models document, section Sizes, gives the argument that the two cuts of ``sched_full_table`` keep every way in which chunks use slots and banks.
``sched_table_fills`` is a control that claims the table never holds eight chunks, and its failure shows that ``sched_full_table`` reaches a full table and reuses slot 0.

All figures below come from two-thread runs on commit 4c86e08 with this change, while the layout runs shared the machine (load average about 15), so times are longer than on an idle machine.
The scheduler lines of the ``make model`` run, in which all 22 configurations gave their expected verdict in 13 minutes::

    sched                        expect pass got pass        363886 states   35 s
    sched_full_table             expect pass got pass       1368530 states  118 s
    sched_no_gather_order        expect fail got fail          3622 states    0 s  GATHER packets leave P6 out of schedule order
    sched_no_p6_reader           expect fail got fail          3435 states    0 s  bank read by a chunk that does not own it
    sched_no_pool_order          expect fail got fail        423459 states   30 s  deadlock
    sched_table_fills            expect fail got fail         58302 states    3 s  invariant "entry table never full" failed
    model: 0 of 22 runs did not give the expected verdict

The two controls from before still fail for the reasons they did at four slots.
In ``sched_no_gather_order`` a MIDDLE entry is followed by a LAST entry whose GATHER starts on P6 first, and in ``sched_no_p6_reader`` a LAST chunk's bank is freed by the multicast and taken by the next chunk before P6 has read it.

The steps that led there, with the verifier's own totals:

==========================================  =====  ======  =====  =========  ==================  =====
Model and size                              Slots  Chunks  Words  Roles      States              Time
==========================================  =====  ======  =====  =========  ==================  =====
before, ``sched``                           4      5       2      all        1,363,754           117 s
before, no order rule                       8      9       2      all        stopped, 4.0 M      120 s
late claim and order rule                   4      5       2      all        825,609             88 s
same, with idle inputs held low             4      5       2      all        825,609             66 s
same                                        8      5       2      all        1,184,776           89 s
same                                        8      6       2      all        5,773,779           383 s
same                                        8      9       1      no MIDDLE  stopped, 12.8 M     300 s
with banks renumbered (``sched``)           8      5       2      all        363,886             35 s
same                                        8      6       2      all        1,356,891           156 s
same (``sched_full_table``)                 8      9       1      no MIDDLE  1,368,530           118 s
same                                        8      9       1      all        stopped, 4.8 M      300 s
==========================================  =====  ======  =====  =========  ==================  =====

A stopped run gives the states explored when it was stopped, and the run with every role and nine chunks still had about half a million states queued.
Holding idle inputs low took the four-slot run from 26,578,572 to 12,995,843 rules fired, and the state count stayed at 825,609.

Still open:

- A full table with two words a chunk or with MIDDLE entries is not checked, and neither are schedules longer than nine entries, so only slot 0 is seen reused.
- The model asks for a FIRST or MIDDLE chunk's bank with the first REDUCE word, while the RTL asks after the REDUCE header, so a claim between the two is not modelled.
- The bench has no case for the deadlock that the order rule prevents.
- ``make model`` now takes about 13 minutes on a loaded machine, and ``link_both_reset`` still takes three quarters of its five minutes.
