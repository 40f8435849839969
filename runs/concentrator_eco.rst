=======================
Top post-route ECO
=======================

1 Cause
=======

Top route 6 missed two sign-off items after its detailed route (Top
routes 5 and 6 on the rebuilt partition, Section 2). Hold at the fast
corner was -0.005 ns in both modes from ``dl_frame[7]`` to
``u_dl_decoder.frame[7]``, and flat timing over both levels read
-0.025 ns there and at ``dl_frame[3]``. The data inputs 22 and 21 of event
SRAM 1 had a slew of 0.649 and 0.620 ns against the SRAM's 0.595 ns at
the slow corner. Both are left by routing, and the top had no stage
after it to repair them.

2 Stage
=======

The ECO stage runs between routing and the final stage in two sessions.
The first (``flow/concentrator/eco_extract.tcl``) extracts the router's
``5_3_fillcell.odb`` and writes the slow and fast parasitics with 1.12
and 0.88 times the nominal capacitance, as sign-off does. The second
(``flow/concentrator/eco.tcl``) reads the same database and those
parasitics, repairs slew, setup and hold in the functional mode and hold
in scan shift, legalizes only the added cells, puts back the plain fill,
routes only the changed nets again, repairs antennas with diodes and
writes ``5_route.odb`` before its own final extraction. Each corner reads
the partition's view of that corner, and the session stops if the fast
clock-to-output of a partition is not below the slow one. That check
stopped the session as intended on a probe that gave the fast corner the
slow partition view.

The margins are the flow's setup margin (0.05 ns) and hold margin
(0.08 ns), and 20% on slew and capacitance. On route 6 the ECO's timer
read the same setup slack (+0.173 ns) and slews (0.649 and 0.620 ns) as
sign-off, and hold 0.011 ns better at ``dl_frame[7]`` (+0.006 against
-0.005 ns). Flat timing reads that path a further 0.020 ns worse, so the
hold margin keeps about 0.05 ns in hand. The resizer sees the nets that
it changes without wires (EST-0027), so the slew margin stands for their
routed length.

3 Incremental reroute
=====================

A first version of the stage extracted and repaired in one session. Its
detailed route stopped at once on wires of untouched nets at the SRAM pin
edge and the ports:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1.92, 238.56) end=(18.72, 238.98), layer Metal3 on net ul_data[9]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(117.36, 249.9) end=(117.12, 250.32), layer Metal2 on net net459

With the 2,443 nets whose wires begin on an extended point also routed
again, the router found 391,158 violations in its first round, and
392,118 with the guides of the kept nets cleared. Both runs were
stopped. A probe showed the cause. ``extract_parasitics`` rewrites the
routed wires in memory, merging their paths and dropping the router's
minimum-area patches, and the wire entries of the design fell from
1,028,283 to 209,944. The same database read back without extraction
and given to ``detailed_route`` had 0 violations after its first round.
The extraction therefore runs in a session of its own, and the session
that routes writes its database before it extracts. No full reroute is
needed at the top.

Both sessions of the partition's ECO extract before they route, which
may explain the DRT-1010 stop recorded for its first session. That was
not examined here.

4 Run
=====

The stage ran on copies of route 6's work area and partition route 3's
views, in a clone of commit 90306f0 with the ECO scripts, at 6 threads.
Its two sessions and the final stage were run by hand with the stage
rules' own commands. The steps are given in the following table.

======================= ======== ==============================================
Step                    Time     Outcome
======================= ======== ==============================================
extraction session      51 s     parasitics of the routed database
ECO session             746 s    8 buffers for 5 slew and 3 fanout misses, 16
                                 hold buffers for 17 endpoints, no setup or
                                 shift-mode repair, 48 nets routed again
detailed route          4 min    471, 73, 37 and 0 violations in four rounds
antenna round           4 min    7 nets, 7 diodes, 289 to 0 violations in four
                                 rounds, then no antenna violation
final stage             191 s    GDS merged with the partition's
sign-off (4 jobs)       269 s    slack, electrical, clocks and routing only
======================= ======== ==============================================

The figures before and after the ECO are given in the following table.
Sign-off figures are from ``signoff run signoff/concentrator.toml -j 4
--only slack,electrical,clocks,routing`` on each layout.

============================ ===================== =====================
Figure                       Route 6               Route 6 with the ECO
============================ ===================== =====================
setup (func, slow)           +0.173 ns             +0.176 ns
hold, worst (all modes)      -0.005 ns (fast)      +0.081 ns (slow),
                                                   +0.083 ns (fast)
worst SRAM input slew (slow) 0.649 ns, A_DIN[22]   0.519 ns, A_DIN[14]
router violations            0                     0
antenna violations (router)  0                     0
clock-pin slew               94.9 ps               95.4 ps
cells added                                        24 buffers, 7 diodes
============================ ===================== =====================

Every slack and electrical item passed. Both checks still fail, because
the pending rows for the top's slack and electrical items no longer have
a miss under them. Routing and clocks passed.

5 Flat timing
=============

``scripts/flat_timing.tcl`` ran on the ECO's sign-off netlist and
parasitics with those of partition route 3's sign-off run. Its figures
are given in the following table.

=================== ============ ============ ============ ============
Figure              func, slow   func, fast   shift, slow  shift, fast
=================== ============ ============ ============ ============
setup               +0.176 ns    +2.693 ns    +1.028 ns    +5.249 ns
hold                +0.145 ns    +0.065 ns    +0.145 ns    +0.065 ns
=================== ============ ============ ============ ============

Route 6 read -0.025 ns of flat hold at the fast corner and -0.002 ns at
the slow one, only at ``dl_frame`` inputs. Another run emptied the
partition's sign-off folder 46 s after the last of these four runs had
started and checked its inputs, so the clock report could not be run
afterwards.

6 Not checked
=============

The DRC deck, LVS, the antenna deck, IR drop, power, equivalence and the
gate-level benches were not run on this layout, and neither were the
scan shift simulation and the clock report. The layout lies in a scratch
work area, so ``make signoff`` has not built it. The committed scripts
differ from the run's only in their comments.
