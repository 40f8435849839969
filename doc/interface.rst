==========================================
Concentrator interface and register manual
==========================================

1 Overview
==========

The concentrator is the digital core of the chamber readout chip. It
receives hits from 16 TDC front ends on the bunch-crossing clock, keeps
them for the trigger latency, reads out the hits inside each accepted
trigger window, adds mean-timer segment candidates and sends one chamber
event per accepted trigger to the link serializer. This manual gives what
is seen at the ports and registers of both levels, fully enough to verify
the block from.

Two clocks are used. ``bx_clk`` (40.08 MHz, 24.95 ns) is the crossing
clock of the TDC ports and the downlink. ``core_clk`` (117.5 MHz,
8.51 ns) runs everything else. The two are asynchronous.

Throughout this manual, *crossing* means one ``bx_clk`` cycle and
*cycle* means one ``core_clk`` cycle.

2 Ports
=======

2.1 Top level ``concentrator``
------------------------------

The top-level ports are listed in the following table. S and L run from
0 to 3.

================================ ===== ====== ========== ==========================================
Port                             Dir   Width  Clock      Function
================================ ===== ====== ========== ==========================================
``core_clk``                     in    1      -          core clock, 8.51 ns
``bx_clk``                       in    1      -          crossing clock, 24.95 ns
``core_rst_n``                   in    1      async      core reset, active low
``bx_rst_n``                     in    1      async      crossing reset, active low
``scan_en``                      in    1      -          scan shift enable
``test_mode``                    in    1      -          test mode, static
``scan_in``                      in    5      -          scan chain inputs, chains 0 to 3 on core_clk, chain 4 on bx_clk
``scan_out``                     out   5      -          scan chain outputs, valid in test only
``tdc_s<S>_l<L>_data``           in    32     bx_clk     hit word
``tdc_s<S>_l<L>_valid``          in    1      bx_clk     hit word valid
``tdc_s<S>_l<L>_ready``          out   1      bx_clk     hit port ready
``dl_frame``                     in    16     bx_clk     downlink frame, one every crossing
``ul_data``                      out   32     core_clk   uplink word
``ul_valid``                     out   1      core_clk   uplink word valid
``ul_ready``                     in    1      core_clk   serializer ready
================================ ===== ====== ========== ==========================================

2.2 Partition ``superlayer``
----------------------------

The partition ports are listed in the following table. L runs from 0 to
3. All ``time_*``, ``cfg_*`` and ``evt_*`` ports are on ``core_clk``,
and every one of them is registered inside the partition at its pin.

======================== ===== ====== ========== ==============================================
Port                     Dir   Width  Clock      Function
======================== ===== ====== ========== ==============================================
``core_clk``             in    1      -          core clock
``bx_clk``               in    1      -          crossing clock
``core_rst_n``           in    1      async      core reset, active low
``bx_rst_n``             in    1      async      crossing reset, active low
``scan_en``              in    1      -          scan shift enable
``test_mode``            in    1      -          test mode, static
``scan_in``              in    5      -          chains 0 to 3 on core_clk, chain 4 on bx_clk
``scan_out``             out   5      -          chain outputs
``tdc_l<L>_data``        in    32     bx_clk     hit word
``tdc_l<L>_valid``       in    1      bx_clk     hit word valid
``tdc_l<L>_ready``       out   1      bx_clk     hit port ready
``time_valid``           in    1      core_clk   time entry valid
``time_t``               in    12     core_clk   internal crossing count of the entry
``time_bx``              in    12     core_clk   crossing number of the entry
``time_bx_prev``         in    12     core_clk   crossing number in the numbering before the last counter reset
``time_trigger``         in    1      core_clk   an admitted trigger is accepted in this crossing
``time_trig_t``          in    12     core_clk   internal count of the trigger crossing
``time_trig_bx``         in    12     core_clk   crossing number of the trigger crossing
``cfg_valid``            in    1      core_clk   configuration request
``cfg_write``            in    1      core_clk   1 write, 0 read
``cfg_addr``             in    8      core_clk   register address
``cfg_wdata``            in    16     core_clk   write data
``cfg_rvalid``           out   1      core_clk   read data valid
``cfg_rdata``            out   16     core_clk   read data
``evt_valid``            out   1      core_clk   readout word valid
``evt_data``             out   32     core_clk   readout word
``evt_last``             out   1      core_clk   last word of a superlayer block
``evt_credit``           in    1      core_clk   one word of space freed in the top's FIFO
======================== ===== ====== ========== ==============================================

3 Hit ports
===========

3.1 Hit word
------------

Each TDC port carries 32-bit hit words. The fields are listed in the
following table.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
31:27   tube     tube number in the layer, 0 to 23
26:15   bx       crossing number of the hit, 0 to orbit length - 1
14:10   fine     fine time in 1/32 of a crossing
9:0     width    pulse width in fine-time units
======= ======== ===========================================================

A word whose tube field is 24 or more is not a hit. It is accepted at
the port, dropped and counted as an illegal hit.

3.2 Handshake
-------------

A word is transferred on a rising edge of ``bx_clk`` where both valid and
ready are 1. Ready is driven from a register and is 0 while either clock
domain of the block is in reset (Section 8). Valid must not depend on
ready. While the internal FIFO has space, ready stays 1, so a front end
can send one word every crossing. At the design point (3.6 MHz per layer)
ready never falls in normal operation.

3.3 Lateness
------------

Crossing N is the ``bx_clk`` cycle in which frame N is presented on
``dl_frame``, and its number is the live crossing number of Section 4.2.
A hit offered in crossing N whose ``bx`` field is k crossings below the
number of N is k crossings late. A hit may be offered up to 4 crossings
late, and it is then guaranteed to be placed in crossing order.

The partition compares the hit's crossing number with the time entry
that it holds when the hit leaves the crossing FIFO (Section 5.3) and
accepts a measured lateness from -2 to 6 crossings. Any other hit is
dropped and counted as a late hit. The measured lateness is the port
lateness or one more, and more for a hit that waited in its FIFO, so
hits up to 4 crossings late at the port are always taken while at most
one word waits ahead of them in the FIFO, hits 5 and 6 late may be taken
or dropped, and later hits are dropped. Hits offered before their own
crossing are outside this guarantee: up to 2 crossings early they are
taken, and earlier ones may be taken or dropped. A hit that waits behind
such early hits can be measured more than 6 late and dropped. Hits that
leave the FIFO before the first time entry after a reset wait there
until that entry is applied. Hits of one
crossing in one layer leave the reorder stage in the order in which they
were accepted at the port.

Lateness is measured modulo the orbit length in the current numbering.
For 8 crossings after a bunch-counter reset, a hit is also tried in the
previous numbering (``time_bx_prev``), and the new numbering is tried
first. A hit number that is legal in both numberings is taken in the new
one. BCRs are therefore sent at the orbit boundary. A BCR a few
crossings before the wrap makes late hits of the old numbering legal in
the new one too, and they are then placed at the wrong crossing (with
the BCR 3 crossings before the wrap, a hit 3 crossings late is placed 2
crossings early).

4 Downlink
==========

4.1 Frame
---------

The downlink sends one 16-bit frame on ``dl_frame`` in every crossing.
Bit 15 is the trigger accept and can be set in any frame. Bits 14:12
give the command and bits 11:0 its argument, as listed in the following
table.

=========== ============ ===============================================================
Bits 14:12  Command      Argument
=========== ============ ===============================================================
000         idle         ignored
001         BCR          bunch-counter reset, ignored argument
010         ECR          event-counter reset, ignored argument
011         CFG_HEAD     bit 11 write (1) or read (0), bits 10:8 target, bits 7:0 address
100         CFG_DATA     bits 7:0 one data byte, bits 11:8 zero
101 to 111  reserved     ignored and counted
=========== ============ ===============================================================

A configuration write is a CFG_HEAD with bit 11 set, followed by two
CFG_DATA frames with the high and then the low byte of the 16-bit value.
Frames of other commands may stand between them. A read is one CFG_HEAD
with bit 11 clear. A CFG_HEAD that arrives while a write still waits for
its data ends the waiting write, which is dropped. A CFG_DATA frame
without a waiting write is ignored.

Targets are 0 for the top, 1 to 4 for ``u_sl0`` to ``u_sl3`` and 7 for
a write to all four partitions. A read of target 7, or any access of
targets 5 and 6, gives a readback record with data 0xDEAD.

4.2 Crossing numbers
--------------------

The live crossing counter counts crossings from 0 to orbit length - 1
and wraps. A BCR in the frame of crossing N makes crossing N + 1 number
0. The trigger counter runs exactly one latency behind and takes each
BCR one latency later, so that a trigger crossing always carries the
numbering of the hits in it. A trigger accepted in the frame of crossing
N refers to the crossing one latency earlier, with the numbering that
the hits of that crossing carry. A trigger and a BCR in one frame are
both applied: the trigger's crossing is unaffected by the BCR.

The internal crossing count ``time_t`` is a 12-bit count of crossings
that only ``bx_rst_n`` resets. Every comparison of hit and trigger times
inside the block is made on this count, modulo 4096, so a BCR away from
the orbit wrap moves no hit across a window.

Only one BCR can wait for the trigger counter at a time. A second BCR
within one latency of the first replaces it in the trigger counter.
An ECR in the frame of crossing N applies to the first trigger admitted
after that frame, so a trigger in the same frame as an ECR keeps the old
event number. After a ``bx_rst_n`` both counters start at 0, so trigger
crossing numbers are valid from one latency after the first BCR.

5 Time stream
=============

5.1 Time entries
----------------

The top sends one time entry to every partition in each crossing. Each
partition's entry passes one register station placed under that
partition, so every partition receives the same entries in the same
order. ``time_valid`` is 1 for one cycle per entry. The fields hold the values of the entry's crossing.

=================== ================================================================
Field               Value
=================== ================================================================
``time_t``          internal count of the crossing
``time_bx``         live crossing number
``time_bx_prev``    crossing number in the previous numbering, for 8 crossings after a BCR; otherwise equal to ``time_bx``
``time_trigger``    1 if a trigger accepted in this crossing was admitted (Section 6.4)
``time_trig_t``     ``time_t`` - latency, modulo 4096
``time_trig_bx``    trigger counter of the crossing
=================== ================================================================

A partition applies each entry in the cycle after it is registered at
the pin, and installs the entry's trigger in the same cycle. So a hit
is read only when every trigger that could cover it is in the window
table.

5.2 Hit times
-------------

Each accepted hit is given an internal time ``T = time_t - lateness``,
taken from the entry that the partition holds when the hit leaves the
crossing FIFO. The 12 low bits of T replace the crossing field of the
word inside the hit buffer. The readout restores the crossing number
from the trigger's numbering as ``bx = time_trig_bx + (T - trigger T)``,
modulo the orbit length. So a hit in an event carries the numbering of
its trigger crossing. This equals the number that the hit arrived with,
except where a BCR falls inside the window.

5.3 Crossing path difference
----------------------------

The hit and the time entry of one crossing reach the partition by
different paths. The frame of crossing N is registered at the end of N
and decoded in N + 1, so the entry that carries the numbering of
crossing N + 1 is written into the top's time FIFO at the end of N + 2.
A hit offered in crossing N + 1 is registered at the end of N + 1 and
written into its crossing FIFO at the end of N + 2, at the same edge.
The entry then passes a three-stage synchronizer, the entry register,
the admission register, a register station, the partition's pin
register and the apply register, and is applied 8 or 9 cycles after
that edge. The hit's write pointer passes an eleven-stage synchronizer,
so the hit can leave its FIFO no earlier than 11 cycles after the edge. The partition
therefore always holds the entry of the hit's own crossing, or of the
next one, when it measures the hit, and a hit just after a BCR is always
measured in the new numbering. A hit that waits in its FIFO behind
others is measured later, by at most one crossing for each word ahead of
it. The hold of 6 crossings covers 4 crossings of lateness, one for the
path difference and one for that wait.

6 Triggers and windows
======================

6.1 Windows
-----------

An admitted trigger in the entry with ``time_trig_t`` = S opens a window
of the crossings S to S + W - 1, where W is the partition's window
length register at the time of the entry. Overlapping windows share
hits. The four layers of a partition share one window table of four
open windows.

6.2 Matching
------------

Each layer's matcher reads one hit a cycle from the hit buffer, in
crossing order. A hit of time T is due once T <= ``time_trig_t`` of the
current entry (in 12-bit signed distance). The matcher waits on a hit
that is not due. A due hit is compared with every open window, and each
window that covers T records the hit's address as its first address (if
it has none in the layer yet) and as its last address in the layer.

A due hit whose distance behind ``time_trig_t`` is 1024 crossings or
more is discarded unmatched, counted as a lag discard, and every open
window sets its cut flag. No input within the specified latency range
was found that does this. A step down from a latency above that range
(from 1100 to 16 crossings, for example) does.

6.3 Closing windows
-------------------

A window is complete in a layer when the matcher has compared every hit
of the layer up to the window's last crossing. That holds when the next
hit to compare is later than the window's end, or when no hit is left
to compare and every hit up to the window's end has left the reorder
stage and been written or dropped, with the write pointer moved past
the written ones. A masked
layer is always complete. Completion in a layer, once reached, holds
until the window closes. The oldest open window closes in the cycle
after it is complete in all four layers, and it then waits in the
readout queue with its address ranges. Windows close in the order in
which they opened. A window closes on matcher progress, not on time, so
a readout that holds the SRAM port back delays the close and loses no
hit.

6.4 Admission of triggers
-------------------------

The top admits a trigger only while fewer than 8 admitted triggers have
not yet left the event builder as events. Each partition holds 8 trigger
slots (open and queued windows), so every partition has a slot for every
admitted trigger and all four answer the same triggers in the same
order. A trigger that is not admitted, or that arrives while the
trigger enable bit is 0, is sent to no partition and is counted as
withheld. The number withheld since the previous admitted trigger
(saturating at 15) is reported in the header of the next event.

Withholding is not limited to uplink back-pressure. A partition reads
out one block at a time, so a long burst near the limit of the trigger
rules, or windows that hold many segment candidates, can keep 8
triggers outstanding with the uplink always ready. The burst that is
admitted whole is given in the Drift-tube TDC hit concentrator
specification, Section 3.5.

Admission and event numbering are decided in the core domain, at the
output of the time-stream FIFO. An entry that a reset clears from that
FIFO was never admitted.

A partition never receives a trigger with all 8 slots in use, since the
top admits at most 8. If one did arrive, it would be dropped uncounted.

A partition with four windows open when a trigger arrives still takes
the trigger into a slot, which holds no hits and is flagged truncated.
It keeps its place in trigger order and closes when it is the oldest
open window, so its block never overtakes an older one. Only windows
that are not truncated are compared with hits. This cannot happen under
the trigger rules (at least 3 crossings between triggers and at most 2
in any 25) with the latency rule of Section 10.2.

6.5 Discard pointer
-------------------

Hits stay in the hit buffer while any open or queued window of the
layer holds them. Each layer's discard pointer is the first address of
the oldest window of the partition that has a hit in that layer, or the
matcher's read pointer when no window has one. A hit that arrives while
the buffer is full (511 words between the discard pointer and the write
pointer) is dropped and counted as an overflow.

The buffer fills when windows that wait in the readout queue hold the
discard pointer for about 511 hits of the layer, for example while
``ul_ready`` is held at 0, or when one layer receives more than about
0.5 hits a crossing at a latency of 1000. Each layer keeps the span from
the crossing of its earliest to that of its latest dropped hit. The span
forgets drops before the first crossing of the oldest open window, or
before ``time_trig_t`` when no window is open, since no window that can
still close covers them, and a crossing reset clears it. A window that
overlaps the span of any layer when it closes is cut (Section 7.1). So
every block that lacks a dropped hit is cut, and a window that lies
between two separate drops of one layer can be cut with all its hits
present. The span stays below 2048 crossings, and so within the signed
distance of Section 6.2, except with a latency near 1000 and a matcher
near the lag limit, where lag discards cut the windows as well.

7 Readout
=========

7.1 Superlayer block
--------------------

For each trigger, in order, a partition sends one superlayer block on
``evt_*``. The block holds four layer headers, each followed by the
layer's hits in crossing order, then the segment candidates, then a
superlayer trailer with ``evt_last`` set. The partition leaves the
superlayer field at 0 and the top fills it in.

============== ======= =====================================================================
Word           31:27   Fields
============== ======= =====================================================================
hit            0-23    tube, crossing number (Section 5.2), fine, width as in Section 3.1
layer header   25      26:25 superlayer, 24:23 layer, 22 truncated, 21 cut, 20 candidate loss, 19:10 zero, 9:0 hit count
candidate      31      26 set (0 layers 0-1-2, 1 layers 1-2-3), 25:21 tube(a), 20 stagger, 19:10 t(a), 9:0 t(c) (Section 7.2)
SL trailer     30      26:25 superlayer, 24:23 zero, 22 truncated, 21 cut, 20 candidate loss, 19:8 zero, 7:0 candidates sent
============== ======= =====================================================================

The flags repeat in each layer header and in the trailer, and each is
final when the first layer header is sent, so the readout counts the
candidates before it sends the headers. Truncated is
set for a window that found four windows open or that a crossing reset
ended (Section 8.2). Cut is set by a lag discard (Section 6.2) and for
a window that overlaps hits dropped on a full buffer (Section 6.5).
Candidate loss is set
when a layer of the window held more than ``PAIR_DEPTH`` hits or more
than 16 candidates were found. Hits are never lost to the pairing
buffer: every matched hit of the window is read back from the SRAM. The
hit count of a layer header is the size of the window's address range
in that layer, so a lag-discarded hit that lies inside the range is read
out with the others. ``evt_data`` is 0 while ``evt_valid`` is 0.

7.2 Segment candidates
----------------------

The readout loads the first ``PAIR_DEPTH`` (6) hits of each layer into
the pairing buffers as it reads them, with drift times
``t = 32 (T - trigger T) + fine - t0`` in fine-time units. A hit with t
outside 0 to 1023 is not paired. Layers 1 and 3 are offset by half a
tube towards higher tube numbers, so tube k of layer 1 lies between
tubes k and k + 1 of layers 0 and 2.

The mean-timer tests triplets a, b, c in layers 0-1-2 (set 0) with
tube(c) = tube(a) and tube(b) in {tube(a) - 1, tube(a)}, and in layers
1-2-3 (set 1) with tube(c) = tube(a) and tube(b) in {tube(a),
tube(a) + 1}. A triplet is accepted when
``|t(a) + 2 t(b) + t(c) - 2 Tmax| <= tolerance``. The stagger bit is 1
when tube(b) differs from tube(a). Set 0 is searched before set 1, and
within a set candidates come in the order of a, then c, then b, each in
the order of the pairing buffer. The first 16 found are sent. A hit
whose drift time is outside 0 to 1023 still takes its place in the
pairing buffer but forms no triplet.

7.3 Credits
-----------

The partition holds a credit counter of 16 after reset and sends a word
only with a credit in hand. Each ``evt_credit`` pulse returns one credit.
The top returns a credit for every word that leaves its FIFO for the
partition, so its 16-word FIFO never overflows.

8 Resets
========

8.1 Reset inputs
----------------

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer in each level. Each reset must be held for at
least 8 ``bx_clk`` cycles (200 ns). That covers the reset synchronizers
of both clocks and the crossing of each reset into the other clock. The
resets may be asserted and released in any order and at any time. While
``test_mode`` is 1 the synchronizers pass the reset straight through.

Every crossing FIFO (the hit FIFOs, the time-stream FIFO and the request
FIFO) is held in reset on both sides while either reset is asserted, and
for the synchronizer delay after both are released. The core side of a
``bx_rst_n`` assertion takes effect on a ``core_clk`` edge 2 or 3 cycles
after it, through a synchronizer: the core-side FIFO ends, and in each
partition the time base, the reorder stages and the flush of Section
8.2. So no register on ``core_rst_n`` samples logic that the crossing
reset clears. No port accepts a transfer
while the logic behind it is in reset: ``tdc_*_ready`` is 0 while either
reset is asserted, and ``ul_valid`` is 0 while ``core_rst_n`` is
asserted.

8.2 A reset of one domain alone
-------------------------------

The effect of each reset alone is given in the following table.

================= ==========================================================================
Reset             Effect
================= ==========================================================================
``core_rst_n``    Every core-clock register of both levels is reset: window table, readout queue, hit buffers, event builder, event buffer, event number, configuration (to defaults) and counters. Hits in flight and events not yet sent are lost. Triggers and time entries in the crossings of the reset are not taken. The crossing FIFOs are cleared. The live, internal and trigger counters on ``bx_clk`` keep running, but ``latency`` and ``orbit`` return to their defaults, so a non-default setting must be written again with triggers disabled and followed by a BCR (Section 10.2).
``bx_rst_n``      The downlink decoder and the live, internal and trigger counters restart at 0 (the live and trigger numbers at 0, so a BCR should follow). Triggers from the reset until one latency after the next BCR carry undefined crossing numbers. The crossing FIFOs are cleared. In the core domain, 2 or 3 cycles after assertion, each partition empties its reorder stages and moves every matcher's read pointer to its write pointer, and its matchers compare no hit from then on, so no hit of the old time base is matched again. Open windows close as truncated, in order, with the hits compared before the reset. Queued windows are read out normally, because their hits are complete. A time entry that leaves the time-stream FIFO before its core side enters reset still reaches the partitions during the flush, and its trigger takes a slot as a truncated window, so every admitted trigger still gets one block from every partition. Configuration, counters and events in the event buffer are kept. Configuration requests still in the crossing FIFO are lost.
================= ==========================================================================

8.3 After reset
---------------

A port is ready again within 8 crossings after the later of the two
resets is released, and a hit offered in the first crossing with ready
at 1 is taken. Downlink frames are taken from the 8th crossing after
the later release on; earlier ones may be lost. Valid may be held or withdrawn while ready is 0. The
same holds in test mode, where the logic runs functionally between
scan loads. The first time entry after a ``bx_rst_n`` has ``time_t`` = 0.
After ``core_rst_n`` the uplink is idle until the first event or
readback record is ready, and ``ul_ready`` may be 1 or 0 from the first
cycle on.

8.4 Scan
--------

Each chain of the top runs through ``u_sl0`` to ``u_sl3`` in order and
then through the top's own segment. The shift mode has ``scan_en``
and ``test_mode`` at 1 and both clocks at 40 ns from their own pins.
Both resets must be held at 1 during shift, because with ``test_mode``
at 1 they reach every flop directly. A reset of the specified length
must follow test before functional use. ``scan_out`` follows the last
flop of each chain in every mode and has no meaning outside test.

9 Uplink and event format
=========================

9.1 Handshake
-------------

``ul_data`` and ``ul_valid`` come from registers. A word is transferred
on a rising edge of ``core_clk`` where ``ul_valid`` and ``ul_ready`` are
both 1. ``ul_data`` and ``ul_valid`` hold while ``ul_valid`` is 1 and
``ul_ready`` is 0.
The block accepts ``ul_ready`` at 0 for any length of time.

9.2 Records
-----------

The uplink carries chamber events and readback records. A readback
record is never sent inside an event. Word types follow from bits 31:27,
as listed in the following table.

============== ======= ===========================================================================
Word           31:27   Fields
============== ======= ===========================================================================
event header   24      26:16 event number, 15:4 trigger crossing number, 3:0 triggers withheld before this one
layer header   25      as Section 7.1, superlayer filled in
hit            0-23    as Section 7.1
candidate      31      as Section 7.1
SL trailer     30      as Section 7.1, superlayer filled in
readback       26      26:24 target, 23:16 address, 15:0 data
event trailer  28      26 truncated, 25:16 word count, 15:0 CRC-16
============== ======= ===========================================================================

An event is the header, the blocks of ``u_sl0`` to ``u_sl3`` in order,
and the trailer. The word count is the number of words between header
and trailer. The CRC-16 (polynomial 0x1021, preset 0xFFFF, no final
XOR, each word fed most significant bit first) covers the header and
every word up to the trailer. The event number counts admitted triggers
from 0, modulo 2048, and an ECR sets it to 0 for the next admitted
trigger.

9.3 Truncated events
--------------------

An event that does not fit whole into the 1024-word event buffer is
sent as header and trailer alone, with the truncated bit set and a word
count of 0, and the blocks are dropped. The truncated bit of the event
trailer is set only in this case; truncated superlayer blocks are
flagged in their own headers and trailers. The CRC then covers the header
alone. The event is counted.

10 Configuration
================

10.1 Access
-----------

Configuration packets are decoded in the crossing domain and run in the
core domain in the order received. A write takes effect within 16
cycles of its last frame. A read gives one readback record on the uplink
with the register's value at the time of the read, between two events.
A write and a read of one register in consecutive packets give the new
value. Bits above a register's width are ignored on write. A write of a
window setting while triggers are in flight changes only windows opened
by later time entries. With no other request waiting ahead of it in the
crossing FIFO, a write acts on every trigger accepted 4 or more
crossings after its last frame and on none accepted 6 or more crossings
before it; between, the order is free. Each waiting partition read
delays it by up to 8 cycles and each other request by up to 3 (Section
11). t0, tmax and tolerance are taken once a block, when its readout
starts, so they apply to blocks whose readout starts after the write and
every triplet of a block is tested with one value of each. Hits accepted
within 8 crossings of a ``layer_mask`` write's last frame may follow
either value, and a window open across the write may hold only part of
that layer's hits.

10.2 Top registers
------------------

``latency`` and ``orbit`` reach the crossing clock through synchronizers
as quasi-static values. They must be written only while the trigger
enable bit is 0, and a BCR must follow before triggers are enabled.
After a decrease of the latency, triggers must stay disabled for at
least 400 crossings, so that the matchers work off the hits that the
step makes due (up to one a crossing for each crossing of the
decrease).

The top's registers (target 0) are listed in the following table.
Writes to read-only registers are ignored. Reads of unused addresses
give 0.

======= ============== ===== ========= ====================================================
Addr    Name           Bits  Reset     Function
======= ============== ===== ========= ====================================================
0x00    ``id``         16    0xC0DE    identifier, read only
0x01    ``latency``    11    501       trigger latency in crossings, 16 to 1000 (no range check)
0x02    ``orbit``      12    3564      orbit length in crossings, 40 to 4095
0x03    ``control``    1     1         bit 0 trigger enable
0x10    ``triggers``   16    0         admitted triggers, saturating, read only
0x11    ``withheld``   16    0         triggers not admitted, saturating, read only
0x12    ``events``     16    0         events written, truncated ones included, saturating, read only
0x13    ``truncated``  16    0         truncated events, saturating, read only
0x14    ``reserved``   16    0         reserved downlink commands, saturating, read only
======= ============== ===== ========= ====================================================

10.3 Partition registers
------------------------

A read with ``cfg_valid`` at 1 in cycle n is answered by one
``cfg_rvalid`` pulse in cycle n + 2, and ``cfg_rdata`` holds that value
until the next read. A write takes effect at the end of cycle n + 1. A
window length of 0 is stored and its windows match nothing. The
``truncated`` and ``cand_loss`` counters count when the block's trailer
is sent. Reads of unused addresses give 0.

The registers of each partition (targets 1 to 4) are listed in the
following table. Counters are 16 bits, saturating, read only, and are
cleared by ``core_rst_n`` alone. The orbit register of every partition
must hold the value of the top's.

=========== ============== ===== ========= ================================================
Addr        Name           Bits  Reset     Function
=========== ============== ===== ========= ================================================
0x00        ``window``     5     16        window length in crossings, 1 to 31
0x01        ``t0``         10    0         drift-time offset in fine-time units
0x02        ``tmax``       10    500       maximum drift time in fine-time units
0x03        ``tolerance``  6     8         mean-timer tolerance in fine-time units
0x04        ``orbit``      12    3564      orbit length in crossings, 40 to 4095
0x05        ``layer_mask`` 4     0xF       bit L enables layer L; a disabled layer drops its hits uncounted
0x10 + L    ``late``       16    0         late and illegal hits of layer L
0x14 + L    ``overflow``   16    0         hits dropped on a full buffer in layer L
0x18 + L    ``lag``        16    0         lag discards in layer L
0x1C        ``cand_loss``  16    0         windows with candidate loss
0x1D        ``truncated``  16    0         truncated windows
0x20 + L    ``hits``       16    0         hits written into the buffer of layer L
=========== ============== ===== ========= ================================================

11 Shared resources
===================

Where two requests can meet on one address or resource, the outcome is
given in the following table.

============================================ ========================================================================
Case                                         Outcome
============================================ ========================================================================
SRAM port B, matcher and readout             The readout wins. The matcher's read is issued again later; no hit is skipped. A hit read is issued only with a credit in hand for its word. A pairing load sends no word and takes no credit, and there are at most ``PAIR_DEPTH`` of them a layer, made once for each window before the mean-timer starts. The readout issues no read while it waits for a credit, so a stalled uplink never holds the port.
A read and a write to one SRAM address       A read is valid only if its address was written before the cycle in which the read was issued. The matcher never uses an invalid read, and the SRAM wrapper asserts that no valid read meets a write.
Trigger and BCR in one frame                 Both act. The trigger's crossing is taken before the BCR (Section 4.2).
Trigger and configuration frame              Both act, since the trigger is bit 15 of any frame.
Configuration write while triggers fly       Windows opened by later entries use the new value (Section 10.1).
Readback and event on the uplink             The readback waits for the end of the event in progress.
Two readbacks                                Sent in the order of their packets. Up to 4 wait in the readback queue, and 2 more in the uplink's output and skid registers while no event holds them; a further read is dropped.
Readback and no event in progress            The waiting readback goes before the next event.
Configuration requests in the crossing FIFO  Up to 8 wait, and they are served one at a time, a partition read in 8 cycles and any other request in at most 3; a request that finds the FIFO full is dropped uncounted.
Write or read of targets 5 and 6             A readback record with data 0xDEAD, for a write too.
A partition that does not answer a read      After 64 cycles a readback record with data 0xDEAD is sent, and a later answer is ignored.
============================================ ========================================================================
