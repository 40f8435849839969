=====================================================
Top route 12: a register far from its leaf, by ECO
=====================================================

1 Run
=====

Route 12 is the top of ``make signoff`` at commit 480bc9f (8 threads,
the top's stages at 6), built on partition route 8 beside the
partition's sign-off. It took from 16:56 to 18:02 by ``date``: detailed
route 40 minutes, the ECO 11. The ECO found setup +0.338 ns, hold
+0.029 ns and no slew or capacitance miss, added or resized 47 cells,
routed 94 nets again and ended at hold +0.081 ns.

2 Clock-pin slew
================

The sign-off run took 894 s and failed on one item:

::

   FAIL  clocks       14 of 16 items passed, 358 s
           fail slew/func/typ_1p20V_25C: 170.2 ps (at most 150), u_ul_tx.ul_data[11]$_DFFE_PN0P_/CLK; 1 of 4994 pins over
   PASS  lvs          11 of 11 items passed, 609 s
   PASS  drc          3 of 3 items passed, 703 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL concentrator (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record

The register lies at x 63 um near the uplink pins, while the leaf net
that clocks it (``clock_delay_59_net13586``, behind a delay buffer of
the register balance) has its buffer and its seven other sinks between
x 858 and 1,077 um. Its 1,058 um of wire gave 253 ps of slew at the
slow corner and 170 ps at typical, and slowed the other sinks of the
net to 215 ps at slow. No other register of the top lay more than
313 um from its leaf buffer.

3 Fix
=====

The top's ECO first moved a register that lies more than 400 um from
its leaf buffer to the leaf of the nearest register of the same clock
(commit 76d1fa1, 96d41e8 in the clone). ``make signoff`` was run again in the same clone at
commit 480bc9f with that commit added, so that every stage before the
top's ECO was reused by its digest:

::

   eco: 1 registers more than 400.0 um from their leaf buffer
   eco: u_ul_tx.ul_data\[11\]$_DFFE_PN0P_ moved from clock_delay_59_net13586 (818 um) to clock_delay_39_net13566
   eco: after: setup 0.335 ns, hold 0.073 ns, 0 slew and capacitance violations

The clocks check then passed, and the partition's second run passed
again, but the chosen leaf already had eight sinks:

::

   FAIL  electrical   13 of 19 items passed, 98 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_delay_3913567/X 9 (at most 8)
   PASS  clocks       16 of 16 items passed, 256 s
   SIGNOFF FAIL concentrator (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults, record

A trial of a fanout bound then chose a leaf behind a clock gate, which
would have gated the register, so moving registers between leaves was
dropped. The ECO now puts a buffer of the leaf's own cell beside the far
register, fed from its own leaf, so that the register keeps its gating
and its balance delay and the leaf keeps its fanout (commit 1dce083, 8c3e3b3 in
the clone). ``make signoff`` was run
a third time in the clone with that commit added.

4 Result
========

The third run rebuilt the top from its ECO, ran both sign-offs again
and every project check, and ended in 3,240 s:

::

   eco: u_ul_tx.ul_data\[11\]$_DFFE_PN0P_ 818 um from its leaf buffer on clock_delay_59_net13586, now behind eco_clock_buffer_0
   eco: after: setup 0.335 ns, hold 0.073 ns, 0 slew and capacitance violations
   SIGNOFF PASS superlayer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS concentrator: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   clock_report_slow        FAIL     58 s  build/signoff/clock_report_slow.log
   signoff_all: 14 passed, 1 failed in 3240 s

Both levels sign off. The top's figures are setup +0.369 ns at slow,
hold +0.081 ns at fast, clock-pin slew 117 ps, IR drop 0.45%, 140.7 mW on
the workload at typical, deck 0 markers, LVS clean, mutants 26 of 30
(18 of 20 control). Flat timing passes in both modes at both corners
(setup +0.143 ns, hold +0.079 ns), as do the scan shift through every
chain of both levels (1,994 s for the top), reset_x, the withdrawn-cell
and floorplan checks, and the clock report at the fast corner.

The clock report over all levels fails at the slow corner:

::

   core_clk   top           4087     3.528     4.015     4.209
   core_clk   all          21715 insertion 4.251 (limit 5.1) skew 0.722 (limit 0.6) FAIL
   bx_clk     all           6327 insertion 3.954 (limit 5.1) skew 0.455 (limit 0.6) PASS

The earliest register is ``u_ul_tx.ul_data[12]`` at 3.528 ns, 0.27 ns
ahead of the next one (3.797 ns). It sits on a tap leaf 281 um from its
buffer, which the register balance did not delay, since the leaf's other
sinks are late. Route 11 read 0.376 ns. The miss is listed in the
pending file, and the next step is the same kind of ECO: give an early
register on a shared leaf a delay buffer of its own, aimed at the top's
mean.
