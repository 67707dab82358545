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

The partitions' layouts were built from commit e20b2cc and the top's from
commit b1f9f43; their sign-off figures were recorded at commit 3ca954b and
read again by `make signoff` at this README's commit. Each figure names its
run in the table. Every level is routed to a GDS with its hand-off views,
and every level has had a full `signoff` run. The lane and the combine read
**SIGNOFF PASS**. The top reads SIGNOFF OPEN: it fails routing, DRC, LVS,
slack, electrical, clocks and IR drop, every item in signoff/pending with
its figure, because its route was stopped after four router iterations and
its hold was not repaired in this pass.

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +13.4 ps, combine +7.2 ps; top -92.7 ps on 15 scan-input paths timed in the functional mode | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +2.9 ps, combine +2.1 ps; top -105 ps at FF on 1,624 endpoints (no hold repair in this pass) | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 18.2 ps, combine 10.1 ps; top passes at SS and TT, 54.3 ps on one register at FF | `signoff run`, clocks |
| Clock insertion and skew | plan: under 350 ps, port registers within 30 ps | 406 to 507 ps across all 24,943 registers at SS (mean 463 ps); top's port registers -57.6 to +53 ps | `make clock-tree` (flat) |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (545 of 545 lines, 249 of 249 branches) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | stream in 152.8 ps, stream credit 211.5 ps, multicast credit 137.0 ps; multicast out 257 to 295 ps | routed top, `make report-are_top REPORT_STAGE=final PARASITICS=spef` |
| ECO paths (R1) | about 350 ps | mcast0 369.7 ps, mcast1 358.4 ps out; credits 326.6 and 256.2 ps (global route, estimates) | runs/eco_trial.rst |
| SLVT share | at most 35% | lane 19.0%, combine 12.6%, top 6.2%, 16.3% overall | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 54.7%, combine 56.7% | `make utilization` |
| Plain channels | at most 12 um | 2.16 um between partitions, 10.26 um east reserve | `make utilization` |
| Static IR drop | partition 1.0%, top 2.0% | lane 0.82%, combine 0.45%; top 7.1% from point bumps | `signoff run` |
| Power at SS | | lane 40.6 mW, combine 24.4 mW, whole engine 192.8 mW (SRAMs at 3 mW each) | `signoff run`, bench workload on the final netlist |
| DRC, LVS, routing | clean | lane and combine pass; top 3,636 router markers after four iterations, 410 DRC markers on 112 of 560 windows, 223 shorts in LVS | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 24,048, 21,430 and 18,036 placed cells (with hold buffers and the top's clock delay buffers); 135,658 in all | final layouts |
| Outline | strip of about 6:1 | 551.664 x 97.2 um (5.68:1) as built; 574.992 x 97.2 um (5.92:1) from the second pass's final cell area | spec 7.1 and 7.2 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, combine PASS; top OPEN (routing, DRC, LVS, slack, electrical, clocks and IR drop fail, all listed) | `make signoff`, signoff/pending |

## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, every RTL line and
branch reached, mutants above the bars), the constraints by mode, and the
flow through synthesis, scan, floorplan, power grid, placement, clock tree,
global and detailed route, final database, GDS and hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC) at every level. The lane and the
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

- The top's route is not clean. Holding the register block in the west
  region took the global route's overflow at placement to 1,047 from
  6,142 (registers alone) and kept it at 1,176 after the tree, against
  2,122 in the first pass. The router then stopped after its four
  iterations with 3,644 markers, most around the combine, where the four
  multicast FIFOs and their scan hold still crowd the channels. The
  planned fix is an RTL change: the FIFOs store the same flits, so moving
  them into the combine, or one store for each channel's pair of ports,
  takes most of those cells out of the channels.
- The top's hold is not repaired. A repair after its tree added about
  6,000 buffers (3,800 on the stream inputs, whose hold against the mean
  reference register carries the OCV of the whole insertion, and 1,600 on
  the FIFOs' scan inputs) and raised the global route's overflow to 6,783,
  so this pass routed without them. Hold misses by up to 105 ps on 1,624
  endpoints at FF, to be repaired by an ECO stage on the routed database.
  Setup misses by 92.7 ps on 15 scan-input paths timed in the functional
  mode, and 51 pins exceed the 0.32 ns slew at SS.
- The top's clock reaches 406 to 507 ps of insertion at SS against the
  plan's 350 ps; its own gated branches are balanced by the tree builder
  with chains of delay buffers, and its early leaves now take delay buffers
  to meet the mean. The partitions' registers stand 11 to 48 ps after the
  top's mean, and the top's port registers spread from -57.6 to +53 ps.
- The top's static drop from point bumps on a 50 um grid per rail reads
  7.1% in `signoff` on its routed layout against its 2.0% share, and 3.2%
  (VDD) and 3.8% (VSS) in the project's own check, which loads each
  partition with the power that its sign-off workload measured; with solid
  M6 and M7 it read 2.2% at placement. The supply model, the share or the supply
  layers must change (signoff/pending).
- The partitions miss their utilization targets (54.7% and 56.7% against
  52% and 54%). Most of their hold buffers (1,474 of 2,268 and 1,898 of
  2,295) sit on scan inputs, because chains are stitched by place before
  the tree exists; ordering each chain by clock leaf after the tree is the
  next step.
- The multicast outputs take 257 to 295 ps on the routed top, over the
  250 ps that the base layout keeps for the ECO, and the scan inputs take
  up to 395 ps, within their own budgets.
- `make signoff` has been run on the built tree, where every stage was up
  to date and nothing was rebuilt: the lane and the combine read SIGNOFF
  PASS, the top SIGNOFF OPEN, the reset and scan simulations pass, every
  own check's failing case fails as it should, and the command exits with
  an error because flat timing, the flat clock tree, the partitions'
  utilization and the top's IR drop fail (listed in signoff/pending). It has
  not been run from a clean checkout, which rebuilds every level first.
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
| `make signoff` | Every level from a clean checkout to its views, `signoff run` of each level, and the project's own checks with their expected failures (outside CI) |
| `make own-checks` | The project's own checks below with their expected failures, on the final layouts |
| `make layout-checks`, `make reset-sim`, `make scan-sim` | The project's own checks on the final layouts (`LAYOUT_CHECK_STAGE=place` or `SIM_STAGE=place` for the placed ones) |
| `make eco-trial` | The top placed and globally routed with `mcast0` and `mcast1` on the east edge |
| `make model` | Murphi models (outside CI) |
