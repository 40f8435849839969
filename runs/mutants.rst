==============================
Mutant rounds of both benches
==============================

1 Cause
=======

The first mutant runs left the top at 24 of 30 and the partition at
21 of 30 and 11 of 20 in control logic, against bars of 26 of 30 and
14 of 20. The survivors sat in paths that ordinary traffic never
reaches: a full crossing FIFO, a lateness just outside the accepted
range, an exactly full hit buffer, and eight trigger slots in use. Two
partition mutants act only in the cycle after reset assertion, which
the top's own reset hides from the top-level bench.

2 Fix
=====

The top-level bench got early ramps that fill the crossing FIFOs,
7-late and 4-early probes, an exactly full buffer at latency 700 (511
written, 89 overflows) and dense ``u_sl3`` traffic in the uplink stall.
A bench on the partition's own ports (``tb/superlayer_tb.sv``) was added
as an extra bench of the partition. It checks register readback and
reset values, the readout word for word under credit stalls, a full
slot ring, a discard step, a full hit FIFO and each reset, with the
outputs judged from the asynchronous assertion of reset on.

3 Results
=========

The figures of the runs (``--only lock,design,bench,coverage,mutants``
at one thread) are given in the following table.

============== ================ ================== =======================================
Level          Before           After              Run
============== ================ ================== =======================================
concentrator   25 / 30, 17 / 20 26 / 30, 18 / 20   second round of the top-level bench
superlayer     21 / 30, 11 / 20 22 / 30, 16 / 20   second round of the top-level bench
superlayer     22 / 30, 16 / 20 25 / 30, 18 / 20   with the partition bench
============== ================ ================== =======================================

Coverage of the partition with both benches is 98.7% of lines and
98.2% of branches. One run of the partition bench recorded a mutant as
hung with an empty log; repeated three times from its command file it
passed, and the rerun counts it as a survivor, so 25 of 30 stands.

4 Open
======

The partition misses 26 of 30 by one. Mutants 18, 30, 92 and 101 change
only when the matcher issues its speculative SRAM reads, and 24, 26 and
27 need values that specified operation never produces (a reorder
distance of 512, a drift time above 4,095, a lag discard with a window
open). The partition bench's run ``idle_data`` finds that ``evt_data``
is not 0 between readout words, as the interface manual requires (words
0xf8100000 and 0xfc100000 in the candidate-wait and trailer states of
``sl_readout``). The run stays in the bench and is left out of the
configured runs until the RTL is fixed.

5 Partition round after the readout change
==========================================

Commit 2e0e8a9 clears ``evt_data`` between readout words and configures
the run ``idle_data``, which now passes, so the ``evt_data`` item of
Section 4 is closed. The partition was run again with ``signoff run
signoff/superlayer.toml -j 4 --only lock,design,bench,mutants`` into
``build/h_mut/run1``. The change moved no figure, and the same seven
mutants survived.

The partition bench got the run ``latency_step``. Every layer takes one
hit a crossing for 400 crossings at a latency of 400. The latency then
falls to 16 between two time entries, as when the top lowers it with
triggers disabled, and 383 hits a layer fall due at once. The matcher
issues a read every cycle, so the block of the first window after the
step must end within twice the backlog plus 200 cycles (966 cycles). In
``build/h_mut/run4`` it ends 434 cycles after the step. Mutant 92,
which suppresses the speculative reads of layer 2, misses the limit and
is caught.

The figures before and after are given in the following table. The
coverage after comes from ``build/h_mut/run5`` (``--only
lock,design,bench,coverage``), where both benches pass.

================== ========== ========== ======= ======================
Figure             Before     After      Bar     Runs
================== ========== ========== ======= ======================
Mutants, all       25 / 30    25 / 30    26 / 30 run1, run4
Mutants, control   18 / 20    19 / 20    14 / 20 run1, run4
Lines covered      98.7%      98.7%      90%     Section 3, run5
Branches covered   98.2%      98.2%      90%     Section 3, run5
================== ========== ========== ======= ======================

The eight runs of the partition bench take less than a second together.

6 Survivors
===========

No port test was found for the six survivors of ``build/h_mut/run4``.
Each was judged against the specification and the Concentrator
interface and register manual, with the reasons given in the following
table.

====== ======================================= ===============================================================
Mutant Change                                  Reason
====== ======================================= ===============================================================
18     The readout loads ``PAIR_DEPTH``        Entries past the window's hit count stay unoccupied for the
       entries in every layer.                 mean-timer, so only port B is held up to 24 cycles longer a
                                               block. The specification bounds no readout delay.
24     Release in layer 1 ignores bit 9 of     This differs only for a held hit 512 to 518 crossings behind
       the head distance.                      the reference time. Hits leave 7 crossings behind it, the top
                                               sends an entry every crossing and each reset empties the stage.
26     Pairing ignores bit 12 of the drift     This differs only for drift times of 4,096 to 5,119. A loaded
       time.                                   hit lies in a window of at most 31 crossings, so its drift
                                               time is between -1,023 and 991.
27     The cut flag is never set.              A lag discard needs a head hit 1,024 crossings behind the
                                               trigger time. The readout holds a layer's port only for the
                                               hits of closed windows, and a latency step inside 16 to 1000
                                               adds at most 984 crossings. No specified input was found that
                                               reaches it.
30     The speculative read of layer 2 goes    That word carries its own address and is never used. The right
       16 words too far when bit 4 of the      read follows one cycle later, so only the timing moves by a
       next address is 0.                      cycle.
101    While layer 1 waits for a hit to fall   Both reads return the same written word, so no output changes.
       due, its word is read again with a
       read already in flight.
====== ======================================= ===============================================================

7 Open
======

The partition still misses 26 of 30 by one. Mutants 24, 26 and 27 need
inputs outside specified operation, and 18 and 30 change only cycle
timing that the specification leaves free. A test that caught them would
check the RTL's own timing rather than the specification, so none was
written. The reasoning also found two weaknesses. The Concentrator
interface and register manual (Section 11) says that the readout reads
port B only with a credit in hand, but its pairing loads of up to
``PAIR_DEPTH`` words a layer are read without one. No specified input
was found that reaches a lag discard either, so both benches see the lag
counters and the cut flag only at 0, and the coverage run lists the
setting of the cut flag (``window_table``, line 169) as not reached.
The top was not run in this round.

8 Partition round on the reasons of the survivors
=================================================

The partition was run again with ``signoff run signoff/superlayer.toml
-j 3 --only lock,design,bench,mutants`` into ``build/h_mut2/run1``. It
caught 25 of 30 and 19 of 20 in control logic, and the same six mutants
survived as in ``build/h_mut/run4``. Their reasons in Section 6 were
checked again against the specification and the Concentrator interface
and register manual. Two probes were run from a scratch copy of the
partition bench (``build/h_mut2/dev``, not in the repository). The dense
probe ran on the RTL and on the mutated netlist, and the lag probe on
the RTL with a monitor on the lag distance of the layer-0 matcher. The
probes are given in the following table.

===== ====================================================== ======================================================
Probe Case                                                   Result
===== ====================================================== ======================================================
dense Hits at 9% a layer and crossing (the design rate),     Unmutated: 16 of 80 triggers withheld, the first at
      window 16, latency 501, trigger pairs 3 crossings      trigger 22. Mutant 18: 32 withheld, the first at
      apart every 25 crossings (the densest pattern of the   trigger 15. Mutant 30: as unmutated. Blocks of 10.3
      trigger rules), a credit returned in every cycle       words on average ended 50.2 cycles apart.
lag   Latency 1000, window 31, seven queued windows of 31    The largest lag was 986 crossings, and 988 with 37
      layer-0 hits held by withheld credits and 380 layer-0  hits a window sent from 2 early to 4 late. No lag
      hits behind them, then latency 16 between two entries  discard was made.
      and the credits released
===== ====================================================== ======================================================

No test was found that catches a survivor against a limit of the
specification, so the bench and its configuration are unchanged and the
mutants were not run again. Mutants 18 and 30 only delay the readout and
the layer-2 matcher. The trigger rules set no burst length, so a burst
of 15 to 21 triggers that separates mutant 18 from the design would be a
figure chosen for the mutant. At the mean rate of 1 MHz no trigger is
withheld, by the design or by either mutant (top-level workload run in
``build/h_mut2/run1``, repeated with each mutant from its mutant bench,
0 lost triggers). Mutant 30 costs a cycle only when the layer-2 matcher
restarts after a wait or a readout read, and the specification sets no
limit in matcher cycles.

Mutant 27 needs a lag of 1024 crossings. A latency step inside 16 to
1000 gives at most 984, and the readout holds the port of a layer only
for the loads and hits of one window at a time, after which the matcher
catches up. The lag probe, the worst case found, stays 36 crossings
short of the limit. Mutant 101 reads the head word again while its first
read is in flight. That word was written before either read was issued,
and the buffer takes no write with 511 words past the discard pointer,
which never passes the read pointer. No write can reach that address
before the matcher has moved past it, so both reads return the same
word. Mutants 24 and 26 stand as in Section 6, with one correction.
Mutant 24 differs for a held distance of 512 to 517 crossings, not 518,
because 518 still reads as 6 with bit 9 cleared.

The figures before and after are given in the following table. The
coverage after comes from ``build/h_mut2/run2`` (``--only
lock,design,bench,coverage``), where both benches pass.

================== ========== ========== ======= ======================
Figure             Before     After      Bar     Runs
================== ========== ========== ======= ======================
Mutants, all       25 / 30    25 / 30    26 / 30 Section 5, run1
Mutants, control   19 / 20    19 / 20    14 / 20 Section 5, run1
Lines covered      98.7%      98.7%      90%     Section 5, run2
Branches covered   98.2%      98.2%      90%     Section 5, run2
================== ========== ========== ======= ======================

The dense probe also found a weakness. The specification (Section 3.4)
estimates about four outstanding triggers under the trigger rules and
says that admission only acts under uplink back-pressure. The partition
alone, with every credit returned at once, fills its eight slots after
about 20 triggers of the densest pattern, because a block takes about 50
cycles and a trigger comes every 36.7 cycles. The estimate therefore
holds only for shorter bursts. No bench run covers this case, and the
cut flag is still reached by neither bench. The top's own configuration
was not run in this round.

9 Partition round on the burst capacity
=======================================

Section 8 found that the densest pattern of the trigger rules fills the
slots without back-pressure, while the specification, the integration
notes and the Concentrator interface and register manual said that
triggers are withheld only under uplink back-pressure. The
specification (Section 3.5) now derives the block readout time, the
sustained rate and the burst capacity, the other two documents were
corrected, and the partition bench got the run ``dense_burst``.

The run drives the guaranteed burst, 10 triggers in pairs 3 crossings
apart every 25 crossings, from an idle partition at latency 501 with
random hits at 9% a layer and crossing. The bench's admission now frees
a slot when the event builder would, three blocks of the same size and
9 cycles after the block ends, and the run fails if a trigger is
withheld or a hit or block is lost. It takes 0.037 s, less than the
run ``readout`` (0.057 s) and far less than any run of the top-level
testbench. The lines of the run in ``build/mut_run2``
are these:

.. code-block:: text

   run dense_burst seed 2015207775 core period 8.510 ns
   burst of 10 triggers, 0 withheld, first withheld 0
   10 blocks checked, 121 words, 0 errors
   BENCH PASS

The check was seen to fail once on a longer burst than the guarantee,
with ``+burst=20`` on the same seed:

.. code-block:: text

   17615.7 ns: trigger 14 of entry 694 withheld, 8 blocks outstanding
   burst of 20 triggers, 3 withheld, first withheld 14
   ERROR 22943.0 ns crossing 910: 3 of 20 triggers withheld, the first is trigger 14
   BENCH FAIL

9.1 Measurements
----------------

The figures of the specification come from the runs below, all on the
unmutated RTL. The top-level runs used a copy of the top-level
testbench in ``build/dev`` with one extra run (not in the repository).
That run schedules the triggers of the densest pattern, keeps
``ul_ready`` at 1, allows withheld triggers and compares every other
event with the reference model. With ``+track`` it sends a straight
track through every superlayer at the seventh crossing of each window
(one tube, fine time 26, drift time 250 in all four layers, two
candidates), and with ``+meantrack=400`` it draws 400 triggers at the
workload's trigger rate under the trigger rules, each with its track.
The results are given in the following table.

======================================= ======== ========================================== ==================================
Case                                    Seeds    Result                                     Bench
======================================= ======== ========================================== ==================================
80 triggers, random hits at 0.091       1-260    first withheld the 12th (10 seeds) to      top-level copy
                                                 20th, 21 to 28 withheld, mean 24.8
11 triggers, random hits at 0.091       1001-    all admitted in 600 of 600                 top-level copy
                                        1600
10 triggers, random hits at 0.110       1-200    all admitted in 200 of 200                 top-level copy
10 triggers, random hits at 0.120       1-200    10th withheld in 4 of 200                  top-level copy
80 triggers, track in every window,     1-60     first withheld the 10th or 11th, 45 to 47  top-level copy
random hits at 0.011                             withheld
80 triggers, track in every window,     1-60     first withheld the 9th or 10th, 57 to 61   top-level copy
random hits at 0.091                             withheld
400 triggers at 1.04 MHz, track in      1-30     3 to 36 withheld, mean 13.3                top-level copy
every trigger, random hits at 0.066
400 triggers at 1.04 MHz, track in      1-30     28 to 73 withheld, mean 44.2               top-level copy
every trigger, random hits at 0.091
80 triggers, random hits at 0.09        1-30     first withheld the 14th to 26th, 17 to 25  ``dense_burst`` with ``+burst=80``
                                                 withheld
10 triggers, random hits at 0.09        1-300    all admitted in 300 of 300                 ``dense_burst``
Block cycles, random hits at 0.09       1        62 blocks, 27 to 30 cycles beyond          scratch copy of the partition
                                                 N + M + 4 A, mean 51.2                     bench with a cycle count
======================================= ======== ========================================== ==================================

The guaranteed burst of 10 lies one trigger below the longest burst that
all 860 seeds of the first two rows admitted whole, and it held at a
hit rate a fifth above the design point. The fourth row shows where the
margin ends. Without the builder's release, with the slot freed at the
end of the block and the burst at crossing 600, the partition bench
withheld its first trigger at the 16th to 28th on seeds 1 to 30, so the
bench's model of the top matters.

The track rows found a weakness of the design. Each candidate makes
both passes of the mean-timer longer, so a window with one track takes
about 89 cycles instead of 53 (estimate). With a track in every trigger
the partition sustains about 1.3 MHz, the densest pattern has its 10th
trigger withheld in 26 of 60 seeds, and at the mean rate of 1 MHz 1% to
9% of triggers are withheld even with the total hit rate at the design
point. The workload run has random hits only and sees none withheld.
The design was not changed, and the specification states the case as
open.

9.2 Mutants and coverage
------------------------

The partition was run with ``signoff run signoff/superlayer.toml -j 3
--only lock,design,bench,mutants``, first into ``build/mut_run1`` with
the burst starting at crossing 600 and then into ``build/mut_run2``
with the shorter run. Lock reads N/A in this checkout, because there is
no locked folder beside it, so nothing was compared. Both runs caught 25
of 30 and 19 of 20 in control logic, with the same six survivors as in
Section 8 (18, 24, 26, 27, 30 and 101).

Mutant 18 is still not caught. It loads ``PAIR_DEPTH`` entries in every
layer, which lengthens each block by about 18 cycles, but it still
admits the guaranteed burst whole on seeds 1 to 30. With ``+burst=80``
it withholds 32 to 35 triggers against 17 to 25, with the first at the
12th to 14th. A limit on the sustained rate would separate it, but the
specification gives that rate as an estimate, so no such test was
written, and the guaranteed burst was set from the unmutated design
alone. Mutant 30 also passes the run. The reasons of Sections 6 and 8
stand for all six.

The coverage runs (``--only lock,design,bench,coverage``, into
``build/cov_run1`` with the first version of the run and into
``build/cov_run2`` with the shorter one) gave the figures in the
following table together with the mutant runs. Both give 688 of 697
lines and 277 of 282 branches, and 98.7% and 97.9% with the top-level
testbench alone.

================== ========== ========== ======= ======================
Figure             Before     After      Bar     Runs
================== ========== ========== ======= ======================
Mutants, all       25 / 30    25 / 30    26 / 30 Section 8, mut_run2
Mutants, control   19 / 20    19 / 20    14 / 20 Section 8, mut_run2
Lines covered      98.7%      98.7%      90%     Section 8, cov_run2
Branches covered   98.2%      98.2%      90%     Section 8, cov_run2
================== ========== ========== ======= ======================

The list of uncovered items is the same as in Section 8, with the
setting of the cut flag (``window_table``, line 169) among them. The top's own configuration, the
gate-level benches and the mutants of the top were not run in this
round.

10 Readout rate with a track in every trigger
=============================================

Section 9 left the case of a track in every trigger open: at the 1 MHz
mean, 3 to 36 of 400 triggers were withheld with the total hit rate at
the design point. This round measured where a slot's time goes, changed
the mean-timer and the readout after the RTL freeze (specification,
Section 12.4, and review finding R27), and ran both benches, the
partition's mutants and its coverage on the result.

10.1 Slot time
--------------

The copy of the top-level testbench of Section 9 was extended in
``build/probe`` (not in the repository) with a cycle count of every
state of ``sl_readout`` and ``mean_timer`` in each partition, and with
the times of admission, window install, window close, block start, block
end and event completion of every trigger. The runs drew 400 triggers at
1.04 MHz under the trigger rules with a track in every trigger. The
means over seeds 1 to 30 at 0.066 random hits a layer and crossing are
given in the following table. The block steps are those of ``u_sl0``.

========================================= ============ ============
Part of the slot (cycles)                 Before       After
========================================= ============ ============
Admission to window install               3.0          3.0
Window open until it closes               47.3         47.1
Wait in the readout queue                 282.5        37.6
Block, slowest of the four partitions     105.5        70.0
Last block end to event done (builder)    16.2         25.4
Slot, admission to event done             454.4        183.1
Block context and pairing loads           14.0         14.0
Load drain                                3.0          3.0
Counting pass of the mean-timer           26.0         15.3
Layer headers and hits                    21.9         17.6
Send drain                                4.0          4.0
Candidate output                          29.3         3.7
Superlayer trailer                        2.7          1.5
Block of ``u_sl0``                        99.9         58.1
Credit wait of ``u_sl0`` / ``u_sl3``      11.4 / 16.6  1.1 / 7.8
========================================= ============ ============

Before the change both passes of the mean-timer took 51 of the 100
cycles of a block, at four cycles for each pair tested and one more for
each candidate, and the long blocks filled the readout queue. The credit
wait is time in which the partition holds a word for the event builder,
which copies the four blocks in order, so it grows from ``u_sl0`` to
``u_sl3``.

10.2 Change
-----------

``mean_timer`` is now a search stage and three registered stages (pair
indices, triplet base, accepted mask), each holding one pair, so it
tests one pair a cycle. The triplet test and the compares are those of
the old states, the candidate order is unchanged, and the set changes
only once the stages have drained. ``sl_readout`` keeps the first four
candidates of the counting pass in a store and sends them after the
hits, so the mean-timer runs a second pass only for a block with more
than four. The output words and their order are unchanged.

The flow's synthesis of the partition (``make synth-superlayer``) gave
the counts in the following table.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Instances                   35,516       36,381
Buffers                     6,523        6,762
Cells without buffers       28,993       29,619
Scan flops                  5,615        5,753
Clock gates                 184          184
Standard-cell area (um2)    638,050      653,824
=========================== ============ ============

The change adds 626 cells without buffers (2.2%), 15,774 um2 of cell
area (2.5%) and 138 flops, of which 108 are the candidate store. A
logic-only timing run of the synthesized netlists at the slow corner (no
placement, ideal clocks) puts the worst path into ``mean_timer`` at 3.16
ns of slack against 3.57 ns before, with the difference in the buffer
tree of the set select, and the worst register-to-register path of the
partition, unchanged by this round, at 2.33 ns. A top synthesis started
in this round also ran the partition's floorplan, placement, tree and
global route on the new RTL before it was stopped in detailed routing.
The flow's report after global routing gives +0.27 ns of worst setup
slack at the slow corner, on a path from an SRAM read register into a
clock gate of ``window_table``, so no changed path is among the worst.
The partition was not routed or signed off in this round.

10.3 Measurements
-----------------

The figures of the change are given in the following table. The rows
at the mean rate come from 400 triggers a seed, and the densest pattern
is that of Section 9.

========================================== ======== ========================= =========================
Case                                       Seeds    Before                    After
========================================== ======== ========================= =========================
1.04 MHz, track, random hits at 0.066      1-30     3 to 36 withheld,         0 withheld, at most 7 of
                                                    mean 13.3                 8 slots in use
1.04 MHz, track, random hits at 0.091      1-30     28 to 73 withheld,        0 withheld, at most 8 in
                                                    mean 44.2                 use in one seed
1.04 MHz, track, random hits at 0.110      1-30     (not run)                 1 withheld in 2 seeds
1.28 MHz, track, random hits at 0.091      1-30     (not run)                 0 to 7 withheld, mean 0.8
Densest pattern, 80 triggers, 0.091        1-100    first withheld the 12th   first withheld the 18th
                                                    to 20th, 21 to 28         to 32nd, 10 to 16
                                                    withheld (seeds 1-260)    withheld
Densest pattern, 80 triggers, track,       1-60     first withheld the 10th   first withheld the 14th,
random hits at 0.011                                or 11th, 45 to 47         30 or 31 withheld
Densest pattern, 80 triggers, track,       1-60     first withheld the 9th    first withheld the 11th
random hits at 0.091                                or 10th, 57 to 61         or 12th, 40 to 42
Burst of 10, track, 0.011                  1-200    (not run)                 whole in 200
Burst of 10, track, 0.091                  1-200    (not run)                 whole in 197
Burst of 11, random hits at 0.091          1001-    whole in 600 of 600       whole in 200 of 200
                                           1200     (seeds 1001-1600)
Burst of 10, random hits at 0.110          1-200    whole in 200              whole in 200
``dense_burst``, ``+burst=80``             1-30     first withheld the 14th   first withheld the 20th
                                                    to 26th, 17 to 25         to 42nd, 5 to 12
``dense_burst``, guaranteed burst          1-300    whole in 300              whole in 300
Workload run, block of ``u_sl0``           1        54.0 cycles               41.8 cycles
========================================== ======== ========================= =========================

The mean-timer alone, before the store was added, gave 0 to 1 withheld
(3 in all) at 0.066 and 0 to 11 (mean 1.4) at 0.091. The slot counts
and the rows at 0.110 and 1.28 MHz come from a later version of the
scratch bench, which draws track tubes from 1 to 22 so that a second b
hit fits beside a track. With it, seeds 31 to 100 of both mean-rate
cases also gave 0 withheld, with at most 7 slots in use at 0.066 and 8
in 2 of 70 seeds at 0.091. Every event of
these runs was compared with the reference model. A run that ends with
a withheld trigger reports it as an error, because no later event
header carries its count, and those are the only errors of the runs.
In the burst of 10 with a track on top of the design hit rate (seed
100), the blocks took 84 to 93 cycles, of which 13 to 22 waited for
credits, so the event builder sets the pace there.

Two scratch runs reached the paths that no bench run reaches, 10 seeds
each at 0.066 and 1.04 MHz: a second b hit beside every track (four
candidates a block, two accepted in one test), and two such tracks
(eight candidates and the second pass) with the uplink ready nine cycles
in ten. Both held the pipeline stages and waited for credits in the
store output and in the second pass, and every event matched the
reference model. The first withheld 0 to 2 triggers of 400 and the
second, far beyond the design point, 113 to 143.

10.4 Mutants and coverage
-------------------------

``signoff run signoff/superlayer.toml -j 3 --only
lock,design,bench,mutants --out build/signoff/sl_mut`` caught 26 of 30,
with one more proved equivalent, and 18 of 20 in control logic, with one
more proved equivalent. The draw changed with the RTL. The seven mutants
in the changed logic (4, 16, 20, 22, 29, 95, 102) were all caught. The
survivors are 19 (``load_limit`` with bit 4 of the hit count stuck at
1, the kind of mutant 18 before), 25, 27 and 28 (the kinds of 24, 26 and
27 before), 93 (the reset synchronizer's ``test_mode`` select stuck at
0, which functional runs with ``test_mode`` at 0 cannot see) and 101.
The bar of 26 of 30 is met, so the check now fails only on the pending
row for the partition's mutants, under which nothing fails. The
sign-off command notes that the design's own bench alone catches 76.7%
(23 of 30) and 75.0% in control logic.

The coverage run (``--only lock,design,bench,coverage --out
build/signoff/sl_cov``) gave 725 of 733 lines (98.9%) and 295 of 303
branches (97.4%), 97.0% of branches with the design's own bench alone.
The new uncovered items are the hold branches of the mean-timer's
stages (lines 226, 281, 287 and 296 of ``mean_timer.sv``), the credit
wait of the store output (line 426 of ``sl_readout.sv``) and the
default branches of both state machines. No bench run has a pair with
two accepted b hits, a block with more than four candidates under a
credit stall, or a stored candidate that waits for a credit.

The bench runs of both levels pass (``build/signoff/sl_bench`` and
``build/signoff/top_bench``, 16 of 16 items each). The gate-level
benches, the top's mutants and the physical flow were not run in this
round.

11 Committed track run
======================

The top-level testbench got the run ``track_rate``, written from the
specification and the Concentrator interface and register manual
without reading the RTL. It draws 400 triggers at a mean of 1.0 MHz
under the trigger rules, puts a straight track through every superlayer
in each window (four hits and two candidates a superlayer) and adds
random hits at 65,200 ppm a layer and crossing, so that the total is
150 kHz a tube. It fails on any withheld or lost trigger, on any word
that differs from the scoreboard and on a track whose two candidates
are not predicted. The rate of 1.03 MHz is set with ``+trigger_ppm=30500
+hit_ppm=64000``. To stay within twelve runs, ``r1_pair_overflow`` and
``r2_shared_frame`` now run as the two sequences of ``r1_r2_directed``,
with every check of both kept (specification, Section 12.1).

The run was seen to fail in the ways given in the following table.

================================================= =====================================================================
Case                                              Result
================================================= =====================================================================
RTL before the change, seeds 1 to 30              26 of 30 fail, 0 to 12 of 400 withheld, mean 4.0
RTL before the change, 1.03 MHz, seeds 1 to 30     27 of 30 fail, 0 to 20 withheld, mean 6.0
One candidate bit flipped on the uplink           candidate and CRC errors, ``BENCH FAIL``
(``+corrupt=500``, seed 13)
Layer-1 track hit moved (``+track_skew=20``)      ``track candidate ... is not predicted`` in every superlayer
================================================= =====================================================================

On the RTL after the change (commit b42380f) the results are given in
the following table. The per-seed runs used the bench binary that
``signoff run --only lock,design,bench`` builds.

================================================= ===================================================================
Case                                              Result
================================================= ===================================================================
Seeds 1 to 30, mean 1.006 MHz (0.926 to 1.111),   30 of 30 pass, 0 withheld, 13 track candidates lost to the pairing
150.1 kHz a tube                                  depth in 8 seeds (flagged and counted as the interface manual says)
Seeds 1 to 30 at 1.03 MHz                         30 of 30 pass, 0 withheld
Both benches in CI (.ci/run on a clean clone)     10 passed, 0 failed
================================================= ===================================================================

The CI run of commit b42380f gave the mutant figures in the following
table. The survivors of the top are 3, 8, 28 and 31, and 105 and 106 in
control logic.

================== ============ ============ ======= =======================
Figure             Partition    Top          Bar     Run
================== ============ ============ ======= =======================
Mutants, all       26 / 30      26 / 30      26 / 30 .ci/run, b42380f
Mutants, control   18 / 20      18 / 20      14 / 20 .ci/run, b42380f
================== ============ ============ ======= =======================

A track whose candidates exceed the pairing depth of a layer loses
them, and the block sets its candidate-loss flag. That happened to 13
of 96,000 track candidates. At a release (``signoff run --release``)
the partition's own design bench alone counts, and it catches 23 of 30,
below the bar. A mutant that only disables the candidate store changes
only the readout rate and would survive. The hold paths of the
mean-timer's stages and a stored candidate waiting for a credit are
still reached by no committed run.

12 Candidate runs of the partition bench
========================================

After the mean-timer change no committed run reached three paths of the
new readout: a pair test that accepts two b hits at once, a block with
more than four candidates under a credit stall, and a stored candidate
that waits for a credit. The partition bench predicted no candidates,
because its hits were placed so that no triplet could form, and a
partition that sent every candidate from the second pass would have
changed only its readout time.

The partition bench now predicts the candidates of every block from the
Concentrator interface and register manual, Section 7.2 (pairing of the
first ``PAIR_DEPTH`` hits, the triplet and tube rules, the tolerance, the
order of sets, a, c and b, and the limit of 16), and got two runs
(specification, Section 12.1). The run ``candidates`` sends directed
windows of 1 to 6, 8, 16, 17 and 24 candidates, then 40 random windows
with up to three tracks of random slope, extra b hits and noise, at the
default settings and at window 20, t0 24, Tmax 560 and tolerance 40. At
the first word of a block the bench returns no credit beyond the block's
last hit, so the partition holds none when the first candidate is due,
and then holds the credits back for 1 to 60 cycles. Each block also
draws a credit mode (a credit every cycle, one in two or three cycles,
or at most 1 to 4 credits in hand), and a hold of 1 to 24 cycles starts
in 3% of cycles. The run fails unless it reached blocks of 1 to 5, 16
and 17 candidates, a pair with two accepted b hits in each set, and a
stored candidate and a second pass that waited with no credit in hand.
The run ``dense_burst +track`` drives the guaranteed burst of
Section 3.5 of the specification with a vertical track at a random tube
from 1 to 22 in every window and random hits at 0.011 a layer and
crossing. Inside the burst the hits came to 0.084 to 0.116 a layer and
crossing, 0.095 on average (seeds 1 to 300).

Both runs pass on seeds 1 to 100 (``candidates``) and 1 to 300
(``dense_burst +track``) and on their configured seeds. On the default
seed, ``candidates`` checked 56 blocks, 1,092 words and 225 candidates,
and a stored candidate waited 11 times and the second pass 14 times.

Each new check was seen to fail on a bad input, as given in the
following table. The bench edits were temporary and were not committed.

===================================================== ====================================================================
Bad input                                             Output
===================================================== ====================================================================
``+corrupt=7``, bit 10 of the 7th candidate flipped   ``block of trigger 200 word 10 is 0xfa5695a4, expected 0xfa5691a4``
Prediction with set 1 before set 0                    ``block of trigger 80 word 8 is 0xf871e078, expected 0xfc55f17c``
Prediction with b in reverse pairing order            ``block of trigger 140 word 9 is 0xf980a028, expected 0xf990a028``
Prediction with one b hit a pair                      ``block of trigger 140 has 13 words, expected 12``
Prediction with a limit of 17 candidates              ``block of trigger 440 has 31 words, expected 32``, and the
                                                      candidate-loss flag differs in every layer header
Prediction with the tolerance bounds excluded         ``block of trigger 560 word 16 is 0xf88320c8, expected 0xf0000000``
Prediction pairing seven hits a layer                 ``block of trigger 800 has 19 words, expected 20``
Prediction pairing a negative drift time              ``block of trigger 963 has 23 words, expected 24``
No credit held when the candidates are due            ``no stored candidate waited for a credit`` and ``no second pass
                                                      waited for a credit``
``dense_burst +track +burst=20``                      ``2 of 20 triggers withheld, the first is trigger 16``
Tracks without their layer-3 hit                      ``10 candidates, a track in every admitted window gives at least
                                                      20``
===================================================== ====================================================================

The sign-off run ``signoff run signoff/superlayer.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/sl_cand`` on
commit 7eff7b8 took 11 minutes (bench 228 s, coverage 224 s, mutants
665 s) and gave SIGNOFF PARTIAL with every run check passed and lock
not applicable in a worktree. The column at 390c34a comes from a
coverage run with the bench of that commit (``build/signoff/sl_cand_before``,
89 s), and the first column from Section 10.4, before ``track_rate``
was added to the top-level testbench. The figures are given in the
following table.

======================================= ===================== ===================== =====================
Figure                                  Section 10.4          390c34a               7eff7b8
======================================= ===================== ===================== =====================
Partition bench runs, time of all       9                     9, 0.33 s             11, 0.60 s
Lines                                   725 / 733 (98.9%)     727 / 733 (99.2%)     727 / 733 (99.2%)
Branches                                295 / 303 (97.4%)     297 / 303 (98.0%)     300 / 303 (99.0%)
Mean-timer stage holds not reached      lines 226, 281, 287,  lines 226, 281 and    none
(``mean_timer.sv``)                     296                   287
Store output waiting for a credit       not reached           reached               reached
(``sl_readout.sv``, line 426)
Mutants, all                            26 / 30               26 / 30 (CI)          26 / 30
Mutants, control                        18 / 20               18 / 20 (CI)          18 / 20
Survivors                               19, 25, 27, 28;       the same              the same
                                        93, 101
======================================= ===================== ===================== =====================

The three items left uncovered are the default branches of the
mean-timer and readout state machines and the cut flag of a lag
discard (``window_table.sv``, line 169), which no specified input
reaches (Section 6). The draw is unchanged and so are the survivors.
Mutant 19 is of the kind of mutant 18 in Section 6, which only holds
port B longer, and 25, 27, 28, 93 and 101 are those of Sections 6 and
10.4. The design's own bench alone, which binds at a
release, still catches 23 of 30 (76.7%) and 75.0% in control logic,
with 99.2% of lines and 97.7% of branches.

A probe built a copy of ``sl_readout`` in the build folder that sends
every block with candidates through the second pass, with the RTL left
as it is. Every partition run passed on it. ``dense_burst +track``
admitted the burst whole in 300 of 300 seeds, and with ``+burst=80`` the
first trigger withheld moved from the 14th to 17th to the 12th to 14th
and the triggers withheld from 23.4 to 32.0 of 80 on average (seeds 1 to
30). The guaranteed burst therefore does not tell a partition without
its candidate store from one with it, and no figure that the
specification states as a guarantee does. Such a mutant would survive.
The block-time figures of Section 3.5 are estimates and are not
checked.

The sign-off's bench check runs the top-level testbench alone. The
partition bench runs inside the coverage and mutant checks, where all
11 runs passed with no mutant on. The gate-level benches, the top's
mutants and the physical flow were not run in this round.
