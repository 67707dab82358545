# Daruma-ARE

Daruma-ARE is the sparse all-reduce merge engine of a training accelerator's
tile array. Sixteen tiles send sparse gradients (32-bit index, BF16 value) on
credit-based 64-bit flit links. Four merge lanes reorder each stream, merge
four streams by index and add equal indices in FP32. A combine partition
merges the four lanes, rounds to BF16, packs two pairs into each 128-bit flit
and multicasts the result on four credit-based ports, at one merged pair per
core cycle. The engine is built in ASAP7 at 1.0667 GHz (0.9375 ns) in three
hardened levels: `are_lane` (placed four times), `are_combine` and `are_top`.

![Routed top](runs/are_top_final.png)

## Status

The partitions' layouts were built from commit e20b2cc and their sign-off
figures recorded at commit 3ca954b. The top's third pass was built from
commit fe5e320 on those partitions' views and signed off at that commit
(runs/third_pass_top.rst). Each figure names its run in the table. Every
level is routed to a GDS with its hand-off views, and every level has had a
full `signoff` run. The lane and the combine read **SIGNOFF PASS**. The
top's full run read SIGNOFF FAIL on its record check alone, because
runs/signoff.csv still held the second pass's figures; with the third
pass's figures recorded, the record check passes (a run of lock, design,
bench, placement, routing, power, slack and record). Its other failures,
routing, DRC, LVS, slack, electrical, clocks and IR drop, are in
signoff/pending with their figures, so the top stands OPEN. Its route is
not finished (619 router markers), and its tree, rebuilt in this pass, still
clocks the stream input registers up to 93 ps from the mean after routing.

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +13.4 ps, combine +7.2 ps; top -166.7 ps on 44 endpoints (core reset register to the multicast ports through the ECO's repeaters) | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +2.9 ps, combine +2.1 ps; top -62.3 ps at SS (170 endpoints) and -74.5 ps at FF (716) after the ECO's 3,107 hold buffers | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 18.2 ps, combine 10.1 ps; top 93.1 ps at SS, 75.6 at TT, 69.2 at FF | `signoff run`, clocks |
| Clock insertion and skew | plan: under 350 ps, port registers within 30 ps | 328.2 to 491.6 ps across all 24,943 registers at SS (mean 408.8 ps); top's port registers up to +82.8 ps (SS) and +89.1 ps (FF) | `make clock-tree` (flat) |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (545 of 545 lines, 249 of 249 branches) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | stream in 298.8 ps (behind hold buffers), stream credit 184.2 ps, multicast out 223.3 to 253.3 ps, multicast credit 154.8 ps | routed top, `make report-are_top REPORT_STAGE=final PARASITICS=spef` |
| ECO paths (R1) | about 350 ps | mcast0 369.7 ps, mcast1 358.4 ps out; credits 326.6 and 256.2 ps (global route, estimates) | runs/eco_trial.rst |
| SLVT share | at most 35% | lane 19.0%, combine 12.6%, top 5.2%, 15.9% overall | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 54.7%, combine 56.7% | `make utilization` |
| Plain channels | at most 12 um | 2.16 um between partitions, 10.26 um east reserve | `make utilization` |
| Static IR drop | partition 1.0%, top 2.0% | lane 0.82%, combine 0.45%; top 3.84% (VDD) and 3.87% (VSS) from 16 um bump pads | `signoff run` |
| Power at SS | | lane 40.6 mW, combine 24.4 mW, whole engine 192.8 mW (SRAMs at 3 mW each) | `signoff run`, bench workload on the final netlist |
| DRC, LVS, routing | clean | lane and combine pass; top 619 router markers after the ECO's eleven iterations, 125 DRC markers on 112 of 560 windows, 79 shorts in LVS | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 24,048, 21,430 and 21,704 placed cells (with hold buffers, the top's clock delay buffers and its ECO's 4,364 cells); 139,326 in all | final layouts |
| Outline | strip of about 6:1 | 551.664 x 97.2 um (5.68:1) as built; 574.992 x 97.2 um (5.92:1) from the second pass's final cell area | spec 7.1 and 7.2 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, combine PASS; top OPEN (routing, DRC, LVS, slack, electrical, clocks and IR drop fail, all listed) | `make signoff`, signoff/pending |

## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, every RTL line and
branch reached, mutants above the bars), the constraints by mode, and the
flow through synthesis, scan, floorplan, power grid, placement, clock tree,
global and detailed route, final database, GDS and hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC) at every level, with a timing ECO
stage on the top's routed database (flow/eco.tcl). The lane and the
combine are signed off. Each SRAM's clock pins hang on a buffer of their
own, which took the partitions' port skew from 69 and 128 ps to 18 and
10 ps and cleared the combine's hold and slew misses
(runs/sram_clock_and_west_region.rst, runs/second_pass.rst). On the final
netlists the scan flush passes through all 24 chains, the four-state reset
simulation sees no unknown output, and flat timing, utilization, SLVT share,
the clock tree and IR drop have been measured by the project's own checks.
The top's structure, crossings, equivalence, RTL comparison, gate-level
simulation, bench, coverage and power pass in `signoff`.

Open:

- The top's route is not clean: 619 router markers, 125 DRC markers and 79
  LVS shorts remain where the multicast buses leave the combine. The third
  pass put the mirrored lanes' pins on the top's M5 tracks, which had
  caused most of the second pass's 3,644 markers, and the main route ended
  at 699 markers after eight iterations. The ECO stage then routes every
  net again (runs/third_pass_top.rst). The RTL change that the congestion
  calls for is not made: the four multicast FIFOs store the same flits, so
  moving them into the combine, or one store for each channel's pair of
  ports, takes most of those cells out of the channels.
- The top's tree (clock gate copies, a root buffer, a quantile leaf
  balance) brought the tree stage's insertion from 439 to 377 ps at SS, and
  ordering the top's chains by clock leaf cut the scan inputs that miss hold
  from 689 to 27 at that stage. After routing, however, its insertion reads
  328 to 492 ps, the multicast port registers arrive up to 93 ps before the
  mean and the stream input registers up to 89 ps after it, and clock slew
  at TT reaches 192 ps on 200 pins. The tree builder still gives the gates a
  tree of their own whose clusters span up to 140 um, and its register tree
  drives leaves across the partition row on long wires. A trunk along both
  channels with taps for the gates is the next step.
- The top's hold is repaired by the ECO stage's delay chains (3,107
  buffers), on placement estimates: after routing, hold still misses by
  62.3 ps at SS and 74.5 ps at FF on 716 endpoints, and the chains make the
  stream input paths 298.8 ps long. Setup misses by 166.7 ps on 44 reset
  paths to the multicast ports, which the ECO's repeaters lengthened; 79
  pins exceed the 0.32 ns slew at SS.
- The top's static drop reads 3.84% (VDD) and 3.87% (VSS) in `signoff`
  with each bump on a 16 um pad that feeds the M7 straps beneath it, the
  supply model now stated in the integration notes, against 7.1% with one
  point a bump; its share is 2.0%. The project's own check reads 1.70% and
  1.84%, but it loads each lane with 17.14 mW against the 40.6 mW of the
  lane's sign-off power, so its pass is not taken and the check's load must
  be corrected.
- The partitions miss their utilization targets (54.7% and 56.7% against
  52% and 54%). Most of their hold buffers (1,474 of 2,268 and 1,898 of
  2,295) sit on scan inputs, because chains are stitched by place before
  the tree exists. A trial that ordered the lane's chains by clock leaf
  halved its hold buffers but reached only 53.3%
  (runs/lane_chains_by_leaf.rst), so the outline derived in the
  specification's section 7.2 is needed as well.
- Port paths over the 250 ps that the base layout keeps for the ECO: the
  stream inputs (298.8 ps, behind hold buffers), two multicast outputs
  (251.3 and 253.3 ps) and the scan inputs (372.7 ps, within their own
  budgets).
- `make signoff` was last run on the built tree at the second pass. In
  this pass the top's full `signoff` run and `make own-checks` ran on the
  third pass's layout: the reset and scan simulations pass through all 24
  chains, every own check's failing case fails as it should, and flat
  timing, the flat clock tree and the partitions' utilization fail (listed
  in signoff/pending). It has not been run from a clean checkout, which
  rebuilds every level first.
- The ECO revision (`are_top_eco`) is not started; the trial misses the
  moved output paths by 19.7 and 8.4 ps.
- Three mutants survive that no port of `are_top` can show: a flushed sum
  leaving a lane level-2 node as a zero with a stray fraction bit, which every
  later adder and the final rounding treat as zero; an inverted clock on one
  entry of a lane level-2 queue, which is never read in the cycle it is
  written; and a lost reset on the combine's staging credit output, which the
  specification's minimum reset length clears anyway.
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
| `checks/` | The project's own checks: flat timing, utilization, SLVT share, clock tree, IR drop, reset and scan simulations |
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
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutant checks of every level, the lane through placement, `signoff --early` on every level and the floorplan check |
| `make views-are_lane` (and `are_combine`, `are_top`) | Flow of one level to its GDS and hand-off views in build/LEVEL/views |
| `make place-are_lane` (and `cts-`, `grt-`, `route-`, `final-`, `gds-`) | Flow of one level through that stage |
| `make eco-are_top` | The top's timing ECO on its routed database (repeaters, setup repair, hold chains, route again) |
| `make signoff` | Every level from a clean checkout to its views, `signoff run` of each level, and the project's own checks with their expected failures (outside CI) |
| `make own-checks` | The project's own checks below with their expected failures, on the final layouts |
| `make layout-checks`, `make reset-sim`, `make scan-sim` | The project's own checks on the final layouts (`LAYOUT_CHECK_STAGE=place` or `SIM_STAGE=place` for the placed ones) |
| `make eco-trial` | The top placed and globally routed with `mcast0` and `mcast1` on the east edge |
| `make model` | Murphi models (outside CI) |
