================================================================
Top registers aimed at the extracted partition insertion (trial)
================================================================

1 Change
========

The top's tree step and its global-route clock passes aim every top
register at the arrival on its partition's clock pin plus the
partition's mean insertion. That mean came from the partition's own tree
step (``clock_latency.txt``), a placement estimate: on partition route
13 it gives 1.704 ns of ``core_clk`` and 1.534 ns of ``bx_clk``. The
trial's flow (branch ``bx-aim``, commit b546a7a, not merged) measures
the same mean, by the tree step's method, on the partition's final
database with the slow corner's parasitics of its views
(``flow/superlayer/insertion.tcl``, written to ``clock_insertion.txt``
after the views), and the top reads that file instead. No other file of
the flow changes.

2 Run
=====

The build folder of partition route 13 was copied after its views, and
the top was built from its synthesis with ``make final-concentrator``
(6 threads, at a lower scheduling priority beside the route 18 build).
The top's netlist equals route 18's apart from the checkout path in one
``src`` attribute.

============================================ =================== =================
Figure                                       Route 18 (estimate) Trial (extracted)
============================================ =================== =================
Partition ``core_clk`` mean aimed at (ns)    1.704               1.706
Partition ``bx_clk`` mean aimed at (ns)      1.534               1.364
Partition ``bx_clk`` range (ns)              1.255 to 1.631      1.294 to 1.475
Delay buffers in the top's branches          428                 370
Delay buffers ahead of the event SRAMs       15                  12
Setup / hold after the tree repair (ns)      +0.03 / +0.08       +0.07 / +0.07
Setup / hold, first global-route report (ns) +0.45 / -0.04       +0.42 / +0.03
============================================ =================== =================

The partition's ``core_clk`` estimate is within 2 ps of the extraction,
and its ``bx_clk`` estimate 0.170 ns over it. The trial therefore aims
the top's ``bx_clk`` registers 0.170 ns earlier and needs 58 delay
buffers fewer in the top's branches and 3 fewer ahead of the event
SRAMs. Route 18, built with the estimate, reads before its ECO a top
``bx_clk`` mean of 3.325 ns at slow against 3.028 to 3.118 ns in the
four partitions (clock report on its routed database with the ECO's
extraction), so the top's registers set 0.429 ns of the ``bx_clk`` skew
there, against 0.181 ns of spread inside one partition.

3 Not run
=========

The trial was stopped by hand in the top's detailed route (its second
optimization iteration, 49 violations), so that the session's work could
land. It has no routed or extracted figure, no ECO, sign-off run or
project check, so the change is not merged and the skew it gives is not
known. The hold effect of aiming the ``bx_clk`` registers earlier (paths
from them into the partitions) is not measured beyond the tree repair
and global route above.
