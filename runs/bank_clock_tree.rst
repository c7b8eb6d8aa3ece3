==========================
Partition clock tree again
==========================

Runs ``bank_place_03``, ``bank_cts_02``, ``bank_cts_03`` and ``bank_grt_02``, on the partition with the response
operation (``rsp_op``) added. The stock tree of ``bank_cts_01`` missed the partition's shares of 240 ps insertion and
30 ps skew (288 ps and 75 ps), so the tree was rebuilt by hand above the tree builder.

Diagnosis
=========

We traced ``bank_cts_01``'s tree level by level at SS, with the clock wires estimated on M5:

- The clock port drove two buffers placed 10 um and 70 um away, so the first buffer's output was already at 61 to
  71 ps.
- The builder took the 21 clock gates as sinks of one tree with the registers and put them four to six levels
  down (their clock pins at 143 to 201 ps). To balance them it put two delay buffers above the free register
  tree, which then arrived at 244 to 288 ps.
- One leaf carrying the tag SRAM's two clock pins arrived about 15 ps after the leaves beside it, and its
  registers (``req_credit``, ``u_tags.dirty``) were the latest in the partition.

Trials on a scratch copy of ``bank_place_02`` showed that the builder's own settings changed little (larger leaf
clusters, no level balancing, no delay buffer derate: 243 to 293 ps with the estimated wires), while a root buffer
at the pin alone took the free registers to 174 to 194 ps.

Fix
===

``flow/scripts/cts_bank.tcl`` now builds the tree in four steps:

- A root buffer (``BUFx16f`` SLVT) at the clock pin drives the free registers, and the tree builder builds only
  below it and below each clock gate (``-clk_nets``).
- The gates (swapped to SLVT ``ICGx4``) are hung on a second root buffer at the pin through one buffer for each
  cluster of gates within 40 um.
- Each SRAM gets a leaf buffer of its own, fed from the net that feeds the nearest register leaf.
- Balancing by delay buffers: first ahead of the free registers until the latest gated branch is matched, then
  in front of each early gate, one ``BUFx2`` (about 10 ps) at a time, to the free registers' mean arrival.

Results
=======

Arrival at the register and SRAM clock pins at SS with the 5% late derate, estimated wires, from our own trace
after the stage. The tool's own clock latency report (early derate for the minimum) is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_cts_01
     - bank_cts_02
     - bank_cts_03
   * - Earliest and latest arrival
     - 243.6 to 287.7 ps
     - 203.2 to 262.2 ps
     - 201.8 to 235.8 ps
   * - Spread (skew without the derate)
     - 44.1 ps
     - 59.0 ps
     - 34.0 ps
   * - ``report_clock_latency`` min and max
     - 212.9 and 287.7 ps
     - 176.8 and 262.2 ps
     - 175.8 and 235.8 ps
   * - Delay buffers
     - 9 (the builder's)
     - 28
     - 19
   * - Setup WNS at SS, hold WNS at FF
     - +10.3, +1.5 ps
     - +37.6, +3.5 ps
     - +27.1, +3.3 ps
   * - Hold buffers
     - 3,367
     - 2,793
     - 2,412
   * - Cells
     - 26,409
     - 25,816
     - 25,468

``bank_cts_03`` is ``bank_cts_02`` with the SRAMs on leaves of their own, leaf clusters of 20 sinks within 30 um
(30 within 50 before) and ``BUFx2`` balancing steps in place of ``BUFx4f``. Its insertion, 236 ps, is inside the
240 ps share. Its spread, 34 ps, is still 4 ps over the 30 ps share: the gated branches are balanced by their mean
arrival, and the response data register (128 flops behind one gate, 202 ps) and fill beat 0 (236 ps) spread
around it.

``bank_place_03`` placed the partition at +52.9 ps setup (ideal clocks), 22,225 cells.

``bank_grt_02`` stopped at global route with an overflow of six tracks on M2 and M4 beside the densest row of
pins on the spine edge (``rsp_data`` every 0.23 um over x = 88 to 99 um), with a layer adjustment of 0.25::

    M2              301919         99807           33.06%             1 /  0 /  2
    M4              313988        102513           32.65%             1 /  0 /  4
    Total          1670257        437495           26.19%             2 /  0 /  6

The same database routed with no overflow at 0.20 and at 0.15 on a scratch copy, so the adjustment is 0.20 from
``bank_grt_03`` on.
