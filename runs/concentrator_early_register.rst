=================================================
Top clock: early registers and the ECO's parasitics
=================================================

1 Cause
=======

The clock report over all levels failed at the slow corner on top route
12 (``make signoff`` at 480bc9f, third run): ``core_clk`` skew 0.722 ns
against 0.6 ns. Its earliest register, ``u_ul_tx.ul_data[12]``, arrived
at 3.554 ns with sign-off's slow extraction, 0.27 ns ahead of the next
register (3.822 ns) and 0.68 ns ahead of the top's latest (4.235 ns).
Read on route 12's final database, the register hangs on
``clknet_3_0_0_core_clk_tap_0_regs``, a net on the third level of the
tap tree whose other eight loads are buffers to lower levels. The
register balance delays whole nets as far as the latest load below them
allows, so a register clocked directly from a branching net kept the
arrival of the level above the leaves.

2 Changes (commits ba89ac9 and 9ebfd13)
=======================================

- Tree and global-route balance (``flow/concentrator/clock_balance.tcl``):
  registers that a net clocks directly while the same net drives buffers
  or clock gates get delay stages of their own beside them, as far as
  their own margin goes past the delay that the net took
  (``delay_direct_registers``).
- Top ECO (``flow/concentrator/eco.tcl``): a register of the top more
  than 0.45 ns ahead of the top's latest register of its clock gets one
  ``sg13g2_buf_8`` stage beside it at a time, at most six, and the ECO
  stops with an error if one is still early. The far-register buffer of
  route 12 goes in by the same ``delay_loads`` procedure.
- Top ECO: the downlink inputs lose their tighter hold budget (issue
  item 9, Section 4).

3 Runs
======

Scratch copies of the route 12 build (8 and 6 threads), with commit
ba89ac9's clock and ECO scripts:

- Tree step (``4_1_cts``) from route 12's placement: two registers got
  stages of their own, ``u_ul_tx.ul_data[12]`` and
  ``u_time_fanout.u_time_station_2.out_data[45]``, one each in the first
  pass; the passes then inserted 29, 27, 35 and 129 stages (route 12:
  27, 31, 35 and 129).
- Global route on that tree: setup +0.38 ns, hold +0.08 ns after the
  repairs (route 12: +0.35 and +0.09), 30 balance stages (route 12:
  57), no overflow. Detailed routing was not run.
- ECO on route 12's routed database (``5_3_fillcell.odb`` with its own
  extraction): one far register buffered as before, and
  ``u_ul_tx.ul_data[12]`` took three stages (3.554, 3.653 and 3.753 ns
  before each, against the window's edge at 3.754 ns); 50 cells added or
  resized, 98 nets routed again, 0 router violations, 0 antenna
  violations, setup +0.341 ns and hold +0.081 ns after the ECO. On its
  result the earliest top register is at 3.822 ns and the latest at
  4.235 ns (slow, the ECO's extraction), a spread of 0.41 ns in the top.

The clock report over all levels was not run on these scratch results;
the verdict comes from the next ``make signoff``.

4 The ECO's parasitics (issue item 9)
=====================================

The top ECO extracts the routed database in a session of its own
(``eco_extract.tcl``) with the sign-off extraction's rules and corner
scaling. On route 12, its result files ``eco_after_slow.spef`` and
``eco_after_fast.spef`` and sign-off's ``slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef`` differ only in the ``*DATE`` line (36,010,425
bytes each; compared with ``diff`` from line 4 on). Timed on the same
final database, both give setup +0.338 ns and hold +0.187 ns at slow,
and every one of 5,006 register clock arrivals is equal. The 0.33 ns of
route 8 is gone.

The ECO repaired the downlink inputs' hold once more with the minimum
input delay 0.1 ns earlier, because route 9 read ``dl_frame[6]`` at
+0.029 ns in sign-off and -0.006 ns in flat timing. On route 12 the
fast corner reads ``dl_frame[5]`` at +0.309 ns in the top's view with
sign-off's parasitics and +0.301 ns in flat timing (both levels,
``scripts/flat_design.tcl``): 8 ps apart, within the flow's hold margin
of 0.08 ns. The tighter budget is removed in 9ebfd13; its effect is
judged by flat timing in the next ``make signoff``.
