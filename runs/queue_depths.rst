==========================================
Queue Depths and Head FIFO Depth
==========================================

1. Queue depths
===============

The first RTL sized the tree's input queues at 8 (lane level 2, combine
level 2) and 12 (combine lane inputs), ahead of any measurement. Simulation of
a lane with the combine then measured the credit loops at 5, 5 and 8 cycles,
and the combine's queues held about 4,100 of its 5,500 flip-flops. The depths
were set to each loop plus one entry (6, 6 and 9), which keeps one register
of margin for the top. The bench's ``workload`` and ``smallest`` runs still
give 1.0 pair per cycle with no bubble.

The table compares the placed cell counts (placement stage, SS).

=============  ==========  ==========  ==========
Level          Before      After       Plan
=============  ==========  ==========  ==========
are_lane       22,046      21,343      21,000
are_combine    21,788      18,511      18,000
=============  ==========  ==========  ==========

2. Head FIFO depth
==================

``HEAD_DEPTH`` may lie between 3 and 8 and is chosen to bring the lane
nearest its planned 21,000 placed cells. The lane was synthesized at both
candidate depths with ``flow/synth.tcl``.

============  ====================  ==========================
HEAD_DEPTH    Synthesized cells     Placed cells
============  ====================  ==========================
4             20,919                21,343
3             20,082                about 20,500 (estimate from
                                    the synthesized difference)
============  ====================  ==========================

A depth of 4 lies 343 cells from the plan and a depth of 3 about 500, so
``HEAD_DEPTH`` stays at 4. A depth of 3 was not placed.
