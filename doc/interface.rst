========================
ctx_cache interface
========================

This is what the four pipeline stages, the context memory, software and the chip see of ``ctx_cache``: its ports,
every operation and its outcome, the order between requests, the registers, the AXI4 and AHB-Lite behaviour, the
resets and the scan ports. We write ``OP(h)`` for a request of operation ``OP`` on handle ``h``.

Ports
=====

All ports are scalars or packed vectors. Every port except ``fclk``, ``frst_n`` and ``ahb_*`` is on ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (935 MHz in the B0 revision)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - ``fclk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``frst_n``
     - in
     - 1
     - fabric reset, active low, asynchronous at the port

Stage ports
-----------

Each of the four stages has the same port, with the prefix ``rx_`` (receive), ``ack_`` (ACK/timer), ``tx_``
(transmit) or ``cmd_`` (host command), written ``S_`` here.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``S_req_valid``
     - in
     - 1
     - request transfer offered
   * - ``S_req_ready``
     - out
     - 1
     - the cache takes a transfer. From a flop gated by the core reset, independent of ``S_req_valid``
   * - ``S_req_op``
     - in
     - 3
     - operation (see Codes)
   * - ``S_req_handle``
     - in
     - 20
     - connection handle
   * - ``S_req_data``
     - in
     - 128
     - write beat, read only on WRITE_UNLOCK transfers
   * - ``S_req_last``
     - in
     - 1
     - last transfer of the request, 1 on every one-transfer request
   * - ``S_rsp_valid``
     - out
     - 1
     - one response beat. There is no ready, and the stage takes every beat
   * - ``S_rsp_handle``
     - out
     - 20
     - handle of the request answered
   * - ``S_rsp_op``
     - out
     - 3
     - operation answered, with the codes of ``S_req_op``
   * - ``S_rsp_status``
     - out
     - 2
     - OK, BUSY or ERROR
   * - ``S_rsp_beat``
     - out
     - 2
     - beat number, 0 to 3, and 0 for BUSY and ERROR
   * - ``S_rsp_data``
     - out
     - 128
     - context beat, 0 for BUSY and ERROR

AXI4 master
-----------

The port uses the AXI4 names. AxLOCK, AxCACHE, AxPROT and AxQOS are not ports and take their default values at the
interconnect.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Value or meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     -
   * - ``axi_awid``
     - out
     - 4
     - writeback entry, 0 or 1
   * - ``axi_awaddr``
     - out
     - 40
     - ``CTX_BASE + handle * 64``
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - 1 (two beats), 5 (32 bytes), INCR
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     -
   * - ``axi_wdata``
     - out
     - 256
     - beat 0: context bits 255:0, beat 1: bits 511:256
   * - ``axi_wstrb``
     - out
     - 32
     - all ones
   * - ``axi_wlast``
     - out
     - 1
     - on beat 1
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     -
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 4, 2
     -
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     -
   * - ``axi_arid``
     - out
     - 4
     - miss queue entry, 0 to 15 (entries ``2k`` and ``2k + 1`` serve bank ``k``)
   * - ``axi_araddr``
     - out
     - 40
     - ``CTX_BASE + handle * 64``
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - 1 (two beats), 5 (32 bytes), INCR
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     -
   * - ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - in
     - 4, 2, 1
     -
   * - ``axi_rdata``
     - in
     - 256
     - beat 0: context bits 255:0, beat 1: bits 511:256

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address in the block's 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, word (2) only
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave ends the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - OKAY (0) or ERROR (1)
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - holds clock gates open and resets inactive, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     - bits [4k+3:4k] are bank ``k``'s chains, [42:32] the top's ``clk`` chains, [43] the ``fclk`` chain

Codes
=====

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Operation
     - ``op``
     - Transfers
   * - READ_LOCK
     - 0
     - one
   * - READ
     - 1
     - one
   * - WRITE_UNLOCK
     - 2
     - four, beats 0 to 3
   * - UNLOCK
     - 3
     - one
   * - EVICT_UNLOCK
     - 4
     - one
   * - illegal
     - 5 to 7
     - one, answered ERROR

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Status
     - Code
     - Beats
   * - OK
     - 0
     - four, beats 0 to 3
   * - BUSY
     - 1
     - one
   * - ERROR
     - 2
     - one
   * - (never sent)
     - 3
     -

Handles and contexts
====================

Handle bits [2:0] select the bank, [8:3] the set and [19:9] the tag. Each bank holds 64 sets of four ways. A context
is
512 bits, sent as four 128-bit beats, beat ``b`` being bits [128b+127:128b]. Its memory address is
``CTX_BASE + handle * 64``, 64-byte aligned, taken modulo 2\ :sup:`40`.

A *holder* is the one stage that owns a handle's lock. A *waiter* is a stage whose READ_LOCK on the handle is parked.
A line is a *hit* when it is valid and not FILLING, *FILLING* from its miss until the context from memory is written
into it, and a *miss* otherwise.

Requests and responses
======================

Requests
--------

- A request transfer is ``S_req_valid & S_req_ready`` at a rising edge of ``clk``. The cache puts no rule on
  ``S_req_valid``: a stage may raise, change or drop a request that has not transferred.
- ``S_req_ready`` is high only while the cache is enabled and ready (``STATUS.READY``), the core is out of reset, and
  the port has room. A port whose stage is between the transfers of a WRITE_UNLOCK also keeps it high while the cache
  is disabled, for that WRITE_UNLOCK's remaining transfers (see Disabling). The port has room for one transfer a cycle in steady state. A core reset lowers it as soon as
  ``rst_n`` falls (see Resets).
- ``S_req_data`` and ``S_req_last`` are read only on WRITE_UNLOCK transfers.
- A stage may have any number of requests outstanding.
- A WRITE_UNLOCK is four transfers, all with op WRITE_UNLOCK and the same handle, carrying beats 0 to 3 in order,
  with ``last`` only on the fourth. They must be consecutive transfers of the stage's port, with no other request of
  that stage between them. Idle cycles between them are allowed, and the bank stays kept for that stage meanwhile.
- A stage holds or waits for a given handle at most once at a time.
- A stage sends UNLOCK, WRITE_UNLOCK or EVICT_UNLOCK on a handle only after the four beats of its READ_LOCK have
  arrived. Section Operations gives the outcome when it does not.

Responses
---------

- A response beat is ``S_rsp_valid`` high at a rising edge of ``clk``. The stage takes every beat.
- An OK answer is four beats, beats 0 to 3 in order, at most one a cycle, not necessarily in consecutive cycles.
- A BUSY or ERROR answer is one beat with ``S_rsp_beat`` 0 and ``S_rsp_data`` 0.
- Every beat of an answer carries the handle and the operation of its request. The stage matches answers to
  requests by handle and operation. A granted waiter's answer and the answers after a fill carry the operation of
  the request itself (READ_LOCK or READ).
- A stage's READ(h) and its own parked READ_LOCK(h) can both be open, so the operation is what tells the READ's
  answer from the grant, and a BUSY for the READ from a BUSY for the READ_LOCK.
- Two open requests of one stage with the same operation and handle (two READs of h) are not told apart, and either
  answer may come first.
- A bank never interleaves two answers, but beats of answers from different banks may interleave at a port.
- READ and READ_LOCK get exactly one answer. WRITE_UNLOCK, UNLOCK and EVICT_UNLOCK are answered only when they fail.
  An illegal op gets one ERROR.

Operations
==========

The tables give every case in the order the bank tests them. *Refused* means one of the refusals listed under
Refusals, and its answer is one BUSY beat that leaves no state behind.

READ_LOCK
---------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - The stage already holds or waits on the handle
     - ERROR. Nothing changes
   * - The handle has a holder, and the bank's lock table has a free entry
     - The request parks as the last waiter, with no answer yet. When every entry ahead of it has been released it is
       granted and looked up as below
   * - No free lock table entry
     - BUSY
   * - Granted, hit
     - The stage holds the handle and the line is pinned. Four OK beats
   * - Granted, FILLING
     - The request merges into the line's fill. After the fill, four OK beats, or ERROR if the fill failed. Refused if
       the fill already has four requests
   * - Granted, miss
     - A way is allocated, pinned and filled from memory. After the fill, four OK beats, or ERROR if the fill failed.
       Refused if no victim way, no miss entry, or a dirty victim and no writeback credit

A parked READ_LOCK does not hold up its port, which goes on with the stage's next request, and it cannot be
withdrawn. A READ_LOCK is granted in the cycle it reaches its bank, before its lookup. A lookup that is refused
withdraws the grant in the next cycle, and a granted waiter that is refused passes the lock on to the next waiter. A
READ_LOCK whose fill failed releases the lock with its ERROR.

READ
----

A READ takes no lock, and sees none.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Hit
     - Four OK beats, the line as it stands when it is read
   * - FILLING
     - The request merges into the fill. After it, four OK beats, or ERROR if the fill failed. Refused if the fill
       already has four requests
   * - Miss
     - A way is allocated (not pinned) and filled. After the fill, four OK beats, or ERROR if the fill failed. Refused
       if no victim way, no miss entry, or a dirty victim and no writeback credit

A READ pins nothing, so its line may be evicted between the fill and the READ's own lookup after it. The READ is then
looked up again as a new READ, and still gets exactly one answer.

WRITE_UNLOCK
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case (at the last transfer)
     - Outcome
   * - The stage is not the holder (a waiter, or no lock)
     - ERROR. Nothing changes
   * - The holder, before its context has returned
     - ERROR. Nothing is written and the lock stays
   * - The holder, a transfer count other than four
     - ERROR. Nothing is written and the lock stays
   * - The holder
     - The line is written and marked dirty, and the lock is released. No answer. The oldest waiter is granted

The handle of the last transfer is the one used.

UNLOCK
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Not the holder
     - ERROR. Nothing changes
   * - The holder, before its context has returned
     - ERROR. The lock stays
   * - The holder
     - Released, the line stays as it is. No answer. The oldest waiter is granted

EVICT_UNLOCK
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Not the holder
     - ERROR. Nothing changes
   * - The holder, before its context has returned
     - ERROR. The lock stays
   * - The holder, waiters parked
     - Acts as UNLOCK. The line stays and the oldest waiter is granted
   * - The holder, no waiter, line clean
     - The line is invalidated and the lock released. No answer
   * - The holder, no waiter, line dirty, the bank holds a writeback credit
     - The line is invalidated and written back, and the lock released. No answer
   * - The holder, no waiter, line dirty, no writeback credit
     - BUSY. The lock and the line stay

Releases out of order
---------------------

A holder's context has *returned* once the bank has looked up its READ_LOCK and found the line, which is when the
bank starts its four OK beats. It has not returned while the holder is a granted waiter not yet looked up, while its
line is FILLING, after the fill is written but before the READ_LOCK's replay, and while a failed fill's ERROR is on
its way.

A stage that releases a handle before its READ_LOCK's beats have arrived breaks the request rules. A release that
reaches the bank before the context has returned is answered ERROR, nothing is written and the lock stays. The
READ_LOCK is still answered as usual, so it is never left without its lock. A release sent after the first OK beat
has arrived always finds the context returned. For one sent while the READ_LOCK is unanswered, either outcome is
allowed.

Refusals
--------

A refused request gets one BUSY beat, leaves no state behind, and may be sent again. The causes, all decided in the
request's bank:

- READ_LOCK: no free lock table entry. The table has ``LOCK_ENTRIES`` entries (32) a bank, holders and waiters
  together.
- Miss: no victim way, because every way of the set is pinned (held, or passing to a granted waiter) or FILLING,
  counting a way just taken by a miss ahead of it.
- Miss: both of the bank's miss entries are in use.
- Miss whose victim is dirty, or a dirty EVICT_UNLOCK with no waiter: the bank holds no writeback credit. A bank
  holds at most one, and waits for the writeback buffer (two entries for the whole cache) to grant it one.
- FILLING: the fill already has four requests, the first included.

Errors
------

An ERROR beat answers:

- An illegal op (5 to 7).
- A READ_LOCK from a stage that already holds or waits on the handle.
- A WRITE_UNLOCK, UNLOCK or EVICT_UNLOCK from a stage that is not the holder, or from the holder before its context
  has returned, and a WRITE_UNLOCK of other than four transfers.
- Every READ and READ_LOCK merged on a fill whose AXI read returned SLVERR or DECERR on either beat. The line is
  invalidated, and a READ_LOCK's lock is released.
- Every READ and READ_LOCK merged on a miss of a handle held in a writeback error record (see Write errors). These
  are answered as if their fill had failed, and no AXI read is issued.

Ordering
========

- A stage's requests reach each bank in the order the stage sent them. Between banks there is no order.
- The order in which requests of different stages reach one bank is free.
- A bank decides the requests on one handle in the order they reach it. A request that misses or merges is decided
  again when it is replayed after the fill, and a parked READ_LOCK when it is granted.
- READ_LOCKs on one handle are granted in the order they reach its bank, misses included. A parked READ_LOCK is
  granted after at most three releases.
- A lookup returns the context as left by the last WRITE_UNLOCK on its handle that the bank decided before it. On a
  miss it comes from memory, read after every writeback of that handle has had its B.
- A bank answers in the order it decides. The beats of one answer stay together at the port, in order.
- On AXI, at most one transaction per handle is outstanding.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two stages send READ_LOCK(h) in one cycle
     - The order is free. The first is granted (or parks behind the holder), the other parks behind it
   * - READ_LOCK(h) reaches the bank one cycle after another stage's READ_LOCK(h)
     - It sees the first one's entry and parks behind it
   * - READ_LOCK(h) reaches the bank one cycle after a READ_LOCK(h) that is refused BUSY
     - It sees the withdrawn grant and is granted. Nothing parks behind a refused grant
   * - READ_LOCK(h) meets the holder's release of h in the bank
     - Without waiters it is granted. With waiters it parks behind them
   * - Two stages send transfers to one bank in one cycle
     - The column takes one. The other is sent again two or more cycles later, and its stage's transfers to other
       banks may reach them first. Which one goes first is free
   * - A WRITE_UNLOCK is in progress in a bank
     - Other stages' transfers and replays to that bank wait until its last transfer
   * - READ(h) against the holder's WRITE_UNLOCK(h)
     - The READ returns the whole old or the whole new context, never a mix, as the bank decides them. Between
       stages the order is free. A READ from the writing stage, sent after the last transfer, returns the new context
   * - READ(h) against EVICT_UNLOCK(h) of a dirty line
     - A READ decided before returns the line. One decided after misses, waits for the writeback's B, and returns the
       written-back context from memory
   * - READ(h) while the holder's READ_LOCK(h) is FILLING
     - The READ merges, or is refused if the fill has four requests. It returns the context as it stands at its
       replay, which is the filled one unless the holder has written it since
   * - Several misses on h (READs, the holder's READ_LOCK) before the fill returns
     - One AXI read. Up to four requests share the fill and are answered in arrival order after it. Later ones are
       refused
   * - Misses on two handles of one set in consecutive cycles
     - They take different ways. A miss that finds no way is refused
   * - A miss on h while a writeback of h waits for its B
     - The AXI read of h is issued after that B. If the B failed, the miss is answered ERROR, and if both write error
       records were full, it waits until software clears one (see Write errors)
   * - A fill against a write of the same line
     - Cannot happen, because the holder's write is answered ERROR until its context has returned, which needs the
       fill written
   * - A fill against other traffic in the bank
     - The fill goes first, and stages see only latency
   * - A fill fails with requests merged and READ_LOCKs parked
     - Every merged request gets ERROR, the holder's lock is released, and the next waiter is granted and makes its
       own lookup (a new miss)
   * - Dirty evictions in several banks together
     - A bank with a writeback credit goes on, and one without is refused. While the memory holds AWREADY low, at most
       two dirty lines leave the banks, and every other dirty victim or dirty EVICT_UNLOCK is refused until a write
       is answered
   * - Another stage's READ_LOCK(h) reaches the bank in a cycle after the holder's EVICT_UNLOCK(h) of a dirty line,
       with no writeback credit
     - The EVICT_UNLOCK is refused BUSY with the lock kept, and the READ_LOCK parks. The holder's next release of h
       grants it. A READ_LOCK that reaches the bank first makes the EVICT_UNLOCK act as UNLOCK
   * - A stage's READ(h) while its own READ_LOCK(h) is parked
     - The READ is answered as usual, with operation READ, and the grant follows later with operation READ_LOCK
   * - Core reset against traffic
     - See Resets. Nothing in flight is answered
   * - Fabric reset against a register access
     - A write in progress takes effect whole or not at all. Stage traffic is not touched
   * - ``CONTROL.ENABLE`` cleared against traffic
     - Transfers taken before are answered as usual. Every ``S_req_ready`` is low by the time the AHB write ends,
       except that of a stage between the transfers of a WRITE_UNLOCK, which falls after that WRITE_UNLOCK's last
       transfer. Locks, waiters and lines stay, so no stage can start a release until the cache is enabled again
   * - A ``CTX_BASE`` write while enabled or not empty
     - AHB ERROR, nothing changes
   * - A counter write and a counted event in one cycle
     - The counter restarts from 0 and the event is counted
   * - ``WB_ERROR_CLEAR`` and a new write error in one cycle
     - The cleared record counts as free. A failed write that was waiting for a record takes it first, and otherwise
       the new error is recorded
   * - A register read against core events
     - The value of one core cycle during the access

Latency and throughput
======================

- An idle hit returns its first beat nine edges after its request from banks 0, 1, 4 and 5 to ``rx`` and ``ack``
  (banks 2, 3, 6 and 7 to ``tx`` and ``cmd``), and ten edges from the others. Edges are counted from the request's
  transfer (edge 0) to the first beat's. The specification's limit is ten.
- With hits spread over the banks and a workload that writes what it locks, the block sustains one context per cycle,
  counted as four-beat reads returned plus four-beat writes accepted over all stages.

Registers
=========

The registers are 32-bit words at byte offsets in the AHB window. Every access is a whole word: a transfer with
``ahb_hsize`` other than word or with ``ahb_haddr[1:0]`` not zero ends with an AHB ERROR and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4354_5801
     - block identification, readable at all times
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0000_0004
     - bit 0 ``ENABLED``, bit 1 ``READY`` (enabled, and every bank has swept its tags), bit 2 ``EMPTY`` (no valid
       line in any bank), bit 3 ``WB_ERROR0_VALID``, bit 4 ``WB_ERROR1_VALID``
   * - 0x0C
     - ``CTX_BASE_LO``
     - RW
     - 0
     - bits 31:6 are ``CTX_BASE[31:6]``, bits 5:0 read 0
   * - 0x10
     - ``CTX_BASE_HI``
     - RW
     - 0
     - bits 7:0 are ``CTX_BASE[39:32]``
   * - 0x14
     - ``WB_ERROR0``
     - RO
     - 0
     - bits 19:0: the handle of error record 0 while it is valid, else 0
   * - 0x18
     - ``WB_ERROR1``
     - RO
     - 0
     - bits 19:0: the handle of error record 1 while it is valid, else 0
   * - 0x1C
     - ``WB_ERROR_CLEAR``
     - WO
     - 0
     - writing 1 to bit 0 or 1 clears error record 0 or 1
   * - 0x20
     - ``HITS``
     - RW
     - 0
     - counter
   * - 0x24
     - ``MISSES``
     - RW
     - 0
     - counter
   * - 0x28
     - ``MERGES``
     - RW
     - 0
     - counter
   * - 0x2C
     - ``BUSY``
     - RW
     - 0
     - counter
   * - 0x30
     - ``AXI_ERRORS``
     - RW
     - 0
     - counter

Access rules:

- Bits not listed read 0, and writing them has no effect.
- A write to a RO register is ignored with OKAY. ``WB_ERROR_CLEAR`` reads 0.
- A write to ``CTX_BASE_LO`` or ``CTX_BASE_HI`` while ``ENABLE`` is set or ``EMPTY`` is clear ends with an AHB ERROR
  and changes nothing. After a core reset the cache is disabled and empty, so software sets ``CTX_BASE`` then.
- Offsets 0x34 to 0xFFC read 0, and writes to them are ignored, with OKAY. Offsets from 0x100 up are answered by
  the fabric side without waiting for the core.
- While the core is in reset, or has not yet been seen out of it by the fabric side, every access other than to ``ID``
  ends with an AHB ERROR (see Resets).
- A write has taken effect in the core when its AHB transfer ends. A read returns the value of one core cycle during
  the access.

Counters are 32 bits and wrap. Writing any value clears one, and the events that arrive in the cycle of the clear
are counted after it, so none is lost. Each counts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Adds one for each
   * - ``HITS``
     - READ or READ_LOCK lookup that hits, a granted waiter's included, but not the lookup of a request replayed
       after a fill
   * - ``MISSES``
     - first miss on a line (one for each miss queue entry used), counted when its request is replayed after the
       fill, failed fills and misses answered from a writeback error record included
   * - ``MERGES``
     - request merged on a fill after its first request, counted when it is replayed
   * - ``BUSY``
     - BUSY beat leaving any stage port, up to four in a cycle
   * - ``AXI_ERRORS``
     - context read with SLVERR or DECERR on either R beat (once for the burst), and B with SLVERR or DECERR

Write errors
------------

A writeback whose B is SLVERR or DECERR is counted and its handle is kept in error record 0 or 1, the lower free one.
A record cleared in the same cycle counts as free. Every later miss on that handle is answered ERROR until software
clears the record by ``WB_ERROR_CLEAR``.

There are two records. A write error that finds both full is counted in ``AXI_ERRORS`` at once, and its handle
waits in the writeback buffer until software clears a record, then takes that record. Meanwhile every miss on the
handle waits and gets no answer. Once the handle has its record, the miss is answered ERROR as above, or, if software
has cleared that record too, it reads memory and gets OK with the context from before the failed write.

A failed write that waits keeps its writeback entry, so the banks share one writeback credit fewer, and none while
both entries wait. Dirty victims and dirty EVICT_UNLOCKs are then refused BUSY more often (see Refusals). Waiting
writes take freed records ahead of a new write error, in a free order between themselves.

Disabling
---------

Clearing ``ENABLE`` lowers every ``S_req_ready`` and changes nothing else, except that a port whose stage is between
the transfers of a WRITE_UNLOCK keeps its ready, when it has room, for that WRITE_UNLOCK's remaining transfers and
lowers it after the last. The bank stays kept for that stage until then. Requests already taken are answered, fills
and writebacks complete, and lines, locks and waiters stay. The cache holds its lines while disabled, so ``EMPTY``
stays clear and ``CTX_BASE`` stays locked. ``EMPTY`` sets again whenever no bank holds a valid line. A writeback
still in flight when ``CTX_BASE`` is then written may go to either base.

AXI4 behaviour
==============

Reads
-----

- Each miss issues one AR: ``arid`` is its miss queue entry, ``araddr`` the context's address, two beats of 32 bytes,
  INCR. Bursts are 64-byte aligned and never cross 4 KB.
- Every AXI output that is not a constant leaves a flop, and every AXI input is registered before the cache acts on
  it. A valid stays high
  until its ready, and ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are low for at least one cycle after each
  transfer, so each of AR, AW and W carries at most one transfer every two cycles.
- ``axi_rready`` is low in the cycle after each R beat, so R beats are taken at most every other cycle.
- At most eight reads are outstanding, one for each bank, since a bank's second miss entry issues its AR only after
  the last R beat of the first. Outstanding reads have different IDs. The order of ARs from different banks in one
  cycle is free.
- Reads with different IDs may be answered in any order, and their R beats may be interleaved at any depth. The two
  beats of one burst come in order, and the burst ends on the beat with ``rlast``, which must be its second.
- ``axi_rready`` may be low for any number of cycles while a bank's fill lane is busy, and the memory holds its beat.
- An AR for a handle is never issued while a writeback of that handle waits for its B.

Writes
------

- Each writeback issues one AW (``awid`` is its writeback entry, 0 or 1) and two W beats with ``wstrb`` all ones and
  ``wlast`` on the second. At most two writes are outstanding, one per ID.
- W data follow the order of the AWs. The memory accepts a W beat before, with or after its AW, as AXI4 requires.
- Writes may be answered in any order. ``axi_bready`` is high whenever the core is out of reset, from the first
  rising edge of ``clk`` after the core leaves it.

Error responses
---------------

``rresp`` and ``bresp`` of SLVERR (2) or DECERR (3) are errors. OKAY (0) and EXOKAY (1) are success. A read error
fails the whole context (see Errors), and a write error fills a write error record (see Write errors).

AHB-Lite behaviour
==================

- A transfer is ``ahb_hsel & ahb_hready & ahb_htrans[1]`` sampled at a rising edge of ``fclk``. IDLE and BUSY
  transfers get a zero-wait OKAY.
- ``ID`` (offset 0), offsets from 0x100 up, and transfers that are not whole words are answered by the fabric side
  with no wait state. ``ID`` is answered at any time outside a fabric reset.
- Every other access waits for the core by a handshake. It ends with at most 16 wait states with both clocks at their
  nominal frequencies, and the exact count depends on the clocks' phase.
- ``ahb_hwdata`` is taken during the data phase, through which the master holds it stable. ``ahb_hrdata`` is valid
  in the cycle that ends a read.
- An ERROR response takes the usual two cycles, ``ahb_hresp`` high with ``ahb_hreadyout`` low and then high.

Resets
======

A reset of one domain alone acts as below. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Core reset alone (``rst_n``)
     - Fabric reset alone (``frst_n``)
   * - Cache lines
     - All invalidated without writeback. Dirty contexts are lost
     - Unchanged
   * - Locks, waiters, misses, writebacks in flight
     - Dropped, and nothing in flight is answered
     - Unchanged
   * - ``CONTROL``, ``CTX_BASE``, counters, error records
     - Back to their reset values. The cache is disabled
     - Unchanged
   * - Stage ports
     - ``S_req_ready`` low from the moment ``rst_n`` falls until software sets ``ENABLE`` after the reset and
       ``STATUS.READY`` rises, so no transfer is taken during the reset. ``S_rsp_valid`` low from the first rising
       edge of ``clk`` after ``rst_n`` falls
     - Unchanged
   * - AXI port
     - Every valid and ready output low from the first rising edge of ``clk`` after ``rst_n`` falls. The memory side
       of the port must be reset with it
     - Unchanged
   * - AHB port
     - Accesses other than ``ID`` end with ERROR
     - From the first rising edge of ``fclk`` after ``frst_n`` falls, every transfer is ignored, with
       ``ahb_hreadyout`` high and OKAY. An access in progress is dropped, and a write in it takes effect whole or not
       at all

A response beat on a stage port when ``rst_n`` falls is still taken at the next edge, and no beat follows it.

Each stage port gates ``S_req_ready`` with a reset synchroniser of its own on ``rst_n``, so the ready falls without
waiting for a clock edge, and at power-up it is low while ``rst_n`` is low. A request offered while ``rst_n`` is low
is never taken. A request taken before ``rst_n`` falls and not yet answered is lost with everything else in flight,
and no answer comes. A low pulse of ``rst_n`` shorter than a clock cycle is a full core reset, with the same
outputs, and the core leaves it as after any other.

An AHB access in progress when the core reset comes ends with OKAY if the core had already answered it, and with
ERROR otherwise. The core performs no access raised before its reset ended. The registers hold their reset values
after the reset either way.

After the core reset
--------------------

- The core leaves reset on the second rising edge of ``clk`` after ``rst_n`` rises. The banks then sweep their tags,
  and ``STATUS.READY`` can rise about 80 cycles after ``rst_n``, once ``ENABLE`` is set.
- A stage request in the first cycle after the reset is not taken, because ``S_req_ready`` is low. It is taken once
  the cache is enabled and ready.
- An AHB access other than ``ID`` in the first ``fclk`` cycle after ``rst_n`` rises ends with ERROR, because the
  fabric side sees the core out of reset at the earliest two ``fclk`` edges later. Software retries until it gets
  OKAY. ``STATUS`` then reads 0x0000_0004 (disabled and empty).
- AXI stays idle until the first miss.

After the fabric reset
----------------------

- The fabric side leaves reset on the second rising edge of ``fclk`` after ``frst_n`` rises. A transfer sampled
  on or before that edge is ignored: it ends with OKAY and no wait state, reads 0 and writes nothing.
- From the next edge on, ``ID`` is answered at once. Any other access waits until the handshake cut by the reset has
  settled, then completes as usual, within the wait states given above.
- The registers read as before the reset, and stage and AXI traffic go on throughout.

Scan
====

Scan is used only with ``scan_mode`` high, and the functional state is lost. In functional use ``scan_mode`` and
``scan_en`` are 0.

- Forty-four chains, each with one clock: four in each bank, eleven on ``clk`` at the top and one on ``fclk``.
- A chain holds at most 1,500 flops. A chain may invert between ``scan_in`` and ``scan_out``.
- ``scan_mode`` holds every clock gate open and every reset inactive. ``scan_en`` selects shift.
- Shift runs at 100 MHz on both clocks.
