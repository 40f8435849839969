=====================================
Concentrator chip integration notes
=====================================

1 Block
=======

The concentrator is the digital core of the chamber readout chip. It is
delivered as one hard block, ``concentrator``, which contains four
placed copies of the partition ``superlayer``. The block is about
5.93 x 1.45 mm. It sits with its north edge toward the 16 TDC front ends
and its southwest corner toward the PLL and the link transceiver. Its
function and its ports are given in the Concentrator interface and
register manual, and its floorplan, clocking and budgets in the
Drift-tube TDC hit concentrator specification.

2 Ports on the outline
======================

The ports are grouped on the outline as given in the following table.

=========================================================== ===================================================
Ports                                                       Position
=========================================================== ===================================================
``core_clk``, ``bx_clk``                                    southwest corner
``core_rst_n``, ``bx_rst_n``                                southwest corner
``dl_frame``                                                southwest corner
``ul_data``, ``ul_valid``, ``ul_ready``                     southwest corner
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       southwest corner, beside the clocks
``tdc_s<S>_l<L>_data``, ``_valid``, ``_ready``              north edge, above partition ``u_sl<S>``
=========================================================== ===================================================

The TDC ports of superlayer S lie within the 1.45 mm width of partition
``u_sl<S>``, so the front ends of one superlayer should be placed north
of it. The chip's wires to the ports are outside the block's budgets.

3 Clocks
========

Both clocks come from the PLL and are asynchronous to each other. The
clock pins must be driven as the budgets assume, by a cell no weaker
than ``sg13g2_buf_4``, and every output port must see no more than
10 fF. The clocks are given in the following table.

============ =========== ============= ============================================
Clock        Frequency   Period (ns)   Use
============ =========== ============= ============================================
``core_clk`` 117.5 MHz   8.51          core, uplink
``bx_clk``   40.08 MHz   24.95         TDC ports, downlink
both         25 MHz      40            scan shift, each from its own pin
============ =========== ============= ============================================

Port budgets are counted from the mean clock arrival at the block's port
registers, not from the clock pin. The block's ``core_clk`` insertion is
up to 5.1 ns. The serializer must therefore take ``core_clk`` with an
insertion matched to that of the block's uplink registers, within the
0.6 ns skew of the block. The measured mean arrival at those registers
is recorded in the run table in the runs folder. The TDC front ends and
the downlink source are timed the same way, against the mean arrival of
``bx_clk`` at the block's crossing registers.

4 Resets and start-up
=====================

Both resets are active low and asynchronous. Each must be held for at
least 8 ``bx_clk`` cycles (200 ns) with both clocks running, and they
may be released in any order. After a ``bx_rst_n`` the live and trigger
crossing numbers restart at 0, so a BCR must be sent to align them with
the machine's orbit. Configuration reaches the block on the downlink
only. The start-up sequence is as follows:

1. Start both clocks and assert both resets for at least 200 ns.
2. Clear the trigger enable (top register ``control``, bit 0), which
   resets to 1.
3. Write ``latency`` and ``orbit`` to the top, and write the same orbit
   to every partition, by a write to target 7.
4. Write any other partition settings (window, t0, Tmax, tolerance,
   layer mask).
5. Send a BCR at the orbit boundary.
6. Set the trigger enable.

Latency and orbit must never be written while triggers are enabled. A
scan test leaves every register in an arbitrary state, so both resets
must be applied after test before functional use.

5 Triggers
==========

The trigger accept is bit 15 of any downlink frame, so it can share a
frame with any command. The block assumes that the trigger rules are
applied upstream: at least 3 crossings between triggers, and at most 2
triggers in any 25 crossings. At most 8 triggers can be outstanding in
the block. A further trigger is withheld, counted, and reported in the
next event header.

Withholding happens while the uplink is held back, and also in a long
burst near the limit of the trigger rules, since with random hits the
block sustains about 2.7 MHz of triggers, and about 1.8 MHz with a track
in every trigger, while the rules allow 3.2 MHz for a while.
The burst that the block admits whole from an idle start, and its
derivation, are given in the Drift-tube TDC hit concentrator
specification, Section 3.5. At the mean rate of 1 MHz no trigger is
withheld, with random hits or with a track in every trigger. A window
with more than four segment candidates takes a second pass of the
mean-timer and a longer readout.

6 Uplink
========

At the design point the uplink carries about 45% of one word a cycle
(an estimate from an event of about 53 words at 1 MHz). The serializer
may hold ``ul_ready`` low for any length of time. The block sheds load
in a defined way while it does: triggers are withheld, events that do
not fit the event buffer are sent truncated, and both are counted.

7 Scan
======

The block has five scan chains, and each stays in one clock domain. The
chains are listed in the following table.

=========================== ============ ============================================
Ports                       Clock        Chain
=========================== ============ ============================================
``scan_in[3:0]``            ``core_clk`` ``scan_out[3:0]``, core chains
``scan_in[4]``              ``bx_clk``   ``scan_out[4]``, crossing chain
=========================== ============ ============================================

``scan_en`` selects shift. ``test_mode`` must be 1 for the whole test
and 0 in functional use, because it bypasses the reset synchronizers.
The chip's test controller connects the five chains and shifts them at
25 MHz at most.

8 Power
=======

The block's supplies are TopMetal2 straps that run east to west across
the whole block. The chip grid must connect to every strap. The static
IR drop limit of 3% is spent inside the block (2.0% in the partitions
and 1.0% in the top), so the chip grid must hold its own drop to the
straps within the chip's separate budget. The block uses every layer up
to TopMetal2, so no chip signal may be routed across it.

9 Hand-off
==========

The Makefile of the block builds the hand-off views from a clean
checkout. They are listed in the following table.

=========== ===================================================================
View        Contents
=========== ===================================================================
GDS         Final layout of the top with the four partitions merged
LEF         Abstract with pins, obstructions and the TopMetal2 straps
Liberty     Timing model of the top at the slow and fast corners
Netlist     Final Verilog netlist of the top and the partition
SPEF        Extracted parasitics of each level at each corner
SDC         Constraints of the top for the functional and shift modes
=========== ===================================================================

Area, timing, IR drop and the sign-off state of each level are taken
from the run table in the runs folder, which records every figure that
was measured. These notes repeat none of them.
