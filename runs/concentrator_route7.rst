=======================================
Top route 7 on partition route 4
=======================================

1 Runs
======

Route 7 is the top rebuilt from synthesis on the views of partition
route 4 (partition record), in the clean checkout of the partition's
rebuild, at 6 threads. Synthesis to GDS took 53 minutes, 34 of them in
detailed routing while the partition's sign-off ran beside it. That
``make final-concentrator`` had read the stage rules before the top's
ECO stage landed (commit dac94cf), so a second ``make
final-concentrator`` ran the ECO stage (12 minutes) and the final stage
again (3 minutes). Both routes had no global-route overflow and 0
router violations.

The ECO stage read the routed database at setup +0.510 ns, hold
+0.017 ns and no slew or capacitance miss. It added or resized 15
cells, routed 30 nets again and repaired 5 antenna nets in one round,
and left setup +0.510 ns and hold +0.054 ns by its own extraction.

2 Sign-off
==========

``signoff run signoff/concentrator.toml -j 6 --record`` ran with every
check but the DRC deck (``--only`` with the other checks), which cannot
finish beside other work in the session (Section 4). The results are
given in the following table.

=================== ===================================== =====================================
Check               Route 6                               Route 7
=================== ===================================== =====================================
setup (func, slow)  +0.173 ns                             +0.505 ns
hold (fast)         -0.005 ns, dl_frame[7]                +0.074 ns
clock-pin slew      94.9 ps                               128.6 ps (limit 150)
electrical          event SRAM 1 A_DIN[22] at 0.649 ns    pass
routing, antenna    pass                                  pass
IR drop             0.44%                                 0.44%
mutants             not run                               26 of 30, 18 of 20 in control logic
lvs, levels         open: the partition's run fails       open: the partition's run fails
                                                          (antenna, mutants)
drc                 not judged                            not run
=================== ===================================== =====================================

The slack and electrical checks failed only on their pending rows,
which were then removed. The whole chip draws 128.7 mW on the workload
at typical, each partition counted with its own run's power.

3 Project checks
================

The project's checks ran on route 7 and partition route 4 with the
commands of ``scripts/signoff_all.sh``. Their results are given in the
following table.

======================== ====== ===============================================
Check                    Result Figure
======================== ====== ===============================================
withdrawn cells          pass   every netlist and database of both levels
floorplan, both levels   pass   0 misses, 4,994 scan flops on 5 top chains
reset_x                  pass
scan shift, partition    pass   410 s
scan shift, top          pass   2,760 s (26 minutes of it the build)
flat timing, 4 runs      pass   setup +0.197 ns (func, slow), hold +0.031 ns
                                (bx_clk, fast)
clock report, slow       fail   core_clk skew 1.063 ns, insertion 4.390 ns;
                                bx_clk 0.465 ns
clock report, fast       fail   core_clk skew 0.646 ns; bx_clk 0.181 ns
======================== ====== ===============================================

The flat ``dl_frame`` hold misses of route 6 are gone. The flat
``core_clk`` skew grew from 0.807 to 1.063 ns at the slow corner. The
clock pins of both event SRAMs now arrive at 3.327 to 3.434 ns, 0.4 ns
ahead of the top's earliest register (3.824 ns), and the partitions'
registers spread from 3.516 to 4.390 ns. Without the SRAM pins the
spread would still be 0.874 ns, set by the partition's own tree.

4 Open
======

The top's DRC deck ran on route 6's GDS alone at ``-j 1``
(``--only drc``, 4.5 hours). Its wells part found 0 markers in 36
minutes, its front part 0, and its back part 4 M2.b markers, one at the
same place in each partition (625.9, 2118.2, 3610.4 and 5102.7 um east,
1536.9 um north): the notch of partition route 3, which route 4 removes.
The part with the maximal rule set was killed by the out-of-memory
killer at 35 GB while the partition's sign-off ran its own decks beside
it, so the run ended open. The deck was not run on route 7.

The event SRAMs' clock branch and the partition's tree spread are the
next clock work. The partition's antenna miss and its mutant score keep
the top's lvs and levels checks open.
