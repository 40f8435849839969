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
Leaf cluster diameter            100 um
Distance between buffers         200 um
Non-default rule                 double width and spacing on Metal2 to Metal5, on every net that drives only buffers
Withdrawn cells                  ``set_dont_use`` from the qualified-cell list
================================ ==============================================================

The tree builder does not balance gated branches against free ones. It
is followed by two corrections. A clock gate whose output slew exceeds
0.2 ns gets an ``sg13g2_buf_8`` beside it. Registers that arrive more
than 0.25 ns before the 95th percentile of their clock then get an
``sg13g2_buf_4`` ahead of them, one for each group on one driver, in up
to three rounds.

The constraints are then read again with ``::clock_tree_built`` set, so
that the port budgets count from the mean arrival of the built tree.
Setup and hold are repaired (hold margin 0.1 ns) at the slow and fast
corners. The step writes the mean insertion from the clock pin to the
registers at the slow corner into ``clock_latency.txt``, which the top
reads.

1.2 Top trunk and H-tree
------------------------

The top's step (``flow/clock/top_trunk.tcl``) finds the partitions, the
event SRAMs, the ports and the rows by query. Each trunk runs in the band
between the SRAM halo and the row cut under the partitions, one row
apart for the two clocks, so that ``core_clk`` and ``bx_clk`` never
share a track. Every trunk buffer is an ``sg13g2_buf_16``, and the
spacing is at most 500 um. The trunk nets carry a non-default rule of
double width and spacing on Metal5.

The segments of each trunk are given in the following table. The
lengths are the placed ones for the current floorplan (partition pitch
1,492.26 um).

======================================== =========== ======================
Segment                                  Length (um) Buffers on each branch
======================================== =========== ======================
Port to root buffer at the core edge     15          1
Up the west edge and east to the middle  3,370       7
Middle to each pair centre               1,492       3
Pair centre to each partition pin        746         2
======================================== =========== ======================

Every partition pin is therefore 13 buffers and the same wire length
from its port. The H-tree branches are placed symmetrically, so that the
only difference between pins comes from legalization.

1.3 Top registers
-----------------

Each leaf also drives a tap buffer (``sg13g2_buf_8``) for the top's
registers, clock gates and event SRAMs, each of which joins the tap of
the nearest partition pin. The tree builder then builds a tree below
each tap and below each gate on it, and nothing above. A clock gate
whose output slew exceeds 0.2 ns then gets an ``sg13g2_buf_8`` beside
it, as in the partition.

The top's registers are balanced against the partition's tree in three
steps, with arrivals at the slow corner.

#. A chain of ``sg13g2_buf_4`` ahead of each tap places the 90th
   percentile of the tap's registers 0.1 ns after the partition's mean
   (pin arrival plus the figure in ``clock_latency.txt``).
#. A gate whose registers still arrive more than 0.25 ns after that mean
   takes its clock from the leaf itself.
#. Registers more than 0.15 ns before that mean get an ``sg13g2_buf_4``
   ahead of them, in up to five rounds.

The constraints are then read again with ``::clock_tree_built`` set, and
setup and hold are repaired.

2 Budgets and measured figures
==============================

The figures below are estimates. They come from the placed databases
after the tree steps, with wire parasitics estimated from placement
(the platform's clock wire in the partition, Metal5 for the top's clock
nets), the partition's netlist linked flat four times, and the partition
timing view written from its tree. Skew and insertion are taken on the
late arrivals at every register clock pin of one corner, so the 5%
derates do not widen the skew. Figures at the fast corner use the fast
libraries at 1.32 V and -40 C.

The insertion at the slow corner is compared with its budget in the
following table.

================================= =========== ============= =============
Part                              Budget (ns) ``core_clk``  ``bx_clk``
================================= =========== ============= =============
Trunk and H-tree, port to pin     3.2         1.82 to 1.85  1.86 to 1.89
Partition, pin to registers       1.6         1.57 to 1.93  1.35 to 1.65
Margin                            0.3
Insertion, worst register         5.1         4.13          4.03
================================= =========== ============= =============

The partition tree takes up to 0.33 ns more than its budget, and the
trunk 1.3 ns less, so the insertion limit is met with 0.97 ns to spare.

The skew over every register of both levels is given in the following
table, with the limit of 0.6 ns.

========== ====== ============ ============ ============ ========
Clock      Corner Top (ns)     Partitions   All (ns)     Result
========== ====== ============ ============ ============ ========
core_clk   slow   3.40 to 4.13 3.39 to 3.77 0.748        fail
core_clk   fast   1.56 to 2.02 1.65 to 1.98 0.466        pass
bx_clk     slow   3.12 to 4.03 3.21 to 3.54 0.909        fail
bx_clk     fast   1.43 to 2.24 1.67 to 1.88 0.806        fail
========== ====== ============ ============ ============ ========

The four partitions agree within 0.06 ns, and each partition's own
spread is 0.33 ns (``core_clk``) and 0.27 ns (``bx_clk``) at the slow
corner. The misses come from the top's own registers. About 15
registers of the credit FIFOs in ``u_event_builder`` and 65 of
``u_bx_timer.u_time_fifo`` arrive up to 0.4 ns (``core_clk``) and
0.5 ns (``bx_clk``) after the latest partition register. The registers
of one time FIFO word lie up to 1.3 mm apart, on both sides of an event
SRAM, so neither its gate nor the tree behind it can be near all of
them. At the fast corner the delay chains
and early-register buffers, set at the slow corner, scale less than the
partition's tree, and the top's earliest ``bx_clk`` registers lead by
0.25 ns.

The flat setup and hold figures of the same run are given in the
following table, as worst slack in ns over both clocks and every path
group.

====== ====== ========== ==========
Mode   Corner Setup      Hold
====== ====== ========== ==========
func   slow   -2.182     0.117
func   fast   2.044      0.087
shift  slow   -4.691     0.117
shift  fast   1.504      0.087
====== ====== ========== ==========

The setup misses lie in the top's own logic, outside the clock network.
In the functional mode they are 50 endpoints of ``core_clk``, the worst
in ``u_cfg_master`` and ``u_event_builder``. In the shift mode they are
the enables of the clock gates of ``u_bx_timer.u_time_fifo`` (-4.69 ns
against the 8.51 ns bound), reached from ``core_rst_n`` through the
test-mode bypass, whose last gate (``sg13g2_nor3_1``) drives 0.40 pF
with a slew of 7.6 ns.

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
(``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/CORNER.spef``), and each can be given
by environment variable.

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

The figures of Section 2 come from one run of both tree steps on the
placed databases of both levels, with the views of the partition written
from its tree step. The following was not done in that run:

* routing and extraction, so every figure is an estimate from placement,
* the typical corner,
* a top whose own setup paths meet timing.
