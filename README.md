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

The routed top `concentrator` (6,400 x 1,622 um, 4:1) of top route 20,
with the four partitions as blocks and the top's wiring in the south
strip. The routed partition (route 14) is in
[runs/superlayer_routed.png](runs/superlayer_routed.png).

## Targets and results

The targets of the specification against the measured results of the
current design are given below. The figures come from partition route 14
and top route 20, built from synthesis at both levels by `make signoff`
in a clone where `signoff lock` applies: the partition at commit 225555f
and the top at commit 8a395c8 (the partition's build inputs are the same
at both), with the top's bench of commit ae6e8e8 (record
[runs/rtl_mends.rst](runs/rtl_mends.rst)). The RTL is the one mended for
review rows R48 to R51, so the figures of earlier builds no longer
describe the design. Release 1.2 and 1.1 figures are in the release
notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (29 checks); top PASS (30 checks), `lock` applied | partition route 14; top route 20 |
| Release verdict | SIGNOFF PASS with `--release` | not run on routes 14 and 20 | - |
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.141 ns; top +0.395 ns | sign-off of routes 14 and 20 |
| Hold at the fast corner | >= 0 | partition +0.004 ns; top +0.081 ns | sign-off of routes 14 and 20 |
| Flat timing across both levels | >= 0 | setup +0.141 ns; hold +0.004 ns, in both modes at both corners | flat timing on routes 14 and 20 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.531 ns at slow, 0.230 ns at fast; bx_clk 0.509 / 0.176 ns | clock report on routes 14 and 20 |
| Insertion delay | <= 5.1 ns | 3.795 ns core_clk, 3.444 ns bx_clk at slow | clock report on routes 14 and 20 |
| Top ECO clock stages | at most 20 (release 1.2 goal) | 0 (0 at partition pins, 0 at early registers) | top route 20 ECO log |
| Clock-pin slew (typical) | 150 ps | partition 54.6 ps; top 57.7 ps | sign-off of routes 14 and 20 |
| Electrical limits, antennas | Liberty, ratio 200 | pass at both levels | sign-off of routes 14 and 20 |
| Antennas without late diode credit | ratio 200, up to 220 stands | FAIL: one gate pair of the partition at 224.4 up to Metal3 (at about 354.5, 329 um in the partition); the top's `B_ADDR[1]` passes with its diode, and 10 other gates stand at 200.7 to 217.7 | `antenna_strict.py` in `make signoff` of route 20 |
| Top clock trunk rule, layers and lanes | clocking chapter, Section 1.2 | 34 of 34 nets keep the rule and its spacing; 40 of 40 buffers on their lanes | `check_clock_lanes.py` on route 20 |
| Routing, DRC and LVS | clean | partition: router 0, deck 0 markers, LVS clean; top: router 0, deck 0 markers, LVS clean | sign-off of routes 14 and 20 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.074%; top 0.50% | sign-off of routes 14 and 20 |
| Crossings | every crossing listed with a scheme | pass at both levels; the FIFO storage reset is listed with its reason (scheme `other`, not verified by the check) | sign-off of routes 14 and 20 |
| Starting utilization in partitions | 52% | 53.2% at the floorplan, 57.0% placed (51.3% before the mends on the same outline) | floorplan check of route 14 |
| Channels between partitions | <= 50 um | 40.20 to 40.62 um | top route 20 (release 1.1's floorplan) |
| Die | about 4:1; goal 10,400,000 um2 top, 1,900,000 partition | 6,400.32 x 1,621.62 um (3.95:1), 10,378,887 um2; partition 1,560 x 1,209.6 um, 1,886,976 um2 | sign-off goals of routes 14 and 20 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | `check_withdrawn.py` in the project checks of route 20 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run (bench of route 20's sign-off) |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; 0 of 400 withheld with a track in every trigger | testbench runs `workload` and `track_rate` on the mended RTL |
| Mended defects (review rows R48 to R51) | the run passes | `r48_r51_directed` passes; each of its four sequences failed on the RTL before the mends | top bench of route 20's sign-off; runs of the sequences at 260cc7f |
| Power on the workload, typical | (none) | each partition 31.8 mW (partition bench); chip 153.8 mW | sign-off of routes 14 and 20 |
| Coverage, lines and branches | 90% | partition 98.3% / 97.2% by its own bench; top 99.1% / 98.4% | sign-off of routes 14 and 20 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 27 / 30, 18 / 20 (26 / 30, 16 / 20 by its own bench); top 26 / 30, 18 / 20 | sign-off of routes 14 and 20 (the top's run alone) |
| Hand-off views | built and read back | not rebuilt on routes 14 and 20 | - |

## Status

The RTL of both levels was mended for four defects found at the ports
(review rows R48 to R51 of [doc/design_review.rst](doc/design_review.rst)):
hits dropped on a full hit buffer now cut the windows that they belong
to, a window's completion in a layer is held until it closes, the core
side of a crossing reset takes effect on a `core_clk` edge through a
synchronizer at both levels, and tmax and tolerance are taken once a
block. A review of the mended rules added R52 to R55 and the block-wide
tmax and tolerance and the FIFO storage reset. The top-level testbench
gained the run `r48_r51_directed`, whose four sequences each failed
before the mends. The interface manual, the specification and the
integration notes state the mended rules and the corrections of a
careful reader's list. The partition's crossing waiver lists the hit
FIFO's binary counts at bit 3 only, and the crossing check passes on the
new layout.

Both levels were laid out again from synthesis. Partition route 14 and top route 20 give SIGNOFF PASS at both levels with `lock` applied (29 and 30 checks). In the second `make signoff` the partition's run passed and the top's failed on mutants alone (25 of 30 against 26: the analysis that sets mutant 8 aside did not finish on a loaded machine, and the mutant, `slot_has` never reset, cannot be seen by a run). The top's sign-off run again, alone on the same build, passed every check with mutants 8 and 9 set aside. Of the project checks every one passed except the strict antenna check, which flags one gate pair inside the partition at 224.4 against the 220 that may stand. So `make signoff` ended with `signoff_all: 16 passed, 2 failed` (the top's sign-off run and the strict antenna check), and the design is not signed off by one such run.

The top's first build of the new RTL (route 19) stopped in its ECO on
two SRAM data inputs over the fast SRAM view's slew limit, which the
ECO's reroute and antenna round had lengthened (A_DIN[30] of
`u_event_sram_0` from 0.125 to 0.457 ns against 0.38 ns). A third ECO
session now buffers such inputs halfway from their drivers. The top ECO
also puts a diode beside `B_ADDR[1]` of the first event SRAM, which the
strict antenna check flagged on route 18.

Open: the strict antenna check fails on one partition gate pair at 224.4 (its net is not identified and has no diode); `make signoff` must pass in one run with the top's mutant analysis finished; `make views` and the release runs were not repeated on routes 14 and 20; the partition's hold margin is +0.004 ns; starting utilization is 53.2% against 52%, because the outline stayed and the cells grew by 5.3%.

`signoff/pending` holds one miss of the last `make signoff`, with its
figure and cause: `antenna_strict` (the project's strict antenna check,
one partition gate pair at 224.4 up to Metal3, over the 220 that may
stand).

Weaknesses found and not fixed:

- Partition hold is +0.004 ns at the fast corner on route 14 (+0.077 on
  route 13): met, with no margin. The partition still needs its ECO
  (-0.404 ns before it): the reorder lanes of layers 0 and 1 cross the
  north SRAM row (record "Partition setup margin: north-row lanes cut by
  their SRAM row").
- The FIFO storage now clears with the read side, so the words' reset
  pins are driven from `core_clk`. The crossing check takes that crossing
  on its reason alone: no word loads while that reset is asserted or as
  it is released, which rests on the release timing (read side within 4
  `core_clk` edges, first push on the third `bx_clk` edge). No bench
  assertion checks it, because the benches also run on netlists and may
  not reach into the design.
- No register on `core_rst_n` samples logic that the crossing reset
  clears, by the RTL's structure; the sign-off crossing check does not
  judge reset-domain crossings and no tool checks this rule. The mirror
  case, `bx_clk` registers on the crossing reset's bx side that sample
  logic which `core_rst_n` clears, was not changed.
- A window that lies between two separate drop episodes of one layer is
  cut with all its hits present (interface manual, Section 6.5).
- The write timing with requests waiting ahead (R52) and the latency
  rule after a decrease (R53) are documented, not covered by a run.
- Mutant survivors of the new draws: partition 19, 25, 27, 93 and 101;
  top 3, 23, 28, 31, 106 and 107. None has a better test yet; 23 and 93
  change only the test-mode bypass of a reset synchronizer.
- The top's `bx_clk` registers are aimed at the partition's insertion
  from its tree step, not the extracted one (branch `bx-aim`, not merged;
  record [runs/bx_aim_trial.rst](runs/bx_aim_trial.rst)).
- The clock nets' coupling is timed as grounded load. No switching-window
  analysis bounds the delay change (review finding R44). The lane check
  leaves out cell pins and obstructions, and the last branches into the
  partition pins run 50 to 70 um on Metal2 without the rule.
- The partition-pin pass can leave a pin up to one stage (about 0.13 ns
  at slow) before the latest pin. The clock wire model is a slow-corner
  figure (R43, R47).
- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says.
- No input within the specified latency range reaches a lag discard. The
  partition bench reaches it with a latency step from 1100, above the
  range, to 16 crossings (mutant record, Section 13).
- The corner-order check of the views cannot see a clock tree minimum
  that is too low but still in order.
- A build's design digest includes each level's design file, so a change
  to a bench list in it rebuilds that level from synthesis.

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks; routes 14 and 20 took 70 minutes for the partition from an empty folder to its views, and 1 h 44 min for the top from synthesis to GDS at 6 threads beside the partition's sign-off run at 10 threads from an empty folder on this machine (release 1.2: 2 h 32 min at 8 threads). The strict antenna check runs about half an hour beside the top's sign-off run. The top's scan-shift compile takes about 15 GB: two builds side by side on 47 GB lost one such compile to the out-of-memory killer |
| `make views` | builds the hand-off views of both levels from the final databases into `build/views` and reads every one back |
| `make cell-list` | regenerates the qualified-cell list `flow/qualified_cells.csv` |
| `make pin-table` | regenerates the pin table of the integration notes from the final databases |
| `CLOCK_BUILD=build scripts/clock_compare/run_comparison.sh` | compares the top's clock paths net by net between the tree step's estimate, the global route's estimate and the ECO's extraction (record "Top clock paths under three parasitic sources") |
