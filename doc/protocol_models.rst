===========================
Hit buffer protocol models
===========================

1 Models
========

The ordering rules of the hit buffer are checked with two Murphi models
before the matcher RTL is written. Both follow the rules of the
*Concentrator interface and register manual*, Sections 5, 6, 7 and 11,
and are run by ``make model`` with the Rumur model checker.

The message model (``model/murphi/messages.m``) covers the exchange
between the top and the partitions. The top sends one time entry per
crossing through the time-stream FIFO and the time fanout into a register
station per partition. The top admits triggers against its count of
outstanding events and numbers them. Each partition applies entries,
installs windows in its window table, closes the oldest window on matcher
progress into the readout queue, and sends one block per window on a
credit. The event builder takes the blocks of the partitions in order and
returns a credit for every word. A crossing reset clears the time-stream
FIFO and starts a new time base, and each partition closes its open
windows as truncated when it reaches the first entry of that base. Every
message that a state does not expect is an error. These are:

* a trigger with no free slot,
* a block word at a full builder FIFO,
* a credit with none in use,
* a block word of any event other than the one being built,
* a time entry of the old time base after the partition has reacted to
  the reset.

The pipeline model (``model/murphi/pipeline.m``) covers one layer of one
partition, one core clock cycle per transition. Each cycle takes a hit
from the reorder stage, the end of the reorder stage's crossing, a time
entry with or without a trigger, and a readout credit, each present or
not. It holds the SRAM contents, the write, read and discard pointers,
the window table with first and last addresses, the readout queue and the
two reads in flight on port B (the address registered in the macro, and
the data registered at the pins one edge later). Port B goes to the
readout when it has a credit and to the matcher otherwise. The matcher
computes rp' = rp + advance and issues rp' + 1 when the read in flight is
rp', else rp'. A read is checked only if its address was written before
the issue cycle, and the macro returns the word held before a write in the
same cycle. No stall or bypass beyond these is modelled.

2 Sizes
=======

The sizes are small, but each lets the requests collide. They are listed
in the following table.

=============================== ============ ============
Quantity                        messages     pipeline
=============================== ============ ============
Partitions                      2            1 (one layer)
Trigger slots (admission limit) 2            3
Open windows compared           1            2
Window length                   1 crossing   2 crossings
Crossings in a run              6            5
Triggers in a run               up to 6      3
Hits in a run                   none         6
Hit times                       none         4
Hit buffer words                none         4 (3 usable)
Time-stream FIFO                2            none
Register stations per partition 2            none
Readout credits                 1            one a cycle, or none
Words per block                 2            one per hit
Crossing resets in a run        1            none
=============================== ============ ============

The number of open windows is below the number of slots in both models,
so a trigger that finds the window table full is reached.

3 Properties
============

The properties below are checked in every reachable state. Deadlock
freedom is checked as a liveness property: from every reachable state a
drained state (every crossing sent, every window read out, every hit
compared) must still be reachable. This is stronger than the check for a
state with no successor, which is therefore switched off.

.. list-table::
   :header-rows: 1
   :widths: 12 70 12

   * - Property
     - Check
     - Model
   * - Ownership
     - No write meets a checked read of its address, and no write lands in
       the address range of an open or queued window.
     - pipeline
   * - Ownership
     - The discard pointer never passes the read pointer or a window's words.
     - pipeline
   * - Ownership
     - Open windows, queued windows and triggers in flight to a partition
       never exceed the admitted triggers outstanding.
     - messages
   * - Data
     - The matcher compares every written hit once, in write order.
     - pipeline
   * - Data
     - A window's readout holds exactly the written hits of its crossings,
       each once, and a truncated window holds none.
     - pipeline
   * - Data
     - The builder FIFO never holds more words than the credits allow.
     - messages
   * - Order
     - Windows leave the readout in trigger order.
     - both
   * - Order
     - Every event is built from one block of each partition, in partition
       order, for the trigger with the event's number.
     - messages
   * - Deadlock
     - A drained state is reachable from every state.
     - both

4 Results
=========

Both models pass with the fixes of Section 5 and the decisions of
Section 6. The runs use two threads,
and the times are those of the verifier alone. The whole of ``make
model``, with generation and compilation, takes about 45 s.

========== ============ ============= ======== ===========
Model      States       Rules fired   Time     State size
========== ============ ============= ======== ===========
messages   1,776,157    7,684,725     16 s     171 bits
pipeline   340,913      1,298,979     10 s     226 bits
========== ============ ============= ======== ===========

5 Counterexamples
=================

The message model found three faults in the rules as the interface
manual first stated or left them. All
are kept as switches in ``messages.m``, and ``make -C model/murphi
counterexamples`` runs each with the switch in its first position and
fails unless the fault is found again. Each fault and its test run are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 30 14

   * - Rule as first written
     - Trace
     - Fix (modelled)
     - Testbench run
   * - A trigger that finds the window table full is closed at once and
       flagged truncated.
     - Trigger 0 opens a window, trigger 1 finds the table full and goes to
       the readout queue. Its block leaves ahead of trigger 0, and the
       builder receives a block of event 1 while it builds event 0
       (8 steps).
     - The truncated trigger takes the next slot in order, holds no hits,
       and closes when it is the oldest window. The matcher compares only
       the windows that are not truncated.
     - ``window_close``
   * - The top admits a trigger as its time entry enters the time-stream
       FIFO.
     - Trigger 0 is admitted and written into the FIFO, a crossing reset
       clears the FIFO, and trigger 1 is admitted. Both partitions answer
       trigger 1 only, and the builder receives a block of event 1 while it
       builds event 0 (12 steps).
     - The top admits a trigger and gives it its event number at the FIFO
       output in the core domain. An entry that a reset clears was never
       admitted, so the outstanding count cannot leak.
     - ``bx_reset_flush``
   * - A partition reacts to ``bx_rst_n`` through its own synchronizer.
     - An entry with a trigger has left the FIFO for the register stations
       when the crossing reset comes. Partition 0 reacts to the reset and
       then applies the entry, which installs a window of the old time base
       after the reaction (6 steps). Its window would be matched against
       hits of the new time base.
     - A partition reacts to a crossing reset when it applies the first
       entry of the new time base, so every entry of the old base is
       applied first and every partition acts at the same point of the
       stream. The top must mark that entry in the time stream, because
       ``time_t`` = 0 alone recurs every 4096 crossings.
     - ``r5_resets``

The first fault cannot occur under the trigger rules, so the
``window_close`` run must drive triggers closer than the rules allow
until more windows are open than the table holds. The ``bx_reset_flush``
run must assert ``bx_rst_n`` while a time entry with a trigger is in the
time-stream FIFO, and check that the next event carries the number of the
next trigger that reached the partitions. The ``r5_resets`` run must
assert ``bx_rst_n`` alone while a trigger entry is between the FIFO and
the partitions, and check that no event holds a hit of the new time base
in a window of the old one.

The pipeline model found no fault in the rules of Sections 6 and 11.

6 Decisions
===========

Writing the models forced the following decisions, which the RTL must
keep.

* A partition installs an entry's trigger at the clock edge at which it
  applies the entry's time. A hit is due only once its time is at or
  below ``time_trig_t``, so it is never compared before every window that
  covers it is in the table.
* The reorder stage reports that every hit up to a crossing has been
  released no earlier than the edge at which the last of those hits is
  written and the write pointer moves. With the report one crossing
  early, a window closes with its last hit still unread.
* The discard pointer is taken from the registered window table and
  readout queue, so a window that records its first address in a cycle
  holds that word from the next edge on, and a write in the same cycle
  goes to the write pointer, never to the read pointer.
* A readout window is freed when its last read is back at the pins. A
  window with no hit in the layer is freed when it reaches the head of
  the queue.
* The speculative address looks only at the address of the read in
  flight, as the matcher's one-cycle decision requires. After a read that
  was not checked this costs one extra cycle before a new hit in an empty
  buffer is compared, and never a wrong hit. Using the read only when it
  was checked also passes.
* A partition applies every time entry that reaches its pins, during a
  crossing reset as well. A partition that dropped the triggers of
  old-base entries arriving after the reset answered one trigger fewer
  than the other partition, and the events were built from blocks of
  different triggers.
* With the reaction in the stream, a partition must also read no hit from
  its crossing FIFOs after a crossing reset until it has applied the first
  entry of the new time base, since a hit's time is taken from the entry
  that the partition holds. This follows from the fix and is not checked
  by the models.

7 Limits
========

The models leave out the following.

* The message model tags each entry with its time base but treats time
  as a count of applied entries, so the restart of ``time_t`` at 0 and
  the times given to hits around a crossing reset are not modelled.
* The window length register is fixed in each run, so a configuration
  write while triggers are in flight is not modelled.
* The lag discard and its cut flag, the bunch-counter reset and the
  numbering of hits are left out. Times are small integers with no wrap.
* The pipeline model has one layer. Completion in all four layers and the
  masked layer are not modelled, and the readout reads one layer's hits.
* The core reset, the hit input FIFO, the reorder stage's lateness and the
  pairing buffer and mean-timer are not modelled.
* The message model moves a time entry into all register stations at once
  and lets each partition take it at any later time, which includes but
  does not bound the real fixed skew.
