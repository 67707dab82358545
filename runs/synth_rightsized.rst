==========================================
Synthesis after the queue depths were cut
==========================================

The node queues were cut to their measured credit loops plus one entry: the
lane's level-2 queues to 6 entries, the combine's lane-input queues to 9 and
its level-2 queues to 6. The top's multicast FIFOs no longer store the five
reserved flit bits, which the combine drives as constant 0. Every level was
synthesized again with the flow's settings unchanged.

1. Cell counts
==============

The table gives Yosys's counts before scan replacement and repair, and the
counts after placement, which include port and repair buffers but no taps.

=============  ==========  ==========  ===========  ==========  ==========
Level          Synthesis   Synthesis   Area (um2)   Placed      Placed
               before      now         now          before      now
=============  ==========  ==========  ===========  ==========  ==========
are_lane       21,612      20,919      3,838        22,046      21,343
are_combine    21,196      17,939      3,075        21,788      18,511
are_top        13,887      13,729      2,012        17,963      16,934
=============  ==========  ==========  ===========  ==========  ==========

The areas include the SRAMs (four in a lane, two in the combine). The
combine lost 3,257 cells, more than the 1,000 to 1,400 that the queue
entries alone were expected to save, and is now within 0.3% of its planned
18,000. The lane is within 0.4% of its 21,000 and the top 6% over its
13,000.

2. Not checked here
===================

Equivalence of the new netlists with the RTL is left to the sign-off run.
