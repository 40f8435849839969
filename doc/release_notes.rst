==========================================
Concentrator release notes, release 1.0
==========================================

1 Release
=========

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

2 Rebuilding
============

The release is rebuilt from a clean checkout of the repository on a
machine with the tools that the README lists (the ``signoff`` command,
OpenROAD-flow-scripts in ``$FLOW_HOME``, the IHP SG13G2 kit in
``$PDK_ROOT``) as given below. The build folder should start empty.

.. code-block:: sh

   git clone <repository> concentrator && cd concentrator
   make signoff NUM_CORES=8          # both levels to GDS, sign-off and project checks
   make -j4 views NUM_CORES=4        # hand-off views into build/views, read back
   signoff run signoff/superlayer.toml --release -j 4 --out build/signoff/superlayer.release
   signoff run signoff/concentrator.toml --release -j 4 --out build/signoff/concentrator.release

The thread count is pinned at 8 (the top's stages at 6), since the
flow's results repeat exactly only at a fixed count. On a 15-core
machine ``make signoff`` took 8,817 s (2 h 27 min), ``make views`` 2
minutes and the release runs 12 minutes (partition) and 24 minutes (top) side by side at 4 threads each.

3 Verdicts
==========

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

4 Figures
=========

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

5 Known misses and weaknesses
=============================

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
