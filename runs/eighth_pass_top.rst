=============================================
Eighth Pass: make signoff from a Clean Checkout
=============================================

Commit c08d1e4 was cloned into an empty folder, with an empty build folder,
and built and signed off by one command, ``make signoff -j3``, started at
01:25 UTC. The lane and the combine ran at 4 threads each and the top at 8
(TOP_THREADS). The partitions were signed off as soon as their views stood,
beside the top's build, then the top, then the project's own checks ran.

Against the recorded builds
===========================

- The lane's and the combine's final netlists are identical to those of
  their recorded builds (commit 77c0067), and their sign-off runs read
  SIGNOFF PASS with the recorded figures (the record check passes: lane
  setup +26.0 ps, hold +4.3 ps, 40.61 mW; combine +12.6 ps, +4.3 ps,
  24.33 mW).
- The top's synthesized netlist and its global placement and placement
  databases are identical, byte for byte, to the seventh pass's, which the
  working build had made from the flow of commit 54022f0 at the same thread
  count.
- The top's tree stage and global route give the same figures as run
  ``taps_grt`` of runs/clock_taps.rst (4 threads): top registers at a mean
  of 437.7 ps, setup +34.5 ps and hold -87.0 ps on the global route.

Sign-off of the top
===================

SIGNOFF FAIL: open routing, IR drop, DRC, LVS, slack, clocks and
electrical; record failed only because the figures were new. Recorded with ``--record`` (runs/signoff.csv), a run of record with the checks that give the figures then passes.

=============================  ==========================  ==========================
Item                           Seventh pass                Eighth pass (clock taps)
=============================  ==========================  ==========================
Setup at SS                    +14.9 ps                    +46.9 ps
Hold, worst (SS, TT, FF)       -7.0, -7.3, -10.6 ps        -4.0, -3.7, -5.4 ps (1, 3, 23 endpoints)
Port skew at SS, TT, FF        100.7, 80.5, 70.9 ps        within 46.9 ps at every corner
Clock slew at TT               71.0 ps, 23 pins            75.9 ps, 24 pins
Slew over 0.32 ns (SS/TT/FF)   105 / 112 / 149 pins        64 / 63 / 96 pins (0.400 ns)
Router markers after the ECO   318                         303
DRC markers                    93 (120 of 600 windows)     108 (120 of 600 windows)
LVS shorts                     23                          13
Equivalence, RTL, gate level   fail (scan reorder)         pass
Power at SS                    not measured                193.4 mW
Static drop, VDD / VSS         not measured                6.08 / 4.22%
Hold chain buffers, ECO        1,767                       1,556
Cells, final                   21,908                      21,309
=============================  ==========================  ==========================

Cells are standard cells besides taps, fill and decap. The first global
route overflows 2,950 times (2,901 on M6) and the ECO's 3,577 (3,452 on
M6), in the channels where the lanes' outputs leave their repeaters.

- Port skew passes: the stream flit gates now lead the mean, as the
  leaf balance asks for their hold.
- Clock slew at TT: 24 clock pins of the register block's stream counters
  in the west region reach 75.9 ps, behind clock gates that drive 32
  registers each (71.0 ps on the seventh pass, within 60 ps on the sixth).
- Data slew: the scan enable's nets in the gaps, as on the seventh pass
  (runs/eco_slew.rst); this pass has the ECO's 15% slew margin but not the
  fanout limit of commit 2bb074d.
- Routing, DRC and LVS: the markers stand where the seventh pass's did,
  above ``u_lane1``'s stream inputs at x 168.4 to 170 um and on M5 along
  the lanes' pin edges.
- Static drop: the sign-off counts 8.87 mW per SRAM where the requirements
  fix 3 mW (signoff/pending, are_top:ir); the own check's figures are
  below.

Own checks
==========

From the same command, on the same layout: the reset and scan simulations
pass through all 24 chains and fail on their bad inputs. Utilization
passes at every level (lane 51.90%, combine 53.90%; the top 23.30%, with no
target) and SLVT is 4.0% of the top's cells and 16.4% overall. Flat timing
meets setup in both modes at SS and FF, and hold everywhere but one
endpoint at FF in the functional mode (-0.7 ps). The flat clock tree reads
362.7 to 455.2 ps of insertion at SS (mean 422.5 ps) against the plan's
350 ps, with the partitions' means between 412.9 and 432.5 ps and the top's
at 415.5 ps; a stream input's valid register stands 38.3 ps ahead of the
mean at SS (plan 30 ps) and 21.0 ps at FF. SRAM clock pins lead the
registers by 33.5 ps at SS. The own static drop passes at every level:
lane 0.422% and 0.371%, combine 0.352% and 0.403%, top 1.603% and 1.571%
with each SRAM at 3 mW. The bad inputs of utilization, SLVT share, static
drop and both simulations failed as expected. Those of flat timing and the
clock tree did not run in the command: under make -j3 two builds of the
flat SPEF raced, and the placed views needed the partitions' placement
views, which the command had not built. Run alone afterwards on the same build, both failed as expected; the Makefile now runs them in turn and builds those views (a5919d8).
