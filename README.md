# Drift-tube TDC hit concentrator

The concentrator is the full digital core of the chamber readout chip
of a muon drift-tube chamber, on IHP SG13G2. It takes hits from 16 TDC
front ends on the 40.08 MHz crossing clock, keeps them for the 12.5 us
trigger latency in SRAM, selects the hits inside each accepted trigger
window, finds mean-timer segment candidates and sends one chamber event
per trigger, with a CRC-16, to the link serializer on the 117.5 MHz core
clock. It is built as four hardened `superlayer` partitions (four SRAMs
each) under a top `concentrator` (two event SRAMs), 18 SRAMs in all.

<img src="runs/concentrator_routed.png" width="600" alt="Routed concentrator top on the 4:1 die: four partitions in a row above the south strip with the top's logic, the event SRAMs and the clock trunks">

The routed top `concentrator` (6,400 x 1,622 um, 4:1) of top route 15,
with the four partitions as blocks and the top's wiring in the south
strip. The routed partition (route 11) is in
[runs/superlayer_routed.png](runs/superlayer_routed.png).

## Release 1.1

Release 1.1 moves the block to the 4:1 outline of the chip's slot
under the TDC row and is signed off at both levels. Its design is that
of commit 2cf9944; commit 07ebd58 adds only documents and records. One
`make signoff` of 07ebd58 from an empty build folder, in a clone where
`signoff lock` applies, gives `SIGNOFF PASS` for the partition (29
checks) and the top (30 checks) with all 14 project checks passing, in
10,566 s at 8 threads on a shared machine; `make views` built and read
back every hand-off view; and `signoff run --release` gives `SIGNOFF
PASS` at both levels with `lock` applied (30 and 31 checks). The
rebuild gave the same design as the first release build of 2cf9944,
which had reused stages of two earlier runs: equal final netlists and
DEF files at both levels, equal GDS digests with the header dates
blanked (`scripts/gds_digest.py`), equal partition views, and
unchanged sign-off figures. The release record is
[runs/release_1_1.rst](runs/release_1_1.rst) (rebuild in its Section
7), and the release notes ([doc/release_notes.rst](doc/release_notes.rst))
give what changed from 1.0 and how to rebuild either release. Release
1.0 (3.5:1, commit 9ebfd13) stays as recorded in
[runs/release_1_0.rst](runs/release_1_0.rst).

After 1.1, commit b97bd1a makes both ECO stages stop on a timing miss
(the partition ECO's finish wrote its database before its error, so
the stage went on) and writes the ECOs' SRAM-input scan and the
partition list once. `make signoff` at b97bd1a, on a copy of the
release build's folder, rebuilt the stages whose scripts changed and
gave the same design: both levels `SIGNOFF PASS` with `lock` applied,
and all 14 project checks in its second run (the first lost the top's
scan-shift compile to the out-of-memory killer beside another build;
record [runs/eco_stop.rst](runs/eco_stop.rst)).

## Targets and results

The targets of the specification against the measured results are
given below. Every figure comes from partition route 11 and top route
15 (records in [runs/](runs/README.rst)), built by `make signoff` at
commit 2cf9944 and again, to the same netlists, layouts and figures,
from an empty build folder at commit 07ebd58: its `make signoff`, its
project checks, `make views` and the release runs. Release 1.0's figures (3.5:1, routes 9 and 13) are in the release
notes beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (29 checks); top PASS (30 checks), `lock` applied | partition route 11; top route 15 |
| Release verdict | SIGNOFF PASS with `--release` | partition PASS (30 checks); top PASS (31 checks), `lock` applied | release runs of routes 11 and 15 |
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.017 ns; top +0.584 ns | sign-off of routes 11 and 15 |
| Hold at the fast corner | >= 0 | partition +0.075 ns; top +0.064 ns | sign-off of routes 11 and 15 |
| Flat timing across both levels | >= 0 | setup +0.017 ns; hold +0.051 ns, in both modes at both corners | flat timing on routes 11 and 15 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.443 ns at slow, 0.219 ns at fast; bx_clk 0.338 / 0.138 ns | clock report on routes 11 and 15 |
| Insertion delay | <= 5.1 ns | 4.269 ns core_clk, 4.039 ns bx_clk at slow | clock report on routes 11 and 15 |
| Clock-pin slew (typical) | 150 ps | partition 40.8 ps; top 54.3 ps | sign-off of routes 11 and 15 |
| Electrical limits, antennas | Liberty, ratio 200 | pass at both levels | sign-off of routes 11 and 15 |
| Routing, DRC and LVS | clean | partition: router 0, deck 0 markers, LVS clean; top: router 0, deck 0 markers, LVS clean | sign-off of routes 11 and 15 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.054%; top 0.56% | sign-off of routes 11 and 15 |
| Starting utilization in partitions | 52% | 51.3% at the floorplan, 54.9% placed | floorplan check of the 4:1 global-route run (same inputs as route 11) |
| Nets crossing an SRAM row | within the tracks beside the SRAMs, none over an SRAM | 235 and 217 of 658 tracks on the final database; 0 wires over an SRAM | floorplan check of route 11 |
| Channels between partitions | <= 50 um | 40.20 to 40.62 um | top route 15 |
| Die | about 4:1; goal 10,400,000 um2 top, 1,900,000 partition | 6,400.32 x 1,621.62 um (3.95:1), 10,378,887 um2; partition 1,560 x 1,209.6 um, 1,886,976 um2 | sign-off goals of routes 11 and 15 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels: synthesis netlist, placed, tree, routed, final | `check_withdrawn.py` in the project checks of routes 11 and 15 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run (bench of route 15's sign-off) |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; with a track in every trigger 0 of 400 withheld, seeds 1 to 30 at 1.0 and 1.03 MHz | testbench runs `workload` and `track_rate` |
| Burst of the densest trigger pattern | 10 triggers admitted whole (specification, Section 3.5) | 10 admitted in 300 seeds, also with a track in every trigger | partition bench runs `dense_burst` and `dense_burst +track` |
| Power on the workload, typical | (none) | each partition 29.1 mW (partition bench); chip 146.0 mW | sign-off of routes 11 and 15 |
| Coverage, lines and branches | 90% | partition 98.8% / 98.0% (release run) by its own bench; top 99.0% / 98.1% (release run) | sign-off of routes 11 and 15 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 27 / 30, 16 / 20 (release run) by its own bench; top 26 / 30, 18 / 20 (release run) | sign-off of routes 11 and 15 |
| Hand-off views | built and read back | every view of both levels, `read_views: PASS`; the partition views that the top was closed with equal the hand-off views | views of release 1.1 |

## Status

RTL freeze is declared from commit 26cad3e (specification, Section
12.4). Two changes followed, with their reasons in the specification's
table: `evt_data` is now 0 between readout words, which the partition
bench's run `idle_data` found, and the mean-timer tests one pair a
cycle with a candidate store in the readout, so that no trigger is
withheld with a track in every trigger (review finding R27, run
`track_rate`). The readout's use of SRAM port B for pairing loads
without a credit was worked through and found safe, and the interface
manual now states the rule as built (R28). Release 1.1 changes no RTL.

Release 1.1 (issue of the 4:1 outline) changed the floorplan of both
levels and four parts of the flow. The partition is 1,560 x 1,209.6 um
with a 168 um channel between its SRAM columns, whose 48 um lane takes
the repeaters of the nets that cross the SRAM rows (specification,
Section 8.1); the top is 6,400 x 1,622 um at a partition pitch of
1,600 um. Both levels were read at global route before detailed routing
(record "4:1 outline: both levels at global route"): the top's worst
paths, at the uplink input and the event SRAMs, were better than at
3.5:1 (+0.66 against +0.38 ns), and none called for a change of the
stations, pin order, SRAM place or trunk. A review of the changed plan
by a reviewer who saw only the requirements gave findings R34 to R37;
the lane was narrowed from 88 to 48 um on R34. The partition's views for
the top are now the hand-off views of `make views`, so the top is
closed against what is handed off; the top's tree step gives loads far
from their leaf a buffer of their own (the 818 um register of 1.0 is
gone: the ECO's guard found none); `make signoff` runs the insertion
split beside the clock report. The builds found two more faults, both
mended in the flow: the partition ECO's reroute left -0.320 ns that only
sign-off saw (record of partition route 10), and the top's trunk came
out 0.14 to 0.31 ns earlier at the east partitions once extracted and
an event SRAM input at 0.96 ns of slew (release record).

Closed: the specification and interface manual, the review table (R1 to
R37), the Murphi models, the Python reference model, the full-size RTL
of both levels, the top-level testbench and the partition bench (twelve
runs each; the partition bench is the partition's own bench in
sign-off), the qualified-cell setup and the hand-off list
`flow/qualified_cells.csv`, the constraints by mode, scan stitching with
its shift simulation, the four-state reset check, the clock trees within
the skew and insertion limits over all levels, flat timing, the SRAM-row
rule of the floorplan (R29, R33), the 4:1 outline (R32), content-based
stage digests (digest record), `make views` with its read-back, the
integration notes, the release notes, release 1.0 (3.5:1, commit
9ebfd13) and release 1.1 (4:1, commit 2cf9944).

Open: nothing is in `signoff/pending`.

Weaknesses found and not fixed:

- The partition's setup margin at sign-off is +0.017 ns, on a path
  through `g_layer[1].u_reorder` that the ECO repairs on every build
  (record of partition route 10).
- The top ECO's early-register pass stages 421 top registers on route
  15 (548 stages in two rounds; 166 were early before its
  partition-pin stages), nearly all on the east taps: the tree step
  balances each tap to its own partition pin, on a wire estimate that
  the routed trunk's west half and the west taps' wide trees outgrow
  (release record, Section 3). The balance belongs in the tree step.
  A probe of the rebuild at 07ebd58 found the west partition pins'
  last nets 640 to 1,155 um long (`bx_clk`), since the tree builder
  moves the tap buffers on those nets towards their registers; a trial
  that kept the tap buffers at their pins (record "Top tap buffers
  kept at their pins", not merged) gave short last nets and path
  lengths within 2.5%, yet the west pins still arrived 0.18 to 0.27 ns
  after the east ones once extracted and the ECO found 1,163 early
  registers instead of 166. The cause of the imbalance is still open;
  the west paths carry more Metal3 and Metal4, and the extracted delay
  of each net was not yet compared.
- The top ECO's partition-pin pass can overshoot by up to one stage
  (`bx_clk` at `u_sl3` 0.05 ns past the latest pin on route 15).
- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in `track_rate`, seeds 1 to 30).
- No input within the specified latency range reaches a lag discard.
  The partition bench reaches it with a latency step from 1100, above
  the range, to 16 crossings (mutant record, Section 13).
- The corner-order check of the views cannot see a clock tree minimum
  that is too low but still in order.

The design is signed off, at both levels and at the release bars. The
figures of this README come from partition route 11 and top route 15,
built by `make signoff` at commit 2cf9944, rebuilt from an empty folder
at 07ebd58 and built again at b97bd1a (the flow of this checkout) with
the same netlists, layouts and sign-off figures.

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks; release 1.1 took 2 h 56 min at 8 threads from an empty folder (commit 07ebd58, on 15 cores shared with a second build; release 1.0 took 2 h 27 min on an idle machine). The top's scan-shift compile takes about 15 GB: two builds side by side on 47 GB lost one such compile to the out-of-memory killer (record "ECO stages that stop on a miss") |
| `make views` | builds the hand-off views of both levels from the final databases into `build/views` and reads every one back |
| `make cell-list` | regenerates the qualified-cell list `flow/qualified_cells.csv` |
| `make pin-table` | regenerates the pin table of the integration notes from the final databases |
