=================================================
Top routes 9 and 10: full sign-off with the deck
=================================================

1 Runs
======

Route 9 is the top rebuilt by ``make final-concentrator`` in the clean
checkout at commit fcc66df, on the views of partition route 5, with the
event SRAM clock delay of route 8 (``runs/concentrator_route8.rst``).
Synthesis to GDS took 64 minutes at 6 threads. The tree step put 11
delay buffers ahead of the event SRAMs, global routing had no overflow
and detailed routing ended with 0 violations. The ECO stage read setup
+0.567 ns, hold +0.036 ns and 2 slew or capacitance misses, and left
setup +0.545 ns and hold +0.070 ns by its own extraction.

Route 10 is route 9 with the ECO stage and the final stage run again
after commit d2ae585 (Section 3), 14 minutes.

2 Sign-off of route 9
=====================

``signoff run signoff/concentrator.toml -j 6 --record`` ran every check,
the DRC deck included, in 27 minutes. The deck took 14 minutes, because
the partition's own run on the same GDS had passed its deck, so the
partition is a black box at the top. It found 0 markers. The kit's extra
rules were left out (``decks.extra_rules = false``), as a release run
leaves them out above 10,000 cells, and density was not checked. LVS
passed all 12 items, so the verdict failed only on the pending row of
lvs, which was then removed. A second run gave ``SIGNOFF OPEN
concentrator (not signed off): 28 passed; open: levels``.

The project's flat timing then failed at the fast corner in both modes.

::

   bx_clk     hold      -0.006      -0.006          1
   u_dl_decoder.frame[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    1.90    1.89   -0.01 (VIOLATED)

The top's sign-off read the same path at +0.029 ns. The downlink's
budget is taken from the register nearest the mean ``bx_clk`` arrival.
Flat over both levels that is a partition register at 1.687 ns, which
lies earlier than the reference that the top alone sees, while
``u_dl_decoder.frame[6]`` is clocked at 1.949 ns. The ECO's own
extraction had read the path above its hold margin of 0.08 ns.

3 Fix
=====

The top ECO (``flow/concentrator/eco.tcl``, commit d2ae585) repairs the
hold of the downlink inputs a second time with their minimum input
delay 0.1 ns earlier, and then sets the budget back. On route 10 it
inserted 6 more hold buffers and left setup +0.545 ns and hold
+0.077 ns.

4 Results
=========

Route 10 was signed off in full in the same way (25 minutes), with the
same verdict, ``SIGNOFF OPEN`` with only levels open, because the
partition's own run is open on its mutant score. The project's checks
ran with the commands of ``scripts/signoff_all.sh``. The results are
given in the following table.

======================== ================================ ================================
Check                    Route 7                          Route 10
======================== ================================ ================================
setup (func, slow)       +0.505 ns                        +0.545 ns
hold (fast)              +0.074 ns                        +0.077 ns
clock-pin slew           128.6 ps                         140.8 ps (limit 150)
electrical, antenna,     pass                             pass
routing
IR drop                  0.44%                            0.45%
drc                      not run                          pass, 0 markers
lvs                      open (partition run failing)     pass
levels                   open                             open (partition mutants)
mutants                  26 of 30, 18 of 20               26 of 30, 18 of 20
coverage                 98.7% / 98.2%                    98.7% / 98.2%
flat timing, 4 runs      pass, hold +0.031 ns             pass, setup +0.198 ns, hold
                                                          +0.051 ns (bx_clk, fast)
clock report, slow       fail, core_clk 1.063 ns          fail, core_clk 0.869 ns,
                                                          insertion 4.415 ns
clock report, fast       fail, core_clk 0.646 ns          pass, core_clk 0.541 ns
bx_clk skew slow / fast  0.465 / 0.181 ns                 0.451 / 0.177 ns
scan shift, both levels  pass                             pass (top 2,088 s, partition
                                                          25 s)
withdrawn, floorplan,    pass                             pass
reset_x
cell area                582,987 um2                      591,727 um2
power, workload, typical 128.7 mW                         129.1 mW
======================== ================================ ================================

The top's scan shift also passed on route 9 (2,462 s).

5 Open
======

The slow ``core_clk`` skew is set by the partition's own tree
(registers at 3.546 to 4.415 ns flat, against the top's 3.864 to
4.190 ns). The tree by bands (``runs/superlayer_cts_bands2.rst``)
narrows the partition's spread from 0.755 to 0.442 ns in a routed trial
and is now in the flow, but neither level has been rebuilt or signed
off with it. The clock-pin slew rose from 128.6 to 140.8 ps with the
SRAM delay chains, within its limit of 150 ps.
