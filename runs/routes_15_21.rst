==========================================
Partition route 15 and top route 21
==========================================

1 Change
========

The last ``make signoff`` of routes 14 and 20 ended with two misses: the
strict antenna check flagged one gate pair of the partition at 224.4 up
to Metal3, and the top's sign-off run caught 25 of 30 mutants, since the
analysis that sets mutant 8 aside (``slot_has`` never reset) did not
finish. This round changed three things at commit ae91602:

- the partition ECO's last session puts a listed diode beside
  ``A_ADDR[4]`` of the layer 2 buffer SRAM (``flow/superlayer/antenna_pins.txt``),
- the same session repairs hold below 0.03 ns, not only below zero,
- ``make signoff`` runs the top's sign-off run alone, with the top's scan
  shift and the strict antenna check beside the project checks after it.

The benches gained checks for mutant survivors (mutant record, Section
15), which change no build input. ``make signoff NUM_CORES=10`` ran in
clone ``/work/rel21`` on a copy of route 14's and 20's folder
(``/var/cache/concentrator/rel21_build``). The partition's stages up to
its first ECO session were current by their digests and were reused;
its last ECO session, final stage and views ran again, and the top was
built again from synthesis on the new views. Before the top's sign-off
run started, the clone was brought to commit 94ba125, which adds the
bench checks and documents only.

2 Antenna gate
==============

The flagged gate lies inside the SRAM at (354.49, 328.2) in the
partition, 54 um from the SRAM's pin row. A netlist extraction of the
partition GDS of route 14 in a window around it (KLayout, active, poly,
contacts and Metal1 to Metal5 with their vias) follows the gate's poly
through the SRAM's own Metal2 to the pin row at x 357.895 to 358.155 um,
which is ``A_ADDR[4]`` (``net16773``). The nearest pins to the gate,
``B_ADDR[5]`` and ``A_ADDR[5]``, are on other nets. The deck reads a
ratio of 92.9 at Metal2 and 130.6 at Metal3 with no diode below Metal4,
as for ``A_ADDR[6]`` (record "Antenna ratios without late diode
credit", Section 3).

The ECO placed the diode on that net::

   eco: diode eco_diode_1 for g_layer\[2\].u_buffer.u_sram.u_macro/A_ADDR[4] on net16773
   eco: eco_diode_1 placed at 354240 393120

3 Partition route 15
====================

The last ECO session read hold at +0.004 ns on the extracted wires
(``B_ADDR[7]`` of the layer 1 buffer SRAM, behind the SRAM's delayed
clock) and added four hold buffers::

   eco: rerouted wires: setup 0.141 ns, hold 0.004 ns
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 4 cells added or resized on the rerouted wires
   eco: 9 nets routed again
   eco: after the ECO: setup 0.129 ns, hold 0.081 ns

The figures against route 14 are given in the following table.

==================================== ============= =============
Figure                               Route 14      Route 15
==================================== ============= =============
Setup slack at sign-off (ns)         +0.141        +0.129
Hold slack at sign-off, func (ns)    +0.004        +0.081
Hold slack at sign-off, shift (ns)   +0.004        +0.049
Cell area (um2)                      763,210       763,282
Power on the workload (mW)           31.8          31.8
Clock-pin slew (ps)                  54.6          54.6
IR drop                              0.074%        0.074%
==================================== ============= =============

The partition's sign-off run in ``make signoff`` gave SIGNOFF PASS (29
checks, 2,202 s at 5 threads beside the top's build), with the bench of
ae91602. The run again on the same build with the bench of 94ba125
(``signoff run signoff/superlayer.toml -j 5 --record --out
build/signoff/superlayer_tb2``) gave SIGNOFF PASS (29 checks), with 28
of 30 and 18 of 20 mutants caught. Its figures are in
``runs/signoff.csv``.

4 Top route 21
==============

The top was built from synthesis on route 15's views, at 6 threads. Its
global route ended with no overflow. The ECO found three electrical
misses and closed them::

   eco: before: setup 0.530 ns, hold 0.029 ns, 3 slew and capacitance violations
   eco: 30 cells added or resized
   eco: 1 antenna repair rounds
   eco: diode eco_pin_diode_0 for u_event_buffer.u_event_sram_0.u_macro/B_ADDR[1] on net13468
   eco: after: setup 0.530 ns, hold 0.037 ns, 0 slew and capacitance violations
   eco: no SRAM input over its slew limit

Its placement differs from route 20's: the south strip's logic lies
further west (``runs/concentrator_routed.png``), with 1.5% less wire
and 1.4% less cell area. The timing-driven placement read the new
partition views, so the same RTL placed differently.

The top's sign-off run, alone, gave SIGNOFF PASS (30 checks)::

   PASS  mutants      2 of 2 items passed, 1012 s
   SIGNOFF PASS concentrator: 30 passed; not applicable: frozen, rebuilt, faults, record

The analysis did not set mutant 8 aside in this run either, so the
survivors are 8, 23, 28 and 31, and 106 in control logic: 26 of 30
(86.7%) and 19 of 20. The run met the bar because the new sequence
latency_step catches mutants 3 and 107. Running alone therefore did not
make the analysis finish, and the schedule change of Section 1 is not
what cleared the miss.

5 Results
=========

The results of both levels are given in the following table.

============================================ ================= =================
Figure                                       Routes 14 and 20  Routes 15 and 21
============================================ ================= =================
Top setup / hold at sign-off (ns)            +0.395 / +0.081   +0.631 / +0.080
Flat setup / hold, both modes (ns)           +0.141 / +0.004   +0.129 / +0.027
core_clk skew slow / fast (ns)               0.531 / 0.230     0.482 / 0.226
bx_clk skew slow / fast (ns)                 0.509 / 0.176     0.409 / 0.175
Insertion core_clk / bx_clk, slow (ns)       3.795 / 3.444     3.818 / 3.375
Top cell area (um2)                          602,240           593,641
Chip power on the workload (mW)              153.8             152.6
Top IR drop                                  0.50%             0.49%
Top clock-pin slew (ps)                      57.7              59.6
Mutants, top (all / control)                 25 / 30, 18 / 20  26 / 30, 19 / 20
Strict antennas (project check)              FAIL, 224.4       PASS, 204.5
============================================ ================= =================

The worst flat hold is now a port path at the fast corner: ``dl_frame[9]``
to ``u_dl_decoder.frame[9]`` in ``bx_clk``, +0.027 ns, whose input delay
follows the partitions' tree. Inside the partitions flat timing reads
``core_clk`` hold at +0.080 ns in both modes. The partition's own run
reads +0.049 ns in shift mode from the port ``scan_in[1]``, under its
port budget, which the top's chain drives with more delay.

Every project check of ``make signoff`` passed, and it ended with
``signoff_all: 18 passed, 0 failed in 10332 s``: withdrawn cells, both
floorplan checks (chains of 1,139, 1,138, 1,138, 1,138 and 1,354 flops
in the partition, 1,024, 1,023, 1,023, 1,023 and 911 in the top), the
clock lanes (34 of 34 nets, 40 of 40 buffers), the four-state reset
check, scan shift through every chain of both levels (5,580, 5,575,
5,575, 5,575 and 6,327 flops, no mismatch), flat timing in both modes
at both corners, the clock report, the insertion split and the strict
antenna check::

   PASS gate in superlayer at (577.870, 743.230): cumulative ratio 204.5 up to Metal3, stands at most 220
   antenna_strict: PASS, 6 gates flagged, 0 over 220, 0 other items

The gate of ``A_ADDR[4]`` is no longer flagged. The six gates that
stand are three gate pairs inside the partition at 204.5, 204.2 and
200.7, whose nets were not identified. On route 14 the check flagged
12 gates, 10 of them standing at 200.7 to 217.7.

``make views`` (4 threads) then built the hand-off views of both levels
and ``read_views: PASS`` on 54 checks. The pin table generated from
route 21 and 15 (``make pin-table``) equals the committed one.

The release runs on the same build, beside the end of ``make
signoff`` (``signoff run signoff/NAME.toml -j 5 --release --out
build/signoff/NAME_release``), gave SIGNOFF PASS at both levels (30
checks for the partition, 31 for the top). In the top's release run the
analysis set mutants 8 and 9 aside, and the top caught 27 of 30. The
top's bench runs take 44 s in all, over the 40 s that the sign-off
command advises, which slows its mutant and gate-level runs.

The partition's sign-off run with the new bench, the release runs and
``make views`` shared the machine with ``make signoff``, whose top
build ran at its fixed 6 threads.
