===================================================
Partition: nets over the SRAM rows and the ECO route
===================================================

1 Cause
=======

Partition route 7 failed sign-off on 43 shorts of ``net1196`` with the
supply straps over the south SRAM row (partition route 7 record). Two
questions followed: which nets cross the SRAM rows at all, and why the
flow's own detailed route had kept them off the SRAMs while the ECO did
not.

2 Nets that cross the rows
==========================

A scratch script read route 7's placed database (``3_place.odb``) and
counted every signal net with pins both below and above an SRAM row.
It then read the routed databases and measured the signal wire that
lies inside an SRAM's outline, by layer.

=============================== ================= =================
Database                        South row         North row
=============================== ================= =================
Nets crossing the row (placed)  257               209
Of those, pins clear of channel 413 over both rows
=============================== ================= =================

The second line counts nets whose pins all lie west or east of the
channel, so that a straight route would pass over an SRAM. The wires
over the SRAMs were measured as follows.

=================================== ============================================
Routed database                     Signal wire inside an SRAM outline
=================================== ============================================
``5_2_route.odb`` (flow's router)   Metal2 only, 276 um on 1,365 nets (pin access)
``6_final.odb`` (after the ECO)     the same, plus Metal5 796 um on 4 nets and
                                    Metal4 13 um on 1 net
=================================== ============================================

The flow's router took every crossing through the 60 um channel. Over
an SRAM, Metal3 is the macro's own obstruction and about 95% of Metal4
is obstruction or supply pin (from the kit's SRAM abstract), and the
SRAM grid's straps take a quarter of Metal5. The global router still
counted tracks there (433,084 Metal5 resources in all), and the ECO's
incremental global route, which allows congestion, used them for four
nets when the channel was full. The detailed router could only short
``net1196`` to the straps.

3 Fix: keep-outs over the SRAMs
===============================

``flow/superlayer/sram_keepout.tcl`` runs after the power grid and
closes Metal4 and Metal5 to signal wires over every SRAM (commit
3390857), and the floorplan check holds the rule on every database it
reads (commit b03f67a): both keep-outs over each SRAM, no signal wire
above Metal2 over an SRAM, and no more nets crossing a row than the
channel has Metal2 and Metal4 tracks (288). On route 7's final database
the check fails as it should:

::

   FAIL Metal4 routing keep-out over 0 of 4 SRAMs
   FAIL Metal5 routing keep-out over 0 of 4 SRAMs
   FAIL 4 signal nets with wires over an SRAM above Metal2 _00153_ g_layer\[1\].hit_word\[22\] g_layer\[3\].u_input.stage1_width\[3\] net1196
   PASS SRAM row at y 163 um: 279 nets cross it, 288 vertical tracks in the channel (97%)
   PASS SRAM row at y 820 um: 235 nets cross it, 288 vertical tracks in the channel (82%)

A trial of commit 3390857 through global route (scratch clone, 8
threads) then gave the following figures against route 7.

=============================== ============== ==============
Figure                          Route 7        Keep-out trial
=============================== ============== ==============
Nets crossing south / north row 279 / 235      273 / 205
Metal5 resources                433,084        406,353
Metal4 resources                417,580        417,580
Global route overflow           0              0
Wirelength                      2,898,063 um   2,947,221 um
Setup after the route's repair  +0.267 ns      +0.010 ns
=============================== ============== ==============

Metal4 over the SRAMs had no resources before, so the keep-out changed
Metal5 alone. The placement differs because the routability-driven
placer sees the keep-outs, and the setup figure after the global
route's repair moved with it. Nothing was routed in this trial.

4 The ECO routes only what it changed
=====================================

The ECO used to remove every signal wire and route the whole partition
again (43 minutes on route 7), because an incremental detailed route
had stopped on ``DRT-1010`` at the router's planar access wires. The
top's ECO record showed the cause: extraction rewrites the routed
wires in memory. The partition's ECO now extracts the router's database
in a session of its own, and the repair session reads those parasitics
and removes only the wires of nets at added or resized cells and of
nets that gained or lost pins (commit 480bc9f).

The new stage ran on a copy of route 7's ``5_3_fillcell.odb`` with the
keep-outs added, at 4 threads. The repair found the same misses as
route 7's ECO (setup -0.193 ns, hold +0.001 ns, 2 slew and capacitance
violations) and changed the same 213 cells. The first form placed
antenna diodes on the new guides before the detailed route, and the
router stopped:

::

   [ERROR DRT-1231] Pin clkbuf_leaf_13_clock_band_root_0_net/X does not have access point

With the diodes left to the last session, as in the top's ECO, the
detailed route converged.

::

   eco: 213 cells added or resized
   eco: 595 nets routed again
   [INFO DRT-0199]   Number of violations = 3856.
   [INFO DRT-0199]   Number of violations = 581.
   [INFO DRT-0199]   Number of violations = 483.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.

=============================== ======================= =======================
Step                            Full reroute (route 7)  Incremental (trial)
=============================== ======================= =======================
Nets routed again               39,009                  595
ECO session                     43 min at 8 threads     8 min at 4 threads
Router violations at its end    36 (Metal5 shorts)      0
=============================== ======================= =======================

The trial's last session, which repairs SRAM input slews, antennas and
fill, is given in Section 5. A full build with both changes is
``make signoff`` at commit 480bc9f (partition route 8 record).

5 Last session of the trial
===========================

The last session (``eco_finish.tcl``, unchanged) resized the drivers of
three SRAM data inputs past 90% of their slew limit (``A_DIN[6]`` of
layer 1 at 0.773 ns), routed 7 nets again, and took three antenna
rounds (11 and 3 diodes), each ending with 0 router violations. The
stage ran 35 minutes at 4 threads from the first extraction to
``5_4_eco.odb``, against 57 minutes at 8 threads for route 7's two
ECO sessions.

=============================== ============== ==============
Figure (ECO's own extraction)   Route 7        Trial
=============================== ============== ==============
Setup after the ECO             +0.097 ns      +0.127 ns
Hold after the ECO              +0.064 ns      +0.080 ns
Router violations at the end    84             0
Antenna violations              0              0
=============================== ============== ==============

The floorplan check on the trial's ``5_4_eco.odb`` passes, with both
keep-outs over every SRAM and no signal wire above Metal2 over one.
The trial was not streamed, extracted for sign-off or signed off.

6 Review of the rule
====================

A review of the changed floorplan (requirements and Section 8.1 alone)
measured the rule on an older partition build whose detailed route was
clean, and showed that the first form of the capacity count failed it
(``312 nets cross it, 288 vertical tracks``). The count had three
faults: two tracks a layer at the channel's edges lie within 0.07 and
0.10 um of the SRAMs and were never used, every macro pin stood at the
SRAM's centre, so 20 write-data nets that cross the north row were
missed, and the core margins, where the router took 67 crossings of the
south row, were left out. The check now counts tracks that clear an SRAM
and the die edge by 0.31 um, in the channel and both margins (376), with
each macro pin at its own position (review finding R33).

=============================== ============== ============== ==============
Database                        South row      North row      Check
=============================== ============== ============== ==============
Route 7, placed                 269 (72%)      214 (57%)      fails, no keep-outs
Route 7, final                  279 (74%)      235 (62%)      fails, 4 nets over SRAMs
Route 8, placed                 273 (73%)      205 (55%)      passes
Older build, routed clean       312 (83%)      248 (66%)      fails, no keep-outs
=============================== ============== ============== ==============

``make signoff`` at commit 480bc9f runs the first form of the check on
its final database.

The nets that cross a row on partition route 8's placed database, with
their row, pin count and half-perimeter, are listed in
``superlayer_crossings.csv`` beside this record, generated by
``scripts/check_floorplan.py superlayer 3_place.odb --crossings=FILE``
(478 rows, 30 of them clock nets).
