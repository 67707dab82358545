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

The partitions' layouts on their derived outlines were built from commit
ca557a5 (runs/partition_outline.rst) and signed off again at commit
b333921, since the top's RTL changed; a clean checkout rebuilt them with
the same figures (runs/fifth_pass_top.rst). The top's fifth pass was built
from synthesis at commit b333921 on those partitions' views, its final
stage run again at commit 693e661, and signed off there
(runs/fifth_pass_top.rst). Each figure names its run in the table. Every
level is routed to a GDS with its hand-off views, and every level has had a
full `signoff` run. The lane and the combine read **SIGNOFF PASS**. The
top's full run read SIGNOFF FAIL on crossings and levels, whose rows in
signoff/pending had nothing left to fail, and on record before this pass's
figures were recorded; with those rows removed and the figures in
runs/signoff.csv, a run of those three checks and the checks that give the
figures passes them. The top's other misses, routing, DRC, LVS, slack,
electrical, clocks and IR drop, are in signoff/pending with their figures,
so the top stands OPEN. Its route is not finished (2,548 router markers).

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +25.6 ps, combine +12.6 ps (derived outlines); top -80.0 ps on 9 endpoints at the register behind `mcast1_credit` | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +4.5 ps, combine +4.4 ps; top -2.8 ps at FF on 3 endpoints (both modes) | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 22.9 ps, combine 13.1 ps; top 51.1 ps at SS (128 of 1,556), within the limit at TT and FF | `signoff run`, clocks |
| Clock insertion and skew | plan: under 350 ps, port registers within 30 ps | 406.7 to 510.6 ps across all 25,096 registers at SS (mean 461.3 ps); top's port registers within -35.7 ps (SS) and +29.7 ps (FF) | `make clock-tree` (flat) |
| Clock slew at TT | 60 ps | top 69.5 ps on 31 of 4,450 pins | `signoff run`, clocks |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (545 of 545 lines, 249 of 249 branches) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | placed: stream in 130.7 ps, credit 174.3 ps, multicast out 174.7 to 175.5 ps, multicast credit 292.3 ps; routed: stream in 437.0 ps (behind hold chains), credit 244.5 ps, multicast out 211.9 to 280.2 ps, multicast credit 520.4 ps | `make report-are_top`, placed and `REPORT_STAGE=final PARASITICS=spef` |
| ECO paths (R1) | about 350 ps | mcast0 369.7 ps, mcast1 358.4 ps out; credits 326.6 and 256.2 ps (global route, estimates) | runs/eco_trial.rst |
| SLVT share | at most 35% | lane 19.9%, combine 13.7%, top 6.8%, 16.8% overall | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 51.90%, combine 53.90% on the derived outlines (108.000 and 91.584 um wide) | `make utilization`, runs/partition_outline.rst |
| Plain channels | at most 12 um | 2.16 um between partitions, 10.24 um east reserve | `make utilization` |
| Static IR drop | 3% per rail; partition 1.0%, top 2.0% | own check, SRAMs at 3 mW: lane 0.422% (VDD) and 0.371% (VSS), combine 0.352% and 0.403%, top 1.683% and 1.667%; `signoff`, SRAMs at 8.87 mW: lane 0.50% and combine 0.50%, top 4.13% and 3.74% | `make ir-drop`, `signoff run` |
| Power at SS | | lane 40.6 mW, combine 24.3 mW, whole engine 194.2 mW (sign-off's SRAM power) | `signoff run`, bench workload on the final netlist |
| DRC, LVS, routing | clean | lane and combine pass; top 2,548 router markers, 626 DRC markers on 114 of 570 windows, 175 shorts in LVS | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 23,004 and 19,880 placed cells on the derived outlines; top 22,507 (with the ECO's 4,201 cells, 2,918 of them hold buffers) | final layouts |
| Outline | strip of about 6:1 | 563.328 x 97.2 um (5.80:1) | spec 7.1 and 7.2 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, combine PASS; top OPEN (routing, DRC, LVS, slack, electrical, clocks and IR drop, all listed) | `signoff run`, signoff/pending |

## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, every RTL line and
branch reached, mutants above the bars), the constraints by mode, and the
flow through synthesis, scan, floorplan, power grid, placement, clock tree,
global and detailed route, final database, GDS and hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC) at every level, with a timing ECO
stage on the top's routed database (flow/eco.tcl). The lane and the
combine are signed off on outlines derived from their final cell area,
with their chains ordered by clock leaf, meet their utilization targets,
and rebuild from a clean checkout with the same figures. The top now stands
on those outlines. Its multicast ports decide to send against a local copy
of their limit and are read through registered copies of their count and
tag, which cleared the fourth pass's setup miss inside the multicast 2 port
(-148.7 ps). Its hold chains use HB3xp67 delay cells (2,918 cells in place
of 6,700), and hold misses only 3 endpoints by 2.8 ps at FF. The scan
inputs are listed as a static crossing, and the crossings check passes. On
the final netlists the scan flush passes through all 24 chains, the
four-state reset simulation sees no unknown output, and the project's own
IR-drop check passes at every level with each SRAM at 3 mW.

Open:

- The top's route is not clean: 2,548 router markers after the ECO's
  seven iterations, 626 DRC markers on 114 of 570 windows, and 175 LVS
  shorts (1,853, 297 and 214 on
  the fourth pass, whose ECO routed eleven iterations). The ECO's global
  route still overflows 1,784 times, around the combine's north-west corner
  and the lanes' north edge, where the multicast buses and FIFOs and the
  stream inputs' hold chains crowd the channels. The RTL change that the
  congestion calls for is not made: the four multicast FIFOs store the same
  flits, so moving them into the combine, or one store for each channel's
  pair of ports, takes most of their 1,700 registers out of the channels.
- Setup misses by 80.0 ps on 9 endpoints at the register behind
  `mcast1_credit`: its synchronous reset puts an AND ahead of it, which the
  placer stood away from both the pin and the register (520.4 ps from the
  pin). The reset is not needed there, since a credit at a count of 0 is
  ignored, and dropping it is for the next synthesis.
- The stream input registers lead the tree's target by 40 ps for their hold
  and arrive up to 51.1 ps ahead of the mean at SS, over the 46.9 ps port
  skew limit on 128 of 1,556 port registers. Clock slew at TT reaches
  69.5 ps on 31 pins against 60 ps, at the multicast FIFOs' entries, and
  51 pins exceed the 0.32 ns data slew at SS, among them the scan enables
  of those FIFOs' clock gates.
- The sign-off's IR check reads 4.13% and 3.74% against the top's 2.0%
  share, because the locked limits add 3 mW to each SRAM model's own
  5.87 mW where the requirements fix 3 mW a SRAM; this limit misstates the
  requirement and is listed in signoff/pending. The own check passes.
- The flat clock tree reads 406.7 to 510.6 ps of insertion at SS against
  the plan's 350 ps.
- The placed floorplan check now holds a partition between its final
  target and 5 points under it, since the tree and its hold repair add about
  3.5 points after placement.
- `make signoff` has not been run from a clean checkout in one command;
  the partitions were rebuilt from a clean checkout, and the top from
  synthesis in the working build.
- The partitions that the top stands on were built before their tree
  script took the SRAMs in the order of their names, so the next `make`
  builds them again from their tree stage.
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
| `make eco-are_top` | The top's timing ECO on its routed database (late clock leaves trimmed, hold chains sized on the routed extraction, repeaters, setup repair, route again) |
| `make signoff` | Every level from a clean checkout to its views, `signoff run` of each level, and the project's own checks with their expected failures (outside CI) |
| `make own-checks` | The project's own checks below with their expected failures, on the final layouts |
| `make layout-checks`, `make reset-sim`, `make scan-sim` | The project's own checks on the final layouts (`LAYOUT_CHECK_STAGE=place` or `SIM_STAGE=place` for the placed ones) |
| `make eco-trial` | The top placed and globally routed with `mcast0` and `mcast1` on the east edge |
| `make model` | Murphi models (outside CI) |
