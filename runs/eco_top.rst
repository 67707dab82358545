=====================================
ECO Revision on the Clean Run's Base
=====================================

The ECO revision (``are_top_eco``) moves the 260 pins of ``mcast0`` and
``mcast1`` to the east edge and tightens the stream and multicast budgets
to 470 ps, on the base's routed database with its clock tree, logic and
outline frozen. This run is ``make are_top_eco`` at 4 threads on branch
eco-hookup (commits named below), started from the routed database of the
clean run of commit c0b2eca (runs/clean_run_base.rst), copied unchanged
into a fresh build folder. Every figure below names that base and this
branch.

1. Steps
========

The table gives what each step changed. Counts are the scripts' own, on
the run at commit fbdf723.

=================  ===========================================================
Step               Change
=================  ===========================================================
1_pins             The east band's M6 and M7 obstructions, the corridor's M6
                   obstruction (348.624 to 586.160 um) and the band's
                   placement blockage lifted; 130 pins of each port placed
                   on M4 on the east edge (mcast0 49.116 to 86.268 um,
                   mcast1 10.956 to 48.108 um)
2_repeaters        944 base repeaters of the north pins removed; 500 buffers
                   added, two a net (BUFx12f at the east end of the
                   combine's east gap, BUFx4 in the band, the credits'
                   BUFx12f in the band); 10 tie cells of the reserved flit
                   bits moved into the band
3_registers        no register under the 10 ps margin, none moved
4_sizing           no setup miss on the moved paths, no cell resized
5_hold             no ECO endpoint under the 15 ps hold margin, no delay cell
6_route            wires of 760 changed nets routed again, fill placed again
=================  ===========================================================

No register, clock buffer or clock gate was added, moved or resized, so no
flip-flop changed leaf or scan chain.

2. Router stop on a pin without access
======================================

The route stopped twice on the same pin, a multicast output register's
scan enable, which the ECO did not touch::

    [ERROR DRT-1231] Pin mcast1_flit\[38\]$_DFF_P_/SE does not have access point
    Error: eco_top_route.tcl, 65 DRT-1231

The route script was meant to remove the wires of the net named in that
error and route again, but it read the net from the error's Tcl message,
which holds only the code (``DRT-1231``), so it gave up at once. The
router's output is now captured with ``tee`` and the pins are read from its
``[ERROR DRT-1231]`` lines. The next attempt removed the wires of the scan
enable net (``net5282``, 25 pins) and routed through::

    route attempt 0 stopped on net5282: their wires removed

Each stop costs the router's first 20% of its first pass, about 8 minutes
at 4 threads.

3. Moved paths
==============

The table gives the moved ports' worst paths before and after, at SS and
FF, in ps, from ``make report-are_top_eco`` (flow/eco_top_report.tcl). The
delay of an output runs from its register's clock pin, that of a credit
input from the pin. Before is the base's final database and SPEF with its
pins on the north edge, timed under the ECO's constraints. After the
repeater step is the step's global route estimate, and after the route the
revision's final database and SPEF.

===============  ======  =========  =========  =========  =========  ========================
Group and state  Delay   Setup SS   Setup FF   Hold SS    Hold FF    Worst path at SS
===============  ======  =========  =========  =========  =========  ========================
mcast0 out
base, north      284.8   +90.9      +230.1     +233.2     +120.9     mcast0_flit[14]
2_repeaters      201.2   +143.4     +251.6     +209.3     +128.3     mcast0_valid
final            275.9   +94.4      +196.6     +153.3     +83.4      mcast0_flit[68]
mcast1 out
base, north      231.6   +112.9     +266.7     +197.7     +88.7      mcast1_flit[33]
2_repeaters      224.3   +111.8     +234.8     +230.5     +136.2     mcast1_valid
final            320.6   +14.9      +153.1     +189.0     +94.8      mcast1_flit[65]
mcast0 credit
base, north      169.4   +179.3     +277.0     +86.5      +57.6
2_repeaters      134.2   +268.5     +317.4     +23.4      +34.0
final            121.1   +235.2     +290.4     +37.3      +45.8
mcast1 credit
base, north      136.6   +212.9     +294.1     +55.6      +43.9
2_repeaters      136.2   +264.6     +314.9     +27.4      +36.5
final            110.0   +249.8     +300.4     +24.2      +37.3
===============  ======  =========  =========  =========  =========  ========================

Every moved path meets the 470 ps budget at both corners, but the estimate
was far too kind to the outputs: ``mcast1_flit[65]`` kept only 14.9 ps of
setup slack at SS once extracted, against 111.8 ps on the estimate. Its
225 um stage over ``u_lane2`` and ``u_lane3`` carries 63.7 fF, of which
53.9 fF is coupling, while its neighbours of the same length (bits 64 and
66) carry 45.7 fF with 27.2 fF of coupling. The detailed route set it
between two other stages on adjacent M6 tracks for the whole run, and the
global route's estimate has no coupling. Seven more stages were routed the
same way, and their band buffers' inputs break the slew limit (section 4).

4. Sign-off
===========

``signoff run -j 4 signoff/are_top_eco.toml`` ran on the revision's final
database with every check but ``drc`` and ``mutants``, which take over an
hour each at the top and could not end in the time given to this run. The
sign-off's frozen figures count what the ECO changed against the base::

    PASS  frozen       3 of 3 items passed, 149 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=3682.2 wire_length_um=4.5025e+05 power_mw=88.338 ... setup_slack_ns=0.007278 hold_slack_ns=-0.01221 ... eco_instances=510
    SIGNOFF FAIL are_top_eco (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: levels; not applicable: antenna, rebuilt, faults; not run: mutants, drc

The table gives the frozen figures by kind.

======================  =======  ==============================================
Figure                  Count    What
======================  =======  ==============================================
cells_added             500      ECO buffers, two on each of 250 nets
cells_moved             10       tie cells of the reserved flit bits
cells_resized           0
cells_removed           944      the base's repeaters of the north pins
nets_rerouted           1,480
eco_instances           510      added plus moved, at most 1,500
======================  =======  ==============================================

The clock tree, the logic and the outline read 0 changes against the base.
The next table sets the revision's items beside the base's own sign-off of
the clean run (signoff/are_top.toml, runs/clean_run_base.rst).

============  ==================================  ==================================
Check         Base, c0b2eca                       ECO revision
============  ==================================  ==================================
routing       fail, 8 router markers              pass, 0 markers
slack         fail: setup -5.1 ps at SS (2 reset  fail: hold -12.2 ps at FF
              copies), hold -10.2 ps at FF        (8 endpoints, stream06) and -2.4 ps
              (5 endpoints, stream06), -0.8 ps    at TT; setup +7.3 ps at SS, moved
              at TT                               outputs +8.8 ps (mcast1_flit[65])
electrical    fail, data slew 0.3247 ns on 2      fail, 10 pins: the base's 2 and 8
              pins                                band buffer inputs, 0.385 to
                                                  0.426 ns at SS
clocks        fail, clock slew 64.96 ps at TT     fail, the same 64.96 ps; port
              (15 pins), port skew 32.3 ps        skew 32.2 ps
ir            pass, 1.60%                         pass, 1.607% (VDD), 1.574% (VSS)
power         pass, 88.47 mW                      pass, 88.34 mW
frozen        not applicable                      pass, 0 changes
goals         pass                                pass, eco_instances 510
equiv, rtl    pass                                pass, against the base's synthesis
lvs, gatesim  pass                                pass
drc           pass (120 of 600 windows drawn)     not run
mutants       pass                                not run
levels        open (partitions open)              open (partitions open)
record        fail                                error, no row for are_top_eco
============  ==================================  ==================================

Every other check passes in both. The base's eight router markers are gone:
the corridor's obstruction that one of them shorted is lifted, and the
router cleared the other seven in its passes. The reset copies now meet
setup by 7.3 ps. The ECO changed none of their cells, so the gain lies in
their extracted wires, which were not read further. The stream06 hold miss is the base's, and grew by 2.0 ps with three
more endpoints: the east clock spine's load rose from 25.39 to 26.10 fF
(``clock_trunk_spine_e3``) beside the rerouted wires, so the capture clock at
``lane_in_flit[799]`` arrives 1.5 ps later, and the mean arrival moved to
another reference register 0.5 ps earlier. The clock slew miss is the
base's, on the same register-block gate copy. The ECO's own miss is the
slew of the eight stages routed between two neighbours (section 3).

5. Own checks
=============

``make own-checks TOP_REVISION=are_top_eco`` ran every own check of the
base top on the revision's layout, with the partitions' final netlists and
SPEF. The table gives the verdicts.

=========================  ======  ==========================================
Check                      Result  Figures
=========================  ======  ==========================================
Reset simulation           pass    no unknown output after reset
Scan flush                 pass    all 24 chains, 62 to 1,460 flops each,
                                   25,136 scan flops, all on chains
Flat timing, func SS       pass    setup and hold met
Flat timing, func FF       fail    hold -2.2 ps on 1 endpoint, setup met
Flat timing, shift         pass    SS and FF
Utilization                pass    lane 51.90%, combine 53.90%; the east
                                   band now holds 260 cells
SLVT share                 pass    16.7% overall, top 6.3%
Clock tree, SS             fail    insertion 366.6 to 462.4 ps (limit 460),
                                   as in the base; port registers -46.1 ps
Clock tree, FF             pass    port registers -22.7 ps
Feed points, loads         pass    both committed tables current
Static drop                pass    top 1.603% (VDD) and 1.575% (VSS)
Resolved SDC views         pass    are_top_eco.func.sdc and .shift.sdc,
                                   0.000 ps apart
=========================  ======  ==========================================

Every bad input failed as expected inside the same command, with the
revision's folders (build/laycheck_eco, build/simcheck_eco).

6. Spacing of the long stages
=============================

The eight band buffers that miss the slew limit end the eight stages that
the detailed route set between two other stages on adjacent M6 tracks for
their whole 225 um. Of the 250 stages over ``u_lane2`` and ``u_lane3``,
180 have no neighbour on an adjacent track, 62 have one and these 8 have
two. A fit of every stage's extracted coupling against the length that
its neighbours run beside it gives about 0.10 fF/um for a neighbour on the
adjacent track and 0.025 fF/um for one two tracks away. No base net uses
M6 there between the strap pairs, so the stages hold 250 of about 940 free
tracks. The table gives the stages' extracted loads from the final SPEF
and their band buffers' input slews at SS, grouped by the number of
adjacent neighbours. The slews were read in OpenSTA for 168 of the 250
band buffers, and the eight failing ones are the sign-off's figures.

===================  ======  ============  =============  ==============
Adjacent neighbours  Stages  Load (fF)     Coupling (fF)  Slew (ns)
===================  ======  ============  =============  ==============
none                 180     24.2 to 37.9  6.5 median     0.092 to 0.177
one                  62      42.4 to 48.4  30.7 median    0.239 to 0.284
two                  8       60.6 to 63.7  53.1 median    0.386 to 0.426
===================  ======  ============  =============  ==============

A rule of twice the minimum spacing on M6 (``eco_stage``) was then given
to the 250 stages in the route step alone, after the last incremental
global route, so that no two stages could share adjacent tracks. The
global route kept its guides without the rule. The route ran at 4 threads
on the same 5_hold database and stopped once on the same scan enable pin
as before (section 2). The table compares the router's first pass after
that stop with the run of record.

=====================  ===========================  ===========================
First pass             Run of record                With rule ``eco_stage``
=====================  ===========================  ===========================
20% of the workers     7 min 34 s, 0 violations     14 min 3 s, 0 violations
30%                    11 min 14 s, 268 violations  26 min 57 s, 1,460 violations
40%                    14 min 18 s, 268 violations  31 min 2 s, 1,460 violations
50%                    17 min 55 s, 268 violations  not reached after 47 min
100%                   34 min 52 s, 472 violations  not reached
=====================  ===========================  ===========================

The workers between 10% and 30% took three times as long and left five
times the violations, while the first 10% ran at the same pace. Another
route shared the machine throughout, so the time most likely went into
the stages' corridor rather than into the machine's load. The incremental global routes put up to four stages into one
row of global routing cells (0.57 um, about nine M6 tracks), and the rows
beside it often hold as many. Under the rule four stages need seven of
those tracks and a free track toward each neighbouring row, so the router
has to leave its guides. The route would not have ended in time for a
sign-off, so it was stopped 47 minutes into the pass, and the build folder
was left with the run of record's route. The rule is not part of this
branch.

The crowding starts at the gap buffers. The legalizer set the 250 gap
buffers in the combine's east gap mostly one to a cell row, but 13 rows
hold two or three and several buffers stand beside a strap pair, and each
stage runs at its buffer's height (0.07 um off at the median). Four stages
whose buffers share the rows at 36.99 and 37.26 um (``mcast1_flit[64]``,
``[65]``, ``[90]``, ``[91]``) run on four adjacent tracks from 37.136 to
37.328 um, and ``mcast0_flit[41]``, whose buffer stands under the strap
pair at 61.2 um, runs beside ``[39]`` and ``[40]`` below it.

A third attempt lowered the M6 capacity over ``u_lane2`` and ``u_lane3``
to a third in the repeater step's global route, in a scratch folder, so
that the guides would leave room for the rule. Its incremental global
route had not ended after more than 6 minutes and was stopped. Any rule or
capacity cut in that corridor therefore needs the stages spread first, at
their buffers. A next attempt should place the gap and band buffers one to
a cell row and off the strap pairs, then give the detailed route the
spacing rule. Upsizing either buffer of a stage does not help, because the
driver's output slew is 15 to 16 ps and the far end's slew is set by the
wire (about 2.9 kohm and 61 fF).

7. Failed or unchecked
======================

- DRC and mutants were not run on the revision (section 4). The revision
  is therefore not signed off even where its other checks pass.
- Eight stages miss the slew limit, and ``mcast1_flit[65]`` keeps only
  8.8 ps of setup slack at SS in the sign-off. A rule of twice the minimum
  spacing on M6 and M7 for the stages between buffers was tried on the same
  base in a scratch folder. Its incremental global route had not finished
  after 40 minutes on one thread, where the plain route takes about one,
  so it was stopped. The same rule on M6 in the detailed route alone, and
  a cut of the M6 capacity over the two lanes in the global route, were
  stopped as well (section 6). None of them is part of this branch, and no
  sign-off was run on any.
- The hold miss at FF on stream06, the clock slew at TT and the flat clock
  insertion are the base's and stand in signoff/pending for ``are_top``;
  the revision's own run adds 2.0 ps to the hold miss (section 4).
- runs/signoff.csv holds no row for ``are_top_eco`` yet, so ``record``
  cannot pass until a run of record writes one.
- The log of the first two steps in the build folder was later overwritten
  by a stage run in the same folder; their figures above come from the
  logs as first written.
