=============================================
Drift-tube TDC hit concentrator specification
=============================================

1 Design
========

The concentrator is the full digital core of the muon-chamber readout
chip on IHP SG13G2. It takes hits from 16 TDC front ends (four
superlayers of four layers, 24 staggered tubes a layer), keeps them for
the trigger latency, selects the hits inside each accepted trigger
window, finds mean-timer segment candidates, and sends one chamber event
per trigger to the link serializer. The core runs on ``core_clk``
(117.5 MHz). The TDC ports and the downlink run on the crossing clock
``bx_clk`` (40.08 MHz), which is asynchronous to it.

What is seen at the ports and registers, with every word format, is
given in the Concentrator interface and register manual. This
specification gives the structure, the sizes and their derivation, the
timing budgets, the floorplan and the clocking.

1.1 Levels
----------

The design has two levels. The partition ``superlayer`` serves one
superlayer and is hardened once and placed four times (``u_sl0`` to
``u_sl3``). It has no parameter override and no identity pins, because
the top tags every record with its source. The top ``concentrator``
holds the downlink decoder, the time and configuration distribution,
the event builder, the event buffer and the uplink. The sizes of both
levels are given in the following table.

=========================== ========= =============== =============== ================ ====== ===================
Level                       Instances Estimate (plan) First synthesis Routes 12 and 16 SRAMs  Locked cell ceiling
=========================== ========= =============== =============== ================ ====== ===================
``superlayer``              4         16,000          28,704          29,612           4 each 32,000
``concentrator``, own logic 1         12,000          12,475          12,810           2      24,000
Chamber                               about 76,000    about 127,000   about 131,000    18
=========================== ========= =============== =============== ================ ====== ===================

The estimates are those of the plan. Both synthesis columns leave out
buffers, and the second also tie cells. The first is the synthesis onto
the qualified cells (run record of the first synthesis), and the second
the size check of the sign-off runs of partition route 12 and top route
16 on the 4:1 outline, the release 1.2 build of commit 061bf57
(Concentrator release notes, Section 1), with the pipelined mean-timer
of review finding R27. The partition has 5,753 scan flops on route 12
against the 3,200 of the estimate, most of them in the window table,
the reorder stages and the hit FIFOs that this specification requires,
so it is nearly twice its estimate. The design is held to the locked
ceilings, which both levels meet, and to the outline goals of Section 8.
The pairing-buffer depth is set against the estimate (Section 4.4).

1.2 Partition units
-------------------

Each layer has one lane of five units, and four units are shared by
the lanes. The units are listed in the following table in data-flow
order.

=================== ============ ======== ===================================================================
Unit                Clock        Copies   Function
=================== ============ ======== ===================================================================
``hit_input``       bx, core     4        Registered valid/ready port and an 8-word crossing FIFO into ``core_clk``
``hit_reorder``     core         4        Measures lateness, holds hits 6 crossings and releases them in crossing order
``hit_buffer``      core         4        Circular buffer in one SRAM, with write, read and discard pointers
``window_matcher``  core         4        Reads one hit a cycle and records each open window's first and last address
``pair_buffer``     core         4        ``PAIR_DEPTH`` hits of the window being read out, with drift times
``window_table``    core         1        Eight trigger slots, up to four open windows, the readout queue
``mean_timer``      core         1        Tests triplets of adjacent staggered tubes for segment candidates
``sl_readout``      core         1        Reads each queued window back from the SRAMs and sends its block on ``evt_*``
``sl_config``       core         1        Registers and counters of the partition
=================== ============ ======== ===================================================================

1.3 Top units
-------------

The units of the top are listed in the following table.

=================== ============ ======================================================================
Unit                Clock        Function
=================== ============ ======================================================================
``dl_decoder``      bx           Decodes trigger accepts, BCR, ECR and configuration frames
``bx_timer``        bx, core     Live, internal and trigger counters, time-stream FIFO into ``core_clk``
``time_fanout``     core         Carries the time stream to the partitions through register stations
``cfg_master``      core         Runs configuration packets and returns readback records
``event_builder``   core         Credit FIFOs, admission count, event assembly and CRC-16
``event_buffer``    core         1024-word circular buffer over two SRAMs
``ul_tx``           core         Sends events and readback records on ``ul_*``
=================== ============ ======================================================================

1.4 Shared wrappers
-------------------

Every SRAM, clock gate and synchronizer stands behind a wrapper, used by
both levels. The wrappers are listed in the following table.

======================== ===========================================================================
Wrapper                  Contents
======================== ===========================================================================
``sram_2p_512x32``       RM_IHPSG13_2P_512x32_c2_bm_bist, port A writes, port B reads, same-address assertion
``clock_gate``           ``sg13g2_slgcp_1`` with the test enable on ``scan_en``
``synchronizer``         Two-stage bit synchronizer
``reset_synchronizer``   Asynchronous assert, two-stage release, bypass under ``test_mode``
``async_fifo``           Eight-word FIFO with Gray pointers, one gated clock per word
======================== ===========================================================================

2 Data path and rates
=====================

2.1 Flow of a hit
-----------------

A hit word enters at its layer port on ``bx_clk`` and crosses into
``core_clk`` through the lane's FIFO. The reorder stage gives it an
internal time (Section 3.1), holds it until no earlier hit can still
arrive, and writes it into the layer's SRAM through port A. The matcher
reads the buffer through port B one latency behind the live crossing,
in the time of the trigger counter, and records for each window the
first and last address of its hits in the layer. Once a window is
complete in all four layers it joins the readout queue. The readout
reads the window's hits back from the SRAM, sends them with the layer
headers on ``evt_*``, and loads the pairing buffers, from which the
mean-timer finds the candidates that follow the hits in the block.

The top's event builder collects the blocks of ``u_sl0`` to ``u_sl3``
for one trigger, adds header and trailer with the CRC-16, and writes the
event into the event buffer, from which ``ul_tx`` sends it.

2.2 Rates and buffer sizes
--------------------------

The design point is 150 kHz a tube, triggers at a mean of 1 MHz under
the trigger rules, and 16-crossing windows, with no hit or trigger lost.
The buffer sizes follow from it as shown in the following table.

====================================================== ============================================
Quantity                                               Value
====================================================== ============================================
Hit rate a layer, 24 tubes at 150 kHz                  3.6 MHz
Hits a crossing, a layer                               0.090
Hits a core cycle, a layer                             0.031
Trigger latency, 12.5 us                               501 crossings
Time a hit is held (latency, window, 8 of margin)      525 crossings
Hits held a layer                                      47 on average, of 512 SRAM words
Hits held a layer with the matcher at the lag limit    138 (501 + 16 + 1024 crossings)
Matched hits a layer in a 16-crossing window           1.44 on average
Matched hits an event, 16 layers                       about 23
====================================================== ============================================

The hit buffer is therefore sized by its SRAM word count rather than by
the rate. Even a matcher that lags by the full 1024 crossings of the lag
limit leaves the buffer about one quarter full. It fills in two cases.
Windows that wait in the readout queue, while ``ul_ready`` is held at 0,
keep the discard pointer at their first hits, so about 511 / 0.09 =
5,700 crossings into such a stall every buffer is full. A layer that
receives more than about 0.5 hits a crossing at a latency of 1000 also
fills its buffer. Hits that arrive then are dropped and counted, and
every window that they would have joined is cut (Concentrator interface
and register manual, Section 6.5). The reorder stage and the crossing
FIFO are sized by the port's peak of one word a crossing instead
(Section 3.2).

2.3 Event size and uplink load
------------------------------

The event size follows from the word formats of the Concentrator
interface and register manual, Sections 7.1 and 9.2. The candidate
count rests on one track a trigger, which gives at most one candidate
in each of the two triplet sets of a superlayer. The count is given in
the following table.

=============================================== ===============
Part                                            Words (estimate)
=============================================== ===============
Event header                                    1
Layer headers, 4 superlayers of 4 layers        16
Superlayer trailers                             4
Hits                                            23
Candidates, 2 a superlayer                      8
Event trailer                                   1
Event                                           53
=============================================== ===============

At 1 MHz of triggers the uplink carries about 53 M words/s of the
117.5 M words/s that one word a cycle allows, a load of 45%. A
partition sends about 13 words a trigger on ``evt_*``, about 11% of its
link. Readback records are rare and are left out.

2.4 Readout path and credits
----------------------------

The readout of each partition reaches the event builder through one
register station under every partition that it passes, so no path is
longer than one partition pitch (1.6 mm, Section 8.2). Flow control is
by credits (Concentrator interface and register manual, Section 7.3),
so no ready signal runs the length of the block. The longest credit
loop is that of ``u_sl3``, with the output register, four stations out,
the builder FIFO, four stations back and the pin register, about 13
cycles (estimate). The 16 credits of each partition cover it, so every
partition can send one word a cycle.

3 Time base
===========

3.1 Internal crossing count
---------------------------

Crossing numbers are reset by the bunch-counter reset (BCR), which may
come at any crossing, not only at the orbit wrap. A BCR away from the
wrap makes the live numbers jump, so a comparison of two crossing
numbers modulo the orbit length is wrong across it. Every ordering and
matching step inside the block is therefore made on a 12-bit internal
crossing count ``time_t``, which counts every crossing and is reset only
by ``bx_rst_n``. The BCR leaves it alone.

Comparisons use the signed 12-bit distance, which is exact up to 2048
crossings. The widest distance in use is the lag limit plus the longest
latency (1024 + 1000 = 2024 crossings), which is under that bound. A
4096-crossing count also holds a whole default orbit of 3564.

Hits are converted to the internal count at the reorder stage. For 8
crossings after a BCR a hit is tried in the new numbering first and then
in the old one, because hits of crossings before the BCR can still be
on their way. At readout the crossing number is restored in the
numbering of the trigger, so a hit in an event carries the numbering of
its trigger crossing. The rules are given in the Concentrator interface
and register manual, Sections 3.3, 4.2 and 5.2.

3.2 Reorder hold
----------------

A hit and the time entry of its crossing reach the partition by
different paths, the hit through its own crossing FIFO and the entry
through the top's time FIFO, register station and pin register. One
crossing is 2.93 cycles. The Concentrator interface and register
manual, Section 5.3, shows that the partition can then hold the entry
of up to 2 crossings after the hit's port crossing when it measures the
hit. A hit that is 4 crossings late at the port is therefore measured
at most 6 crossings late.

The reorder stage accepts a measured lateness of up to 6 crossings and
holds every hit until the time stream is 6 crossings past its internal
time, after which no earlier hit can be accepted. Later hits are dropped
and counted. At the port's peak of one hit a crossing, at most 7 hits
wait for release, so the 8 entries of the stage never fill.

3.3 Windows
-----------

An admitted trigger opens a window of W crossings at the internal count
``time_trig_t`` of its time entry. The partition installs the trigger
in the cycle in which it applies the entry's time, so a hit is never
matched before every window that could cover it is in the table. The
matcher treats a hit as due once its time is at or before
``time_trig_t``, and compares it with every open window.

A window completes on matcher progress, not on time. It is complete in
a layer when the matcher has compared every hit of the layer up to the
window's last crossing, and it closes once it is complete in all four
layers. A readout that holds port B delays the close by the same number
of cycles and no hit is lost. The exact rule is given in the
Concentrator interface and register manual, Section 6.3.

The trigger rules (at least 3 crossings between triggers, at most 2 in
any 25) allow at most two windows in matching at once for windows up to
22 crossings, and up to four for longer ones, which fills the table, so
a window must close within 19 crossings of its end. A layer's
completion of a window is therefore held until the window closes, since
the readout's reads on port B replace the word that shows it.

3.4 Admission of triggers
-------------------------

The top admits a trigger only while fewer than 8 admitted triggers are
outstanding, that is, have not yet left the event builder as events.
Every partition has 8 trigger slots, for open and queued windows
together, so every partition has a slot for every admitted trigger and
all four answer the same triggers in the same order. A trigger that is
not admitted is sent to no partition. It is counted, and the number
withheld is reported in the next event header.

A trigger is withheld whenever 8 are outstanding. That happens under
uplink back-pressure, and also in a long burst near the limit of the
trigger rules, because the readout frees slots more slowly than such a
burst fills them (Section 3.5). At the mean rate of 1 MHz no trigger
is withheld, with random hits (top-level testbench, workload run) or
with a track in every trigger (Section 3.5).

3.5 Sustained rate and burst capacity
-------------------------------------

A partition reads out one block at a time, so its block readout time
sets the rate at which slots are freed. For a window with N hits, of
which M are loaded into the pairing buffers (at most ``PAIR_DEPTH`` a
layer) and A are loaded in layers 0 and 1, the steps of ``sl_readout``
take the cycles given in the following table. P is the number of pairs
of a first and a last hit on one tube that the mean-timer tests, S (0
to 2) the number of triplet sets with at least one such pair, and C the
number of candidates. The counts follow the readout's sequence and are
estimates.

=========================================== ==============================
Step                                        Cycles (estimate)
=========================================== ==============================
Block context                               2
Pairing loads, layer by layer               M + 4
Load pipeline drain                         3
Candidate count by the mean-timer           A + P + 3 S + 6
Layer headers and hits                      N + 8
Send pipeline drain                         4
Candidates from the store                   C + 1
Superlayer trailer                          1
Block                                       29 + N + M + A + P + C + 3 S
=========================================== ==============================

The mean-timer is a search stage followed by three registered stages
(pair, test and emit), each holding one pair. The search spends one
cycle on each first hit without a pair and one on each pair, and each
set ends with three cycles in which the stages drain. The counting pass
keeps its first four candidates in the readout's candidate store, so a
block with at most four candidates sends them from the store after its
hits. A block with more runs the mean-timer a second time to send them,
which takes about A + P + C + 3 S + 6 cycles in place of C + 1.

At the readout port the store gives a fixed block time. With a credit
in hand for every word, a block with N hits and C candidates, C at most
four, takes at most N + C + 10 cycles from its first layer header to
its trailer, both included. These are the N + C + 14 cycles of the
steps from the layer headers to the trailer in the table above, less
the 4 that the read pipeline adds ahead of the first header and not
behind the trailer. The count follows the readout's sequence exactly
and is not an estimate. A block that took the second pass instead would
take A + P + 3 S + 5 cycles more, so at least 5. The partition bench
holds every such block to this bound (Section 12.1).

A block whose window already waits in the readout queue when the
trailer of the block before it leaves sends its first layer header at
most M + A + P + 3 S + 19 cycles after that trailer. These are the steps
of the table up to the first header and the 4 cycles of the read
pipeline. The partition bench allows 4 cycles more, because the steps
are estimates.

A 16-crossing window at the design point holds 1.44 hits a layer, so N
and M are about 5.8 and A about 2.9, while P, C and S are usually 0. A
block then takes about 44 cycles (0.37 us), and the partition sustains
about 2.7 MHz of triggers (estimate). One track through a
superlayer, the case of the event size in Section 2.3, brings four
hits, two pairs and two candidates, one in each set. It adds 8 cycles
of reads, 2 of first hits, 2 of pairs, 6 of drains and 2 of
candidates, so a block with one track takes about 64 cycles, and with a
track in every trigger a partition sustains about 1.8 MHz (estimate).
The earlier mean-timer, a state machine that tested one pair in four
cycles and ran both of its passes in full, took about 89 cycles for the
same block (estimate).

The block time varies with the hits of each window. Without a pair it
is about 29 + 3 (n0 + n1) + 2 (n2 + n3) cycles for layer counts n0 to
n3 of at most ``PAIR_DEPTH``, with a standard deviation of about 6
cycles at the design point, and each event waits for the slowest of the
four partitions.

The densest pattern that the trigger rules allow is pairs of triggers
3 crossings apart every 25 crossings, 3.2 MHz while it lasts. A trigger
holds its slot from admission until its event leaves the event
builder. The builder copies the blocks of ``u_sl0`` to ``u_sl3`` in
order, one word a cycle, so an event leaves about three blocks of 10.8
words after the block of ``u_sl0``, plus 9 cycles for the event
trailer, the register stations and the admission path. The burst
capacity of a block that starts the pattern with no trigger outstanding
is derived in the following table.

================================================================ ==================
Quantity                                                         Value (estimate)
================================================================ ==================
Mean trigger spacing of the pattern, 12.5 crossings              36.7 cycles
Block readout at the design point                                44 cycles
Readout backlog added by each trigger, 44 - 36.7                 7.3 cycles
Triggers for each further slot in use, 44 / 7.3                  6.0
Slot time without backlog, window 47, close 5, block 44,         137 cycles
builder 41
Slots in use once the backlog builds, 137 / 36.7                 4
Further triggers until all 8 slots are in use, 4 x 6.0           24
First trigger withheld, blocks of 44 cycles                      about the 28th
First trigger withheld, blocks of 50 cycles                      about the 19th
================================================================ ==================

Each event waits for the slowest of the four partitions, so the last
row takes blocks one standard deviation longer than the mean.

The design was measured with 80 triggers of the densest pattern from an
idle block, random hits at the design rate (0.091 a layer and crossing
in the top-level testbench, 0.09 in the partition bench) and the uplink
always ready. Further runs put one straight track through every
superlayer in each trigger's window, either on top of the design hit
rate or with the random hits reduced so that the total stays at the
design rate (to 0.011 in the densest pattern and to 0.066 at the mean
rate), and drove 400 triggers at a mean of 1.04 MHz under the trigger
rules. The figures are given in the following table. The top-level
runs come from a copy of the top-level testbench with one extra run and
a cycle count, and the runs and the figures before the change of the
mean-timer and the readout are recorded in the mutant record,
Section 10.

========================================= ============================ ==========================================
Figure                                    Measured                     Run
========================================= ============================ ==========================================
First trigger withheld                    18th to 32nd                 top-level testbench, seeds 1 to 100
Triggers withheld                         10 to 16 of 80, mean 12.9    top-level testbench, seeds 1 to 100
Triggers admitted                         mean 67.1 in 24.4 us         top-level testbench, seeds 1 to 100
                                          (2.75 MHz)
Burst of 11 admitted whole                200 of 200 seeds             top-level testbench, seeds 1001 to 1200
Burst of 10 at 0.110 hits a crossing      200 of 200 seeds             top-level testbench, seeds 1 to 200
First trigger withheld, one partition     20th to 42nd                 partition bench, ``dense_burst`` with
                                                                       ``+burst=80``, seeds 1 to 30
First trigger withheld, one partition,    14th to 17th                 partition bench, ``dense_burst +track``
a track in every trigger                                               with ``+burst=80``, seeds 1 to 30
Burst of 10 admitted whole, one           300 of 300 seeds             partition bench, ``dense_burst +track``,
partition, a track in every trigger                                    seeds 1 to 300
First trigger withheld, a track in every  14th                         top-level testbench, seeds 1 to 60
trigger, total hit rate at the design
point
Burst of 10 admitted whole, a track in    200 of 200 seeds             top-level testbench, seeds 1 to 200
every trigger, total hit rate at the
design point
Burst of 10 admitted whole, a track in    197 of 200 seeds             top-level testbench, seeds 1 to 200
every trigger on top of the design hit
rate
Mean rate of 1.04 MHz, a track in every   0 of 400 withheld            top-level testbench, seeds 1 to 30
trigger, total hit rate at the design
point
Mean rate of 1.04 MHz, a track in every   0 of 400 withheld            top-level testbench, seeds 1 to 30
trigger on top of the design hit rate
Mean rate of 1.0 MHz, a track in every    0 of 400 withheld            top-level testbench, ``track_rate``,
trigger, total hit rate at the design                                  seeds 1 to 30
point
Mean rate of 1.03 MHz, a track in every   0 of 400 withheld            top-level testbench, ``track_rate`` with
trigger, total hit rate at the design                                  ``+trigger_ppm=30500 +hit_ppm=64000``,
point                                                                  seeds 1 to 30
Mean block time of ``u_sl0``              41.8 cycles with random      top-level testbench, workload run, seed 1,
                                          hits, 58.1 and 64.3 with a   and the two rows above
                                          track in every trigger
========================================= ============================ ==========================================

The block guarantees a burst of 10 triggers in the densest pattern (five
pairs in 103 crossings, 2.6 us), admitted whole at the design-point hit
rate when it starts with no trigger outstanding. The guarantee was set
before the change of the mean-timer and the readout and is kept. It now
lies eight triggers below the earliest first trigger withheld in the
measured seeds and nine below the estimate with longer blocks, and it
also holds with a track in every trigger at the design point's total
hit rate. A longer burst at the limit of the trigger rules has some of
its triggers withheld once the slots are full, and each one is counted
and reported. The partition bench's run ``dense_burst`` drives the
guaranteed burst, and ``dense_burst +track`` drives it with a track in
every trigger.

With a track in every trigger at the mean rate, no trigger was withheld
in 30 seeds at either hit rate, so the design point's rule that no
trigger is lost holds with tracks as well as with random hits. At most 7
of the 8 slots were in use at the design point's total hit rate and 8
with the tracks on top of it. The margin beyond the design point is
small: with random hits at 0.110 and a track in every trigger, 1 trigger
of 400 was withheld in 2 of 30 seeds, and at a mean of 1.28 MHz with
random hits at 0.091, 0 to 7 were withheld (mutant record, Section 10).
A window with more than four candidates takes the second pass of the
mean-timer, which costs about A + P + 3 S + 5 cycles more than the
store.

4 Hit buffer and SRAM timing
============================

4.1 Read timing
---------------

The SRAM's read access at the slow corner is 6.56 ns, or 6.89 ns with
the 5% derate, of the 8.51 ns period. That leaves 8.51 - 6.89 - 0.255 =
1.365 ns for wire, setup and skew, so the read data go straight into a
register placed at the SRAM's pins, with no logic between them. The
access figures come from the macro's Liberty views rather than from
this layout, so they are estimates.

4.2 Read-pointer decision
-------------------------

The matcher's read-pointer decision takes one cycle. The registered
read data are compared with the four open windows and the due bound,
and the next read address is driven to the SRAM in the same cycle. To
issue a read every cycle, the matcher reads from a speculative next
address (the current one plus one) before it knows whether the current
hit is used. When the hit is not due, or the readout takes port B, the
speculative read is discarded and issued again. The readout has
priority on port B.

4.3 Same-address rule
---------------------

The SRAM has no handling of a read and a write to one address in one
cycle, and its model returns the old word. A read is therefore valid
only if its address was written before the cycle in which the read was
issued. In an empty buffer the matcher reads the address that the next
hit will be written to, and that read is never used. The wrapper
``sram_2p_512x32`` asserts that no read marked as used meets a write to
its address.

4.4 Pairing-buffer depth
------------------------

The depth of each pairing buffer, ``PAIR_DEPTH``, moves the partition's
size more than any other parameter. It is planned at 8 and accepted
from 6 to 12. Hits are never lost to it, because the readout reads every
matched hit back from the SRAM. A layer with more matched hits than the
depth loses candidates only, which is flagged and counted.

The value is set from the first synthesis to bring the partition
nearest 16,000 cells. Depths of 6, 8 and 12 gave 23,220, 23,943 and
24,957 cells in the same synthesis, so ``PAIR_DEPTH`` is 6. The run
record of the first synthesis gives the counts and settings.

5 Clocks
========

5.1 Clocks and modes
--------------------

The clocks of both levels are listed in the following table. In the
shift mode both clocks run at 40 ns from their own ports, with
``scan_en`` and ``test_mode`` at 1. Hold is checked at the fast corner
with an uncertainty of 50 ps, and setup at the slow corner (1.08 V,
125 C) with 5% on-chip variation derates.

============ ========== =========== ========================= ===========================
Clock        Mode       Period (ns) Setup uncertainty (ps)    Relation
============ ========== =========== ========================= ===========================
``core_clk`` func       8.51        255                       asynchronous to ``bx_clk``
``bx_clk``   func       24.95       750                       asynchronous to ``core_clk``
both         shift      40.0        1200                      one domain per scan chain
============ ========== =========== ========================= ===========================

Every crossing between the two clocks passes a synchronizer or a
Gray-coded FIFO pointer. These paths keep a maximum delay of one
``core_clk`` period in the constraints, so none is left untimed.

5.2 Clock tree
--------------

Each clock has its own trunk in the south strip of the top, built by
script from placed buffers, with each level of the tree on a lane of its
own and its nets routed on Metal4 and Metal5 at three times the minimum
spacing on Metal5 and twice on Metal4 (Clocking, Section 1.2). The
trunk runs from the southwest corner to the middle of the
strip, about 3.2 mm, and branches from there as an H-tree, first about
1.6 mm each way and then about 0.8 mm each way to the clock pins on
each partition's south edge. Every partition pin therefore sees equal
wire and buffer depth at every corner. Each partition builds its own
tree from its clock pin. The top's registers take the tree at the same
leaves, behind a delay that matches the partition's own tree.

The insertion limit of 5.1 ns and the skew limit of 0.6 ns apply in
each domain over the four partitions and the top together, from the
clock port to every register. They bind the sum of the trunk and the
partition's tree, so neither part has a budget of its own, and the two
may trade delay within the margin. The plan's starting split, the
split as built at both corners and the margins left against both
limits are derived in Clocking, Section 2.2.
Because the sign-off command counts only the registers of the level
under test, the project's own clock report measures insertion and skew
over both levels on the flat layout.

6 Resets
========

The two resets ``core_rst_n`` and ``bx_rst_n`` are active low, asserted
asynchronously and released through a two-stage synchronizer in each
level. The behaviour of each reset, alone and together, is given in the
Concentrator interface and register manual, Section 8. A reset of
``bx_clk`` alone flushes the core side as well (Section 13, R17).

Every reset synchronizer, including those that carry each reset into
the other clock, is cleared asynchronously at assertion. The core side
of the crossing reset is the exception. In each partition the time base,
the reorder stages and the hit FIFO read sides, and at the top the read
sides of the time-stream and request FIFOs, are reset by a two-stage
synchronizer of the crossing reset in ``core_clk``. They enter reset on
the edge that starts the partition's flush, 2 or 3 cycles after
assertion, so no register on ``core_rst_n`` samples logic that the
crossing reset clears at an arbitrary moment. The sign-off crossing
check does not judge such reset-domain crossings, and simulation cannot
show a violation, so this rule rests on the RTL structure alone. The write
pointers of those FIFOs reach their read sides through at least three
stages, so a pointer that the crossing side clears arrives no earlier
than the read side's reset. While ``test_mode`` is 1 these resets follow
the pins, as the synchronizers do.

The minimum length is set by the work that must run on clock edges
while a reset is asserted. The crossing reset alone has the longest, in
the core domain, where time entries of the old time base must reach each
partition while it flushes. Every partition has its own register station,
so the steps are the same for all four, as given in the following
table.

============================================================== ===================
Step                                                           ``core_clk`` cycles
============================================================== ===================
Time FIFO read side and partition flush enter reset (at most)  3
Entry and admission registers                                  2
Register station under the partition                           1
Pin register of the partition                                  1
Trigger of the last entry installed as a truncated window      1
Chain                                                          8 (68 ns)
============================================================== ===================

In the crossing domain no step needs an edge under reset, because the
downlink decoder, the counters and the port registers clear at
assertion. The minimum length of either reset is set at 8 ``bx_clk``
cycles (200 ns). That is 23 core cycles, which leaves 15 cycles of
margin over the chain. Both clocks must run during a reset.

7 Port budgets
==============

7.1 Top level
-------------

Port budgets are counted from the mean clock arrival at the block's
registers, which is also the convention of the sign-off limits. The
insertion delay of the tree therefore does not enter a port budget. The
budgets of the top are given in the following table. Every port is
driven by a ``sg13g2_buf_4`` and loaded with 10 fF.

============ ============ ================ =================
Ports        Clock        Input delay (ns) Output delay (ns)
============ ============ ================ =================
``tdc_*``    ``bx_clk``   8.7              8.7
``dl_*``     ``bx_clk``   12.5             none
``ul_*``     ``core_clk`` 4.25             4.25
============ ============ ================ =================

7.2 Partition
-------------

The partition's budgets follow from the top's and from the floorplan.
The TDC ports pass a buffer in the top's north strip and its wire on the
way to the partition pins, which take 1.0 ns of the outside budget. The
``time_*``, ``cfg_*`` and ``evt_*`` ports reach a register station of
the top placed under the partition, and each of them is registered at
the partition's pin. They get 3.5 ns outside, which leaves 8.51 - 3.5 -
0.255 = 4.755 ns inside. The budgets are given in the following table,
with the same driver and load as the top.

============================ ============ ================ ================= ===========================
Ports                        Clock        Input delay (ns) Output delay (ns) Derivation
============================ ============ ================ ================= ===========================
``tdc_*``                    ``bx_clk``   9.7              9.7               8.7 + 1.0 in the top
``time_*``, ``cfg_*``        ``core_clk`` 3.5              3.5               station under the partition
``evt_*``                    ``core_clk`` 3.5              3.5               station under the partition
============================ ============ ================ ================= ===========================

8 Floorplan
===========

8.1 Partition
-------------

The SRAM is 685.49 um wide and 219.77 um high, with its signal pins on
one long edge on Metal2 and its supplies on Metal4. The four SRAMs of a
partition stand in two rows of two. The north row (layers 0 and 1) is
placed R0 with its pins facing down, and the south row (layers 2 and 3)
MX with its pins facing up, so that all four pin edges face one central
logic band, in which the matchers, the window table and the readout
sit. The north row's top edge stands 250 um under the core's top and
the south row's bottom edge 150 um over the core's bottom, each on the
row grid. Each SRAM has a 10 um halo, and the columns stand flush with
the core's west and east edges, so that no sliver of rows lies beside
an SRAM where no strap would reach its rails. The input stages sit in a
north band under the layer ports.

The pins of the north edge are the layer ports, each layer's group in
one quarter of the edge, layers 0, 2, 3 and 1 from west to east, so
that layers 2 and 3, whose nets cross both SRAM rows, take the quarters
nearest the channel. The time-stream, configuration and readout pins
are on the south edge, west to east, with the clock, reset and test
pins between the configuration and readout pins (57% to 67% of the
edge's span, x 885 to 1,035 um). Both edges keep 30 um clear at each
end, and every pin is on Metal4.

The channel between the SRAM columns is 168.37 um wide. It carries the
nets that cross the SRAM rows, in a wire strip of 60 um beside each
column that takes no cells, and it keeps a lane of rows 48 um wide at
its centre (x 756.00 to 804.00 um, 124 rows in the two SRAM rows), where
the repeaters of those nets stand. The rows level with an SRAM row are
removed everywhere else. The lane was 88 um wide with 40 um strips at
first; the floorplan review of the outline (finding R34) found that it
held twice the cell area that the crossing nets need and took the
tracks of the strips, so the strips were widened.

Nets between the bands cross the SRAM rows beside the SRAMs only. Over
an SRAM, Metal3 and about 95% of Metal4 are the macro's own obstruction
and supply, and the SRAM grid's Metal5 straps take a quarter of Metal5,
so the global router's count of tracks there is not one that the
detailed router can use. Metal4 and Metal5 are therefore closed to
signal wires over every SRAM from the floorplan on, and only the Metal2
pin access enters an SRAM's outline (review findings R29 and R33). The
floorplan check holds the rule on every database that it reads: both
keep-outs over each SRAM, no signal wire above Metal2 over an SRAM, no
cell in a wire strip or a halo, and no more nets crossing a row than
the vertical tracks beside it. Those are the Metal2 and Metal4 tracks of
the two wire strips and the two core margins that clear an SRAM and the
die edge by 0.31 um; the tracks over the lane are not counted, since
its rails' via stacks and the repeaters' pins take part of them. A net
counts as crossing when it has pins on both sides of the row, each
macro pin at its own position, so a net with a repeater in the lane
counts as two nets that each stop in the channel.

Utilization is the standard-cell area over the free core, which is the
core less the SRAMs, their halos and the removed rows. The 1.0 outline
(1,452.00 x 1,300.32 um, 3.5:1 at the top) was set from the first
synthesized netlist at 52% starting utilization. The 4:1 outline keeps
that free area on a wider, lower partition, as derived in the following
table.

================================================== ===================================
Quantity                                           Value
================================================== ===================================
Die of the top at about 4:1, 10,400,000 um2 goal   about 6,400 x 1,620 um
Partition width, (6,400 - 3 x 40 - 2 x 20) / 4     1,560 um
Core width, 1,560 - 2 x 10.08 (3,208 sites)        1,539.84 um
Channel, 1,539.84 - 2 x 685.49, on the site grid   168.37 um
Partition height, 1,621.62 - 30 - 359 - margins    about 1,210 um, 1,209.60 on the grid
Core height, 314 rows of 3.78 um                   1,186.92 um
Die                                                1,560.00 x 1,209.60 um, 1,886,976 um2
Free core at the floorplan (floorplan check)       1,151,046 um2
Starting utilization, 590,007 um2 of cells         51.3% (target 52% +- 3)
================================================== ===================================

The die area of 1,886,976 um2 is held to the locked outline goal of at
most 1,900,000 um2.

8.2 Top
-------

The die is 6,400.32 x 1,621.62 um, an aspect of 3.95, and its area of
10,378,889 um2 is held to the locked outline goal of at most
10,400,000 um2. The four partitions stand in a row at a pitch of
1,600.32 um with 40.32 um channels between them, a row of 6,360.96 um
centred in the die. The macro placement puts each partition on its own
grid, up to 0.36 um from the script's place, so as built the channels
are 40.62, 40.20 and 40.20 um and the outer partitions stand 19.74 um
from the die's west edge and 19.56 um from its east edge (Concentrator
chip integration notes, Section 1). The height is made
up of a 30 um north strip, 1,209.60 um of partitions and a south strip
of 359 um, with the core margins. Release 1.0 had a 6,000.00 x
1,712.34 um die (3.5:1) with 1,452 um partitions at a 1,492 um pitch;
the 4:1 outline is the chip's slot under the TDC row.

The south strip is the top's only horizontal channel, because the
partitions block Metal1 to Metal5 and their TopMetal1 is supply. Both
event SRAMs stand side by side under ``u_sl0``, flush with its east
edge and mirrored with their pins up, so that the logic east of
``u_sl0`` meets no SRAM and the band above the SRAMs is about 100 um
(review finding R25).

The north strip holds the TDC port buffers, each top TDC port straight
above its partition pin. Clocks, resets, test, downlink and uplink
enter on Metal3 at the south end of the west edge, where the PLL and the
link transceiver sit, so the downlink decoder, the time counters and
``ul_tx`` are placed at the west end of the strip.

The time and configuration streams run east through one register
station under each partition, and each partition takes its inputs from
the station beneath it. The readout runs west to the event builder
through its own station under each partition. Each station's flops are
placed in the ten rows under the partition's halo, under the partition
pin that their bit serves, so no path between registers is longer than
one partition pitch, 1,600.32 um, and the readout from ``u_sl3`` reaches
the event builder in three station hops.

Each clock has its own trunk in the south strip from the southwest
corner, with a tap under each partition that rises to its clock pins
(Clock trees, Section 1). The longer pitch makes the trunk to ``u_sl3``
about 430 um longer than at 3.5:1. The insertion and skew over all
levels are given in the Concentrator chip integration notes, Section
3.2, and their split between the levels in Clocking, Section 2.2.

9 Power grid and routing
========================

The partition grid has Metal1 rails, Metal5 straps across the SRAMs'
Metal4 supply pins, and TopMetal1 straps that are also the partition's
supply pins. The top's own areas get Metal1 rails and TopMetal1 straps,
with a Metal5 grid over each event SRAM. TopMetal2 straps cross the
whole die and join the top's TopMetal1 straps and the partitions'
TopMetal1 pins.

The static IR drop limit of 3% a rail is shared between the levels,
because their drops add. It is split as 2.0% in the partition and 1.0%
in the top. The routing layers of each level are given in the following
table.

================ ======================== ================================
Level            Signals                  Power
================ ======================== ================================
``superlayer``   Metal1 to Metal5         Metal1, Metal5, TopMetal1
``concentrator`` Metal1 to TopMetal1      Metal1, Metal5, TopMetal1, TopMetal2
================ ======================== ================================

10 Scan
=======

The design is full scan. Every flop is a scan flop from synthesis on,
because the plain flops are withdrawn. The qualified list holds no
lockup latch, so each chain stays in one clock domain. The top threads
each chain through the chain of the same number in ``u_sl0`` to
``u_sl3`` and then through its own segment. The chains are given in the
following table.

======= ============ ============================================================
Chain   Clock        Path
======= ============ ============================================================
0 to 3  ``core_clk`` the same chain of ``u_sl0`` to ``u_sl3``, then the top segment
4       ``bx_clk``   the same chain of ``u_sl0`` to ``u_sl3``, then the top segment
======= ============ ============================================================

No chain ends on the first stage of a synchronizer. Every qualified flop
has a reset pin, so the reset synchronizer passes its reset input
straight through while ``test_mode`` is 1. A 0 shifted into its last
stage would otherwise clear the domain in mid-shift. ``test_mode`` is
held constant in the shift constraints. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on
``scan_en``. A reset of the specified length must follow test before
functional use.

11 Qualified cells
==================

The experiment's radiation and yield qualification approved only part
of the standard-cell library, and the chip uses that list alone. A setup
script copies the platform outside the repository, removes the withdrawn
cells from the copy, and writes the qualified-cell list with the rule
that withdrew each cell. The withdrawn cells are listed in the following
table.

=========================================== ============================================================
Rule                                        Cells
=========================================== ============================================================
Latches other than the clock gates          ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``
Tristate and bus-hold cells                 ``ebufn_2/4/8``, ``einvn_2/4/8``, ``sighold``
Four-input NAND, NOR and AND-OR-INVERT      ``nand4_1``, ``nor4_1``, ``nor4_2``, ``a22oi_1``
Four-input mux                              ``mux4_1``
Drive-1 inverter and buffer                 ``inv_1``, ``buf_1``
Non-scan and set-reset flops                ``dfrbp_1/2``, ``dfrbpq_1/2``, ``sdfbbp_1``
Shortest delay cell                         ``dlygate4sd1_1``
=========================================== ============================================================

The flow's stock minimum buffer is ``buf_1``, so the flow names
``buf_2`` in its place. Every netlist of both levels, from synthesis to
the final one, must hold zero withdrawn instances, including cells added
by clock tree synthesis, repair and tie-off. A project script checks it.

12 Verification
===============

12.1 Testbench and reference model
----------------------------------

The self-checking top-level testbench is written from this
specification and the Concentrator interface and register manual,
independently of the RTL. Its own scoreboard predicts every uplink word
from those documents and compares it with the word received. The Python
reference model follows the same documents but is not run by the
testbench, because the sign-off's benches may not use DPI or write
files. It is checked by its own cases (``make test-model``). The
testbench runs on the RTL of both levels and on the top's netlists,
with the partitions as RTL. Its runs are listed in the following
table.

======================= =====================================================================================================================================
Run                     Case
======================= =====================================================================================================================================
workload                150 kHz a tube, 1 MHz triggers under the trigger rules, 16-crossing windows
r1_r2_directed          Two sequences: a window with ``PAIR_DEPTH`` + 4 hits in one layer (r1_pair_overflow), then a trigger in one frame with a BCR,
                        and with a configuration word (r2_shared_frame)
r3_window_edges         Hits in the first and last crossing of every window, early-hit bursts and ramps that fill the crossing FIFOs
r4_empty_buffer         Single hits at a low rate into an empty buffer, after each reset too
r5_resets               Two sequences: each reset alone in mid-traffic, both together, at the minimum length (r5_resets), then ``core_rst_n`` alone
                        at internal count 2650 and three windows at the default latency, two of them over the internal count's wrap to 0; no
                        block may carry the cut or truncated flag, and no overflow may be counted (core_reset_wrap)
r6_uplink_stall         Two sequences: ``ul_ready`` held low for 200 us, with dense ``u_sl3`` traffic so that eight slots stay in use (uplink_stall),
                        then back-pressure until triggers are withheld, all partitions on one trigger (backpressure_align)
r7_bcr_offset           A BCR at crossing 2000 with a trigger every 40 crossings
window_close            Two sequences: two triggers 3 crossings apart with a layer-3 hit at the last crossing of the second (window_close), then a
                        latency step from 1100 to 16 crossings (latency_step). Eight hits a port, left 1062 to 1076 crossings behind the trigger
                        count by the step, must be counted by every lag counter. A hit every crossing on the ``u_sl3`` ports from 480 crossings
                        before the step must be worked off in the 400 crossings with triggers disabled, so that the five triggers of the densest
                        pattern that follow get no truncated block
bx_reset_flush          ``bx_rst_n`` alone with windows open and queued
late_hold               Hits 4 crossings late at the port, at every phase of the two clocks, 7-late and 4-early probes, an exactly full buffer at latency 700
track_rate              1 MHz triggers under the trigger rules with a straight track through every superlayer in each window, 150 kHz a tube in all; no trigger withheld
r48_r51_directed        Four sequences for review rows R48 to R51 of the design review. stall_overflow_flag: hit buffers filled by an uplink stall
                        of 3200 crossings and by 0.6 hits a crossing at latency 1000, in layer 0 of every partition; a block that lacks an
                        accepted hit must carry the truncated or cut flag, the overflow counters are printed, and after the stall windows of 31
                        crossings every 25 crossings, over one and a half wraps of the internal count, carry no flag. window31_close: twenty
                        bursts of ten triggers in the densest pattern, windows of 31, 0, 1 and 2 crossings and 0.55 hits a crossing in
                        ``u_sl0``; no block is truncated and every hit of each window is present. bx_reset_compared: ``bx_rst_n`` with windows
                        open at internal counts of about 2300, 2600 and 2900; their blocks are truncated without the cut flag and hold only hits
                        due before the reset, and no lag discard is counted. tolerance_write: tolerance writes stepped over the mean-timer
                        search, 8 to 2 with exact tracks and 10 to 22 with triplets 23 to 34 above 2 Tmax; every triplet comes out as both
                        values or neither value judge it
======================= =====================================================================================================================================

The runs r1_r2_directed, r5_resets, r6_uplink_stall, window_close and
r48_r51_directed start each sequence after the first with the full
reset that begins every run, and the scoreboard and register model of
the testbench are cleared before it. Each sequence therefore keeps every
check that it has alone, and an error in either fails the run. Each
sequence also runs alone under its own name, except the first sequences
of r5_resets and window_close, which run only within their runs.

The workload run measures the throughput and gives the activity for
power. It prints the figures ``tube_rate_khz``, ``trigger_rate_khz``,
``window_bx``, ``lost_hits`` and ``lost_triggers``. The reset run starts
from a random state, asserts each reset in every cycle of a transfer
between the clocks, and makes an access in the first cycle after each
reset ends.

A second testbench drives one partition on its own ports, with the top
replaced by the bench. It predicts every block, candidates included,
from the hits that it has sent, and judges the outputs from the
asynchronous assertion of each reset on. Between time entries it drives
noise on every field of the time stream except ``time_valid``. Every
block with at most four candidates whose credits never ran short is held
to the block time of Section 3.5. This bench is the partition's own
bench in sign-off, so it runs on the partition's netlists and alone
decides the partition's mutant score at a release. The top-level
testbench counts there as a second bench for coverage and mutants. The
partition bench's runs are listed in the following table.

==================== ===========================================================================================
Run                  Case
==================== ===========================================================================================
workload             150 kHz a tube and 1 MHz triggers under the trigger rules for 4000 crossings, with the
                     builder's release of each slot modelled; no trigger withheld. The configured seed (15)
                     gives 1,002 kHz, and the run gives the partition's activity for power
registers            Readback and reset value of every register
readout              The readout word for word under credit stalls. Words 514 and 1025 crossings late and
                     7 late are dropped and counted, and hits 4 late are placed ahead of the held ones
full_ring            All eight trigger slots in use, with the hit buffers of layers 1 and 3 exactly full.
                     Every block that waits in the readout queue starts within the readout steps of
                     Section 3.5 after the trailer before it
discard_step         The discard search across the slot ring, with four slots in use, and the start of
                     every queued block timed as in full_ring
fifo_full            Twelve words a layer offered before the first time entry, so the hit FIFOs fill
resets               Each reset alone and both together
idle_data            ``evt_data`` is 0 whenever ``evt_valid`` is 0
latency_step         A latency step from 400 to 16 crossings; the backlog of due hits drains within
                     twice its size plus 200 cycles. Then two steps from 1100 to 16, above the specified
                     range, discard 41 hits a layer by lag. The lag counters count them, the four windows
                     open at each step are cut, in all eight slots over both steps, and a window waiting
                     in the readout queue is not
dense_burst          The guaranteed burst of Section 3.5 in the densest pattern at the design hit rate, from
                     an idle partition, with the builder's release of each slot modelled; no trigger withheld
dense_burst +track   The same burst with a straight track through the superlayer in every window and the
                     random hits at 0.011 a layer and crossing, so that the hits inside the burst stay at
                     the design rate; no trigger withheld, at least two candidates for each admitted trigger
candidates           Blocks of 1 to 6, 8, 16, 17 and 24 candidates, two b hits accepted against one pair
                     in each set, sums at the tolerance and one past it, b hits in a wrong tube, tubes 0
                     and 23, a negative drift time, a seventh hit of a layer and a b hit that is the sixth
                     of its layer in each set, at two settings, then 40
                     random windows. Credits are held back at random and when the first candidate is due,
                     so stored candidates and the second pass wait for credits
==================== ===========================================================================================

12.2 Ordering models
--------------------

The time stream, the window table, the readout queue and the write, read
and discard pointers form the ordering rules of the hit buffer. Two
Murphi models check them before the matcher's RTL is written. The first
model covers the messages of the time stream, the trigger slots with the
top's admission count, and the readout, and a message that a state does
not expect is an error. The second follows one layer's matcher and
readout cycle by cycle, with all their tables and only the stalls and
bypasses stated in Section 4. Both check that the discard pointer never passes a hit that
a window holds, that every hit of a window is read out once, that
windows close and leave in the order in which they opened, and that the
pipeline cannot deadlock. They run at the smallest size at which
requests collide, outside CI. Each counterexample becomes a testbench
run.

12.3 Project checks
-------------------

The sign-off command covers function, equivalence, crossings, timing,
layout and the decks. The project's own scripts cover the rest, as
listed in the following table.

=========================== =====================================================================
Script                      Check
=========================== =====================================================================
Scan shift simulation       Every chain shifts all-zero, all-one and alternating patterns intact
Four-state reset simulation No control output is unknown after reset (Icarus)
Flat timing                 Setup and hold across both levels on the flat layout
Skew and insertion          Both clocks over both levels against Section 5.2
Floorplan check             Utilization, keep-outs, pin sides, macro orientation, chains, layers
Withdrawn cells             Zero withdrawn instances in every netlist of both levels
=========================== =====================================================================

12.4 RTL freeze
---------------

The RTL of both levels is frozen from commit 26cad3e on, the commit that
gave every lane its own reference time and kept the register stations
apart in synthesis. From then on an RTL change needs a reason from a
report, a review finding or a failing test, and its commit message gives
that reason. Coverage runs in CI from the freeze on.

Changes after the freeze:

================================ ==================================== ==========================================
Change                           Reason                               Covered by
================================ ==================================== ==========================================
``sl_readout`` clears            partition bench run ``idle_data``    ``idle_data`` in the partition bench
``evt_data`` between words       failed: ``evt_data`` was not 0 in
                                 the candidate-wait and trailer
                                 states (interface manual, Section
                                 7.1)
``mean_timer`` tests one pair a  with a track in every trigger at     ``track_rate`` in the top-level
cycle in a pipeline, and         the 1 MHz mean, 3 to 36 of 400       testbench, ``candidates`` and
``sl_readout`` sends up to four  triggers were withheld, and 28 to    ``dense_burst +track`` in the partition
candidates from a store filled   73 on top of the design hit rate     bench (mutant record, Sections 11 and
by the counting pass             (Section 3.5, review finding R27)    12)
================================ ==================================== ==========================================

13 Second review of the plan
============================

A second review of the plan worked six further cases through it. Each
case, the decision that the design took, and the run that covers it are
given below. They continue the numbering of the first review.

R13, window closed on time (high)
    Two triggers A and B are accepted 3 crossings apart, and a layer-3
    hit falls in B's last crossing. While the readout of A holds port B,
    the matcher has not yet reached that hit when B's time runs out, so
    a window that closed on time lost it. Windows now close on matcher
    progress (Section 3.3). Run: window_close.

R14, BCR away from the orbit wrap (high)
    A BCR at crossing 2000 made modulo-orbit comparisons of crossing
    numbers wrong for hits and windows on either side of it. Every
    ordering and matching step now uses the internal 12-bit count that
    the BCR leaves alone. Hits are converted at input in the new
    numbering, or in the old one for 8 crossings after a BCR, and output
    crossing numbers are restored in the trigger's numbering
    (Section 3.1). Run: r7_bcr_offset.

R15, partitions out of step under back-pressure (high)
    With the uplink held back, the finite trigger queues of the
    partitions could fill at different times, after which they answered
    different triggers. The top now admits a trigger only while fewer
    than 8 are outstanding, and every partition has 8 slots. A withheld
    trigger is counted and reported in the next event header
    (Section 3.4). Run: r6_uplink_stall, both sequences.

R16, uplink output budget against insertion delay (medium)
    With 5.1 ns of insertion, the 4.25 ns output budget of the uplink
    seemed impossible. Port budgets are counted from the mean clock
    arrival at the block's registers, the convention of the sign-off
    limits, so the insertion delay does not enter the budget
    (Section 7.1). The case is judged wrong under that convention. The
    Concentrator chip integration notes, Section 3.4, add the rule that
    makes it hold at the serializer. Its ``core_clk`` registers must take
    their edge at the block's mean arrival, and any difference is taken
    from the serializer's side of the budget. Run: the port-budget check
    after clock tree synthesis.

R17, reset of ``bx_clk`` alone (high)
    A crossing reset restarted the counters but left hits and windows
    of the old time base in the core, where the new time stream matched
    them again. The crossing reset now flushes the core side: the
    reorder stages are emptied, the read pointers move to the write
    pointers, and open windows close as truncated. Queued windows are
    read out normally, because their hits are complete (Section 6).
    Run: bx_reset_flush.

R18, late hit measured later than it was sent (medium)
    A hit 4 crossings late at the port could be measured 5 or 6 crossings
    late, because the hit and its time entry cross into the core
    separately, and a hold of 4 then dropped it. The reorder stage now
    holds 6 crossings and accepts a measured lateness of up to 6, with 8
    entries for one hit a crossing over the longer hold (Section 3.2).
    Run: late_hold.
