================================================
First synthesis and the pairing-buffer depth
================================================

1 Purpose
=========

The pairing-buffer depth ``PAIR_DEPTH`` is set from the first synthesis
of the partition, to bring it nearest the planned 16,000 cells within
the accepted range of 6 to 12.

2 Runs
======

The partition RTL of the commit that added it was synthesized flat with
Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` at
8.51 ns onto the slow-corner library of the full kit, before the
qualified-cell setup and before scan). Only ``PAIR_DEPTH`` was changed
between the three runs. The counts are given in the following table.

============ ========= ====================
PAIR_DEPTH   Cells     Cell area (um2)
============ ========= ====================
6            23,220    458,428
8            23,943    470,362
12           24,957    493,643
============ ========= ====================

The flow's own synthesis at depth 8 (qualified cells, scan flops from
synthesis, ``ABC_AREA`` = 1, ABC buffers removed) gave 38,076 instances,
of which 7,542 are buffers, so 30,534 cells without buffers: 4 SRAMs,
5,560 scan flops, 164 clock gates and 24,806 other cells.

3 Result
========

Depth 6 is the setting nearest 16,000 cells, so ``PAIR_DEPTH`` is 6.
The partition is still about 1.5 times the planned size at every depth.
The excess comes from the structure of the specification: 5,560 flops
against the 3,200 of the first estimate, of which the window table's
eight slots hold 1,059, the four reorder stages 1,088 and the four hit
FIFOs 1,080, and from 18 counters of 16 bits. The planned size in the
specification is corrected from this run. The locked ceiling of 32,000
cells (48,000 with the size check's margin) is met.

The top's own logic came to 11,379 cells with 4,667 flops in the same
kind of synthesis, with the partitions as black boxes, against the
planned 12,000.

The flow's synthesis of the partition at depth 6, with the same
settings, gave 35,192 instances, of which 6,488 are buffers, so 28,704
cells without buffers, with 5,579 scan flops and 184 clock gates. The
top's own logic gave 12,475 cells without buffers, with 4,667 scan flops.
