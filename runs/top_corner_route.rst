Global route of the top's southwest corner
==========================================

The design review (R8) asks for a global route of the top's floorplan with the partitions' nets alone, showing no overflow in the southwest corner, where the P3 to P4 hop of the reduce chain turns.
The first floorplan put partial placement blockages in the channels between the two macros of each staging bank.
Its corner route failed with an overflow of 804, and 33 of the 62 congested gcells lay in the corner window.
The congested gcells had no capacity at the partitions' pin edges, not in the bank channels, because the partial blockages packed the repair buffers against the partitions.

Soft blockages replaced the partial ones, so the channels stay free for the legalizer and hold buffers without crowding the partition edges.
With them the corner route of 9,611 partition nets over five congestion iterations gave no overflow, no congested gcell, and none in the corner window (0 to 211.5 um).

==========================  ===========  ===========
Figure                      Partial      Soft
==========================  ===========  ===========
Overflow                    804          0
Congested gcells            62           0
In the corner window        33           0
==========================  ===========  ===========

The check routes the partitions' nets only, and leaves the core clock to the tree.
