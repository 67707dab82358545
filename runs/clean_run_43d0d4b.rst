=====================================
Clean Run of 43d0d4b (Base Revision)
=====================================

``make signoff -j3`` ran from a clean clone of commit 43d0d4b in an empty
build folder, from 07:01 to about 14:30 UTC on 2026-12-28 (27,038 s had
passed when the top's and the ECO's sign-offs had ended). It exited 1.

Sign-off verdicts (the tool's last lines)::

    SIGNOFF OPEN are_lane (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN are_combine (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL are_top (not signed off): 28 passed; failed: record; open: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL are_top_eco (not signed off): 26 passed; failed: slack, clocks; open: electrical, levels, record; not applicable: antenna, rebuilt, faults

The base top passes every check that runs, DRC and mutants included, but
record: its figures were compared with runs/signoff.csv of the clean run of
c0b2eca, before the fix stage::

    fail hold_slack_ns: 0.010912, recorded as -0.010179 (within 0.0187)
    fail setup_slack_ns: 0.029427, recorded as -0.005101 (within 0.0187)

A run of record on this build (``signoff run --record``) was started but had
not ended when this record was written, so runs/signoff.csv still holds the
c0b2eca figures for are_top.

Top figures of the run: setup +29.4 ps at SS; hold +23.7 ps (SS), +17.3 ps
(TT), +10.9 ps (FF); data slew worst 0.3035 ns (limit 0.32); clock slew
59.745 ps at TT (limit 60); port skew 43.1 ps at SS (limit 46.9); static
drop 1.602% (VDD) and 1.575% (VSS); power 88.48 mW; 0 router violations;
LVS passes; DRC passes on 120 of 600 windows; mutants 30 of 30.

Own checks: the base's own clock check fails on its port-register item::

    FAIL clock_tree SS core_clk port registers: worst -52.3 ps from the mean (limit 50 ps), 1556 registers, lane_in_flit[95]$_DFF_P_/CLK

while its insertion passes (366.3 to 456.6 ps, limit 460). The incremental
build of 9687214 read -42.6 ps on the same item, so this build of the top
differs from it (setup +29.4 against +30.4 ps, cell area 3761.3 against
3762.6 um2); the cause was not read. The ECO revision in this run used the
ECO scripts of 43d0d4b (the row placement came later, ECO Revision with One
Cell Row per Stage) and failed slack and clocks; those figures were not
read further. The other own checks' results in the run's log were not read
in full.
