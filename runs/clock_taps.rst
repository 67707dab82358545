========================================
The Top's Clock: Spine and Register Taps
========================================

The seventh pass of the top (flow of commit 54022f0, 18.576 um gaps) built
one clock tree for all the top's registers, below a head buffer beside the
clock pin. On its global route the leaves (leaf buffers and clock gates
that drive registers) spread from 348 to 612 ps at SS before the balance,
and after it the stream input registers of the south-west corner still
arrived 93 ps after the mean. A clock path to ``stream[10]``'s flit gate
showed the cause: the tree builder's gate clusters ignore their diameter,
so one leaf buffer at x = 28 um drove the gates of ``stream[8]`` and
``stream[10]`` 110 um apart, behind a chain of four wire repeaters
(about 130 ps) from the tree's level above. The balance adds delay to
early leaves only, so those late leaves set the port skew from the late
side (67.6 ps at SS on the sixth pass, against 46.9 ps).

Commit c08d1e4 builds the tree the plan's clock section describes: a spine
of BUFx16f every 60 um west and east of the head along the south channel,
and at each node a tap buffer in the south channel and one in the north
channel. Each tap drives the top's registers and clock gates of its 60 um
column and half of the die, the tree builder builds a tree below each tap,
and each tap is a side of the balance with its own delay stage. The
repairs at the tree stage and the global route had put a repeater on every
60 um step of the spine (about 20 ps a step); the tree stage now takes them
off and the later repairs leave the trunk's and spine's nets alone.

Runs: ``seventh_grt`` is the seventh pass's make build; ``taps_grt`` is the
same placement (its 5_place database) taken through the tree stage and the
global route of commit c08d1e4 outside make, at 4 threads, on the same
partition views. Arrivals are at SS on the global route's parasitics,
over the top's 4,382 registers on ``core_clk``.

==========================================  ===============  ===============
Global route, after the clock balance       seventh_grt      taps_grt
==========================================  ===============  ===============
Mean arrival of the top's registers         503.6 ps         437.2 ps
Latest leaf from the mean                   +93.0 ps         +23.8 ps
Earliest leaf from the mean                 -40.5 ps         -35.5 ps
Stream flit gates from the mean             -40.5 to +93.0   -14.9 to +3.5
Partitions' registers (arrival at SS)       473 to 496 ps    426 to 439 ps
Worst setup slack                           +14.7 ps         +34.5 ps
Worst hold slack (before the ECO)           -115.5 ps        -87.0 ps
Hold TNS (before the ECO)                   -19.3 ns         -28.8 ns
Overflow of the first global route          2,669            2,950
==========================================  ===============  ===============

The stream flit gates now lead the mean, as the leaf balance asks for
their hold (30 ps lead), instead of trailing it. The latest leaves are
small leaf buffers at the die's east end (3 registers). The lower mean
arrival comes from the spine without repeaters; hold misses on the global
route grow in number, and the ECO's hold repair takes them. The first
global route overflows 281 times more, on M6 where the taps' inputs cross
the partitions beside the lanes' output repeaters. Whether the route and
the ECO close is measured by the eighth pass, which ``make signoff``
builds from a clean checkout.
