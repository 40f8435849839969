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

The routed `superlayer` partition (1452 x 1300 um) of partition route 8.
No signal wire crosses an SRAM above its Metal2 pin access. The routed
top (route 12) is in [runs/concentrator_routed.png](runs/concentrator_routed.png).

## Targets and results

The targets of the specification against the measured results are
given below. Each figure names the run that made it; the run records
are in [runs/](runs/README.rst). Partition route 8 and top route 12
were built by one `make signoff` in a fresh clone of commit 480bc9f at
8 threads. The top's first sign-off failed on one clock pin's slew, and
the same clone was run twice more with the top ECO's fixes (commits
76d1fa1 and 1dce083) added, which reused every earlier stage by its
digest and rebuilt the top from its ECO (top route 12 record). Later
commits change the partition bench, the documents, CI, the project's
checks and the build's digests, not the RTL or what the flow computes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (28 checks); top PASS (29 checks) | partition route 8; top route 12 |
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.143 ns; top +0.369 ns | sign-off of routes 8 and 12 |
| Hold at the fast corner | >= 0 | partition +0.079 ns; top +0.081 ns | sign-off of routes 8 and 12 |
| Flat timing across both levels | >= 0 | setup +0.143 ns; hold +0.079 ns, in both modes at both corners | flat timing on routes 8 and 12 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.722 ns at slow (fail), 0.384 ns at fast; bx_clk 0.455 / 0.193 ns | clock report on routes 8 and 12 |
| Insertion delay | <= 5.1 ns | 4.251 ns core_clk, 3.954 ns bx_clk at slow | clock report on routes 8 and 12 |
| Clock-pin slew (typical) | 150 ps | partition 53.4 ps; top 117 ps | sign-off of routes 8 and 12 |
| Electrical limits, antennas | Liberty, ratio 200 | pass at both levels | sign-off of routes 8 and 12 |
| Routing, DRC and LVS | clean | partition: router 0, deck 0 markers with the extra rules, LVS clean; top: router 0, deck 0 markers (main rules), LVS clean | sign-off of routes 8 and 12 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.044%; top 0.45% | sign-off of routes 8 and 12 |
| Starting utilization in partitions | 52% | 54.8% placed | floorplan check, route 8 |
| Nets crossing an SRAM row | within the tracks beside the SRAMs, none over an SRAM | 273 and 205 of 376 tracks placed; 0 wires over an SRAM | floorplan check, route 8 |
| Channels between partitions | <= 50 um | 40 um | top route 12 |
| Die | about 4:1; goal 10,400,000 um2 top, 1,900,000 partition | 6,000 x 1,712.34 um (3.5:1), 10,274,040 um2; partition 1,888,065 um2 | sign-off goals; outline trial |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels (synthesis, floorplan with ties, placed with scan, tree, global route, router, ECO, final) | `check_withdrawn.py` on routes 8 and 12 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; with a track in every trigger 0 of 400 withheld, seeds 1 to 30 at 1.0 and 1.03 MHz | testbench runs `workload` and `track_rate` |
| Burst of the densest trigger pattern | 10 triggers admitted whole (specification, Section 3.5) | 10 admitted in 300 seeds, also with a track in every trigger | partition bench runs `dense_burst` and `dense_burst +track` |
| Power on the workload, typical | (none) | each partition 28.8 mW; chip 140.7 mW | sign-off of routes 8 and 12 |
| Coverage, lines and branches | 90% | partition 99.2% / 99.0%; top pass | sign-off of routes 8 and 12 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 26 / 30, 18 / 20; top 26 / 30, 18 / 20; the partition's own bench alone 27 / 30, 16 / 20 from commit 3cd5117 on | sign-off of routes 8 and 12; mutant record, Section 13 |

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

`make signoff` in a fresh clone of commit 480bc9f built both levels:
partition route 8 with the SRAM keep-outs and the ECO that routes only
what it changed (sign-off PASS, routing and LVS clean), and top route 12.
The top's first sign-off failed on the clock-pin slew of one register
818 um from its leaf buffer. The clone was run again with the top ECO's
fix added (commits 76d1fa1 and 1dce083), which reused every earlier stage
by its digest: both levels now give `SIGNOFF PASS`, and 14 of the 15
project checks pass (scan shift through every chain of both levels,
reset_x, flat timing in both modes at both corners, withdrawn cells,
floorplan of both levels, the clock report at the fast corner). The
clock report over all levels fails at the slow corner, with a core_clk
skew of 0.722 ns against 0.6 ns from one early register of the top.

Closed: the specification and interface manual, the review table (R1 to
R33), the Murphi models, the Python reference model, the full-size RTL
of both levels, the top-level testbench and the partition bench (twelve
runs each; the partition bench is the partition's own bench in
sign-off), the qualified-cell setup and the hand-off list
`flow/qualified_cells.csv`, the constraints by mode, scan stitching with
its shift simulation, the four-state reset check, the clock trees within
the skew and insertion limits over all levels, flat timing, the SRAM-row
rule of the floorplan (R29, R33), the partition ECO that routes only what
it changed (R30), the outline trial (R32), content-based stage digests
(digest record), `make views` with its read-back (views record), and
the integration notes.

Open, each with its figure in `signoff/pending`:

- The core_clk skew over all levels at the slow corner, 0.722 ns
  against 0.6 ns (top route 12 record), from `u_ul_tx.ul_data[12]`,
  0.27 ns ahead of every other register.
- `make signoff` has not passed from a clean checkout in one run: the
  passing sign-offs come from the clone of 480bc9f run again with the
  top ECO's fixes, reusing the earlier stages.
- The die is 3.5:1 against the plan's about 4:1; the 4:1 trial left the
  top worse (outline trial record).
- The release run (`signoff run --release` at both levels after `make
  views`) has not been made.

Weaknesses found and not fixed:

- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in `track_rate`, seeds 1 to 30).
- No input within the specified latency range reaches a lag discard.
  The partition bench reaches it with a latency step from 1100, above
  the range, to 16 crossings (mutant record, Section 13).
- The partition's power now comes from the partition bench's workload
  run (29.42 mW on route 7 against 28.24 mW from the top-level bench),
  so the figures recorded by `make signoff` at 480bc9f, whose partition
  bench was still the top-level one, differ by more than the record
  check allows from a run of the current bench.
- The top ECO's extraction reads some trunk leaves up to 0.33 ns early
  against the sign-off extraction (top route 8 record), and its hold view
  of the downlink differs from the flat one, which the ECO covers with a
  tighter input budget. This was not reworked (issue item 9).
- The register balance of the top's tree delays whole leaf nets, and on
  route 12 one leaf held a register 818 um from its buffer. The ECO now
  moves such a register, but the tree step itself was not changed.
- The top's Liberty view from `make views` gives a wrong clock insertion
  at the fast corner (views record), and the partition's Liberty from
  `make views` differs from the one the top was closed with at slow and
  fast, because the abstract stage reads unscaled parasitics.
- The channel beside the south SRAM row is used to 73% of its tracks;
  an ECO that adds crossings has little room there.

The design is not signed off: both levels give `SIGNOFF PASS`, but the
clock report over all levels fails at the slow corner. The figures of
this README come from partition route 8 and top route 12 (third run),
built from commit 480bc9f with commits 76d1fa1 and 1dce083 added.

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks, in about 3 hours at 8 threads (route 8 and 12: partition 1 h 19 min, top 1 h 6 min, sign-offs and checks beside them) |
| `make views` | builds the hand-off views of both levels from the final databases into `build/views` and reads every one back |
| `make cell-list` | regenerates the qualified-cell list `flow/qualified_cells.csv` |
| `make pin-table` | regenerates the pin table of the integration notes from the final databases |
