==========================================
Partition clock tree by bands, routed
==========================================

1 Cause
=======

On top route 8 the flat ``core_clk`` skew over both levels is 0.869 ns
against the specification's 0.6 ns at the slow corner. The partition
registers arrive at 3.484 to 4.353 ns, the top's registers at 3.793 to
4.166 ns and the event SRAM clock pins at 3.973 to 4.079 ns, so the whole
miss lies in the partition's own tree. On partition route 4 that tree
spreads 0.719 ns around a mean insertion of 1.750 ns at the slow corner.
The earlier experiment with clock-gate copies and register roots by band
(run record "Partition clock tree, balance by bands") narrowed the spread
at placement but was never routed.

2 Fix
=====

The patch of that experiment applied unchanged to
``flow/clock/partition_cts.tcl``, which had not changed since. Its three
steps are now in the flow:

- every clock gate is placed at the centroid of its sinks in the band
  that holds most of them, and each further band gets a copy of the gate
  on the same clock, enable and test enable;
- the ungated ``core_clk`` registers of each band hang on a root buffer
  of their own (``sg13g2_buf_16``);
- after legalization every unit is brought within 0.06 ns of the mean
  register arrival, by bypassing a delay buffer or adding an
  ``sg13g2_buf_8``, and the step stops with FLW-92 if the mean moves by
  more than 0.06 ns.

On this placement the patch as written left one register 0.22 ns early
(``g_layer[2].u_matcher.flight_addr[2]`` at 1.662 ns against a mean of
1.878 ns). Its buffer also drove the trim buffers of its other loads, so
it was no longer a leaf, and only leaves were units. A register on a branch
net of a band tree is now a unit of its own, and the balance runs up to
8 rounds instead of 4, because the fourth round still made 10 changes.
The tree step's own lines on the final version were:

.. code-block:: text

   partition_cts: 184 clock gates placed at their sinks, 16 copies for sinks in another band
   partition_cts: 697 core_clk registers of band 1 under clock_band_root_1
   partition_cts: 557 core_clk registers of band 0 under clock_band_root_0
   partition_cts: 239 core_clk registers of band 2 under clock_band_root_2
   partition_cts: balance round 0, mean 1.866 ns, 63 changes
   partition_cts: balance round 7, mean 1.882 ns, 0 changes
   partition_cts: 8 delay buffers bypassed, 117 buffers added
   partition_cts: core_clk insertion from the pin 1.582 to 1.758 ns, mean 1.655, 4269 registers

3 Runs
======

The run started from the placed database of the clean build of commit
fcc66df (``3_place.odb`` and the results before it), which also gave the
before figures below. The tree, repair, global route, detailed route, ECO
and finishing stages ran from the stage rules' own commands in a scratch
build of the branch, at 4 threads (``NUM_CORES=4``) while the flow pins
8, so ``make`` will not repeat the run exactly. The tree script that ran
differs from the committed one only in a comment. The tree and its
repair took 2 minutes, global route 7, detailed route 66, the ECO's
reroute 46 and its last session 19.

``make grt-superlayer`` at the flow's 8 threads in a fresh clone of
commit 61ff26b took 10 minutes from synthesis to global route and
repeated the tree step's lines above (16 gate copies, the same band
roots, round 7 with 0 changes, 1.582 to 1.758 ns from the pin). Its
tree repair inserted 493 hold buffers and left setup +0.734 ns and hold
+0.080 ns, and global route inserted 152 hold buffers, had no overflow
and reported setup +0.043 ns and hold +0.079 ns. Detailed routing was
not run at 8 threads.

The arrivals were measured in a separate OpenROAD session per corner,
from the ``core_clk`` port with the constraints' port driver and the
tree marked built, at the clock pins of the 4,261 registers and the 8
SRAM clock pins. The tree stage used placement parasitics. The global
route stage ran the global route again in the session on
``5_1_grt.odb`` with the partition's layer settings. The routed figures
use the ECO's own extraction of each corner, before the ECO
(``eco_before``), after its reroute (``eco_rerouted``) and at its end
(``eco_after``, with ``6_final.odb``). The same session measured the
clean build's databases. On the clean build's
final database it reads a spread of 0.755 ns, where the sign-off of
partition route 4 read 0.719 ns on its own extraction.

The figures are given in the following table. Slack is at the slow
corner for setup and at the fast corner for hold, in ns, as the step's
own log reports it. The cell area is the final report's design area
less the four SRAMs (602,600 um2).

======================================== ===================== =====================
Figure                                   Before (fcc66df)      Bands
======================================== ===================== =====================
Tree, spread slow / fast                 0.535 / 0.404         0.175 / 0.215
Tree, mean insertion slow                1.808                 1.882
Tree repair, setup / hold                +0.835 / +0.080       +0.734 / +0.080
Tree repair, hold buffers                682                   493
Global route, spread slow / fast         1.286 / 1.070         0.556 / 0.365
Global route, mean insertion slow        1.917                 1.972
Global route repair, setup / hold        +0.158 / -0.008       +0.043 / +0.080
Global route repair, hold buffers        1                     152
Global route overflow                    0                     0
Routed, spread slow / fast               0.704 / 0.443         0.438 / 0.183
Routed, mean insertion slow              1.854                 1.918
Routed, setup / hold                     -0.645 / -0.028       -0.528 / -0.019
Routed, router violations, antenna nets  0, 0                  0, 0
ECO, cells added or resized (hold bufs)  165 (40)              200 (71)
ECO reroute, spread slow / fast          0.755 / 0.477         0.443 / 0.186
ECO reroute, mean insertion slow         1.840                 1.923
ECO reroute, setup / hold                +0.202 / +0.075       +0.116 / +0.064
ECO last report, setup / hold            +0.198 / +0.070       +0.110 / +0.075
ECO end, router violations, antenna nets 0, 0                  0, 0
Final, spread slow / fast                0.755 / 0.477         0.442 / 0.186
Final, mean insertion slow               1.837                 1.925
Cell area less the SRAMs (um2)           720,297               719,124
======================================== ===================== =====================

The patch as written (4 rounds, no branch registers) gave a spread of
0.323 / 0.215 ns at the tree, setup +0.038 ns and hold +0.080 ns with
156 hold buffers at global route, and was not routed.

At global route both trees have a few registers far out. In the clean
build the 32 word registers of ``g_layer[1].u_reorder.g_entry[1]`` reach
2.835 ns, and the hold repair of that stage stopped at -0.065 ns on the
same entry. With the bands the latest are the input-stage registers of
layer 0 at 2.336 ns, behind ``clock_band_copy_4``, a leaf copy whose
input net was routed with 0.295 pF and took 0.528 ns. Both tails shrink
once routed.

4 Open
======

The flat skew over both levels was not measured, since the top was not
built again on this partition. Shifted by the partition's own change
alone, the partition registers of top route 8 would arrive at about
3.69 to 4.24 ns, which with the top's 3.793 to 4.166 ns would give about
0.56 ns. That figure is an estimate and not a result. The mean insertion
rose by about 0.08 ns, and the share of 1.6 ns in the plan is still
missed.

The gate copies were checked on the final netlist with ``signoff run``
of a copy of the partition's configuration that names the scratch
results, ``--only lock,design,equiv,crossings``. Design, equivalence (6
of 6) and crossings (5 of 5) passed, and lock was not applicable outside
the project's home. Equivalence was compared with ``scan_en`` and
``test_mode`` at 0 and without the scan outputs, as the command notes.
``scripts/check_floorplan.py --chains`` passed on ``6_final.odb`` (5,615
scan flops on 5 chains, none with its scan enable off ``scan_en``), and
no withdrawn cell is in the final database or netlist. The sign-off
checks also passed on the global-route and ECO-reroute databases. On
those the floorplan script failed only its supply-pin item (3,714 and
4,176 pins off a supply net), as it does on the clean build's databases
of the same stages, because the finishing stage connects them.

The ECO's last session found 26 nets over the antenna ratio at first,
where the clean build's found one, and cleared them with 63 and then 3
diodes. Its last report gives setup +0.110 ns and hold +0.075 ns, so the
setup margin is 0.09 ns smaller than before.

The sign-off checks of slack, clocks, electrical limits, antennas,
routing, DRC, LVS and the benches, and the scan shift simulation, were
not run on the result. ``bx_clk`` is not
balanced by the step, and the balance aims at the slow corner only.
