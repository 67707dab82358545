===========================
Fix Stage on the Routed Top
===========================

The clean run of commit c0b2eca left the top with small misses after its
ECO stage (runs/clean_run_base.rst): setup on two far reset copies, hold
at FF on stream inputs, data slew on two pins and clock slew at TT behind
one register-block gate. The fix stage (``make fix-are_top``, stage
``8_fix``) closes them on the routed database as the last step before the
final database. It runs two scripts: flow/fix.tcl finds and makes the
changes, and flow/fix_route.tcl routes the result. This record covers its
development on the clean run's database and its first runs on the current
base, the east-gap floorplan with the ECO corridor east of the gap
(commit 5ddf62d), built at 8 threads from commit 9da6ada onwards in an
incremental build folder whose partitions are the clean run's.

1. Changes
==========

Every change keeps the cells of the ECO stage where they stand. The table
gives what the stage does and why.

==============  ==============================================================
Change          Rule
==============  ==============================================================
Setup           Every combinational cell and buffer on a path under 8 ps of
                slack at SS takes its SLVT twin, which has the same
                footprint and pins, so no cell moves and no wire changes.
Data slew       The driver of a pin over 305 ps takes its SLVT twin.
Clock slew      The gate or buffer that drives a register clock pin over
                55 ps at TT takes its SLVT twin. The sign-off's limit is
                60 ps, and on the clean run it read 2.3 ps above the flow.
Hold            An endpoint under 10 ps at SS or FF gets delay buffers
                (HB3xp67) at its pin, as many as its setup slack allows.
                An endpoint behind an input port keeps 20 ps, because the
                sign-off times port paths against the register nearest the
                flat mean clock arrival, and on the clean run the worst
                stream input read +0.6 ps in the flow and -10.2 ps in the
                sign-off at FF.
Placement       Only the new buffers are legalized, one site apart from
                their neighbours, with every other cell locked.
Route           The changed nets are routed globally and incrementally;
                every other net keeps the ECO stage's guides. Every signal
                net is then routed again on its guides.
==============  ==============================================================

On the current base the stage swapped 15 cells of the reset path from the
synchronizer to ``u_reset_control.copy[14]`` (12 R and 2 L repeaters and
one inverter), one AND4 that drove a 70 um wire to two pins, and two clock
gates of the register block's stream table, and it added 61 hold buffers.
The next table gives the endpoints that took them.

====  ===========================================================
Count Endpoints
====  ===========================================================
26    scan inputs of the ``mcast0_flit`` output registers
14    ``u_register_port.held_wdata`` and ``held_address`` (reg_clk,
      behind the register port's inputs)
9     enables of the stream ports' flit clock gates (``stream*_valid``)
5     scan inputs of the register block's counters
3     ``lane_in_flit`` and ``lane_valid`` (stream inputs)
4     other scan inputs of the multicast ports
====  ===========================================================

2. Route
========

The first route kept every wire and routed only the 116 changed nets. The
router stopped 20% into its first pass on a pin that the stage had not
touched::

    [ERROR DRT-1231] Pin mcast1_flit\[41\]$_DFF_P_/SE does not have access point

The register stands at the west edge of the combine's east gap, beside the
combine's boundary, and the same stop came on the clean run's database.
With that scan enable net's wires removed as well, in the same session or
in a new one, the router counted about half a million markers at 30% of
its first pass and was stopped. The fix step extracts the routed database
for its timing and then writes it, and the extraction drops the router's
patches, so every minimum-area patch of the ECO stage's route was gone from
the placed database. That is the likely cause of the markers, though no
route was tried on a placed database that kept its patches. The stage
therefore routes every signal net again on its guides, as the ECO stage
does, which took about 55 minutes at 8 threads and ended with no marker.

The first full route was written after its own extraction too, and the
sign-off then counted 14,886 minimum-area markers on M2, 1,563 corner
spacing markers on M3 and more on every layer. Its timing checks, which
read the wires alone, passed. The route script now writes the database
before it extracts (commit 9687214), and the route ran again.

3. Results
==========

The stage ran on the current base in an incremental build of commit
9687214, followed by the final database, GDS and views, ``signoff run
-j 8 signoff/are_top.toml`` and ``make own-checks``. The table sets the
flow's own reading before and after the stage beside the sign-off.

===========================  ==================  ==================  ==================
Figure                       Before (flow)       After (flow)        After (sign-off)
===========================  ==================  ==================  ==================
Setup at SS                  -12.4 ps            +30.4 ps            +30.4 ps
Hold at FF                   +7.1 ps             +9.3 ps             +10.8 ps
Hold at TT                                                           +17.7 ps
Hold at SS                                                           +25.3 ps
Clock pins over 55 ps (TT)   37                  14                  none over 60 ps
Data slew over 305 ps        1 driver            none                none over 320 ps
Router markers                                   0                   0
===========================  ==================  ==================  ==================

The worst setup path is now the enable of a stream-table count gate, and
the reset copies meet with the SLVT repeaters. Before the stage, the flow
read the reset path 7.3 ps worse than in the clean run, so the route of
that path differs between the two builds. The sign-off's items::

    FAIL  electrical   13 of 14 items passed, 129 s
            fail pending/*: nothing fails under the pending row are_top:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 129 s
            fail pending/*: nothing fails under the pending row are_top:slack: remove the row
    FAIL  routing      6 of 7 items passed, 756 s
            fail pending/*: nothing fails under the pending row are_top:routing: remove the row
    FAIL  clocks       16 of 17 items passed, 854 s
            fail pending/*: nothing fails under the pending row are_top:clocks: remove the row
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  lvs          7 of 7 items passed, 1398 s
    PASS  mutants      2 of 2 items passed, 1996 s
    PASS  drc          3 of 3 items passed, 3264 s
    FAIL  record       17 of 19 items passed, 0 s
            fail hold_slack_ns: 0.010778, recorded as -0.010179 (within 0.0187)
            fail setup_slack_ns: 0.030394, recorded as -0.005101 (within 0.0187)
    SIGNOFF FAIL are_top (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record; open: levels

The four checks routing, slack, clocks and electrical failed only on the
sign-off's rule that a pending row under which nothing fails must go, and
the rows were removed. Clock slew at TT reads 59.33 ps against 60 ps and
port skew 40.6 ps against 46.9 ps (32.3 ps in the clean run), so both keep
little margin. The record item compares with the clean run's figures in
runs/signoff.csv, and levels stays open with the partitions.

The own checks on the same layout: flat timing meets setup and hold at SS
and FF in both modes; the clock tree's insertion is 366.2 to 459.6 ps at
SS (mean 425.2 ps, limit 460 ps) with port registers within -42.6 ps at SS
and -23.5 ps at FF; the scan flush passes through all 24 chains;
utilization and the SLVT share (7.0% at the top, 16.7% overall) pass; the
feed points and partition loads are current; the own static drop reads 1.603% at the top; the resolved SDC views pass. ``make own-checks`` ended with status 0, and each of its 13 bad inputs failed as expected.

4. Not done
===========

- This is an incremental build. The partitions are the clean run's and
  the top was rebuilt from its grid, so the run is not the clean run that
  closes the base revision. The run of record was not repeated, so
  runs/signoff.csv still holds the clean run's figures and the sign-off's
  record item reads them against this build.
- The flat insertion meets its limit by 0.4 ps; the stage does not act
  on it.
- A route of only the changed nets, on a placed database that keeps the
  ECO stage's patches, has not been tried. It would save most of the
  stage's hour.
- The ECO revision has not run on this base.
