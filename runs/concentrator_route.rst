==================================
Top placement, clock tree and routing
==================================

1 Placement
===========

The first placement with inclusive regions for the register stations
gave core_clk -6.536 ns. Timing-driven placement stopped with RSZ-2008
on the reset net, which has 3,789 loads in every region: the placer's
repair buffers belong to no group, so a net whose loads all lie in
regions had no legal place for one. Routability-driven placement then
diverged (GPL-0307). The regions were removed. Each station flop is now
placed under the partition pin that its bit serves and held fixed
through global placement, and timing- and routability-driven placement
run again.

======================== ============== ============
Placement                core_clk WNS   TNS
======================== ============== ============
regions, wirelength only -6.536 ns      -682.8 ns
stations by pin          -0.55 ns       -7.41 ns
======================== ============== ============

Every remaining violator is a ``time_*`` or ``cfg_*`` pin of ``u_sl3``.
Synthesis had merged the four equal time stations into the one under
``u_sl0``; the station register now carries a keep attribute, which
this placement does not include yet.

2 Clock tree
============

The H-tree trunk (``flow/clock/top_trunk.tcl``) reached the four
partition clock pins in 3.19 to 3.24 ns for core_clk and 1.90 to
1.94 ns for bx_clk with 13 buffers each. The top's own registers spread
from 2.55 to 6.43 ns, so the 0.6 ns skew and 5.1 ns insertion limits
are missed by the top's registers. After the tree and repair, setup was
+0.08 ns and hold +0.08 ns with placement parasitics.

3 Routing
=========

Global routing overflowed by 16,278 (Metal3 11,622, Metal5 4,200), and
detailed routing stood at 9,411 violations after its third iteration.
The partitions block Metal1 to Metal5 and TopMetal1 is vertical, so the
south strip is the top's only horizontal channel, and the event SRAM
under ``u_sl1`` leaves only Metal5 above it. Three SRAM arrangements
(centred under each partition, at the east end of ``u_sl1``, side by
side) left 30,000 to 253,000 of overflow. The strip cannot carry the
readout and configuration traffic as planned, so the plan needs a
taller strip, another SRAM and readout arrangement, or fewer
horizontal nets.

4 Placement with kept stations
==============================

The top was synthesized again with the station registers kept and
placed with the same scripts, against the partition's views from its
routed database, in a work area of its own. The floorplan check passed
with five stitched chains (956, 956, 955, 955 and 911 flops, each
ending at ``u_sl0``), every station under its partition and 0 withdrawn
cells of 17,404 instances.

========================== ============== ========== ===================
Placement                  core_clk WNS   TNS        Hold (ideal clocks)
========================== ============== ========== ===================
stations merged            -0.55 ns       -7.41 ns   -4.59 ns
stations kept              +0.116 ns      0          -0.46 ns
========================== ============== ========== ===================

The worst setup path now ends at ``scan_out[2]``. The routing problem of
Section 3 is unchanged by this placement, which was not taken further.
