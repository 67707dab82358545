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

Figures are from commit FIGURES_COMMIT, the flow through placement and the
testbench runs named in the table. The design is not signed off: clock tree,
routing, GDS and the full `signoff` run are not built yet.

TARGET_TABLE

## What is closed and what is open

OPEN_LIST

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
