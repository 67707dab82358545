# Daruma-ARE

Daruma-ARE is the sparse all-reduce merge engine of a training accelerator's
tile array. Sixteen tiles send sparse gradients (32-bit index, BF16 value) on
credit-based 64-bit flit links. Four merge lanes reorder each stream, merge
four streams by index and add equal indices in FP32. A combine partition
merges the four lanes, rounds to BF16, packs two pairs into each 128-bit flit
and multicasts the result on four credit-based ports, at one merged pair per
core cycle inside a round, while the streams' next flits are in the reorder
buffers and every served receiver returns each credit within 13 cycles of
its flit (MCAST_LIMIT 8). The engine is built in ASAP7 at 1.0667 GHz
(0.9375 ns) in three hardened levels: `are_lane` (placed four times),
`are_combine` and `are_top`.

![Routed top, clean run of c0b2eca](runs/are_top_final.png)

## Status

The base revision is not yet closed: no level reads SIGNOFF PASS. The
latest clean `make signoff -j3` ran from a clean clone of commit 43d0d4b
in an empty build folder (runs/clean_run_43d0d4b.rst). In it the lane and
the combine read SIGNOFF OPEN (power and static drop do not run: the
sign-off refuses the locked SRAM adder of -2.87 mW, tool rows in
signoff/pending), and the base top passes every check of the sign-off
that runs, DRC and mutants included, but reads FAIL on its record item,
whose committed figures are still those of the clean run of c0b2eca,
before the fix stage. The project's own clock check failed in that run on
its port-register item (-52.3 ps against 50 ps), listed in
signoff/pending.

The ECO revision places every moved net's buffers in a cell row of its
own (runs/eco_top_rows.rst). On the fix-stage base of the incremental
build of 9687214 its sign-off passes every check that runs, DRC and
mutants included, its own checks pass, and its record rows are committed.
The clean run of 43d0d4b still used the earlier ECO scripts, and its ECO
revision read FAIL on slack and clocks, so release 1.0 needs a clean run
of both revisions from one commit after 39e05a4.

`make signoff` stops before the top's sign-off when the committed feed
points or partition loads differ from what the current databases give.

The table gives the requirements' targets against what has been measured.
Each figure names its run:

- c0b2eca: the clean `make signoff` of commit c0b2eca
  (runs/clean_run_base.rst), whose partitions the later builds reuse;
- 43d0d4b: the clean `make signoff` of commit 43d0d4b
  (runs/clean_run_43d0d4b.rst);
- 9687214: the incremental build of commit 9687214 with the fix stage
  (runs/fix_stage.rst), and the ECO revision with one cell row per stage on
  it (commits 4d4c73f and e01869e, runs/eco_top_rows.rst);
- tenth pass: the top's tenth pass (runs/tenth_pass_top.rst) and the
  port-slack runs on it (runs/eco_budgets_on_base.rst).

Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV on cells and nets, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs. The
SRAM's Liberty view is typical only: it is characterized at one point
(0.7 V, 25 C) and the same view is read at every corner. The constraints
time it at SS and FF with 10% each way on its delays and none on its setup
and hold. The setup and hold slacks of every level, which include the
reorder-buffer and staging SRAM paths, are therefore estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | estimates: lane +26.0 ps, combine +12.6 ps (c0b2eca); top +29.4 ps (43d0d4b); ECO revision +30.4 ps (9687214) | `signoff run`, both modes |
| Hold at SS, TT and FF | met | estimates: lane +4.3 ps and combine +4.3 ps at FF (c0b2eca); top +23.7 ps (SS), +17.3 ps (TT), +10.9 ps (FF) (43d0d4b); ECO revision +17.8, +17.4 and +7.9 ps (9687214) | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 22.7 ps, combine 14.1 ps (c0b2eca); top 43.1 ps (43d0d4b); ECO revision 39.2 ps (9687214) | `signoff run`, clocks |
| Clock insertion and skew | at most 460 ps at SS, port registers within 50 ps of the mean (specification, section 8) | top: 366.3 to 456.6 ps at SS, port registers to -52.3 ps at SS (`lane_in_flit[95]`), over by 2.3 ps (43d0d4b); ECO revision: 366.2 to 459.6 ps, port registers within -41.5 ps at SS and -23.0 ps at FF (9687214) | `make clock-tree` (flat) |
| Clock slew at TT | 60 ps | lane 37.2 ps, combine 43.0 ps (c0b2eca); top 59.745 ps (43d0d4b); ECO revision 59.33 ps (9687214) | `signoff run`, clocks |
| Throughput | 1.0 pair per cycle | 1.0000 inside a round, while the streams' next flits are in the reorder buffers and every served receiver returns each credit within 13 cycles of its flit (MCAST_LIMIT 8) | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 6 cycles from the edge that samples the flit to the edge that samples its credit (the bench's `stream_credit_cycles` reads 7, counting cycles on the pins with both ends included) | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (554 of 554 lines, 251 of 251 branches at the top) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget; the ECO's 470 ps where the pins stay | routed (tenth pass): stream in 303.7 ps (behind hold chains), credit 189.0 ps, multicast out 189.6 to 243.3 ps, multicast credit 232.8 ps; at 470 ps every group meets, worst +55.2 ps at SS (a stream input) | `make port-slack-are_top`, runs/eco_budgets_on_base.rst |
| ECO paths (R1) | 300 ps after clock-to-output | routed ECO revision (9687214): mcast0 and mcast1 out 248.4 and 290.3 ps from the register clock pin, clock-to-output included (+108.7 and +87.6 ps of setup slack at SS at the 470 ps budget), credits 156.2 and 114.9 ps from the pin | flow/eco_top_report.tcl, runs/eco_top_rows.rst |
| SLVT share | at most 35% | lane 19.9%, combine 13.7%, top 7.0%, 16.8% overall (tenth pass); ECO revision top 6.3%, 16.7% overall (9687214) | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 51.90%, combine 53.90% on the derived outlines (108.000 and 91.584 um wide) | `make utilization`, runs/partition_outline.rst |
| Plain channels | at most 12 um | 2.16 um between lanes, 10.24 um east reserve; the combine's 18.576 and 18.600 um gaps hold the multicast ports | `make utilization` |
| Static IR drop | 3% per rail; partition 0.75%, top 2.25% | `signoff`, every SRAM at 3 mW and the feed points of the current die: top 1.602% (VDD) and 1.575% (VSS) (43d0d4b); own check: lane 0.422% and 0.371%, combine 0.352% and 0.403% (c0b2eca), top 1.603% and 1.575% (9687214); the partitions' sign-off does not run (tool) | `signoff run`, `make ir-drop` |
| Power at SS | | lane 17.11 mW, combine 12.55 mW (c0b2eca), whole engine 88.48 mW (43d0d4b), every SRAM at 3 mW | workload on the final netlists, signoff/are_top.partition_power.toml |
| DRC, LVS, routing | clean | lane and combine pass (c0b2eca); top (43d0d4b) and ECO revision (9687214): no router marker, LVS passes, DRC passes on the 120 of 600 windows that the deck drew; no DRC or LVS run has seen the SRAMs' layout | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 23,004 and 19,880 placed cells on the derived outlines (c0b2eca); top 23,451 after the fix stage (9687214) | final layouts |
| Outline | strip of about 6:1 | 596.160 x 97.2 um (6.13:1) | spec 7.1 and 7.2 |
| ECO instances | at most 1,500 added or moved | 510 (500 buffers added, 10 tie cells moved; 944 base repeaters removed, 1,467 nets rerouted); clock tree, logic and outline unchanged (9687214) | `signoff run`, frozen |
| Sign-off | SIGNOFF PASS at every level | lane and combine SIGNOFF OPEN (power and IR, tool rows) and top SIGNOFF FAIL on record alone, open on levels (43d0d4b); ECO revision (9687214): every check that runs passes, open on levels and record; its record rows were written from that build afterwards | `signoff run`, signoff/pending |

## Hand-off views

`make views-are_lane`, `make views-are_combine` and `make views-are_top`
write each level's GDS, LEF abstract, Liberty timing models at SS, TT and
FF, netlist, SPEF and resolved SDC of both modes into build/LEVEL/views;
`make are_top_eco` writes the ECO revision's into build/are_top_eco/views,
under the base's file names. The 18 SRAM instances (fakeregfile_128x64,
four in each lane and two in the combine) are empty cells, because the kit
has no layout for them; they must be replaced by the memory's own layout,
and no DRC or LVS run has seen it. The integration notes (doc/integration.rst)
describe the views, pins, clocks, resets, power feed and scan chains.

## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, every RTL line and
branch reached, mutants above the bars), the constraints by mode, and the
flow through synthesis, scan, floorplan, power grid, placement, clock tree,
global and detailed route, a timing ECO stage and a fix stage on the top's
routed database (flow/eco.tcl, flow/fix.tcl), final database, GDS and
hand-off views (LEF, Liberty per corner, netlist, SPEF, and SDC resolved so
that it reads without the sign-off installation) at every level, and the
ECO revision's scripted flow on the base's routed database. `make signoff`
rebuilds and signs off every level of both revisions from a clean checkout
in one command, and runs every one of the project's own checks with its
bad input (about seven and a half hours on this machine, 43d0d4b). The
lane and the combine pass every check of the sign-off that runs, on
outlines derived from their final cell area, with their chains ordered by
clock leaf, and meet their utilization targets. The base top of 43d0d4b
passes every check of the sign-off that runs but record. On the final
netlists of 9687214 the scan flush passes through all 24 chains of both
revisions, the four-state reset simulation sees no unknown output, the
project's own IR-drop check passes at every level with each SRAM at 3 mW,
and the resolved hand-off SDC gives every port the flow's slack.

Open:

- The sign-off refuses the locked SRAM adder of -2.87 mW, so the
  partitions' power and static-drop checks do not run (signoff/pending,
  reasons starting 'tool:') and no level reads SIGNOFF PASS; the top and
  the ECO revision stay open on levels. The own static-drop check stands
  in and passes at every level with each SRAM at 3 mW.
- The base top of 43d0d4b reads FAIL on record: a run of record
  (`signoff run --record`) on that build did not end before the build was
  lost, so runs/signoff.csv still holds the top's figures of c0b2eca.
- The project's own clock check of 43d0d4b finds a port register
  (`lane_in_flit[95]`) 52.3 ps ahead of the mean at SS, against 50 ps,
  where the incremental build of 9687214 read 42.6 ps; the two builds of
  the top differ, and the cause was not read (signoff/pending). The
  sign-off's port skew passes at 43.1 ps.
- The ECO revision with one cell row per stage has run only on the
  incremental build of 9687214. Release 1.0 needs one clean
  `make signoff` of both revisions from one commit, and `signoff run
  --release` has not been run on any level.
- The SRAM's timing view is typical only, so every setup and hold slack
  that includes an SRAM path is an estimate, and the SRAMs are empty cells
  in every GDS (Hand-off views).
- DRC runs on the 120 of the 600 windows that the deck draws.
- The fix stage routes every net again (about 55 minutes at 8 threads),
  because its own extraction drops the ECO stage's patches from the
  database that it edits; routing only the changed nets stopped on a pin
  without an access point.
- The placed floorplan check holds a partition between its final target
  and 5 points under it, since the tree and its hold repair add about 3.5
  points after placement.
- Two mutants survive: an inverted clock on one entry of a lane level-2
  queue, which is never read in the cycle it is written, and a lost reset on
  the combine's staging credit output, which the specification's minimum
  reset length clears anyway. The third, a flushed lane level-2 sum with a
  stray fraction bit, is caught by the bench's own lane, whose output
  pairs are compared bit for bit. The engine's own four lanes are checked
  only through the top's ports, since the bench may not reach inside the
  design.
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
