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

The top's step (``flow/clock/top_tree.tcl``) finds the partitions, the
event SRAMs, the ports and the rows by query. Each clock leaves its port
at the southwest corner through a root buffer, rises along the west
edge into the band between the SRAM halos and the row cut under the
partitions, runs as a trunk east to the middle, and splits there into
an H-tree: a first level to the centre of each pair of partitions and a
second level into each partition's clock pin. Every trunk buffer is an
``sg13g2_buf_16``. Buffers stand every 1,000 um, and every 500 um on the
last branch into each partition pin, so that the pins see a sharp edge.
Each partition pin is 9 buffers from its port. A tap buffer
(``sg13g2_buf_8``) on each last branch drives the tree of the top's
registers nearest to that partition.

Each level of each clock has a lane of its own in the band, two rows
(7.56 um) apart: from the partition edge down, the branches into the
pins, the first H-tree level, the trunk and the taps, ``core_clk`` above
``bx_clk``, eight lanes in 60.48 um of the band's 96 um. The buffers are
fixed on their lane's row, in its orientation, before legalization and
stay fixed through the flow, so that the legalizer moves the cells
under them. The top lane is the highest row at least 10 um and one row
below the partitions' edge.

The lanes hold the buffers, not the wires: the router lays each Metal5
run where the congestion allows. The 34 trunk and H-tree nets (roots,
trunks, both H-tree levels) therefore keep a spacing rule through
routing, three times the minimum spacing on Metal5 and twice on Metal4,
at the default width. The global router lays every clock net of the
top on Metal4 and Metal5, so that branches of one level get the same
layers. The detailed router reaches the pins from below, and the last
branch into each partition pin runs mostly on Metal2 (50 to 70 um of
wire between its buffer, the tap buffer and the pin). The global router
may take the rule off a net to clear its congestion, and says so
(``GRT-0273``). ``scripts/check_clock_lanes.py``, run by ``make
signoff``, holds the routed top to this section: the rule on exactly
the 34 nets, its spacing to every other net's wires, vias and straps on
Metal4 and Metal5, no run below Metal4 longer than the band is high
(96 um), at least 90% of each net over 300 um on Metal4 and Metal5, and
every lane buffer on its lane.

The tree step estimates clock wires at 0.63 ohm/um and 0.110 fF/um, the
figures of an uncoupled Metal5 clock net of release 1.1, extracted at
the slow corner with the vias of its length counted in. The global
route's clock passes read Metal5 at the same figures and the vias at
the technology's resistance (20 ohm, 4 ohm for ``TopVia1``), ten times
the platform's figure; its repairs read the platform's figures.

Release 1.1 estimated the clock wires at the platform's Metal5 figures
(0.684 ohm/um, 0.0857 fF/um), with 2 ohm vias, and took the trunks'
double-width rule off before routing. The router then ran the trunks and
branches side by side and beside station data wires, and the extracted
partition pins came out 0.49 to 0.79 ns later than the global route's
estimate, the west ones 0.14 to 0.28 ns after the east ones, nearly all
from coupling (Top clock paths under three parasitic sources, Section
8). With the lanes and the rule the extracted pins lie within 0.11 ns of
the global route's estimate (Top clock on own lanes with a spacing rule,
Section 2).

1.3 Top registers
-----------------

The tree builder builds the trees under the trunk's leaves. It bounds a
leaf cluster by a diameter that it divides by the shorter side of the
sink region, so along the band of about 100 um under a partition a leaf
could stretch to about 1,600 um. In release 1.0 the register
``u_ul_tx.ul_data[11]`` at the west edge shared a leaf with seven
registers 800 to 1,000 um east of it, 818 um from its leaf buffer, and
the top ECO had to mend it. The tree step therefore moves the loads of
a leaf that lie more than 200 um from the median of its loads, west and
east apart, to a new buffer of the leaf's cell beside them. The new
buffer is driven from the leaf's input, so the loads keep the leaf's
depth. Branch buffers that the builder left with 16 loads, or that a
far group's buffer made the ninth load of, are split to eight. The
top's registers are then balanced by
``flow/concentrator/clock_passes.tcl``.
It walks each leaf downward and puts delay on every net as far as the
earliest register below it allows, aimed at the pin arrival plus the
partition's own insertion from ``clock_latency.txt``. The balance runs
again on global-route parasitics before the repair of that stage.

A register clocked directly from a net that also drives buffers or clock
gates would keep that net's early arrival, because the walk delays whole
nets. Such a register gets delay stages of its own beside it
(``delay_direct_registers`` in ``flow/concentrator/clock_passes.tcl``).
The top ECO (``flow/concentrator/eco_repair.tcl``) works on the extracted
wires of the routed database. It first gives every partition clock pin
more than 0.10 ns ahead of the latest pin of its clock delay stages of
its own, one at a time, and takes back a stage that would take the pin
past the latest pin, because the global route balances those pins only
on its own wire estimate. It then gives every register of the top more
than 0.45 ns ahead of the latest register of its clock ``sg13g2_buf_8``
stages of its own, and stops with an error if one is still early after
six. The same ECO gives a register more than 400 um from its leaf buffer
a buffer stage beside it. Every stage goes in ahead of the ECO's setup
and hold repair, which runs in the functional and the shift mode, and
the ECO deletes its database and stops if setup, hold or shift-mode hold
is negative after it.

On top route 16 (release 1.2) the tree step put 52 far groups on
buffers of their own and gave one register clocked from a branching net
(``u_trigger_admission.outstanding[3]``) a stage of its own, and the
global route's passes added 2 stages in the top's branches and 2 ahead
of the event SRAMs. The ECO found no register more than 400 um from its
leaf buffer, no partition clock pin 0.10 ns ahead of the latest pin of
its clock and no register 0.45 ns early, and added no clock stage. The
ECO's arrivals at the partition clock pins at the slow corner, on the
extracted wires of the routed database, are given in the following
table, with those of release 1.1 (top route 15) before its 7 pin stages.

======== ========= ============= =============
Clock    Instance  Route 16 (ns) Route 15 (ns)
======== ========= ============= =============
core_clk ``u_sl0`` 1.781         2.318
core_clk ``u_sl1`` 1.790         2.355
core_clk ``u_sl2`` 1.720         2.203
core_clk ``u_sl3`` 1.715         2.180
bx_clk   ``u_sl0`` 1.892         2.483
bx_clk   ``u_sl1`` 1.893         2.519
bx_clk   ``u_sl2`` 1.800         2.251
bx_clk   ``u_sl3`` 1.799         2.207
======== ========= ============= =============

On route 15 the ECO then found 421 of the top's registers more than
0.45 ns ahead of the latest register of their clock and gave them 548
stages. The cause of the early-register rule is recorded in Top clock:
early registers and the ECO's parasitics, Section 1.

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

The figures of this section come from partition route 12 and top route
16, the build of release 1.2 at commit 061bf57 (Concentrator release
notes, Section 1.1). They were read by
``scripts/clock_report.tcl`` on the sign-off runs' netlists and
extracted parasitics, linked flat. The report counts late rising
arrivals with the 5% derate of the functional mode, from the clock port
to every register clock pin of both levels, the SRAMs' included. The
arrivals at the registers of each level are given in the following
table. The top's column covers 4,087 ``core_clk`` pins, the four clock
pins of the two event SRAMs included, and 911 ``bx_clk`` registers.

======== ====== ============ =============== ============== ========= ======
Clock    Corner Top (ns)     Partitions (ns) Insertion (ns) Skew (ns) Result
======== ====== ============ =============== ============== ========= ======
core_clk slow   3.24 to 3.68 3.22 to 3.66    3.680          0.465     pass
bx_clk   slow   3.21 to 3.39 3.00 to 3.28    3.390          0.391     pass
core_clk fast   1.47 to 1.66 1.50 to 1.68    1.682          0.211     pass
bx_clk   fast   1.48 to 1.56 1.41 to 1.54    1.555          0.150     pass
======== ====== ============ =============== ============== ========= ======

The flat timing of the same layouts passes in both modes at both
corners, with a worst setup slack of +0.198 ns (functional mode, slow
corner) and a worst hold slack of +0.043 ns (fast corner, both modes).
Release 1.1 (routes 11 and 15) read 4.269 and 4.039 ns of insertion and
0.443 and 0.338 ns of skew at the slow corner.

2.2 Split of the insertion
--------------------------

The insertion and skew limits apply over all levels, so they bind the
sum of the top's trunk and the partition's own tree, and neither part
has a limit of its own. The plan divided the 5.1 ns at the slow corner
into 3.2 ns of trunk, 1.6 ns inside the partition and 0.3 ns of margin.

The split is measured by ``scripts/insertion_split.tcl``, which ``make
signoff`` runs at both corners on the same netlists and parasitics as
the clock report. A root buffer is a buffer on the net of a partition
instance's clock pin. The trunk is the late arrival at the input of the
instance's earliest root buffer, and the partition is the rest of the
way to every register clock pin of the instance, the SRAMs' included.
Both use the late rising arrivals and 5% derates of the clock report.
The split of partition route 12 and top route 16 over all four
instances, with the partition's mean in parentheses, is given in the
following table.

======== ====== ============ =============================== ============================
Clock    Corner Trunk (ns)   Partition from root buffer (ns) Spread in one partition (ns)
======== ====== ============ =============================== ============================
core_clk slow   1.73 to 1.80 1.48 to 1.86 (1.65)             0.373
bx_clk   slow   1.78 to 1.87 1.22 to 1.41 (1.29)             0.181
core_clk fast   0.83 to 0.86 0.66 to 0.82 (0.73)             0.157
bx_clk   fast   0.86 to 0.91 0.55 to 0.63 (0.58)             0.081 to 0.084
======== ====== ============ =============================== ============================

At the slow corner the trunk took 1.80 ns of the plan's 3.2 ns (2.38 ns
in release 1.1), and the partition's latest register took its edge
1.86 ns after its root buffer against the plan's 1.6 ns, with a mean of
1.65 ns. The margins of routes 12 and 16, from the clock report of
Section 2.1, are given in the following table.

======== ====== ============== ================ ========= ================
Clock    Corner Insertion (ns) Margin to 5.1 ns Skew (ns) Margin to 0.6 ns
======== ====== ============== ================ ========= ================
core_clk slow   3.680          1.420            0.465     0.135
bx_clk   slow   3.390          1.710            0.391     0.209
core_clk fast   1.682          3.418            0.211     0.389
bx_clk   fast   1.555          3.545            0.150     0.450
======== ====== ============== ================ ========= ================

Skew is the tighter limit, with 0.135 ns of ``core_clk`` margin and
0.209 ns of ``bx_clk`` margin at the slow corner. At that corner most of
the skew is the spread inside one partition, 0.373 ns for ``core_clk``
and 0.181 ns for ``bx_clk``. The mean arrivals of the four instances
differ by at most 0.07 ns for ``core_clk`` and 0.10 ns for ``bx_clk``,
the west ones later. For both clocks the latest register is one of the
top's own and the earliest is in ``u_sl3``. The top's ``bx_clk``
registers arrive 0.15 to 0.25 ns after the partitions' means, because
they are aimed at the partition's insertion from its tree step
(1.534 ns), which the extracted partition undercuts by about 0.25 ns. The trunk and the
partition's tree may therefore trade delay freely within the insertion
margin, while a change of either must keep the partition's spread, the
difference between the instances and the offset of the top's registers
together under 0.6 ns at both corners. The clock report of Section 3
holds both limits.

The spread inside one instance is the same by both scripts, because
taking away the trunk moves every register of the instance by the same
amount. Both read the same late, derated arrivals over the same
registers, and the top's registers never enter a partition's spread. The
two agree to the 1 ps of rounding, since the clock report prints the
earliest and latest arrival and the split their difference. The
root-buffer figures that release 1.0 carried from routes 7 and 11 were
smaller for ``bx_clk`` (0.165 to 0.176 ns against 0.252 to 0.264 ns in
the clock report of routes 9 and 13) for a reason of method. The
partition's ``bx_clk`` has two root buffers on its clock-pin net. A
delay buffer near the pin (``delaybuf_2_bx_clk``) drives the partition's
earliest registers, 74 on release 1.0, and the tree builder's root
(``clkbuf_0_bx_clk``) takes its edge about 0.13 ns later on the same net
and drives the other 1,280. Counting each register from the buffer that
drives it, or leaving out the 74, gives 0.156 to 0.160 ns at the slow
corner on the build of release 1.0, where counting all from the earlier
buffer gives the clock report's spread. Leaving out the derates or
taking early arrivals changes that spread by only about 5% each, so
neither explains the gap. The session of routes 7 and 11 was not kept,
so which variant it used cannot be shown, and its figures are not
carried forward. The insertion split counts every register from the
earlier buffer. ``core_clk`` has a single root buffer, so the methods
agree there (0.318 ns on routes 7 and 11, 0.320 ns on routes 9 and 13).
On routes 12 and 16 the ``bx_clk`` root buffers are
``delaybuf_1_bx_clk`` at 1.776 to 1.871 ns with an edge of 132 to 145 ps
and ``clkbuf_0_bx_clk`` at 1.859 to 1.954 ns with an edge of 256 to
271 ps at the slow corner.

The partition's own sign-off reads a later mean, 1.809 ns for
``core_clk`` at the slow corner on partition route 12, because its
constraints drive the clock pin with an ``sg13g2_buf_4`` where the top's
trunk delivers an edge of 111 to 117 ps. The sign-off figure is also the
mean of the early and late arrivals, where the tables above use the late
ones. The partition's figures for chip integration are given in the
Concentrator chip integration notes, Section 3.3.

3 Measurement scripts
=====================

Three scripts time both levels together, because sign-off counts only
the registers of the level under test: ``scripts/clock_report.tcl``,
``scripts/insertion_split.tcl`` and ``scripts/flat_timing.tcl``. Each
runs in ``sta`` from the checkout root, with one corner and one mode per
session. Each reads the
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

``scripts/insertion_split.tcl`` lists the root clock buffers of each
instance with their arrival and edge, then prints for each clock and
instance the register count, the SRAM clock pins among them, the trunk,
the edge at the root buffer, and the earliest, mean and latest register
arrival from the root buffer with their spread (Section 2.2). It exits
with 1 when an instance has no root buffer or no register of a clock,
or a clock-pin net drives anything but buffers, and with 2 when an
input is missing. It holds no limit.

``scripts/flat_timing.tcl`` prints the worst slack, the total negative
slack and the number of failing endpoints for setup and hold of each
clock, and the worst slack over all path groups, the reset recovery and
removal checks included. It exits with 1 on any negative slack and with
2 when an input is missing.

The clock report and flat timing were checked against a top netlist in which the clock pin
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
timing views for the top are the hand-off views of ``make views``,
written from the final database with the same extraction as the
partition's sign-off, one corner per session, and copied into the
partition's results folder. The top's step reads those views and
``clock_latency.txt`` from there.

============================== ==============================================================================
Step                           Command, from the checkout root
============================== ==============================================================================
Partition tree                 ``RESULTS_DIR=build/superlayer/results/ihp-sg13g2/superlayer/base openroad -exit flow/clock/partition_cts.tcl``
Partition views                ``make abstract-superlayer``, after the partition's final stage
Top trunks and trees           ``RESULTS_DIR=build/concentrator/results/ihp-sg13g2/concentrator/base openroad -exit flow/clock/top_tree.tcl``
Skew and insertion             ``CORNER=slow sta -exit scripts/clock_report.tcl``, then ``CORNER=fast``
Insertion split                ``CORNER=slow sta -exit scripts/insertion_split.tcl``, then ``CORNER=fast``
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

The spacing rule is stored in the database, so both routers apply it
unaided. The router has no layer range for a single net, so the trunks
stay on Metal5 only by the router's own choice. ``make signoff`` checks
the rule, layers and lanes after routing (Section 1.2).

5 Runs
======

The figures of Section 2 come from partition route 12 and top route 16
(the build of release 1.2 at commit 061bf57). The clock-pin slew that
sign-off reads at the typical corner is 40.8 ps in the partition and
61.0 ps (at ``u_event_buffer.read_pointer[4]/CLK``) in the top, against
40.8 ps and 54.3 ps on routes 11 and 15 of release 1.1 and a limit of
150 ps. The clock report and the insertion split ran in
the functional mode at the slow and fast corners, and flat timing in
both modes at both corners. The typical corner was not measured over
both levels.

Top route 17 (commit b3681d6, the lane buffers on their rows and fixed
through the flow, Top clock lanes checked after routing) gives over all
levels ``core_clk`` 3.719 ns of insertion and 0.470 ns of skew at slow
and 1.704 and 0.211 ns at fast, ``bx_clk`` 3.321 and 0.364 ns at slow
and 1.531 and 0.158 ns at fast, and a top clock-pin slew of 62.6 ps.
Its ECO added no clock stage.
