Ring throughput and FIFO depth
==============================

The workload run measures ``ring_permille``, the flits that P7 sends per thousand of its own link cycles, with the engine as a MIDDLE package, back-to-back 256-word chunks and every port at full rate.
The specification's limit is 1000.

The first workload runs gave 952.
The bench's downstream neighbour returned each GATHER packet only 16 cycles after the whole REDUCE packet had arrived, which is slower than a LAST package that streams its gather lap, and P7 then idled for up to 69 cycles a chunk.
The neighbour model now starts the GATHER packet 31 link cycles after the REDUCE header (the two-package round trip of the design review), never ahead of the REDUCE word of the same index.
With it the run gives 1000, with P7 idle for 5 and 1 link cycles in the first two chunks and for none afterwards.
The window starts at the third chunk's header; started at the second chunk it gives 999, because of a single P6 credit stall in that chunk while the upstream neighbour runs ahead.

A separate cause shows only in a ring of real engines.
There a FIRST package's chunk lives for about five chunk times, because the LAST package waits for its whole reduce lap before it starts the gather lap, while the top's entry table held four chunks (design review L4).
A three-engine ring simulated by the top's engineer outside the repository, with a simplified port, sent 872 flits per thousand; with the eight-row table and in-order result banks (commit 4fae086) it sent 999.
The bench's workload, as a MIDDLE package with a cut-through neighbour, does not show this cause, and gives 1000 with either table.

=====================================================  ===============
Run                                                    ring_permille
=====================================================  ===============
Workload, first neighbour model, four-row table        952
Workload, cut-through neighbour, four-row table        1000
Workload, cut-through neighbour, eight-row table       1000
Workload, eight-row table, ``DEPTH`` 6 study           858
=====================================================  ===============

The four-row figure of 1000 comes from the current bench run on the top of commit 1e74da0.
The ``DEPTH`` 6 study is the workload run with ``DEPTH`` set to 6 in a copy of the two port wrappers and of the bench's depth constant, outside the repository.
Its receive credit loops averaged 7.0 to 8.0 link cycles, against the six credits, so P7 idled for about 42 cycles in every 299-cycle chunk.
The plan's estimate of about 0.9 of full rate for ``DEPTH`` 6 is therefore a little optimistic, since the measured loop is longer than the plan's 6.8 cycles.
The bench has no run that follows a ring of real engines, which is an open gap.
