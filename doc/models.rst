Protocol models
===============

The lock and miss protocol of the cache was model-checked before its RTL. Two Murphi models
live in ``model/``. ``ctx_messages.m`` holds the messages between the stages, one bank, the miss
queue, the writeback buffer and memory. ``ctx_pipeline.m`` holds one bank's pipeline cycle by
cycle. Both are checked with Rumur (Debian package ``rumur``, version 2025.02.02), whose C output
is compiled with ``gcc -O2 -mcx16`` and run on four threads.

``make model`` (``make -C model``) runs every check and fails on any error, deadlock, unreached
cover or time-out (300 s a run). ``make -C model bad`` runs each model with a deliberately broken
rule and fails unless every one of them fails with its expected message. ``make -C model
counterexamples`` replays the protocol faults that the models found, each with the rule as it was
first specified. Build products go to ``build/model`` (variable ``BUILD``). The runs are not part
of CI.

Each run sets the model's constants (sizes, and the switches described below) by rewriting the
constant lines of a copy in the build folder. A constant that is not found stops the run.

Message model
-------------

The message model has one bank with one set. Every unit is a process that takes one message at
a time, so any order in which messages can meet is explored.

.. list-table::
   :header-rows: 1

   * - part
     - state in the model
   * - stages
     - per stage and handle: free, waiting for a READ_LOCK, or holding; a READ open
   * - bank
     - lines (valid, tag, FILLING, dirty, pin, data), lock table, miss entries (free, filling,
       filled; way; merges), fill buffer, writeback credit
   * - miss path
     - FIFO of two messages (the two registers between bank and top)
   * - miss queue
     - entries (waiting, fill ready, replaying; handle; merge list; error), replay FIFO
   * - writeback buffer
     - entries in grant order (record, data, failed), error records, data FIFO from the bank
   * - memory
     - one context per handle; R and B with OKAY or SLVERR

The messages are those of the specification:

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - note
   * - request transfer
     - stage, bank
     - READ_LOCK, READ, WRITE_UNLOCK (four beats as one message), UNLOCK, EVICT_UNLOCK
   * - MISS_FETCH, MISS_MERGE, MISS_NONE
     - bank, top
     - with the victim's writeback handle when there is one
   * - MISS_FILLED
     - bank, top
     - added after counterexamples 2 and 3 below
   * - writeback data
     - bank, writeback buffer
     - four beats as one message, on its own FIFO, so it may overtake the handle
   * - fill
     - miss queue, bank
     - four beats as one message, with the error flag
   * - replay
     - miss queue, bank
     - READ or READ_LOCK, with ``req_error``
   * - miss_done, writeback grant and return
     - top, bank; bank, top
     - credits
   * - AR and R, AW W and B
     - miss queue and writeback buffer, memory
     - R and B may return SLVERR

A message that the receiving state does not expect stops the run: a FETCH into a busy miss queue
entry, a MERGE for an entry of another handle, a fill for an entry that is not filling, writeback
data or a handle with no granted entry, a release of a handle with no holder, and any answer to a
stage that has no such request open.

Stages send any request that a stage may send: READ_LOCK on a handle that it neither holds nor
waits for, READ, releases of a handle that it holds, and also releases of handles that it does
not hold or for which its own READ_LOCK is still unanswered. The bank must answer those with ERROR
and change nothing, and the model checks that it does. A READ_LOCK from a stage that already
holds or waits for the handle is not sent.

The model leaves out the other seven banks, whose only effect on this one is to take writeback
credits (the model grants and returns credits at any time), the ports and columns (transfers from
different stages reach the bank in any order), the response path (an answer is booked when the
bank decides it), illegal opcodes, counters, resets and the AHB side. Contexts are one bit that
every WRITE_UNLOCK flips, so losing two writes in a row would not be seen.

Pipeline model
--------------

The pipeline model is one bank, one rule for each clock edge. The rule's parameters are the
bank's inputs in that cycle: the column's transfer (a stage request, the next WRITE_UNLOCK beat,
a replay, or none), a fill beat (none, OKAY, SLVERR), a response credit from the column, a
writeback credit, and the victim way (any way that PLRU could pick).

.. list-table::
   :header-rows: 1

   * - state
     - content
   * - input queue head
     - one item (request, replay); the queue is one register deep in the model
   * - S1 register
     - item, lock compare result, room reserved at S0, tag word read at the S0 edge
   * - tag SRAM and bypass
     - one word per way, and the writes of the last two edges
   * - line state flops
     - dirty, FILLING, pin per way
   * - lock table
     - valid, position, way, context returned; granted waiters in grant order
   * - miss entries
     - free, filling, filled; way; merges
   * - fill and write buffers
     - four beats each
   * - data SRAMs
     - four, one beat of every line each; slots started one to three cycles ago
   * - response buffer
     - eight beats, beats reserved, two column credits
   * - column and miss queue
     - WRITE_UNLOCK keep, miss queue entries with merge lists

Every edge does, reading the state as it was before the edge:

#. The response buffer sends one beat if it holds one and has a column credit.
#. The slots started one, two and three cycles ago access SRAMs 1, 2 and 3.
#. S1 resolves its item from the tag word read at its S0 edge plus the last two tag writes:
   grant or release, refusals, tag write, line state, miss message, slot start (SRAM 0 in this
   edge), a BUSY or ERROR beat, and the unused room returned.
#. S0 takes a complete fill, else the oldest granted waiter if four beats of room are free, else
   the queue head if room for its worst case is free. A READ_LOCK is compared against the lock
   table with the release of step 3 already applied. The tag SRAM is read and the room reserved.
#. The tag SRAM is written.
#. The inputs arrive: fill beat, writeback credit, column transfer.

The model holds exactly the stalls and bypasses that the specification states for the pipeline:
the S0 room stall with reservation at issue, granted waiters ahead of the queue head, the
WRITE_UNLOCK keeping the bank input, the release seen by the lock compare of the same cycle, and
the tag and line-state updates seen by the lookups that follow. The column's priority of replays
over stage transfers is not modelled as a stall: requests and replays reach the bank in any
order, and no property depends on that priority.

The pipeline model leaves out the top. Fills return memory's current value, which the message
model shows to be right, and writebacks leave through the response buffer and are not followed
further. It also leaves out a WRITE_UNLOCK with a beat count other than four, releases from
stages that do not hold, illegal opcodes and resets.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - one holder per handle
     - invariant over the lock table, assertion at each grant
     - same
   * - data
     - every OK answer of a READ or READ_LOCK carries the last written value; every valid line
       that is not filling holds it
     - every beat read from SRAM b at t+b equals the value last written when its slot started,
       so a stale or torn context fails; a read slot must be on a line that holds its handle
   * - grant order
     - a granted READ_LOCK is the oldest unanswered one of its handle, in order of arrival at
       the bank
     - same
   * - one access per data SRAM per cycle
     - not applicable
     - assertion in every edge
   * - BUSY leaves no state
     - lock table entries only for stages that hold or wait; a pinned line has a holder
     - same
   * - response room
     - not applicable
     - room booked never exceeds eight beats, no beat enters a full buffer
   * - no deadlock, exactly one answer per request
     - a second answer stops the run; liveness: from every state a state with no open request
       is reachable (Rumur ``liveness``)
     - a second answer stops the run; from every state a cooperative input sequence (no new
       requests, holders release, credits and fills at once) answers every open request within
       48 edges
   * - no deadlock
     - Rumur's deadlock check (no state whose rules all lead back to itself)
     - same

Each model also names the collisions that every run must reach as Rumur ``cover`` properties, so
that a run whose sizes are too small to collide fails: in the message model a full lock table, a
parked READ_LOCK, a full merge list, a FETCH waiting for a writeback of its handle, writeback data
ahead of its handle, a failed fill and a failed writeback held as an error record; in the pipeline
model a fully booked response buffer, a granted waiter waiting for room, READ_LOCKs of one handle
from two stages back to back, a fill passing S1 between WRITE_UNLOCK beats, two slots in flight,
and a tag compare that needs the bypass. Covers that need more stages or ways than a run has are
counted as reached in that run.

Rumur's own liveness proof took longer than the five minutes allowed on the pipeline model,
because a drain there takes many edges. The pipeline model therefore checks the cooperative
drain as an invariant: it saves the state, steps the clock rule on that path, and restores it.
A drain that succeeds shows a path to a state with every request answered, which is the same
property on one chosen path.

Sizes and runs
--------------

We use the smallest sizes at which the requests of each run collide. The design review found
DR-1 with one set, five handles, two lock entries and one miss credit. Four ways need five
handles for a victim to be refused; one or two ways need two or three, which keeps the state
space within the time limit.

.. list-table::
   :header-rows: 1

   * - run
     - sizes
     - what collides
   * - ``messages_order``
     - 4 stages, 2 handles, 1 way, 3 lock entries, 1 miss entry
     - four stages on one uncached handle (DR-2), parking, table full
   * - ``messages_misses``
     - 2 stages, 2 handles, 1 way, 2 lock entries, 2 miss entries, 2 writeback entries
     - two misses in flight, entry reuse, victims and writebacks in flight (DR-4), AXI errors
       (DR-6)
   * - ``messages_victims``
     - 2 stages, 3 handles, 2 ways, 1 lock entry, 1 miss entry
     - victim choice between valid lines, pinned and filling ways
   * - ``pipeline_locks``
     - 3 stages, 1 handle, 1 way, 2 lock entries, values checked
     - refusal and a READ_LOCK one cycle later (DR-1), waiters, merges, room (DR-7)
   * - ``pipeline_victims``
     - 2 stages, 2 handles, 1 way, 2 lock entries, no values
     - no victim way, dirty victims, tag bypass between handles
   * - ``pipeline_data``
     - 1 stage, 2 handles, 1 way, 2 lock entries, values checked
     - writes, fills and reads of two lines on one way
   * - ``pipeline_ways``
     - 1 stage, 2 handles, 2 ways, 2 lock entries, no values
     - fill into one way during a WRITE_UNLOCK of the other (DR-3), back-to-back allocations

All runs use two merge slots, one column replay credit and one error record, against four, two
and two in the design. Two merge slots make a full merge list reachable, and with one error record
a single failed writeback fills them. The pipeline runs and two of the message runs have one miss
entry, which is the single miss credit of DR-1. The pipeline's input queue is its head register
only, and its drain check allows 48 edges.

Results of our last run of ``make model`` (four threads, on a 15-core machine shared with other
jobs). The whole target took 13 min 10 s, of which about 3 min was compiling the seven
verifiers. Every cover was reached in every run. The times vary by about 10% with the load on
the machine; the longest run, ``messages_victims``, leaves a third of its time limit.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
   * - ``messages_order``
     - 187,114
     - 4,160,582
     - 58
   * - ``messages_misses``
     - 1,342,508
     - 17,314,588
     - 152
   * - ``messages_victims``
     - 1,073,472
     - 20,201,412
     - 198
   * - ``pipeline_locks``
     - 197,834
     - 1,705,692
     - 57
   * - ``pipeline_victims``
     - 225,310
     - 2,822,273
     - 102
   * - ``pipeline_data``
     - 90,260
     - 779,097
     - 19
   * - ``pipeline_ways``
     - 276,916
     - 4,302,868
     - 117

Larger runs did not finish in five minutes and were cut down to the ones above:

* messages with two stages, three handles, two ways, two lock entries and two miss entries (an
  earlier version of the model had seen 20 million states after 15 minutes);
* messages with two stages, two handles, two ways and two miss entries (5.6 million states after
  10 minutes);
* pipeline with two stages, two handles and values (an earlier version had seen 3.7 million
  states after 330 s);
* pipeline with one stage, two handles, two ways and values (not finished in 400 s).

So two ways and two miss entries are not checked together in the message model, and the pipeline
checks values only with one stage on two handles or one handle on three stages, never with two
ways.

Decisions
---------

Where the specification was silent we took the simplest rule that the models accept. Each of
these belongs in the specification.

* A READ_LOCK right behind the same stage's UNLOCK or WRITE_UNLOCK of that handle is allowed and
  sees the release.
* A holder's READ_LOCK that merges into a FILLING line pins the line at the merge.
* A refused lookup of a holder (its replay, or a granted waiter) is answered BUSY and releases the
  lock, like a refused first grant.
* A bank miss entry is free, filling or filled. A MERGE goes to the entry that is filling on that
  way. One way can be covered by two entries: one filled and waiting for ``miss_done``, and one
  filling after the way was taken again.
* Writeback handles and data attach to the bank's writeback entries in grant order: the handle to
  the oldest entry without one, the data to the oldest entry without data. The data can arrive
  before the handle.
* The victim is an invalid way that is neither pinned nor FILLING, else any such way (PLRU is not
  modelled).
* A miss queue entry's AR and R are one step in the model: while a handle's line is filling no
  writeback of it can start, so nothing can write memory between them.
* When software clears an error record, the lost write is accepted: the handle's reference value
  becomes memory's.
* Granted waiters are injected in grant order, from the cycle after the grant. Injecting one in
  the cycle of its grant is a bypass that the specification does not state; in an early version
  of the model it let the queue head advance and be overwritten in the same edge.
* S0 sees the response room as it was at the start of the cycle. Room returned at S1 and beats
  sent in the same cycle count from the next cycle.
* The fill buffer takes the next fill's beats from the cycle after its fill leaves S0. The write
  slot reads beat b from the buffer at t+b, one edge before the next fill can overwrite it.
* A tag SRAM read returns the word as it was before a write at the same edge.

The models give a stage at most one READ or READ_LOCK open on a handle, and so do not check two
open requests of one stage on one handle. This is a limit of the models, not a rule of the block:
the Interface specification allows any number of open requests and tells a READ's answer from a
grant by ``S_rsp_op``.

Counterexamples
---------------

The message model found four faults in the protocol as first specified. Each is reproduced by
``make -C model counterexamples`` with one switch off, and each fix is in the real runs.

**1. A release before the holder's context returned** (``RETURNED_CHECK``). The rule refused a
holder's release only while its line was FILLING.

#. Stage 1 READ_LOCK h1 misses: it is the holder, FETCH.
#. R returns OKAY and the fill is applied. Stage 1's replay is still on its way.
#. Stage 1 sends WRITE_UNLOCK h1. The line is not FILLING, so the write is taken and the lock
   released.
#. Stage 0 READ_LOCK h1 hits and is granted while stage 1's older READ_LOCK is unanswered; its
   replay later finds no lock and gets ERROR.

Fix: the lock entry has a bit that is set when the holder's context is returned (its hit, or its
replay's hit). UNLOCK, WRITE_UNLOCK and EVICT_UNLOCK from a holder whose bit is clear get ERROR and
change nothing. This covers FILLING, a pending waiter, a fill that is applied but not yet replayed,
and a failed fill whose ERROR replay is still on its way (where the old rule would write into an
invalid way). The RTL keeps the bit as ``returned`` in each lock entry, set when the holder's lookup
hits, and checks releases against it in S0. Every other answer to a holder's lookup (BUSY, or ERROR
after a failed fill) releases the lock, so only the hit needs to set it.

**2. ``miss_done`` before the fill is applied** (``FILLED_MESSAGE``).

#. Stage 1 READ_LOCK h1 misses: FETCH into entry 0.
#. R returns; the miss queue sends the four fill beats, then the one replay, frees entry 0 and
   sends ``miss_done``.
#. The bank takes ``miss_done`` and frees entry 0 before the fill item reaches S1.
#. The fill finds entry 0 freed, or taken again by a new miss on another way, and writes the wrong
   line.

**3. A MERGE that finds its entry freed** (``FILLED_MESSAGE``, with the bank holding
``miss_done`` until its fill is applied).

#. Stage 1 READ h1 misses: FETCH, way 1 FILLING.
#. Stage 0 READ_LOCK h1 is granted, merges into the entry and pins way 1. The MERGE is still on
   the miss path.
#. R returns SLVERR. The fill invalidates way 1 and keeps its pin; stage 1's replay gets ERROR and
   the entry is freed.
#. The MERGE arrives, finds the entry freed and is replayed at once, without the error flag.
#. Stage 0's replay misses, allocates way 0 and pins it. Way 1 stays pinned with no holder until
   reset; four such errors leave a set answering BUSY for ever. Stage 0 also gets a new context
   where the other merged request got ERROR, and the late replays need a buffer whose size the
   specification does not give.

Fix for both: a fourth miss path message, ``MISS_FILLED`` (``miss_kind`` 3, with ``miss_entry``),
sent by the fill item at S1. The miss queue frees an entry only after its last replay and its
MISS_FILLED. Every MERGE of an entry comes before its MISS_FILLED on the in-order path, so a merge
never finds its entry freed, every merged request gets the fill's error flag, and ``miss_done``
always follows the fill.

The RTL keeps the same order with ``miss_fill_done`` in place of MISS_FILLED. The miss queue
starts an entry's replays only after that pulse, and a MERGE reaches the queue at least four cycles
before it (Connection context cache, section Miss queue). An assertion in the miss queue checks
that a MERGE never finds its entry free, and the queue keeps no store for late merges.

**4. A failed writeback with both error records full** (``ERROR_HOLD``; the model has one record).

#. Stage 1 writes h1. Stage 0's READ_LOCK h0 misses and evicts h1 dirty; h1's B returns SLVERR
   and the error record holds h1.
#. Stage 0 writes h0 and sends EVICT_UNLOCK h0: a dirty writeback of h0. Its next READ_LOCK h0
   misses and the FETCH waits for that writeback.
#. h0's B returns SLVERR. No record is free, so the error is only counted and the entry freed.
#. The FETCH reads memory, and the fill carries h0's context from before its last write, which
   READ_LOCK h0 would return with OK.

Fix: a writeback whose B fails while both error records are full stays in its writeback entry,
which then acts as an error record (misses on its handle are answered ERROR) until software clears
a record and the handle moves into it. While it stays, that entry gives no writeback credit.

The pipeline model found no fault in the protocol.

Each counterexample is a bench test. ``contention`` sweeps releases before the holder's context
returns (1), ``misses`` sweeps a third miss against the reused entry (2), and ``axi_errors`` runs
merges on failed fills (3), a third failed writeback (4) and a READ_LOCK granted after a failed
fetch. The test for fault 1 fails on a bank without the ``returned`` check.

The sweep for fault 2 passes on a miss queue that does not wait for ``miss_fill_done``, with the
RTL assertions off. In the RTL a complete fill takes S0 ahead of every other item, so it passes S1
before a fetch can take the entry again. The early credit breaks merges instead: a request that
merges in the last cycles before the fill reaches an entry that the miss queue has already freed,
and is never answered. ``merges_at_fill`` (``misses``) sends READs from three stages at a swept
cycle against a fill whose R is released at a fixed cycle, from three merges down to three hits.
On that miss queue it fails (offsets -2 and -1 leave five READs unanswered), as do both
``random`` runs for the same reason, and it passes on the RTL.

Failing runs
------------

``make -C model bad`` breaks one rule in each run and expects the check named:

.. list-table::
   :header-rows: 1

   * - run
     - broken rule
     - check that fails
   * - ``bad_messages_refusal_keeps_grant``
     - a refused first grant keeps its lock (DR-1)
     - lock table and stages agree
   * - ``bad_messages_fetch_ignores_writeback``
     - a FETCH does not wait for a writeback of its handle (DR-4)
     - cached contexts are current
   * - ``bad_messages_youngest_waiter_first``
     - a release grants the youngest waiter
     - READ_LOCK granted out of arrival order
   * - ``bad_messages_parked_lock_merges``
     - a parked READ_LOCK also looks up (DR-2)
     - READ_LOCK granted out of arrival order
   * - ``bad_pipeline_refusal_keeps_grant``
     - a refused first grant keeps its lock (DR-1)
     - lock table and stages agree
   * - ``bad_pipeline_no_tag_bypass``
     - S1 compares the tag word read at S0 only
     - read slot on a line that does not hold the handle
   * - ``bad_pipeline_no_release_bypass``
     - S0 compares against the table as it was at the start of the cycle (DR-1)
     - every request is answered
   * - ``bad_pipeline_write_beats_to_sram``
     - WRITE_UNLOCK beats are written to their SRAM as they pass S1 (DR-3)
     - two accesses to one data SRAM in one cycle
   * - ``bad_pipeline_room_not_counted``
     - S0 advances without room (DR-7)
     - response room is never overbooked

These runs use one thread, so the first error found is the same on every run.
