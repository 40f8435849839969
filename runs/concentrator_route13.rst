=====================================================
Top route 13: make signoff from a clean checkout
=====================================================

1 Run
=====

Route 13 is the top of ``make signoff`` in a fresh clone of commit
9ebfd13 at 8 threads (the top's stages at 6), started at 21:00:51 by
``date`` with an empty build folder, on partition route 9 and beside
the partition's sign-off run. The top took from 22:02:56 to 22:52:12:
synthesis to placement 8 minutes, the tree 4, routing 26, the ECO 9
and the final stage 3. It is the first top built with the register
balance that gives registers on a branching net delay of their own
(record "Top clock: early registers and the ECO's parasitics").

The tree step gave two registers a stage of their own:

.. code-block:: text

   clock_balance: u_ul_tx.ul_data\[12\]$_DFFE_PN0P_/CLK clocked from a branching net, 1 stages of its own
   clock_balance: u_time_fanout.u_time_station_2.out_data\[45\]$_DFF_PN0_/CLK clocked from a branching net, 1 stages of its own

Global route ended with setup +0.38 ns and hold +0.08 ns after its
repairs and no overflow, and detailed route with 0 violations. The ECO's
lines were:

.. code-block:: text

   eco: before: setup 0.342 ns, hold 0.005 ns, 0 slew and capacitance violations
   eco: 1 registers more than 400.0 um from their leaf buffer
   eco: 0 registers more than 0.45 ns ahead of the latest of their clock
   eco: 30 cells added or resized
   eco: 60 nets routed again
   eco: after: setup 0.342 ns, hold 0.080 ns, 0 slew and capacitance violations

The far register is ``u_ul_tx.ul_data[11]``, as on route 12; its leaf
is laid out as before. The downlink inputs took no budget of their own
in this ECO (commit 9ebfd13).

2 Sign-off
==========

``signoff run signoff/concentrator.toml -j 8 --record`` took 921 s:

::

   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed, 626 s
   PASS  drc          3 of 3 items passed, 717 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS concentrator: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The figures against route 12 (third run) are given in the following
table, from the runs' ``report.json`` and the project's clock report.

===================================== ================ ================
Figure                                Route 12         Route 13
===================================== ================ ================
Verdict                               PASS             PASS
Setup, slow corner                    +0.369 ns        +0.406 ns
Hold, fast corner                     +0.081 ns        +0.076 ns
Clock-pin slew, typical               117 ps           107 ps
Static IR drop                        0.45%            0.46%
Power on the workload, typical        140.7 mW         145.4 mW
Cell area                             583,785 um2      582,818 um2
Wirelength                            2,773,150 um     2,767,650 um
Router violations, deck markers       0, 0             0, 0
Mutants, own bench (all, control)     26 / 30, 18 / 20 26 / 30, 18 / 20
core_clk skew over all levels, slow   0.722 ns (fail)  0.457 ns
core_clk skew over all levels, fast   0.384 ns         0.283 ns
bx_clk skew over all levels, slow     0.455 ns         0.435 ns
bx_clk skew over all levels, fast     0.193 ns         0.161 ns
Insertion, slow (core_clk, bx_clk)    4.251, 3.954 ns  4.336, 4.086 ns
===================================== ================ ================

The top's power rose by 4.7 mW, of which the partitions account for
4.7 mW (4 x 1.18 mW): route 13's partition power comes from the
partition's own bench.

3 Project checks
================

``scripts/signoff_all.sh`` ran the project's checks on the same
results, from 21:00:51 to 23:27:48 (8,817 s for the whole ``make
signoff``, builds included). Its summary is:

::

   signoff_superlayer       pass   1806 s
   signoff_concentrator     pass    921 s
   withdrawn_cells          pass     17 s
   floorplan_superlayer     pass     10 s
   floorplan_concentrator   pass      8 s
   reset_x                  pass     28 s
   scan_shift_superlayer    pass    282 s
   flat_timing_func_slow    pass     71 s
   flat_timing_func_fast    pass     70 s
   flat_timing_shift_slow   pass     67 s
   flat_timing_shift_fast   pass     72 s
   clock_report_slow        pass     67 s
   clock_report_fast        pass     68 s
   scan_shift_concentrator  pass   2125 s
   signoff_all: 14 passed, 0 failed in 8817 s

The clock report over all levels is given in the following excerpt at
the slow corner (earliest, mean and latest register arrival in ns):

::

   core_clk   top           4087     3.878     4.098     4.259
   core_clk   u_sl0         4407     4.015     4.130     4.336
   core_clk   u_sl3         4407     3.917     4.031     4.237
   core_clk   all          21715 insertion 4.336 (limit 5.1) skew 0.457 (limit 0.6) PASS
   bx_clk     all           6327 insertion 4.086 (limit 5.1) skew 0.435 (limit 0.6) PASS

Flat timing across both levels gives setup +0.143 ns (slow, functional
mode, inside the partitions) and hold +0.078 ns (fast, both modes).
