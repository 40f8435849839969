=====================
Release 1.0 run
=====================

1 Run
=====

The release runs were made in the clone of the release build, after
``make signoff`` (commit 9ebfd13, partition route 9 and top route 13)
and ``make views``, with the clone at commit 309854f (views' scripts
and records only). Both ran side by side from 23:18 by ``date``, each
at 4 threads and with a folder of its own:

.. code-block:: sh

   signoff run signoff/superlayer.toml --release -j 4 --out build/signoff/superlayer.release
   signoff run signoff/concentrator.toml --release -j 4 --out build/signoff/concentrator.release

Neither was given ``--record``, so the record check compared each run's
figures with ``runs/signoff.csv`` as the sign-off runs of the same build
had written it.

2 Verdicts
==========

The partition's run ended at 23:30:43 and the top's at 23:42:27:

::

   PASS  mutants      2 of 2 items passed, 724 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS superlayer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 1426 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS concentrator: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both ``report.json`` files give ``"release": true`` and
``"verdict": "PASS"``. At a release only a level's own design bench
counts: the partition's bench caught 27 of 30 mutants (16 of 20 in
control logic) with lines 98.8% and branches 98.0%; the top's bench
26 of 30 (18 of 20), lines 99.0% and branches 98.1%. Setup, hold and
power equal those of the sign-off runs (partition +0.143 ns, +0.079 ns,
30.00 mW; top +0.406 ns, +0.076 ns, 145.36 mW).

3 Not judged in these runs
==========================

- ``lock`` is not applicable in a clone outside the project's place, as
  in the sign-off runs; ``signoff lock`` passes in the checkout at the
  commit of this record.
- The partition's deck ran without the kit's extra rules at the
  release ("this is a release of over 10,000 cells"); the sign-off run
  of route 9 ran them and found 0 markers. The top's deck runs the main
  rules only in both runs.
- No ``[[fault]]`` is listed, so the faults check has nothing to judge.
