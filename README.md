# Daruma-ARE

Daruma-ARE is the sparse all-reduce merge engine of a training accelerator's
tile array. Sixteen tiles send sparse gradients (32-bit index, BF16 value) on
credit-based 64-bit flit links. Four merge lanes reorder each stream, merge
four streams by index and add equal indices in FP32. A combine partition
merges the four lanes, rounds to BF16, packs two pairs into each 128-bit flit
and multicasts the result on four credit-based ports, at one merged pair per
core cycle. The engine is built in ASAP7 at 1.0667 GHz (0.9375 ns) in three
hardened levels: `are_lane` (placed four times), `are_combine` and `are_top`.

![Placed top level](runs/are_top_place.png)

## Status

Figures are from commit 5532aa2 (RTL, constraints and flow through placement)
and from the testbench runs named in the table. The design is not signed off:
clock trees, routing, GDS and the full `signoff` run are not built yet, and
signoff/pending lists the known misses with their figures.

The table gives the requirements' targets against what has been measured so
far. Timing is after placement at SS (0.63 V, 100 C) with 5% OCV, 10% on the
SRAM, the 28 ps uncertainty, scan flops and clock gates in, but ideal clocks
and placement parasitics, so every timing figure is an estimate until the
routed sign-off run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | lane +30 ps, combine +30 ps, top +18 ps worst slack | placement, runs/partition_place.rst, runs/top_place.rst |
| Hold at SS and FF | met, 10 ps uncertainty | not judged before the clock tree | |
| Throughput | 1.0 pair per cycle | 1.0000 | bench run `workload` |
| Credit return | at most 6 cycles from the read | 1 cycle by design (lane credit register on the read edge, one top register); 7 cycles from flit on the pins to its credit | spec 9.4, bench run `smallest` |
| Stream and multicast paths | 375 ps budget, plan under 250 ps | 235 ps worst (multicast out), 226 ps (stream credit) | placement, runs/top_place.rst |
| Register port | 45% of 5 ns each way | 249 ps in, 490 ps out | placement |
| SLVT share | at most 35% | lane 21.4%, combine 14.2%, top 5.8% | placement |
| Utilization | lane 52%, combine 54% | lane 50.3%, combine 52.3% before the clock tree | placement |
| Plain channels | at most 12 um | held by the floorplan check | `make floorplan-check` |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | not measured | |
| Routing layers | partitions to M5, top to M7 | set in the flow, not routed yet | flow/settings/route.tcl |
| Size | lane 21,000, combine 18,000, top 13,000 | 21,343, 18,511, 16,934 placed | runs/queue_depths.rst |
| Outline | strip of about 6:1 | 551.664 x 90.720 um (6.08:1) | spec section 7 |
| Sign-off | SIGNOFF PASS at every level | lock, design, bench and mutants pass at every level; `--early` passes; no full run yet | `make ci` |


## What is closed and what is open

Closed: the specification and interface, the review table, the two Murphi
models (`make model`), the reference model, the RTL of every level at full
size, the testbench (ten runs, passing at every level, with mutants caught
above the bars), the constraints by mode, and the flow through synthesis, scan
replacement, floorplan, power grid, placement and scan stitching at every
level, with timing met at placement.

Open:

- Clock trees, routing, GDS, the hand-off views and a full `signoff` run.
  Nothing is signed off.
- A trial global route of the top overflows (1,512 overflows, mostly
  horizontal over lanes 1 and 2 and beside the combine) and reads -263.7 ps
  of setup slack, with the multicast outputs at up to 357 ps and the stream
  credits at 279 ps against the plan's 250 ps (runs/top_ports.rst). The
  placement figures above do not hold after routing yet.
- The register port (490 ps out) and the scan ports (409 ps out, 321 ps in)
  exceed 250 ps at placement. They are within their own budgets (2.25 ns and
  50% of the period), but not within the 250 ps that the stream and multicast
  paths keep.
- Coverage, gate-level simulation, equivalence, crossings, power and IR drop
  have not been run.
- The top's IR-drop analysis with each partition loaded by its own power is
  specified but not built.
- The ECO revision (`are_top_eco`) is not started.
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
| `make ci` | The test command: `signoff` lock, design and bench checks of every level, the lane through placement, `signoff --early` on every level and the floorplan check |
| `make place-are_lane` (and `are_combine`, `are_top`) | Flow of one level through placement |
| `make model` | Murphi models (outside CI) |
