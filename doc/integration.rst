=================
Integration notes
=================

``ctx_cache`` is a hard block of about 795 x 318 um on ASAP7, with eight hardened ``ctx_bank`` partitions inside. It
comes in two revisions from one frozen netlist: the base revision at 900 MHz, and the B0 revision at 935 MHz, made by
timing ECO rounds on the routed base database. Both keep the same pins, outline, macros, power grid and clock tree.

Views
=====

The hand-off holds, for each revision:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the full layout, partitions and SRAMs merged
   * - LEF
     - the abstract: outline, pins and their layers, obstructions, power pins
   * - Liberty
     - one timing model per corner (slow, fast and typical), each written in a session of its own
   * - Netlist
     - the final Verilog netlist of the top and of ``ctx_bank``, with scan inserted
   * - SPEF
     - parasitics per corner, the top and each partition instance
   * - SDC
     - one per mode, ``func`` and ``shift``
   * - ECO scripts
     - the rounds that turn the base database into the B0 revision

``make handoff`` builds them from a clean checkout into ``build/handoff/`` (the B0 revision's in
``build/handoff/b0/``). One SPEF is written for each level,
since ASAP7 has one extraction rule set, and it serves every corner.

Clocks
======

- ``clk`` and ``fclk`` enter near the centre of the south edge. They are asynchronous to each other.
- The insertion delay of ``clk`` from its pin to every register and SRAM of the block is at most 595 ps at SS with
  the 5% derate (546 ps planned). An ECO round moves it by at most 20 ps.
- Balance the stages' clocks against these figures, from flat timing over both levels:

  .. list-table::
     :header-rows: 1
     :widths: 20 40 40

     * - Revision
       - Insertion of ``clk`` (latest register)
       - Run, commit
     * - Base, 900 MHz
       - 515.5 ps at SS, 358.2 ps at FF; earliest register 407.5 ps at SS; skew 96.2 ps at SS
       - ``top_fix_02``, 14fb76c
     * - B0, 935 MHz
       - 515.7 ps at SS, 358.4 ps at FF; earliest register 407.5 ps at SS; skew 96.3 ps at SS (+0.2 ps on the base
         revision at the top, -0.1 ps inside the partition)
       - ``b0_flat_01`` and ``b0_checks_01`` on ``top_b0_eco_06`` and ``bank_b0_eco_04``, 5de4776
- The stages' own clocks must be balanced against this insertion delay, so that the stage registers on the other side
  of a stage port are clocked within the block's skew of its port registers. The Liberty views carry the figure.
- ``fclk`` serves only the AHB slave. Its insertion is small and is not balanced against ``clk``.
- In ``shift`` mode both clocks run at 100 MHz.

Port timing
===========

The block's port budgets are the specification's, fixed in ps in both revisions. The chip's side of each port gets
what is left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside the block
     - Clock
   * - ``rx_*``, ``ack_*``, ``tx_*``, ``cmd_*``
     - 430 ps, in and out
     - ``clk``
   * - ``axi_*``
     - 580 ps, in and out
     - ``clk``
   * - ``ahb_*``
     - 1.1 ns, in and out
     - ``fclk``

The block is timed with each input driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Layers
   * - West
     - receive and ACK/timer stage ports (``rx_*``, ``ack_*``)
     - M4, M6
   * - East
     - transmit and host command stage ports (``tx_*``, ``cmd_*``)
     - M4, M6
   * - South
     - ``axi_*``, ``ahb_*``, ``clk``, ``rst_n``, ``fclk``, ``frst_n``, ``scan_*``
     - M5, M7
   * - North
     - none
     -

Along the south edge, from west to east: the top's own scan chains (``scan_in[43:32]``, ``scan_out[43:32]``) with
``scan_en`` and ``scan_mode``; the scan ports of the partitions in columns 0 and 1 (``u_bank0``, ``u_bank1``,
``u_bank4``, ``u_bank5``); the AXI write channels; ``rst_n`` and ``clk`` at the centre; the AXI read channels; the
scan ports of the partitions in columns 2 and 3 (``u_bank2``, ``u_bank3``, ``u_bank6``, ``u_bank7``) below the east
channel; then ``fclk``, ``frst_n`` and ``ahb_*``. The floorplan stage places them by query, so the LEF of the top is
the record of each pin's position.

Resets
======

- ``rst_n`` resets the core domain. It must be applied together with the reset of the memory side of the AXI port,
  since AXI transactions in flight are dropped on both sides.
- A core reset alone loses every dirty context. The chip flushes what it needs (the stages' EVICT_UNLOCKs) before.
- ``frst_n`` resets the fabric side alone and should come with the reset of the AHB master. Stage and AXI traffic
  go on through it, and no register changes.
- Both are asynchronous at the pins and synchronised inside. The fabric side serves transfers from the third
  ``fclk`` edge after ``frst_n`` rises.

The chip sees each reset at the ports as below. The full rules are in the Interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Ports
     - Core reset (``rst_n``)
     - Fabric reset (``frst_n``)
   * - Stage requests
     - ``*_req_ready`` low from the moment ``rst_n`` falls, with no clock edge, until software enables the cache
       after the reset. Nothing is taken meanwhile, and requests taken before the reset get no answer
     - no change
   * - Stage responses
     - ``*_rsp_valid`` low from the first ``clk`` edge after ``rst_n`` falls
     - no change
   * - AXI
     - every valid and ready output low from the first ``clk`` edge after ``rst_n`` falls. ``axi_bready`` is high
       again from the first edge after the core leaves reset, and the other outputs stay low until the first miss
     - no change
   * - AHB
     - accesses other than ``ID`` end with ERROR
     - transfers ignored with OKAY up to and including the second ``fclk`` edge after ``frst_n`` rises

Each stage port gates its ready with a reset synchroniser of its own, so ``rst_n`` runs from the south edge to the
west and east ends of the spine as well as to the centre, and reaches ``*_req_ready`` through a synchroniser's
clear with no clock edge between. A stage can therefore see its ready fall at any point of its cycle. The block's
constraints bound every path from ``rst_n`` by a 1 ns maximum delay from the pin.

After a core reset, software brings the cache up in this order:

1. Read ``STATUS`` until the access ends with OKAY (it gets ERROR until the fabric side sees the core out of reset).
2. Write ``CTX_BASE_HI`` and ``CTX_BASE_LO``, which is allowed only while the cache is disabled and empty.
3. Set ``CONTROL.ENABLE``.
4. Read ``STATUS`` until ``READY`` is set. The stages' ready signals rise with it.

AXI4 port
=========

- Read data may be interleaved at any depth, and bursts with different IDs may return in any order. The block keeps
  at most eight reads outstanding, one for each bank, each with its own ID.
- The block issues reads with IDs 0 to 15 and writes with IDs 0 and 1, each a 64-byte INCR burst of two 256-bit
  beats, aligned, on a 40-bit address.
- AxLOCK, AxCACHE, AxPROT and AxQOS are not ports. The interconnect drives the values that context memory needs.

Power
=====

- The block's grid runs to M9. It is fed at bump points on its M9 straps on a regular pitch, as modelled for the
  drop analysis, and the chip's bumps must land on them.
- The specification allows 3% static drop per rail inside the block, from those points down: 1.0% inside a
  partition and 2.0% in the top's grid, since the drops add. Any drop in the chip above the bump points is the
  chip's.
- The analysis takes 3 mW for each ``fakeram_256x128`` and 1 mW for each ``fakeregfile_64x64``, and the standard
  cells' power from the workload run's activity.

Scan
====

- Forty-four chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, each on one clock: four in each partition (bits
  [4k+3:4k] for bank ``k``), eleven on ``clk`` at the top (bits [42:32]) and one on ``fclk`` (bit 43).
- Each chain holds at most 1,500 flops. A chain may invert, because ASAP7's scan flop has only an inverted output.
- ``scan_mode`` high holds every clock gate open and every reset inactive. ``scan_en`` selects shift, at 100 MHz.

Partition layout
================

.. image:: images/ctx_bank_routed.png
   :alt: ctx_bank routed: four data SRAMs along the far edge, the tag SRAM by the spine edge, signal routing on M4 to M6

``ctx_bank`` as routed (``bank_final_08``): the four data SRAMs along the edge away from the spine, the tag SRAM by
the spine edge, signal routing on M4 to M6.

What is not signed off
======================

The base revision is signed off at both levels: the partition by ``signoff_bank_08`` on ``bank_final_08`` and
the top by ``signoff_top_06`` on ``top_fix_02`` (SIGNOFF PASS, commit 14fb76c, the netlist freeze). A rebuild from
an empty build folder (``clean_build_01``, 8b41312) gave the same databases' figures, and flat timing over both
levels on it reads the insertion delay of ``clk`` at 515.5 ps at SS (358.2 ps at FF) to
``g_column[5].u_column.block_copy[12]``, the earliest register at 407.5 ps at SS, and skew 96.2 ps at SS. The top's
own LEF and Liberty views of the base revision were written from that rebuilt database, one corner a session.

The B0 revision is signed off for the partition (``signoff_bank_b0_05`` and ``release_bank_b0_01`` on
``bank_b0_eco_04``, 5de4776). The top's two B0 rounds (``top_b0_eco_06``) meet timing in the flow's final report
(setup +10.2 ps at SS, hold +8.1 ps at FF at 1069.5 ps) and in flat timing over both B0 levels. The top's B0 views
were written from that database, one corner a session. Its B0 sign-off was running when this was written, so the
B0 top is not yet signed off.

- The sizes, budgets and floorplan figures in the specification are planned figures. The first synthesis sets the
  measured cell counts and the lock table size, and the top's placement sets the partitions' port budgets.
- The SRAMs have only a typical timing view. Timing and power figures that rest on them are estimates.
- Timing the top on the partitions' Liberty views leaves out the paths and registers inside the partitions, so the
  block's insertion delay and skew come from the project's flat timing script.
