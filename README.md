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

Figures are from commit 3d6c9d5 for the partitions' layouts (their sign-off
was read again at commit 9961f3e with the pending list) and from commit
b1be787 for the top's first route, with the runs named in the table. Every
level is routed to a GDS. The lane and the combine have had a full `signoff`
run each; the top has had a partial one (placement, macros, grid, routing,
parasitics, slack, electrical, clocks, levels), because its first route
ended late in the pass. Nothing is signed off: the lane reads SIGNOFF OPEN
(open: clocks) and the combine SIGNOFF OPEN (open: slack, clocks,
electrical), every failing item standing in signoff/pending with its
figure, and the top fails routing, slack, clocks and electrical, also
listed, with levels open because its partitions are.

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV,
10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty, propagated
clocks and extracted parasitics, from the `signoff` runs of the lane and the
combine.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +13.8 ps, combine +5.1 ps; top -132 ps (57 scan-input paths in the functional mode) | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +4.1 ps; combine -20.0 ps on 18 paths into late-clocked registers; top -61 ps on 805 endpoints (no hold repair on its global route) | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 69 ps, combine 128 ps, top 112 ps (gated branches) | `signoff run`, clocks |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (545 of 545 lines, 249 of 249 branches) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | 235 ps worst at placement; not yet timed on the routed top | runs/top_place.rst |
| ECO paths (R1) | about 350 ps | mcast0 369.7 ps, mcast1 358.4 ps out; credits 326.6 and 256.2 ps (global route, estimates) | runs/eco_trial.rst |
| SLVT share | at most 35% | lane 17.7%, combine 12.0% | final layouts, `make report-LEVEL` |
| Utilization | lane 52%, combine 54% | lane 56.9%, combine 58.3% | final layouts |
| Plain channels | at most 12 um | 2.16 um between partitions, 10.26 um east reserve | `make utilization` at placement |
| Static IR drop | partition 1.0%, top 2.0% | lane 0.57%, combine 0.45%; top about 5.4% at placement | `signoff run`; checks/ir_drop.tcl |
| Power at SS | | lane 40.7 mW (35.5 in its SRAMs), combine 24.5 mW | `signoff run`, bench workload on the final netlist |
| DRC, LVS, routing | clean | lane and combine pass; top 15,850 router markers after two iterations, DRC and LVS not run | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 25,945 and 22,675 placed cells (with hold buffers) | `signoff run` |
| Outline | strip of about 6:1 | 551.664 x 97.2 um (5.68:1) in this pass; 590.976 x 97.2 um (6.08:1) from the final cell area | spec 7.1 and 7.2 |
| Sign-off | SIGNOFF PASS at every level | lane OPEN (port skew); combine OPEN (port skew, 18 hold paths, 3 slews); top fails routing, slack, clocks and electrical in a partial run | `signoff run`, signoff/pending |

## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, every RTL line and
branch reached, mutants above the bars), the constraints by mode, and the
flow through synthesis, scan, floorplan, power grid, placement, clock tree,
global and detailed route, final database, GDS and hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC) for the lane and the combine. Both
route with no router violation and pass DRC, LVS, routing, power, IR drop,
gate-level simulation and equivalence in `signoff`. The ECO trial has
measured the moved multicast paths.

Open:

- The top has a first route and GDS, but not a clean one, and no full
  `signoff` run yet. Its global route overflows (2,122) in the north
  and south channels, where the multicast FIFOs spread along the channel
  beside the port registers and the lane outputs bound for the combine. The
  fix is an RTL change for the next pass: the four FIFOs store the same
  flits, so moving them into the combine, or one store for each channel's
  pair of ports, takes most of those cells out of the channels. The
  first route of the top went on with the overflow, two router iterations
  (15,850 markers left) and no hold repair on the global route, whose
  first pass over 1,237 endpoints had not ended after 40 minutes.
- The top's static drop from point bumps on a 50 um grid per rail reads
  about 5.4% at placement against its 2.0% share, even with M7 straps at a
  2.7 um pitch; with solid M6 and M7 it reads 2.2%. The supply model, the
  share or the supply layers must change (signoff/pending).
- The top's clock tree reaches about 540 ps of insertion at SS on its
  routed layout against the plan's 350 ps, and its port registers spread
  up to 112 ps from the mean, because the tree builder balances its gated branches with
  delay buffers and the partitions are brought to the top's registers.
- In the partitions, registers behind clock gates arrive up to 130 ps after
  the mean, which fails port skew in both and hold on 18 input paths of the
  combine, and calls for about 4,000 hold buffers in each, so both exceed
  their utilization targets. The gates of port registers need re-hanging
  earlier on the tree.
- Flat timing across the hierarchy, the four-state reset simulation and the
  scan flush are written (checks/) and seen to fail on their bad inputs, but
  have run on the placed netlists only (the reset run found the ungated scan
  outputs, now gated in the top). `make signoff`, which runs them with every
  level's sign-off, has not been run end to end.
- The register port (490 ps out) and the scan ports (409 ps out, 321 ps in)
  exceed 250 ps at placement, though within their own budgets.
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
| `make layout-checks`, `make reset-sim`, `make scan-sim` | The project's own checks on the final layouts (`LAYOUT_CHECK_STAGE=place` or `SIM_STAGE=place` for the placed ones) |
| `make eco-trial` | The top placed and globally routed with `mcast0` and `mcast1` on the east edge |
| `make model` | Murphi models (outside CI) |
