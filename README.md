# Drift-tube TDC hit concentrator

The concentrator is the full digital core of the chamber readout chip
of a muon drift-tube chamber, on IHP SG13G2. It takes hits from 16 TDC
front ends on the 40.08 MHz crossing clock, keeps them for the 12.5 us
trigger latency in SRAM, selects the hits inside each accepted trigger
window, finds mean-timer segment candidates and sends one chamber event
per trigger, with a CRC-16, to the link serializer on the 117.5 MHz core
clock. It is built as four hardened `superlayer` partitions (four SRAMs
each) under a top `concentrator` (two event SRAMs).

LAYOUT_PICTURE

## Targets and results

The targets of the specification against the measured results are
given below. Each figure names the run that made it; the run records
are in [runs/](runs/README.rst). Figures are from commit COMMIT_ID.

TARGET_TABLE

## Status

STATUS

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `superlayer/` partition, `concentrator/` top |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, Murphi models of the hit-buffer ordering |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow settings and scripts by level, driven by `make` on OpenROAD-flow-scripts |
| `scripts/` | qualified-cell setup and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface manual, integration notes, review table, scan, clocking, models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | reference-model tests and their cases |

## Tools

The project needs the machine's `signoff` command (the project's
sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for the protocol
models. Python packages are installed by `.ci/run` (pytest).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: reference-model tests, `signoff run --only lock,design,bench,mutants` at both levels, the flow through global placement of the partition, `signoff run --early` at both levels, and the floorplan and scan check |
| `make setup` | copies the platform outside the repository and removes the withdrawn cells |
| `make place-superlayer` | synthesis, floorplan and global placement of the partition |
| `make model` | runs the Murphi models (outside CI) |
| `make signoff` | rebuilds both levels to GDS and runs `signoff run` and the project's own checks |
