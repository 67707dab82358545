=========================================
Ninth Pass: Staggered Stream Registers
=========================================

The partitions were built and signed off by ``make signoff -j3`` from a
clean checkout of commit d9e2594, started at 07:06 UTC, and that command
was stopped once their views stood (08:36), since the top's flow had
changed. Their final netlists are identical to the eighth pass's. Their
build folders, with the top's synthesized and scanned netlist and the
stamps of those stages, were copied into a new build folder beside a clone
of commit 41e29fa, and ``make signoff -j3`` there (08:38) found every
partition stage's inputs unchanged and rebuilt the top from its floorplan,
at 8 threads. Commit 571104f, which changes only the ECO stage's hold
margins, was pulled into that clone while the top was in its tree stage;
the ECO stage, the first to read those files, ran with them, so the top
is that of commit 571104f. The command signed off both partitions again
(SIGNOFF PASS, with their recorded figures), then the top, then ran the
project's own checks.

Top flow against the eighth pass
================================

- Stream registers staggered over their pins and off the channels' strap
  pairs (runs/stagger.rst); the top's clock gates split their registers
  within 12 um.
- The channels' M5 straps stop 1.2 um short of the partitions' north and
  south edges (commit 618fd7b, runs/pin_edges.rst).
- The ECO holds every net to a fanout of 24 (2bb074d), and keeps a hold
  margin of 20 ps on the stream input registers and 10 ps elsewhere
  (571104f).
- The scan reorder keeps a chain's last flop where its scan-out load drives
  logic (fc4922d).

The first global route and the ECO's global route overflow nowhere (2,950
and 3,577 times on the eighth pass). The router's first iteration left
6,932 markers and the ECO's route none after its seventh iteration. The
ECO put 2,856 hold chain buffers on 2,051 endpoints (1,556 on the eighth
pass) and 1,556 long-wire buffers in 1,411 nets.

Sign-off of the top
===================

SIGNOFF FAIL, open on IR drop alone; every other check passes, and the
pending rows of the checks that now pass failed only because nothing
failed under them. The record check failed only because the cell area and
the setup slack were new.

=============================  ==========================  ==========================
Item                           Eighth pass                 Ninth pass
=============================  ==========================  ==========================
Setup at SS                    +46.9 ps                    +11.0 ps
Hold, worst (SS, TT, FF)       -4.0, -3.7, -5.4 ps         +1.8, +6.4, +4.0 ps
Port skew at SS, TT, FF        within 46.9 ps              35.2, 21.9, 14.7 ps
Clock slew at TT               75.9 ps, 24 pins            55.0 ps (limit 60 ps)
Slew over 0.32 ns (SS/TT/FF)   64 / 63 / 96 pins           none (worst 0.3104 ns at SS)
Router markers after the ECO   303                         0
DRC markers                    108 (120 of 600 windows)    0 (120 of 600 windows)
LVS                            13 shorts                   pass
Static drop, VDD / VSS         6.08 / 4.22%                31.4 / 28.3%
Power at SS                    193.4 mW                    193.6 mW
Hold chain buffers, ECO        1,556                       2,856
Cells, final                   21,309                      22,858
=============================  ==========================  ==========================

- Setup: the worst path ends at the enable of a copy of a register-block
  stream counter gate, whose clock arrives 96 ps before that of its
  enable's launching register (334 against 430 ps at SS).
- Hold: the worst endpoints are the multicast credit inputs at SS and FF.
- The static drop: the worst cells stand in the channel rows beside the
  lanes' edges (VDD at x 114.4, y 8.6 um; VSS at x 136.5, y 88.3 um). Cut
  back 1.2 um, the channels' M5 straps reach no rail of the two rows
  beside each partition, which are then fed only from the channels' ends.
  Commit 3f9e5f5 keeps the cut within the partitions' halo (0.42 um), so
  that the straps reach the rails of every row; the tenth pass carries it.
  Beyond that, the sign-off counts 8.87 mW for each SRAM where the
  requirements fix 3 mW (signoff/pending, are_top:ir).

The layout picture runs/are_top_final.png is this pass's final layout.

Own checks
==========

From the same command, on the same layout, in 174 minutes for the whole
command: the reset and scan simulations pass through all 24 chains.
Utilization passes at every level (lane 51.90%, combine 53.90%) and SLVT
is 3.7% of the top's cells and 16.2% overall. Flat timing across the
levels meets setup and hold in both modes at SS and FF. The flat clock
tree reads 357.3 to 442.5 ps of insertion at SS (mean 408.3 ps) against
the plan's 350 ps, with the partitions' means between 393.3 and 419.8 ps
and the top's at 401.7 ps; a stream input register stands 41.8 ps ahead of
the mean at SS (plan 30 ps) and 20.7 ps at FF. SRAM clock pins lead the
registers by 35.4 ps at SS. The own static drop passes in the partitions
(lane 0.422% and 0.371%, combine 0.352% and 0.403%) and fails in the top
(31.1% and 27.8% against 2.0%) for the straps' cut described above. Every
bad input failed as expected inside the command, flat timing's and the
clock tree's among them: the reset and scan simulations, flat timing,
utilization, SLVT share, the clock tree and the static drop.
