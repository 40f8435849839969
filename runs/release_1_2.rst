==============================
Release 1.2 build and sign-off
==============================

1 Build
=======

Release 1.2 is the flow of commit 061bf57 on release 1.1's design: the
top's clock on lanes of its own with a spacing rule kept through routing
(Top clock on own lanes with a spacing rule), the partition ECO's last
session without buffering (Partition setup margin, Section 7), the flow
items of the 1.1 review, and the top's routing capacity below. It was
built by ``make signoff NUM_CORES=8`` in a clone where ``signoff lock``
applies, in three runs on one build folder, as given in the following
table.

========= ======= ========================================================================
Run       Commit  Result
========= ======= ========================================================================
1         7483eca started from an empty folder; partition to its final stage (setup +0.017
                  ns after its ECO); stopped by hand for the next change
2         44137b1 partition ECO close again, final stage and views; partition sign-off
                  PASS (1,812 s); top from synthesis, stopped at global route:
                  ``GRT-0116``, 9 overflows (Metal3 4, Metal5 5) at x 1,526 to 1,562 um, y
                  245 to 338 um, where the spaced west clock branches pass the second event
                  SRAM's east edge beside the event builder's data
3         061bf57 top global route again with Metal3 held back 0.15 (0.20 before) and
                  Metal4 to TopMetal1 not at all (0.05): no overflow; top to GDS, both
                  sign-off runs, project checks: SIGNOFF PASS at both levels, 14 of 14 project checks, 16 of 16 in 4,526 s
========= ======= ========================================================================

Each run rebuilt from the first stage whose inputs had changed (the
stage digests), so the partition's stages up to its first ECO session
and the top's synthesis to tree step come from run 1 or 2, with the same
inputs as at 061bf57. The top's netlist differs from the lanes trials',
because the top is synthesized against the partition's views and those
changed with the partition's ECO. A second build from an empty folder,
started at 278ba70 (after 44137b1, before 061bf57), was stopped in its
partition stages when run 2 failed, since it would have failed the same
way. The landing commit 53474c8, whose build inputs are those of
061bf57, was then built again from an empty folder in one run
(Section 6).

2 Verdicts
==========

The verdicts are given in the following table.

=================================== ==============================================================
Run                                 Verdict
=================================== ==============================================================
``signoff run`` partition, route 12 SIGNOFF PASS, 29 checks passed (lock applied)
``signoff run`` top, route 16       SIGNOFF PASS, 30 checks passed (lock applied)
Project checks                      14 of 14 pass; signoff_all 16 passed, 0 failed in 4,526 s
``signoff run --release`` partition SIGNOFF PASS, 30 checks (lock applied); own bench 27 / 30, 16 / 20; coverage 98.8% / 98.0%
``signoff run --release`` top       SIGNOFF PASS, 31 checks (lock applied); own bench 26 / 30, 18 / 20; coverage 99.0% / 98.1%
``make views``                      read_views: PASS; the partition's views equal those the top was closed with
=================================== ==============================================================

The release runs were made on the build folder of run 3 beside its top
sign-off run and scan shift, with 4 threads each.

3 Clock before and after the ECO
================================

The top ECO of route 16 found no partition clock pin 0.10 ns ahead of
the latest pin of its clock and no register 0.45 ns early, and added no
clock stage (7 + 548 on route 15). Over all levels, timed flat on the
routed database before the ECO with the ECO's extraction and the
partition's sign-off netlist and parasitics of route 12
(``scripts/clock_report.tcl`` with ``TOP_NETLIST``, ``TOP_SPEF`` and
``PARTITION_DIR`` set), and on the sign-off runs after it, the figures
are given in the following table (ns).

======== ====== ======================== ======================== =====
Clock    Corner Before the ECO           Signed off               Limit
                (insertion / skew)       (insertion / skew)
======== ====== ======================== ======================== =====
core_clk slow   3.687 / 0.468            3.680 / 0.465            5.1 / 0.6
bx_clk   slow   3.398 / 0.393            3.390 / 0.391            5.1 / 0.6
core_clk fast   1.685 / 0.212            1.682 / 0.211            5.1 / 0.6
bx_clk   fast   1.560 / 0.151            1.555 / 0.150            5.1 / 0.6
======== ====== ======================== ======================== =====

4 Cost
======

Cell area, clock-tree cells and power at the typical corner on the
workload, from the sign-off runs of releases 1.1 and 1.2, are given in
the release notes, Section 1.5. The top's clock-tree cells fell from
2,904 to 2,265, the 555 ECO stages of route 15 among them, and
the partition's ECO put in 29 buffers fewer.

5 Not run or unchecked
======================

- The lanes' spacing rule and layers after routing are not checked by a
  script (review finding R45); the route log of route 16 has no
  ``GRT-0273``.
- Insertion and skew over both levels at the typical corner.

6 Rebuild from an empty build folder
====================================

6.1 Run
-------

Commit 53474c8 (the landing commit of the release) differs from 061bf57
only in the README, the documents under ``doc/``, the run records and
the probe scripts of ``scripts/margin_probe``, which no build step
reads; the RTL, constraints, flow, sign-off configurations and locked
limits are the same files. It was cloned afresh, ``signoff lock`` passed
in the clone, ``build`` was linked to a new, empty folder, and the
release was built in one run:

.. code-block:: sh

   make signoff NUM_CORES=8      # from 19:43:17 by date
   make views NUM_CORES=8        # after make signoff, to 22:18:53
   signoff run signoff/superlayer.toml --release -j 4 --out build/signoff/superlayer.release
   signoff run signoff/concentrator.toml --release -j 8 --out build/signoff/concentrator.release

``make signoff`` ended with ``signoff_all: 16 passed, 0 failed in
9095 s`` (2 h 32 min). CI of the landing commit (492 s) ran beside it.
The partition's release run was made beside the top's first release
run, which the end of that session stopped before its verdict; the
top's release run was then made again, alone, from the start. The
times of the parts are given in the following table.

============================================= =====================
Part of the rebuild                           Time
============================================= =====================
Partition, synthesis to its views              1 h 06 min (to 20:49:29)
Top, synthesis to final stage                 49 min (to 21:38:49)
Partition sign-off run, beside the top build  1,624 s
Top sign-off run                              895 s
Top scan shift, beside the top sign-off       2,017 s
Whole ``make signoff``                        9,095 s
Partition release run (4 threads)             about 12 min
Top release run (8 threads, alone)            about 16 min
============================================= =====================

6.2 Result
----------

Both sign-off runs give ``SIGNOFF PASS`` with ``lock`` applied: the
partition with 29 checks, the top with 30, and all 14 project checks
pass. ``make views`` ends with ``read_views: PASS``. The release runs
give ``SIGNOFF PASS`` with ``lock`` applied: the partition with 30
checks (own bench 27 of 30 mutants caught, 16 of 20 control; line and
branch coverage 98.8% and 98.0%), the top with 31 (26 of 30, 18 of 20;
99.0% and 98.1%). Every figure of the runs equals that of the release
build: setup +0.198 and +0.728 ns, hold +0.077 and +0.080 ns, cell area
734,917 and 605,213 um2, power 29.1 and 141.8 mW.

The rebuild gives the same design as the release build of Section 1,
compared file by file:

- ``6_final.v`` and ``6_final.def`` of both levels have equal MD5 sums;
- ``scripts/gds_digest.py``, which blanks the dates of the GDS headers,
  gives equal digests for both levels' ``6_final.gds``;
- the hand-off views are equal files (Liberty at three corners, LEF,
  netlists, constraints), and the SPEF views differ only in their
  ``*DATE`` line.

Release 1.2 is therefore rebuilt from an empty build folder at 53474c8
(or 061bf57) by the commands of the release notes, Section 1.4.
