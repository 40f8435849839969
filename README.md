# Drift-tube TDC hit concentrator

The concentrator is the full digital core of the chamber readout chip
of a muon drift-tube chamber, on IHP SG13G2. It takes hits from 16 TDC
front ends on the 40.08 MHz crossing clock, keeps them for the 12.5 us
trigger latency in SRAM, selects the hits inside each accepted trigger
window, finds mean-timer segment candidates and sends one chamber event
per trigger, with a CRC-16, to the link serializer on the 117.5 MHz core
clock. It is built as four hardened `superlayer` partitions (four SRAMs
each) under a top `concentrator` (two event SRAMs).

<img src="runs/superlayer_routed.png" width="360" alt="Routed superlayer partition: four SRAMs in two rows facing a central logic band">

The routed `superlayer` partition (1452 x 1300 um), from the partition's
first routing run.

## Targets and results

The targets of the specification against the measured results are
given below. Each figure names the run that made it; the run records
are in [runs/](runs/README.rst). Figures are from the runs of this commit's history up to the commit that
added the top placement with kept stations.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition -1.072 ns on 11 endpoints; top not routed | partition first sign-off |
| Placed timing before the tree (issue gate: within 5% of the period) | core_clk WNS >= -0.43 ns | partition +0.652 ns, top +0.116 ns | partition placement; top placement with kept stations |
| Hold at the fast corner | >= 0 | partition -0.018 ns (func), -0.101 ns (shift) | partition first sign-off |
| Crossing clock | 24.95 ns | partition +6.37 ns at placement with ideal clocks; not reported apart at sign-off | partition placement |
| Skew per domain across partitions and top | <= 0.6 ns | 0.748 ns core_clk, 0.909 ns bx_clk (estimate on placed databases) | clock trunk run, doc/clocking.rst |
| Insertion delay | <= 5.1 ns | 4.13 ns (estimate); the top's own registers up to 6.43 ns after its tree | clock trunk run; top routing run |
| Starting utilization in partitions | 52% | 49.7% at floorplan, 53.1% placed | partition placement |
| Channels between partitions | <= 50 um | 40 um | top placement |
| Partition routing layers | Metal1 to Metal5 | met, 0 router violations, 0 antennas | partition routing |
| Static IR drop, partition share | <= 2.0% | passed | partition first sign-off |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels checked | every stage |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run |
| Lost hits and triggers at the design point | 0 | 0 and 0 | testbench workload run |
| Coverage, lines and branches | 90% | 98.2% / 97.3% top, 97.8% / 96.4% partition | testbench coverage runs |
| Mutants caught | 26 of 30, 14 of 20 control | top 24 / 17, partition 21 / 11 | mutant runs |

## Status

Closed: the specification and interface manual, the review table, the
Murphi models of the hit-buffer ordering, the Python reference model,
the full-size RTL of both levels, the self-checking testbench (twelve
runs passing at both levels), the qualified-cell setup and check, the
constraints by mode, both levels placed on their floorplans, scan
stitching by location with its shift simulation, and a routed GDS of
the partition with its views.

Open, each with its figure in `signoff/pending`:

- The partition's first sign-off run failed on setup (-1.072 ns), hold,
  clock-pin slew, electrical limits and 177 open clock nets; the fix
  for the opens is committed but not rerun, and the DRC deck did not
  finish.
- The 60 um channel between the partition's SRAM columns is too narrow
  (review finding R24), and the top's south strip cannot carry its
  horizontal traffic (R25): the top is not routed and has no sign-off
  run.
- Clock skew over all levels misses 0.6 ns, and the partition's tree
  exceeds its 1.6 ns share.
- Mutant bars are missed at both levels.
- `make signoff` has not run from a clean checkout, and RTL freeze is
  not declared.

The design is not signed off.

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
| `bash .ci/run` | the test command (about 25 minutes): reference-model tests, `signoff run --only lock,design,bench,mutants` at both levels, the flow through global placement of the partition, `signoff run --early` at both levels, and the floorplan and scan check |
| `make setup` | copies the platform outside the repository and removes the withdrawn cells |
| `make place-superlayer` | synthesis, floorplan and global placement of the partition |
| `make model` | runs the Murphi models (outside CI) |
| `make signoff` | rebuilds both levels to GDS and runs `signoff run` and the project's own checks |
