=================================================
Partition route 9: make signoff from a clean checkout
=================================================

1 Run
=====

Route 9 is the partition of ``make signoff`` in a fresh clone of commit
9ebfd13 at 8 threads, started at 21:00:51 by ``date`` with an empty
build folder. Nothing of the partition's flow changed since route 8
(480bc9f); the commits between them change the top's clock balance and
ECO, the partition bench's role, the build's digests and the
documents. The partition took 1 hour 1 minute from synthesis to its
views (route 8: 1 hour 19 minutes, on a machine shared with other
runs). The tree step's lines are those of route 8:

.. code-block:: text

   partition_cts: balance round 7, mean 1.871 ns, 0 changes
   partition_cts: core_clk insertion from the pin 1.565 to 1.750 ns, mean 1.653, 4407 registers
   partition_cts: bx_clk insertion from the pin 1.303 to 1.660 ns, mean 1.572, 1354 registers

The ECO's last session ended with 0 router violations.

2 Sign-off
==========

``signoff run signoff/superlayer.toml -j 4 --record`` ran beside the
top's build and took 1,806 s:

::

   PASS  lvs          10 of 10 items passed, 377 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  coverage     3 of 3 items passed, 548 s
           note: lines: 98.8% by the design's own bench alone, which is what binds at a release
           note: branches: 98.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1765 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1801 s
   SIGNOFF PASS superlayer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures against route 8 are given in the following table, from the
runs' ``report.json``.

================================ ================ ================
Figure                           Route 8          Route 9
================================ ================ ================
Verdict                          PASS             PASS
Setup, slow corner               +0.143 ns        +0.143 ns
Hold, fast corner                +0.079 ns        +0.079 ns
core_clk skew in the partition   0.305 ns         0.305 ns
Mean core_clk arrival, slow      1.838 ns         1.838 ns
Clock-pin slew, typical          53.4 ps          53.4 ps
Static IR drop                   0.044%           0.044%
Power on the workload, typical   28.82 mW         30.00 mW
Cells after synthesis            36,377           36,377
Cells placed                     39,098           39,098
Cell area                        733,453 um2      733,453 um2
Wirelength                       2,279,843 um     2,279,843 um
Router violations, deck markers  0, 0             0, 0
Mutants, own bench (all)         23 / 30          27 / 30
Mutants, own bench (control)     not recorded     16 / 20
================================ ================ ================

The layout figures are equal. The power differs because route 9's run
takes its activity from the partition's own bench (the workload run of
the partition bench), while route 8's came from the top-level bench,
which was the partition's design bench at 480bc9f. The mutant figures
differ for the same reason (mutant record, Section 13).
