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

The routed `superlayer` partition (1452 x 1300 um), from partition
route 4 (route 5 adds one diode); the routed top (route 10) is in
[runs/concentrator_routed.png](runs/concentrator_routed.png).

## Targets and results

The targets of the specification against the measured results are
given below. Each figure names the run that made it; the run records
are in [runs/](runs/README.rst). Partition route 5 was built by `make`
in a clean checkout at commit 6a3c64e and signed off at 3f93594. Top
route 9 was built there at fcc66df and route 10 at d2ae585, each signed
off in full, the DRC deck included. The partition's tree by bands,
merged afterwards (bbcf2f1), is not in these layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.198 ns; top +0.545 ns | partition route 5 sign-off; top route 10 sign-off |
| Hold at the fast corner | >= 0 | partition +0.070 ns; top +0.077 ns | partition route 5; top route 10 |
| Flat timing across both levels | >= 0 | setup +0.198 ns; hold +0.051 ns (bx_clk, fast), in both modes | flat timing on top route 10 and partition route 5 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.869 ns at slow (partition registers 3.546 to 4.415 ns, top 3.864 to 4.190 ns), 0.541 ns at fast; bx_clk 0.451 / 0.177 ns | clock report on top route 10 and partition route 5 |
| Insertion delay | <= 5.1 ns | 4.415 ns core_clk, 4.095 ns bx_clk at slow | clock report on top route 10 |
| Partition's share of insertion (plan) | 1.6 ns | mean 1.750 ns from the clock port, spread 0.719 ns (tree by bands, routed trial: 1.925 ns, spread 0.442 ns) | partition route 5 sign-off; bands trial |
| Clock-pin slew (sign-off) | 150 ps | partition 41 ps; top 140.8 ps | partition route 5; top route 10 |
| Electrical limits | Liberty | pass at both levels | partition route 5; top route 10 |
| Antenna ratio | 200 | pass at both levels | partition route 5; top route 10 |
| Starting utilization in partitions | 52% | 53.6% placed | partition run D |
| Channels between partitions | <= 50 um | 40 um | top route 3 |
| Die | about 4:1 | 6,000 x 1,712.34 um (3.5:1) | top route 10 |
| Routing and DRC | clean | both levels 0 router violations; partition deck 0 markers with the extra rules; top deck 0 markers without them | partition route 5; top route 10 |
| LVS | clean | pass at both levels | partition route 5; top route 10 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.056%; top 0.45% | partition route 5; top route 10 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | partition route 5 and top route 10 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; with a track in every trigger 0 of 400 withheld at 0.066 and at 0.091 random hits (30 seeds each, 3 to 36 and 28 to 73 before the mean-timer change) | testbench workload run; track probe on the RTL after the mean-timer change (mutant record, Section 10) |
| Burst of the densest trigger pattern | 10 triggers admitted whole (specification, Section 3.5) | 10 admitted in 300 seeds | partition bench run `dense_burst` |
| Power on the workload, typical | (none) | 129.1 mW for the chip, each partition 26.0 mW | top route 10; partition route 5 |
| Coverage, lines and branches | 90% | partition 98.7% / 98.2%; top 98.7% / 98.2% | partition route 5; top route 10 |
| Mutants caught | 26 of 30, 14 of 20 control | top 26 / 30, 18 / 20; partition 25 / 30, 19 / 20 | top route 10 sign-off; partition route 5 sign-off |

## Status

RTL freeze is declared from commit 26cad3e (specification, Section
12.4). Two changes followed, with their reasons in the specification's
table: `evt_data` is now 0 between readout words, which the partition
bench's run `idle_data` found, and the mean-timer tests one pair a
cycle with a candidate store in the readout, so that no trigger is
withheld with a track in every trigger (review finding R27). The
layouts of partition route 5 and top route 10 predate the second
change, and the partition has not been rebuilt with it.

Partition route 5 ends `SIGNOFF OPEN` with 26 checks passed and only
its mutant score open. Top route 10 ends `SIGNOFF OPEN` with 28 checks
passed, the DRC deck and LVS among them, and only the levels check open,
because the partition's own run is open. The project's checks on route
10 and partition route 5 pass except the slow-corner clock report:
withdrawn cells, floorplan of both levels, reset_x, scan shift through
every chain of both levels, and flat timing in both modes at both
corners. The top's DRC deck leaves out the kit's extra rules, as a
release run does above 10,000 cells, because their part needs more than
35 GB at the top. The partition's run applies them.

`make signoff` ran once from a clean checkout (4.9 hours at 8 threads,
top route 5, record in `runs/concentrator_route3.rst`). Partition route
5 and top routes 9 and 10 came from a clean checkout by `make` stage by
stage, with stages reused by their input digests, and were signed off
with the commands of `scripts/signoff_all.sh`.

Closed: the specification and interface manual, the review table, the
Murphi models, the Python reference model, the full-size RTL of both
levels, the top-level testbench (twelve runs) and the partition bench
(nine runs), the qualified-cell setup and check, the constraints by
mode, scan stitching with its shift simulation and the four-state reset
check, a routed GDS of both levels from a clean checkout, and a full
`signoff run` of each level with its DRC deck.

Open, each with its figure in `signoff/pending`:

- Flat `core_clk` skew is 0.869 ns at the slow corner against 0.6 ns,
  set by the partition's own tree (spread 0.719 ns). The tree by bands,
  now in the flow, narrowed the partition's spread to 0.442 ns in a
  routed trial at 4 threads (`runs/superlayer_cts_bands2.rst`), an
  estimated 0.56 ns over all levels. Neither level has been rebuilt or
  signed off with it, and its setup margin was +0.110 ns.
- The partition misses the mutant bar by one (25 of 30). Three rounds
  found no honest port test for the survivors (mutant record, Sections
  6, 8 and 9). The top's levels check stays open while the partition's
  own run is open.
- The mean-timer change for the track case (R27) is in the RTL only:
  the partition and the top must be synthesized, placed, routed and
  signed off again with it, and no committed bench run drives a track
  in every trigger (mutant record, Section 10).
- One uninterrupted `make signoff` of the current commit.

Weaknesses found and not fixed:

- The readout reads SRAM port B for pairing loads without a credit in
  hand, while the interface manual (Section 11) says port B is read only
  with one.
- No specified input reaches a lag discard (the largest lag found is 988
  of 1024 crossings), so the cut flag is only seen at 0.
- Stage digests include absolute paths, so a checkout at another path
  reruns every stage once.
- The top ECO's extraction reads some trunk leaves up to 0.33 ns early
  against the sign-off extraction (top route 8 record), and its hold
  view of the downlink differs from the flat one, which the ECO covers
  with a tighter input budget.

The design is not signed off.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `superlayer/` partition, `concentrator/` top |
| `tb/` | self-checking top-level testbench (twelve runs) and partition bench (nine runs) |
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
| `bash .ci/run` | the test command (about 20 to 25 minutes): reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through global placement of the partition, `signoff run --early` at both levels, the floorplan and scan check, and the station count of the top netlist |
| `make setup` | copies the platform outside the repository and removes the withdrawn cells |
| `make place-superlayer` | synthesis, floorplan and global placement of the partition |
| `make model` | runs the Murphi models (outside CI) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks, in about five hours at 8 threads |
