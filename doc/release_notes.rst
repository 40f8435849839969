===========================
Concentrator release notes
===========================

1 Release 1.1
=============

1.1 Release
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
1.1 differs from the top of that run only in its ECO (Section 1.2).
The release contains the same items as release 1.0 (Section 2.1), built
from the repository at commit 2cf9944. The hand-off views, the views'
read-back and the release runs are recorded in the Release 1.1 record.

Commit 07ebd58 adds only documents and records to 2cf9944. Its
``make signoff`` from an empty build folder, ``make views`` and both
release runs (Release 1.1 record, Section 7) passed and gave the same
design: equal final netlists and DEF files at both levels, equal GDS
digests with the header dates blanked, equal partition views and
unchanged sign-off figures. Either commit rebuilds release 1.1.

1.2 Changes from release 1.0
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
  that holds it (mended on main after 1.1, Section 1.7). On
  the first build of the 4:1 outline the reroute left a setup miss of
  -0.320 ns that only sign-off found (record of partition route 10).

1.3 Verdicts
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

1.4 Rebuilding
--------------

A release is rebuilt from a clean clone of the repository on a machine
with the tools that the README lists (the ``signoff`` command,
OpenROAD-flow-scripts in ``$FLOW_HOME``, the IHP SG13G2 kit in
``$PDK_ROOT``), with an empty build folder. Release 1.1 is rebuilt as
given below, which was done at commit 07ebd58 (Section 1.1).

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
of that commit (Section 2.1). The release runs must be made in a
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

1.5 Figures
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

1.6 Known misses and weaknesses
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

1.7 Changes on main after 1.1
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

2 Release 1.0
=============

2.1 Release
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

2.2 Rebuilding
--------------

Release 1.0 is rebuilt with the commands of Section 1.4, as given
there.

The thread count is pinned at 8 (the top's stages at 6), since the
flow's results repeat exactly only at a fixed count. On a 15-core
machine ``make signoff`` took 8,817 s (2 h 27 min), ``make views`` 2
minutes and the release runs 12 minutes (partition) and 24 minutes (top) side by side at 4 threads each.

2.3 Verdicts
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

2.4 Figures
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

2.5 Known misses and weaknesses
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
