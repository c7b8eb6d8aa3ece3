===========================================
Request path: column arbiter and disable
===========================================

Runs ``func_top_03`` (the bench before and after the change), ``assert_probe_01`` and the layout of both revisions
rebuilt on the changed RTL. Two faults of the request path were mended in 8702220, the tests that show them landed
in 83353cf, and a second bound assertion in the column with this record.

Columns that stop taking transfers
==================================

After a cycle that kept a free credit for the turn, a column was open to every stage for one cycle alone. The
stages refused in the kept cycle are masked by ``block`` in exactly that cycle and offer again two cycles after
their refusal, in the next kept cycle. The turn moves only when a stage is taken, so when the turn's stage offered
only to another column, the column alternated between kept and open cycles and took nothing. Two columns whose
turns pointed at stages that waited on each other stopped every port.

``turn_kept`` now stays set from the kept cycle until the column takes a transfer, and the turn is still served
first while it is set. The column asserts the bound that follows: a stage that offers with a credit free and offers
again two cycles later sees a transfer taken in one of those three cycles. It also asserts that a column with a
credit takes a transfer by the third consecutive cycle of offers that it may take.

Disable between the transfers of a WRITE_UNLOCK
================================================

A column stays kept for a WRITE_UNLOCK from its first transfer to its last. Clearing ``ENABLE`` lowered every port's
ready, so a stage between those transfers could not send the rest, and every request of the other stages to that
bank taken before the disable waited with the replays until the cache was enabled again. The port now keeps its
ready, while it has room, for the remaining transfers of an open WRITE_UNLOCK (``write_open``) and lowers it after
the last.

Bench
=====

The bench on 7d5f59d with the new phases (``func_top_03``, ``signoff run --only lock,design,bench -j 4``)::

    FAIL  bench        14 of 16 items passed, 102 s
      fail run/test=contention: BENCH FAIL cycle 956: hits in two banks: no port took a transfer since cycle 756,
           with stages 1111 offering
      fail run/test=registers: BENCH FAIL cycle 2352: receive lost its ready after the disable, between the
           transfers of its WRITE_UNLOCK

On 8702220 with the same bench::

    PASS  bench        16 of 16 items passed, 116 s
    figures: ... bench_contexts_per_kcycle=1054 bench_cycles=4555 bench_hit_latency_cycles=10

``registers`` on 7d5f59d also printed "READ taken before the disable was not answered within 300 cycles of its fill
while disabled". Mutants caught 28 of 30 and 19 of 20, with the three known survivors, and coverage reached 99.68% of
lines and 99.61% of branches.

The column's bound assertion, on the changed RTL with the old ``turn_kept`` rule put back (``assert_probe_01``,
Verilator with ``--assert``, ``+test=hits_in_two_banks``)::

    [625000] %Error: ctx_column.sv:523: Assertion failed in ctx_cache_tb.dut.g_column[1].u_column: 'assert' failed.

The column's first assertion of 8702220, at most two consecutive cycles with a credit free, an offer and no take,
holds on the changed RTL but did not fire on that probe, since in the loop the refused stages offer only every other
cycle. The second assertion above was added beside it. Taking the first one out with its two wires changed the
top's synthesized netlist from 47,273 to 46,862 cells, although neither wire drives a cell, so both stay and the
netlist is the one that the layout below started from (``1_synth.v`` the same, byte for byte, with and without the
second assertion, at 2 and at 8 threads).

The workload rose from 1033 to 1054 contexts per kilocycle with the open column.

What the phase ``hits_in_two_banks`` does not show
==================================================

- It needs twelve requests open a stage and the stream seed 26 to hang the old rule within its 10,000 cycles. With
  eight open, 30 seeds gave no hang in 8,000 cycles, and with twelve, 2 of 30. Another seed or an earlier change of
  the bench's random streams could let the old rule pass the phase. The column's assertion does not depend on the
  seed, but it fires only where the traffic brings the case about.
- At that load a READ_LOCK can wait over a hundred cycles in its port while another stage's later READ_LOCK reaches
  the bank first (a tx READ_LOCK taken at cycle 5558 reached its column at 5677), which the Interface leaves free.
  The phase allows the reference model an order slack of 400 cycles instead of 64.

Constraints
===========

The written reason of the ``rst_n`` exceptions in both modes said that the pin reaches only its synchronizer. It
clears five, the core's and each stage port's own, and in functional mode reaches the four ``*_req_ready`` outputs
through a port's synchronizer and the ready AND, so the 1,000 ps bound also times those outputs and the hold
exception covers them. Only the reasons changed.

Layout
======

The build folder was empty at the start of this round, so both levels were built again from committed files. The
partition's RTL is unchanged, and ``make bank-final THREADS=8`` gave the final report of ``bank_final_08``
(``rebuild_02``)::

    setup SS: WNS 10.0 ps, TNS 0.0 ps
    hold FF: WNS 5.0 ps, TNS 0.0 ps

Its whole sign-off at 3 jobs (``signoff_bank_11``) passed 28 groups and failed the record alone, on the bench's
throughput, which the partition's bench measures through the top::

    FAIL  record       18 of 19 items passed, 0 s
            fail bench_contexts_per_kcycle: 1054, recorded as 1033 (within 20.7)

The partition's detailed route took 47 min here against 23 min in ``clean_build_01``, with the bench's mutant and
coverage runs beside it.

The top's stages run at 12 threads, pinned for this layout, so that the route fits the working session; the
earlier top was built at 8. Synthesis of 8702220 gave 47,273 cells (46,930 before the change, ``top_synth_07``).
Placement and the tree stage (``top_place_12``, ``top_cts_19``) against the same stages of the earlier top::

    stage 3_place: setup SS: WNS -5.0 ps, TNS -53.8 ps   hold FF: WNS -10.9 ps   65,350 cells, SLVT 4.1%
    stage 4_cts:   setup SS: WNS -3.2 ps, TNS -3.2 ps    hold FF: WNS 5.3 ps     65,894 cells, SLVT 7.3%
                   clk rise: latency 417.3 to 507.1 ps, skew 89.9 ps (top registers alone, estimated wires)

.. list-table::
   :header-rows: 1

   * - Stage
     - Earlier top (14fb76c)
     - Top on 8702220
   * - placement setup, TNS, hold FF (ps)
     - -3.2, -36.1, -10.1 (``top_place_11``)
     - -5.0, -53.8, -10.9
   * - tree stage setup, hold FF (ps)
     - +0.1, +6.5 (``top_cts_18``)
     - -3.2, +5.3
   * - tree stage skew and latest latency of the top's registers (ps)
     - 79.9, 512.1 (flat, ``top_cts_14``)
     - 89.9, 507.1 (top alone)

The worst placement path is the response data from column 5's hold head to stage 1's output register, through
eleven BUFx3 wire buffers along the spine, as on the earlier top. The tree stage's earliest register is an AXI
write data flop (417.3 ps) and its latest a west stage merge register (507.1 ps). Flat timing was not run on this
stage, so its skew is not comparable to the flat figures.

Global route (``top_grt_18``)::

    Total         19269891       3273600           16.99%             0 /  0 /  0
    [INFO FLW-0057] partition pins 326.4 329.3 321.7 322.0 326.3 329.5 321.8 322.1 ps, top's latest register 579.9 ps, target 579.9 ps: 28 delay buffers at the partition pins, 0 at the top's root
    [INFO FLW-0058] partition pins after balancing 392.1 397.6 405.7 403.6 392.7 398.1 406.8 404.0 ps, top's latest register 579.2 ps
    setup SS: WNS -28.6 ps, TNS -342.5 ps
    hold FF: WNS -26.6 ps, TNS -1010.7 ps

.. list-table::
   :header-rows: 1

   * - At global route
     - ``top_grt_17`` (14fb76c)
     - ``top_grt_18`` (8702220)
   * - overflow
     - 0
     - 0
   * - top's latest register at SS
     - 565.0 ps
     - 579.2 ps
   * - partition pins after balancing
     - 338.2 to 350.1 ps
     - 392.1 to 406.8 ps
   * - setup at SS, WNS and TNS
     - -41.0 ps, -191.8 ps
     - -28.6 ps, -342.5 ps
   * - hold at FF, WNS and TNS
     - -7.8 ps, -13.6 ps
     - -26.6 ps, -1010.7 ps

The worst setup path runs from column 1's ``head_valid`` to stage 0's output register (response data), the next
from an AXI read data input into the miss queue's slot data (-22.8 ps) and from ``axi_awvalid``'s register to its
port (-17.3 ps). The hold misses at FF are the AXI read data inputs into the slot data, the class that the earlier
top's third ECO stage repaired. Flat timing was not run on this stage. The detailed route started at 00:03 with no
overflow, setup within 30 ps and hold left to the ECO stages, as the earlier top was routed from ``top_grt_17``.

The partition's sign-off was run again with ``--record`` (``signoff_bank_12``) and passes::

    SIGNOFF PASS ctx_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make bank-b0 THREADS=4`` on the rebuilt partition repeated ``bank_b0_eco_04`` (``bank_b0_rebuild_01``)::

    [INFO FLW-0111] changed standard cells: 103 of 27986 (0.37%): added 0, removed 0, resized 103, moved 20
    [INFO FLW-0123] router violations after the ECO: 0
    setup SS: WNS 24.2 ps, TNS 0.0 ps
    hold FF: WNS 5.0 ps, TNS 0.0 ps

Its B0 sign-off with ``--record`` (``signoff_bank_b0_06``) also passes, at setup +24.2 ps and hold +5.6 ps::

    SIGNOFF PASS ctx_bank-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first detailed route of ``top_grt_18`` (``top_route_04``) was stopped by the end of its working session after
the first pass (41,951 router violations) and left no database. In the next session the top's synthesis ran again,
since the input digest recorded with its netlist did not match the present RTL's, and gave the same ``1_synth.v``
byte for byte; every later stage up to global route then had unchanged inputs. The detailed route
(``top_route_05``, ``make top-route THREADS=12``) ended clean after nine passes, in 3 h 14 min (31 h 27 min of CPU,
30.0 GB at its peak)::

    passes 0 to 8: 41,951  9,931  7,973  592  92  17  2  2  0 router violations
    [INFO FLW-0052] router violations: 0

Its own reports on its extraction (``make top-route-report``, which reads the SPEF of the ECO stage's extraction
session with every corner and reads the SDC again after it)::

    stage 5_route, mode func, clk period 1111 ps
    setup SS: WNS -59.8 ps, TNS -9364.2 ps
    hold SS: WNS -15.3 ps, TNS -125.3 ps
    hold FF: WNS -18.7 ps, TNS -397.6 ps
    standard cells: 66981 (LVT 31261, RVT 30297, SLVT 5423, SLVT share 8.1%)

The worst setup paths run from stage 3's merge ``out_valid`` through its select buffers (fanout 16 to 23) to the
output payload register, the last 460 ps through twelve BUFx3 wire buffers across the spine, eleven of them LVT;
the capture register's clock arrives 13 ps later than the launch's. The worst hold paths at FF are the AXI read
data inputs into the miss queue's slot data (-18.7 ps on ``axi_rdata[47]``), as at global route. The ECO stage,
which reads the SDC before the SPEF, reads the same database as::

    [INFO FLW-0090] before the top ECO: setup SS -59.8 ps, hold TT -25.5 ps, hold FF -28.8 ps, slew violations 228
    [INFO FLW-0096] before the clock step: latest partition pin 325.9 ps (partition 537.8 ps), top's latest register
      517.7 ps, top's earliest 406.2 ps early, 8.6 ps shared, skew about 123.1 ps at SS

against -72.9 ps, -18.3 ps at FF, 183 slew violations and a skew of about 114.1 ps on the earlier top's route
(``top_eco_05``, top_rebuild.rst). The three ECO stages find what they change by arrival and slack, with nothing
named from the earlier layout except the third stage's listed nets, which now come from a file that names none
for this layout.

First ECO
---------

``make top-final THREADS=12`` started at the end of the route (``top_eco_06``) and stopped in the ECO's clock
step, where it takes delay buffers from in front of partition pins that land later than the top's latest
register::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco_top.tcl, 42 GRT-0703

The earlier top took two such buffers out; this one has all eight partitions 7 to 20 ps over the top's latest
register (517.7 ps) and takes nine. A trial session on ``top_route_05`` (``clock_bypass_probe_01``) removed them one
at a time with ``remove_buffers`` after ``global_route -start_incremental``: seven went through, and
``clk_pin_delay_u_bank1_242022`` and ``clk_pin_delay_u_bank6_242039`` stopped with GRT-0703, raised where the
incremental global route joins the routes of the buffer's two nets. The clock step now takes each buffer out by
hand: the loads of its output net join its input net, and the buffer and its output net are destroyed, so that
the input net is only marked changed and gets new guides from the incremental route. A name that is no instance
stops the step (FLW 176, seen once on a bad name); a name that is an instance without a buffer's pins stops it
with a Tcl error. The ECO is now three stages that each keep their output: the extraction (``make
top-route-extract``), the repair (``make top-eco-repair``, which writes the repaired database with the changed nets
unrouted) and the route (``make top-eco``).

The repair on 2010cec (``top_eco_07``)::

    [INFO FLW-0097] 9 delay buffers taken from in front of the partition pins: clk_pin_delay_u_bank0_242019 ...
    [INFO FLW-0098] 102 delay buffers in front of 75 early leaves, floor 422.6 ps early
    [INFO FLW-0096] after the clock step, with the changed nets unannotated until they are routed: latest partition
      pin 309.2 ps (partition 521.2 ps), top's latest register 517.7 ps, top's earliest 414.3 ps early, 8.6 ps
      shared, skew about 98.3 ps at SS
    [INFO FLW-0091] after the tie and slew repair: setup SS -57.9 ps, hold TT -25.5 ps, hold FF -28.8 ps, slew violations 64
    [INFO RSZ-0032] Inserted 282 hold buffers.
    [INFO RSZ-0051] Resized 583 instances: 102 up, 0 up match, 0 down, 481 VT
    [INFO FLW-0111] changed standard cells: 1497 of 66981 (2.23%): added 794, removed 11, resized 692, moved 83
    [INFO FLW-0092] after the repair, on extracted and estimated parasitics: setup SS 10.0 ps, hold TT 12.5 ps, hold FF 5.0 ps, slew violations 64
    [INFO FLW-0113] 2789 nets changed, 0 of them lose their wires and are routed again

The earlier top's repair (``top_eco_05``) changed 1,121 cells and 2,101 nets to the same setup and hold figures and
left 59 slew violations. The 64 left here are at the inputs of new hold and wire buffers on estimated nets, up to
724 ps; on the earlier top the ECO's full route, with straight M7 guides for the south-edge port nets, left none
that sign-off saw. The incremental global route disabled the clock rule for four of the partition pins' clock nets, the input nets
that the clock step joined, while it made their guides::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_pin_delay_u_bank0_1_net41975

and likewise ``clk_pin_delay_u_bank2_2_net41982``, ``clk_pin_delay_u_bank3_2_net41986`` and
``clk_pin_delay_u_bank1_1_net41978``. Each joins one of the delay buffers that the global route stage put beside a
partition's clock pin to that pin. A query session on the repaired database (``clock_ndr_probe_01``:
``[$net getNonDefaultRule]`` for each of the four, and a count over every net of signal type CLOCK) read::

    clk_pin_delay_u_bank0_1_net41975 ndr=clock_tree_spaced iterms=2 guides=6
    clk_pin_delay_u_bank2_2_net41982 ndr=clock_tree_spaced iterms=2 guides=6
    clk_pin_delay_u_bank3_2_net41986 ndr=clock_tree_spaced iterms=2 guides=7
    clk_pin_delay_u_bank1_1_net41978 ndr=clock_tree_spaced iterms=2 guides=6
    clock nets 2185 with ndr 89

So the four nets keep the rule in the database, which the detailed router reads; only their guides were made
without the room that the rule's double spacing takes.

The ECO's route (``make top-eco THREADS=12``, ``top_eco_08``) started at 06:35 on the repaired database. The
earlier top's ECO route took 3 h 16 min at 8 threads against 2 h 22 min for its first route, so this one was not
expected to end within its working session, whose stop ends it. It took up the wires of 67,603 nets and gave 854
south-edge port nets straight guides on M7, and its first pass ended after about 40 minutes with 52,811 router
violations (41,951 in the first pass of ``top_route_05``), and its second with 12,680 (9,931) after about another
hour.

The working session's stop ended that route. The next session ran ``make top-final THREADS=12`` (``top_eco_09``)
from 09:56: every stage up to the repair read its inputs unchanged, so it began again at the ECO's route on the
repaired database. It took up the wires of the same 67,603 nets, gave the same 854 south-edge port nets straight
guides, and ended with no router violation after 17 passes in 3 h 52 min at 12 threads::

    pass        0       1      2      3    4    5    6    7    8    9   10   11   12   13   14   15   16
    violations  52,811  12,680 9,962  1,402 529 351  227  187  146  105  65   22   12   8    8    8    0
    [INFO DRT-0267] cpu time = 36:51:28, elapsed time = 03:51:48, memory = 21746.12 (MB), peak = 44749.89 (MB)
    [INFO FLW-0094] router violations after the top ECO: 0

The first two passes repeat ``top_eco_08``'s counts exactly, as a route at a fixed thread count should. The peak of
44.7 GB came in pass 11, the first on guide tiles, against 29.1 GB through pass 10 and 47 GB on the machine, so
nothing else can run beside this route.

Second ECO
----------

In the same make, the extraction of the routed top (``5_3_eco.spef``) and the second ECO's repair
(``eco_fix_top.tcl``, ``top_fix_03``) followed. The repair reads the routed database's own extraction, so its
first line is the routed first ECO's timing::

    [INFO FLW-0140] before the second top ECO: setup SS -19.1 ps, hold SS -10.5 ps, hold TT -14.8 ps, hold FF -22.0 ps, slew violations 5
    [INFO FLW-0145] before the clock step: top registers 400.9 to 515.5 ps at SS, 11.6 ps shared, skew 103.0 ps, floor 411.9 ps
    [INFO FLW-0146] 66 delay buffers in front of 66 early leaves
    [INFO RSZ-0038] Inserted 60 buffers in 292 nets.
    [INFO FLW-0141] after the slew repair: setup SS -4.5 ps, hold SS -13.9 ps, hold TT -14.8 ps, hold FF -22.0 ps, slew violations 1
    [INFO RSZ-0032] Inserted 143 hold buffers.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0111] changed standard cells: 287 of 67764 (0.42%): added 269, removed 0, resized 18, moved 6
    [INFO FLW-0142] after the second repair, on extracted and estimated parasitics: setup SS 5.4 ps, hold SS 15.3 ps, hold TT 12.7 ps, hold FF 5.1 ps, slew violations 1
    [INFO FLW-0113] 515 nets changed, 0 of them lose their wires and are routed again

The full route took the first repair's +10.0 ps of setup to -19.1 ps and its +5.0 ps of hold at FF to -22.0 ps,
as the earlier top's did (top_eco_05 read -17.1 ps and -21.2 ps in its final report). After this repair the
worst setup is again stage 3's output payload (``g_stage_merge[3].u_port_output.out_payload[46]``, +5.4 ps), on
extracted wires with the changed nets estimated. The earlier top's second ECO changed 244 cells and routed 467
nets alone in 65 minutes at 8 threads (``top_fix_01``).

Its route of the 515 changed nets among the wires that stay stopped 60% into its first pass, about 25 minutes in,
on a pin of a cell that the round had not changed::

    Completing 10% with 2 violations.
    Completing 20% with 891 violations.
    ...
    Completing 60% with 1617 violations.
    [ERROR DRT-1231] Pin u_port_cmd.g_entry\[1\].entry\[59\]$_DFF_P_/SE does not have access point

The earlier top met the same error on scan enable pins in its first ECO (``top_eco_03``) and its B0 round
(``top_b0_eco_01``). The route now reads a list of such pins (flow/ctx_cache/fix_access_pins.txt, through
access_pins.tcl), and each listed pin's net loses its wires before the route, so that the router reaches the pin
afresh. A missing list (FLW 181) and a line that is not one instance/pin name (FLW 182) each stop the stage, and
each was seen to fail once on a bad file; a listed pin that the block lacks stops it with FLW 183, seen to fail
once on an instance name and once on a pin name that the partition's final database lacks. The second ECO is now two stages, ``make top-fix-repair`` (the extraction and the repair,
which keeps ``5_4_fix_unrouted.odb``) and ``make top-fix`` (the route), so that a change to the list routes again
without repairing again. The split stage has no recorded digest yet, so the repair ran once more
(``top_fix_04``, from 15:11). It gave the same figures and the same 287 changed cells and 515 nets, and the
route session took up the listed pin's net before routing::

    [INFO FLW-0184] net29832 loses its wires for the listed pin u_port_cmd.g_entry\[1\].entry\[59\]$_DFF_P_/SE
    [INFO FLW-0185] 1 of 1 listed pins' nets lose their wires

That route started at 15:24 and was stopped with the session in its pin access step, before its first pass. The
next ``make top-final THREADS=12`` (``top_fix_05``, at eb32baf) read the repair stage as unchanged and routed again.
It passed the stopped pin and ended with no router violation after nine passes, in 1 h 52 min at 12 threads (peak
28.4 GB), against 65 minutes for the earlier top's 467 nets (``top_fix_01``)::

    Completing 60% with 1624 violations.
    ...
    [INFO DRT-0199]   Number of violations = 3013.
    (passes 1 to 8: 357, 257, 74, 21, 20, 20, 1, 0)
    [INFO FLW-0143] router violations after the second top ECO: 0

The third ECO is now split in the same way (``make top-fix2-repair`` and ``make top-fix2``, with its own list,
flow/ctx_cache/fix2_access_pins.txt), and so are both rounds of the B0 top (flow/ctx_cache/b0_access_pins.txt).
The make of ``top_fix_05`` was stopped once the second ECO's route had recorded its digest and started again with
the split stages, which read every stage up to that route as unchanged.

Third ECO
---------

The third ECO's repair (``eco_fix2_top.tcl``, ``top_fix_06``) read the second ECO's routed database with its own
extraction. The route had cost the second repair 16.2 ps of setup on one endpoint that the repair's estimate had
not shown as worst, and one slew miss had stayed through both slew repairs::

    [INFO FLW-0160] before the third top ECO: setup SS -10.8 ps, hold SS 19.4 ps, hold TT 8.7 ps, hold FF 4.7 ps, slew violations 1

The setup miss is ``g_column[4].u_column.avoid[2]`` (-10.8 ps), from ``u_port_tx.bus_valid`` through the column's
offer logic and two BUFx2 wire buffers with 13.1 and 17.8 fF loads; the next endpoints are stage 3's output payload
at +5.4 ps and up. The slew miss is at ``place28921/A``, 378.9 ps at SS against the 320 ps limit, at the end of
net8535, 148.5 um of wire from the BUFx16f port buffer of ``rx_req_data[73]`` (39.5 fF of wire). repair_design
left that net in the second ECO and again here, since its own wire estimate reads the net under the limit; sign-off
reads Liberty's limit on the extraction. The repair then found 34 hold endpoints under its 8 ps margin and the one
setup endpoint, and changed 44 cells; its route was stopped by hand about 25 minutes in, before its first pass
ended, so that the slew miss went into the same round.

The round now splits each wire that still breaks the slew limit on the extraction after repair_design with a
BUFx4f at its midpoint (slew_split.tcl), which quarters each half's RC. In a scratch session on the routed
database the split took the count to 0 with the new wires estimated; FLW 188 (a report that names no pin while
the count is not zero) and FLW 189 (a pin that the block lacks, a net with more than one load) were each seen to
fail there on a bad input. The repair ran again (``top_fix_07``)::

    [INFO FLW-0190] place28921/A: slew_split_044175 at (79.57, 178.20) um splits net net8535 of 148.5 um
    [INFO FLW-0191] 1 wires split at their midpoints: setup SS -10.8 ps, hold SS 19.4 ps, hold TT 8.7 ps, hold FF 4.7 ps, slew violations 0
    [INFO RSZ-0032] Inserted 34 hold buffers.
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0111] changed standard cells: 45 of 68033 (0.07%): added 43, removed 0, resized 2, moved 1
    [INFO FLW-0162] after the third repair, on extracted and estimated parasitics: setup SS 5.4 ps, hold SS 24.2 ps, hold TT 14.7 ps, hold FF 8.0 ps, slew violations 0
    [INFO FLW-0113] 92 nets changed, 0 of them lose their wires and are routed again

No net is listed for a route round V1 obstructions (flow/ctx_cache/fix2_listed_nets.txt), since no sign-off DRC
run of this layout exists yet. The route of the 92 changed nets started at 19:39 and ended with no router violation
after six passes (530, 45, 34, 1, 1, 0) in 1 h 37 min at 12 threads, peak 31.5 GB::

    [INFO FLW-0168] router violations after the third top ECO: 0

The final stage (``make top-final``) followed at 21:27 in the same make. Its report, on its own extraction of the
routed top (6_final.summary.rpt and 6_final.clock.rpt)::

    setup SS: WNS 5.4 ps, TNS 0.0 ps
    hold SS: WNS 12.5 ps, TNS 0.0 ps
    hold FF: WNS 6.0 ps, TNS 0.0 ps
    standard cells: 68076 (LVT 31271, RVT 30655, SLVT 6150, SLVT share 9.0%)
    Clock clk, rise: latency 408.4 to 515.7 ps at SS, skew 107.3 ps

The clock figures are of the top's own registers, with the partitions as views; the skew target is the flat one,
which ``make flat-timing`` reads over both levels and which had not run when this was written. The top alone read
103.0 ps before the second ECO's clock step, so the flat figure may miss the 100 ps target.

Not run on the new RTL when this was written: the third ECO stage, the final stage, flat timing, scan flush, the
figure scripts, the B0 top round, the top's sign-off in either revision and the hand-off.

Rebuild on a replaced machine
-----------------------------

The build folder of the layout above did not survive a change of machine, so every database is built again from
committed files into an empty build folder (``make bank-abstract THREADS=8``, ``make top-final THREADS=12``, from
21:22). The partition repeats its recorded figures up to the global route (``rebuild_03``): setup +3.9 ps at SS,
hold -2.1 ps at FF, 25,344 cells, as ``bank_grt_04``. Its detailed route does not: the first pass left 9,193
violations, and the route ended clean after eight passes in 13 min 53 s at 8 threads (22 min 56 s in
``clean_build_01``). The ECO then read setup -12.5 ps and hold -9.7 ps at FF before its repair (-15.1 ps and
-10.2 ps recorded), added 2,295 and 289 hold buffers (2,348 and 286 recorded), and the final report reads::

    stage 6_final, mode func, clk period 1111 ps
    setup SS: WNS 0.7 ps, TNS 0.0 ps
    hold SS: WNS 13.6 ps, TNS 0.0 ps
    hold FF: WNS 4.3 ps, TNS 0.0 ps
    standard cells: 27935 (LVT 7037, RVT 17464, SLVT 3434, SLVT share 12.3%)

The detailed router of this machine gives other wires from the same guides at the same thread count, so the
partition's figures are new, and so will be the top's: the lists that name pins or nets of one layout
(flow/ctx_cache/fix_access_pins.txt and the others) were written for the wires of the earlier machine.

The partition's B0 round on ``rebuild_03`` (``bank_b0_rebuild_02``, 4 threads) read setup -40.8 ps at SS (TNS
-2,367.8 ps) at 1069.5 ps, resized 120 of 27,935 cells (0.43%) to +14.1 ps on estimates, and its route stopped with
DRT-1231 at ``u_lock_table.way[1][1]$_DFFE_PP_/SI``, an unchanged flop's scan input beside a resized cell. The round
now reads a list of such pins, as the top's ECO routes do (flow/ctx_bank/b0_access_pins.txt, eco_b0_bank.tcl), and
the pin's net loses its wires before the route.

The partition's sign-off on ``rebuild_03`` (``signoff_bank_13``, 3 jobs, 20 min) and on its B0 round
(``signoff_bank_b0_07``, 19 min), each with ``--record``::

    SIGNOFF PASS ctx_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctx_bank-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +0.7 ps and hold +5.4 ps at 1111 ps, and setup +10.9 ps and hold +5.3 ps at 1069.5 ps. Both wrote their
figures to runs/signoff.csv. On the same partition ``make clock-spread-bank`` reads insertion 216.8 ps and spread
21.2 ps (PASS), ``make scan-flush-bank`` passes on 4 chains and 4,821 flops, and ``make figure-utilization`` reads
53.00% (PASS).

The top, in the same ``make top-final THREADS=12``, each stage on the rebuilt partition's views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Earlier machine
     - This machine
   * - Synthesis report
     - 47,273 cells (``top_synth_08``)
     - 47,265 cells
   * - Placement
     - setup -5.0 ps, 65,350 cells (``top_place_12``)
     - setup -5.4 ps, hold -9.6 ps at FF, 64,635 cells (``top_place_13``)
   * - Clock tree
     - setup -3.2 ps, hold +5.3 ps at FF, 65,894 cells (``top_cts_19``)
     - setup +1.8 ps, hold +6.5 ps at FF, 65,545 cells (``top_cts_20``)
   * - Global route
     - setup -28.6 ps, hold -26.6 ps at FF, no overflow (``top_grt_18``)
     - setup -17.0 ps, hold -15.3 ps at FF, no overflow (``top_grt_19``)
   * - Detailed route
     - clean after nine passes, 3 h 14 min, peak 30.0 GB (``top_route_05``)
     - clean after eight passes, 1 h 11 min of passes, peak 29.0 GB (``top_route_06``)
   * - First ECO, before its repair
     - setup -59.8 ps, hold -18.7 ps at FF
     - setup -62.8 ps, hold -20.7 ps at FF, 156 slew violations
   * - First ECO's repair
     - 1,497 cells changed, 2,789 nets (``top_eco_07``)
     - 1,148 cells changed (1.73%), 2,097 nets, setup +10.1 ps and hold -1.0 ps at FF on estimates (``top_eco_10``)
   * - First ECO's route of the whole top
     - clean after 17 passes, 3 h 52 min, peak 44.7 GB (``top_eco_09``)
     - clean after 13 passes, 56 min, peak 45.7 GB (``top_eco_11``)
   * - Second ECO's repair
     - before it setup -19.1 ps, hold -22.0 ps at FF; 287 cells, 515 nets (``top_fix_03``)
     - before it setup -5.7 ps, hold -15.9 ps at FF, 3 slew violations; 180 clock delay buffers, 87 hold buffers,
       342 cells, 568 nets; after it setup +5.7 ps, hold +5.1 ps at FF, 1 slew violation on estimates
       (``top_fix_08``)

The first ECO's clock step took out 16 delay buffers in front of the partition pins and put 83 in front of 59
early leaves; it read the skew at about 137.2 ps before and 97.4 ps after at SS. The second ECO's clock step read
the top registers at 390.9 to 509.0 ps at SS (106.6 ps) on the routed wires, before its 180 buffers.

The second ECO's route stopped 30% into its first pass with DRT-1231 at ``u_port_ack.port_rst_n$_DFF_P_/SE``, an
unchanged flop's scan enable beside the ECO's cells (``top_fix_09``). With that pin listed in
flow/ctx_cache/fix_access_pins.txt, the route of the 568 changed nets and the two listed pins' nets ended clean after
seven passes (2,309, 264, 167, 8, 2, 2, 0) in 53 min (``top_fix_10``). The third ECO's repair on that route's own
extraction (``top_fix2_08``)::

    [INFO FLW-0160] before the third top ECO: setup SS -1.4 ps, hold SS 7.8 ps, hold TT 7.1 ps, hold FF -3.2 ps, slew violations 1
    [INFO FLW-0190] place28528/A: slew_split_042647 at (78.46, 183.19) um splits net net8493 of 142.0 um
    [INFO RSZ-0032] Inserted 146 hold buffers.
    [INFO FLW-0111] changed standard cells: 152 of 67249 (0.23%): added 150, removed 0, resized 2, moved 1
    [INFO FLW-0162] after the third repair, on extracted and estimated parasitics: setup SS 5.6 ps, hold SS 14.2 ps, hold TT 13.3 ps, hold FF 8.0 ps, slew violations 0
    [INFO FLW-0193] V1 corner scan: 189052 router V1 cuts, 61578 cell pin V1 cuts, 1 pairs closer than 30 nm corner to corner
    [INFO FLW-0195] V1 corner scan: 1 nets lose their wires; 1 V1 obstructions round the pins' cuts

The one pair (reports/5_5_fix2.v1_corner_before.rpt) is of the same kind as both earlier markers: a clock net's
VIA12 at an ICG's CLK pin::

    clk_delay_581_net (427.689, 129.951) u_writeback.g_record\[1\].u_record_gate.u_icg/CLK 18.4

The third ECO's route of the 299 changed nets and that clock net ended clean after six passes (456, 98, 78, 1, 1,
0) in about 50 min, peak 32.1 GB (``top_fix2_09``). Its scan of the routed top then found no pair, so no extra
route ran (reports/5_5_fix2.v1_corner.rpt)::

    [INFO FLW-0168] router violations after the third top ECO: 0
    [INFO FLW-0180] 1 V1 obstructions removed after routing
    [INFO FLW-0193] V1 corner scan: 189655 router V1 cuts, 61578 cell pin V1 cuts, 0 pairs closer than 30 nm corner to corner

The final stage followed in the same make and ended at 04:31 (``top_final_10``). Its report on its own extraction
(6_final.summary.rpt and 6_final.clock.rpt)::

    setup SS: WNS 5.6 ps, TNS 0.0 ps
    hold SS: WNS 19.6 ps, TNS 0.0 ps
    hold FF: WNS 7.6 ps, TNS 0.0 ps
    standard cells: 67399 (LVT 31179, RVT 30215, SLVT 6005, SLVT share 8.9%)
    latency 401.5 to 509.4 ps at SS

The clock figures are of the top's own registers, with the partitions as views (107.9 ps); the skew target is the
flat one, which ``make flat-timing`` reads over both levels (``flat_timing_10``, 4 threads, 8 min)::

    flat_timing func SS: setup WNS 0.7 ps, TNS 0.0 ps
    flat_timing func SS: hold worst 14.4 ps, TNS 0.0 ps
    flat_timing func SS: insertion 509.4 ps at u_writeback_merge.out_payload[51]$_DFF_P_/CLK, limit 595 ps
    flat_timing func SS: skew 96.4 ps (trunk to clk_trunk_1/Y shared, 11.5 ps taken back), limit 100 ps
    flat_timing func FF: hold worst 7.4 ps, TNS 0.0 ps
    flat_timing func FF: skew 73.3 ps (trunk to clk_trunk_1/Y shared, 7.6 ps taken back), limit 100 ps
    flat_timing shift SS: hold worst 25.7 ps, TNS 0.0 ps
    flat_timing shift FF: hold worst 8.4 ps, TNS 0.0 ps
    flat_timing: PASS

The flat setup slack is the partition's own (+0.7 ps in ``rebuild_03``). ``make scan-flush-top`` passes (44 chains,
53,710 flops) and ``make top-abstract`` wrote the top's views. The top's sign-off and the B0 top round had not run
on this database when this was written.

V1 corner scan
--------------

Both top layouts that reached sign-off read one V1.S.2 marker (corner-to-corner spacing of two V1 cuts, 23 nm) at a
router VIA12 beside a cell pin's own V1 cut: ``signoff_top_04`` at (337.71, 119.71) um on the layout of 14fb76c, and
``signoff_top_07`` at (326.27, 157.31) um on ``top_fix_07``. The detailed router keeps the technology LEF's 18 nm edge
spacing of V1 cuts and does not model the rule's corner distance. Listing one net by hand after a sign-off run
repairs one marker of one layout, and the DRC reads only a sample of the top's windows. The flow now finds every
such pair itself (flow/scripts/v1_corner.tcl): each router V1 cut whose corner lies less than 30 nm (the larger of
V1.S.2 and V1.S.3) from a corner of a cell pin's own V1 cut, with no overlap of their projections on either axis.
The third top ECO's repair scans the wires that stay and routes each pair's net again round a V1 obstruction 45 nm
larger than the pin's cut; its route, and each route of the B0 top round, scans the routed block again and routes
the nets of any new pair in up to two extra rounds, each with its own obstructions. The pairs left are written to
the stage's ``v1_corner.rpt`` and warned of (FLW 200); the sign-off DRC remains the judge.

``v1_corner_probe_01``: on the routed partition of ``rebuild_03`` the scan read 76,409 router V1 cuts and 19,349
pin V1 cuts in 2.7 s and found no pair, which agrees with the partition's sign-off DRC passing on earlier layouts.
With one VIA12 planted 14 nm right and 14 nm above the upper-right corner of the pin cut of ``_22343_/A``, it found
that one pair at 19.8 nm::

    [INFO FLW-0193] V1 corner scan: 76410 router V1 cuts, 19349 cell pin V1 cuts, 1 pairs closer than 30 nm corner to corner
    found planted: net probe_planted_net router {130886 83372 130904 83390} inst _22343_ pin A pin_box {130854 83340 130872 83358} gap 19.79898987322333

``v1_corner_probe_02``: on the same database at 4 threads, three signal nets at flop pins with V1 cuts were given
as made-up pairs; each round took their wires and put obstructions round the pins' cuts, and the router routed them
in the same session twice, with no violation either time (1,052 s and 912 s, most of it the router's pin access
over the whole partition), after which the obstructions were removed and the scan found no pair. The nets' guides
from the global route were still in the database after the route.
