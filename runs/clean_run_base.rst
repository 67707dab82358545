=====================================
Clean Run of the Base on the East Gap
=====================================

``make signoff -j3`` ran once from a clean clone of commit c0b2eca, in an
empty build folder, from 16:32 UTC. It rebuilt every level to its views
(partitions at 4 threads, the top at 8), signed off each partition as soon
as its views stood, checked the top's feed points and partition loads, and
signed off the top. This is the first build of the base with multicast
ports 0 and 1 in the combine's east gap and the locked limits of 3 mW a
SRAM and 0.75% and 2.25% of static drop.

1. Partitions
=============

Both partitions rebuilt to the tenth pass's netlists, identical to the
last bit, and to its partition loads (lane 17.11 mW, combine 12.55 mW, every
SRAM at 5.87 to 5.89 mW of its model's power). Each passes every check of
the sign-off that runs and reads open on power and static drop alone, which
the sign-off refuses to run on the locked SRAM adder::

    SIGNOFF OPEN are_lane (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN are_combine (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

===========================  ===============  ===============
Figure                       are_lane         are_combine
===========================  ===============  ===============
Setup at SS                  +26.0 ps         +12.6 ps
Hold at FF                   +4.3 ps          +4.3 ps
Port skew                    22.7 ps          14.1 ps
Clock slew at TT             37.2 ps          43.0 ps
Die area (goal)              8,398.1 um2      7,121.6 um2
Placed cells                 23,004           19,880
Mutants, all and control     96.7%, 100%      100%, 95.0%
===========================  ===============  ===============

2. Top
======

The top's floorplan, grid, placement, tree and global route repeat run
``east_gap`` exactly (setup +18.24 ps and hold -74.66 ps on the global
route, no overflow). Both generated tables matched before the sign-off
started::

    PASS partition_power signoff/are_top.partition_power.toml equals the partitions' current loads
    PASS bump_sources signoff/are_top.power.toml equals the table of the current top database

The static drop now passes, and so do LVS, the equivalence and RTL proofs,
the bench and gate-level runs, power and the port skew. Four checks fail
by small margins::

    FAIL  electrical   11 of 13 items passed, 129 s
            fail slew/func/SS: 2 pins over; worst _17009_/B 0.3247 ns (at most 0.32), _20323_/A 0.3247 ns (at most 0.32)
    FAIL  slack        37 of 42 items passed, 130 s
            fail setup/func/SS: -0.005101 ns (at least 0), u_reset_control.core_reset_synced_n$_DFF_PN0_/QN to u_reset_control.copy[14].reset_n$_DFF_P_/D; 2 of 10420 endpoints miss, by 0.007422 ns in all
            fail hold/func/FF: -0.010179 ns (at least 0), stream06_flit[31] to lane_in_flit[799]$_DFF_P_/D; 5 of 10383 endpoints miss, by 0.01844 ns in all
    FAIL  clocks       14 of 16 items passed, 839 s
            fail slew/func/TT: 64.962 ps (at most 60), u_register_block.stream_count[476]$_SDFF_PP0_/CLK; 15 of 4450 pins over
    FAIL  routing      5 of 9 items passed, 995 s
            fail rules/Short/M6: 1 in .../routing/violations.txt: net1313 and obstruction: at 355.161 40.400 um
    PASS  ir           2 of 2 items passed, 1068 s

The routing check counts eight markers left by the ECO stage's route: three
spacing markers at the combine's north-east corner (347.5, 87.5 um), four
M3 spacing markers beside supply via stacks in the west region and in both
side gaps, and one M6 short with the ECO corridor over the east gap (355.2,
40.4 um). The corridor started at the combine's east edge, so that it
covered the gap where the registers of ports 0 and 1 now stand. The reset
path runs from the synchronizer in the west region (19.5, 90.2 um) through
14 repeaters to a reset copy in the south channel at 548.5 um, 0.75 ns of
wire. The hold misses are
stream inputs whose chains, sized on the ECO's reading of the routed top,
lost 10 ps once the buffers were legalized and routed.

3. Own checks
=============

The same command then ran the project's own checks on the final layouts.
The table gives their verdicts.

=========================  ======  ==========================================
Check                      Result  Figures
=========================  ======  ==========================================
Reset simulation           pass    no unknown output after reset
Scan flush                 pass    all 24 chains, 62 to 1,460 flops each
Flat timing, func SS       fail    setup -5.1 ps on 2 endpoints (the reset
                                   copies), hold met
Flat timing, func FF       fail    hold -0.7 ps on 1 endpoint, setup met
Flat timing, shift         pass    SS and FF
Utilization                pass    lane 51.90%, combine 53.90%; channels
SLVT share                 pass    16.8% overall, top 7.0%
Clock tree, SS             fail    insertion 366.6 to 462.4 ps (limit 460);
                                   port registers -46.3 ps (limit 50)
Clock tree, FF             pass    port registers -23.0 ps; SRAM pins
                                   17.9 ps ahead (31.5 ps at SS)
Feed points, loads         pass    both committed tables current
Static drop                pass    lane 0.422% and 0.371%, combine 0.352%
                                   and 0.403%, top 1.603% and 1.575%
Resolved SDC views         pass    every level and mode, 0.000 ps apart
=========================  ======  ==========================================

The own static drop of the top agrees with the sign-off's 1.602% to within
0.002 points. The flat insertion rose by 12.7 ps over the tenth pass, all
of it in the lanes' registers, so the limit of 460 ps derived in the
specification is missed by 2.4 ps; this stays listed.

Every bad input failed as expected inside the same command: the reset and
scan simulations' bad inputs, flat timing, utilization (two cases), SLVT
share, the clock tree, the stale feed points, the stale partition loads,
the top without partition power, and the three resolved-SDC cases (a
changed input delay, a missing SRAM derate, an unresolved file). The
command ended at 21:37 UTC, 5 hours 5 minutes after it started, with exit
status 2, since the top's sign-off and two own checks failed.

4. Next
=======

The misses are small, but each needs its own fix on the routed top, as a
scripted stage after the ECO stage: hold chains on the five stream inputs
with the legalized and routed delay, a reset copy placed nearer its loads
or a faster repeater chain, the two slew pins and the gate copy resized or
split, and the route of the remaining markers. The corridor no longer
covers the east gap from commit 5ddf62d.
