===========================================
Top route 11: make signoff of the new RTL
===========================================

1 Run
=====

Route 11 is the top built by the same ``make signoff`` as partition
route 7 (fresh clone of commit b42380f, 8 threads), on that partition's
views, while the partition's own sign-off ran beside it at 4 threads.
Synthesis to GDS took 57 minutes. Detailed routing ended with 0
violations, and the ECO read setup +0.907 ns and hold -0.007 ns and left
setup +0.907 ns and hold +0.080 ns by its own extraction, against
+0.545 ns and +0.077 ns on route 10.

2 Sign-off
==========

``signoff run signoff/concentrator.toml -j 8 --record`` started at
13:31 by ``date``. At the session's stop it had passed 26 checks
(design, size, structure, equiv, antenna, placement, parasitics,
electrical, slack, grid, corners, crossings, bench, routing, clocks,
constrained, exceptions, sdc, power, coverage, macros, rtl, gatesim, ir
and mutants, 26 of 30 and 18 of 20), while the deck and LVS were still
running after 35 minutes. The deck took 14 minutes on route 10, when
the partition's own run had passed and the partition was a black box.
The partition's run of route 7 failed, so the levels check will fail,
and the deck probably runs through the partitions as well.

The run went on after the stop of that session and ended with a verdict
(``build/signoff/signoff_concentrator.log`` of the run):

::

   ERROR lvs          11 of 12 items passed, 716 s
           error inside/superlayer: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  drc          3 of 3 items passed, 3312 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL concentrator (not signed off): 27 passed; failed: lvs, levels; not applicable: lock, frozen, rebuilt, faults, record

The deck passed with the main rules in 55 minutes. LVS stopped at the
partition, whose own run had failed, so the top's LVS was not judged.

3 Project checks
================

``make signoff`` runs the project's checks after the top's sign-off, so
they had not started. The clock report, flat timing and the
withdrawn-cell check only read the two levels' final databases and the
sign-off runs' parasitics, which existed, so they were run by hand in
the clone with the commands of ``scripts/signoff_all.sh``, and so were
the floorplan checks of both levels, reset_x and the partition's scan
shift. All passed. The top's scan shift, started by the script beside
the top's sign-off, passed through every chain in 2,621 s (28,006 flops
in 5 chains).

::

   core_clk   all          21715 insertion 4.283 (limit 5.1) skew 0.376 (limit 0.6) PASS
   bx_clk     all           6327 insertion 4.089 (limit 5.1) skew 0.390 (limit 0.6) PASS
   clock_report: PASS at slow

The results are given in the following table against routes 10 and 5.

======================== ================================ ================================
Check                    Routes 10 and 5                  Routes 11 and 7
======================== ================================ ================================
core_clk skew, slow      0.869 ns (fail)                  0.376 ns
core_clk skew, fast      0.541 ns                         0.216 ns
bx_clk skew, slow / fast 0.451 / 0.177 ns                 0.390 / 0.140 ns
insertion, slow          4.415 ns                         4.283 ns
partition registers,     3.546 to 4.415 ns                3.913 to 4.283 ns
core_clk slow
top registers, core_clk  3.864 to 4.190 ns                3.907 to 4.263 ns
slow
flat setup (func, slow)  +0.198 ns                        +0.097 ns
flat hold (fast)         +0.051 ns                        +0.058 ns
withdrawn cells          pass                             pass (synthesis netlists and
                                                          final databases)
======================== ================================ ================================

The tree by bands closed the skew over all levels. It is the first
layout pair within the specification's 0.6 ns at both corners.

4 Open
======

The top's LVS and its levels check stay open until the partition's own
run passes. The time of an uninterrupted ``make signoff`` is not
recorded for this run.
