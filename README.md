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

The partitions were built again from their tree stage and signed off at
commit 77c0067: the lane and the combine read **SIGNOFF PASS**. The top's
sixth pass was built from synthesis at commit 77c0067, with the multicast
ports in 12.96 um gaps beside the combine, and given a full `signoff` run
there (runs/sixth_pass_top.rst). That run read SIGNOFF FAIL on record
before the pass's figures were recorded, and a run of record with the
checks that give the figures then passes it. The top stands OPEN on routing, DRC, LVS,
slack, electrical, clocks and IR drop, each in signoff/pending with its
figure. A second build from the same commit with 18.576 um gaps left 370
router markers in place of 3,257 after the ECO's route and was not signed
off; the floorplan now holds those gaps and leaves the register block's
limit registers out of the ports' rows. That floorplan (commit 30ccf0a) was
placed, with setup +166.4 ps and every stream and multicast port path under
250 ps, and taken through the global route (setup +14.7 ps) and the first
route iteration (11,561 markers); its ECO and sign-off have not been run. Each figure names its run in the table; top figures are the sixth
pass's unless marked.

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +26.0 ps, combine +12.6 ps; top -173.6 ps on 16 endpoints, the register block's write of the multicast enables and limits (second build -127.8 ps) | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +4.3 ps, combine +4.3 ps; top -3.8 ps at SS on 1 endpoint and at FF on 23 | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 22.9 ps, combine 13.1 ps; top 67.6 ps at SS (36 of 1,556), 54.9 ps at TT, 48.9 ps at FF, late stream input registers | `signoff run`, clocks |
| Clock insertion and skew | plan: under 350 ps, port registers within 30 ps | 397.4 to 546.6 ps across all 25,096 registers at SS (mean 454.1 ps); top's port registers within +92.5 ps (SS) and +67.3 ps (FF) | `make clock-tree` (flat) |
| Clock slew at TT | 60 ps | within the limit at every level | `signoff run`, clocks |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (545 of 545 lines, 249 of 249 branches) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | placed: stream in 134.8 ps, credit 170.8 ps, multicast out 169.2 to 173.7 ps, multicast credit 83.0 ps; routed: stream in 435.6 ps (behind hold chains), credit 209.3 ps, multicast out 225.2 to 258.4 ps, multicast credit 235.2 ps | `make report-are_top`, placed and `REPORT_STAGE=final PARASITICS=spef` |
| ECO paths (R1) | about 350 ps | mcast0 369.7 ps, mcast1 358.4 ps out; credits 326.6 and 256.2 ps (global route, estimates) | runs/eco_trial.rst |
| SLVT share | at most 35% | lane 19.9%, combine 13.7%, top 4.4%, 16.4% overall | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 51.90%, combine 53.90% on the derived outlines (108.000 and 91.584 um wide) | `make utilization`, runs/partition_outline.rst |
| Plain channels | at most 12 um | 2.16 um between lanes, 10.24 um east reserve; the combine's 12.96 um gaps hold cells | `make utilization` |
| Static IR drop | 3% per rail; partition 1.0%, top 2.0% | own check, SRAMs at 3 mW: lane 0.422% (VDD) and 0.371% (VSS), combine 0.352% and 0.403%, top 1.571% and 1.562%; `signoff`, SRAMs at 8.87 mW: lane 0.50% and combine 0.50%, top 5.20% and 3.99% | `make ir-drop`, `signoff run` |
| Power at SS | | lane 40.6 mW, combine 24.3 mW, whole engine 194.0 mW (sign-off's SRAM power) | `signoff run`, bench workload on the final netlist |
| DRC, LVS, routing | clean | lane and combine pass; top 3,257 router markers (second build 370), 513 DRC markers on 118 of 590 windows, 153 shorts in LVS | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 23,004 and 19,880 placed cells on the derived outlines; top 22,201 (with the ECO's cells, 1,943 of them hold buffers) | final layouts |
| Outline | strip of about 6:1 | 584.928 x 97.2 um (6.02:1) as built; 596.160 x 97.2 um (6.13:1) with the gaps now set | spec 7.1 and 7.2 |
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
and rebuild from a clean checkout with the same figures. At placement every
level meets setup at SS, and every stream and multicast port path of the
top is under 250 ps, the multicast credit input now 83.0 ps since its
register lost the reset gate that stood between it and the pin. The
multicast ports stand in gaps beside the combine, out of the channels where
the fifth pass's route failed. Every reserved flit bit has a tie cell beside
its pin, and the ECO repairs the scan enable's slew, so only 2 pins exceed
the data slew at SS (51 on the fifth pass), and clock slew is within 60 ps at
TT. On the final netlists the scan flush passes through all 24 chains, the
four-state reset simulation sees no unknown output, and the project's own
IR-drop check passes at every level with each SRAM at 3 mW.

Open:

- The top's route is not clean: 3,257 router markers after the ECO's
  seven iterations, 513 DRC markers on 118 of the 590 windows that the deck
  drew, most where the west gap meets the north channel, and 153 LVS shorts. 2,261 of the markers lie
  in the 12.96 um gaps, which hold the multicast ports at up to 88% of
  their area. The same commit built with 18.576 um gaps left 370 markers;
  the floorplan now sets those gaps, and that build was not signed off.
- Setup misses by 173.6 ps at SS on 16 endpoints: the register block's
  limit registers take their names from the ports' limit inputs, so the
  floorplan held them in the gaps, and the write decode of the multicast
  enables and limits crossed the strip. The floorplan now leaves them out
  (commit fdb0a12), which no build has yet carried through. Hold misses by
  3.8 ps at SS on 1 endpoint and at FF on 23.
- The stream input registers arrive up to 67.6 ps after the mean at SS,
  over the 46.9 ps port skew limit on 36 of 1,556 port registers: their
  flit gates are the tree's latest leaves. 67 pins exceed the 0.32 ns data
  slew at FF (0.342 ns).
- The sign-off's IR check reads 5.20% and 3.99% against the top's 2.0%
  share, because the locked limits add 3 mW to each SRAM model's own
  5.87 mW where the requirements fix 3 mW a SRAM; this limit misstates the
  requirement and is listed in signoff/pending. The own check passes.
- Flat timing reads hold -16.1 ps at SS (46 endpoints) and -22.5 ps at FF
  (186) in the functional mode and -9.3 ps in the shift mode. The flat
  clock tree reads 397.4 to 546.6 ps of insertion at SS against the plan's
  350 ps.
- The placed floorplan check holds a partition between its final target
  and 5 points under it, since the tree and its hold repair add about 3.5
  points after placement.
- `make signoff` has not been run from a clean checkout in one command;
  the partitions were rebuilt from a clean checkout, and the top from
  synthesis in the working build.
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
