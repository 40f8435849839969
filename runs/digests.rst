======================================
Stage digests at another checkout path
======================================

1 Cause
=======

Every flow stage depends on a digest of the repository files that it
reads, written by ``scripts/input_digest.py`` and rewritten only when it
changes. The digest held the absolute path of each input. A checkout at
another path therefore gave every stage a new digest, and every stage ran
again, even with a shared build folder and unchanged files.

2 Fix
=====

Commit a7d1486 names each input by its path relative to the repository,
which ``flow/flow.mk`` passes as ``--root``, and hashes the name with the
file's content. A file outside the repository (partition views given as
``PARTITION``) is named by its file name alone. Build files are still
followed by time, as before. Commit c111cbc writes a changed digest to a
side file and renames it into place, because CI now runs two makes on one
build folder at the same time.

3 Runs
======

Each commit was cloned twice, to two folders named ``dg_a`` and
``dg_b`` side by side, with ``build`` of both linked to one folder.
In the log lines below, ``<dg_b>`` stands for the second clone's
absolute path. Every step ran ``make synth-superlayer NUM_CORES=3`` under
``taskset -c 12-14``, in this order: a first build in ``dg_a``, the same
target in ``dg_b``, again in ``dg_b`` after every partition RTL file was
touched, again after one comment line was appended to
``rtl/superlayer/sl_config.sv`` in ``dg_b``, and last in ``dg_a``.

The results are given in the following table. A run of synthesis shows
as Yosys in the log and a new time on ``superlayer/synth.stamp``.

=============================== ================== ==================
Step                            Before (6530442)   After (a7d1486)
=============================== ================== ==================
First build in ``dg_a``         synthesis, 47 s    synthesis, 53 s
Same files in ``dg_b``          synthesis, 44 s    reused, 4 s
Files touched in ``dg_b``       reused, 3 s        reused, 4 s
One line changed in ``dg_b``    synthesis, 48 s    synthesis, 48 s
Back in ``dg_a``                synthesis, 51 s    synthesis, 50 s
=============================== ================== ==================

Before the fix, the second clone ran the platform setup and synthesis
again::

   qualified_cells: 84 cells, 25 withdrawn, platform copy in <dg_b>/build/platform/ihp-sg13g2
   make --no-print-directory -f /opt/orfs/flow/Makefile ... FLOW_ROOT=<dg_b> NUM_CORES=3 TMPDIR=/tmp clean_synth

After it, the second clone ran only the withdrawn-cell check on the
netlist that the first had built::

   PASS <dg_b>/build/superlayer/results/ihp-sg13g2/superlayer/base/1_2_yosys.v: 0 withdrawn of 36381 instances

The changed line made the digest differ, so synthesis ran again. The last
step shows that a shared build folder holds one state: ``dg_a`` still had
the old line, so its synthesis ran again too.

4 Not checked
=============

Only the platform setup and partition synthesis were run. Every later
stage uses the same digest rule, but its reuse at another path was not
run. The content change was a comment, so the netlist was not compared
between the two builds.
