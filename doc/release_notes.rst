===========================
Concentrator release notes
===========================

1 Release 1.2
=============

1.1 Release
-----------

Release 1.2 of the drift-tube TDC hit concentrator is the design of
commit 061bf57 on the 4:1 outline of release 1.1, with the same RTL,
constraints, sign-off configurations and locked limits, and a changed
flow: the top's clock tree is balanced where it is built, and the
partition's ECO no longer buffers in its last session. Later commits of
the release change only documents and records. Its figures come from
partition route 12 and top route 16.

The build is ``make signoff NUM_CORES=8`` at commit 061bf57 in a clone
where ``signoff lock`` applies, the third of three runs on one build
folder. The first, at commit 7483eca, started from an empty folder and
was stopped by hand after the partition's final stage to take in commit
44137b1 (the partition ECO's last session without buffering). The
second, at 44137b1, built the partition's ECO close again and stopped at
the top's global route with 9 overflows, and the third, at 061bf57 (the
top's routing capacity), built the top from its global route. Each run
rebuilt from the first stage whose inputs had changed, so the stages
that it reused had the same inputs as at 061bf57. A second build from an
empty folder, started at 278ba70 (after 44137b1, before 061bf57), was
stopped in its partition stages once the global-route failure showed,
since it would have met the same failure. The landing commit 53474c8,
whose build inputs are those of 061bf57, was then built from an empty
folder in one run: ``make signoff`` (16 of 16 in 9,095 s at 8 threads),
``make views`` and both release runs passed and gave the same design
(equal final netlists and DEF files at both levels, equal GDS digests
with the header dates blanked, equal views) and the same figures. The
runs are recorded in the Release 1.2 record (rebuild in its Section 6).

1.2 Changes from release 1.1
----------------------------

The changes are given below, each with its reason.

- Top clock tree. On release 1.1 the top ECO found the clock pins of
  ``u_sl2`` and ``u_sl3`` up to 0.31 ns ahead once extracted and 421
  top registers more than 0.45 ns early, and mended them with 7 + 548
  delay stages after detailed routing. A comparison of every clock net
  between the tree step's estimate, the global route's estimate and the
  extraction (Top clock paths under three parasitic sources) traced
  both to coupling: the legalizer had mixed both clocks' trunks and
  branches into four rows, and the router ran them side by side on
  Metal5 and beside station data wires, with up to 185 fF of coupling
  on an 800 um net that no estimate sees. In 1.2 each level of each
  clock has a lane of its own, two rows apart, with its buffers fixed
  there through legalization, and the 34 trunk and H-tree nets keep a
  spacing rule through routing (three times the minimum on Metal5, twice
  on Metal4, default width). The tree step and the global route's clock
  passes estimate clock wires at the figures of an uncoupled Metal5
  clock net extracted at the slow corner, and the vias at the
  technology's resistance. Lanes without the rule were tried first and
  failed (Top clock on own lanes with a spacing rule).
- Partition ECO. The partition signed off at +0.017 ns on a reorder path
  that had +2.3 ns before the ECO: the ECO's last session strung a chain
  of 28 buffers on it while it repaired another path. In 1.2 that
  session repairs setup by sizing and pin swaps only, which reaches the
  same slack on its own view without the chain (Partition setup
  margin: north-row lanes cut by their SRAM row). The reorder lanes of
  layers 0 and 1 still cross the north SRAM row, so the partition reads
  -0.848 ns before its ECO; a placement that keeps them whole was
  tried to global route and is not built.
- Top routing capacity. The spacing rule takes Metal5 tracks where the
  west clock branches pass the second event SRAM's east edge beside the
  event builder's data, and the top's global route of the second run
  stopped there with 9 overflows. Metal3 is now held back 0.15 (0.20)
  and Metal4 to TopMetal1 not at all (0.05).
- Flow items of the 1.1 review. Both ECOs read one slack bar
  (``ECO_MIN_SLACK`` can only raise it), the top ECO also stops on a
  shift-mode hold miss, and its partition-pin pass adds stages one at a
  time and takes back a stage that would pass the latest pin (``bx_clk``
  at ``u_sl3`` was 0.05 ns past it on route 15).

1.3 Verdicts
------------

The verdicts of the release build are given in the following table.

=================================== ================================================
Run                                 Verdict
=================================== ================================================
``signoff run`` partition, route 12 SIGNOFF PASS, 29 checks passed
``signoff run`` top, route 16       SIGNOFF PASS, 30 checks passed
Project checks of ``make signoff``  14 of 14 pass (scan shift of both levels,
                                    reset_x, flat timing in both modes at both
                                    corners, clock report and insertion split at
                                    both corners, withdrawn cells, floorplan of both
                                    levels)
``make views`` read-back            read_views: PASS
``signoff run --release`` partition SIGNOFF PASS, 30 checks passed, lock applied; own bench 27 / 30, 16 / 20 control; coverage 98.8% / 98.0%
``signoff run --release`` top       SIGNOFF PASS, 31 checks passed, lock applied; own bench 26 / 30, 18 / 20 control; coverage 99.0% / 98.1%
=================================== ================================================

1.4 Rebuilding
--------------

A release is rebuilt from a clean clone of the repository on a machine
with the tools that the README lists, with an empty build folder, in a
clone where ``signoff lock`` applies. Release 1.2 is rebuilt as given
below.

.. code-block:: sh

   git clone <repository> concentrator && cd concentrator
   git checkout 53474c8              # or 061bf57, whose build inputs are the same
   make signoff NUM_CORES=8          # both levels to GDS, sign-off and project checks
   make views                        # hand-off views into build/views, read back
   signoff run signoff/superlayer.toml --release -j 4 --out build/signoff/superlayer.release
   signoff run signoff/concentrator.toml --release -j 4 --out build/signoff/concentrator.release

Release 1.1 is rebuilt with the same commands at commit 07ebd58 (or
2cf9944), whose flow is release 1.1's (Section 2.4). The partition's
stages run on ``NUM_CORES`` threads and the top's always on 6, since the
flow's results repeat exactly only at a fixed count.

1.5 Figures
-----------

The main figures of releases 1.1 and 1.2 are given in the following
tables. Slack is at the slow corner for setup and at the fast corner for
hold, with 5% derates. Clock-tree cells are the buffers, inverters and
clock gates reached from the clock ports through buffers, inverters and
gates (``sg13g2_slgcp_1``), counted on the final databases. The figures
of each level are given in the first table.

===================================== ======================== ======================== ================== ==================
Figure                                Partition 1.1 (route 11) Partition 1.2 (route 12) Top 1.1 (route 15) Top 1.2 (route 16)
===================================== ======================== ======================== ================== ==================
Setup slack                           +0.017 ns                +0.198 ns                +0.584 ns          +0.728 ns
Hold slack                            +0.075 ns                +0.077 ns                +0.064 ns          +0.080 ns
Cell area                             735,189 um2              734,917 um2              612,260 um2        605,213 um2
Clock-tree cells                      2,006 (81,788 um2)       2,006 (81,788 um2)       2,904 (96,934 um2) 2,265 (82,494 um2)
ECO clock stages (pins, registers)    none                     none                     7, 548             0, 0
Power on the workload, typical        29.1 mW                  29.1 mW                  146.0 mW (chip)    141.8 mW (chip)
Clock power, typical                  13.8 mW                  13.8 mW                  16.9 mW            12.6 mW
Clock-pin slew, typical               40.8 ps                  40.8 ps                  54.3 ps            61.0 ps
Static IR drop                        0.054%                   0.054%                   0.56%              0.50%
===================================== ======================== ======================== ================== ==================

The figures over both levels, from the project's flat timing and clock
report, are given in the following table.

=========================== ====================== ======================
Figure, both levels         1.1 (routes 11 and 15) 1.2 (routes 12 and 16)
=========================== ====================== ======================
Flat setup / hold           +0.017 / +0.051 ns     +0.198 / +0.043 ns
core_clk skew, slow / fast  0.443 / 0.219 ns       0.465 / 0.211 ns
bx_clk skew, slow / fast    0.338 / 0.138 ns       0.391 / 0.150 ns
Insertion, slow (core, bx)  4.269 / 4.039 ns       3.680 / 3.390 ns
Skew before top ECO, slow   not measured           core 0.468, bx 0.393 ns
=========================== ====================== ======================

1.6 Known misses and weaknesses
-------------------------------

- The partition still needs its ECO: the reorder lanes of layers 0 and 1
  cross the north SRAM row, and their paths read -0.848 ns once extracted
  before the ECO (record "Partition setup margin: north-row lanes cut by
  their SRAM row"). A placement that keeps them whole reached global
  route only and is not built.
- The top's ``bx_clk`` registers are aimed at the partition's insertion
  from its tree step (1.534 ns), while the extracted partition reads about
  1.29 ns, so on route 16 they arrive 0.15 to 0.25 ns after the
  partitions' means (3.316 against 3.068 to 3.168 ns at slow) and set
  most of the ``bx_clk`` skew of 0.391 ns.
- The clock nets' coupling is timed as grounded load. No switching-window
  analysis bounds the delay change, and no script checks after routing
  that the 34 trunk and H-tree nets kept their spacing rule, layers and
  lanes; the global router took the rule off ``bx_clk_h1_west_2`` on the
  trial build (review findings R44, R45).
- The partition-pin pass can leave a pin up to one stage (about 0.13 ns
  at slow) before the latest pin, and after a stage is taken back the
  ECO's timer reads that pin without its extracted wire (9 ps on the
  trial). The clock wire model is a slow-corner figure (R43, R47).
- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in ``track_rate``, seeds 1 to 30).
- No input within the specified latency range reaches a lag discard. The
  partition bench reaches it with a latency step from 1100, above the
  range, to 16 crossings (mutant record, Section 13).
- The corner-order check of the views cannot see a clock tree minimum
  that is too low but still in order.
- Two builds side by side on this 47 GB machine can lose a top
  scan-shift compile (about 15 GB) to the out-of-memory killer.



2 Release 1.1
=============

2.1 Release
-----------

Release 1.1 of the drift-tube TDC hit concentrator is the design of
commit 2cf9944 on the 4:1 outline, built by ``make signoff
NUM_CORES=14`` in a clone where ``signoff lock`` applies, and its
hand-off views. Its figures come from that build: partition route 11
and top route 15. Later commits of the release change only the
documents and the run records.

The run at commit 2cf9944 reused, from the same build folder, every
stage whose inputs had not changed since it was built. Those stages came
from two earlier runs, as given in the following table.

===================================== =========================================
Stages                                Built by
===================================== =========================================
Partition to the ECO's first session  ``make signoff`` at commit 6322c08
Partition ECO finish, final and views ``make signoff`` at commit 43bb237
Top to detailed route                 ``make signoff`` at commit 43bb237
Top ECO to final                      ``make signoff`` at commit 2cf9944
Sign-off runs and project checks      ``make signoff`` at commit 2cf9944
===================================== =========================================

The run at commit 6322c08 was the first build of the 4:1 outline. Its
partition, route 10, failed sign-off on setup at -0.320 ns, so commit
43bb237 added setup and hold repair on the rerouted wires to the ECO
finish, and its run built the partition of 1.1 from there. The top of
1.1 differs from the top of that run only in its ECO (Section 2.2).
The release contains the same items as release 1.0 (Section 3.1), built
from the repository at commit 2cf9944. The hand-off views, the views'
read-back and the release runs are recorded in the Release 1.1 record.

Commit 07ebd58 adds only documents and records to 2cf9944. Its
``make signoff`` from an empty build folder, ``make views`` and both
release runs (Release 1.1 record, Section 7) passed and gave the same
design: equal final netlists and DEF files at both levels, equal GDS
digests with the header dates blanked, equal partition views and
unchanged sign-off figures. Either commit rebuilds release 1.1.

2.2 Changes from release 1.0
----------------------------

The changes from release 1.0 and their reasons are given below.

- Outline. The chip's slot for the block under the TDC row is about
  4:1, the outline that the specification asks for, and the 3.5:1 die of
  release 1.0 did not fit it. The top is now 6,400.32 x 1,621.62 um
  (aspect 3.95, 10,378,889 um2), and the partition 1,560.00 x
  1,209.60 um (1,886,976 um2). The partitions stand at a pitch of
  1,600.32 um with channels of 40.20 to 40.62 um as built and 19.56 to
  19.74 um from the outer partitions to the die edges, and the south
  strip stays 359 um high.
  The partition keeps the free area of release 1.0 on a wider, lower
  outline. Its SRAM-column channel grows from 60.43 um without cells to
  168.37 um, with a 48 um lane of rows at x 756.00 to 804.00 um for the
  repeaters of the nets that cross the SRAM rows and a 60 um wire strip
  beside each column. The TopMetal2 straps end at the new die edges, and
  the top's IR drop sources stand at x 3.0 and 6,397.32 um (Concentrator
  chip integration notes, Section 8).
- Partition views. The top is built and closed against the hand-off
  views of ``make views``, written from the same extraction as the
  partition's sign-off. In release 1.0 the top read views from the
  flow's unscaled parasitics, which differed from the hand-off views at
  the slow and fast corners.
- Far register. The top's tree step moves the loads of a leaf that lie
  more than 200 um from the median of its loads to a buffer of their
  own at the leaf's depth. In release 1.0 the register
  ``u_ul_tx.ul_data[11]`` lay 818 um from its leaf buffer and was
  mended by the top ECO. On top route 15 the tree step made 34 such
  groups, and the ECO found no register more than 400 um from its leaf
  buffer (Clocking, Section 1.3).
- Top ECO. The top's ECO has two passes on the extracted wires that
  release 1.0 did not have. A partition clock pin more than 0.10 ns
  ahead of the latest pin of its clock gets delay stages (commit
  37b543b). On top route 14, built on partition route 10, the pins of
  ``u_sl2`` and ``u_sl3`` took their edges 0.14 and 0.17 ns ahead of
  ``u_sl1`` once extracted, and the ``core_clk`` skew over all levels
  read 0.594 ns against the limit of 0.6 ns. An SRAM input past 90% of
  its 0.595 ns slew limit gets a buffer halfway from its driver within
  the ECO's one repair (commits 3e98373 and 2cf9944). In the release
  build the routed database's extraction read 0.958 ns at
  ``A_DIN[31]`` and 0.591 ns at ``A_DIN[26]`` of ``u_event_sram_0``,
  both inputs got a buffer, and the ECO ended with no slew or
  capacitance violation. A slew or capacitance violation left after the
  ECO now stops the stage. Top route 14 passed every check of its own
  sign-off but ``levels``, which failed with the partition.
- Insertion split. ``make signoff`` runs ``scripts/insertion_split.tcl``
  at the slow and fast corners beside the clock report. It divides the
  insertion at each partition's root clock buffers into the top's trunk
  and the partition's tree. The root-buffer figures that release 1.0
  carried from routes 7 and 11 are withdrawn (Clocking, Section 2.2).
- Partition ECO. The ECO's last session repairs setup and hold again on
  the rerouted wires, and its session ends with an error if either still
  misses on its last extraction. The session has written ``5_4_eco.odb``
  by then, and the stage checks only that file, so in release 1.1 the
  stage itself does not stop on such a miss; sign-off remains the check
  that holds it (mended on main after 1.1, Section 2.7). On
  the first build of the 4:1 outline the reroute left a setup miss of
  -0.320 ns that only sign-off found (record of partition route 10).

2.3 Verdicts
------------

The verdicts of the release build are given in the following table.

=================================== ================================================
Run                                 Verdict
=================================== ================================================
``signoff run`` partition, route 11 SIGNOFF PASS, 29 checks passed
``signoff run`` top, route 15       SIGNOFF PASS, 30 checks passed
Project checks of ``make signoff``  14 of 14 pass (scan shift of both levels,
                                    reset_x, flat timing in both modes at both
                                    corners, clock report and insertion split at
                                    both corners, withdrawn cells, floorplan of both
                                    levels)
``make views`` read-back            in the Release 1.1 record
``signoff run --release`` partition in the Release 1.1 record
``signoff run --release`` top       in the Release 1.1 record
=================================== ================================================

2.4 Rebuilding
--------------

A release is rebuilt from a clean clone of the repository on a machine
with the tools that the README lists (the ``signoff`` command,
OpenROAD-flow-scripts in ``$FLOW_HOME``, the IHP SG13G2 kit in
``$PDK_ROOT``), with an empty build folder. Release 1.1 is rebuilt as
given below, which was done at commit 07ebd58 (Section 2.1).

.. code-block:: sh

   git clone <repository> concentrator && cd concentrator
   git checkout 07ebd58              # or 2cf9944: the same design, flow and limits
   make signoff NUM_CORES=8          # or 14; both levels to GDS, sign-off and project checks
   make views                        # hand-off views into build/views, read back
   signoff run signoff/superlayer.toml --release -j 4 --out build/signoff/superlayer.release
   signoff run signoff/concentrator.toml --release -j 4 --out build/signoff/concentrator.release

Release 1.0 is rebuilt with the same commands at commit 9ebfd13, except
that the clone is brought to commit 309854f before ``make views``,
because the views of release 1.0 were written with the views' scripts
of that commit (Section 3.1). The release runs must be made in a
checkout where ``signoff lock`` applies. In a clone elsewhere the lock
check is not applicable, as the Release 1.0 run records.

The partition's stages run on ``NUM_CORES`` threads and the top's always
on 6, since the flow's results repeat exactly only at a fixed count.
The partition of 1.1 was built on 8 threads. The run at commit 2cf9944
rebuilt no partition stage, so its ``NUM_CORES=14`` set only the
threads of the sign-off runs (7 for the partition beside the top's
build, 14 for the top). The rebuild of 07ebd58 from an empty folder at
8 threads took 10,566 s (2 h 56 min) on 15 cores shared with a second
build (Release 1.1 record, Section 7). The stages of the release build
took the times given in the following table, from the logs and the
build folder's file times.

===================================================== ================
Part of the release build                             Time
===================================================== ================
Partition ECO finish, final stage and views (43bb237) 16 min
Top to detailed route (43bb237)                       33 min
Top ECO to final stage (2cf9944)                      14 min
Partition sign-off run (2cf9944), beside the top ECO  1,545 s
Top sign-off run (2cf9944)                            796 s
Top scan shift (2cf9944), beside the top sign-off     2,205 s
Other project checks (2cf9944), one after another     971 s
Whole run at commit 2cf9944                           3,324 s (55 min)
===================================================== ================

2.5 Figures
-----------

The main figures of both releases are given in the following tables.
Slack is at the slow corner for setup and at the fast corner for hold,
with 5% derates. Mutants and coverage are those of each level's own
bench in the release runs. The figures of each level are given in the
first table.

===================================== ======================= ======================== ================== ==================
Figure                                Partition 1.0 (route 9) Partition 1.1 (route 11) Top 1.0 (route 13) Top 1.1 (route 15)
===================================== ======================= ======================== ================== ==================
Setup slack                           +0.143 ns               +0.017 ns                +0.406 ns          +0.584 ns
Hold slack                            +0.079 ns               +0.075 ns                +0.076 ns          +0.064 ns
Clock-pin slew, typical               53.4 ps                 40.8 ps                  106.9 ps           54.3 ps
Static IR drop                        0.044%                  0.054%                   0.46%              0.56%
Power on the workload, typical        30.0 mW                 29.1 mW                  145.4 mW (chip)    146.0 mW (chip)
Die                                   1,452 x 1,300 um        1,560 x 1,209.6 um       6,000 x 1,712 um   6,400 x 1,622 um
Cells after synthesis                 36,377                  36,377                   13,733             13,733
Cell area                             733,453 um2             735,189 um2              582,818 um2        612,260 um2
Router violations, deck markers       0, 0                    0, 0                     0, 0               0, 0
Mutants, own bench (all, control)     27 / 30, 16 / 20        Release 1.1 record       26 / 30, 18 / 20   Release 1.1 record
Coverage, own bench (lines, branches) 98.8% / 98.0%           Release 1.1 record       99.0% / 98.1%      Release 1.1 record
===================================== ======================= ======================== ================== ==================

The figures over both levels, from the project's flat timing and clock
report, are given in the following table.

========================== ===================== ======================
Figure, both levels        1.0 (routes 9 and 13) 1.1 (routes 11 and 15)
========================== ===================== ======================
Flat setup / hold          +0.143 / +0.078 ns    +0.017 / +0.051 ns
core_clk skew, slow / fast 0.457 / 0.283 ns      0.443 / 0.219 ns
bx_clk skew, slow / fast   0.435 / 0.161 ns      0.338 / 0.138 ns
Insertion, slow (core, bx) 4.336 / 4.086 ns      4.269 / 4.039 ns
========================== ===================== ======================

2.6 Known misses and weaknesses
-------------------------------

The items below are open in this release, each with its figure.

- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in the top-level bench's run ``track_rate`` of release 1.0;
  the RTL is unchanged).
- No input within the specified latency range reaches a lag discard. The
  partition bench reaches it only with a latency step from 1100 to 16
  crossings, above the range.
- The top's deck runs the kit's main rules only. The extra rules are
  left out at the top, as the sign-off command does for a design of over
  10,000 cells, and run in the partition.
- The partition's SRAM-row channel carries 235 nets across the south
  SRAM row and 217 across the north row, against 658 vertical tracks in
  the channel's wire strips and margins (36% and 33%).
- The partition's setup slack at the slow corner is +0.017 ns on route
  11, and the flat timing of both levels reads the same worst slack.
- Insertion and skew over both levels were not measured at the typical
  corner.

2.7 Changes on main after 1.1
-----------------------------

Commit b97bd1a changes the flow, not the design. Both ECO stages now
delete their database before an error on a setup or hold miss, so that
the stage stops: the partition ECO's finish raised its error after
writing the database, and the stage, which checks only for that file,
went on. The two ECOs' SRAM-input scans and the partition list are
written once, and a comment of the top's row cut gives the 4:1
margins. ``make signoff`` at b97bd1a, which reused the release build's
stages where the digests allowed, built the same netlists and layouts
with the same sign-off figures (record "ECO stages that stop on a
miss").

3 Release 1.0
=============

3.1 Release
-----------

Release 1.0 of the drift-tube TDC hit concentrator is the design of
commit 9ebfd13, built by one ``make signoff`` from a clean checkout, and
its hand-off views. Its figures come from that build: partition route 9
and top route 13. Later commits change only the views' scripts (commit
309854f: the top's clock tree arcs and the corner-order check, before
``make views`` ran), the documents and the run records.

The release contains the following, all built from the repository:

- the RTL of the partition ``superlayer`` and the top ``concentrator``,
  their testbenches, the Python reference model and the Murphi models;
- the constraints of both levels by mode (``func``, ``shift``);
- the flow scripts and settings of both levels, on
  OpenROAD-flow-scripts, with the qualified-cell list
  ``flow/qualified_cells.csv`` and its generator;
- the sign-off configurations and the locked limits in ``signoff/``;
- from ``make views``, in ``build/views``: GDS, LEF abstract, Liberty
  at slow, typical and fast, gate-level netlists without and with
  supplies, SPEF at each corner and the SDC of each mode, for both
  levels, and the qualified-cell list (record "Hand-off views of
  release 1.0");
- the Drift-tube TDC hit concentrator specification, the Concentrator
  interface and register manual, the Concentrator chip integration
  notes, the clocking chapter, the scan chapter and the design review
  table.

3.2 Rebuilding
--------------

Release 1.0 is rebuilt with the commands of Section 2.4, as given
there.

The thread count is pinned at 8 (the top's stages at 6), since the
flow's results repeat exactly only at a fixed count. On a 15-core
machine ``make signoff`` took 8,817 s (2 h 27 min), ``make views`` 2
minutes and the release runs 12 minutes (partition) and 24 minutes (top) side by side at 4 threads each.

3.3 Verdicts
------------

The verdicts of the release build are given in the following table.

=========================================== ============================================
Run                                         Verdict
=========================================== ============================================
``signoff run`` partition, route 9          SIGNOFF PASS, 28 checks passed
``signoff run`` top, route 13               SIGNOFF PASS, 29 checks passed
Project checks of ``make signoff``          12 of 12 pass (scan shift of both levels,
                                            reset_x, flat timing in both modes at both
                                            corners, clock report at both corners,
                                            withdrawn cells, floorplan of both levels)
``make views`` read-back                    ``read_views: PASS``
``signoff run --release`` partition         SIGNOFF PASS, 29 checks passed (lock not applicable in a clone)
``signoff run --release`` top               SIGNOFF PASS, 30 checks passed (lock not applicable in a clone)
=========================================== ============================================

3.4 Figures
-----------

The main figures of the release build are given in the following
table. Slack is at the slow corner for setup and at the fast corner for
hold, with 5% derates; skew and insertion are over all levels from the
project's clock report.

=================================== ====================== ======================
Figure                              Partition              Top
                                    (route 9)              (route 13)
=================================== ====================== ======================
Setup slack                         +0.143 ns              +0.406 ns
Hold slack                          +0.079 ns              +0.076 ns
Flat setup / hold, both levels      +0.143 / +0.078 ns
core_clk skew, slow / fast          0.457 / 0.283 ns
bx_clk skew, slow / fast            0.435 / 0.161 ns
Insertion, slow (core, bx)          4.336 / 4.086 ns
Clock-pin slew, typical             53.4 ps                106.9 ps
Static IR drop                      0.044%                 0.46%
Power on the workload, typical      30.0 mW                145.4 mW (chip)
Die                                 1,452 x 1,300 um       6,000 x 1,712 um
Cells after synthesis               36,377                 13,733
Cell area                           733,453 um2            582,818 um2
Router violations, deck markers     0, 0                   0, 0
Mutants, own bench (all, control)   27 / 30, 16 / 20       26 / 30, 18 / 20
Coverage, own bench (lines,         98.8% / 98.0%          99.0% / 98.1%
branches)
=================================== ====================== ======================

3.5 Known misses and weaknesses
-------------------------------

The items below are open in this release, each with its figure.

- Outline: the die is 6,000 x 1,712.34 um (3.5:1) against the plan's
  about 4:1. A 4:1 trial at global route left the top worse (setup
  +0.30 ns against +0.86 ns at global route, wirelength +10%), so
  3.5:1 is kept (outline trial record, design review R32).
- A track whose candidates exceed the pairing depth of a layer loses
  them, flagged as the interface manual says (13 of 96,000 track
  candidates in the top-level bench's run ``track_rate``).
- No input within the specified latency range reaches a lag discard;
  the partition bench reaches it only with a latency step from 1100 to
  16 crossings, above the range.
- A register far from its leaf buffer is mended by the top ECO, not by
  the tree step (``u_ul_tx.ul_data[11]``, 818 um, on routes 12 and 13).
- The partition's Liberty views from ``make views`` differ from the
  ones the top was closed with at slow and fast, because the abstract
  stage reads unscaled parasitics; the views were not timed in a parent
  design.
- The channel beside the partition's south SRAM row is used to 73% of
  its tracks.
- The top's deck runs the kit's main rules only; the extra rules are
  left out at the top, as the sign-off command does for a design of
  over 10,000 cells, and run in the partition.
