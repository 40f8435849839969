# Drift-tube TDC hit concentrator

The concentrator is the full digital core of the chamber readout chip
of a muon drift-tube chamber, on IHP SG13G2. It takes hits from 16 TDC
front ends on the 40.08 MHz crossing clock, keeps them for the 12.5 us
trigger latency in SRAM, selects the hits inside each accepted trigger
window, finds mean-timer segment candidates and sends one chamber event
per trigger, with a CRC-16, to the link serializer on the 117.5 MHz core
clock. It is built as four hardened `superlayer` partitions (four SRAMs
each) under a top `concentrator` (two event SRAMs), 18 SRAMs in all.

<img src="runs/concentrator_routed.png" width="600" alt="Routed concentrator top on the 4:1 die: four partitions in a row above the south strip with the top's logic, the event SRAMs and the clock lanes">

The routed top `concentrator` (6,400 x 1,622 um, 4:1) of top route 18,
with the four partitions as blocks and the top's wiring in the south
strip. The routed partition (route 13) is in
[runs/superlayer_routed.png](runs/superlayer_routed.png).

## Targets and results

The targets of the specification against the measured results of the
current flow are given below. The figures come from partition route 13
and top route 18, built by `make signoff` at commit caf1039 in a clone
where `signoff lock` applies, in a folder that the partition's route 13
trial had started empty; the partition was built again from its ECO's
last session and the top from its synthesis (record
[runs/antenna_strict.rst](runs/antenna_strict.rst), Section 5). The
release verdict, coverage and mutant rows are from the release runs of
routes 12 and 17. Release 1.2 (top route 16) and 1.1 figures are in the
release notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (29 checks); top PASS (30 checks), `lock` applied | partition route 13; top route 18 |
| Release verdict | SIGNOFF PASS with `--release` | partition PASS (30 checks); top PASS (31 checks), `lock` applied | release runs of routes 12 and 17 |
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.195 ns; top +0.490 ns | sign-off of routes 13 and 18 |
| Hold at the fast corner | >= 0 | partition +0.077 ns; top +0.081 ns | sign-off of routes 13 and 18 |
| Flat timing across both levels | >= 0 | setup +0.195 ns; hold +0.077 ns, in both modes at both corners | flat timing on routes 13 and 18 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.485 ns at slow, 0.201 ns at fast; bx_clk 0.427 / 0.171 ns | clock report on routes 13 and 18 |
| Insertion delay | <= 5.1 ns | 3.751 ns core_clk, 3.381 ns bx_clk at slow | clock report on routes 13 and 18 |
| Top ECO clock stages | at most 20 (release 1.2 goal) | 0 (0 at partition pins, 0 at early registers); before the ECO skew 0.489 / 0.429 ns (core / bx) at slow | top route 18 ECO log; clock report on its routed database |
| Clock-pin slew (typical) | 150 ps | partition 40.8 ps; top 57.6 ps | sign-off of routes 13 and 18 |
| Electrical limits, antennas | Liberty, ratio 200 | pass at both levels | sign-off of routes 13 and 18 |
| Antennas without late diode credit | ratio 200, up to 220 stands | FAIL: `B_ADDR[1]` of the top's first event SRAM at 240.9; the partitions pass (the four nets at 202 to 211 stand) | `antenna_strict.py` in `make signoff` of route 18 |
| Top clock trunk rule, layers and lanes | clocking chapter, Section 1.2 | 34 of 34 nets keep the rule and its spacing; 40 of 40 buffers on their lanes | `check_clock_lanes.py` on route 18 |
| Routing, DRC and LVS | clean | partition: router 0, deck 0 markers, LVS clean; top: router 0, deck 0 markers, LVS clean | sign-off of routes 13 and 18 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.054%; top 0.51% | sign-off of routes 13 and 18 |
| Starting utilization in partitions | 52% | 51.3% at the floorplan, 54.9% placed | floorplan check of the 4:1 global-route run (the partition's floorplan and placement are release 1.1's) |
| Nets crossing an SRAM row | within the tracks beside the SRAMs, none over an SRAM | 235 and 217 of 658 tracks on the final database; 0 wires over an SRAM | floorplan check of route 13 |
| Channels between partitions | <= 50 um | 40.20 to 40.62 um | top route 18 (release 1.1's floorplan) |
| Die | about 4:1; goal 10,400,000 um2 top, 1,900,000 partition | 6,400.32 x 1,621.62 um (3.95:1), 10,378,887 um2; partition 1,560 x 1,209.6 um, 1,886,976 um2 | sign-off goals of routes 13 and 18 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | `check_withdrawn.py` in the project checks of routes 13 and 18 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run (bench of route 18's sign-off) |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; with a track in every trigger 0 of 400 withheld, seeds 1 to 30 at 1.0 and 1.03 MHz | testbench runs `workload` and `track_rate` (RTL unchanged since release 1.1) |
| Burst of the densest trigger pattern | 10 triggers admitted whole (specification, Section 3.5) | 10 admitted in 300 seeds, also with a track in every trigger | partition bench runs `dense_burst` and `dense_burst +track` (RTL unchanged) |
| Power on the workload, typical | (none) | each partition 29.1 mW (partition bench); chip 142.7 mW | sign-off of routes 13 and 18 |
| Coverage, lines and branches | 90% | partition 98.8% / 98.0% by its own bench; top 99.0% / 98.1% | release runs of routes 12 and 17 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 27 / 30, 16 / 20 by its own bench; top 26 / 30, 18 / 20 | release runs of routes 12 and 17 |
| Hand-off views | built and read back | every view of both levels, `read_views: PASS`; the partition views that the top was closed with equal the hand-off views | `make views` on the route 17 build |

## Status

Release 1.2 (commit 061bf57) is signed off at both levels: `make
signoff` gives SIGNOFF PASS for the partition (29 checks) and the top
(30 checks) with all 14 project checks passing, `make views` reads back
every view, and `signoff run --release` passes at both levels with
`lock` applied (30 and 31 checks). It changes the flow, not the RTL: the
top's clock tree is balanced where it is built (each clock level on a
lane of its own, and the trunk and H-tree nets keep a spacing rule
through routing), so the top ECO adds no clock stages
(555 on release 1.1), and the partition's ECO repairs setup without
buffering, which lifts its margin from +0.017 to +0.198 ns. The
release notes ([doc/release_notes.rst](doc/release_notes.rst)) give
what changed from 1.1 and why, the verdicts, the figures before and
after, and how to rebuild each release; the run records are in
[runs/](runs/README.rst). Release 1.1 (commit 07ebd58) and 1.0 (commit
9ebfd13) stay rebuildable from their commits.

After release 1.2 the top's clock lanes were mended (commit b3681d6):
the tree step had placed every lane buffer one row below its lane, and
the repair's legalizer then moved three of them, since the buffers were
freed after the tree. They now stand on their lanes and stay fixed, and
`make signoff` checks the trunk rule, layers and lanes after routing
(`check_clock_lanes.py`) and the antenna ratios without late diode
credit (`antenna_strict.py`). Top route 17 of that flow passes sign-off
(30 checks), its release run (31 checks) and 17 of 17 project checks of
its run. The antenna check, run on its GDS apart from that run, failed
on one SRAM address pin in each partition, `A_ADDR[6]` of the layer 2
buffer SRAM, at a ratio of 250 against the 220 that may stand. The
partition ECO now puts a diode beside that pin (commit caf1039), and
partition route 13 and top route 18, from one `make signoff`, pass
sign-off at both levels (29 and 30 checks, `lock` applied). The strict
check now passes in the partitions, but the rebuilt top brought a gate
of its own over the bar: `B_ADDR[1]` of the first event SRAM, at 240.9,
on a net with a long Metal3 run (record
[runs/antenna_strict.rst](runs/antenna_strict.rst), Section 5). So
`make signoff` ends with `signoff_all: 17 passed, 1 failed`, the one
being `antenna_strict`; scan shift through every chain of both levels,
flat timing, the clock report and the lane check pass. `make
views` and the release runs were not repeated on routes 13 and 18. The
table above gives routes 13 and 18.

Open: `antenna_strict.py` fails on `B_ADDR[1]` of the top's first event
SRAM; a diode beside that pin in the top ECO is the fix, and was not
built.

Nothing is in `signoff/pending`, which holds open items of the sign-off
command's checks. The release build's folder was
started empty at 7483eca and continued at 44137b1 and 061bf57; the
landing commit 53474c8 (same build inputs as 061bf57) was then rebuilt
from an empty folder in one run, and gave the same netlists, DEF files,
GDS digests, views and verdicts (release record, Section 6).

Weaknesses found and not fixed:

- The partition still needs its ECO: the reorder lanes of layers 0 and 1
  cross the north SRAM row, and their paths read -0.848 ns once extracted
  before the ECO (record "Partition setup margin: north-row lanes cut by
  their SRAM row"). A placement that keeps them whole reached global
  route only and is not built.
- The top's `bx_clk` registers are aimed at the partition's insertion
  from its tree step (1.534 ns), while the routed partition reads
  1.364 ns by the same method, so before route 18's ECO they arrive
  0.21 to 0.30 ns after the partitions' means (3.325 against 3.028 to
  3.118 ns at slow) and set most of the `bx_clk` skew (0.429 ns there).
  Aiming at the extracted figure (branch `bx-aim`, not merged) needs 58
  delay buffers fewer; its trial was not routed (record
  [runs/bx_aim_trial.rst](runs/bx_aim_trial.rst)).
- The clock nets' coupling is timed as grounded load. No switching-window
  analysis bounds the delay change (review finding R44). The lane check
  leaves out cell pins and obstructions, and the last branches into the
  partition pins run 50 to 70 um on Metal2 without the rule.
- The partition-pin pass can leave a pin up to one stage (about 0.13 ns
  at slow) before the latest pin, and after a stage is taken back the
  ECO's timer reads that pin without its extracted wire (9 ps on the
  trial). The clock wire model is a slow-corner figure (R43, R47).
- Flat hold is +0.077 ns at the fast corner on route 18, against +0.036
  on route 17, +0.043 on route 16 and +0.051 on release 1.1: no flow
  setting holds that margin, and it moves with each build.
- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in `track_rate`, seeds 1 to 30).
- No input within the specified latency range reaches a lag discard. The
  partition bench reaches it with a latency step from 1100, above the
  range, to 16 crossings (mutant record, Section 13).
- The corner-order check of the views cannot see a clock tree minimum
  that is too low but still in order.
- Two builds side by side on this 47 GB machine can lose a top
  scan-shift compile (about 15 GB) to the out-of-memory killer.

## Tools

The project needs the machine's `signoff` command (the project's
sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for the protocol
models. Python packages are installed by `.ci/run` (pytest).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command (about 11 minutes on 15 cores beside other runs): reference-model tests, `signoff run --only lock,design,bench,coverage` and `--only lock,design,mutants` at both levels side by side, the flow through global placement of the partition with the floorplan and scan check, `signoff run --early` at both levels, and the station count of the top netlist |
| `make setup` | copies the platform outside the repository and removes the withdrawn cells |
| `make place-superlayer` | synthesis, floorplan and global placement of the partition |
| `make model` | runs the Murphi models (outside CI) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks; release 1.2 took 2 h 32 min at 8 threads from an empty folder. The strict antenna check runs about half an hour beside the top's sign-off run. The top's scan-shift compile takes about 15 GB: two builds side by side on 47 GB lost one such compile to the out-of-memory killer |
| `make views` | builds the hand-off views of both levels from the final databases into `build/views` and reads every one back |
| `make cell-list` | regenerates the qualified-cell list `flow/qualified_cells.csv` |
| `make pin-table` | regenerates the pin table of the integration notes from the final databases |
| `CLOCK_BUILD=build scripts/clock_compare/run_comparison.sh` | compares the top's clock paths net by net between the tree step's estimate, the global route's estimate and the ECO's extraction (record "Top clock paths under three parasitic sources") |
