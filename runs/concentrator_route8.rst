=======================================
Top route 8: event SRAM clock delay
=======================================

1 Cause
=======

On route 7 the clock pins of both event SRAMs arrived at 3.327 to
3.434 ns at the slow corner, while the top's own registers arrived at
3.824 to 4.201 ns. The tree builder places the SRAM pins on leaf nets
of tap 0 that also drive clock gates (``clknet_leaf_2_core_clk_tap_0``
and ``clknet_leaf_3_core_clk_tap_0``). The register balance puts delay
on whole nets and stops at the earliest register below each net. On
these leaves that register lies behind a clock gate, so the delay went
in below the gates and the SRAM pins took none. The gap was already
seen at the tree step (2.32 to 2.40 ns against 2.97 to 3.15 ns on
placement parasitics).

2 Fix
=====

The tree step (``flow/clock/top_trunk.tcl``) now calls a new
procedure in ``flow/concentrator/clock_balance.tcl`` after the register
balance. It finds the macro clock pins among the clocked pins by query,
groups the early pins of each SRAM on one net, and inserts a chain of
``sg13g2_buf_8`` 15 um outside the SRAM's pin edge. The aim is the mean
arrival of the top's registers of the same clock, and the passes use
the register balance's stage figures, so no pass overshoots. The
global-route step calls it again after its own balance. The tree step
printed the following lines.

::

   clock_balance: u_event_buffer.u_event_sram_0.u_macro/A_CLK at 2.351 ns, aim 3.054 ns, 2 stages
   clock_balance: u_event_buffer.u_event_sram_0.u_macro/B_CLK at 2.401 ns, aim 3.054 ns, 2 stages
   clock_balance: u_event_buffer.u_event_sram_1.u_macro/A_CLK at 2.317 ns, aim 3.054 ns, 2 stages
   ...
   clock_balance: 3 macro pin stages at 0.12 ns a stage
   top_trunk: 20 delay buffers ahead of the event SRAMs

The global-route step added none (``0 ahead of the event SRAMs``). On
parasitics estimated from its route guides, the SRAM pins lay at 2.62
to 2.64 ns within the registers' 2.58 to 2.76 ns at slow, and at
1.13 ns within 1.11 to 1.19 ns at fast.

3 Run
=====

The top was rebuilt from the tree step through routing, the ECO step
and the final step, in a scratch build with the stage commands of the
top's stage rules at 6 threads. The placed database and the partition
views were copied from route 7 and partition route 4, and the flow
was that of commit 9898f44. The tree step's hold repair added 216 hold
buffers (route 7: 160), because the delayed SRAM clock raises the hold
requirement at the SRAM inputs by about 0.3 ns at the fast corner.
Global routing had no overflow, detailed routing ended with 0
violations, and the ECO repaired 22 cells.

::

   eco: before: setup 0.512 ns, hold 0.003 ns, 0 slew and capacitance violations
   eco: after: setup 0.512 ns, hold 0.050 ns, 0 slew and capacitance violations

The sign-off command ran with ``--only
parasitics,placement,slack,electrical,clocks``, and its parasitics fed
``scripts/clock_report.tcl`` and ``scripts/flat_timing.tcl``, as on
route 7. The results are compared in the following table. Arrivals
are from the clock port, flat over both levels. The SRAM read row is
the top alone on the ECO step's extraction.

=============================== ======================== ========================
Figure                          Route 7                  Route 8
=============================== ======================== ========================
SRAM clock pins, slow           3.327 to 3.434 ns        3.973 to 4.079 ns
Top registers, slow             3.824 to 4.201 ns        3.793 to 4.166 ns
Partition registers, slow       3.516 to 4.390 ns        3.484 to 4.353 ns
SRAM clock pins, fast           1.570 to 1.619 ns        1.841 to 1.897 ns
Top registers, fast             1.803 to 1.982 ns        1.784 to 1.940 ns
core_clk skew, slow / fast      1.063 / 0.646 ns (fail)  0.869 (fail) / 0.529 ns
core_clk insertion, slow        4.390 ns                 4.353 ns
bx_clk skew, slow / fast        0.465 / 0.181 ns         0.468 / 0.171 ns
Setup WNS (func, slow)          +0.505 ns                +0.496 ns
Hold WNS (fast)                 +0.074 ns                +0.069 ns
Flat setup / hold               +0.197 / +0.031 ns       +0.197 / +0.037 ns
SRAM read to capture, slow      +1.59 ns                 +0.99 ns
Clock-pin slew (typical)        128.6 ps                 130.5 ps
Electrical                      pass                     pass
Global-route overflow           0                        0
Router violations               0                        0
Cell area                       582,987 um2              584,407 um2
=============================== ======================== ========================

The SRAM pins now lie inside the band of the top's registers at both
corners. The ``core_clk`` skew at slow is now set by the partition's
own tree alone (3.484 to 4.353 ns), and passes at fast. The SRAM read
data paths lost the 0.6 ns that the early clock gave them and keep
0.99 ns. Withdrawn cells are 0 in the tree, routed and final databases
and the final netlist, and the floorplan check with ``--chains`` passed
with 0 misses and 4,994 scan flops on 5 chains.

4 Open
======

The slow ``core_clk`` skew still fails at 0.869 ns against 0.6 ns,
because the partition's registers spread 0.87 ns. The top's DRC deck,
LVS, IR drop, antenna, routing and the function checks of the sign-off
command were not run on this layout, and no full ``signoff run`` was
made. The shift mode of the clock report was not run.

The ECO step's own extraction gives other flat arrivals than the
sign-off extraction for a few trunk leaves. On route 7 it read the
``bx_clk`` registers of ``u_sl0`` to ``u_sl2`` 0.33 ns early (skew
0.642 ns against 0.465 ns), and on route 8 the ``core_clk`` registers
of ``u_sl2`` 0.15 ns early. Both runs read the same net capacitance
for the leaf that was checked, and the cause was not traced. The
figures above come from the sign-off extraction only.
