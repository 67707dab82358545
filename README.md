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

The eighth pass is the first build of every level by one command,
`make signoff -j3`, from a clean checkout of commit c08d1e4
(runs/eighth_pass_top.rst), in 297 minutes. It rebuilt the lane and the
combine with the same netlists and sign-off figures as their recorded builds, both
**SIGNOFF PASS**, and the top with the same synthesized netlist and
placement, byte for byte, as the seventh pass of the working build. Its top
has the clock spine with a tap in each 60 um column (runs/clock_taps.rst):
port skew now passes at every corner, and setup (+46.9 ps at SS),
equivalence, the gate-level bench and power pass. The top reads SIGNOFF
FAIL, open on routing, DRC, LVS, slack, electrical, clocks and IR drop,
each in signoff/pending with its figure; the record check failed only
because the figures were new, and a run of record with the checks that
give the figures passes since they are recorded. Every figure below comes
from commit c08d1e4's build unless marked. Three flow
changes since that commit have no full build yet: the scan reorder keeps a
chain's last flop when its scan-out load drives logic (fc4922d; the
seventh pass, runs/seventh_pass_top.rst, failed equivalence on it, the
eighth did not meet the case), the ECO's long-wire repair holds every
net to a fanout of 24 (2bb074d; on the seventh pass's route the data slews
over the limit fell from 105 and 149 pins at SS and FF to 2 and none,
runs/eco_slew.rst), and the top's channel M5 straps stop 1.2 um short of
the partitions' pin edges (618fd7b; on the eighth pass's placement the
ECO's route then left 181 markers in place of 303, 23 of them at the pin
edges in place of 201, runs/pin_edges.rst).

The table gives the requirements' targets against what has been measured.
Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with 5% OCV, 10% on the SRAM, the 28 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics, from the `signoff` runs. Top
figures are the eighth pass's unless marked.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +26.0 ps, combine +12.6 ps, top +46.9 ps | `signoff run`, both modes |
| Hold at SS, TT and FF | met | lane +4.3 ps, combine +4.3 ps; top -4.0 ps at SS (1 endpoint), -3.7 ps at TT (3), -5.4 ps at FF (23) | `signoff run` |
| Port-register skew | 5% of the period (46.9 ps) | lane 22.9 ps, combine 13.1 ps; top within the limit at SS, TT and FF | `signoff run`, clocks |
| Clock insertion and skew | plan: under 350 ps, port registers within 30 ps | 397.4 to 546.6 ps on the sixth pass; eighth pass 362.7 to 455.2 ps across all 25,096 registers at SS (mean 422.5 ps), port registers within -38.3 ps at SS and -21.0 ps at FF | `make clock-tree` (flat) |
| Clock slew at TT | 60 ps | lane and combine within; top 75.9 ps on 24 of 4,450 clock pins (the register block's stream counters) | `signoff run`, clocks |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design; 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Coverage | 90% of lines and branches | 100% (545 of 545 lines, 249 of 249 branches) | `signoff --only coverage`, in CI |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | placed: stream in 134.8 ps, credit 170.8 ps, multicast out 169.2 to 173.7 ps, multicast credit 83.0 ps; routed (sixth pass): stream in 435.6 ps (behind hold chains), credit 209.3 ps, multicast out 225.2 to 258.4 ps, multicast credit 235.2 ps | `make report-are_top`, placed and `REPORT_STAGE=final PARASITICS=spef` |
| ECO paths (R1) | about 350 ps | mcast0 369.7 ps, mcast1 358.4 ps out; credits 326.6 and 256.2 ps (global route, estimates) | runs/eco_trial.rst |
| SLVT share | at most 35% | lane 19.9%, combine 13.7%, top 4.0%, 16.4% overall | `make slvt-share` |
| Utilization | lane 52%, combine 54% | lane 51.90%, combine 53.90% on the derived outlines (108.000 and 91.584 um wide) | `make utilization`, runs/partition_outline.rst |
| Plain channels | at most 12 um | 2.16 um between lanes, 10.24 um east reserve; the combine's 18.576 and 18.600 um gaps hold the multicast ports | `make utilization` |
| Static IR drop | 3% per rail; partition 1.0%, top 2.0% | own check, SRAMs at 3 mW: lane 0.422% (VDD) and 0.371% (VSS), combine 0.352% and 0.403%, top 1.603% and 1.571%; `signoff`, SRAMs at 8.87 mW: lane 0.50% and combine 0.50%, top 6.08% and 4.22% | `make ir-drop`, `signoff run` |
| Power at SS | | lane 40.6 mW, combine 24.3 mW, whole engine 193.4 mW (sign-off's SRAM power) | `signoff run`, bench workload on the final netlist |
| DRC, LVS, routing | clean | lane and combine pass; top 303 router markers, 108 DRC markers on 120 of 600 windows, 13 shorts in LVS | `signoff run` |
| Routing layers | partitions to M5, top to M7 | partitions M2 to M5, top M2 to M7 | `signoff run`, routing |
| Size | lane 21,000, combine 18,000, top 13,000 | 23,004 and 19,880 placed cells on the derived outlines; top 21,309 (with the ECO's cells, 1,556 of them hold buffers) | final layouts |
| Outline | strip of about 6:1 | 596.160 x 97.2 um (6.13:1) | spec 7.1 and 7.2 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, combine PASS; top OPEN (routing, DRC, LVS, slack, electrical, clocks and IR drop, all listed) | `signoff run`, signoff/pending |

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
five hours on this machine), and repeats the recorded partition builds
exactly. The lane and the combine are signed off on outlines derived from
their final cell area, with their chains ordered by clock leaf, and meet
their utilization targets. The top meets setup at SS with 46.9 ps to
spare, and its port registers are within the skew limit at every corner,
from a clock spine with taps for the top's register groups as the plan
describes. The top's equivalence with the RTL, its gate-level bench runs
and its power pass. On the final netlists the scan flush passes through all
24 chains, the four-state reset simulation sees no unknown output, and the
project's own IR-drop check passes at every level with each SRAM at 3 mW.

Open:

- The top's route is not clean: 303 router markers after the ECO's seven
  iterations, 108 DRC markers on 120 of the 600 windows that the deck drew,
  and 13 LVS shorts. 201 of the markers lie within about 1.6 um of the
  lanes' north and south pin edges, where the top's channel M5 straps stand
  over the lanes' M5 pins (a strap pair over three of ``u_lane1``'s pins at
  x 169.4 um; a strap end 0.1 um above a pin of ``u_lane0``). The flow now
  cuts those straps back 1.2 um (618fd7b), which on the same placement left
  181 markers after the ECO, 23 of them at the pin edges
  (runs/pin_edges.rst); 114 stay at x 168 to 171 um above ``u_lane1``'s
  stream inputs, beside the via stacks of an M5 strap pair where cells
  fill 70% of the area (stream registers, hold chains, a clock tap).
- Hold misses by 4.0 ps at SS on 1 endpoint and by 5.4 ps at FF on 23,
  stream inputs behind their hold chains.
- 64 pins at SS and 96 at FF exceed the 0.32 ns data slew (0.400 ns), the
  scan enables of the multicast ports; the ECO's fanout limit (2bb074d)
  removes them on the seventh pass's route but has no full build yet. Clock
  slew at TT reaches 75.9 ps on 24 clock pins of the register block's stream
  counters, behind clock gates of 32 registers.
- The sign-off's IR check reads 6.08% and 4.22% against the top's 2.0%
  share, because the locked limits add 3 mW to each SRAM model's own
  5.87 mW where the requirements fix 3 mW a SRAM; this limit misstates the
  requirement and is listed in signoff/pending. The own check passes.
- Flat timing of the eighth pass meets setup in both modes and hold
  everywhere but one endpoint at FF in the functional mode (-0.7 ps). The
  flat clock tree reads 362.7 to 455.2 ps of insertion at SS (mean
  422.5 ps) against the plan's 350 ps, and a stream input's valid register
  38.3 ps ahead of the mean at SS against the plan's 30 ps (the leaf
  balance leads the stream inputs by 30 ps for their hold).
- `make signoff -j3` from the clean checkout ran every check but two of
  the bad-input runs: flat timing's and the clock tree's, whose flat SPEF
  builds raced and whose placed views needed the partitions' placement
  views. Run alone afterwards on the same build, both failed as
  expected; the Makefile now runs them in turn and builds those views
  (a5919d8).
- The placed floorplan check holds a partition between its final target
  and 5 points under it, since the tree and its hold repair add about 3.5
  points after placement.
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
| `make signoff -j3` | Every level from a clean checkout to its views, `signoff run` of each partition as soon as its views stand and then of the top, and the project's own checks with their expected failures (outside CI; the top's stages run on TOP_THREADS, 8) |
| `make own-checks` | The project's own checks below with their expected failures, on the final layouts |
| `make layout-checks`, `make reset-sim`, `make scan-sim` | The project's own checks on the final layouts (`LAYOUT_CHECK_STAGE=place` or `SIM_STAGE=place` for the placed ones) |
| `make eco-trial` | The top placed and globally routed with `mcast0` and `mcast1` on the east edge |
| `make model` | Murphi models (outside CI) |
