==========================================================
ECO Revision with One Cell Row per Stage, on the Fixed Base
==========================================================

The first ECO run (ECO Revision on the Clean Run's Base, sections 4 and 6)
left eight band buffers over the 0.32 ns slew limit, because the detailed
route ran their 225 um stages between two other stages on adjacent M6
tracks. The stages follow their buffers' heights, and the legalizer had set
two or three gap buffers in one cell row in 13 rows. This run places every
moved net's buffers in a cell row of its own and reads the revision's
sign-off again.

What was run: ``make report-are_top_eco`` and ``make views-are_top_eco``
at 4 threads on branch eco-rows, commits 4d4c73f (repeater step) and
e01869e (stage report), then ``signoff run -j 6 signoff/are_top_eco.toml``
with every check. The base is the routed top of the incremental build of
9687214 (the clean run c0b2eca's partitions, the top rebuilt from its grid
with the fix stage; Fix Stage on the Routed Top), copied into a build folder
of its own; every base stage read "inputs unchanged" there before the ECO
started. Its scripts are those of commit 43d0d4b, whose clean run is the
base revision's record.

1. Stage rows
=============

The repeater step (flow/eco_top_repeaters.tcl) now gives each of the 250
moved nets that need buffers one cell row of the combine's east gap, the
last gap before the band, in the order of their pins. A row serves when
its largest part clear of the M6 strap pairs, each widened by 0.048 um
(minimum spacing and half a wire), is at least 0.128 um (two M6 tracks)
high. Of the gap's 293 rows, 217 are wholly clear, 38 are partly clear and
38 are covered, so 255 serve; the five with the least free height are left
over. The net's gap buffer and band buffer both stand in its row. Each new
cell takes the free place nearest its aim in its row, keeping one site free
on each side and room for a BUFx12f, so that the sizing step could resize
it in place.

The east gap holds the base's port registers, so its rows are full in
places. The step's own lines::

    stage rows: 250 moved nets in 250 of 293 rows of the gap at 349.704 um with 0.128 um off the M6 straps
    repeaters: 500 added, 944 base repeaters removed, 10 tie cells moved
    narrower buffers where the row had no room: 11 (eco_mcast0_flit_111_gap ... eco_mcast1_flit_89_gap)
    cells in another row, their own full: 1 (eco_mcast0_flit_115_gap 83.70->83.43)
    legalizer: 0 of 510 new or moved cells moved

Eleven gap buffers found no room for a BUFx12f and took the widest buffer
of the fallback list that fitted (flow/settings/eco_top.tcl), and one found
no room even for a BUFx4 and stands one row lower. The legalizer then moved
none of the 510 cells, where the first run's legalizer had crowded them.
A register of ``mcast1`` stands in the channel north of the partitions,
outside every gap; its gap buffer now goes to the next gap toward the band
(the east gap), where before it stood at the register's own x.

2. Steps
========

=================  ===========================================================
Step               Change
=================  ===========================================================
1_pins             130 pins of each port moved to the east edge on M4; the
                   band's and the corridor's obstructions lifted
2_repeaters        944 base repeaters removed; 500 buffers added, two a net,
                   each net's pair in its own cell row; 10 tie cells moved
                   into the band
3_registers        no register under the 10 ps margin, none moved
4_sizing           748 cells could be resized, none was
5_hold             no ECO endpoint under the 15 ps hold margin, no delay cell
6_route            760 changed nets routed again, fill placed again
=================  ===========================================================

The route did not stop on a pin without access this time (DRT-1231 had
stopped the first run twice). Its first pass took 36 min with 562
violations, and the repair passes ended with none, 73 min 28 s in all at
4 threads, 19.3 GB at the peak. These figures were read from the route's
log while it ran; the log itself was later overwritten, when an edit of the
ECO's settings file (a report constant, since moved into the report
script) made make start the steps again. That restart was stopped in the
route, the route's database of the first run was kept, and the steps'
stamps were written for the committed content. Steps 1 to 5 ran again to
the same figures as above before the restart was stopped.

3. Long stages
==============

``make report-are_top_eco`` now lists every stage between two ECO buffers
with its extracted wire load and its load pin's input slew at SS
(reports/final_stages.txt). The table compares both runs; the first run's
figures come from the same report script on its final database.

=====================  ==========================  ==========================
Stages                 First run (c0b2eca base)    Stage rows (fixed base)
=====================  ==========================  ==========================
over 0.32 ns at SS     8                           0
worst input slew       425.6 ps                    301.6 ps
                       (eco_mcast1_flit_65_band)   (eco_mcast0_flit_115_band)
wire load 20-30 fF     172                         221
wire load 30-40 fF     8                           6
wire load 40-50 fF     62                          23
wire load 60-64 fF     8                           0
=====================  ==========================  ==========================

In the first run, the 180 stages under 40 fF had no stage on an adjacent
track, the 62 of 40 to 50 fF one and the 8 of about 61 fF two (ECO Revision
on the Clean Run's Base, section 6). No stage here carries the load of two
neighbours, and 23 carry that of one. The worst stage is that of the one
gap buffer that stands a row off its own, beside the stage of the row it
took; it keeps 18.4 ps to the limit.

4. Moved paths
==============

Worst paths at SS and FF in ps, from flow/eco_top_report.tcl: an output's
delay runs from its register's clock pin, a credit input's from the pin.
Base is the fixed base's final database and SPEF with its pins on the
north edge, timed under the ECO's constraints; 2_repeaters is that step's
global route estimate; final is the revision's final database and SPEF.

===============  ======  =========  =========  =========  =========  ========================
Group and state  Delay   Setup SS   Setup FF   Hold SS    Hold FF    Worst path at SS
===============  ======  =========  =========  =========  =========  ========================
mcast0 out
base, north      283.7   +80.0      +227.5     +234.4     +123.6     mcast0_flit[60]
2_repeaters      217.5   +117.5     +247.3     +208.7     +127.7     mcast0_flit[117]
final            248.4   +108.7     +226.5     +153.8     +84.1      mcast0_flit[115]
mcast1 out
base, north      236.5   +109.1     +265.4     +206.1     +97.8      mcast1_flit[34]
2_repeaters      218.4   +112.1     +242.2     +230.8     +136.5     mcast1_flit[85]
final            290.3   +87.6      +210.5     +189.0     +94.1      mcast1_valid
mcast0 credit
base, north      165.7   +185.3     +285.9     +78.5      +48.2
2_repeaters      134.5   +268.2     +317.1     +23.7      +34.2
final            156.2   +201.7     +261.8     +65.7      +68.2
mcast1 credit
base, north      141.0   +210.9     +298.9     +55.2      +38.7
2_repeaters      135.5   +265.4     +315.7     +26.7      +35.8
final            114.9   +246.9     +299.2     +25.1      +37.3
===============  ======  =========  =========  =========  =========  ========================

The worst moved output keeps 87.6 ps of setup slack at SS, where the first
run's kept 14.9 ps, and the design's worst setup and hold slack stay the
base's (+30.4 ps at SS and +10.7 ps at FF in the flow's report on the
SPEF). The estimate at the repeater step read -63.4 ps of hold on the
design, on nets whose global route it lacked (EST-0026 on scan enables of
the register block); the extracted database has no such miss.

5. Sign-off
===========

``signoff run -j 6 signoff/are_top_eco.toml`` ran every check on the
revision's final database, DRC and mutants included (about 64 minutes). Its own
lines for the checks that carried the first run's misses, and its verdict::

    FAIL  electrical   13 of 14 items passed, 118 s
            fail pending/*: nothing fails under the pending row are_top_eco:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 125 s
            fail pending/*: nothing fails under the pending row are_top_eco:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 769 s
            fail pending/*: nothing fails under the pending row are_top_eco:clocks: remove the row
    PASS  mutants      2 of 2 items passed, 2503 s
    PASS  drc          3 of 3 items passed, 3503 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    OPEN  levels       0 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=3711.4 wire_length_um=4.495e+05 power_mw=88.355 period_ns=0.9375 setup_slack_ns=0.030394 hold_slack_ns=0.007908 ... eco_instances=510
    SIGNOFF FAIL are_top_eco (not signed off): 26 passed; failed: slack, clocks, electrical; open: levels, record; not applicable: antenna, rebuilt, faults

Electrical, slack and clocks failed only on their pending rows, which
were written for the first run's misses and under which nothing fails now;
the three rows are removed. Every other check that runs passes. Levels is
open because the partitions read SIGNOFF OPEN on their power and static
drop (the sign-off refuses the locked SRAM adder), and record is open until
the run of record's rows for the revision are committed.

=============  ==================================  ==================================
Check          First run, c0b2eca base             Stage rows, fixed base
=============  ==================================  ==================================
electrical     fail: 10 pins, band buffer inputs   pass: worst slew 0.3016 ns at SS
               up to 0.4256 ns at SS               (eco_mcast0_flit_115_band/A)
slack          fail: hold -12.2 ps at FF           pass: setup +30.4 ps at SS, hold
               (stream06, the base's)              +17.8 ps SS, +17.4 TT, +7.9 FF
                                                   (stream04_flit[45] at FF)
clocks         fail: clock slew 64.96 ps at TT     pass: clock slew 59.33 ps at TT,
               (the base's)                        port skew 39.2 ps at SS
routing        pass, 0 markers                     pass
ir             pass, 1.607% (VDD)                  pass
power          88.34 mW                            88.36 mW
frozen         pass, 0 changes                     pass, 0 changes (clock tree, logic,
                                                   outline)
goals          eco_instances 510                   eco_instances 510 of 1,500
lvs, gatesim   pass                                pass
drc            not run                             pass (120 of 600 windows drawn)
mutants        not run                             pass
=============  ==================================  ==================================

The frozen figures: 500 cells added, 10 moved (the tie cells), 0 resized,
944 removed and 1,467 nets rerouted. The hold at FF is 2.9 ps under the
base's +10.8 ps, on another stream input (stream04) whose capture clock
leaf runs beside the rerouted wires.

6. Own checks
=============

``make own-checks-are_top_eco`` on the same build exited 0, and each of its
13 bad inputs failed as expected. Flat timing passes in both modes at SS
and FF; the clock check reads insertion 366.2 to 459.6 ps at SS (limit
460 ps) and port registers within -41.5 ps (SS) and -23.0 ps (FF) of the
mean; the reset simulation sees no unknown output; the scan flush passes
all 24 chains with 25,136 scan flops; the own static drop, utilization and
SLVT share (top 6.3%, 16.7% overall) pass. The rows
``are_top_eco_clock_tree`` and ``are_top_eco_flat_timing`` are removed.

7. Failed or unchecked
======================

- The run stands on the incremental build of 9687214, not on a clean run,
  and the base's scripts are those of the clean run of 43d0d4b. Release 1.0
  needs one clean ``make signoff`` of both revisions from one commit.
- DRC drew 120 of the 600 windows, as on the base.
- The route's own log was overwritten (section 2); its figures were read
  while it ran.
- Levels stays open as long as the partitions' power and static drop are
  tool rows.
