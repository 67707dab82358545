==============================================
SRAM Clock Buffers and the Top's West Region
==============================================

Two causes found in the first full pass, and what the runs after the fix
measured. Arrivals are at SS with placement or extracted parasitics as
stated, relative to the mean arrival at the level's registers.

1. Partition trees: SRAM clock pins
===================================

The first pass hung each SRAM's two clock pins directly on the ungated tree
net whose arrival was about 50 ps ahead of the registers' mean. A walk of
the lane's routed tree (final database and SPEF of the first pass) showed
the cause of its port-skew failure: the two level-2 nets that took the four
pins of an SRAM column (``clknet_2_1_0`` and ``clknet_2_2_0``) drove their
next buffers at +13 and +24 ps instead of about -41 ps, so the 700 or so
registers below them arrived 40 to 69 ps after the mean, while the other
3,000 arrived between -30 and 0 ps. The combine's level-1 net that took its
four SRAM pins put its leaves at +17 to +127 ps. Those late leaves held the
lane's and the combine's input-flit registers, which failed port skew
(69 and 128 ps against 46.9 ps), broke three clock slews in the combine and
missed hold on 18 of its input paths.

Each SRAM now has a buffer of its own (BUFx8) beside its halo, driving only
its two clock pins, whose input joins the tree net that gives the SRAM its
lead (flow/cts.tcl, second pass with the buffer's delay as measured).

========================================  ===============  ===============
Clock tree stage (placement estimates)    Lane             Combine
========================================  ===============  ===============
Registers' spread from the mean, before   -30 to +69 ps    up to +127 ps
Registers' spread from the mean, after    -30 to +20 ps    (see sign-off)
SRAM clock pins from the mean, after      -17 to -42 ps    -58 and -50 ps
Hold buffers after the tree, after        2,178            2,140
Hold buffers at global route, after       90               155
Hold buffers in all, before               4,170            3,567
========================================  ===============  ===============

Of the lane's 2,268 hold buffers after global route, 1,474 sit on scan
inputs (a flop's output straight into the next flop's SI), 246 on
functional D inputs, 405 ahead of port buffers and 29 on SRAM write data.
Chains stitched by place alone join flops from different leaves; that is
where most of the remaining buffers go.

2. Top: the west region
=======================

The first route of the top overflowed in its north channel between
x = 150 and 250 um, where the global-route congestion report names the
register port's read data and the stream table's counter clocks among the
multicast FIFOs and the lanes' outputs. The placed database had the register
block's registers and logic spread along the north channel from x = 50 to
200 um, though the plan puts the register port, the reset synchronizers and
the stream table in the west region.

Global route of the placed top (report stage at placement, global-route
parasitics, same route settings for all three):

==========================================  ==========  ==========  =========
Placement                                   Overflow    Setup WNS   Nets over
                                                        (ps)        the edge
==========================================  ==========  ==========  =========
Free (first pass, as routed)                2,122 [1]   --          --
Registers held in the west region           6,142       -951.5      1,466
Registers and their logic held there        1,047       -178.7      --
==========================================  ==========  ==========  =========

[1] At the global route after the tree, with the first pass's settings; the
    other two rows are global routes of the placed database.

Holding only the named registers split them from their logic, which the
placer left east of the region: 1,466 nets crossed the region's edge and
the overflow moved to the region's corners. Gathering the logic whose inputs
all come from those registers (or the register port's pins), or whose loads
all lie among them, added 3,497 cells to the 813 registers; the placement
then runs again, and the region is removed before legalization. The
remaining overflow lies in the north channel between x = 150 and 250 um,
mostly on M6.

3. Top: hold repair after the tree
==================================

A trial of the top's tree on the placed database above (old partition
views, since the partitions were still routing) balanced the top's early
leaves and then repaired hold. The repair inserted 6,064 buffers: 2,456
ahead of the stream inputs' port buffers and 1,392 more on the stream input
registers' D pins, and 1,610 on the scan inputs of the multicast FIFO
entries. The stream inputs' hold is measured from the reference register of
the mean arrival, with no common-path credit, so each carries the OCV of
the whole insertion (about 30 ps at FF). The global route after the tree
then overflowed 6,783 times, mostly around the combine (report of the
router, all layers), and held -65.8 ps of hold after its own setup repair.
Stopping the stream input registers' leaves 20 ps short of the mean saved
96 of the buffers.

This pass therefore builds the top's tree without hold repair and leaves
its hold to an ECO on the routed database.
