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

The tenth pass (runs/tenth_pass_top.rst) is the top of commit 3f9e5f5,
rebuilt from its floorplan by `make signoff -j3` in a build folder that
held the partitions of a clean one-command run at commit d9e2594 (stopped
once their views stood; their netlists are identical to the eighth
pass's). The lane and the combine read **SIGNOFF PASS** with their
recorded figures. The top's stream registers stand in a stagger over their
pins (runs/stagger.rst), its global route overflows nowhere, its route
ends with no marker, and DRC (the 120 of 600 windows that the deck drew),
LVS, setup, hold at every corner, port skew, clock slew and data slew all
pass. The top reads SIGNOFF FAIL, open on the static IR drop alone
(6.09% and 4.23% against 2.0%): the locked limits count each SRAM at
8.87 mW where the requirements fix 3 mW (signoff/pending, are_top:ir).
Its other checks failed in that run only where a pending row or a
recorded figure had been outdated by the ninth pass, whose commit had not
yet reached the run's clone; a run of record then wrote the tenth pass's
figures to runs/signoff.csv. The ninth pass (runs/ninth_pass_top.rst),
with the channels' M5 straps cut back 1.2 um from the partitions' edges,
had the same result but a static drop of 31.4% and 28.3%: the straps had
missed the rails of the channel rows beside the partitions. The same
command ran every one of the project's own checks, and every bad input
failed as expected, flat timing's and the clock tree's among them. Every
figure below comes from the tenth pass unless marked.

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs. Top
figures are the tenth pass's unless marked.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +26.0 ps, combine +12.6 ps, top +17.1 ps | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +4.3 ps, combine +4.3 ps, top +0.6 ps (SS), +5.2 ps (TT), +2.2 ps (FF) | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 22.9 ps, combine 13.1 ps, top 35.6 ps at SS, 22.7 ps at TT, 15.6 ps at FF | `signoff run`, clocks |
| Clock insertion and skew | plan: under 350 ps, port registers within 30 ps | 361.8 to 449.7 ps across all 25,096 registers at SS (mean 410.5 ps); port registers within -47.4 ps at SS and -25.3 ps at FF | `make clock-tree` (flat) |
| Clock slew at TT | 60 ps | lane and combine within; top 55.0 ps | `signoff run`, clocks |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (545 of 545 lines, 249 of 249 branches) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | placed (sixth pass): stream in 134.8 ps, credit 170.8 ps, multicast out 169.2 to 173.7 ps, multicast credit 83.0 ps; routed: stream in 303.7 ps (behind hold chains), credit 189.0 ps, multicast out 189.6 to 243.3 ps, multicast credit 232.8 ps | `make report-are_top`, placed and `REPORT_STAGE=final PARASITICS=spef` |
| ECO paths (R1) | about 350 ps | mcast0 369.7 ps, mcast1 358.4 ps out; credits 326.6 and 256.2 ps (global route, estimates) | runs/eco_trial.rst |
| SLVT share | at most 35% | lane 19.9%, combine 13.7%, top 3.7%, 16.2% overall | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 51.90%, combine 53.90% on the derived outlines (108.000 and 91.584 um wide) | `make utilization`, runs/partition_outline.rst |
| Plain channels | at most 12 um | 2.16 um between lanes, 10.24 um east reserve; the combine's 18.576 and 18.600 um gaps hold the multicast ports | `make utilization` |
| Static IR drop | 3% per rail; partition 1.0%, top 2.0% | own check, SRAMs at 3 mW: lane 0.422% (VDD) and 0.371% (VSS), combine 0.352% and 0.403%, top 1.603% and 1.575% (ninth pass 31.1% and 27.8%, its straps cut back); `signoff`, SRAMs at 8.87 mW: lane 0.50% and combine 0.50%, top 6.09% and 4.23% | `make ir-drop`, `signoff run` |
| Power at SS | | lane 40.6 mW, combine 24.3 mW, whole engine 193.6 mW (sign-off's SRAM power) | `signoff run`, bench workload on the final netlist |
| DRC, LVS, routing | clean | lane and combine pass; top: no router marker, no DRC marker on the 120 of 600 windows that the deck drew, LVS passes | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 23,004 and 19,880 placed cells on the derived outlines; top 22,888 (with the ECO's cells, 2,883 of them hold buffers) | final layouts |
| Outline | strip of about 6:1 | 596.160 x 97.2 um (6.13:1) | spec 7.1 and 7.2 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, combine PASS; top SIGNOFF FAIL, open on IR drop alone (listed: a limit that misstates the requirement) | `signoff run`, signoff/pending |

## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, every RTL line and
branch reached, mutants above the bars), the constraints by mode, and the
flow through synthesis, scan, floorplan, power grid, placement, clock tree,
global and detailed route, final database, GDS and hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC) at every level, with a timing ECO
stage on the top's routed database (flow/eco.tcl). `make signoff` rebuilds
and signs off every level from a clean checkout in one command (about
five hours on this machine; the eighth pass), repeats the recorded
partition builds exactly, and runs every one of the project's own checks
with its bad input (the ninth and tenth passes). The lane and the combine are signed
off on outlines derived from their final cell area, with their chains
ordered by clock leaf, and meet their utilization targets. The top's
route is clean: no router marker, no DRC marker on the windows that the
deck drew, and LVS passes. It meets setup (+17.1 ps at SS) and hold at
every corner, its port registers are within the skew limit at every
corner from a clock spine with taps for the top's register groups as the
plan describes, and its clock and data slews are within their limits. The
top's equivalence with the RTL, its gate-level bench runs and its power
pass. On the final netlists flat timing across the levels meets setup and
hold in both modes at SS and FF, the scan flush passes through all 24
chains, the four-state reset simulation sees no unknown output, and the
project's own IR-drop check passes at every level with each SRAM at 3 mW.

Open:

- Static IR drop at the top: the sign-off reads 6.09% (VDD) and 4.23%
  (VSS) against 2.0%, worst at the centre of ``u_lane3``, because the
  locked limits add 3 mW to each SRAM model's own 5.87 mW where the
  requirements fix 3 mW a SRAM; this limit misstates the requirement and
  is listed in signoff/pending.
  The project's own check, with every SRAM at 3 mW, passes at every level
  (top 1.603% and 1.575%).
- The flat clock tree reads 361.8 to 449.7 ps of insertion at SS (mean
  410.5 ps) against the plan's 350 ps, and a stream input register
  47.4 ps ahead of the mean at SS against the plan's 30 ps (25.3 ps at FF;
  the leaf balance leads the stream input registers by 30 ps for their
  hold). The SRAM clock pins lead the register mean by 33.9 ps at SS,
  against the plan's about 50 ps.
- The stream inputs take up to 303.7 ps on the routed top, behind their
  hold chains, over the 250 ps that the plan keeps for the ECO.
- The placed floorplan check holds a partition between its final target
  and 5 points under it, since the tree and its hold repair add about 3.5
  points after placement.
- The ECO revision (`are_top_eco`) is not started; the trial misses the
  moved output paths by 19.7 and 8.4 ps.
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
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutant checks of every level, the lane through placement, `signoff --early` on every level and the floorplan check |
| `make views-are_lane` (and `are_combine`, `are_top`) | Flow of one level to its GDS and hand-off views in build/LEVEL/views |
| `make place-are_lane` (and `cts-`, `grt-`, `route-`, `final-`, `gds-`) | Flow of one level through that stage |
| `make eco-are_top` | The top's timing ECO on its routed database (late clock leaves trimmed, hold chains sized on the routed extraction, repeaters, setup repair, route again) |
| `make signoff -j3` | Every level from a clean checkout to its views, `signoff run` of each partition as soon as its views stand and then of the top, and the project's own checks with their expected failures (outside CI; the top's stages run on TOP_THREADS, 8) |
| `make own-checks` | The project's own checks below with their expected failures, on the final layouts |
| `make layout-checks`, `make reset-sim`, `make scan-sim` | The project's own checks on the final layouts (`LAYOUT_CHECK_STAGE=place` or `SIM_STAGE=place` for the placed ones) |
| `make sdc-views` | Each level's resolved SDC of both modes read by a fresh `sta` with the Liberty files, final netlist and SPEF alone, every port and register pin within 0.1 ps of its slack under the flow's SDC at SS and FF (part of `make layout-checks`) |
| `make eco-trial` | The top placed and globally routed with `mcast0` and `mcast1` on the east edge |
| `make model` | Murphi models (outside CI) |
