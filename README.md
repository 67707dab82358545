# Daruma-ARE

Daruma-ARE is the sparse all-reduce merge engine of a training accelerator's
tile array. Sixteen tiles send sparse gradients (32-bit index, BF16 value) on
credit-based 64-bit flit links. Four merge lanes reorder each stream, merge
four streams by index and add equal indices in FP32. A combine partition
merges the four lanes, rounds to BF16, packs two pairs into each 128-bit flit
and multicasts the result on four credit-based ports, at one merged pair per
core cycle. The engine is built in ASAP7 at 1.0667 GHz (0.9375 ns) in three
hardened levels: `are_lane` (placed four times), `are_combine` and `are_top`.

![Routed top, clean run of c0b2eca](runs/are_top_final.png)

## Status

The base revision is not yet closed: no level reads SIGNOFF PASS. The
latest clean `make signoff -j3` ran from a clean clone of commit 43d0d4b
in an empty build folder (runs/clean_run_43d0d4b.rst). In it the lane and
the combine read SIGNOFF OPEN (power and static drop do not run: the
sign-off refuses the locked SRAM adder of -2.87 mW, tool rows in
signoff/pending, retried again with signoff 1.6d), and the base top passes
every check of the sign-off that runs, DRC and mutants included (setup
+29.4 ps at SS, hold +10.9 ps at FF, clock slew 59.745 ps at TT, port skew
43.1 ps, static drop 1.602%), but reads FAIL on its record item, whose
committed figures were still those of the run before the fix stage. The
project's own clock check failed in that run on its port-register item
(-52.3 ps against 50 ps), listed in signoff/pending.

The ECO revision now places every moved net's buffers in a cell row of its
own (runs/eco_top_rows.rst). On the fix-stage base of the incremental
build of 9687214 its sign-off passes every check that runs, DRC and
mutants included (worst band-buffer slew 0.3016 ns, moved outputs +87.6 ps
at SS, hold +7.9 ps at FF, 510 of 1,500 instances), its own checks pass,
and its record rows are committed. The clean run above still used the
earlier ECO scripts, so release 1.0 needs a clean run of both revisions
from one commit after 39e05a4.

Most of the top's earlier static drop came from a feed-point table written
for an older, narrower die, and the rest from the SRAM power
(runs/top_drop_causes.rst). `make signoff` now stops before the top's
sign-off when the committed feed points or partition loads differ from
what the current databases give. On the routed tenth pass every port group
meets the ECO's 470 ps budgets by at least 55.2 ps at SS, and with
multicast ports 0 and 1 in the combine's east gap the ECO trial reaches
the east edge with 308.5 and 340.6 ps from the register clock pin
(runs/eco_budgets_on_base.rst). Figures below are the clean run's
(commit c0b2eca) unless marked.

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs. Top
figures are the tenth pass's unless marked.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +26.0 ps, combine +12.6 ps, top -5.1 ps (clean run, two reset copies); top +30.4 ps after the fix stage (incremental build of 9687214) | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +4.3 ps, combine +4.3 ps at FF; top -10.2 ps at FF in the clean run (five stream inputs); after the fix stage +25.3 ps (SS), +17.7 ps (TT), +10.8 ps (FF) (incremental build of 9687214) | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 22.7 ps, combine 14.1 ps, top 32.3 ps in the clean run, 40.6 ps after the fix stage (incremental build of 9687214) | `signoff run`, clocks |
| Clock insertion and skew | at most 460 ps at SS, port registers within 50 ps of the mean (specification, section 8) | clean run: 366.6 to 462.4 ps across all 25,096 registers at SS (mean 429.2 ps), over by 2.4 ps; after the fix stage (incremental build of 9687214): 366.2 to 459.6 ps (mean 425.2 ps), 1,556 port registers within -42.6 ps at SS and -23.5 ps at FF | `make clock-tree` (flat) |
| Clock slew at TT | 60 ps | lane 37.2 ps, combine 43.0 ps; top 64.96 ps on 15 pins of one register-block gate in the clean run, 59.33 ps after the fix stage (incremental build of 9687214) | `signoff run`, clocks |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (554 of 554 lines, 251 of 251 branches at the top) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget; the ECO's 470 ps where the pins stay | routed: stream in 303.7 ps (behind hold chains), credit 189.0 ps, multicast out 189.6 to 243.3 ps, multicast credit 232.8 ps; at 470 ps every group meets, worst +55.2 ps at SS (a stream input); east-gap floorplan at global route: multicast out 204.5 to 264.0 ps | `make port-slack-are_top`, runs/eco_budgets_on_base.rst |
| ECO paths (R1) | 300 ps after clock-to-output | east-gap trial: mcast0 and mcast1 out 248.5 and 277.1 ps (308.5 and 340.6 ps from the clock pin), credits 181.1 and 214.6 ps (global route, estimates); west gap before: 369.7 and 358.4 ps from the clock pin | runs/eco_budgets_on_base.rst |
| SLVT share | at most 35% | lane 19.9%, combine 13.7%, top 7.0%, 16.8% overall | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 51.90%, combine 53.90% on the derived outlines (108.000 and 91.584 um wide) | `make utilization`, runs/partition_outline.rst |
| Plain channels | at most 12 um | 2.16 um between lanes, 10.24 um east reserve; the combine's 18.576 and 18.600 um gaps hold the multicast ports | `make utilization` |
| Static IR drop | 3% per rail; partition 0.75%, top 2.25% | `signoff`, every SRAM at 3 mW and the feed points of the current die: top 1.60%; own check: lane 0.422% (VDD) and 0.371% (VSS), combine 0.352% and 0.403%, top 1.603% and 1.575%; the partitions' sign-off does not run (tool) | `signoff run`, `make ir-drop` |
| Power at SS | | lane 17.11 mW, combine 12.55 mW, whole engine 88.47 mW, every SRAM at 3 mW | workload on the final netlists, signoff/are_top.partition_power.toml |
| DRC, LVS, routing | clean | lane and combine pass; top in the clean run: DRC passes on the 120 of 600 windows that the deck drew, LVS passes, 8 router markers after the ECO stage's route; after the fix stage (incremental build of 9687214): no router marker, LVS passes, DRC passes on the 120 of 600 windows drawn | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 23,004 and 19,880 placed cells on the derived outlines; top 23,101 with the ECO stage's cells in the clean run, 23,451 after the fix stage | final layouts |
| Outline | strip of about 6:1 | 596.160 x 97.2 um (6.13:1) | spec 7.1 and 7.2 |
| Sign-off | SIGNOFF PASS at every level | lane and combine SIGNOFF OPEN (power and IR, tool rows); top SIGNOFF FAIL in the clean run on routing, slack, clocks, electrical and record, open on levels; after the fix stage (incremental build of 9687214) SIGNOFF FAIL on the record item alone (its figures are the clean run's) and on four pending rows since removed, open on levels | `signoff run`, signoff/pending |

## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, every RTL line and
branch reached, mutants above the bars), the constraints by mode, and the
flow through synthesis, scan, floorplan, power grid, placement, clock tree,
global and detailed route, final database, GDS and hand-off views (LEF,
Liberty per corner, netlist, SPEF, and SDC resolved so that it reads
without the sign-off installation) at every level, with a timing ECO
stage on the top's routed database (flow/eco.tcl). `make signoff` rebuilds
and signs off every level from a clean checkout in one command (about
five hours on this machine; the eighth pass), repeats the recorded
partition builds exactly, and runs every one of the project's own checks
with its bad input (the ninth and tenth passes). The lane and the combine
pass every check of the sign-off that runs, on outlines derived from their
final cell area, with their chains ordered by clock leaf, and meet their
utilization targets. On the top of the clean run of c0b2eca the static
drop, DRC on the windows that the deck drew, LVS, equivalence with the RTL,
the gate-level bench runs, power and port skew pass. On its final netlists
the scan flush passes through all 24 chains, the four-state reset
simulation sees no unknown output, the project's own IR-drop check passes
at every level with each SRAM at 3 mW, and the resolved hand-off SDC gives
every port the flow's slack. The tenth pass, on the earlier floorplan, met
setup, hold at every corner and clock and data slew, and routed with no
marker.

Open:

- The sign-off refuses the locked SRAM adder of -2.87 mW, so the
  partitions' power and static-drop checks do not run (signoff/pending,
  reasons starting 'tool:') and no level reads SIGNOFF PASS. The own
  static-drop check passes at every level with each SRAM at 3 mW.
- The top of the clean run of c0b2eca missed by small margins (8 router
  markers, setup, hold at FF, data and clock slew, and the flat insertion
  by 2.4 ps). The fix stage (runs/fix_stage.rst) and the corridor east of
  the gap close every one of them in an incremental build of commit
  9687214, but a clean `make signoff` with them has not yet run, so the
  base revision is not closed. The stage routes every net again (about
  55 minutes at 8 threads), because its own extraction drops the ECO
  stage's patches from the database that it edits; routing only the
  changed nets stopped on a pin without an access point. The flat
  insertion meets its limit by only 0.4 ps.
- The ECO revision has run only on the clean run's base (c0b2eca), not
  yet on the base with the fix stage.
- The placed floorplan check holds a partition between its final target
  and 5 points under it, since the tree and its hold repair add about 3.5
  points after placement.
- The ECO revision (`are_top_eco`) is built by `make are_top_eco` and
  covered by `make signoff` and CI. Run on the clean run's base
  (runs/eco_top.rst), it added 500 buffers and moved 10 tie cells (510 of
  the 1,500 allowed), left the clock tree, logic and outline unchanged,
  routed with no marker and meets the 470 ps budgets (moved outputs +8.8 ps
  at SS). Its sign-off reads FAIL on 8 band buffers' input slew (up to
  0.426 ns), on the base's stream06 hold miss and clock slew, and on the
  missing record row, and DRC and mutants have not run on it.
- Two mutants survive: an inverted clock on one entry of a lane level-2
  queue, which is never read in the cycle it is written, and a lost reset on
  the combine's staging credit output, which the specification's minimum
  reset length clears anyway. The third, a flushed lane level-2 sum with a
  stray fraction bit, is now caught by the bench's own lane, whose output
  pairs are compared bit for bit. The engine's own four lanes are still
  checked only through the top's ports, since the bench may not reach
  inside the design.
- The bench cannot time a register write against a hardware update to the
  cycle from the ports, so the same-cycle collision rows of the interface are
  not tested directly, and counter and tag wraps at 2^32 and 2^16 are not
  reached.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation model of the SRAM macro with its LEF pins |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model (`are_ref.py`) and Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations |
| `tests/` | Floorplan check and the project's own test inputs |
| `checks/` | The project's own checks: flat timing, utilization, SLVT share, clock tree, IR drop, resolved SDC views, reset and scan simulations |
| `doc/` | Specification, interface, integration notes, review, models |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `make model`
also needs Rumur (Debian package `rumur`, `make model-deps`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutant checks of every level, lock and design of the ECO revision (`are_top_eco`), the lane through placement, `signoff --early` on every level and the floorplan check |
| `make views-are_lane` (and `are_combine`, `are_top`) | Flow of one level to its GDS and hand-off views in build/LEVEL/views |
| `make place-are_lane` (and `cts-`, `grt-`, `route-`, `final-`, `gds-`) | Flow of one level through that stage |
| `make eco-are_top` | The top's timing ECO on its routed database (late clock leaves trimmed, hold chains sized on the routed extraction, repeaters, setup repair, route again) |
| `make signoff -j3` | Every level from a clean checkout to its views, `signoff run` of each partition as soon as its views stand, then of the top and then of the ECO revision, and the project's own checks with their expected failures on both revisions of the top (outside CI; the top's stages run on TOP_THREADS, 8, the ECO's on 4) |
| `make own-checks` | The project's own checks below with their expected failures, on the final layouts (`TOP_REVISION=are_top_eco` for the ECO revision's top) |
| `make layout-checks`, `make reset-sim`, `make scan-sim` | The project's own checks on the final layouts (`LAYOUT_CHECK_STAGE=place` or `SIM_STAGE=place` for the placed ones) |
| `make sdc-views` | Each level's resolved SDC of both modes read by a fresh `sta` with the Liberty files, final netlist and SPEF alone, every port and register pin within 0.1 ps of its slack under the flow's SDC at SS and FF (part of `make layout-checks`) |
| `make port-slack-are_top` | Worst setup and hold slack of each port group of the routed top at SS and FF, under the flow's SDC or `PORT_SLACK_SDC` |
| `make bump-sources-current`, `make partition-power-current` | The committed feed points and partition loads against those that the current databases give (run ahead of the top's sign-off) |
| `make eco-trial` | The top placed and globally routed with `mcast0` and `mcast1` on the east edge |
| `make are_top_eco` | The ECO revision on the base's routed database, to its GDS and hand-off views in build/are_top_eco/views (`report-are_top_eco`, `signoff-are_top_eco`, `own-checks-are_top_eco`) |
| `make model` | Murphi models (outside CI) |
