# Drift-tube TDC hit concentrator

The concentrator is the full digital core of the chamber readout chip
of a muon drift-tube chamber, on IHP SG13G2. It takes hits from 16 TDC
front ends on the 40.08 MHz crossing clock, keeps them for the 12.5 us
trigger latency in SRAM, selects the hits inside each accepted trigger
window, finds mean-timer segment candidates and sends one chamber event
per trigger, with a CRC-16, to the link serializer on the 117.5 MHz core
clock. It is built as four hardened `superlayer` partitions (four SRAMs
each) under a top `concentrator` (two event SRAMs), 18 SRAMs in all.

<img src="runs/concentrator_routed.png" width="600" alt="Routed concentrator top: four partitions in a row above the south strip with the top's logic, the event SRAMs and the clock trunks">

The routed top `concentrator` (6,000 x 1,712 um) of top route 13, with
the four partitions as blocks and the top's wiring in the south strip.
The routed partition (route 9) is in
[runs/superlayer_routed.png](runs/superlayer_routed.png).

## Release 1.0

Release 1.0 is signed off. One `make signoff` from a clean checkout
of commit 9ebfd13 built both levels, and both give `SIGNOFF PASS`
(partition 28 checks, top 29) with all 12 project checks passing;
`make views` built and read back every hand-off view; and `signoff run
--release` gives `SIGNOFF PASS` at both levels (partition 29 checks,
top 30, with the record check against these runs' figures). The
release notes ([doc/release_notes.rst](doc/release_notes.rst)) say
what the release contains, how to rebuild it and what stays open, and
the release record is [runs/release_1_0.rst](runs/release_1_0.rst). One
plan item is open: the outline is 3.5:1 against about 4:1 (outline
trial record).

## Targets and results

The targets of the specification against the measured results are
given below. Every figure comes from one `make signoff` in a fresh
clone of commit 9ebfd13 at 8 threads, with an empty build folder:
partition route 9 and top route 13 (records in [runs/](runs/README.rst)).
Later commits change the views' scripts, the documents and the records,
not the RTL or what the flow computes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (28 checks); top PASS (29 checks) | partition route 9; top route 13 |
| Release verdict | SIGNOFF PASS with `--release` | partition PASS (29 checks); top PASS (30 checks) | release runs of routes 9 and 13 |
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.143 ns; top +0.406 ns | sign-off of routes 9 and 13 |
| Hold at the fast corner | >= 0 | partition +0.079 ns; top +0.076 ns | sign-off of routes 9 and 13 |
| Flat timing across both levels | >= 0 | setup +0.143 ns; hold +0.078 ns, in both modes at both corners | flat timing on routes 9 and 13 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.457 ns at slow, 0.283 ns at fast; bx_clk 0.435 / 0.161 ns | clock report on routes 9 and 13 |
| Insertion delay | <= 5.1 ns | 4.336 ns core_clk, 4.086 ns bx_clk at slow | clock report on routes 9 and 13 |
| Clock-pin slew (typical) | 150 ps | partition 53.4 ps; top 106.9 ps | sign-off of routes 9 and 13 |
| Electrical limits, antennas | Liberty, ratio 200 | pass at both levels | sign-off of routes 9 and 13 |
| Routing, DRC and LVS | clean | partition: router 0, deck 0 markers with the extra rules, LVS clean; top: router 0, deck 0 markers (main rules), LVS clean | sign-off of routes 9 and 13 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.044%; top 0.46% | sign-off of routes 9 and 13 |
| Starting utilization in partitions | 52% | 54.8% placed | floorplan check, route 8 (route 9's layout figures are equal) |
| Nets crossing an SRAM row | within the tracks beside the SRAMs, none over an SRAM | 273 and 205 of 376 tracks placed; 0 wires over an SRAM | floorplan check, routes 8 and 9 |
| Channels between partitions | <= 50 um | 40 um | top route 13 |
| Die | about 4:1; goal 10,400,000 um2 top, 1,900,000 partition | 6,000 x 1,712.34 um (3.5:1), 10,274,040 um2; partition 1,888,065 um2 | sign-off goals; outline trial |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels: synthesis netlist, placed with scan and tie-offs, tree with its repair, the partition's global route after repair, routed before and after the ECO, final | `check_withdrawn.py` after each stage and in the project checks of routes 9 and 13 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; with a track in every trigger 0 of 400 withheld, seeds 1 to 30 at 1.0 and 1.03 MHz | testbench runs `workload` and `track_rate` |
| Burst of the densest trigger pattern | 10 triggers admitted whole (specification, Section 3.5) | 10 admitted in 300 seeds, also with a track in every trigger | partition bench runs `dense_burst` and `dense_burst +track` |
| Power on the workload, typical | (none) | each partition 30.0 mW (partition bench); chip 145.4 mW | sign-off of routes 9 and 13 |
| Coverage, lines and branches | 90% | partition 98.8% / 98.0% by its own bench; top 99.0% / 98.1% | sign-off of routes 9 and 13 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 27 / 30, 16 / 20 by its own bench; top 26 / 30, 18 / 20 | sign-off of routes 9 and 13 |
| Hand-off views | built and read back | every view of both levels, `read_views: PASS` | views of release 1.0 |

## Status

RTL freeze is declared from commit 26cad3e (specification, Section
12.4). Two changes followed, with their reasons in the specification's
table: `evt_data` is now 0 between readout words, which the partition
bench's run `idle_data` found, and the mean-timer tests one pair a
cycle with a candidate store in the readout, so that no trigger is
withheld with a track in every trigger (review finding R27, run
`track_rate`). The readout's use of SRAM port B for pairing loads
without a credit was worked through and found safe, and the interface
manual now states the rule as built (R28).

`make signoff` in a fresh clone of commit 9ebfd13 (started 21:00:51,
ended 23:27:48, 8,817 s) built both levels and signed them off: partition
route 9 (1 h 1 min to its views, sign-off 1,806 s) and top route 13
(49 min, sign-off 921 s). Both give `SIGNOFF PASS`, and all 12 project
checks pass (scan shift through every chain of both levels, reset_x,
flat timing in both modes at both corners, withdrawn cells, floorplan
of both levels, the clock report over all levels at both corners). The register balance of the top's tree
now gives registers clocked from a branching net delay of their own,
which cured the early register of route 12 (core_clk skew 0.722 ns
there, 0.457 ns now). `make views` built and read back every view of
both levels from these databases.

Closed: the specification and interface manual, the review table (R1 to
R33), the Murphi models, the Python reference model, the full-size RTL
of both levels, the top-level testbench and the partition bench (twelve
runs each; the partition bench is the partition's own bench in
sign-off), the qualified-cell setup and the hand-off list
`flow/qualified_cells.csv`, the constraints by mode, scan stitching with
its shift simulation, the four-state reset check, the clock trees within
the skew and insertion limits over all levels, flat timing, the SRAM-row
rule of the floorplan (R29, R33), the partition ECO that routes only what
it changed (R30), the top ECO judged on parasitics equal to sign-off's
(record "Top clock: early registers and the ECO's parasitics"), the
outline trial (R32), content-based stage digests (digest record),
`make views` with its read-back (views records), the integration notes,
the release notes ([doc/release_notes.rst](doc/release_notes.rst)), and
one `make signoff` from a clean checkout.

Open, in `signoff/pending`:

- The die is 3.5:1 against the plan's about 4:1; the 4:1 trial left the
  top worse (outline trial record).

Weaknesses found and not fixed:

- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in `track_rate`, seeds 1 to 30).
- No input within the specified latency range reaches a lag discard.
  The partition bench reaches it with a latency step from 1100, above
  the range, to 16 crossings (mutant record, Section 13).
- A register far from its leaf buffer is still mended by the top ECO
  (one on routes 12 and 13, `u_ul_tx.ul_data[11]` 818 um away), not by
  the tree step.
- The partition's Liberty views from `make views` differ from the ones
  the top was closed with at slow and fast, because the abstract stage
  reads unscaled parasitics (views record, Section 5). The corner-order
  check of the views cannot see a clock tree minimum that is too low
  but still in order.
- The channel beside the south SRAM row is used to 73% of its tracks;
  an ECO that adds crossings has little room there.

The design is signed off, at both levels and at the release bars. The figures of this README come from partition route 9
and top route 13, built by `make signoff` from commit 9ebfd13.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `superlayer/` partition, `concentrator/` top |
| `tb/` | self-checking top-level testbench (twelve runs) and partition bench (twelve runs) |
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
| `bash .ci/run` | the test command (about 8 minutes on 15 idle cores, 13 to 16 on 7 beside other runs): reference-model tests, `signoff run --only lock,design,bench,coverage` and `--only lock,design,mutants` at both levels side by side, the flow through global placement of the partition with the floorplan and scan check, `signoff run --early` at both levels, and the station count of the top netlist |
| `make setup` | copies the platform outside the repository and removes the withdrawn cells |
| `make place-superlayer` | synthesis, floorplan and global placement of the partition |
| `make model` | runs the Murphi models (outside CI) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks, in 2 h 27 min at 8 threads on 15 cores (routes 9 and 13: partition 1 h 1 min, top 49 min, sign-offs and checks beside them) |
| `make views` | builds the hand-off views of both levels from the final databases into `build/views` and reads every one back |
| `make cell-list` | regenerates the qualified-cell list `flow/qualified_cells.csv` |
| `make pin-table` | regenerates the pin table of the integration notes from the final databases |
