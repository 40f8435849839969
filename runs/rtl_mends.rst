==================================================================
New layout after the mends of review rows R48 to R51
==================================================================

1 Change
========

The RTL of both levels changed for review rows R48 to R51 of the design
review, and again after the review of the mended rules (R52 to R55):

- each layer keeps the span of the hits that it dropped on a full hit
  buffer, and a window that overlaps it when it closes is cut,
- a layer's completion of a window is held until the window closes,
- the core side of the crossing reset (time base, reorder stages and
  crossing FIFO read sides and storage, at both levels) enters reset on
  the ``core_clk`` edge of the flush, through a synchronizer, and the top's
  FIFO pointers cross in three stages and the hit FIFO's in eleven,
- tmax and tolerance are taken once a block with t0, and the mean-timer's
  test width travels with its offset sum.

The flow is unchanged for the partition. The top ECO got a listed-pin
diode step (``B_ADDR[1]`` of ``u_event_sram_0``) and, after route 19, a
third session for SRAM inputs over their slew limit. The sign-off
configuration of the partition lists the hit FIFO's binary counts at bit
3 only, and both levels list the FIFO storage reset (scheme ``other``).
Every stage was built from synthesis by ``make signoff`` (10 threads) in
clone ``/work/rel20``, folder ``/var/cache/concentrator/rel20_build``.

2 Partition route 14
====================

The partition's global route ended with 0 overflow and +0.06 ns on its
estimate. Its ECO read the extracted wires as before, with a smaller
miss than on route 13, and closed it without buffering in its last
session, which also put the listed diode beside ``A_ADDR[6]`` of the
layer 2 buffer SRAM::

   eco: setup -0.404 ns, hold -0.017 ns, 0 slew and capacitance violations
   eco: 200 cells added or resized
   eco: rerouted wires: setup 0.141 ns, hold 0.004 ns
   eco: diode eco_diode_0 for g_layer\[2\].u_buffer.u_sram.u_macro/A_ADDR[6] on net16501
   eco: after the ECO: setup 0.141 ns, hold 0.004 ns

The first sign-off run failed one check, crossings, on 1,024 word bits
of the hit FIFOs, whose reset now comes from the flush synchronizer in
``core_clk``::

   FAIL  crossings    4 of 5 items passed, 51 s
         fail unlisted/func: 1024 crossings with no [[crossing]] entry: u_flush_sync.sync_out
         (core_clk) to g_layer[3].u_input.u_fifo.g_word[7].word[9] (bx_clk).

The words load only on a push, and no push happens while that reset is
asserted or as it is released (specification, Section 6), so the
configuration lists them with scheme ``other`` and that reason. The
crossing check then passed alone (6 of 6, the listed entry printed as not
verified), with the narrowed entry for the FIFO counts (``read_bin[3]``
and ``write_bin[3]`` only). The whole run then gave SIGNOFF PASS (29
checks), and so did the partition's run of the second ``make signoff``.

The figures against route 13 are given in the following table.

==================================== ============= =============
Figure                               Route 13      Route 14
==================================== ============= =============
Cells after synthesis                36,377        38,304
Cell area (um2)                      734,923       763,210
Setup slack before the ECO (ns)      -0.848        -0.404
Setup slack at sign-off (ns)         +0.195        +0.141
Hold slack at sign-off (ns)          +0.077        +0.004
Power on the workload (mW)           29.1          31.8
Excepted endpoints                   12,478        14,828
==================================== ============= =============

The cells grew by 5.3%, mostly in the drop spans' comparators and the
held completions of the window table. The excepted endpoints grew by the
1,024 hit FIFO words, whose reset pins are now timed from ``core_clk``
under the crossing bound. Hold at +0.004 ns is met but thin.

3 Top route 19
==============

The top was built from synthesis on route 14's views. Its ECO found no
far or early register and no early partition pin, buffered two SRAM
inputs near their slew limit and repaired hold on 34 scan inputs, then
stopped on its electrical bar::

   eco: before: setup 0.252 ns, hold 0.009 ns, 1 slew and capacitance violations
   eco: 38 cells added or resized
   eco: 1 antenna repair rounds
   eco: diode eco_pin_diode_0 for u_event_buffer.u_event_sram_0.u_macro/B_ADDR[1] on net13424
   eco: after: setup 0.254 ns, hold 0.081 ns, 2 slew and capacitance violations
   u_event_buffer.u_event_sram_0.u_macro/A_DIN[30]    0.380    0.457   -0.077 (VIOLATED)
   u_event_buffer.u_event_sram_0.u_macro/A_DIN[29]    0.380    0.392   -0.012 (VIOLATED)
   [ERROR FLW-0047] eco: 2 slew and capacitance violations left after the ECO

The limit is the fast SRAM view's 0.38 ns (the slow view's is 0.5952 ns).
Both nets run about 820 um from their ``sg13g2_buf_8`` drivers to both
event SRAMs. Before the ECO they read 0.125 and 0.163 ns at the fast
corner on the extracted wires. The ECO's detailed route rerouted them,
and its antenna round then gave them diodes: the extraction after the
ECO shows 3 diodes on A_DIN[30]'s net (2 before) and 4 on A_DIN[29]'s
(none before), with net capacitance up by 58% and 34%. The listed diode
on ``B_ADDR[1]`` is on another net.

The fix is a third ECO session (``eco_slew.tcl``): the repair session
hands each SRAM input over its slew limit to it, and any other
electrical miss still stops the stage. The new session buffers each
such input halfway from its driver on the extracted wires, routes only
the new buffers' nets, runs the antenna rounds and checks the result
with the same bars.

4 Top route 20
==============

The design file of the top had changed with its bench list, which the
synthesis digest covers, so the second ``make signoff`` built the top
again from synthesis. It repeats route 19 exactly up to the ECO (the
same figures before it).

The repair session handed the same two inputs on, and the slew session
closed them::

   eco: 2 SRAM inputs over their slew limit left to the slew session
   eco: u_event_buffer.u_event_sram_0.u_macro/A_DIN[29] at 0.588 ns, buffer halfway from place12297
   eco: u_event_buffer.u_event_sram_0.u_macro/A_DIN[30] at 0.670 ns, buffer halfway from place12294
   eco: 4 nets routed again
   eco: 1 antenna repair rounds
   eco: after the slew pass: setup 0.255 ns, hold 0.081 ns, 0 slew and capacitance violations

The results of both levels are given in the following table, with
routes 13 and 18 (the RTL before the mends) for comparison.

============================================ ================= =================
Figure                                       Routes 13 and 18  Routes 14 and 20
============================================ ================= =================
Top setup / hold at sign-off (ns)            +0.490 / +0.081   +0.395 / +0.081
Flat setup / hold, both modes (ns)           +0.195 / +0.077   +0.141 / +0.004
core_clk skew slow / fast (ns)               0.485 / 0.201     0.531 / 0.230
bx_clk skew slow / fast (ns)                 0.427 / 0.171     0.509 / 0.176
Insertion core_clk / bx_clk, slow (ns)       3.751 / 3.381     3.795 / 3.444
Top cell area (um2)                          604,948           602,240
Chip power on the workload (mW)              142.7             153.8
Top IR drop                                  0.51%             0.50%
Strict antennas (project check)              FAIL, top 240.9   FAIL, partition 224.4
============================================ ================= =================

The project checks of the second ``make signoff`` passed but one:
withdrawn cells, both floorplan checks, the clock lanes (34 of 34 nets,
40 of 40 buffers), the four-state reset check, scan shift through every
chain of both levels, flat timing in both modes at both corners, the
clock report and the insertion split. The strict antenna check failed
on one gate pair inside the partition::

   FAIL gate in superlayer at (354.490, 328.200): cumulative ratio 224.4 up to Metal3, over 220
   antenna_strict: FAIL, 12 gates flagged, 2 over 220, 0 other items

The top's ``B_ADDR[1]``, which failed on route 18, is no longer flagged.
The partition gate's net was not identified, and no diode was built for
it.

5 Sign-off
==========

The partition's sign-off run of the second ``make signoff`` gave SIGNOFF
PASS (29 checks). The top's run failed on mutants alone::

   FAIL  mutants      1 of 2 items passed, 1289 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
         note: survivor 8 (all): rtl/superlayer/window_table.sv:334: u_sl1.u_window_table.slot_has is never reset

Mutant 8 changes nothing that a run can see, since every use of
``slot_has`` is gated by ``slot_used``, which is reset. The sign-off
command sets such a mutant aside when its analysis finishes, and on a
large design that analysis may not finish. The run shared the machine
with the scan-shift compile, the strict antenna check and a CI run, and
a CI run at ae6e8e8 on the same loaded machine failed the same way. The
top's sign-off run alone on the same build (``signoff run
signoff/concentrator.toml -j 8 --record --out
build/signoff/concentrator_rerun``) set aside mutants 8 and 9 and gave
SIGNOFF PASS (30 checks, 26 of 30 and 18 of 20 caught). Its figures are
the ones in ``runs/signoff.csv``. The top's bench runs took 44 s in all,
over the 40 s that the command advises, mostly in ``r48_r51_directed``
(10 s alone), which makes the mutant run slow.

The second ``make signoff`` ended with ``signoff_all: 16 passed, 2
failed in 9155 s``, the two being the top's sign-off run (mutants) and
the strict antenna check.

Not run on routes 14 and 20: ``make views``, the release runs and the
strict antenna check's net identification of the flagged partition gate.
