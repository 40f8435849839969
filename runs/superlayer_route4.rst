======================================
Partition route 4: ECO on the reroute
======================================

1 Cause
=======

Partition route 3 missed two sign-off checks after its ECO. Three
layer-1 SRAM data inputs read 0.60 to 0.62 ns of slew against the
SRAM's limit of 0.595 ns, and the DRC deck found one M2.b notch
(0.21 um) between a Via1 pad and a wire end of net ``_14974_``. Both
came from the ECO's full reroute. The first session's repair had
estimated the SRAM nets shorter than they were routed, and the router's
own checker does not see a notch of one net.

2 Fix
=====

The ECO's second session was split in two (commits 90306f0, 72c7eab,
85f1a0a).

- A session of its own extracts the rerouted database. In a trial,
  extraction and detailed routing in one session stopped with DRT-1010,
  because the extraction rewrites the router's access wires at the SRAM
  pins.
- The last session reads those parasitics and resizes every buffer that
  drives an SRAM input past 90% of its limit to ``sg13g2_buf_8``. The
  nets at resized cells and the nets listed in
  ``flow/superlayer/eco_reroute.txt`` (the notched net) are routed again
  by an incremental global and detailed route. Antennas, fill and
  figures follow as before.

A first trial that ran ``repair_design`` on the extracted nets inserted
three buffers elsewhere and left the SRAM inputs as they were, since the
resizer estimates the nets that it checks.

The reroute session repeated route 3's database bit for bit, so route 4
differs from route 3 only in the last session. It ran in the clean
checkout of route 3 at 8 threads: reroute 30 minutes, extraction 1,
last session 18, finishing and views 5.

========================================= ============= =================
Step of the last session                  Route 3       Route 4
========================================= ============= =================
SRAM inputs over 90% of the limit         not checked   4, resized
Nets routed again before the antennas     none          9
Router violations after that route        not run       0
Antenna rounds, diodes                    1, 64         3, 69 (64, 4, 1)
Nets left over the antenna ratio          0             1
========================================= ============= =================

3 Sign-off
==========

``signoff run signoff/superlayer.toml -j 3 --record`` ran on the result
(``build/signoff/superlayer`` of the clean checkout, 42 minutes). The
results are given in the following table.

=========== ============================== ==============================
Check       Route 3                        Route 4
=========== ============================== ==============================
slack       setup +0.203 ns, hold +0.075   setup +0.197 ns, hold +0.070
electrical  3 SRAM inputs at 0.604 to      pass
            0.621 ns
drc         one M2.b notch                 pass (0 markers)
antenna     pass                           1 net at a ratio of 215
                                           against 200
lvs, routing, clocks, ir, power,
coverage    pass                           pass
mutants     25 of 30                       25 of 30
=========== ============================== ==============================

The electrical and drc checks failed only on their pending rows, which
were then removed.

4 Open
======

The antenna miss is on ``g_layer[0].u_buffer.readout_read_addr[6]`` at
the input of ECO hold buffer ``hold15193``. Its Metal2 piece to that
pin reads a cumulative ratio of 215. Each antenna round placed one more
diode on the net, but no site was free beside the buffer, so the three
diodes lie 15 to 45 um to the north and join the net above that piece.
Two trials on the final database, without fill, destroyed the net's
wires and routed it again after an incremental global route. At 4
threads the same ratio came back. At 6 threads, with a
``repair_antennas -jumper_only`` pass that found nothing to do at the
global-route level, the net routed with no antenna violation. A reroute
alone is therefore no dependable fix. Moving the hold buffer or
splitting the net ahead of it was not tried.

The partition's cell area is 720,291 um2 (72.3% of the core with the
SRAMs). Its own clock tree still spreads 0.719 ns around a mean
insertion of 1.750 ns at the slow corner.
