====================================================================
Partition routes 6 and 7: tree by bands and the pipelined mean-timer
====================================================================

1 Cause
=======

On partition route 5 the ``core_clk`` tree spread 0.719 ns at the slow
corner, which set the flat skew over both levels at 0.869 ns against
0.6 ns. The tree by bands (partition tree record, bands routed) was
merged into the flow after that route and had been routed only in a
trial at 4 threads. The mean-timer change of review finding R27 then
moved the partition's RTL, so both levels had to be built again.

2 Runs
======

Route 6 was ``make signoff`` in a fresh clone of commit 64b8753 at 8
threads. Global route gave the same wirelength as the 8-thread build of
the tree by bands (2,851,695 um), the detailed route left setup at
-0.528 ns, and after the ECO the partition had setup +0.110 ns and hold
+0.075 ns, with 26 antenna nets in the first check of the last ECO
session and 0 after it, as in the trial. The run was stopped by its
process group during the top's detailed route, because the RTL change
of R27 had landed and the run's results no longer stood for the design.
Its build folder was removed, so these figures come from the stage logs
read during the run.

Route 7 is ``make signoff`` in a fresh clone of commit b42380f (8
threads), the first build of the new RTL and of the tree by bands
through ``make``. The partition took 1 hour 55 minutes from synthesis
to its views: detailed route 40 minutes, the ECO's reroute 43, its
last session 14. The tree step's lines were:

.. code-block:: text

   partition_cts: 184 clock gates placed at their sinks, 10 copies for sinks in another band
   partition_cts: 719 core_clk registers of band 1 under clock_band_root_1
   partition_cts: 663 core_clk registers of band 0 under clock_band_root_0
   partition_cts: 249 core_clk registers of band 2 under clock_band_root_2
   partition_cts: balance round 5, mean 1.860 ns, 0 changes
   partition_cts: core_clk insertion from the pin 1.571 to 1.742 ns, mean 1.645, 4407 registers
   partition_cts: bx_clk insertion from the pin 1.304 to 1.649 ns, mean 1.574, 1354 registers

The stage figures of route 7 are given in the following table.

=============================== ============ ============ =============
Stage                           Setup (ns)   Hold (ns)    Other
=============================== ============ ============ =============
Tree repair                     +0.448       +0.080       532 hold buffers
Global route                    +0.267       +0.080       overflow 0, 68 hold buffers
Detailed route                  -0.193       +0.001       0 violations, TNS -0.649 ns
ECO, extracted                  +0.120       +0.065       213 cells added or resized, 14 diodes
ECO, last session               +0.097       +0.064       24 antenna nets, then 0
=============================== ============ ============ =============

3 Routing fault
===============

The ECO's reroute session (``flow/superlayer/eco.tcl``), which routes
every signal net again from new guides, stalled at 36 violations for 60
rounds, all Metal5 shorts of one net against the supply straps.

::

   [INFO DRT-0199]   Number of violations = 36.
   Viol/Layer      Metal5
   Short               36

The net is ``net1196``, from the input buffer of ``time_bx[2]`` at the
south edge (x 322 um, y 30 um) to ``entry_bx[2]`` in the north row of
the logic band (y 1,062 um), with two antenna diodes at the register
that the ECO's antenna repair added. The last ECO session routed three
other nets again and ran its 30 rounds from 169 violations to 84, and
the stage went on to fill, streaming and the views, because neither
session checks the router's leftovers. Sign-off found 10 Metal4 and 33
Metal5 shorts of ``net1196`` with VDD and VSS and LVS reported the
short between the supplies and the net.

::

   FAIL  routing      4 of 7 items passed
           fail rules/Short/Metal5: 33 ... VDD and net1196 at 309.260 204.540 um ...
   FAIL  lvs          9 of 10 items passed
           fail shorts: 1 shorts: VDD [...] with VSS [...] with net1196 [input1197/X (324.00, 32.13)]

The detailed route of the flow had ended with 0 violations, so the
shorts come from the ECO, which removes every signal wire and routes
again from the guides of its incremental global route (5 congestion
rounds, congestion allowed). The net crosses both SRAM rows and the
logic band, and its new guide ran over the south SRAM row, where only
Metal4 and Metal5 are free and the supply straps cross it.

4 Fix and what was tried
========================

The last ECO session now reads the router's report of its last
detailed route, or of the reroute session when it routed nothing, and
stops with an error when violations are left (commit 9e5cc57). The
lines were run alone on the reports of route 7 and of route 5.

===================================== ==========================================================
Report                                Result
===================================== ==========================================================
Route 5, ``5_5_eco_drc.rpt``          clean
Route 7, ``5_4_eco_drc.rpt`` only     ``eco: 36 router violations left in 5_4_eco_drc.rpt``
Route 7, ``5_5_eco_drc.rpt``          ``eco: 84 router violations left in 5_5_eco_drc.rpt``
===================================== ==========================================================

A scratch rerun of the last session on route 7's reroute (6 threads)
added the nets named in the reroute session's report to the nets that
are routed again, with an earlier form of the same stop. ``net1196``
got a new guide and wires, but the router again ended with shorts of the
net against the straps (42 after its 30 rounds, 92 after the antenna
rounds), and the stop ended the session.

::

   eco: net1196 left with router violations
   Error: eco_finish.tcl, 241 eco: 92 router violations left in 5_5_eco_drc.rpt

That step was therefore not kept. The net needs a route around the SRAM
rows, through the channel or the sides, which the ECO's global route
did not find. Keeping the time station registers next to their ports
or restoring the flow's own wires of untouched nets would avoid it, and
neither was tried.

5 Sign-off
==========

``signoff run signoff/superlayer.toml -j 4 --record``, run by ``make
signoff`` beside the top's build, ended ``SIGNOFF FAIL superlayer (not
signed off): 25 passed; failed: routing, lvs``. Lock read N/A in the
clone. The results are given in the following table against partition
route 5.

======================== ================================ ================================
Check                    Route 5 (3f93594)                Route 7 (b42380f)
======================== ================================ ================================
setup (func, slow)       +0.198 ns                        +0.097 ns
hold (fast)              +0.070 ns                        +0.064 ns
partition clock skew     0.719 ns                         0.303 ns
core_clk mean arrival    1.750 ns                         1.803 ns (plan 1.6 ns)
clock-pin slew           41 ps                            53.3 ps
routing                  pass                             fail, 43 shorts of ``net1196``
lvs                      pass                             fail, one short (same net)
drc (deck, extra rules)  pass, 0 markers                  pass, 0 markers
IR drop                  0.056%                           0.052%
mutants                  25 of 30 (open)                  26 of 30, 18 of 20 (pass)
coverage                 98.7% / 98.2%                    99.2% / 98.0%
cells (synthesis)        35,512                           36,377
utilization with SRAMs   72.3%                            72.9%
power, workload          26.0 mW                          28.2 mW
======================== ================================ ================================

The deck passed although the layout has shorts, because the shorts lie
between a signal and the supplies, which the deck's spacing rules do
not see. The router's own check and LVS found them. Every other check
passed, so with the net routed clean the partition would be signed off.
The run used the bench of commit b42380f, before the partition bench's
runs ``candidates`` and ``dense_burst +track`` were added.
