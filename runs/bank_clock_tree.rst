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

Balancing by the latest pin
===========================

Runs ``bank_cts_04``, ``bank_grt_04``, ``bank_final_06`` and ``signoff_bank_06``. In the routed partition of
``bank_final_05`` the clock pins spread over 33.9 ps at SS (``make clock-spread-bank``), against the 30 ps share,
from 192.1 ps at a response beat register (``u_response.g_column[0].g_context[0].u_beat.q[47]``) to 226.1 ps at
the tag SRAM's ``wclk``. Flat timing over both levels found the same two pins at the ends of its 105.8 ps of skew.

We first rebuilt the partition from synthesis in an empty build, with netlists that no longer carry source
attributes. Placement, the tree and global route repeated ``bank_place_03``, ``bank_cts_03`` and ``bank_grt_03``
exactly: setup +52.9, +27.1 and +2.0 ps, hold at FF -11.7, +3.3 and -6.1 ps, 22,225, 25,468 and 25,632 cells, and
no overflow.

Diagnosis
---------

We traced that rebuilt tree pin by pin at SS on the stage's estimate:

- The tree builder moves the free root buffer off the clock pin (to y = 72 um). The gates were balanced to the
  free registers' mean there (226.2 ps), and the closing legalization then moved the buffer 15 um and took the
  free registers to a mean of 216.3 ps. Every gated branch balanced to the old mean was left late.
- A ``BUFx2`` in front of a gate adds about 20 ps, not the 10 ps that the script allowed for, so a mean was
  matched only to within 10 ps.
- A mean leaves each branch's own spread. The response data register's branch ran from 201.8 to 216.9 ps, its far
  leaves about 50 um from their registers, and the input queue beats spread over 10 ps each.
- The SRAM leaves were not balanced at all. The tag SRAM's two clock pins shared one ``BUFx12`` (50 fF, 57 ps slew).
- The SRAMs' 10% derate does not reach their clock pins. It applies to the SRAM's own arcs, and none lies on the
  path to its clock pin. With the SRAM derate set to 5% in a scratch session on ``bank_cts_04``'s database,
  ``wclk`` stayed at 217.51 ps late and 189.04 ps early. The flat figure at ``wclk`` therefore carries only the
  tree's own 5% late derate.

Fix
---

``flow/scripts/cts_bank.tcl`` keeps its roots, gate clusters and the tree builder's trees, and then:

- gives each SRAM clock pin a leaf buffer of its own, still fed from the nearest register leaf's feed,
- puts the free root back beside the pin and legalizes before any arrival is read,
- takes the latest register or SRAM clock pin of the tree as built (215.1 ps) as the target, and puts ``BUFx2``
  delay buffers by depth in front of the free root, the gates, the upper tree buffers and then the leaves, one at
  a time, wherever the latest pin below is still more than 17 ps early,
- sizes every leaf buffer among ``BUFx4f``, ``BUFx6f``, ``BUFx10`` and ``BUFx12`` in the three flavours (input
  capacitance within 20% of ``BUFx12``) so that its latest pin comes nearest the target without passing it, with
  at most 50 ps of slew.

Leaf sizes from ``BUFx2`` to ``BUFx24`` were tried first. Their input capacitance differs by a factor of four,
and each change moved the other leaves on the same net, so that two thirds of the leaves changed size in every
round and the window stayed at 23 to 25 ps. From the stage's log::

    [INFO FLW-0047] 4827 clock pins on 450 leaf buffers, latest 215.1 ps at SS as built
    [INFO FLW-0044] 41 delay buffers in front of branches, 157 in front of leaves
    [INFO FLW-0045] 198 delay buffers in all, 428 of 450 leaf buffers resized
    [INFO FLW-0039] clock pins at SS from 206.1 to 215.1 ps, spread 9.0 ps

Results
-------

``make clock-spread-bank`` on the routed partition::

    clock_spread: 4827 clock pins, earliest 195.2 ps at u_input_queue.g_beat[3].u_beat.q[27]$_DFF_P_/CLK
    clock_spread: latest 215.6 ps at u_lock_table.handle[0][100]$_DFFE_PP_/CLK
    clock_spread: insertion 215.6 ps (share 240 ps), spread 20.4 ps (share 30 ps)

.. list-table::
   :header-rows: 1

   * - Figure, at SS unless named
     - bank_final_05
     - bank_final_06
   * - Spread of the clock pins (``make clock-spread-bank``)
     - 33.9 ps
     - 20.4 ps
   * - Insertion, latest clock pin
     - 226.1 ps, tag SRAM ``wclk``
     - 215.6 ps, lock table register
   * - Earliest clock pin
     - 192.1 ps, response beat register
     - 195.2 ps, input queue beat register
   * - Setup WNS
     - +10.0 ps
     - +16.4 ps
   * - Hold WNS at FF
     - +6.4 ps
     - +3.4 ps
   * - Delay buffers in the tree
     - 19
     - 198
   * - Standard cells
     - 27,894
     - 27,557

The earlier stages against the rebuilt ``bank_cts_03`` and ``bank_grt_03``, where the spread is our own trace or
``clock_spread.tcl`` on an estimate written from the stage's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_cts_03
     - bank_cts_04
     - bank_grt_03
     - bank_grt_04
   * - Clock pins, placement or routing estimate
     - 201.8 to 235.8 ps
     - 205.7 to 217.6 ps
     - n/a
     - 207.2 to 225.8 ps
   * - ``report_clock_latency`` min and max
     - 175.8, 235.8 ps
     - 177.6, 217.6 ps
     - 178.5, 242.1 ps
     - 181.4, 227.8 ps
   * - Setup WNS, hold WNS at FF
     - +27.1, +3.3 ps
     - +36.6, +3.5 ps
     - +2.0, -6.1 ps
     - +3.9, -2.1 ps
   * - Cells
     - 25,468
     - 25,184
     - 25,632
     - 25,344

The SRAM clock pins now lie at 202.5 to 213.9 ps in the routed partition and the response beat registers at 199.7
to 212.3 ps, inside the window. The window is balanced on placement estimates, with clock wires taken on M5, and
routing moved the branches against each other, so that the 9 ps at the tree stage became 20.4 ps. The input queue
beats, behind the longest gate cluster wires, went from 211.1 to 217.6 ps on the tree stage's estimate to 195.2 to
205.9 ps routed, while the free registers' latest pin stayed at 216.1 and 215.6 ps. With the early derate the
routed partition's earliest pin is at 167.2 ps, 48.4 ps before its latest one with the late derate. The partition's latest pin is 10.5 ps earlier than before, so the top's
tree, which is balanced against the partition view's clock path, must be built again on the new views before flat
timing is judged. Flat timing was not run here.

Hold at FF fell from +6.4 to +3.4 ps after the ECO, at the input port ``req_stage[0]`` into the input queue,
although the ECO's own estimate was +9.9 ps. Flat timing has read a partition's hold 4 to 6 ps worse than the
partition alone.

Sign-off
--------

``signoff_bank_06`` is the whole ``signoff run signoff/ctx_bank.toml`` on ``bank_final_06``. It ended in
SIGNOFF FAIL, with 26 checks passed, among them slack (setup +16.4 ps at SS, hold +4.2 ps at FF), clocks, routing, drc,
lvs and ir. Three failed::

    FAIL  electrical   11 of 13 items passed, 56 s
            fail slew/func/SS: 4 pins over; worst u_data.g_fill_beat[0].u_beat.q[94]$_DFF_P_/D 0.3514 ns (at most 0.32)
    FAIL  gatesim      0 of 24 items passed, 421 s
            fail synth/test=workload: fails from seed1, seed2: %Error: ctx_port.sv:282: Assertion failed in ctx_cache_tb.dut.u_port_ack
    FAIL  record       18 of 19 items passed, 0 s
            fail bench_hit_latency_cycles: 10, recorded as 9 (within 0.18)

- The four slew pins lie on one data net, an ``AO21x1`` (``_28690_``) driving 21 fF to both fill beat 0 and 1
  registers of bit 94. It read 218 ps on the placement estimate, 324 ps on the global route estimate and 351 ps
  extracted, against 320 ps. The partition repairs slew to the Liberty limit without margin. The placement is the
  same as in ``bank_final_05``, where sign-off found no slew miss, so the net's route changed with the tree. Its
  old route was not traced, since that database was not at hand.
- Gate-level simulation stops at the first clock edge (1,000 ps) on an assertion of the top's stage port, the same
  way on the synthesis netlist, which this change did not touch, and on the final one. The top's port RTL changed
  after ``signoff_bank_05``.
- The recorded idle hit latency (9 edges) predates the registered stage inputs, which give 10.

Open
----

- Slew on the data net above. A margin in the partition's repair, or a slew repair on the extracted database in
  the ECO stage, would catch it. The flow was not run again here.
- The window is balanced on placement estimates, and the routed branches came apart by up to 14 ps. Balancing on
  the routed clock nets' estimate would close it further.
- 198 delay buffers now sit in the tree, against 19 before, most of them in front of single leaves of the free
  tree and the input queue beats, whose leaves arrive up to 18 ps apart as the tree builder leaves them.
- The partition's views change with its insertion (215.6 ps from 226.1), so the top's tree and flat timing must be
  run again on them. Neither was run here.

bank_final_07 and signoff_bank_07
---------------------------------

The ECO stage now repairs slew on the extracted wires with a 10% margin, and the top's port and column assertions
wait for the core reset. ``make bank-final THREADS=8`` reran the ECO and final stages on ``bank_final_06``'s
routed database::

    [INFO FLW-0080] before the ECO: setup SS -15.1 ps, hold FF -10.2 ps
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0032] Inserted 2348 hold buffers.
    [INFO FLW-0084] after the repair, on extracted and estimated parasitics: setup SS 13.4 ps, hold FF 9.9 ps
    [INFO FLW-0081] router violations after the ECO: 0

``make clock-spread-bank``: insertion 215.3 ps, spread 20.2 ps, PASS. The whole sign-off run ended in SIGNOFF FAIL
on slack alone, 27 groups passing, electrical and gatesim (24 of 24) among them::

    FAIL  slack        34 of 36 items passed, 50 s
            fail hold/func/FF: -0.003831 ns (at least 0), miss_fill_data[92] to u_data.g_fill_beat[3].u_beat.q[92]$_DFF_P_/D; 2 of 10277 endpoints miss, by 0.007198 ns in all

Routing again after the repair took 13.8 ps of hold from the fill data inputs, which the repair had left 9.9 ps
over its estimate. The ECO's hold margin of 10 ps no longer covers that for the partition's new tree; the
partition's last passing sign-off stays ``signoff_bank_05`` on ``bank_final_05``.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - bank_final_05
     - bank_final_06
     - bank_final_07
   * - Spread
     - 33.9 ps
     - 20.4 ps
     - 20.2 ps
   * - Insertion
     - 226.1 ps
     - 215.6 ps
     - 215.3 ps
   * - Setup WNS
     - +10.0 ps
     - +16.4 ps
     - +10.6 ps
   * - Hold WNS at FF
     - +6.4 ps
     - +3.4 ps
     - -3.7 ps (sign-off -3.8 ps)
   * - Slew pins over 320 ps
     - 0
     - 4
     - 0
   * - Sign-off
     - PASS (signoff_bank_05)
     - FAIL (signoff_bank_06)
     - FAIL, slack only (signoff_bank_07)

bank_final_08 and signoff_bank_08
---------------------------------

The ECO stage gives the partition's input paths 10 ps more hold margin than the rest: after the repair at 10 ps, the
inputs' minimum delay is lowered by 10 ps for a second hold repair and set back after it. A first try with a 20 ps
margin on every endpoint stopped with ``RSZ-0060`` after 2,747 buffers, still repairing the SRAMs' write data pins.
``make bank-abstract THREADS=8`` reran the ECO, final and view stages on the same routed database::

    [INFO FLW-0080] before the ECO: setup SS -15.1 ps, hold FF -10.2 ps
    [INFO RSZ-0032] Inserted 2348 hold buffers.
    [INFO RSZ-0046] Found 640 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 286 hold buffers.
    [INFO FLW-0084] after the repair, on extracted and estimated parasitics: setup SS 13.4 ps, hold FF 9.9 ps
    [INFO FLW-0081] router violations after the ECO: 0

The second repair found 640 input endpoints within the wider margin and added 286 buffers. The final stage reads
setup +10.0 ps at SS and hold +5.0 ps at FF, 27,986 cells. ``make clock-spread-bank``: insertion 217.1 ps, spread
21.5 ps, PASS. The whole sign-off run (``make signoff-bank THREADS=4``, with the partition's hold row taken out of
``signoff/pending`` after a first run had reported that nothing failed under it) ended::

    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +10.0 ps at SS and hold +5.4 ps at FF in func and shift. Its figures were written to
``runs/signoff.csv`` by a run of its own with ``--record`` (``signoff_bank_09``).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - bank_final_07
     - bank_final_08
   * - Spread
     - 20.2 ps
     - 21.5 ps
   * - Insertion
     - 215.3 ps
     - 217.1 ps
   * - Setup WNS
     - +10.6 ps
     - +10.0 ps
   * - Hold WNS at FF
     - -3.7 ps (sign-off -3.8 ps)
     - +5.0 ps (sign-off +5.4 ps)
   * - Cells
     - 27,700
     - 27,986
   * - Sign-off
     - FAIL, slack only (signoff_bank_07)
     - PASS (signoff_bank_08)
