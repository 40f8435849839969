==================================================
ECO stages that stop on a miss, and shared scans
==================================================

1 Change (commit b97bd1a, after release 1.1)
============================================

- The partition ECO's last session (``flow/superlayer/eco_finish.tcl``)
  ended with an error on a setup or hold miss only after it had written
  ``5_4_eco.odb``, and the stage checks only for that file, so the
  stage went on with the miss (defect listed since the record of
  partition route 10, Section 4). The session now deletes the database
  before the error (``FLW-0016``).
- The top ECO (``flow/concentrator/eco.tcl``) did the same only for
  slew and capacitance (``FLW-0047``). It now also deletes its database
  and stops on a setup or hold miss on its final extraction
  (``FLW-0048``).
- ``ECO_MIN_SLACK`` raises the bar of both checks above 0 ns, so that a
  test can see a stage stop; a value at or below 0 is ignored, so the
  bar cannot be lowered.
- Written once: the SRAM-input scan of both ECOs is
  ``sram_inputs_near_limit`` in ``flow/common/eco_common.tcl`` (each
  ECO keeps its own mend: the partition resizes the driver, the top
  buffers halfway); the partition list and the partition-pin arrivals
  are ``find_partitions`` and ``partition_arrivals`` in
  ``flow/concentrator/clock_balance.tcl``, used by the tree step, the
  global route, the ECO and the partition-pin balance.
- ``flow/concentrator/rows.tcl``: its comment now gives the 4:1 margins
  (9.60 um between the partition row and the core's west and east
  edges, 40.32 um channels, from the partition places that
  ``macros.tcl`` logs); the cut is unchanged.

2 Tests on copies of the release build
======================================

Each ECO was run alone, with the scripts of b97bd1a, on a copy of the
release build of 2cf9944,
at the release build's thread counts (partition 8, top 6). The
scripts' ``eco:`` lines were compared with the release build's logs.

============================== ==========================================
Run                            Result
============================== ==========================================
Partition ECO, both sessions   the ``eco:`` lines of ``5_4_eco.log``
                               equal; those of ``5_6_eco_finish.log``
                               equal but for the escaping of the pin
                               names and one new line, ``after the ECO:
                               setup 0.017 ns, hold 0.074 ns``; make of
                               the ``eco_finish`` stamp passed
Top ECO                        the ``eco:`` lines equal (548
                               early-register stages, 7 partition-pin
                               stages, two SRAM inputs buffered, 573
                               cells, 697 nets routed again, setup
                               0.536 ns, hold 0.064 ns);
                               ``5_4_eco.odb`` written
Partition finish, bar 1.0 ns   ``FLW-0016 eco: setup 0.017 ns, hold
                               0.074 ns after the ECO``, make stopped
                               (Error 1), ``5_4_eco.odb`` absent
Top ECO, bar 1.0 ns            ``FLW-0048 eco: setup 0.536 ns, hold
                               0.064 ns after the ECO``,
                               ``5_4_eco.odb`` absent
============================== ==========================================

The two runs with the bar raised set ``ECO_MIN_SLACK=1.0``.

``find_partitions`` was compared with the inline collection it
replaced on the top's tree database of the release build: both give
``u_sl0 u_sl1 u_sl2 u_sl3``. The tree step and the global route with
the new procedures were not run alone; the build of Section 3 runs
them.

3 Build
=======

``make signoff NUM_CORES=8`` at b97bd1a, in a clone of its own
where ``signoff lock`` applies, from 10:12:22 by ``date``, with a copy of
the release build's folders (platform, digests, views and both levels,
from the release build of 2cf9944). By the digests it reran
the partition ECO's two sessions (``eco_common.tcl`` and
``eco_finish.tcl`` changed), the partition's final stage and views, and
the whole top, whose stages follow the partition's views by file time.
The rebuild of release 1.1 from an empty folder (Release 1.1 record,
Section 7) ran beside it.

The run ended with ``signoff_all: 15 passed, 1 failed in 6772 s``.
Both sign-off runs give ``SIGNOFF PASS`` with ``lock`` applied
(partition 29 checks in 1,993 s, top 30 checks in 984 s), and
``runs/signoff.csv`` of the clone was left unchanged, so the figures
are those of partition route 11 and top route 15. The failed check was
the top's scan shift: its Verilator compile was killed by the kernel's
out-of-memory killer (``cc1plus`` at 14.7 GB), while the other build's
scan-shift compile ran at the same time on the 47 GB machine, and the
check reported ``SCAN_SHIFT FAIL Verilator build failed``. It is a
failure of this run and stays as such; the same command was then run
again alone (Section 4).

The design is the release build's: the ``eco:`` lines of both levels'
ECOs are equal but for the pin-name escaping and the new slack line,
the tree step's logs are equal but for paths and run times,
``6_final.v`` and ``6_final.def`` of both levels have the MD5 sums of
the release build, and ``scripts/gds_digest.py`` gives the release
build's digests for both GDS files.

4 Top scan shift run again
==========================

The check's own command from ``scripts/signoff_all.sh`` was run alone
in the same clone, with its own output folder
(``build/signoff/scan_shift_concentrator_rerun``), from 12:03:56 to
12:40:57, while only single-threaded checks of the other build ran
beside it:

::

   CHAIN 4 length 6327 measured 6327 mismatches 0
   SCAN_SHIFT PASS 28006 flops in 5 chains

5 Second make signoff
=====================

``make signoff NUM_CORES=8`` was run again in the same clone and
folder, from 12:39:55 to 13:37:18, with nothing else of this project
running but ``.ci/run`` on a clean clone for its first 21 minutes. By
the digests no stage was rebuilt; both sign-off runs and every project
check ran again:

::

   signoff_superlayer       pass   1827 s
   scan_shift_concentrator  pass   2141 s
   signoff_concentrator     pass    961 s
   ...
   signoff_all: 16 passed, 0 failed in 3439 s

Both levels give ``SIGNOFF PASS`` with ``lock`` applied (29 and 30
checks), ``runs/signoff.csv`` stayed unchanged, flat timing reads setup
+0.017 ns at slow, and the clock report over all levels ``core_clk``
4.269 ns insertion and 0.443 ns skew at slow: the figures of partition
route 11 and top route 15. The flow of b97bd1a is therefore signed off
with the release design, by one ``make signoff`` whose stages came
from the release build's folder and from the run of Section 3.
