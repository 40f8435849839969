=====================
Release 1.1 run
=====================

1 Builds
========

Release 1.1 is the design of commit 2cf9944 on the 4:1 outline. It was
built in three ``make signoff`` runs that share one build folder, each
in a fresh clone under the project's place, where ``signoff lock``
applies. Each run reran the stages whose input digests had changed
(digest record) and reused the rest.

1. Commit 6322c08, a fresh clone (the first build's), empty build folder, 8
   threads, from 04:39:52: partition route 10 and top route 14. The
   partition's sign-off failed on setup (-0.320 ns at the slow corner,
   record of partition route 10); the top passed every check of its own
   but ``levels``, which fails with the partition, and its clock report
   over all levels passed with 0.594 ns of ``core_clk`` skew at the slow
   corner against 0.6 ns.
2. Commit 43bb237 (the ECO finish repairs setup and hold on the rerouted
   wires), a second clone (the release build's) with a copy of the first run's
   partition, platform, digest and view folders, 8 threads, from
   06:26:33. The partition reran from the ECO's last session on
   (partition route 11, ``SIGNOFF PASS``, 29 checks with ``lock``), and
   the top was rebuilt from synthesis. Its ECO read the partition pins
   ``u_sl2`` and ``u_sl3`` 0.15 to 0.31 ns ahead of the latest once
   extracted, and the run was stopped at the top's ECO.
3. Commits 37b543b and 2cf9944 (the top ECO's partition-pin and
   SRAM-input passes), the same clone and folder, 14 threads for the
   sign-off runs (the top's stages stay at 6), from 07:50:13. The top
   reran from its ECO on (top route 15), and both sign-off runs and
   every project check ran. A first try of the SRAM-input pass (commit
   3e98373), as a round after the ECO's last extraction, ended its
   session in that round's antenna route with ``5_4_eco.odb`` already
   written, so the stage went on with the miss; that run was stopped
   before sign-off, and the pass moved into the ECO's one repair.

Partition route 11 and top route 15 are the result of the flow at
2cf9944 as far as the reused stages' inputs are the same, which the
digests hold. A rebuild of 1.1 from an empty build folder in one run
(Section 7) reproduced both levels exactly.

2 Sign-off of the release build
===============================

``make signoff NUM_CORES=14`` at 2cf9944 ended with ``signoff_all: 16
passed, 0 failed in 3324 s``. Both sign-off runs give ``SIGNOFF PASS``
with ``lock`` applied: the partition (route 11) with 29 checks passed
(not applicable: frozen, rebuilt, levels, faults, record) and the top
(route 15) with 30 (not applicable: frozen, rebuilt, faults, record).
The level figures are given in the following table.

==================================== ================= =================
Figure                               Partition, 11     Top, 15
==================================== ================= =================
Setup, slow corner                   +0.017 ns         +0.584 ns
Hold, fast corner                    +0.075 ns         +0.064 ns
Clock-pin slew, typical              40.8 ps           54.3 ps
Static IR drop                       0.054%            0.56%
Power on the workload, typical       29.1 mW           146.0 mW
Cell area                            735,189 um2       612,260 um2
Die                                  1,560 x 1,209.6   6,400.32 x
                                     um                1,621.62 um
Router violations, deck markers      0, 0              0, 0
Coverage, lines and branches         99.5%, 99.3%      99.0%, 98.1%
==================================== ================= =================

The partition's worst setup path is ``g_layer[1].u_reorder.release_word[15]``
to ``count[3]``, the one that route 10 failed on; the top's is the
``ul_ready`` input to ``u_ul_tx.skid_word[12]``.

The project checks all passed: scan shift through every chain of both
levels (partition 290 s, top 2,205 s), ``reset_x``, withdrawn cells,
the floorplan of both levels, flat timing in both modes at both corners
(setup +0.017 ns, ``core_clk`` in the functional mode at slow; hold
+0.051 ns, ``bx_clk`` at fast), and the clock report and insertion split
at both corners. The clock report over all levels is given in the
following table.

======== ====== ========= ========== ====== ==========
Clock    Corner Insertion Margin to  Skew   Margin to
                (ns)      5.1 ns     (ns)   0.6 ns
======== ====== ========= ========== ====== ==========
core_clk slow   4.269     0.831      0.443  0.157
bx_clk   slow   4.039     1.061      0.338  0.262
core_clk fast   2.010     3.090      0.219  0.381
bx_clk   fast   1.907     3.193      0.138  0.462
======== ====== ========= ========== ====== ==========

3 Top ECO of route 15
=====================

The ECO's log reads the routed database, extracted as sign-off extracts
it, and the result:

- no register more than 400 um from its leaf buffer (issue item 3b;
  release 1.0's ``u_ul_tx.ul_data[11]`` at 818 um is gone with the tree
  step's far-load buffers, and the same guard found none on route 14);
- the partition clock pins ``u_sl2`` and ``u_sl3`` 0.15 to 0.17 ns
  (``core_clk``) and 0.27 to 0.31 ns (``bx_clk``) ahead of the latest,
  mended by 7 delay stages to 2.316 to 2.355 ns and 2.483 to 2.568 ns;
- 166 top registers more than 0.45 ns ahead of the latest top register
  of their clock before the pin stages and 421 after them, mended by
  548 stages in two rounds;
- ``u_event_sram_0``'s ``A_DIN[26]`` and ``A_DIN[31]`` at 0.591 and
  0.958 ns of slew, each given a buffer halfway from its driver;
- setup +0.536 ns, hold -0.017 ns and 4 slew and capacitance
  violations before, +0.536 ns, +0.064 ns and none after.

The register stages lie almost all on the east taps: a scratch study
of route 14 found the tree step balancing each tap to its own
partition's pin on a wire estimate that the routed trunk's west half
and the west taps' wide trees outgrow (west taps grew 0.23 ns more than
the east taps' buffer chains once routed). The ECO mends it, but the
balance belongs in the tree step; it stays listed as a weakness.

4 Views
=======

``make views NUM_CORES=8`` after the sign-off built every view of both
levels and ended with ``read_views: PASS``. The partition's Liberty
views of the abstract stage, which the top was built and closed
against, and the hand-off views are the same files (issue item 3a):
the abstract stage wrote ``build/views/superlayer`` at 06:42 and copied
it to the partition's results, and ``make views`` found those views
current. ``cmp`` finds ``superlayer_slow.lib``, ``superlayer_typ.lib``,
``superlayer_fast.lib`` and ``superlayer.lef`` equal in both places
(MD5 b65781f17e57..., 08a9377f6ffa... and bae869ddaac8... for the three
Liberty files).

5 Release runs
==============

Both release runs were made in the clone of the release build
(the second clone, at 2cf9944), where ``signoff lock`` applies, after
``make signoff`` and ``make views``, side by side from 08:36 by
``date``, each at 6 threads and with a folder of its own:

.. code-block:: sh

   signoff run signoff/superlayer.toml --release -j 6 --out build/signoff/superlayer.release
   signoff run signoff/concentrator.toml --release -j 6 --out build/signoff/concentrator.release

Neither was given ``--record``, so the record check compared each run's
figures with ``runs/signoff.csv`` as the sign-off runs of the same build
had written it. The partition's run ended at 08:46:00 and the top's at
08:57:38:

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS superlayer: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``, and ``lock`` passed in both (issue item 3d); in release 1.0
it was not applicable. At a release only a level's own design bench
counts: the partition's bench caught 27 of 30 mutants (16 of 20 in
control logic) with lines 98.8% and branches 98.0%; the top's bench 26
of 30 (18 of 20), lines 99.0% and branches 98.1%. Setup, hold and power
equal those of the sign-off runs (partition +0.017 ns, +0.075 ns,
29.1 mW; top +0.584 ns, +0.064 ns, 146.0 mW).

6 Not judged in these runs
==========================

- The partition's deck ran without the kit's extra rules at the release
  ("this is a release of over 10,000 cells"), and the top's deck runs
  the main rules only; the sign-off runs of routes 11 and 15 ran the
  same decks with 0 markers.
- No ``[[fault]]`` is listed, so the faults check has nothing to judge.

7 Rebuild from an empty build folder
====================================

7.1 Run
-------

Commit 07ebd58 differs from 2cf9944 only in the README, the documents
under ``doc/``, the run records and ``signoff/pending`` (the
``outline`` row taken out); the RTL, constraints, flow, sign-off
configurations and locked limits are the same files. It was cloned
afresh, ``signoff lock`` applies in the clone, with ``build`` linked to
a new, empty folder, and built in one run:

.. code-block:: sh

   make signoff NUM_CORES=8      # from 09:21:40 by date
   make views NUM_CORES=6        # 12:04:29 to 12:07:37, beside the end of make signoff
   signoff run signoff/superlayer.toml --release -j 6 --out build/signoff/superlayer.release
   signoff run signoff/concentrator.toml --release -j 6 --out build/signoff/concentrator.release

``make signoff`` ended with ``signoff_all: 16 passed, 0 failed in
10566 s`` (2 h 56 min). The machine was shared for most of it: the ECO
tests and the build of commit b97bd1a (record "ECO stages that stop on
a miss") ran beside it at 3 to 8 threads, so the times below are longer
than on an idle machine.

============================================= =====================
Part of the rebuild                           Time
============================================= =====================
Partition, synthesis to its views              1 h 20 min (to 10:41:53)
Top, synthesis to final stage                 57 min (to 11:38:51)
Partition sign-off run, beside the top build  2,402 s
Top sign-off run                              1,058 s
Top scan shift, beside the top sign-off       2,322 s
Whole ``make signoff``                        10,566 s
============================================= =====================

7.2 Result
----------

Both sign-off runs give ``SIGNOFF PASS`` with ``lock`` applied: the
partition with 29 checks (not applicable: frozen, rebuilt, levels,
faults, record), the top with 30 (not applicable: frozen, rebuilt,
faults, record). All 14 project checks pass. The runs were made with
``--record`` and left ``runs/signoff.csv`` of the clone unchanged, so
every figure of Section 2 stands: setup +0.017 and +0.584 ns, hold
+0.075 and +0.064 ns, power 29.1 and 146.0 mW, cell area 735,189 and
612,260 um2; flat timing setup +0.017 ns and hold +0.051 ns; the clock
report over all levels ``core_clk`` 4.269 ns insertion and 0.443 ns
skew at slow, 2.010 and 0.219 ns at fast, ``bx_clk`` 4.039 and 0.338 ns
at slow, 1.907 and 0.138 ns at fast.

The rebuild gives the same design as the release build, compared file
by file with the release build's folder:

- the ``eco:`` lines of the partition ECO's two sessions and of the
  top ECO are equal;
- ``6_final.v`` and ``6_final.def`` of both levels have equal MD5
  sums;
- the GDS files differ as bytes, and ``scripts/gds_digest.py``, which
  blanks the dates in the library and structure headers, gives equal
  digests at both levels (partition 1516a0cb156f..., top
  b3fcecc6988d...); the script gave a different digest for a copy with
  one coordinate changed and an error for a stream cut in half;
- the partition's Liberty views are the same files as in Section 4
  (MD5 b65781f17e57..., 08a9377f6ffa..., bae869ddaac8...), in the
  views folder and in the partition's results.

``make views`` built and read back every view (``read_views: PASS``).

7.3 Release runs
----------------

Both release runs were made in the same clone after ``make views``,
side by side at 6 threads, each with a folder of its own and without
``--record``, from 12:19:42. The partition's ended at 12:29:18 and the
top's at 12:39:32:

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS superlayer: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``, with ``lock`` passed. The levels' own benches gave the
figures of Section 5: the partition's caught 27 of 30 mutants (16 of
20 in control logic), lines 98.8% and branches 98.0%; the top's 26 of
30 (18 of 20), lines 99.0% and branches 98.1%.
