=================================
Connection context cache
=================================

``ctx_cache`` caches the 512-bit TCP connection contexts of a 400G full-offload NIC for its four pipeline stages
(receive, ACK/timer, transmit and host command). Contexts live in memory at ``CTX_BASE + handle * 64`` and are
reached over a 256-bit AXI4 master. Software sets the cache up over AHB-Lite on the fabric clock.

We build it on ASAP7 as one top level holding eight instances of one hardened partition, ``ctx_bank``
(``u_bank0`` to ``u_bank7``). The netlist is frozen at 900 MHz, and the B0 revision reaches 935 MHz by timing ECO on
the frozen database. The design is about 192,000 cells and 40 SRAM macros as placed.

Everything seen at the ports and registers, with the outcome of every operation, is specified in the Interface
specification. This document covers how the block is built.

The RTL is frozen at commit 924ba9c, which added the response operation to the stage ports. The runs up to the
placed top called for no RTL change: what they missed was left to the clock tree, the repair stages and the ECO.
From here on, an RTL change needs a reason from a report, a review or a failing test, and the commit names it.

The netlist freeze of the base revision, at 900 MHz, is commit 14fb76c. Its RTL is that of the two change rounds
below. Its databases are those that ``make`` builds from that commit: the partition ``bank_final_08`` and the top
``top_fix_02``, on which ``signoff_bank_08`` and ``signoff_top_06`` give SIGNOFF PASS. The B0 revision's ECO runs on
them, and from then on the RTL, floorplan, pins, macros, power grid and clock tree stay as built there.

Changes after the freeze:

- The partition's assertions are armed once its reset register has been high at two clock edges in a row, and
  the tag compare's one-hot check once the tag SRAM has been read since reset. Reason: the top's gate-level
  simulations failed in every test (``signoff_top_02``, gatesim 0 of 24), since at the top the partition's reset
  arrives through registers that start from any value. Assertions and their arming registers only, under
  ``ifndef SYNTHESIS``: the synthesised netlists of both levels are unchanged apart from source-line attributes.
- Registered ports at the top. Reasons: in ``signoff_top_03`` on ``top_eco_02``, setup is -59.8 ps at SS from
  ``axi_rvalid`` through logic into the enable of the miss queue's slot gate (52 endpoints), and ``ack_req_ready``
  misses its output budget by 5.6 ps from the core reset synchroniser at the centre of the spine through the AND at
  the west edge. 248 pins exceed the slew limit on high-fanout selects in the columns, such as a BUFx10 that drives
  86 inputs of a column's taken data. The B0 timing report of the routed top, at 1069.5 ps, adds -94.4 ps into the
  slot gate's clone, -40 to -68.5 ps from the ports' read selects along the spine into the column data registers,
  -54.0 ps on ``ack_req_ready`` and -47.8 ps on ``axi_awaddr``, more than a timing ECO on 4% of the cells can
  repair. The placed top's port paths had the stage handles at -2.1 ps into the port's send choice and
  ``axi_awaddr`` at -1.2 ps. The changes:

  - Every AXI input enters a register of its own (the miss queue's data slot and the B register) and every AXI
    output that is not a constant leaves a flop, so no clock gate enable has a path from a port.
  - The stage request inputs are registered at the port before the entry choice. An idle hit takes one edge more,
    nine or ten.
  - Each stage port has a reset synchroniser of its own on ``rst_n``, placed beside the port, and ``*_req_ready``
    is the port's ready flop ANDed with its output. Ready still falls as soon as ``rst_n`` falls, and the AND no
    longer waits for the centre synchroniser's output across the spine. Two local stages of the synchronised core
    reset beside the port reset the ready flop and then the rest of the port.
  - The port's bank select leaves a register of its own, the read select has a copy for each quarter of the data
    bits, and each column gates its stage select separately for each quarter of its data register. On the worst
    path of the B0 timing report, the read select's fanout buffer and the AND-OR gates that form the bank select
    take about 200 ps before the spine's wire, which the bank select's own register removes, and the 90-load select
    net and the gate after it take about 230 ps, part of which the 32-load copies save. We therefore expect more
    than the 70 ps that path needs. This is an estimate from that report and has not been timed.
    Duplication alone would have saved only the fanout buffers. We also considered a register in each column for
    every stage's data (512 flops a column, 4,096 in all, over the cell bar) and a request bus for each half of the
    spine (a second AND-OR tree in every port, with the far half's wire unchanged). The request bus carries the
    same signals in the same cycle as before.
  - The partition's response buffer asserts that beat 3 never leaves by its direct path, which the argument for
    two of the partition's surviving mutants relies on. In the same way the miss queue asserts that no bank with an
    entry in ISSUE is a pick candidate, and the writeback buffer that no grant is made with its pointer on an even
    bank while that bank or the next holds a credit. These are assertions under ``ifndef SYNTHESIS`` only.
  - The duplicated registers carry a keep attribute, since synthesis merges equal registers. It had merged the
    eight column copies of the core reset into one flop, so those are kept too. It had also merged the four ports'
    reset synchronisers into the command port's, whose output then crossed the spine to the west ports' readies
    (-33.0 ps at global route in ``top_grt_12``), so the synchroniser's flops are kept as well.
  - The top holds eleven ``clk`` scan chains and the ``fclk`` chain, on ``scan_in[43:0]`` with the partitions' 32:
    the round raised the top's ``clk`` flops to 15,014, 1,502 a chain over ten.
  - The port's and the column's assertions are off while the core reset input is low, as well as while their own
    local reset registers are. Those registers start from any value in the partition's gate-level runs, where
    every run stopped at a port assertion before the first reset (``signoff_bank_06``).
- Registered hints and fill data selects, and the partitions' scan ports by column. Reasons: the top rebuilt on
  the round above, at global route on ``bank_final_07``'s views (``top_grt_15``), misses setup at SS by 73.1 ps
  from a column's credit register through the column's hint logic and across the spine into the command port's
  bank select (``g_column[1].u_column.credits[0]`` to ``u_port_cmd.bus_bank[5]``, with the transmit port's at
  -31.1 ps), by 64.4 ps from the miss queue's slot state through ``send_high`` to the far bits of the fill data
  register, and by 51.8 ps in func mode from ``scan_in[30]``, which left the south edge west of the write channels
  and crossed about 600 um to ``u_bank7``'s scan pins. The changes:

  - Each column's hint (see Hints) leaves a register, loaded with the hint of the next state of the credit count
    and the keep. It holds the same value in every cycle as the logic it replaces, which an assertion checks, so
    the ports see no change. The port's send choice now starts at a flop across the spine.
  - The fill data register selects its half by ``slot_high``, which equals ``send_high`` whenever the register
    loads (asserted), and each quarter of its bits takes a kept copy of ``slot_high`` of its own.
  - The floorplan puts the partitions' scan ports below the channel beside their column, west for columns 0 and 1
    and east for columns 2 and 3, about 90 um of spine from the partitions' scan pins. The AHB-Lite pins move east
    of the east group. This is a change of pin positions along the south edge, not of edges or layers.

Design
======

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - Levels
     - ``ctx_cache`` (top), ``ctx_bank`` (partition, eight copies)
   * - Clocks (SDC name is the port)
     - ``clk`` core, 900 MHz (1.111 ns), 935 MHz in the B0 revision. ``fclk`` fabric, 400 MHz (2.5 ns),
       asynchronous to ``clk``
   * - Resets
     - ``rst_n`` for ``clk``, ``frst_n`` for ``fclk``. Active low, asynchronous at the port, synchronised inside
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz)
   * - Top port prefixes
     - ``rx_``, ``ack_``, ``tx_``, ``cmd_`` (each with ``*_req_*`` and ``*_rsp_*``), ``axi_``, ``ahb_``, ``scan_``
   * - Partition port prefixes
     - ``req_``, ``rsp_``, ``miss_``, ``scan_``, with ``clk`` and ``rst_n``
   * - Macros
     - ``fakeram_256x128`` (context data, behind ``data_ram``), ``fakeregfile_64x64`` (tags, two ports, behind
       ``tag_ram``)
   * - Wrappers
     - ``data_ram``, ``tag_ram``, ``clock_gate``, ``synchronizer``, ``reset_sync``
   * - Shared codes
     - package ``ctx_pkg``

Handles and lines
-----------------

A 20-bit connection handle selects the bank with bits [2:0], the set with bits [8:3] and the tag with bits [19:9], so
consecutive handles spread over the banks. Each bank holds 64 sets of four ways, 256 lines in all.

A context is four 128-bit beats. Data SRAM ``b`` of a bank holds beat ``b`` (context bits [128b+127:128b]) of every
line, at address ``{set, way}``. On AXI, beat 0 of a burst carries context beats 0 and 1, and beat 1 carries beats 2
and 3.

Units
-----

The top, about 16,000 cells before the first synthesis settles it:

- ``ctx_port`` (four). The stage port registers at the west or east end of the spine. An input register takes each
  transfer, and seven entries hold it until a column takes it, which lets ``*_req_ready`` come from a flop. The port
  broadcasts one transfer a cycle on its request bus.
- ``ctx_column`` (eight, one for each bank). It arbitrates the request buses and the bank's replays into the column
  register that drives the bank, passes fill beats to the bank on their own lane, and holds the bank's response beats,
  each with its operation, for the merge buses.
- Response merge buses, one for each destination: the four stages and the writeback buffer.
- ``ctx_miss_queue``. Sixteen entries, two owned by each bank, with merged requests, the AXI read channels and the
  fill bus back to the columns.
- ``ctx_writeback``. Two entries held until their write response (a failed one until an error record is free), the
  AXI write channels, and two writeback error records.
- ``ctx_regs`` (core side) and ``ctx_ahb_slave`` (fabric side). Configuration, status and event counters live in the
  core domain only, and the fabric side reaches them by a request and acknowledge handshake.
- Reset synchronisers and the reset distribution.

The partition, ``ctx_bank``, about 22,000 cells:

- Input queue, lock table, tag lookup, line state, write and fill buffers, the data path, the response buffer and the
  miss path register.
- Tag SRAM (``fakeregfile_64x64``). One word a set holds four ways of {valid, tag[10:0]}, and the spare bits are zero.
  Dirty, FILLING, pin and tree-PLRU bits are flops.
- Four data SRAMs (``fakeram_256x128``), one for each beat.
- Write buffer and fill buffer, four beats each. The beats of a WRITE_UNLOCK and of a fill are collected there and
  written as one slot.
- Lock table of ``LOCK_ENTRIES`` entries (32 planned, 24 to 48 allowed).
- Response buffer of eight beats.

The bank does not know its own index. The top adds handle bits [2:0] on everything that leaves a bank.

Request path
============

Stage ports
-----------

A stage's request transfers into the port's input register, which no other logic reads in that cycle, and moves into
one of the port's seven entries at the next edge. When all seven are in use it waits in the input register until one
frees, so the input register is one more place of the window. The port keeps every transfer until it knows that a
column has taken it, so that it can send it again.

``*_req_ready`` is a flop, ANDed with the port's own reset synchroniser. It is low while the input register holds a
transfer that no entry frees for at the next edge, while the cache is disabled or its banks are still sweeping, and
from the moment ``rst_n`` falls (see Resets and modes).

Every cycle the port drives one waiting transfer onto its request bus, which runs the length of the spine. The entry
is chosen at the edge by a registered select, so the bus leaves the entry flops through an AND-OR tree alone. A
transfer that finds no other waiting, for a bank that would take it, goes onto the bus on the edge it enters its
entry, one edge after it transfers. The bus carries valid, op, handle, data, last and a one-hot bank select decoded at
the port. Valid and the bank select leave registers of their own, so the columns' arbiters see them without the
AND-OR tree. The read select has a copy for each quarter of the data bits, and one for the other fields and the
port's own logic, so no copy drives more than about 40 loads. Synthesis would merge equal registers, so the copies
carry a keep attribute.

At one transfer a cycle two entries are in flight, the one on the bus and the one whose fate is not known yet, and
one takes the next transfer from the stage. The other four let the port go on with transfers for other banks while
some wait for a busy bank.

The bus from a port to the farthest column is about 700 um. It must close in one cycle with the arbiter, and it is the
first path we read after placement. The refusal bits and the hints (see Hints) cross the same distance back into the
port's choice of its next transfer, with about as much logic, so we read that path with it.

Columns and the order rule
--------------------------

Each column picks at most one transfer a cycle for its bank. A replay from the column's two-entry replay FIFO goes
ahead of the stages, and the stages share what is left in round robin, refused ones first. A stage transfer is a
candidate when it is valid and for this bank, the column did not refuse the stage in the previous cycle, a bank credit
is free, and the column is not kept by another stage. The winner is loaded into the column register (edge 1) and
drives the bank's ``req_*`` port.

A WRITE_UNLOCK transfer with ``last`` low keeps the column for its stage, against other stages and against replays,
until its last beat. Fill beats do not use the column register, so they are never held up by it.

A valid transfer for this bank is refused when the column does not take it. The column decides a refusal for want of
a credit, because it is kept or has taken a replay, or because another stage won or had its turn (below). A column
that decides to refuse stage ``s`` also refuses ``s`` in the next cycle without deciding, because the transfer on the
bus then was sent before the port knew of the refusal and may be a younger one for the same bank.

Each column registers one refusal bit a stage for either kind of refusal, and the port ORs the eight columns' bits
of its stage. A transfer goes to one column, so the bit tells the port in the next cycle whether the transfer it sent
in the previous cycle was taken. At the edge the port frees a taken entry and puts a refused one back among the
waiting entries with its age. It then sends the oldest waiting entry whose column does not refuse it now (see
Hints), which for any one bank is always that bank's oldest.

- A stage's transfers reach each bank in the order the stage sent them. A younger transfer for bank ``k`` is sent
  only while the refused one's resend is in flight, and column ``k`` refuses it if it refused that resend.
- A transfer for another bank may reach its bank ahead of a refused one, which the Interface specification allows.
- The four beats of a WRITE_UNLOCK reach the bank consecutively, since no other transfer of the stage lies between
  them and the column is kept against the others.
- A refusal costs the refused transfer alone, and a second bus cycle when the next transfer is for the same bank.

We worked the order through these cases:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Beat 1 of a receive WRITE_UNLOCK to bank 2 is refused for want of a credit while beat 2 is on the bus, and
       column 2 gets a credit back in that cycle
     - Column 2 refuses beat 2 without deciding. The port sends beat 1 again, then beat 2
   * - Transfer A for bank 2 is refused, and the next, B for bank 5, is taken
     - The port sends A again. B has reached bank 5 first
   * - A for bank 2 is refused, its resend is in flight, and C for bank 2 is the next waiting transfer
     - C is sent. If column 2 refused A again, it refuses C without deciding, and A goes before C
   * - A for bank 2 and B for bank 5 are refused in turn
     - The port sends A and B again in age order, and each column keeps its own order

Hints
-----

Each column tells every port, from a register of its own, whether it would refuse that stage now, because it is
kept by another stage or has no bank credit. The register loads the hint of the column's next state, so that it
holds the hint of the present state in every cycle and the port's choice starts at a flop after the spine. The port sends nothing to such a column and sends its oldest transfer for
another bank instead. The hint gives the state of the current cycle for the choice of the next, so it is one cycle late
when a keep or the last credit starts or ends. A late hint costs one refusal or one bus cycle, never order, since the
order rule does not rely on it.

The hint for a kept column is also needed for progress. Since a transfer may pass older ones that wait for a bank
without credit, stage ``u`` can hold bank A, with its WRITE_UNLOCK's beat 0 taken, while its two oldest transfers
wait for bank B, which stage ``v``'s write holds while its own oldest transfers wait for A. Offering those older
transfers in turn would hold both writes for good. With the hint, ``u`` leaves B alone and sends its next beat to A.

Refused stages go first
-----------------------

A refused stage can offer only every other cycle while a bank's credits come back at a steady pace, so it can miss
every credit. With the refusal per column and no other rule, a transmit READ_LOCK in the ``backpressure`` run waited
106 cycles at bank 0 while the receive stage took each credit. A column therefore remembers the stages it has refused
and not taken since, and serves them in round robin before any other. It keeps a free credit for one cycle for the
stage whose turn it is, and no longer, since that port may be busy with older transfers for other banks. A workload
run with the turn held until taken, six port entries and no hint for kept columns stopped all four stages: column 4
held its turn for the receive stage, whose oldest transfers were for bank 5, kept by the transmit stage, whose oldest
transfers were for bank 4.

After the kept cycle the column is open to every stage until it takes a transfer, with the turn still served first.
The stages refused in the kept cycle are refused once more without deciding in the next cycle and offer again in the
one after, so a column open for one cycle alone can miss them every time. Two columns whose turns point at stages
that offer only to the other column then take nothing for good. A column that holds a credit therefore takes a
transfer by the third consecutive cycle in which a stage that it may take offers to it, and a stage that offers with
a credit free and offers again two cycles later sees a transfer taken in between. Assertions in the column check
both bounds.

The stage select that loads the column's data register drives 128 bits. Each quarter of the data bits therefore
takes the select through a gate of its own, with its own copy of the ``block`` register (kept apart in synthesis),
so no select net drives more than 32 data bits. The copies leave out the replay, since the data register loads only
when a stage is taken, and an assertion checks that every copy then equals the select of the column register.

The crossbar keeps these registers for its order rule and refusals:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Bits
     - Meaning
   * - Column ``block``
     - 4
     - the column decided to refuse the stage in the previous cycle
   * - Column ``waiting``
     - 4
     - the column refused the stage and has not taken it since
   * - Column ``turn_kept``
     - 1
     - a free credit was kept for the turn, and the column has taken no transfer since
   * - Column ``refused``
     - 4
     - any refusal of the stage's transfer in the previous cycle, to the port
   * - Port ``valid``, ``unsent``, ``read_select``
     - 7 each
     - entry in use, entry waiting to be sent, entry on the bus
   * - Port age
     - 21
     - one bit for each pair of entries, which of the two arrived first

Credits at the partition boundary
---------------------------------

Every partition port is registered on both sides of the boundary, so a bank's stall reaches the column two edges late.
The boundary therefore runs on credits:

- The bank input queue has four entries (``BANK_QUEUE_DEPTH``). The column starts with no credit and sends only with
  one. The bank pulses ``req_credit`` when an entry frees. After reset the bank sweeps its tags and then pulses
  ``req_credit`` four times, which hands the column its four credits.
- Each column holds two response entries (``RSP_HOLD_DEPTH``). The bank starts after reset with both response
  credits, sends a beat only with a credit, and gets one back when the column pulses ``rsp_credit`` as an entry
  leaves for its merge bus.
- The bank's fill buffer is one credit held by the miss queue, returned by ``miss_fill_done``.
- Each column's replay FIFO gives the miss queue two credits, returned when the column's arbiter takes a replay.

With four request credits the round trip of four cycles keeps a bank's input at one transfer a cycle.

Bank pipeline
=============

Stages
------

Edges are counted as in the latency table below, from the edge on which a request transfers at its stage port.

- Edge 3. The request lands in the input queue. The queue shifts, and its head sits in a fixed register that the lock
  compare reads directly.
- Cycle [3,4), stage S0. S0 holds the queue head or an injected item. The lock compare runs against all entries,
  with this cycle's release from S1 applied (bypass). The tag SRAM is read at edge 4 with the set of S0.
- Edge 4, stage S1. The lock result is registered and the lock table written: a grant makes a holder entry, a park a
  waiter entry, and a full table a refusal. In cycle [4,5) the tag compare runs on the SRAM word with a bypass of the
  last two tag writes. Refusals are formed early in the cycle from flops, and hit or miss selects among them late.
  Every release happens in S1.
- Edge 5, stage S2. A slot starts: a read slot (hit, victim writeback or dirty EVICT_UNLOCK), a write slot
  (WRITE_UNLOCK from the write buffer, fill from the fill buffer), or none. SRAM ``b`` is accessed at edge ``5 + b``.
  Each item has at most one slot and one item enters S2 a cycle, so two slots never meet in an SRAM.
- Edge 6. Beat 0 enters the response buffer, or the bank output register directly when the buffer is empty.

S1 registers its tag write (allocation, or invalidation by EVICT_UNLOCK or a failed fill) at edge 5, and the tag
SRAM word changes at edge 6. The lookups in S1 in the two following cycles read the old word, which is why the
compare bypasses the last two tag writes. Line state flops (dirty, FILLING, pin, PLRU) are written at edge 5 and are
read directly by the next S1.

S0 takes, in this order, a complete fill, a granted waiter (pending replay) and the queue head. It advances only when
the response buffer has room for its worst case (see Response room). When the first candidate lacks room, S0 stalls,
and nothing behind it goes around it.

Latency
-------

Latency is counted in clock edges, from the edge on which the request transfers (edge 0) to the edge on which the
stage takes the first response beat. The table follows an idle hit to the farthest bank.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Place
     - Register loaded
   * - 0
     - port
     - port input register
   * - 1
     - port
     - entry and request bus register
   * - 2
     - spine, bank column
     - column register, after arbitration
   * - 3
     - partition edge
     - input queue
   * - 4
     - partition
     - S1: lock result, lock table update, tag SRAM read
   * - 5
     - partition
     - S2: tag compare done, refusals, hit way, SRAM 0 read
   * - 6
     - partition
     - beat 0 into the bank output register
   * - 7
     - spine, bank column
     - column response hold register
   * - 8
     - spine
     - mid merge register, about 350 um from the port
   * - 9
     - port
     - port output register
   * - 10
     - stage
     - first beat taken

Banks at spine positions 0 and 1 skip the mid register on the way to the west ports (positions 2 and 3 on the way to
the east ports), so their idle hit takes nine edges. The farthest banks take ten, the limit, since the port's input
register added an edge (see Changes after the freeze). The ``latency`` run measures every port against every bank.

Lock loop
---------

A lock entry holds {valid, holder, handle[19:3], stage[1:0], way[1:0], position[1:0], issue, returned}. Position
counts the entries of the same handle ahead of it, so 0 is the holder. A stage holds or waits for a handle at most
once, so at most four entries share a handle and a waiter is granted after at most three releases.

The loop closes in one cycle, S0:

- The handle of S0 is compared against every entry.
- The release of the item in S1 is applied in the same cycle (bypass). Entries of the released handle move one place
  up, and the one that reaches position 0 becomes holder with ``issue`` set.
- S0 is granted (no entry of its handle is left), parked (position is the number of entries ahead) or refused (no
  free entry), and the entry is written at edge 3.

A request in the next cycle therefore sees the entry, and no request ever parks behind a grant that S1 refuses in the
same cycle. A READ_LOCK is granted provisionally. The refusals that depend on the lookup are decided in S1 from bank
state, and a refused provisional grant is released in that same cycle. Apart from hit or miss, every refusal
condition comes from flops (pin, FILLING, dirty and PLRU bits, miss and writeback credits, merge counts), so the
release is ready early in S1 and hit or miss only selects it.

Releases are the last beat of a WRITE_UNLOCK, an UNLOCK, an EVICT_UNLOCK, a refusal, and a replay that carries a
failed fill. Every release happens in S1, so there is at most one a cycle.

An entry with ``issue`` set is a pending replay. It is injected into S0 ahead of the queue head when the response
buffer has room for four beats, clears ``issue``, and passes S1 as the holder's lookup. With several pending, their
order is free. While a handle is held, the holder's line is pinned from its lookup to its release. The line stays
pinned while the lock passes to a waiter, until the last holder's release. Pinned and FILLING lines are never chosen
as victims.

``returned`` is set when the holder's lookup hits and starts its read slot, and cleared when the entry is freed. S0
takes a release (WRITE_UNLOCK's last beat, UNLOCK, EVICT_UNLOCK) only from a stage whose entry has ``returned`` set,
with the release of S1 applied as for the grant. Any other release is answered ERROR and the lock stays. This one rule
covers a waiter, a granted waiter not yet looked up, a line still FILLING, a fill written but not yet replayed, and a
failed fill whose ERROR replay is on its way. We check it in S0 from a flop per entry, so the lock compare still reads
flops only. The bit also implies that the line is pinned and not FILLING, so S1 does not look at the line state to
accept a release.

Lookups
-------

S1 handles each item from its S0 result and the line state. The outcome that a stage sees is given case by case in the
Interface specification, section Operations. The bank's part is:

- A lookup that hits a valid line that is not FILLING starts a read slot of four beats and pulses ``rsp_hit`` (except
  for a miss queue replay). A READ_LOCK pins the line and stores the way in its entry.
- A lookup that finds its line FILLING sends ``MISS_MERGE`` with the bank's miss entry covering that line. The bank
  keeps {valid, set, way, merge count} for each of its two entries and refuses a fifth request on one entry.
- A miss chooses a victim among the ways neither pinned nor FILLING, an invalid way first, then by PLRU. Every hit
  and every allocation updates the set's PLRU bits. The way an allocation one slot ahead has taken is already
  FILLING, because S1 writes the FILLING flop at the edge that ends it. The bank writes the tag, sets FILLING (and
  pin for a READ_LOCK), and sends ``MISS_FETCH`` with a free miss entry. A dirty victim adds ``miss_wb_valid`` and its
  handle to the same message and starts a read slot of the victim to destination 4.
- A WRITE_UNLOCK's beats 0 to 2 go into the write buffer. On its last beat S0 checks that the stage is the holder
  with ``returned`` set and S1 checks the beat count. A success starts a write slot at the way stored in the entry,
  sets dirty and releases the lock.
- UNLOCK and EVICT_UNLOCK use the way stored in the holder's entry. A successful EVICT_UNLOCK with no waiter
  invalidates the line (tag write). A dirty line also sends ``MISS_NONE`` with ``miss_wb_valid`` and reads out to
  destination 4.
- A complete fill starts a write slot and clears FILLING. A fill with ``miss_fill_error`` on any beat invalidates the
  way and clears FILLING instead, and the pin stays as the lock says until the replay with the error releases it.

Stated stalls and bypasses
--------------------------

The pipeline model holds exactly these, and the RTL has no others:

- Bypass: a release in S1 is seen by the lock compare in S0 in the same cycle.
- Bypass: a tag write is seen by the lookups of the two following cycles before the SRAM holds it. Line state flops
  need no bypass.
- Stall: complete fills and granted waiters take S0 ahead of the queue head.
- Stall: a WRITE_UNLOCK keeps its column against other stages and replays until its last beat.
- Stall: S0 advances only with response room for its worst case.
- Stall: the column sends only with a bank credit, the bank only with a column credit, the miss queue only with a
  fill or replay credit.

Response room
-------------

The response buffer holds eight beats. Room is reserved when S0 advances and the unused part is given back in S1,
once the outcome is known.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item in S0
     - Beats reserved
   * - READ_LOCK, READ (from a stage or a replay), granted waiter, EVICT_UNLOCK
     - 4
   * - UNLOCK, last beat of a WRITE_UNLOCK, illegal op
     - 1
   * - WRITE_UNLOCK beats 0 to 2, complete fill
     - 0

A read or writeback keeps four beats, a BUSY or ERROR keeps one, and every other outcome keeps none. The buffer sends
responses out first in, first out, so a bank never interleaves the beats of two responses. A slot that starts in
cycle ``t`` delivers beat ``b`` at edge ``5 + t + b``, so the beats of two back-to-back slots arrive together and
wait in the buffer.

Miss and writeback protocol
===========================

Miss path
---------

Each bank owns miss queue entries ``2k`` and ``2k + 1`` and chooses the entry itself. It sends at most one message a
cycle on its miss path, registered on both sides of the boundary, so the messages of one bank reach the top in order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``miss_kind``
     - Meaning
   * - ``MISS_FETCH`` (1)
     - First miss on a line. Allocates the bank's entry ``miss_entry``. Carries the requesting stage and
       ``miss_lock`` (1 for READ_LOCK, 0 for READ)
   * - ``MISS_MERGE`` (2)
     - A request that found its line FILLING joins entry ``miss_entry``
   * - ``MISS_NONE`` (0)
     - No miss. Used with ``miss_wb_valid`` alone for a dirty EVICT_UNLOCK

``miss_wb_valid`` and ``miss_wb_handle`` may come with any kind and announce a dirty line leaving the bank. Its four
beats follow on the response lane with destination 4. ``miss_any_valid`` is high while the bank holds a valid line,
FILLING lines included.

Miss queue
----------

On ``MISS_FETCH`` the miss queue fills entry ``2k + e`` with the handle and the first request, then checks the
writeback unit:

- The handle matches a writeback record (a write not yet answered by B, or a failed write that waits for an error
  record). The entry waits until that record is freed and then makes these checks again.
- The handle matches a writeback error record. The entry sends a failed fill (four beats with ``fill_error``) and
  error replays, and issues no AR.
- Otherwise the entry issues one AR, with ``arid`` equal to the entry and the address ``CTX_BASE + handle * 64``.

A record is visible to a ``MISS_FETCH`` that arrives in the cycle after the record's own message. A later miss on a
written-back handle comes from the same bank over the same in-order path, so it always finds the record.

``MISS_MERGE`` appends the request to the entry, up to four requests with the first. A merge always finds its entry
still filling, and an assertion in the miss queue checks it. The bank sends a merge only while the line is FILLING,
so the merge passes S1 at least one cycle before the fill does. The merge is on the bank's miss path port in the
next cycle, and ``miss_fill_done`` four cycles after the fill's S1 cycle, once SRAM 3 is written. Both cross one
register in the column, so the merge reaches the miss queue at least four cycles ahead of ``miss_fill_done``, and
the entry replays and frees only after that pulse.

As the two R beats of an entry arrive, the queue sends four fill beats on the fill bus to the bank's fill lane, beats
0 to 3 in order. An R beat with SLVERR or DECERR sets ``fill_error`` on its fill beats, which fails the whole fill.
The queue needs the bank's fill credit before the first beat, and holds R (``axi_rready`` low) while it has none.
The queue's one-beat slot is the R channel's register slice. ``axi_rready`` leaves a flop and is high only while the
slot is empty or sends its second half, so the slot's data register loads on ``axi_rready`` (while a read is open)
rather than on the beat, and the R inputs reach only the slot's own registers. The slot turns a beat into two fill
beats, so it takes one R beat every two cycles.
The bank returns the credit by ``miss_fill_done`` once SRAM 3 has written the fill, a failed fill included. The entry
holds the bank's only fill credit, so that pulse is always for its own fill. Only then does the entry send its
requests in arrival order as replays to the column's replay FIFO, each with the error flag of the fill. After the
last replay it frees the entry and pulses ``miss_done`` for it.

A replay therefore reaches S0 only after its fill has passed S1, and ``miss_done`` reaches the bank only after
FILLING is cleared, so the bank never takes an entry back while its line is still filling.

The fill bus carries one fill beat or one replay a cycle for any bank. ``fill_bank`` selects the column.

A bank's two entries never have reads in flight together. An entry is picked for its AR only when the bank's other
entry is neither issuing nor reading (nor sending an error fill), so the second AR waits for the last R beat of the
first. A beat that waits for a fill credit in the queue's one-beat slot therefore waits only for the bank to write a
fill whose beats have all arrived, and ``miss_fill_done`` needs no R beat. For this reason R beats of different
banks may come interleaved and in any order. Two reads of one bank interleaved by the memory would stall R for
good, since the first beat of one would wait for a credit that only the other's last beat can bring back.

Writeback
---------

The writeback buffer has two entries. A bank holds at most one writeback credit:

- The writeback unit grants a free, unassigned entry to a bank that holds no credit, in round robin over the banks,
  by ``miss_wb_grant``.
- A bank that needs a credit and has none answers BUSY. It does not ask, and waits for the round robin to reach it.
  While unused credits circulate (each comes back after 64 cycles) that can take a few hundred cycles.
- A bank gives back a credit that it has held for 64 cycles without using it, by ``miss_wb_return``.

A used credit ties its entry to the bank. The record handle comes with the bank's ``miss_wb_valid``, and the four
data beats arrive on the writeback merge bus with the bank's number, in beat order, filling that bank's entries in the
order of their records. The entry issues AW (``awid`` is the entry) and two W beats (beats 1:0, then 3:2), and stays
until its B. Then the entry and its credit are free.

The AW and W output registers are the write channels' register slices. Each loads only while it is empty, so
``axi_awready`` and ``axi_wready`` reach nothing but their valid flops, and each channel carries at most one transfer
every two cycles. That matches the writeback data, which arrive at one 128-bit beat a cycle, half a W beat. The write
address is formed a cycle after the record arrives and is then copied into the AW register. B enters a register of
its own, and the buffer acts on it a cycle later.

A B with SLVERR or DECERR is counted, and the handle moves into a free writeback error record, the lowest first,
which frees the entry. Misses on that handle are answered ERROR until software clears the record.

When both error records are full, the failed entry stays, with its record and its credit, until software clears one,
and then moves into it. Its record holds back every miss on the handle meanwhile, as for a write that waits for its B.
The banks share one writeback credit fewer while it waits, and none with both entries waiting, so dirty victims and
dirty EVICT_UNLOCKs are refused BUSY more often. A waiting entry takes a freed record ahead of a new failure, the
lower entry first.

Response crossbar
=================

Each destination has a pipelined merge bus. Spine position ``p`` (0 to 3, west to east) holds bank ``p`` in the
north row and bank ``p + 4`` in the south row.

- West-bound buses (``rx``, ``ack``): banks at positions 2 and 3 (banks 2, 6, 3, 7) merge into a mid register near
  x = 350 um (edge 7). Banks at positions 0 and 1 and the mid register merge into the port output register (edge 8).
- East-bound buses (``tx``, ``cmd``): mirrored, with the mid register near x = 445 um.
- Writeback bus: the two halves merge at the centre into the writeback buffer. Beats carry the source bank.

A stage beat carries the handle, the source bank, the operation answered (the bank's ``rsp_op``), status, beat number
and data. The column's two hold entries keep the operation with the beat.

At a merge point the upstream slot has priority, so a slot that arrives occupied passes. The local banks insert into
free slots in round robin. There is no handshake on the merge buses, since the stages always accept and each writeback
entry is reserved for its bank. Each bank's beats reach a destination in the order the bank sent them.

Registers and the clock crossing
================================

The register map, reset values and access rules are in the Interface specification, section Registers.

The configuration registers (``CONTROL``, ``CTX_BASE``) exist in the core domain only, so the two domains never hold
two copies. ``ctx_ahb_slave`` answers ``ID`` itself and passes every other access to ``ctx_regs`` by a four-phase
handshake:

- The fabric side raises ``hs_req`` (a level) with ``hs_write``, ``hs_word`` (``haddr[7:2]``) and ``hs_wdata``
  stable.
- ``ctx_regs`` synchronises ``hs_req``, performs the access, presents ``hs_rdata`` and ``hs_error``, and raises
  ``hs_ack``.
- The fabric side synchronises ``hs_ack``, ends the AHB transfer and drops ``hs_req``. ``ctx_regs`` drops ``hs_ack``
  when it sees ``hs_req`` low. The fabric side starts a new handshake only when it sees ``hs_ack`` low.

Only ``hs_req``, ``hs_ack`` and ``core_alive`` pass through synchronizers. The data fields are held stable while their
request or acknowledge is high, so they cross as a qualified crossing without synchronizers.

``core_alive`` is a core flop, low in reset. After the reset it rises only once ``ctx_regs`` has seen ``hs_req`` low,
so a request raised before the reset is never performed. While the fabric side's synchronised copy reads low, every
access other than ``ID`` gets an AHB ERROR without a handshake, and an access waiting for an acknowledge is ended
with ERROR, which drops ``hs_req``.

The fabric side answers by itself ``ID``, offsets from 0x100 up (read as zero) and transfers that are not whole words
(ERROR).

The event counters add every bit of their event inputs in a cycle: ``event_hit[k]`` from each bank's ``rsp_hit``,
``event_busy[s]`` when a BUSY beat leaves stage port ``s``, ``event_miss`` when the miss queue sends the replay of
an entry's first request, ``event_merge`` when it sends the replay of a later one, and ``event_read_error`` and
``event_write_error`` once for each failed burst. The miss queue raises its one-bit events only at points that
occur at most once a cycle.

Clocking
========

``clk`` enters at the centre of the south edge and climbs the centre channel to the spine. From there an H-tree
feeds the eight partition clock pins and the top's own leaves. Each partition's tree starts at its pin on the spine
edge. ``fclk`` also enters on the south edge and serves only the AHB slave and its half of the crossing, at the
centre of the spine. It is not balanced against ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Budget at SS, 0.63 V, 100 C
     - Figure
   * - Insertion, ``clk`` pin to partition clock pins
     - 280 ps
   * - Insertion, partition clock pin to its registers and SRAMs
     - 240 ps
   * - Insertion, total before derate, and with 5% late derate
     - 520 ps, 546 ps (limit 595 ps)
   * - Skew over all registers of both levels
     - 100 ps: 45 ps derate on unshared branches, 30 ps inside a partition, 25 ps at the top
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - Derate
     - 5% early and late on cells and nets, 10% on the SRAMs, whose timing view is typical only
   * - ECO revision
     - insertion within 20 ps of the frozen figure

Clock gates (an ICG behind ``clock_gate``) are used on wide registers, such as the write, fill and response buffers.
Gated branches are balanced against free ones explicitly. The stages' own clocks are balanced against our insertion
delay, which is why it is capped.

The top's tree is placed by its own script, level by level:

- Two trunk buffers carry ``clk`` from the south pin up the centre channel to the spine's middle line.
- Two H-trees run along the middle line from there, one for the eight partition pins and one for the top, with a
  node between each pair of partition columns and at each column, and a repeater halfway along each 179 um run.
  Their nets and the trunk's get a rule of double width and spacing on M4 to M7, since without it the global
  router took some runs through M2 and M3 and spread the partition pins by 50 ps.
- Each column node of the top's tree feeds two stretch buffers, a quarter pitch either side, and each stretch
  feeds taps of at most eight branches within 60 um.
- A branch is a buffer for free registers, or a clock gate, cloned next to each group of its registers where one
  gate's registers lie further apart. It drives at most eight leaves within 50 um, and a leaf at most 28 clock pins
  within 20 um, which keeps every clock pin within the 60 ps slew limit at TT. Every register therefore sits two
  cells below its tap, gated or not.
- Delay buffers then bring each tap and each branch to the latest register of all, and the partitions' latest
  register (pin plus the clock tree path in the partition's slow view) to the top's latest. At global route the
  partition pins are balanced once more on the routed wires.

The partition's tree is the tree builder's below two root buffers at its pin, one for the free registers and one
for the clock gates, whose trees start at their outputs. Each SRAM clock pin has a leaf buffer of its own. Delay
buffers bring each branch's latest pin, not its mean, to the latest pin of the tree, and leaf buffers are sized
to the latest pin below them.

The SRAMs have only a typical timing view, so every figure that rests on their arcs is an estimate.

Resets and modes
================

Each reset enters a ``reset_sync``: it asserts at once, releases on the second edge of its clock, and is forced
inactive by ``scan_mode``. Every other flop has a synchronous reset, because ASAP7 scan flops have no asynchronous
one. The reset synchronisers are the only plain flops with an asynchronous clear.

- The core reset's synchroniser sits at the centre of the spine and resets the centre units.
- The top registers the synchronised core reset once per bank (eight flops, one in each column). Each copy resets its
  column and drives the bank's ``rst_n``, which the bank registers once more. The banks leave reset two edges after
  the
  centre units, then sweep their tag SRAMs (64 writes of zero) and hand their credits to the columns.
- Each stage port has its own ``reset_sync`` on ``rst_n`` beside the port, and ``*_req_ready`` is the ready flop
  ANDed with its output. Ready therefore falls as soon as ``rst_n`` falls, before any clock edge, and no transfer is
  taken at any edge of a core reset. No path runs from the centre synchroniser to a ready output.
- The port also registers the synchronised core reset twice, in flops beside the port. The first stage resets the
  ready flop and the second the rest of the port, which drops every request in flight. After the reset the port
  leaves reset two edges after the centre units, and the ready flop can rise only an edge later, once software has
  enabled the cache. The port's own synchroniser has released ``*_req_ready`` by then.
- The other outputs, the response ports and AXI included, fall at the first edge of the reset.
- The fabric reset's synchroniser sits by the AHB slave. While it is active the slave drives ``ahb_hreadyout`` high
  and ``ahb_hresp`` OKAY and ignores every transfer, as AHB-Lite asks of a slave in reset.

What each reset alone does is specified in the Interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Mode
     - Clocks
     - ``scan_mode``, ``scan_en``
     - Timed
   * - ``func``
     - ``clk`` 900 MHz (935 MHz in B0), ``fclk`` 400 MHz
     - 0, 0
     - setup at SS, hold at SS and FF, port budgets
   * - ``shift``
     - both at 100 MHz
     - 1, 1
     - the scan chains

Scan
====

- Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. At the top, bank ``k`` uses
  ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``.
- The top adds eleven ``clk`` chains on bits [42:32] and one ``fclk`` chain on bit 43. Eleven are needed because
  the top holds about 15,000 ``clk`` flops since the registered ports (15,014 in ``top_place_07``, 1,502 a chain
  over ten) and a chain holds at most 1,500.
- A chain holds at most 1,500 flops and has one clock.
- ``scan_mode`` holds every clock gate open through its test enable and holds every reset inactive.
- The reset synchronisers' flops stay off the chains, and no chain ends on a synchronizer's first stage.
- The RTL ties ``scan_out`` low. Scan insertion in the flow swaps the flops and stitches the chains by location.
  ASAP7's scan flop has only an inverted output, so a chain may invert.

The flow leaves ``scan_mode`` free while it repairs timing, because OpenSTA passes no edge through an ICG whose test
enable is held at 1. Sign-off's modes then hold it by case analysis.

Floorplan
=========

Partition
---------

First estimate, to be set again from the first synthesis: 170 x 104 um, rounded to the placement grid. In the
partition's own frame the spine edge is the north long edge.

- All signal pins are on the spine edge, on M5, grouped by lane (request, fill, response, miss path), with ``clk`` at
  the middle of the edge. VDD and VSS come out as M6 pins.
- The four data SRAMs stand along the far (south) edge, 84 um tall, leaving a 20 um band along the spine edge.
  SRAM 0 stands at the west edge in MY, SRAM 1 faces it in R0 across the first channel, SRAM 2 stands back to back
  with SRAM 1 in MY, and SRAM 3 stands at the east edge in R0, facing SRAM 2 across the second channel. The two
  channels share the remaining 103 um, about 51.5 um each, and every SRAM's M4 pin edge faces a channel.
- Macros are upright only (R0 or MY), because their pins are on M4 along one vertical edge.
- The tag SRAM stands upright (R0) in the middle of the first channel, its top on the band, with about 21 um of rows
  on each side. Its pins face the lock table and tag compare, which sit in the channel beside it and in the band.
- The band along the spine edge holds the input queue, the lock table's entries and the output registers.
- Rows beside a macro are either flush with it or at least 14 um wide, so that every row gets taps.

Spine and top
-------------

The die is about 795 x 318 um (2.5:1).

- Banks 0 to 3 form the north row and banks 4 to 7 the south row, west to east, 170 um wide with 12 um channels.
  The south row stands in R0 with its spine edge up. The north row is mirrored (MX) so that it also faces the spine.
- The spine between the rows is 100 um high. About 1,560 signals cross each of its sections on M4 and M6 (four
  request buses, the fill bus, four stage response buses and the writeback bus).
- The top may use only M7 over the partitions, and M7 is vertical.
- The extra width, about 40 um at each end, holds the stage port registers and entries.
- The miss queue, writeback buffer, AXI master, AHB slave and the reset synchronisers sit at the centre of the spine.
- Each column sits in the spine against its partition's pin edge.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West
     - ``rx_*``, ``ack_*``, within the spine's height
     - M4, M6
     - 620
   * - East
     - ``tx_*``, ``cmd_*``, within the spine's height
     - M4, M6
     - 620
   * - South
     - ``axi_*``, ``ahb_*``, ``clk``, ``rst_n``, ``fclk``, ``frst_n``, ``scan_*``, centred on the centre channel.
       They reach the spine by M7 over the south row
     - M5, M7
     - 856
   * - North
     - none
     -
     -

Power
=====

- Partitions route and strap up to M6 and bring VDD and VSS out as M6 pins.
- The top adds M7, M8 and M9 straps and feeds them at modelled bump points on M9 on a regular pitch, given as
  ``power.sources``.
- The top's M7 repeats with the partitions, with a VSS and a VDD strap astride each partition's centre line,
  where the drop analysis draws the partition's current. M8 runs at a 5.4 um pitch, nearly twice M9's density,
  and carries that current across from the bumps.
- Macro power for the drop analysis is 3 mW for each ``fakeram_256x128`` and 1 mW for each ``fakeregfile_64x64``,
  13 mW a partition and 104 mW for the 40 macros. Cell power comes from the workload run's activity.
- The specification's static drop of 3% per rail is shared as 1.0% inside a partition and 2.0% at the top, since the
  drops add.

Sizes and margins
=================

Partition area
--------------

22,000 cells at about 0.16 um\ :sup:`2` each are 3,520 um\ :sup:`2`. The macros are 4 x 16.72 x 84 um plus
8.36 x 28 um, 5,852 um\ :sup:`2`. At 53% (cells and macros over the core) the core is 9,372 / 0.53 =
17,683 um\ :sup:`2`, taken as 170 x 104 um = 17,680 um\ :sup:`2`.

The shape follows the macros. Four SRAMs are 66.9 um wide, which leaves two channels of about 51.5 um in 170 um. They
are 84 um tall, which leaves a 20 um band in 104 um.

The 504 signal pins take 14% of the 3,540 M5 tracks along the 170 um edge.

Spine width
-----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Crossing each section
     - Signals
   * - Four request buses (valid, op, handle, data, last, bank select: 161 bits)
     - 644
   * - Fill bus
     - 155
   * - Four stage response buses (valid, handle, bank, op, status, beat, data: 156 bits)
     - 624
   * - Writeback bus (valid, bank, beat, data)
     - 134
   * - Total, with the refusal bits about
     - 1,560

M4 (pitch 48 nm) and M6 (pitch 64 nm) give 20.8 + 15.6 = 36.5 horizontal tracks per um. We count 70% of them as
usable, 25.5 per um, because the M6 straps and the via landings of the spine's own cells take the rest. At no more
than
60% of the usable tracks, 1,560 signals need 1,560 / (0.6 x 25.5) = 102 um. The spine stays at 100 um, where they
take 61% of the usable tracks, since the operation on the response buses came after the floorplan. The trial global
route of the top on the partition abstracts checks this, section by section.

The spine is sized by its wires, and its cells use only a few percent of its area.

Die
---

- Width: 4 x 170 + 3 x 12 = 716 um of partitions, and about 40 um at each end, 795 um.
- Height: 2 x 104 + 100 = 308 um, and about 5 um at the north and south edges, 318 um.

Clock
-----

280 ps to the partition pins and 240 ps inside give 520 ps, which becomes 546 ps with the 5% late derate against the
specification's 595 ps. That leaves 49 ps, of which an ECO may use its 20 ps.

Two registers at opposite ends of the spine share only the trunk from the south pin to the spine, about 70 ps. The
other 450 ps or so are unshared, and a 5% late derate on one branch against a 5% early derate on the other opens
0.10 x 450 = 45 ps. The remaining 55 ps of the 100 ps skew are split as 30 ps inside a partition and 25 ps at the top.

Repair margins at the top
-------------------------

Sign-off judges slew against the cells' 320 ps limit at SS on extracted wires. The flow repairs on estimated
wires, and after the top's ECO (``top_eco_02``) sign-off found 248 pins over the limit, worst 407.7 ps, on nets that
the repair had judged within it, so the extracted slew ran up to 27% over the estimate. The top therefore repairs
slew to 320 / 1.27, about 250 ps, taken as a 25% margin (240 ps), with a 20% margin on capacitance. These nets were
selects that fan out along a column, one ``BUFx10`` driving 86 inputs. A fanout limit of 24 splits such a net into
at least four groups, each within about a quarter of the column. Both limits apply at placement, after the clock
tree and at global route. The partition keeps the Liberty limits, since it signs off with them.

Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, and the top's hold at FF was -12.6 ps
after its ECO had repaired it with a 5 ps margin (``top_eco_02``). Hold is therefore repaired at the top with a 10 ps margin before detailed
routing, with all three corners loaded, so that the repair takes the worst corner at every endpoint.

Port budgets
------------

The specification's budgets stay fixed in ps when the core clock rises, so the block's share shrinks by 41.5 ps at
935 MHz. Port budgets count from the mean clock arrival at the registers, so insertion delay does not enter.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Ports
     - Outside
     - Clock period
     - Inside at 900 MHz
     - Inside at 935 MHz
   * - Stage ports, in and out
     - 430 ps
     - ``clk``
     - 1,111 - 430 - 35 = 646 ps
     - 1,069.5 - 430 - 35 = 604.5 ps
   * - AXI4
     - 580 ps
     - ``clk``
     - 496 ps
     - 454.5 ps
   * - AHB-Lite
     - 1.1 ns
     - ``fclk``, 2.5 ns
     - 1,365 ps
     - 1,365 ps

Inside, every stage port path ends at a register at the end of the spine. The port's input register takes the inputs,
and ``*_req_ready`` and the response outputs come from flops. The AXI ports run from the master at the centre of the
spine to the south edge, about 110 um on M7 over the south row. Each AXI channel has a register slice: every input
enters a register of the channel's own (the data slot in the miss queue, the B register in the writeback buffer),
and every output that is not a constant leaves a flop. The slices' registers are meant to stand at the south edge,
which the placement script does not yet ask for. The AHB ports run from the slave to the south edge. The 5% derate
on the inside path and the port registers' spread around the mean arrival come out of the inside figure.

Latency and throughput
----------------------

- An idle hit returns its first beat ten edges after its request from the farthest bank, the limit.
- The four stage response buses carry four beats a cycle, and the four request ports take four transfers a cycle. A
  workload that writes what it locks moves half its contexts as reads (two beats a cycle at one context a cycle) and
  half as writes (two transfers a cycle, plus the READ_LOCKs). A workload of reads and unlocks alone cannot reach one
  context per cycle.
- A bank takes one transfer a cycle, since its four request credits come back four cycles after use.
- A bank's response lane is held to half a beat a cycle by its two column credits, which also come back four cycles
  after use. One bank therefore returns at most one context every eight cycles, and eight banks one a cycle, twice
  the two beats a cycle that the workload's reads need when they are spread over the banks.

Measured sizes
==============

We counted cells after ORFS synthesis at the slow corner (run ``bank_synth_01`` and ``top_synth_01`` in the runs
table), with scan flops not yet swapped in and no placement buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - ``LOCK_ENTRIES``
     - Cells
     - Flops
     - Estimate
   * - ``ctx_bank``
     - 32
     - 21,941
     - 4,759
     - 22,000
   * - ``ctx_bank``
     - 28
     - 21,052
     - 4,639
     - 22,000
   * - ``ctx_cache`` (own cells)
     - n/a
     - 40,564
     - 11,879
     - 16,000
   * - ``ctx_cache`` (own cells, seven-entry ports)
     - n/a
     - 44,804
     - 14,101
     - 16,000
   * - ``ctx_cache`` (own cells, registered ports)
     - n/a
     - 47,074
     - 15,109
     - 16,000

- A lock entry costs about 222 cells, so 33 entries would give about 22,160 and 32 gives 21,941. We keep
  ``LOCK_ENTRIES`` at 32, the value nearest the estimate. The lock table is 26 bits an entry, 832 flops at 32.
- The top is about 2.8 times its estimate. Its own registers dominate: eight columns of about 580 flops each (request
  register, two-entry response hold queue, replay queue), four ports of about 1,140 (seven entries each, which the
  throughput needs), the merge registers, and about 2,600 flops in the miss queue and writeback buffer. The first
  row is run ``top_synth_01`` with three-entry ports, the second ``top_synth_02``. The third is ``make top-synth``
  on the RTL of the change round that registered the ports (see Changes after the freeze), 47,082 cells with the
  eight partition instances. That round added about 930 flops: 616 in the ports' input registers, 240 in the kept
  copies of the read selects and block registers, 32 bank selects, 34 in the AW register and 8 local reset stages.
  The ports' own reset synchronisers (8 flops) came after this count and have not been synthesized yet. The count
  is reported as measured. It stays under the synthesis bar of 1.5 times the specification's planned
  32,000, 48,000, by about 900 cells.
- With eight banks the block holds about 216,000 cells as synthesized, against about 192,000 planned. Placement
  adds buffers at both levels.

Partition port budgets
======================

The partition's port budgets follow from the top's timing. Every partition port is registered on both sides of the
boundary, by the column register in the spine and by the bank at its edge, so each port path is one wire between two
registers. The figures below are for LVT cells at SS with the 5% derate, and the wire is about 100 um from the column
to the partition pin with two BUFx4 repeaters.

.. list-table::
   :header-rows: 1

   * - Direction
     - Contributions
     - Sum
     - Budget
   * - Input
     - column register clock-to-output 100 ps, wire and repeaters 125 ps, skew between the levels 50 ps
     - 275 ps
     - 300 ps
   * - Output
     - wire and repeaters 125 ps, one multiplexer ahead of the column register 40 ps, its setup 25 ps, skew 50 ps
     - 240 ps
     - 300 ps
   * - Scan in and out
     - the top's scan budget 250 ps, and up to 450 ps of buffered wire from the south edge, since the top does not
       register scan
     - 700 ps
     - 700 ps

The budgets are fixed in ps. At 935 MHz they leave 734.5 ps inside the bank for the paths from a pin to a register
and from a register to a pin. The wire and skew figures are estimates until the top is placed and its clock tree is
built.

Protocol models
===============

The lock and miss protocol is model-checked before its RTL, by two models that ``make model`` runs:

- A model of the messages between stages, bank, miss queue, writeback buffer and memory, with victims and errors in
  flight, in which a message that a state does not expect is an error.
- A model of the bank pipeline cycle by cycle, with all its tables and only the stalls and bypasses stated above, at
  one set, five handles, two lock entries and one miss credit, with the response buffer at its real size.

They check one holder per handle, data, the grant order, one access per SRAM per cycle, and that every request gets
exactly one answer. They have not run yet. What they find, what their writer had to decide, and what a model leaves
out to stay under five minutes will be recorded in this section, and each counterexample becomes a bench test.
