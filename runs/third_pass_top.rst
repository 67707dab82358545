=============================
Third Pass of the Top
=============================

The top was built again from its synthesized netlist on the partitions'
final views of the second pass (runs/second_pass.rst), which did not change.
Three findings from the second pass's reports decided this run.

Mirrored lanes off the M5 tracks
================================

The second route's 3,644 router markers were not spread along the strip.
Sorted by place and rule, the east half held nearly all of them: 396 Rect
Only markers on M5, all at the south pins of ``u_lane2`` and ``u_lane3``,
and 883 M6 spacing markers between their north pins' vias and the M6
straps, against none at ``u_lane0`` and ``u_lane1``. A lane's pins lie on
its own M5 tracks, 12 nm in from its edge, and the top's M5 tracks start at
12 nm as well, so an R0 lane lands on them while a lane mirrored about the y
axis lands 24 nm off, half a pitch. The check of pin centres against the
top's grid::

    u_lane0   R0  centre mod 48 nm: 12   (track origin 12)
    u_lane2   MY  centre mod 48 nm: 36

The floorplan now measures each copy's first signal pin against the top's
grid and shifts the copy by the difference, 24 nm for both mirrored lanes.

The top's clock tree
====================

The second pass's tree put the top's registers at 436 to 450 ps at SS and
the partitions' at 443 to 461 ps. A walk of the tree showed why: below each
clock gate the tree builder built a sub-tree of two levels, so the 107
registers of a multicast FIFO entry arrived about 90 ps after the ungated
leaves, and the leaf balance then delayed every other leaf to them. The pin
``core_clk`` also drove the seven roots of the tree and the trunk directly,
79 ps at SS behind a BUFx4.

This pass splits every top gate by place into ICGx4 copies of at most 32
registers within 40 um, builds the tree on the two clock ports' nets alone,
so that each copy drives its registers without a tree, puts a trunk buffer
beside the clock pin and a head buffer ahead of the top's tree, and pads
every leaf toward the 90th percentile of all leaves. Two further trials at
the tree stage were read and dropped: splitting the leaf buffers of the
gates' tree by place, and hanging every gate on the nearest leaf of the
register tree. Both loaded the levels above and raised the target of the
leaf balance by 20 to 40 ps (leaves up to 466 ps against 449 ps).

================================  ==============  ==============
At the tree stage, SS             Second pass     This pass
================================  ==============  ==============
Top registers' mean               438.8 ps        376.6 ps
Partitions' registers             442.8-461.2 ps  378.9-395.8 ps
Leaf changes along top chains     1,919           176
================================  ==============  ==============

The tree builder still takes the gates for macros and builds them a tree of
their own, whose clusters ignore their diameter: one leaf buffer drives
eight stream gates over 140 um of the south channel, 167 ps at SS. Those
stream input registers are the latest leaves of the top, 57 ps after the
mean at SS, so their inputs miss hold (-86 ps at SS, -70 ps at FF on 802
endpoints at the tree stage) and are left to the ECO stage.

Scan chains by clock leaf
=========================

After the tree each of the top's four chains keeps its flip-flops but
visits every leaf's flip-flops in one run. At the tree stage, 27 scan
inputs still miss hold at FF, against 689 on the second pass's routed top.

Route and ECO
=============

With the mirrored lanes on track, the router's markers fell to 699 after
eight iterations, against 3,644 after four in the second pass, and the east
half, which held most of the second pass's markers, kept about a hundred.
The global route overflowed 1,148 times (1,176 in the second pass), 772 of
them on M6.

The routed database then went through the new ECO stage (flow/eco.tcl).
Before the repair, on its own extraction, it read setup -142.3 ps (the scan
inputs of ``u_lane3``, timed in the functional mode across 500 um of the
strip) and hold -93.8 ps. The stage's own lines::

    [INFO RSZ-0037] Found 1227 long wires.
    [INFO RSZ-0038] Inserted 1264 buffers in 1227 nets.
    final | 7 | 0 | 0 | 0 | 0 | -0.0% | 5.400 | ... | u_lane3/scan_in[2]
    hold round 0: 994 endpoints, 2789 buffers in all, 0 held back by setup
    hold round 1: 300 endpoints, 3089 buffers in all, 0 held back by setup
    hold round 2: 18 endpoints, 3107 buffers in all, 0 held back by setup
    eco: 4364 cells added, 0 moved or resized, 6476 nets changed

Three ways of routing the ECO were tried. An incremental global route
started ahead of the repair broke the repair itself (RSZ-0074 on a 94-pin
net, GRT-0703); started after it, on the second pass's database, it had not
ended after 15 minutes on 13,024 changed nets. Removing only the changed
nets' wires left the router's first iteration at 280,000 markers against the
wires that it kept. The stage therefore removes every signal wire and routes
the whole top again on a fresh global route (overflow 1,363), eleven
iterations:

=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Iteration  0        1        2        3        4        5        6        7        8        9        10
Markers    13,967   3,696    3,618    2,003    1,499    1,258    1,211    1,159    984      732      619
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The 619 markers that remain lie where the multicast buses leave the
combine: 211 north of the boundary between ``u_lane1`` and the combine,
102 around the ``mcast0`` and ``mcast2`` pins and 113 south of ``u_lane2``,
mostly end-of-line keep-outs and shorts on M2 to M5.

Sign-off and own checks
=======================

The top's full ``signoff`` run on the third pass's layout read SIGNOFF FAIL
on its record check alone, because runs/signoff.csv still held the second
pass's figures (setup, hold and cell area). With the new figures recorded,
a run of lock, design, bench, placement, routing, power, slack and record
passes the record check, and every other failure is listed in
signoff/pending, so the top stands OPEN. Lock, design, bench, coverage, mutants, gate-level simulation, size,
equivalence, RTL comparison, structure, crossings, placement, macros, grid,
power, corners, parasitics, constraints and exceptions pass. The table sets
the failing items against the second pass (runs/second_pass.rst).

=============================  ==========================  ==========================
Item                           Second pass                 Third pass
=============================  ==========================  ==========================
Router markers                 3,636                       619
DRC                            410 markers                 125 markers
LVS shorts                     223                         79
Setup at SS                    -92.7 ps, 15 endpoints      -166.7 ps, 44 endpoints
Hold at FF                     -105.0 ps, 1,624 endpoints  -74.5 ps, 716 endpoints
Slew over 0.32 ns at SS        51 pins                     79 pins
Port skew at SS / FF           passes / 54.3 ps            93.1 / 69.2 ps
Clock slew at TT               142.5 ps, 44 pins           192 ps, 200 pins
Static drop, VDD / VSS         7.1% / 7.1% (point bumps)   3.84% / 3.87% (pads)
Cells                          18,036                      21,704
=============================  ==========================  ==========================

The new setup miss runs from the core reset register in the west region to
the multicast ports' valid registers beside the combine, through 21 buffers,
and its launch clock passes a delay buffer that drives 154 ps of wire. The
second pass met this path, and the ECO's placement estimates did not see
the miss; which change lengthened it was not traced. The tree stage's
balance does not survive routing: the multicast output registers arrive
93 ps before the mean at SS and the stream input registers up to 89 ps
after it (flat clock tree). The balance was read on placement estimates
with clock wires on M5; the routed tree was not walked in this pass.

The project's own checks (``make own-checks``) on the same layout: reset and
scan simulations pass; flat timing reads setup -170.8 ps at SS (44
endpoints) and hold -64.8 ps at SS and -74.5 ps at FF (948 endpoints) in the
functional mode and -42.3 ps at FF (22) in the shift mode; the flat tree
reads 328.2 to 491.6 ps of insertion at SS (mean 408.8 ps); the SLVT share is
5.2% in the top and 15.9% overall; the top's IR check reads 1.70% and 1.84%
but loads each lane with 17.14 mW against its 40.6 mW sign-off power, so
that pass is not taken.
