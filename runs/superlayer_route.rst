==========================================
Partition clock tree, routing and GDS
==========================================

1 Runs
======

The placed partition was stitched into four core_clk chains of 1,056 to
1,057 flops and one bx_clk chain of 1,354, given its clock tree
(``flow/clock/partition_cts.tcl``) and repaired at the slow and fast
corners, then routed and streamed to GDS on 8 threads. The records of
each run are summarized here.

2 Clock tree
============

After the tree, setup was +0.538 ns and hold +0.080 ns with 614 hold
buffers. The insertion inside the partition was 1.45 to 2.07 ns for
core_clk and 1.40 to 1.89 ns for bx_clk at the slow corner, so the
plan's 1.6 ns budget is missed by 0.47 ns. The scan enable had a 109 ns
slew at its 5,579 loads, because case analysis hid it from repair. One
repair with the case analysis lifted built its tree of 1,012 buffers.

3 Routing
=========

Global routing first overflowed at the mouths of the channel between
the SRAM columns. The SRAMs block Metal2 and Metal4, so every
north-south net passes each SRAM row in the 60 um channel or the two
10 um core margins: 169 tracks a vertical layer at 0.48 um against 242
crossing nets at the north row and 265 at the south row. Global routing
reached zero overflow only with no layer adjustment at all.

==================================== ==================
Global-route setting                 Overflow
==================================== ==================
Metal2 0.65, Metal3 0.5, above 0.15  not converged
Metal2 0.2, Metal3 0.2, above 0.1    1,098
flat 0.05, clock rule off 30 nets    2
flat 0.0, clock rule off 30 nets     0
==================================== ==================

Detailed routing of that result started at 45,100 violations and took
17 rounds to reach 0. One antenna repair round followed, and
``check_antennas`` found none. The final design has 37,941 instances
and none of them is a withdrawn cell.

4 Findings
==========

The channel runs at full track use. The plan's 60 um channel between
the SRAM columns is too narrow for the partition's north-south traffic,
and the outline should be redrawn with a wider channel or with the
input stages placed so that fewer nets cross the SRAM rows. The clock
nets under the double-width rule came out as opens in the first
sign-off run (next record).
