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

The clock pins of the event SRAMs share leaf nets with clock gates, so
the walk above stops at the gated registers and leaves them early.
Each SRAM's early pins on one net therefore get a chain of
``sg13g2_buf_8`` of their own, placed 15 um outside the SRAM's pin edge
and aimed at the mean arrival of the top's registers. The chain is
built at the tree step and topped up on global-route parasitics.

2 Measured figures
==================

The budgets at the slow corner are 3.2 ns for the trunk, 1.6 ns inside
the partition and 0.3 ns of margin against the 5.1 ns insertion limit.
The figures below come from the top's route 11 and partition route 7,
built by one ``make signoff`` with the balance by band of Section 1.1,
from the sign-off runs' netlists and extracted parasitics linked flat
by ``scripts/clock_report.tcl``. The arrivals at the registers of each
level, from the clock ports, are given in the following table. The
top's column includes the clock pins of the two event SRAMs.

========== ====== ============ ============ ========== ======== ========
Clock      Corner Top (ns)     Partitions   Insertion  Skew     Result
                               (ns)         (ns)       (ns)
========== ====== ============ ============ ========== ======== ========
core_clk   slow   3.91 to 4.26 3.91 to 4.28 4.283      0.376    pass
bx_clk     slow   3.88 to 4.09 3.70 to 3.97 4.089      0.390    pass
core_clk   fast   1.85 to 1.99 1.87 to 2.06 2.062      0.216    pass
bx_clk     fast   1.82 to 1.92 1.78 to 1.92 1.924      0.140    pass
========== ====== ============ ============ ========== ======== ========

Inside the partition the ``core_clk`` registers arrive 1.803 ns after
the partition's clock port on average at the slow corner, with a spread
of 0.303 ns (partition route 7 sign-off), against 1.750 ns and 0.719 ns
without the balance by band (route 5, over all levels 0.869 ns at slow).
The mean exceeds the partition's 1.6 ns share, while the insertion over
all levels stays 0.82 ns inside its limit. The flat timing of routes 11
and 7 passes in both modes, with setup +0.097 ns and hold +0.058 ns.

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

The figures of Section 2 come from routed and extracted layouts of both
levels (top route 10, partition route 5). The clock-pin slew that
sign-off reads at the typical corner was 41 ps in the partition and
140.8 ps in the top (route 7: 128.6 ps). The script ran at the slow and
fast corners in the functional mode only, and the typical corner was
not measured over both levels.
