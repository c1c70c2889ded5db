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
The scheduler model still has four entry slots, while the RTL now has eight (design review L4), so the in-order hand-out of result banks with eight rows is not model-checked.
