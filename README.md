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
route 7; the routed top (route 11) is in
[runs/concentrator_routed.png](runs/concentrator_routed.png).

## Targets and results

The targets of the specification against the measured results are
given below. Each figure names the run that made it; the run records
are in [runs/](runs/README.rst). Partition route 7 and top route 11 were
built and signed off by one `make signoff` in a fresh clone of commit
b42380f, whose RTL is that of the current commit (later commits change the
benches, the ECO's stop on router leftovers and the records). Partition
route 5 and top route 10, the last layouts signed off `OPEN`, predate
the mean-timer change and the tree by bands.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.097 ns; top +0.907 ns (ECO's extraction) | partition route 7 sign-off; top route 11 ECO |
| Hold at the fast corner | >= 0 | partition +0.064 ns; top +0.080 ns (ECO's extraction) | partition route 7 sign-off; top route 11 ECO |
| Flat timing across both levels | >= 0 | setup +0.097 ns; hold +0.058 ns (bx_clk, fast), in both modes | flat timing on routes 7 and 11 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 0.376 ns at slow, 0.216 ns at fast; bx_clk 0.390 / 0.140 ns | clock report on routes 7 and 11 |
| Insertion delay | <= 5.1 ns | 4.283 ns core_clk, 4.089 ns bx_clk at slow | clock report on routes 7 and 11 |
| Partition's share of insertion (plan) | 1.6 ns | mean 1.803 ns from the clock port, spread 0.303 ns | partition route 7 sign-off |
| Clock-pin slew (sign-off) | 150 ps | partition 53.3 ps; top pass (clocks check) | partition route 7; top route 11 |
| Electrical limits | Liberty | pass at both levels | partition route 7; top route 11 |
| Antenna ratio | 200 | pass at both levels | partition route 7; top route 11 |
| Starting utilization in partitions | 52% | 53.6% placed | partition run D |
| Channels between partitions | <= 50 um | 40 um | top route 3 |
| Die | about 4:1 | 6,000 x 1,712.34 um (3.5:1) | top route 10 |
| Routing and DRC | clean | partition: 43 shorts of one net with the supply straps (fail), deck 0 markers with the extra rules; top: routing pass, deck not finished at the stop | partition route 7; top route 11 |
| LVS | clean | partition fail, one short (same net); top not finished at the stop | partition route 7; top route 11 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.052%; top pass | partition route 7; top route 11 |
| Withdrawn cells | 0 | 0 in the synthesis netlists and final databases of both levels | routes 7 and 11 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run |
| Lost hits and triggers at the design point | 0 | 0 and 0 with random hits; with a track in every trigger 0 of 400 withheld, seeds 1 to 30 at 1.0 and 1.03 MHz (26 and 27 of 30 seeds withheld some before the mean-timer change) | testbench runs `workload` and `track_rate` |
| Burst of the densest trigger pattern | 10 triggers admitted whole (specification, Section 3.5) | 10 admitted in 300 seeds, also with a track in every trigger | partition bench runs `dense_burst` and `dense_burst +track` |
| Power on the workload, typical | (none) | each partition 28.2 mW; chip 129.1 mW before the change | partition route 7; top route 10 |
| Coverage, lines and branches | 90% | partition 99.2% / 98.0%; top pass | partition route 7; top route 11 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 26 / 30, 18 / 20; top 26 / 30, 18 / 20 | partition route 7 sign-off; top route 11 sign-off |

## Status

RTL freeze is declared from commit 26cad3e (specification, Section
12.4). Two changes followed, with their reasons in the specification's
table: `evt_data` is now 0 between readout words, which the partition
bench's run `idle_data` found, and the mean-timer tests one pair a
cycle with a candidate store in the readout, so that no trigger is
withheld with a track in every trigger (review finding R27, run
`track_rate`).

`make signoff` of commit b42380f built both levels with the new RTL and
the partition's tree by bands (partition route 7, top route 11). The
partition's run ended `SIGNOFF FAIL` with 25 checks passed: routing and
LVS fail on one net (`net1196`, from the `time_bx[2]` input to a
register 1 mm north), which the ECO's full reroute laid across the
supply straps over an SRAM row. Timing, the deck, IR drop, mutants
(26 of 30) and coverage pass. The ECO now stops when the router leaves
violations (commit 9e5cc57). The top's run had passed 26 checks, its
mutant score of 26 of 30 among them, with the deck and LVS still
running, when the session stopped. The clock report over all levels now passes at both
corners (core_clk skew 0.376 ns at slow against 0.6 ns). Flat timing,
withdrawn cells, the floorplan of both levels, reset_x and the scan
shift through every chain of both levels pass on these layouts (the
top's scan shift in the script's own run, 2,621 s, the others by hand
with the commands of `scripts/signoff_all.sh`, since the script had not
reached them).

Closed: the specification and interface manual, the review table, the
Murphi models, the Python reference model, the full-size RTL of both
levels, the top-level testbench (twelve runs) and the partition bench
(twelve runs), the qualified-cell setup and check, the constraints by
mode, scan stitching with its shift simulation and the four-state reset
check, the clock trees within the skew and insertion limits over all
levels, flat timing, and a routed GDS of both levels from one `make
signoff`.

Open, each with its figure in `signoff/pending`:

- The partition's routing and LVS (one net shorted to the supplies by
  the ECO's reroute), and the top's levels check with them. The net
  needs a route around the SRAM rows; rerouting it alone from a new
  guide left it shorted (partition route 7 record).
- The partition's mean clock arrival is 1.803 ns against the plan's
  1.6 ns share, while the limits over all levels pass.
- `make signoff` has not run to its end; the top's deck and LVS on
  route 11 had not finished when the session stopped.

Weaknesses found and not fixed:

- No input within the specified latency range reaches a lag discard
  (the largest lag found is 988 of 1024 crossings). The partition bench
  reaches it with a latency step from 1100, above the range, to 16
  crossings (mutant record, Section 13).
- The partition bench is the partition's own bench in sign-off, so the
  top-level testbench no longer runs on the partition's netlists, and
  the partition's power comes from the partition bench's workload run
  (29.42 mW on partition route 7 against 28.24 mW recorded, so the
  record check needs a new `--record` run; mutant record, Section 13).
- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in `track_rate`, seeds 1 to 30).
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
| `bash .ci/run` | the test command (about 20 to 25 minutes): reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through global placement of the partition, `signoff run --early` at both levels, the floorplan and scan check, and the station count of the top netlist |
| `make setup` | copies the platform outside the repository and removes the withdrawn cells |
| `make place-superlayer` | synthesis, floorplan and global placement of the partition |
| `make model` | runs the Murphi models (outside CI) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each (the partition's beside the top's build) and the project's own checks, in about five hours at 8 threads |
