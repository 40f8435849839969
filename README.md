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

The routed top `concentrator` (6,400 x 1,622 um, 4:1) of top route 21,
with the four partitions as blocks and the top's wiring in the south
strip. The routed partition (route 15) is in
[runs/superlayer_routed.png](runs/superlayer_routed.png).

## Targets and results

The targets of the specification against the measured results of the
current design are given below. The figures come from partition route 15
and top route 21, built by `make signoff` at commit ae91602 in a clone
where `signoff lock` applies (the partition from its last ECO session,
the top from synthesis), with the benches of commit 94ba125 in the
sign-off runs (record [runs/routes_15_21.rst](runs/routes_15_21.rst)).
The build inputs of the later commits are the same. The RTL is the one
mended for review rows R48 to R51. Release 1.2 and 1.1 figures are in
the release notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition PASS (29 checks); top PASS (30 checks), `lock` applied, both in one `make signoff` | partition route 15; top route 21 |
| Release verdict | SIGNOFF PASS with `--release` | partition PASS (30 checks); top PASS (31 checks) | partition route 15; top route 21 |
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.129 ns; top +0.631 ns | sign-off of routes 15 and 21 |
| Hold at the fast corner | >= 0 | partition +0.049 ns (+0.081 in func mode); top +0.080 ns | sign-off of routes 15 and 21 |
| Flat timing across both levels | >= 0 | setup +0.129 ns; hold +0.027 ns (a `bx_clk` port path), in both modes at both corners | flat timing on routes 15 and 21 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.482 ns at slow, 0.226 ns at fast; bx_clk 0.409 / 0.175 ns | clock report on routes 15 and 21 |
| Insertion delay | <= 5.1 ns | 3.818 ns core_clk, 3.375 ns bx_clk at slow | clock report on routes 15 and 21 |
| Top ECO clock stages | at most 20 (release 1.2 goal) | 0 (0 at partition pins, 0 at early registers) | top route 21 ECO log |
| Clock-pin slew (typical) | 150 ps | partition 54.6 ps; top 59.6 ps | sign-off of routes 15 and 21 |
| Electrical limits, antennas | Liberty, ratio 200 | pass at both levels | sign-off of routes 15 and 21 |
| Antennas without late diode credit | ratio 200, up to 220 stands | pass: 6 partition gates stand at 200.7 to 204.5, none over 220; the listed diodes beside `A_ADDR[6]` and `A_ADDR[4]` (partition) and `B_ADDR[1]` (top) mend the gates flagged before | `antenna_strict.py` in `make signoff` of route 21 |
| Top clock trunk rule, layers and lanes | clocking chapter, Section 1.2 | 34 of 34 nets keep the rule and its spacing; 40 of 40 buffers on their lanes | `check_clock_lanes.py` on route 21 |
| Routing, DRC and LVS | clean | partition: router 0, deck 0 markers, LVS clean; top: router 0, deck 0 markers, LVS clean | sign-off of routes 15 and 21 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.074%; top 0.49% | sign-off of routes 15 and 21 |
| Crossings | every crossing listed with a scheme | pass at both levels; the FIFO storage reset is listed with its reason (scheme `other`, not verified by the check) | sign-off of routes 15 and 21 |
| Starting utilization in partitions | 52% | 53.2% at the floorplan, 57.0% placed (51.3% before the mends on the same outline) | floorplan check of route 14 (route 15 reuses its floorplan) |
| Channels between partitions | <= 50 um | 40.20 to 40.62 um | top route 21 (release 1.1's floorplan) |
| Die | about 4:1; goal 10,400,000 um2 top, 1,900,000 partition | 6,400.32 x 1,621.62 um (3.95:1), 10,378,887 um2; partition 1,560 x 1,209.6 um, 1,886,976 um2 | sign-off goals of routes 15 and 21 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | `check_withdrawn.py` in the project checks of route 21 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run (bench of route 21's sign-off) |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; 0 of 400 withheld with a track in every trigger | testbench runs `workload` and `track_rate` on the mended RTL |
| Mended defects (review rows R48 to R51) | the run passes | `r48_r51_directed` passes; each of its four sequences failed on the RTL before the mends | top bench of route 21's sign-off; runs of the sequences at 260cc7f |
| Power on the workload, typical | (none) | each partition 31.8 mW (partition bench); chip 152.6 mW | sign-off of routes 15 and 21 |
| Coverage, lines and branches | 90% | partition 99.5% / 99.4% (98.3% / 97.2% by its own bench); top 99.1% / 98.4% | sign-off of routes 15 and 21 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 28 / 30, 18 / 20 (27 / 30, 16 / 20 by its own bench); top 26 / 30, 19 / 20 (mutant 8 not set aside) | sign-off of routes 15 and 21 |
| Hand-off views | built and read back | built by `make views` and read back, `read_views: PASS` (54 checks) | routes 15 and 21 |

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

Both levels were laid out again after the mends. `make signoff` at
commit ae91602 (partition route 15 and top route 21) passed in one run:
both sign-off runs gave SIGNOFF PASS with `lock` applied (29 and 30
checks), and every project check passed, the strict antenna check
included (`signoff_all: 18 passed, 0 failed`). The partition ECO now puts a
diode beside `A_ADDR[4]` of the layer 2 buffer SRAM, the net of the gate
that the strict antenna check had flagged at 224.4 on route 14, and its
last session repairs hold below 0.03 ns, which took the partition's hold
from +0.004 to +0.049 ns. The top's mutant analysis again did not set
mutant 8 aside, but the top bench now catches mutants 3 and 107
(sequence `latency_step` of the run `window_close`), so the top meets
the bar without it (26 of 30). The partition bench now times the start
of every queued block and catches mutant 19. `make views` built and
read back the hand-off views of both levels, and the release runs of
both levels gave SIGNOFF PASS (30 and 31 checks; the top's release run set mutant 8 aside and caught 27 of 30). No release was cut from
this build, which reused route 14's partition stages up to its first ECO
session.

A mutant outside both draws (`window_table.sv`, line 189: the flush sets
a layer's dropped-hit span valid instead of clearing it) passed every CI
run at commit bf75114. The run `r5_resets` now has a second sequence,
`core_reset_wrap`: a core reset at internal count 2650, then windows
over the internal count's wrap to 0, which must carry no flag. It fails
on a copy of the RTL with the mutant (cut flag on both windows over the
wrap in all four partitions) and passes on the design; the CI run of
commit a793345 passed (10 of 10), with the top at 27 of 30 and 19 of 20
and the partition at 28 of 30 and 18 of 20, and that of 4cdeb3b too,
with the top at 26 of 30, since its timed analysis did not set mutant 8
aside (mutant record, Section 16).
The figures of the targets table come from the sign-off runs of routes
15 and 21, before this sequence.

Open: starting utilization in the partition is 53.2% against 52%,
because the outline stayed and the cells grew by 5.3%; the mutant
survivors and the other weaknesses below.

`signoff/pending` is empty: nothing fails under any row.

Weaknesses found and not fixed:

- The partition still needs its ECO (-0.404 ns before it): the reorder
  lanes of layers 0 and 1 cross the north SRAM row (record "Partition
  setup margin: north-row lanes cut by their SRAM row").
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
- The write timing with requests waiting ahead (R52) is documented, not
  covered by a run. The latency rule after a decrease (R53) is covered
  by `latency_step`, with a step from 1100 crossings, above the range.
- Mutant survivors: partition 25, 27, 93 and 101; top 8, 23, 28, 31 and
  106 (mutant record, Section 15). 8, 25, 27, 101 and 106 change nothing
  that a run can see at the ports, and 23 and 93 only the test-mode
  bypass of a reset synchronizer. 28 and 31 are visible but no run
  reaches them: 31 needs all eight slots of `u_sl0` in use with only the
  newest holding a layer 1 hit, and 28 seven words waiting in one hit
  FIFO, which only early hits produce, where the copy reads as a
  permitted late drop.
- The top's sign-off run alone did not set mutant 8 aside in `make
  signoff` either. Its analysis is timed, so the figure of 26 or 27 of
  30 depends on the machine.
- The top's bench runs take 42 to 46 s in all (the sum of the runs'
  times: 46 s in a run alone at bf75114, 42 s in the CI run of a793345,
  which added about 7,000 crossings to `r5_resets`), over the 40 s that
  the sign-off command advises, which slows its mutant and gate-level
  runs.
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
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks; routes 14 and 20 took 70 minutes for the partition from an empty folder to its views, and 1 h 44 min for the top from synthesis to GDS at 6 threads beside the partition's sign-off run; routes 15 and 21 (partition from its last ECO session, top from synthesis) took 2 h 52 min in all at `NUM_CORES=10` (release 1.2: 2 h 32 min at 8 threads). The top's sign-off run goes alone, then the top's scan shift (about 50 minutes) and the strict antenna check (about half an hour) run beside the project checks. The top's scan-shift compile takes about 15 GB: two builds side by side on 47 GB lost one such compile to the out-of-memory killer |
| `make views` | builds the hand-off views of both levels from the final databases into `build/views` and reads every one back |
| `make cell-list` | regenerates the qualified-cell list `flow/qualified_cells.csv` |
| `make pin-table` | regenerates the pin table of the integration notes from the final databases |
| `CLOCK_BUILD=build scripts/clock_compare/run_comparison.sh` | compares the top's clock paths net by net between the tree step's estimate, the global route's estimate and the ECO's extraction (record "Top clock paths under three parasitic sources") |
