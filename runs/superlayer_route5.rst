==========================================
Partition route 5: diode at the hold buffer
==========================================

1 Cause
=======

Partition route 4 left one antenna miss after its ECO. Net
``g_layer[0].u_buffer.readout_read_addr[6]`` reached hold buffer
``hold15193`` (``sg13g2_dlygate4sd3_1``) through a Metal2 piece of
about 117 um, a cumulative ratio of 215 against 200 at its input.

::

   Pin:   hold15193/A (sg13g2_dlygate4sd3_1)
     Layer: Metal2
       Cumulative area ratio:  215.09
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

Each of the three antenna rounds placed one more diode on the net, at
the buffer's own x position and 15 to 45 um to the north, where the
diodes join the net above that piece. The repair searches in the
gate's column, while the free gaps of the full rows around the buffer
lay beside it. Every delay cell of the kit has the same input gate
area (0.1092 um2), so a resize could not help.

2 Fix
=====

The last ECO session (``flow/superlayer/eco_finish.tcl``, commit
cf4f4d4) reads the antenna report after the diode rounds. Every gate
pin still over a ratio gets a new diode placed at the pin and legalized
alone while all other cells stay locked, so it takes the nearest free
gap. The net's wires are removed and the net is routed again by an
incremental global and detailed route. The step stops with an error on
a violation line without a pin.

::

   eco: diode eco_diode_0 for hold15193/A on g_layer\[0\].u_buffer.readout_read_addr\[6\]
   eco: eco_diode_0 placed at 1040160 642600

The diode landed in the row above the buffer, next to its input. The
router then ended with 0 violations and the antenna check found 0
nets. A scratch rerun of the last session on route 4's reroute and the
build by ``make final-superlayer abstract-superlayer`` in the clean
checkout (commit 6a3c64e, 8 threads) gave the same lines. As its
digests had changed, make ran the reroute session again (same result
as route 4), then the extraction, the last session, finishing and the
views.

3 Sign-off
==========

``signoff run signoff/superlayer.toml -j 4 --record`` ran in the clean
checkout at commit 3f93594, with the partition bench's new run
``dense_burst`` (mutant record, Section 9). It took 48 minutes and
ended ``SIGNOFF OPEN superlayer (not signed off): 26 passed; open:
mutants``. The lock check read N/A there because the checkout lies
outside the project's folder. The results are given in the following
table.

=================== ============================== ==============================
Check               Route 4                        Route 5
=================== ============================== ==============================
antenna             1 net at 215 against 200       pass (0 nets)
slack               setup +0.197, hold +0.070 ns   setup +0.198, hold +0.070 ns
drc                 pass (0 markers)               pass (0 markers)
ir                  0.056%                         0.056%
clocks              pass, spread 0.719 ns          pass, spread 0.719 ns
mutants             25 of 30                       25 of 30 (bar 26)
coverage            98.7% / 98.2%                  98.7% / 98.2%
other checks        pass                           pass
cell area           720,291 um2                    720,297 um2
=================== ============================== ==============================

4 Open
======

The mutant score is the only open check of the partition, and it keeps
the top's lvs and levels checks open. The partition's clock tree still
spreads 0.719 ns around a mean insertion of 1.750 ns at the slow corner.
