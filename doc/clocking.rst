========
Clocking
========

1 Clock trees
=============

Both clocks (``core_clk`` and ``bx_clk``) are distributed in two stages.
The top carries each clock from its port at the southwest corner to the
four partition clock pins over a trunk and an H-tree of placed buffers,
and each partition builds its own tree from its clock pin. The top's own
registers are clocked from the same four leaves as the partitions,
behind a delay that matches the partition's tree. The targets are given
in the Drift-tube TDC hit concentrator specification, Section 5.2.

Every clock buffer is ``sg13g2_buf_4``, ``sg13g2_buf_8`` or
``sg13g2_buf_16``. The only clock gate is ``sg13g2_slgcp_1``. Liberty's
fanout limit of 8 holds on clock nets too, so no net of either tree
drives more than 8 pins.

1.1 Partition tree
------------------

The partition's tree step (``flow/clock/partition_cts.tcl``) starts from
the placed database and builds both trees with the settings in the
following table.

================================ ==============================================================
Setting                          Value
================================ ==============================================================
Root buffer                      ``sg13g2_buf_16``
Tree buffers                     ``sg13g2_buf_8``, ``sg13g2_buf_16``
Sinks per leaf cluster           8
Leaf cluster diameter            200 um
Distance between buffers         400 um
Non-default rule                 none
Withdrawn cells                  ``set_dont_use`` from the qualified-cell list
================================ ==============================================================

The tree builder places its taps by cluster, and taps that fall on an
SRAM row are pushed to the row's edge, which left leaf nets of up to
666 um across an SRAM and 257 ps of clock-pin slew at the typical
corner in the first pass. After the build, each leaf buffer is moved to
the centroid of its sinks. Sinks that lie in another band between the
SRAM rows get a copy of their buffer on the same input net, and a copy
of the driver where that net is already at the fanout limit of 8, so
the depth stays the same. The buffers that the first pass put behind
each clock gate and ahead of early registers are gone, because each
added a level.

The builder pads every branch up to the slowest gated subtree, so the
deep gated branches of the reorder entries and input stages set the
partition's insertion. The settings above were chosen from five trials
on one placement, judged by the arrivals at the 4,269 ``core_clk``
registers (partition route record, Section 2).

Three further steps balance the partition by band between the SRAM
rows. Each clock gate is placed at the centroid of its sinks in the
band that holds most of them, and every other band with sinks of that
gate gets a copy of the gate on the same clock and enables. The ungated
registers of each band get a root buffer of their own. After
legalization, each gate's subtree, each SRAM clock pin and each leaf or
register on a band tree's branch net is brought within 0.06 ns of the
mean register arrival, by removing a delay buffer or adding an
``sg13g2_buf_8``, in up to eight rounds. The step stops with an error if
the mean moves by more than 0.06 ns.

The constraints are then read again with ``::clock_tree_built`` set, so
that the port budgets count from the mean arrival of the built tree.
Setup and hold are repaired at the slow and fast corners against the
flow constraints, which leave ``scan_en`` and ``test_mode`` free so that
shift paths get hold repair too. The step writes the mean insertion
from the clock pin to the registers at the slow corner into
``clock_latency.txt``, which the top reads.

1.2 Top trunk and H-tree
------------------------

The top's step (``flow/clock/top_trunk.tcl``) finds the partitions, the
event SRAMs, the ports and the rows by query. Each trunk runs in the band
between the SRAM halos and the row cut under the partitions, one row
apart for the two clocks, so that ``core_clk`` and ``bx_clk`` never
share a track. Every trunk buffer is an ``sg13g2_buf_16``. Buffers
stand every 1,000 um, and every 500 um on the last branch into each
partition pin, so that the pins see a sharp edge. Each partition pin is
9 buffers from its port. The trunk nets carry double width and spacing
on Metal5, and every clock net of the top is routed on Metal4 and
Metal5 only, so that branches of one level get the same layers.

1.3 Top registers
-----------------

The tree builder builds the trees under the trunk's leaves, and branch
buffers that it left with 16 loads are split to eight. The top's
registers are then balanced by ``flow/concentrator/clock_balance.tcl``.
It walks each leaf downward and puts delay on every net as far as the
earliest register below it allows, aimed at the pin arrival plus the
partition's own insertion from ``clock_latency.txt``. The balance runs
again on global-route parasitics before the repair of that stage.

A register clocked directly from a net that also drives buffers or
clock gates would keep that net's early arrival, because the walk
delays whole nets. Such a register gets delay stages of its own beside
it (``delay_direct_registers`` in ``flow/concentrator/clock_balance.tcl``).
The top ECO (``flow/concentrator/eco.tcl``) then gives every register
of the top more than 0.45 ns ahead of the latest register of its clock
``sg13g2_buf_8`` stages of its own, and stops with an error if one is
still early after six. On top route 13 the tree step gave two registers
a stage of their own (``u_ul_tx.ul_data[12]`` and
``u_time_fanout.u_time_station_2.out_data[45]``), and the ECO found
none early (``eco: 0 registers more than 0.45 ns ahead of the latest of
their clock``). The cause is recorded in Top clock: early registers and
the ECO's parasitics, Section 1.

The clock pins of the event SRAMs share leaf nets with clock gates, so
the walk above stops at the gated registers and leaves them early.
Each SRAM's early pins on one net therefore get a chain of
``sg13g2_buf_8`` of their own, placed 15 um outside the SRAM's pin edge
and aimed at the mean arrival of the top's registers. The chain is
built at the tree step and topped up on global-route parasitics.

2 Measured figures
==================

2.1 Arrivals by level
---------------------

The figures of this section come from partition route 9 and top route
13, which one ``make signoff`` from a clean checkout of commit 9ebfd13
built with the balance by band of Section 1.1 and the register rules of
Section 1.3. They were read from the sign-off runs' netlists and
extracted parasitics, linked flat by ``scripts/clock_report.tcl``, as
late arrivals with the 5% derate of the functional mode. The arrivals
at the registers of each level, from the clock ports, are given in the
following table. The top's column covers 4,087 ``core_clk`` pins, the
four clock pins of the two event SRAMs included, and 911 ``bx_clk``
registers.

========== ====== ============ ============ ========== ======== ========
Clock      Corner Top (ns)     Partitions   Insertion  Skew     Result
                               (ns)         (ns)       (ns)
========== ====== ============ ============ ========== ======== ========
core_clk   slow   3.88 to 4.26 3.92 to 4.34 4.336      0.457    pass
bx_clk     slow   3.88 to 4.09 3.65 to 3.98 4.086      0.435    pass
core_clk   fast   1.83 to 2.00 1.88 to 2.11 2.112      0.283    pass
bx_clk     fast   1.85 to 1.93 1.79 to 1.95 1.947      0.161    pass
========== ====== ============ ============ ========== ======== ========

The flat timing of the same layouts passes in both modes at both
corners, with a worst setup slack of +0.143 ns (``core_clk``, functional
mode, slow corner) and a worst hold slack of +0.078 ns (``bx_clk``, fast
corner, both modes).

2.2 Split of the insertion
--------------------------

The insertion and skew limits apply over all levels, so they bind the
sum of the top's trunk and the partition's own tree, and neither part
has a limit of its own. The plan divided the 5.1 ns at the slow corner
into 3.2 ns of trunk, 1.6 ns inside the partition and 0.3 ns of margin.

The split was last measured on partition route 7 and top route 11
(``make signoff`` at commit b42380f), and that measurement was not
repeated on routes 9 and 13. The trunk is the arrival at the input of
each partition's root clock buffer, which stands beside the clock pin
(for ``bx_clk`` the earlier of its two root buffers). The partition is
the rest of the way to its registers, as a range over all four
instances with the mean in parentheses. The figures were read in an
``sta`` session that links both levels as ``scripts/flat_design.tcl``
does, with the arrivals at the root buffers printed beside those at the
registers, one corner per session. The split of routes 7 and 11 is
given in the following table.

======== ====== ============ ====================
Clock    Corner Trunk (ns)   Partition from pin
                             (ns)
======== ====== ============ ====================
core_clk slow   2.45 to 2.50 1.47 to 1.79 (1.60)
bx_clk   slow   2.44 to 2.54 1.25 to 1.43 (1.35)
core_clk fast   1.23 to 1.25 0.64 to 0.81 (0.70)
bx_clk   fast   1.22 to 1.27 0.56 to 0.66 (0.63)
======== ====== ============ ====================

On routes 7 and 11 the trunk took 2.50 ns of the plan's 3.2 ns at the
slow corner, and the partition's latest register took its edge 1.79 ns
after the pin, 0.19 ns beyond the plan's 1.6 ns, with a mean of
1.60 ns. The shorter trunk more than pays for the partition. The
margins of routes 9 and 13, from the clock report of Section 2.1, are
given in the following table.

======== ====== ========= ========== ====== ==========
Clock    Corner Insertion Margin to  Skew   Margin to
                (ns)      5.1 ns     (ns)   0.6 ns
======== ====== ========= ========== ====== ==========
core_clk slow   4.336     0.764      0.457  0.143
bx_clk   slow   4.086     1.014      0.435  0.165
core_clk fast   2.112     2.988      0.283  0.317
bx_clk   fast   1.947     3.153      0.161  0.439
======== ====== ========= ========== ====== ==========

Skew is the tighter limit, with 0.143 ns of ``core_clk`` margin and
0.165 ns of ``bx_clk`` margin at the slow corner. At that corner most of
it is the spread inside one partition, the latest less the earliest
register of each instance in the clock report: 0.320 to 0.321 ns for
``core_clk`` and 0.252 to 0.264 ns for ``bx_clk``. The mean arrivals of
the four instances differ by at most 0.10 ns for ``core_clk`` and
0.07 ns for ``bx_clk``. The latest ``core_clk`` register is in
``u_sl0`` and the earliest is one of the top's own, 0.04 ns ahead of
the earliest partition register. The latest ``bx_clk`` registers are
the top's own, which the balance of Section 1.3 aims at the partition's
mean arrival, and the earliest are in ``u_sl3``. The trunk and the partition's tree
may therefore trade delay freely within the insertion margin, while a
change of either must keep the partition's spread, the difference
between the instances and the offset of the top's registers together
under 0.6 ns at both corners. The clock report of Section 3 holds both
limits.

The partition's own sign-off reads a later mean than the table of
routes 7 and 11, 1.838 ns for ``core_clk`` at the slow corner on
partition route 9 (1.803 ns on route 7), because its constraints drive
the clock pin with an ``sg13g2_buf_4``. On route 7 that driver and its
wire reached the root buffer 0.231 ns after the pin with a 288 ps edge,
where the top's trunk of route 11 delivered a 141 to 150 ps edge. The
sign-off figure is also the mean of the early and late arrivals, where
the tables above use the late ones. The partition's figures for chip
integration are given in the Concentrator chip integration notes,
Section 3.3.

3 Measurement scripts
=====================

Two scripts time both levels together, because sign-off counts only the
registers of the level under test. Each runs in ``sta`` from the
checkout root, with one corner and one mode per session. Each reads the
top's netlist and the partition's netlist, links the partition into
``u_sl0`` to ``u_sl3``, reads the top's parasitics and the partition's
once for each instance (``read_spef -path``), and reads the top's
constraints of the mode with ``::clock_tree_built`` set and clocks
propagated. Inputs default to the sign-off outputs of each level
(``build/signoff/LEVEL/layout/final.v`` and the corner's
``build/signoff/LEVEL/parasitics/*.spef``), and each can be given by
environment variable.

============================== ===========================================================================
Variable                       Meaning
============================== ===========================================================================
``CORNER``                     ``slow`` or ``fast``
``MODE``                       ``func`` or ``shift``
``TOP_DIR``, ``PARTITION_DIR`` sign-off output folder of each level
``TOP_NETLIST``, ``TOP_SPEF``  top netlist and parasitics, in place of those in ``TOP_DIR``
``PARTITION_NETLIST``          partition netlist, in place of the one in ``PARTITION_DIR``
``PARTITION_SPEF``             partition parasitics, in place of those in ``PARTITION_DIR``
============================== ===========================================================================

``scripts/clock_report.tcl`` prints the register count and the least,
mean and greatest arrival for each clock and level, then the insertion
and skew over all levels. It exits with 1 when a skew exceeds 0.6 ns, an
insertion exceeds 5.1 ns or a level has no clocked register, and with 2
when an input is missing.

``scripts/flat_timing.tcl`` prints the worst slack, the total negative
slack and the number of failing endpoints for setup and hold of each
clock, and the worst slack over all path groups, the reset recovery and
removal checks included. It exits with 1 on any negative slack and with
2 when an input is missing.

Both scripts were checked against a top netlist in which the clock pin
of ``u_sl3`` was moved from its leaf to a net three levels down the
top's own tree at leaf 3. At the fast corner, the skew of ``core_clk``
rose from 0.466 ns (pass) to 0.824 ns (fail), and the worst hold slack
of ``core_clk`` fell from 0.099 ns to -0.178 ns on 4 endpoints, so both
scripts exited with 1.

4 Flow steps
============

The partition's step replaces the stock tree step and writes
``4_1_cts.odb`` and ``4_cts.sdc`` into the results folder, so that the
stock ``cts`` target then only copies the database. The partition's
timing views must be written from that database or a later one, one
corner per session, before the top's step runs, because a view written
before the tree gives the clock pin the capacitance of the whole
unbuffered net (4.46 pF). The top's step reads those views and ``clock_latency.txt``
from the partition's results folder.

============================== ==============================================================================
Step                           Command, from the checkout root
============================== ==============================================================================
Partition tree                 ``RESULTS_DIR=build/superlayer/results/ihp-sg13g2/superlayer/base openroad -exit flow/clock/partition_cts.tcl``
Partition views                the level's abstract step on ``4_cts`` or a later database, one corner per session
Top trunks and trees           ``RESULTS_DIR=build/concentrator/results/ihp-sg13g2/concentrator/base openroad -exit flow/clock/top_trunk.tcl``
Skew and insertion             ``CORNER=slow sta -exit scripts/clock_report.tcl``, then ``CORNER=fast``
Flat timing                    ``MODE=func CORNER=slow sta -exit scripts/flat_timing.tcl``, for both modes and both corners
============================== ==============================================================================

Both tree steps take their inputs from the environment variables in the
following table, and otherwise from the default folders of each level.

===================== ==================================================================
Variable              Meaning
===================== ==================================================================
``RESULTS_DIR``       folder of the level's ``3_place.odb``, and of the written results
``PLATFORM_DIR``      qualified platform copy
``PARTITION_RESULTS`` top only, folder of the partition's views and ``clock_latency.txt``
``CLOCK_SDC``         constraints read before and after the tree
``CLOCK_SKIP_REPAIR`` 1 leaves setup and hold repair to a later step
``FLOW_ROOT``         checkout root, where the session does not start in it
===================== ==================================================================

The non-default rules are stored in the database, so the global router
applies them unaided. The router has no layer range for a single net,
so the trunks stay on Metal5 only by the router's own choice, and the
layer of every trunk net must be checked after global routing.

5 Runs
======

The figures of Section 2 come from partition route 9 and top route 13
(``make signoff`` from a clean checkout of commit 9ebfd13), except the
split of the insertion in Section 2.2, which comes from partition route
7 and top route 11 (``make signoff`` at commit b42380f). The clock-pin
slew that sign-off reads at the typical corner is 53.4 ps in the
partition and 106.9 ps in the top (at ``u_event_buffer.read_pointer[5]``),
against 53.3 ps and 56.0 ps on routes 7 and 11 and a limit of 150 ps.
The clock report ran in the functional mode at the slow and fast
corners, and flat timing in both modes at both corners. The typical
corner was not measured over both levels.
