====================================
Partition floorplan and placement
====================================

1 Run
=====

The partition was synthesized onto the qualified cells with scan flops
from synthesis, floorplanned and globally placed (``make
place-superlayer``, 8 threads). Timing was read at the slow corner with
5% derates, the setup uncertainty and ideal clocks
(``flow/common/placed_timing.tcl``).

2 Outline
=========

The outline was set from the first synthesis. The cells without ABC
buffers took 583,824 um2, so 52% utilization needs 1,122,738 um2 of
free core. The four SRAMs with 10 um halos take 676,620 um2 and the
channel beside them 28,979 um2. The two SRAM columns and the 60 um
channel fix the core width at 1431.84 um, so the core is 338 rows
(1277.64 um) high and the die 1452.00 x 1300.32 um. The plan's first
outline of 1470 x 1100 um assumed 3,200 flops; the partition has 5,579.

3 Results
=========

The figures of the two placements are given in the following table.

==================== ============= ============= =========== ==================
RTL                  Utilization   core_clk WNS  TNS         Hold (ideal clock)
==================== ============= ============= =========== ==================
first RTL            54.6%         +0.738 ns     0           -0.60 ns
PAIR_DEPTH 6, fixes  53.1%         +0.652 ns     0           -0.60 ns
==================== ============= ============= =========== ==================

The worst setup paths start at ``reference_t``, a register with a fanout
of over a hundred, and end in ``u_config`` counters and the hit buffers'
write pointers. The hold misses are the SRAM's hold window at
``A_DIN`` and were left to the repair after the clock tree. The
floorplan check passed: halos and channel empty, pins on their edges,
layer ports in the order 0 2 3 1 from west to east over their lanes.
