=============================
Fourth Pass of the Top
=============================

The top was built again from synthesis at commit 3ef6cfc, on the
partitions' final views of the second pass, which did not change. The third pass's sign-off
(runs/third_pass_top.rst) left four findings that this pass acts on.

Core reset across the strip
===========================

The 44 setup misses at SS (-166.7 ps) ran from the single core reset
register, in the west region, through 21 buffers to the multicast ports'
valid registers beside the combine and to their clock gates' enables::

    core_reset_n$_DFF_P_/QN   0.5075 ... 21 buffers ... mcast1_valid$_SDFF_PN0_/D 1.4440
    slack (VIOLATED) -0.1667

The distribution stage is now 26 copies of that register (one for each
stream port, lane, the combine, each multicast port, and the control and
registers), kept apart in synthesis by the keep attribute and left out of
the west region, so that the placer puts each among its loads. The reset
still takes the same number of cycles.

Scan inputs in the functional mode
==================================

The functional mode timed the scan inputs with half a period of input delay
across up to 500 um of the strip (scan_in[16] to u_lane3, -125 ps at SS),
although with scan_en at 0 they reach no register. They are now false paths
in that mode, timed in the shift mode only, and the bench changes them at
random on every falling clock edge of every run.

The routed tree
===============

The third pass's tree was balanced at the tree stage on placement
estimates with clock wires on M5 (19 ohm/um). Read again on the third
pass's routed extraction, its leaves arrived 37 ps later on average, with a
spread of 22 ps, and the north channel's 70 ps later; on the same pass's
global route the leaves read within -7 +/- 5 ps of their routed arrivals.
The routed clock nets ran 20% on M2, 30% on M3 and 25% on M4, and the tree
builder's upper nets reached the clock gates' clusters with up to 580 um of
wire behind one buffer (``clknet_1_1_2_core_clk``, 578 um, 224 ps of slew
at the next buffer once routed).

This pass estimates the top's clock wires at 29 ohm/um and 0.17 fF/um,
the average of those routed nets, puts repeaters on every clock net over
60 um (63 buffers on 26 nets), and balances the leaves again after the
global route on its own parasitics: two passes over the leaves and one over
the partitions against the top, each pass's delay buffers legalized and the
top routed again in full before the next pass reads it. An incremental
route after the first pass stopped on a moved net::

    [ERROR GRT-0183] Net _10845_: heap underflow during 3D maze routing.

A repeater on a leaf net leaves a buffer that drives both registers and a
further leaf, and delaying it delayed both: at the tree stage the leaves'
latest arrival went from 511 to 693 ps in one round. Such a buffer's
registers now move behind a delay buffer of their own (7 leaves).

==============================  ==============  ==============
Tree stage, SS                  Third pass      This pass
==============================  ==============  ==============
Leaves, tree stage estimate     377-449 ps      455-511 ps
Leaves, global route            344-476 ps      483-583 ps
Leaves p10 to p90, global route 375-458 ps      505-538 ps
Top's mean, global route        not read        524.3 ps
Partitions, global route        not read        518-527 ps
Setup at the tree stage         not recorded    +12.9 ps
==============================  ==============  ==============

The balance counted 16 ps for each delay buffer, which an unlegalized
chain reads, but each buffer of a legalized chain took 23 to 29 ps on the
global route. Leaves with long chains therefore overshot the target, the
target rose from pass to pass (513, 531 ps), and the multicast 2 output
gate ended 58 ps after the median. The ECO stage now removes such leaves'
surplus delay buffers on the routed extraction (below), and a trial for the
next pass counts 24 ps a buffer and legalizes every round (section
"Trials for the next pass").

Timing ECO on the routed extraction
===================================

On the third pass the ECO's hold chains were sized on placement estimates,
which read the routed tree's leaves up to 70 ps off, so the chains met hold
on the estimate and missed 716 endpoints at FF once routed. Keeping only
the clock nets' routed parasitics over the estimates failed, because
``read_spef`` drops the estimates of every other net (a flit input's wire
capacitance read 2.22 fF before and 0 after). The hold rounds now run first,
on the routed SPEF, where a chain's own nets carry no wire, and the
long-wire and setup repair follows on estimates with the top's clock RC.
The setup repair keeps every buffer, because a dont-touch on the chains
stopped the long-wire repair (RSZ-3006). Before the hold rounds, a leaf
more than 15 ps after the median of all leaves loses delay buffers of its
own chain while it stays at or after the median. The stage's own lines::

    before the repair: worst slack max -45.25, min -97.00
    late leaves: median 516.4 ps, 7 delay buffers removed ahead of 6 leaves
    hold round 0: 1286 endpoints, 5058 buffers in all, 0 held back by setup
    hold round 1: 1071 endpoints, 6479 buffers in all, 0 held back by setup
    hold round 2: 221 endpoints, 6700 buffers in all, 0 held back by setup
    [INFO RSZ-0038] Inserted 1237 buffers in 1213 nets.
    [INFO RSZ-0098] No setup violations found
    eco: 7937 cells added, 0 moved or resized, 10193 nets changed

Of the 1,286 endpoints, 1,021 are the stream input registers' data pins.
Their inputs have no minimum delay outside, their reference is the mean
arrival, and with 5% OCV on about 520 ps of insertion each needs about
50 ps of data delay that the 20 ps lead of their leaves does not give.

Sign-off and own checks
=======================

The top's full ``signoff`` run on this pass's layout, against the third
pass (runs/third_pass_top.rst):

=============================  ==========================  ==========================
Item                           Third pass                  This pass
=============================  ==========================  ==========================
Setup at SS                    -166.7 ps, 44 endpoints     -148.7 ps, 12 endpoints
Hold, functional, FF           -74.5 ps, 716 endpoints     -10.3 ps, 13 endpoints
Hold, shift                    not failing                 -51.3 ps at SS, 2 endpoints
Port skew at SS / TT / FF      93.1 / 75.6 / 69.2 ps       67.6 / 55.3 / 48.1 ps
Port registers over, SS        469 of 1,558                9 of 1,556
Clock slew at TT               192 ps, 200 pins            63.7 ps, 37 pins
Slew over 0.32 ns at SS        79 pins (0.601 ns)          48 pins (0.536 ns)
Crossings                      pass                        20 unlisted (scan inputs)
Router markers                 619                         1,853
LVS shorts                     79                          214
DRC                            125 markers                 297 markers
Static drop, VDD / VSS         3.84 / 3.87%                3.85 / 3.88%
Cells                          21,704                      26,107
=============================  ==========================  ==========================

The run reads SIGNOFF FAIL on crossings (below), levels and record, and
OPEN on routing, DRC, LVS, slack, clocks, electrical and IR drop. The levels
check fails because the partitions' reports predate the reset change in the
top's RTL, which no partition contains. The record check failed on the new
figures, which runs/signoff.csv now holds. The IR check counts each SRAM at
its model's 5.87 mW of Liberty power plus the 3 mW that the locked limits
add, 8.87 mW, where the requirements fix 3 mW a SRAM; the project's own
check, with 3 mW a SRAM, passes.

The reset paths are gone. The one setup miss left runs inside the
multicast 2 port, from its outstanding count's bit 4 to bit 0, -148.7 ps
at SS through an INVx1 that drives 15 fF (244 ps of slew) and seven
repeaters: the count's registers are read by the register block in the
west region and stand apart. Before the repair the routed top read -45 ps,
and the repair on placement estimates found no setup miss, so the stage
did not see it.

The clock figures are the tree's. The port register furthest from the
mean is ``stream09_credit`` at 460 ps against a mean of 528 ps at SS,
behind one of the seven leaves that the tree stage split: their delay
buffers keep the delay buffers' names, which the balance skips as leaves,
so the passes on the global route did not balance them again.

The route is worse: the ECO added 7,937 cells, 6,700 of them hold chain
buffers (3,107 on the third pass), and its global route overflowed 1,881
times (1,363). Its eleven iterations ended at 1,853 markers, mostly
end-of-line keep-outs and cut spacing on M2 to M5 north of ``u_lane1``
and the combine (y about 88 um) and along the south channel at x about
166 um, where the stream input registers' hold chains stand.

The functional mode's full false path on the scan inputs made the
crossings check take them for asynchronous inputs into ``core_clk`` (20
unlisted crossings), and it hid the scan inputs' hold from the ECO, so two
scan inputs now miss hold in the shift mode. A clocked port keeps its hold
check, so the exception is for setup only in the next pass.

The project's own checks (``make own-checks`` targets on the same
layout): the reset and scan simulations pass through all 24 chains and
fail on their bad inputs; flat timing reads setup -148.7 ps at SS on 12
endpoints and hold -10.3 ps at FF on 38 endpoints in the functional mode,
and passes in the shift mode; the flat clock tree reads 456.8 to 568.8 ps of insertion at SS (mean
516.5 ps) with the top's port registers within -37.8 ps of the mean at
SS and +27.8 ps at FF; SLVT is 4.3% of the top's cells and 15.4% overall;
the partitions' utilization still fails on the layouts that the top was
built on (54.71% and 56.73%); and the static drop passes at every level,
the top at 1.651% (VDD) and 1.667% (VSS) of its 2.0% share with each SRAM
at 3 mW and the sign-off workload's cell power.

Trials for the next pass
========================

Two trials ran outside the build on this pass's databases. The tree and
global-route stages again, from the placed database, with each delay buffer
counted at 24 ps, every round of the leaf balance legalized, split leaves
named as leaves, and the stream input registers 40 ps ahead of the target
(against 20 ps):

===============================  ==============  ==============
Global route, SS                 This pass       Trial
===============================  ==============  ==============
Leaves                           483-583 ps      436-524 ps
Leaves p10 to p90                505-538 ps      458-499 ps
Top's mean                       524.3 ps        480.0 ps
Stream inputs missing hold, SS   1,021 (-94.4)   916 (-80.0)
Stream inputs missing hold, FF   1,022 (-80.2)   977 (-67.8)
Setup                            -8.7 ps         -4.6 ps
===============================  ==============  ==============

The ECO's hold rounds on this pass's routed database with HB3xp67 hold
buffers (52 ps at SS, 27 ps at FF each) in place of BUFx2: 3,065 buffers
against 6,700, in two rounds, and 4,302 cells added against 7,937; the
ECO's global route then overflowed 1,788 times against 1,881. Its detailed
route was stopped in the first iteration, so its markers were not read.
Both trials are the next pass's settings.

Not checked
===========

The record check was run again with the new figures (lock, placement,
design, slack, bench, power, routing and record) at the commit that merged
the next pass's settings, whose functional constraint keeps the scan inputs'
hold check, so that run's slack reads the scan inputs' hold misses in the
functional mode as well. The tree trial was not routed, and the HB3xp67
trial's route was stopped in its first iteration. The top has not been
built on the partitions' derived outlines (runs/partition_outline.rst).
