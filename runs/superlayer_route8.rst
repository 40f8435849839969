=========================================================
Partition route 8: keep-outs over the SRAMs and a small ECO
=========================================================

1 Cause
=======

Partition route 7 failed sign-off on routing and LVS alone, on 43
shorts of ``net1196`` that the ECO's full reroute laid over the south
SRAM row (partition route 7 record). Route 8 is the first full build
with Metal4 and Metal5 kept out over every SRAM and with the ECO that
routes only what it changed (SRAM-row record).

2 Run
=====

Route 8 is ``make signoff`` in a fresh clone of commit 480bc9f at 8
threads, started at 15:37 by ``date``. The partition took 1 hour 19
minutes from synthesis to its views (route 7: 1 hour 55 minutes):
detailed route 39 minutes, the ECO's four sessions 20 minutes (route 7:
57). The tree step's lines were:

.. code-block:: text

   partition_cts: balance round 7, mean 1.871 ns, 0 changes
   partition_cts: core_clk insertion from the pin 1.565 to 1.750 ns, mean 1.653, 4407 registers
   partition_cts: bx_clk insertion from the pin 1.303 to 1.660 ns, mean 1.572, 1354 registers

The stage figures are given in the following table.

=============================== ============ ============ ==========================================
Stage                           Setup (ns)   Hold (ns)    Other
=============================== ============ ============ ==========================================
Tree repair                     +0.557       +0.076       520 hold buffers
Global route                    +0.010       +0.080       overflow 0, 109 hold buffers
Detailed route, extracted       -0.314       -0.053       0 violations, 3 slew and capacitance misses
ECO                             (repaired)                190 cells, 511 nets routed again, 0 violations
ECO, last session               +0.143       +0.079       2 SRAM drivers resized, 0 violations
=============================== ============ ============ ==========================================

The ECO's detailed route went from 2,993 violations to 0 in five
rounds. The last session's antenna rounds inserted 13 and then 1
diodes, and each route ended with 0 violations, so the stop on router
leftovers did not fire.

3 Sign-off
==========

``signoff run signoff/superlayer.toml -j 4 --record`` ran beside the
top's build and took 1,950 s:

::

   PASS  lvs          10 of 10 items passed, 481 s
   PASS  routing      6 of 6 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1673 s
   PASS  mutants      2 of 2 items passed, 1946 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS superlayer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's
place; ``signoff lock`` passes in the checkout. The figures against
route 7 are given in the following table.

================================ ================ ================
Figure                           Route 7          Route 8
================================ ================ ================
Verdict                          FAIL (routing,   PASS
                                 LVS)
Router violations at sign-off    43 shorts        0
Setup, slow corner               +0.097 ns        +0.143 ns
Hold, fast corner                +0.064 ns        +0.079 ns
core_clk skew in the partition   0.303 ns         0.305 ns
Mean core_clk arrival, slow      1.803 ns         1.838 ns
Static IR drop                   0.052%           0.044%
Power on the workload, typical   28.24 mW         28.82 mW
Cells after synthesis            36,377           36,377
Cells placed                     -                39,098
Wirelength                       -                2,279,843 um
Mutants, both benches            26 / 30          26 / 30
Mutants, the design's own bench  23 / 30          23 / 30
================================ ================ ================

The mutant and coverage figures are those of commit 480bc9f, whose
partition design bench was still the top-level testbench. The partition
bench became the design bench after it (mutant record, Section 13).
