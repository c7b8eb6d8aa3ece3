=============
Design review
=============

Before any design work, the plan (the first version of the specification) was reviewed by reviewers who had no
part in writing it and were given only the requirements and the plan. They worked in three independent passes, one
for ordinary operation, one for limits, errors and mode changes, and one for budgets. Each pass worked concrete
cases through the plan step by step, recomputed its budgets, and reported only faults it could show with a failing
case. Findings reached by two passes were merged. The plan was then fixed, and the specification carries every fix
below.

Changes made later, while the unit interfaces were fixed, that alter the architecture follow the findings as rows
CH-1 to CH-6. Each was worked through the failing cases of the findings it touches, in the same way, and is listed
with the case that motivates it. CH-5 is a fault found that way.

Bench runs are named by their ``+test=`` argument. ``make model`` runs the pipeline and message models. Each row
says which of its tests passed on the landing commit and which have not run yet. Rows CH-7 to CH-9 are faults that
the message model found in the protocol as first fixed, each with its trace in the model notes.

Row CH-12 is the change round after the freeze that registers the top's ports, with the timing reports that called
for it as its failing cases. It was worked through the cases of DR-8, DR-10 and CH-2 that it touches. Row CH-13 is
the clock structure of both levels, rebuilt for the flat skew that the routed top showed. Row CH-14 is a second
change after the freeze, with the global route of the rebuilt top as its failing cases.

Rows CH-15 and CH-16 are faults of the request path found after the freeze, each with the traffic that showed it
as its failing case. Both were worked through the cases of CH-2 and of the hints that they touch, and the layout
of both revisions is rebuilt on their RTL.

Rows CH-10 and CH-11 were found later by reading the plan again, case by case, against the RTL as it stood. Cases
from that reading that the design already handled did not become rows. Their tests are listed with the rows they
touch (CH-4 and DR-5), each run on the design as it stood, where it passed, and on a copy broken on purpose, where
it failed. Some directed tests run inside a larger run, named in parentheses, since the bench holds at most twelve
runs, and each can also be run alone by its own ``+test=`` name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - READ_LOCK(0x00808) is granted and entered in the lock table, then refused BUSY a cycle later because every way
       of set 1 is pinned or FILLING. Its entry stays, ACK's READ_LOCK parks behind it, and the handle is locked until
       reset.
     - serious
     - A refused provisional grant is a release in the cycle it is decided, seen by the lock compare of that cycle.
       Every refusal condition is bank-local, miss and writeback credits included.
     - Pipeline model (one set, five handles, two lock entries, one miss credit): a BUSY leaves every table
       unchanged. ``refusals``: each BUSY cause, a second stage's READ_LOCK on the handle one cycle later, then the
       retry. Passed: pipeline model runs ``pipeline_locks`` and ``pipeline_victims``, and ``refusals``.
   * - DR-2
     - ACK's READ_LOCK parks behind RX's miss and is also merged into the miss entry. Its replay after the fill either
       grants ACK while RX holds the lock or parks ACK twice, so ACK gets a context it never asked for and the handle
       leaks.
     - serious
     - READ_LOCK takes the lock in the lock stage, hit or miss. A parked READ_LOCK never reaches the miss queue, and
       merges carry only READs and the holder's READ_LOCK. The lock table alone keeps the grant order.
     - Message model with four stages on one uncached handle. ``contention``: four READ_LOCKs to one uncached handle
       within four cycles, each followed by WRITE_UNLOCK, one holder at a time and the final value checked. Passed:
       message model run ``messages_order``, and ``contention``.
   * - DR-3
     - Beat 0 of a WRITE_UNLOCK to bank 2 is written to SRAM 0, fill beats for another line cut in, and the fill's
       replay reads SRAMs 1 to 3 in the cycles that write the remaining beats. A single-port SRAM loses an access.
     - serious
     - WRITE_UNLOCK and fill beats are collected in four-beat buffers and written as one slot. One slot starts a
       cycle and reaches SRAM ``b`` in cycle ``t + b``. A WRITE_UNLOCK keeps its bank until its last beat.
     - Assertion of one access per SRAM per cycle in every RTL run and in the pipeline model. ``misses``: fills
       returned at every offset of a WRITE_UNLOCK to the same bank. Passed: the assertion held in every bench run, the
       pipeline model runs, and ``misses``.
   * - DR-4
     - A dirty victim of 0x00040 is still in the bank's response buffer when READ_LOCK(0x00040) misses. The miss
       queue finds no writeback and returns the context from before the last write, with OK. A third dirty eviction
       finds both writeback entries busy with no rule.
     - serious
     - The bank sends the victim's handle on its in-order miss path in the cycle it chooses the victim. The top keeps
       the record until B and holds reads of that handle. Banks hold writeback credits and answer BUSY without one.
     - Message model with victims in flight. ``misses``: EVICT_UNLOCK then READ_LOCK of the handle 1 to 30 cycles
       apart, B held 200 cycles, AR served before an earlier AW, and three dirty evictions from three banks in
       consecutive cycles. Passed: message model run ``messages_victims``, and ``misses``.
   * - DR-5
     - Software programs ``CTX_BASE`` and then resets the core alone. The core's copy returns to zero while the fabric
       side still shows the old value, and the first miss reads the wrong address. A ``CTX_BASE`` with low bits set
       makes a burst cross 4 KB.
     - serious
     - Configuration lives only in the core domain and is read back through the handshake. After a core reset the
       cache is disabled and every ready stays low until software enables it. ``CTX_BASE`` is written only while
       disabled and empty, and bits 5:0 read zero.
     - ``core_reset``: core reset in mid-traffic, then the first AHB read and the first stage access.
       ``fabric_reset``: fabric reset in mid-traffic, then the first AHB read and the next miss address.
       ``registers``: ``CTX_BASE`` write while enabled gets ERROR. ``register_writes_cut`` (``fabric_reset``): a
       fabric reset 0 to 12 fabric cycles after a write of ``CONTROL`` (with stage traffic running) or ``CTX_BASE``,
       at four phases, then an access in the first cycle after it. Passed: ``registers``, ``core_reset``,
       ``fabric_reset`` and ``register_writes_cut``, which failed on a fabric side that clears its write data in
       reset.
   * - DR-6
     - A fill returns SLVERR. The holder gets ERROR, but its lock, the FILLING way and a parked waiter stay, and after
       four such errors in a set every handle of the set is BUSY for good. A B error frees its record, and the next
       read returns stale data with OK.
     - serious
     - A failed fill invalidates the way, answers ERROR to every merged request and releases the holder's lock. A B
       error is counted and its handle recorded, and misses on it return ERROR until software clears the record.
     - ``axi_errors``: SLVERR and DECERR on R with a merged READ and a parked waiter, and on B followed by a read.
       Each request gets exactly one answer, and four fresh handles of the set are then granted. Passed:
       ``axi_errors`` and the message model runs.
   * - DR-7
     - Three hits to one bank each see four free beats in an eight-beat response buffer before the earlier beats land,
       so twelve beats go into eight. A BUSY beat into a full buffer is lost, and a waiter granted at a release has no
       slot to start its read.
     - moderate
     - Response room is counted at issue (four beats for a read or writeback, one for BUSY or ERROR), and every
       producer waits for its room. A waiter granted without room waits as a pending replay ahead of stage transfers.
     - Pipeline model with the real buffer size. ``backpressure``: one stage's response bus blocked by other banks'
       traffic while hits, BUSY and ERROR requests go to one bank. ``released_together`` (``contention``): four
       releases in consecutive cycles in every bank grant more waiters than the buffer has room for.
       ``many_waiters_granted`` (``contention``): five releases in consecutive cycles with waiters in lock entries 3
       and 6 to 9, so the fourth grant waits in the table. Passed: the pipeline model at eight beats, ``backpressure``,
       ``released_together``, which stalled a waiter on a lock table that drops a second pending grant, and
       ``many_waiters_granted``.
   * - DR-8
     - ``rx_req_ready`` falls in the cycle column 3 decides. About 950 um of wire and the arbiter give 720 to
       870 ps, and with the 430 ps budget and 35 ps uncertainty the path needs 1,185 to 1,335 ps against 1,111 ps.
     - serious
     - The port registers are two-entry skid buffers and ``*_req_ready`` comes from a flop. A refusal reaches the
       port in the next cycle.
     - Sign-off timing of ``*_req_ready`` in ``func`` at SS, at 900 and 935 MHz. ``backpressure``: fills and replays
       to one bank while the other stages stream. ``backpressure`` passed. In placement (``top_place_01``, ideal
       clocks) the stage port paths met. Sign-off timing at 900 MHz on the repaired top (``signoff_top_03``): one
       output misses its budget, ``ack_req_ready`` by 5.6 ps from the core reset synchroniser; 935 MHz is not run.
   * - DR-9
     - A 76 um spine gives about 1,550 through signals 80% of its usable M4 and M6 tracks, leaving little for the
       column logic and the pins into the partitions. The top's own registers and repeaters put it at 21,000 to
       25,000 cells against 16,000.
     - serious
     - The spine is sized from track counts at no more than 60%, about 100 um, and the die grows to about
       795 x 318 um with the port logic at the spine's ends. The first synthesis settles the top's cell count.
     - Top trial global route on the partition abstracts, with overflow and M4 and M6 use per spine section in the
       runs table. The top's cell count after synthesis. The top is 45,116 cells after synthesis
       (``top_synth_03``). Trial global route on the partition views (``top_grt_01``): no overflow, and per spine
       section west to east M4 13.8%, 47.8%, 49.6%, 15.7% and M6 2.7%, 33.7%, 33.1%, 4.5% of the tracks, under the
       60% of the sizing. The spine's inner sections carry the most, since the top's logic sits near the centre.
   * - DR-10
     - The first beat from the farthest bank was counted as nine cycles, but the stage takes it on the tenth edge,
       which left no margin against the limit of ten.
     - moderate
     - The request segment register is dropped, one hop reaching any column, and latency is counted in edges from
       the request's transfer. The farthest bank answers in nine.
     - ``latency``: idle hits from every port to the nearest and farthest bank, printing
       ``FIGURE hit_latency_cycles``. Passed: ``latency`` printed 9 edges.
   * - DR-11
     - A clock budget of 300 + 250 ps left out the 5% late derate: 577.5 ps against 595 ps, and an ECO's 20 ps
       would reach 597.5 ps. Opposite ends of the spine share only the trunk, so the derate alone takes about 45 ps
       of the 100 ps skew.
     - moderate
     - 280 ps to the partition pins and 240 ps inside, 546 ps derated. Skew split as 45 ps derate, 30 ps in a
       partition and 25 ps at the top. Gated branches are balanced explicitly.
     - Flat timing script, insertion delay and skew at SS on both revisions, and sign-off clock figures of each
       level. The partition's own tree (``bank_cts_01``) measured 288 ps of insertion and 75 ps of skew at SS, over
       its 240 ps and 30 ps shares; the routed partition (``bank_final_05``) 226.1 ps and a 33.9 ps spread. Flat
       timing (``make flat-timing``) fails on the routed top: 580.5 ps of insertion and 178.2 ps of skew at SS on
       ``top_route_01``, 596.6 ps and 193.3 ps after the top's ECO (``top_eco_02``). The B0 revision is not run.
   * - DR-12
     - The tag SRAM (8.36 x 28 um, pins on one 28 um edge on M4) does not fit upright in the 20 um band under the
       data SRAMs, and rotated its M4 pins would run parallel to their edge.
     - moderate
     - The tag SRAM stands upright at the spine end of the first channel, pins toward the lock table. Macros are R0
       or MY only.
     - CI floorplan check of macro orientation and placement, on the partition placement. Partition detailed route
       with no pin-access errors. The floorplan check passes macro orientation and placement on the partition
       placement (``bank_place_02``, and in CI). The partition routed with no router violation (``bank_final_05``),
       and sign-off's routing check passes on it (``signoff_bank_05``).
   * - CH-1
     - With fill beats in the column arbiter, a fill for bank 2 queues in its input queue behind READs that wait for
       response room while the stages' response buses are full. The miss queue holds R meanwhile, and misses of every
       other bank stall behind bank 2.
     - change
     - Fill beats have their own lane into the bank, with one fill buffer and one fill credit a bank. A complete fill
       takes the pipeline first and needs no response room. Replays follow on the request lane once the bank has
       written the fill.
     - Pipeline model: a replay never reaches the lock stage before its fill. ``backpressure``: fills to one bank
       while its stages' response buses are full, and misses in other banks. Passed: ``backpressure`` and ``misses``.
   * - CH-2
     - RX's WRITE_UNLOCK beat 1 to bank 2 is refused for want of a bank credit while beat 2 is already on the bus.
       Column 2 gets its credit back in that cycle and takes beat 2 ahead of beat 1. Holding refused transfers in
       each column instead needs a register per stage in every column. One global block bit a stage, the first fix,
       costs two bus cycles on every bank for each refusal and holds the ``workload`` run at 869 contexts per
       kilocycle against the specification's 1000.
     - change
     - A column that decides to refuse a stage refuses it once more in the next cycle without deciding, so beat 2 is
       refused with beat 1. One registered refusal bit a stage, ORed over the columns, tells the port a cycle later
       whether its transfer was taken. The port sends its oldest waiting transfer for a bank that is neither kept by
       another stage nor out of credit, which for any one bank is that bank's oldest, so a refusal costs only the
       refused transfer. Refused stages are served first, with a free credit kept one cycle for the stage whose turn
       it is, after which the column is open to every stage until it takes a transfer (CH-15).
     - ``contention`` and ``backpressure``: refusals in the middle of WRITE_UNLOCKs and of streams to several banks,
       with the final values checked. ``random``, seeds 1 and 2. ``workload`` for the throughput. Passed:
       ``contention``, ``backpressure``, ``random`` and ``workload``.
   * - CH-3
     - Column 3 loads a transfer in the cycle that bank 3's first stage stalls for response room. Both sides of the
       boundary are registered, so the stall reaches the column two edges later, and two transfers arrive with
       nowhere to go. The same holds for response beats toward a full merge slot.
     - change
     - Credits at the partition boundary: a four-entry bank input queue with four column credits, and a two-entry
       response hold in each column with two bank credits.
     - ``backpressure`` (input queue and hold entries full), ``workload`` (throughput at one context per cycle).
       Passed: ``workload`` and ``backpressure``.
   * - CH-4
     - Eight banks share two writeback entries. Bank 0 takes a credit for one dirty eviction at start-up and then sees
       only hits, and bank 5's dirty victims are refused BUSY for as long as bank 0 keeps it.
     - change
     - A bank holds at most one credit. The writeback unit grants free entries in round robin to banks that hold
       none, and a bank returns a credit unused for 64 cycles.
     - ``misses``: three dirty evictions from three banks in consecutive cycles, then a dirty eviction in a bank
       that has had none. ``workload`` with dirty evictions. ``writebacks_held`` (``refusals``): AWREADY low for
       1,200 cycles while misses with dirty victims reach every bank, banks 0, 1 and 2 in one cycle. Two go on, the
       others are refused until the writes are taken, and every context reads back as written.
       ``evict_without_credit`` (``refusals``): a dirty EVICT_UNLOCK with no credit and another stage's READ_LOCK 0
       to 4 cycles later, which waits for the holder's next release. Passed: ``misses``, ``writebacks_held`` and
       ``evict_without_credit``. They failed on a bank that sends dirty victims without a credit and on one that
       releases the lock of a refused EVICT_UNLOCK.
   * - CH-5
     - Three writebacks fail before software clears a record. With both error records full the third is counted
       only, its entry is freed, and the next miss on its handle reads the stale context with OK.
     - serious
     - The failed entry keeps its record, which already holds back misses on its handle, and its credit until an
       error record is free, then moves into it. The banks meanwhile share one writeback credit fewer.
     - ``axi_errors``: three B errors before a clear, then a miss on the third handle, held until a record is cleared
       and then answered ERROR. Passed: ``axi_errors``.
   * - CH-6
     - The memory interleaves R beats of entries 4 and 5, both for bank 2. Bank 2's one fill buffer holds beats 0 and
       1 of entry 4 when beat 0 of entry 5 arrives, the beat cannot be taken, and R stalls for good.
     - change
     - The miss queue keeps one read of each bank in flight from AR to its last R beat. Until interleaving was
       tested the memory side had to return each burst's two R beats together (see CH-11).
     - The bench's memory model returns reads out of order by ID in ``misses`` and ``random``, and interleaves them
       in ``interleaved_fills`` (``misses``) and ``random`` seed 2. Passed.
   * - CH-7
     - RX's READ_LOCK misses and its fill is written, and RX sends WRITE_UNLOCK before its replay arrives. The line is
       no longer FILLING, so the write is taken and the lock released. ACK is then granted while RX's READ_LOCK is
       unanswered, and RX's replay gets ERROR.
     - serious
     - Each lock entry has a bit set when the holder's context is returned. A release from a holder without it gets
       ERROR, with the lock kept.
     - Message model runs. ``contention``: RX releases 1 to 40 cycles after its READ_LOCK, with each release kind, a
       granted waiter and a failed fill. Passed, and seen to fail on a bank without the bit.
   * - CH-8
     - The miss queue sends the fill, then the single replay, frees the entry and returns the bank's miss credit. The
       bank reuses the entry before the fill reaches it, and the fill is written to the wrong way.
     - serious
     - The miss queue starts an entry's replays only after the bank reports the fill written, so the credit comes
       back after the fill.
     - Message model runs, and the bank's assertion that a credit never returns to a filling entry, in every bench
       run. ``misses`` sweeps a third miss against the reused entry, and ``merges_at_fill`` (``misses``) sweeps
       merges up to the fill, which fails on the faulty design with the RTL assertions off. Passed.
   * - CH-9
     - RX's READ misses, ACK's READ_LOCK merges and pins the way, and the fill fails. The entry is freed before ACK's
       merge arrives, the merge is replayed without the error, and ACK's replay pins a second way. The first stays
       pinned with no holder until reset.
     - serious
     - With replays waiting for the fill (CH-8), a merge always reaches its entry before the entry can be freed. The
       store for late merges is removed, and an assertion stands in its place.
     - Message model runs. ``axi_errors``: 16 rounds of a merge on a failed fill, each followed by four locks in the
       set. Passed.
   * - CH-10
     - RX holds H. TX's READ_LOCK(H) parks, then TX's READ(H) hits and returns four OK beats with handle H. TX takes
       them for its grant and sends UNLOCK(H), which is answered ERROR, and the grant that follows answers nothing.
       A BUSY for a fifth request on a fill is as ambiguous while the stage's READ_LOCK of the handle is parked.
     - serious
     - Every response beat carries the operation answered (``S_rsp_op``, with the codes of ``S_req_op``), from the
       bank's response buffer through the column hold entries and the merge buses. A granted waiter and a replay
       after a fill answer with the request's own operation.
     - ``answers_on_one_handle`` (``contention``): both cases. The scoreboard matches every beat of every run by
       handle and operation. Failed before the fix (the READ's beats taken as the grant), passed after.
   * - CH-11
     - The integration notes ask the memory side for a read interleaving depth of one. An interconnect that
       interleaves R beats of different IDs cannot serve the block, and the rule was kept only because interleaving
       had not been run.
     - moderate
     - None needed in the RTL, since a bank has one read in flight (CH-6) and each bank has its own fill credit. The
       rule is dropped: R beats may be interleaved at any depth.
     - ``interleaved_fills`` (``misses``): misses on handles 8 and 16 of bank 0 and in every other bank, with R
       beats of different IDs interleaved whenever two reads are outstanding and IDs returned out of order, and
       ``random`` seed 2. The bench memory also fails an AR while the other read of its bank is open. Passed, and
       stalled R on a miss queue that lets both entries of a bank read at once.
   * - CH-12
     - On the routed top, ``axi_rvalid`` reaches the miss queue's slot gate enable through logic (-59.8 ps at SS in
       ``signoff_top_03``, -94.4 ps at 1069.5 ps in the B0 timing report of the routed top), ``ack_req_ready`` runs
       from the centre reset synchroniser through the port's AND (-5.6 ps, -54.0 ps at 1069.5 ps), the read select
       reaches the column data registers through the bus's AND-OR tree, the spine and the arbiter (-68.5 ps at
       1069.5 ps), and 248 pins miss the slew limit on column selects of 86 loads. A timing ECO on 4% of the cells
       cannot repair these.
     - serious
     - AXI register slices (inputs into registers of their own, outputs from flops, AW and W at one transfer in two
       cycles, the miss queue's slot as R's slice). Stage inputs registered at the port, which adds an edge to every
       request: an idle hit takes ten edges from the farthest bank, the limit, with no margin left (DR-10). Ready
       reset through a stage at the port and ANDed with the port's own synchroniser on ``rst_n``, so it still falls
       as soon as ``rst_n`` falls and no path runs from the centre synchroniser to it (DR-8). Bank select from its
       own register, and kept copies of the port's read select and of each column's block register for its data
       selects. The input register is a place of the window, which keeps the window of CH-2.
     - ``latency`` printed 10 edges. ``workload`` 1033 contexts per kilocycle (from 1039; 1002 with an input
       register that only passes a transfer on and a separate R slice). ``core_reset`` checks that ready is low
       10 ps after ``rst_n`` falls, and the stages go on offering over the first three edges of the reset, one
       request more each (3, 3, 2 and 3 offers, none taken). It fails on any transfer taken while ``rst_n`` is low,
       and failed on a copy whose ready is the flop alone (transfers taken at edges 1 and 2). ``make reset-x`` with
       the readies checked from the first edge. All bench runs passed. Sign-off timing of the changed top has not
       run, since it needs the top placed and routed again.
   * - CH-13
     - Flat timing of the routed top (``top_eco_02``) gives 193.3 ps of skew and 596.6 ps of insertion at SS: the
       partitions' earliest register at 403.3 ps against the top's latest column register. Below its root buffers the
       top's tree was the tree builder's, with long-wire buffers on the pin's net, leaves 50 to 90 um wide and branches
       balanced by their mean; the partition's branches were also balanced by their mean (spread 33.9 ps against
       its 30 ps share).
     - serious
     - The top's tree is built by its own script: trunk, two H-trees along the spine, stretches, taps, branches
       (clock gates cloned next to their registers) and leaves of at most 28 pins within 20 um, balanced on the
       latest register, with a wide routing rule on the trunk and H-tree nets and the partition pins balanced again
       on the global route. The partition balances each branch by its latest pin and gives each SRAM a leaf.
     - Flat timing on the tree stage's estimate (``top_cts_14``: 79.9 ps, 512.1 ps) and on the global route's
       (``top_grt_12``: 96.5 ps, 541.7 ps at SS); ``make clock-spread-bank`` on ``bank_final_06`` (20.4 ps). Not yet
       on a routed and extracted top.
   * - CH-14
     - The top rebuilt on CH-12's RTL misses setup at SS at global route (``top_grt_15``) by 73.1 ps from a
       column's credit register through its hint logic across the spine into a port's bank select, by 64.4 ps from
       the miss queue's slot state through ``send_high`` to the far bits of the fill data register, by 51.8 ps in
       func mode from a scan input that left the south edge about 600 um from its partition's scan pins, and by
       22.9 ps on a transmit response output whose register global placement left at the spine's centre.
     - serious
     - Each column's hint leaves a register loaded with the next state's hint, so it is the same value in every
       cycle. The fill data selects its half by four kept copies of ``slot_high``, which the register's load
       makes equal to ``send_high``. The partitions' scan ports leave below the channel beside their column. The
       east and west output registers are placed 20 um from their port buffers.
     - Bench 12 of 12 with the workload unchanged (1033), mutants 28 of 30 and 19 of 20 with the known survivors,
       coverage 99.676% and 99.605%, ``reset_x`` in both release orders; assertions for the hint register and the
       copies, each seen to fire on a broken copy, and a workload run that fails below one context a cycle, which
       a hint taken from the present state had passed at 966 (``func_top_01``, ``func_top_02``). Global route
       ``top_grt_16``: setup -6.4 ps at SS, the worst paths now the response data into the moved output
       registers. Not yet on a routed and extracted top.
   * - CH-15
     - Four stages lock and read six cached handles, three in bank 0 and three in bank 1, with eight requests open
       each. Column 0 keeps its credit for the receive stage's turn while receive offers only to column 1, and
       refuses ACK/timer and host command, whose transfers are masked by ``block`` in the one open cycle that follows
       and come back in the next kept cycle. Column 1 does the same with the roles crossed. The turns move only on a
       take, so neither column takes a transfer again and every port fills up.
     - serious
     - ``turn_kept`` stays set from the kept cycle until the column takes a transfer, with the turn still served
       first. A stage that offers with a credit free and offers again two cycles later sees a transfer taken in
       between, which an assertion in the column checks.
     - ``hits_in_two_banks`` (inside ``contention``): 10,000 cycles of that traffic. On the RTL before the change no
       port took a transfer after cycle 756 of the phase, and the run failed. The assertion fired at 625 ns on the
       changed RTL with the old ``turn_kept`` rule put back. On the changed RTL ``contention`` and the other eleven
       runs pass, with the ``workload`` run at 1054 contexts per kilocycle. The phase hangs the old rule only with
       its stream seed (26) and twelve requests open a stage.
   * - CH-16
     - Receive sends two transfers of a WRITE_UNLOCK to bank 3 and pauses, and ACK/timer's READ to bank 3 waits
       for its fill. Software clears ``ENABLE``. Every ready falls, so receive cannot send its last two transfers,
       column 3 stays kept for it, and the READ is not answered until the cache is enabled again.
     - serious
     - A port whose stage is between the transfers of a WRITE_UNLOCK keeps its ready after a disable, while it has
       room, for that WRITE_UNLOCK's remaining transfers, and lowers it after the last.
     - ``disable_in_write`` (inside ``registers``): the other readies low after the disable, receive's high until
       its last transfer, then every ready low, and the READ answered OK within 300 cycles of its fill while the
       cache is disabled. On the RTL before the change receive lost its ready and the run failed. Passed on the
       changed RTL.

The review also recorded points that were not faults:

- Scan shift showed no failing case, with clock gates held open through their test enable, synchronous resets and one
  clock per chain. The flow must leave ``scan_mode`` free while it repairs, because OpenSTA passes no edge through an
  ICG whose test enable is held at 1.
- The port budgets hold at 935 MHz. Stage outputs keep about 600 ps inside the block and AXI about 450 ps.
- A workload of only reads and unlocks cannot reach one context per cycle, so the ``workload`` run writes what it
  locks.
