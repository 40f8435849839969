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
route 4; the routed top (route 7) is in
[runs/concentrator_routed.png](runs/concentrator_routed.png).

## Targets and results

The targets of the specification against the measured results are
given below. Each figure names the run that made it; the run records
are in [runs/](runs/README.rst). Partition route 4 and top route 7 were
built by `make` stage by stage in a clean checkout, the partition from
commit 85f1a0a (its ECO's last session on route 3's reroute) and the
top from commits 85f1a0a and dac94cf (its new ECO stage). The top was
signed off without its DRC deck.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, WNS >= 0 | partition +0.197 ns; top +0.505 ns | partition route 4 sign-off; top route 7 sign-off |
| Hold at the fast corner | >= 0 | partition +0.070 ns; top +0.074 ns | partition route 4; top route 7 |
| Flat timing across both levels | >= 0 | setup +0.197 ns; hold +0.031 ns (bx_clk, fast), in both modes | flat timing on top route 7 and partition route 4 |
| Skew per domain across partitions and top | <= 0.6 ns | core_clk 1.063 ns at slow (event SRAM clock pins 0.4 ns early; partitions 3.516 to 4.390 ns), 0.646 ns at fast; bx_clk 0.465 / 0.181 ns | clock report on top route 7 and partition route 4 |
| Insertion delay | <= 5.1 ns | 4.390 ns core_clk, 4.038 ns bx_clk at slow | clock report on top route 7 |
| Partition's share of insertion (plan) | 1.6 ns | mean 1.750 ns from the clock port, spread 0.719 ns | partition route 4 sign-off |
| Clock-pin slew (sign-off) | 150 ps | partition 41 ps; top 128.6 ps | partition route 4; top route 7 |
| Electrical limits | Liberty | pass at both levels | partition route 4; top route 7 |
| Antenna ratio | 200 | partition: one net at 215; top passes | partition route 4; top route 7 |
| Starting utilization in partitions | 52% | 53.6% placed | partition run D |
| Channels between partitions | <= 50 um | 40 um | top route 3 |
| Die | about 4:1 | 6,000 x 1,712.34 um (3.5:1) | top route 7 |
| Routing | clean | both levels 0 router violations; partition deck 0 markers; top deck on route 6: only the 4 copies of partition route 3's notch, maximal-rules part killed | partition route 4; top routes 6 and 7 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.056%; top 0.44% | partition route 4; top route 7 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | partition route 4 and top route 7 |
| Workload: tube rate, triggers, window | 150 kHz, 1 MHz, 16 | 154.6 kHz, 1113.6 kHz, 16 | testbench workload run |
| Lost hits and triggers at the design point | 0 | 0 and 0 | testbench workload run |
| Power on the workload, typical | (none) | 128.7 mW for the chip, each partition 26.0 mW | top route 7; partition route 4 |
| Coverage, lines and branches | 90% | partition 98.7% / 98.2%; top 98.7% / 98.2% | partition route 4; top route 7 |
| Mutants caught | 26 of 30, 14 of 20 control | top 26 / 30, 18 / 20; partition 25 / 30, 19 / 20 | top route 7 sign-off; partition route 4 sign-off |

## Status

RTL freeze is declared from commit 26cad3e (specification, Section
12.4). One change followed, with its reason in the specification's
table: `evt_data` is now 0 between readout words, which the partition
bench's run `idle_data` found.

The partition's ECO now resizes the drivers of SRAM inputs on the
extracted rerouted wires and routes the touched nets again
incrementally, and the top has an ECO stage of its own after routing.
With them, setup, hold, electrical limits, routing, LVS of the
partition, IR drop, clocks, coverage, equivalence and the gate-level
benches pass at both levels, and the flat timing across both levels
passes in both modes. The partition's DRC deck finds nothing. Reset,
withdrawn-cell and floorplan checks and the scan shift through every
chain of both levels pass on the same layouts.

`make signoff` ran once from a clean checkout (4.9 hours at 8 threads,
top route 5, record in `runs/concentrator_route3.rst`). Partition route
4 and top route 7 came from that checkout by `make` stage by stage, not
from one uninterrupted `make signoff`.

Closed: the specification and interface manual, the review table, the
Murphi models, the Python reference model, the full-size RTL of both
levels, the top-level testbench (twelve runs) and the partition bench
(eight runs), the qualified-cell setup and check, the constraints by
mode, scan stitching with its shift simulation and the four-state reset
check, a routed GDS of both levels from a clean checkout, and a full
`signoff run` of each level (the top's last without its DRC deck).

Open, each with its figure in `signoff/pending`:

- Flat `core_clk` skew is 1.063 ns at the slow corner against 0.6 ns.
  The event SRAMs' clock pins arrive 0.4 ns ahead of the top's
  registers on route 7, and the partition's own tree spreads 0.719 ns.
  A tree change that narrows the partition's spread at placement from
  0.479 to 0.141 ns is recorded in `runs/superlayer_cts_bands.rst` and
  is not yet in the flow.
- One partition net breaks the antenna ratio (215 against 200) beside
  an ECO hold buffer where no diode site is free.
- The partition misses the mutant bar by one (25 of 30). No honest port
  test was found for the survivors (mutant record, Sections 6 and 8).
- The top's LVS and levels checks stay open while the partition's own
  run fails.
- The top's DRC deck has not judged a whole GDS. On route 6 its wells,
  front and back parts found only the partition notch of route 3 (fixed
  in route 4), and the part with the maximal rules was killed at 35 GB.
  It was not run on route 7.
- One uninterrupted `make signoff` of the current commit.

Weaknesses found and not fixed:

- Under the densest trigger pattern that the trigger rules allow (pairs
  3 crossings apart every 25 crossings), a partition alone withholds 16
  of 80 triggers, while the specification estimates about four
  outstanding triggers (mutant record, Section 8). The estimate holds at
  the 1 MHz mean rate.
- The readout reads SRAM port B for pairing loads without a credit in
  hand, while the interface manual (Section 11) says port B is read only
  with one.
- No specified input reaches a lag discard (the largest lag found is 988
  of 1024 crossings), so the cut flag is only seen at 0.
- Stage digests include absolute paths, so a checkout at another path
  reruns every stage once.

The design is not signed off.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `superlayer/` partition, `concentrator/` top |
| `tb/` | self-checking top-level testbench (twelve runs) and partition bench (eight runs) |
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
