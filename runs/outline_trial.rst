=====================================
Outline trial: 4:1 die at global route
=====================================

1 Cause
=======

The die is 6,000 x 1,712.34 um (3.5:1) against the plan's outline of
about 4:1 (review finding R32). At the same partition area, a 4:1 die
needs partitions of about 1,560 x 1,210 um, which also widens the
channel between the SRAM columns from 60 to about 170 um. The outline
was tried once at global route of both levels.

2 Runs
======

The partition ran from synthesis to global route in a scratch clone of
commit ef792d9 with ``DIE_AREA = 0 0 1560.00 1209.60`` (3,208 sites by
314 rows in the core, 1,886,976 um2 against the goal of 1,900,000), at
6 threads. Its abstract was written from ``5_1_grt.odb`` with the
flow's own ``write_abstract_lef -bloat_occupied_layers``, and the top
ran from synthesis to global route on that abstract, the trial's
``clock_latency.txt`` and the timing views of partition route 7, with
``DIE_AREA = 0 0 6400.32 1621.62`` (10,378,889 um2 against 10,400,000,
aspect 3.95). The top's detailed route was stopped at its start.
Partition route 8 (``make signoff`` at 480bc9f, same flow and 3.5:1)
and top route 11 stand for the kept outline.

3 Figures
=========

The partition's figures at global route are given in the following
table.

==================================== ================= =================
Figure                               3.5:1 (route 8)   4:1 trial
==================================== ================= =================
Channel between the SRAM columns     60.43 um          168.37 um
Utilization, placed                  54.8%             54.9%
Nets crossing south / north row      273 / 205         269 / 257
Tracks beside the SRAMs, used        73% / 55%         30% / 29%
core_clk insertion from the pin      1.565-1.750 ns    1.582-1.786 ns
bx_clk insertion from the pin        1.303-1.660 ns    1.272-1.610 ns
Global route overflow                0                 0
Wirelength                           2,947,221 um      2,909,938 um
Setup after the route's repair       +0.010 ns         +0.060 ns
Hold after the route's repair        +0.080 ns         +0.053 ns
==================================== ================= =================

The top's figures at global route are given in the following table.

==================================== ================= =================
Figure                               3.5:1 (route 11)  4:1 trial
==================================== ================= =================
Die                                  6,000 x 1,712 um  6,400 x 1,622 um
Global route overflow                0                 0
Wirelength                           3,246,746 um      3,567,153 um
core_clk at ``u_sl3``'s pin (slow)   1.526 ns          1.568 ns
bx_clk at the partitions' pins       1.546-1.576 ns    1.591-1.628 ns
Setup after the route's repair       +0.86 ns          +0.30 ns
Hold after the route's repair        +0.08 ns          +0.08 ns
==================================== ================= =================

4 Decision
==========

The partition is no worse at 4:1: its setup at global route is 50 ps
better, and the channel would carry every crossing at under a third of
its tracks. The top is worse. Its partition pitch grows from 1,492 to
1,600 um, so the readout, configuration and time streams run about 7%
further under each partition, the south strip's wirelength grows by
10%, the trunk reaches the partitions 40 to 50 ps later, and setup at
global route falls from +0.86 to +0.30 ns. The 3.5:1 outline is kept.

The top's figures rest on partition route 7's timing views, not views
of the trial's partition, and neither level was routed in detail, so
the trial judges the outline at global route only.
