==================================
B0 ECO rounds on the routed levels
==================================

The B0 revision runs the core clock at 935 MHz (1069.5 ps) on the databases frozen for the base revision. Each
level gets one ECO round, a script on its routed database (``flow/scripts/eco_b0_bank.tcl`` and
``eco_b0_top.tcl``, run by ``make bank-b0`` and ``make top-b0``). A round reads the frozen database and its
extracted SPEF for each corner, and may only resize cells, swap Vt, add buffers and move cells, on at most 4% of
the level's standard cells. The clock tree, its wires and the registers stay as they are, and so do the RTL,
floorplan, pins, macros and power grid. Only the changed nets are routed again. The partition's B0 views feed
the top's round.

These runs were made on stand-ins for the netlist-frozen databases: ``bank_final_05`` for the partition and
``top_eco_02`` for the top. The timing before the rounds is in the B0 timing report (run ``b0_timing_01``).

Round mechanics
===============

- The clock network is traced from ``clk`` (and ``fclk`` at the top) through buffers, inverters and the clock
  pins of clock gates. Its nets are marked dont_touch, so that no buffer goes on them, and every register and
  clock gate cell is dont_use, so that no register changes its cell and with it the pin shapes under its
  clock wire. A check after the repair stops the round if any cell of the tree or any sink changed.
- Repair runs on the frozen SPEF: ``repair_design``, then ``repair_timing -setup`` with the move sequence
  ``sizeup,vt_swap,buffer`` and gate cloning, pin swaps and buffer removal off, then ``repair_timing -hold``.
- New and resized cells are legalised with every other cell locked.
- ``global_route -end_incremental`` routes the changed nets again and takes up their wires. The detailed router
  then routes the nets that have no wires, keeping the others.
- The clock nets' wires are written again as FIXED before detailed routing, entry by entry, and checked against
  the original (``b0_fix_wire``), so that the router keeps them. The reason is below.

Partition round
===============

Cause
-----

At 1069.5 ps the partition missed setup at SS by 31.5 ps (TNS -1,651.9 ps, 132 endpoints), all on the lock
table's compare into its issue, pinned, returned and position bits and the tag array's PLRU bits. Hold passed.

Fix
---

Sizing and Vt alone reached the 10 ps margin. No buffer was needed, and the hold repair found nothing::

    [INFO RSZ-0094] Found 196 endpoints with setup violations.
    [INFO RSZ-0051] Resized 54 instances: 38 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS 10.3 ps (TNS 0.0 ps), hold FF 6.4 ps, hold SS 17.5 ps
    [INFO FLW-0111] changed standard cells: 44 of 27894 (0.16%): added 0, removed 0, resized 44, moved 14
    [INFO FLW-0122] SLVT share 13.2%

The first routed run (``bank_b0_eco_01``) held the clock nets by dont_touch alone, which the detailed router
does not read. Its first passes route only the nets without wires (931, 233 and 227 violations), and its later
passes take up any net near a marker. It ended with no violation after rewriting the wires of 54 of the 602
clock nets, among them the root net from the clock pin, the first trunk and the gated branches::

    eco_changes: ctx_bank clock nets with other wires 54 of 602 clk_free_root_net clk_gated_8 clk_gated_7 ...

The router's source checks before it takes a net up that the net's wire is not FIXED, so the round now writes
every clock net's wire again with that type before routing, and ``bank_b0_eco_02`` was run with it. Its repair
was the same to the cell. The router needed five passes (744, 46, 40, 2 and 0 violations), 23 minutes on 3
threads and 13.3 GB. The clock nets kept their wires, and 183 other nets got other wires: the 143 that the
round changed and 40 neighbours that the router moved::

    [INFO FLW-0125] 602 clock nets keep their wires as FIXED
    [INFO FLW-0123] router violations after the ECO: 0
    eco_changes: ctx_bank 44 of 27894 standard cells changed (0.16%, limit 4%): added 0, removed 0, resized or Vt-swapped 44, moved 14
    eco_changes: ctx_bank clock nets with other wires 0 of 602
    eco_changes: ctx_bank other nets with other wires or none 183
    insertion_change: ctx_bank 226.1 ps frozen, 226.2 ps after the ECO, change 0.1 ps (limit 20 ps)

Results
-------

Slack is from the final stage's report (``final_b0.tcl``) on the extracted B0 layout, at 1069.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_final_05 at 1069.5 ps
     - bank_b0_eco_01
     - bank_b0_eco_02
   * - Setup WNS at SS
     - -31.5 ps (TNS -1,651.9)
     - +6.7 ps
     - +9.4 ps
   * - Hold WNS at SS and FF
     - +17.5, +6.4 ps
     - +18.4, +5.0 ps
     - +17.6, +6.7 ps
   * - Standard cells changed
     - n/a
     - 44 of 27,894 (0.16%)
     - 44 of 27,894 (0.16%)
   * - SLVT share
     - 13.1%
     - 13.2%
     - 13.2%
   * - Insertion delay at SS
     - 226.1 ps
     - 226.3 ps
     - 226.2 ps
   * - Clock nets with other wires
     - n/a
     - 54 of 602
     - 0 of 602
   * - Router violations
     - 0
     - 0
     - 0

``make b0-timing-bank B0_TIMING_FROM=b0`` (run ``b0_timing_02``) times it at every corner: setup +9.4, +184.6
and +221.0 ps at SS, TT and FF, hold +17.6, +13.2 and +6.7 ps.

``bank_b0_eco_02`` is the partition's B0 database (``build/ctx_bank_b0``), with its GDS, netlist, SPEF and one
Liberty view a corner written in a session of its own (``make bank-b0-abstract``). The abstract LEF equals the
base one.

Top round
=========

Cause
-----

At 1069.5 ps, read with the partition's B0 views, the top missed setup at SS by 94.4 ps (TNS -12,584.7 ps, 611
endpoints), hold at FF by 12.6 ps, and the slew limit at 274 pins. The setup misses are the AXI read valid into
the enable of the miss queue's slot clock gate (its clone), the port request data through the ports' read
selects into the column request registers, the ACK/timer request ready output and the AXI write address
outputs.

Repair
------

The figures below are from the repair alone (``top_b0_repair_01``, ``make top-b0-repair``, which stops before
routing and writes the repaired database). The whole round (``make top-b0-eco``) gave the same repair, to the
cell, in each of its runs, but none of them routed the top to its end:

- ``top_b0_eco_01`` stopped 3 minutes into the router's first pass, at 10% of the die with 11 violations, on a
  pin that the router found no access to, on the scan enable net of a port entry register that the round did not
  touch::

      [ERROR DRT-1231] Pin u_port_cmd.g_entry\[2\].stored\[105\]$_DFF_P_/SE does not have access point

  The round now takes up that net's wires and starts the router again, up to five times.
- ``top_b0_eco_02`` stopped at the same pin, since the instance was looked up without the escapes that its
  stored name keeps.
- ``top_b0_eco_03`` ran with the lookup mended. It was stopped by hand 4.5 minutes into the router's first pass
  (past 10% of the die, 11 violations), before it reached that pin, because the process had grown to 28 GB and
  the machine had 3 GB left. The restart after DRT-1231 is therefore not yet seen to work.

The router's first pass went through 10% of the top in 3 to 4.5 minutes and about 20 GB on 4 threads, so a whole
pass is expected to take 30 to 45 minutes and more memory than that.

::

    [INFO FLW-0120] before the ECO: setup SS -94.4 ps (TNS -12584.7 ps), hold FF -12.6 ps, hold SS -5.1 ps, slew violations 274
    [INFO RSZ-0038] Inserted 13 buffers in 124 nets.
    [INFO RSZ-0051] Resized 556 instances: 375 up, 0 up match, 0 down, 181 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 90 hold buffers.
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS -94.4 ps (TNS -227.3 ps), hold FF 0.1 ps, hold SS 5.4 ps, slew violations 191
    [INFO FLW-0111] changed standard cells: 440 of 65793 (0.67%): added 103, removed 0, resized 337, moved 89

Sizing and Vt cleared the column request data paths in the repair's estimate. The setup repair inserted no
buffer: every attempt ended in ``RSZ-0075 makeBufferedNet failed`` (369 times), since the changed nets have no
estimated parasitics in a session that reads the frozen SPEF. Most of what stays ends at a clock gate enable or
a port, where the round can't move the gate or retime anything, and the repair stopped with its worst slack
unchanged:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack after the repair (ps)
     - Why the round can't reach it
   * - ``clone_1_u_miss_queue.u_slot_gate.u_icg/ENA`` from ``axi_rvalid``
     - -94.4
     - 580 ps of input budget, then 470 ps of buffered wire to a clock gate clocked 40 ps before the mean
       arrival; the gate is a clock cell and stays
   * - ``u_miss_queue.u_slot_gate.u_icg/ENA``
     - -37.9
     - the same port into the other slot gate
   * - ``ack_req_ready`` from ``u_core_reset.stage2``
     - -29.5
     - output budget of 430 ps after the reset synchronizer's fanout
   * - ``u_writeback.u_data_gate.u_icg/ENA``
     - -28.4
     - the AXI write ready into the writeback data gate
   * - ``u_port_tx.bus_valid``, ``u_port_rx.bus_valid``
     - -19.4, -17.7
     - not analysed further
   * - 191 slew pins, worst 406.2 ps against 320 ps
     - n/a
     - high-fanout selects in the columns (``_53525_/A1`` and its neighbours) that ``repair_design`` leaves

The RTL round, which registers the AXI ports and the readies and duplicates the read selects, is where these
go. The round used 0.67% of the top's cells, so the 4% limit did not bind.

Round limits
============

Two scripts of the project hold each round to the specification's ECO limits. Both were run on
``bank_b0_eco_01``, ``bank_b0_eco_02`` and ``top_b0_repair_01``:

- ``scripts/eco_changes.tcl`` counts the standard cells added, removed, given another master (size or Vt) or
  moved against the frozen database, each cell once, and fails above 4%. It also fails on a moved macro and on
  any clock net whose wires differ from the frozen ones, entry by entry. It failed on ``bank_b0_eco_01`` for
  the 54 clock nets and passed on ``bank_b0_eco_02`` and on the top's repaired database (440 of 65,793 cells,
  0.67%, no clock net changed, since nothing was routed).
- ``scripts/insertion_change.sh`` measures the latest clock arrival at SS over every register, SRAM and
  partition clock pin of a level, on the frozen and on the B0 database, and fails on a change beyond 20 ps:
  +0.2 ps on ``bank_b0_eco_01``, +0.1 ps on ``bank_b0_eco_02``, and 0.0 ps at the top (596.6 ps, on the frozen
  SPEF, since the repaired top was not routed or extracted).

Each was seen to fail on a bad input, in ``make b0-cases``: 5% of the frozen partition's cells swapped to
another Vt (``eco_changes_swapped``), one clock leaf unrouted (``eco_changes_clock_wire``) and eleven buffers
more in front of one flop (``insertion_change_late_leaf``, 284.0 ps).

Sign-off of the partition round
===============================

``signoff run signoff/ctx_bank_b0.toml -j 4 --out build/signoff/ctx_bank_b0`` on ``bank_b0_eco_02``
(``signoff_bank_b0_01``) passed 27 checks, frozen, equiv, rtl, slack, drc and the period goal among them, and
failed three::

    fail period/clk: the workload test=workload runs clk at 1.111 ns, and the mode func signs it off at 1.0695 ns; pass the bench that period in power.workload
    error run: runs/signoff.csv has no row for ctx_bank-b0: run once with --record, and commit it
    SIGNOFF FAIL ctx_bank-b0 (not signed off): 27 passed; failed: power, ir, record; not applicable: antenna, rebuilt, levels, faults

The configuration now runs the workload with ``+period_ns=1.0695``, and the run was repeated with ``--record``
(``signoff_bank_b0_02``), whose figures are committed in ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 65 s
    PASS  power        3 of 3 items passed, 356 s
    PASS  ir           2 of 2 items passed, 440 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctx_bank-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=34.657 period_ns=1.0695 setup_slack_ns=0.009406 hold_slack_ns=0.006375 ...

Sign-off's own count in its frozen check agrees with the project's: 0 cells added or removed, 44 resized, 14
moved and 181 nets routed again. The record check had nothing to compare in the run that wrote the figures; a
later run compares against them.
This verdict is on the stand-in for the frozen partition, and the partition's B0 round must run again once the
netlist-frozen database exists.

Partition round on bank_final_08
================================

The partition was signed off again on ``bank_final_08`` (``signoff_bank_08``), and its round ran again on that
database (``bank_b0_eco_03``, ``make signoff-bank-b0 THREADS=4``). The first try stopped in the setup repair::

    [INFO FLW-0120] before the ECO: setup SS -31.5 ps (TNS -1365.8 ps), hold FF 8.5 ps, hold SS 12.8 ps
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_lock_table.s1_entry\[10\]$_SDFF_PP0_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lock_table.way\[0\]\[11\]$_DFFE_PP_/QN' and net '_00493_' at grid (114855, 70395): found route to 1 pins, expected 6

It stopped the same way after a fresh global route of every net, so the guides were not the cause. The round now
sizes and swaps Vt first and tries buffers only if setup is still under its margin, which it was not::

    [INFO RSZ-0051] Resized 119 instances: 48 up, 0 up match, 0 down, 71 VT
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS 16.7 ps (TNS 0.0 ps), hold FF 8.5 ps, hold SS 12.8 ps
    [INFO FLW-0111] changed standard cells: 103 of 27986 (0.37%): added 0, removed 0, resized 103, moved 20
    [INFO FLW-0122] SLVT share 12.5%
    [INFO FLW-0125] 782 clock nets keep their wires as FIXED
    [INFO FLW-0123] router violations after the ECO: 0

The final stage reads setup +24.2 ps at SS and hold +5.0 ps at FF at 1069.5 ps. The project's checks on it::

    eco_changes: ctx_bank 103 of 27986 standard cells changed (0.37%, limit 4%): added 0, removed 0, resized or Vt-swapped 103, moved 20
    eco_changes: ctx_bank clock nets with other wires 0 of 782
    eco_changes: PASS
    insertion_change: ctx_bank 217.1 ps frozen, 217.0 ps after the ECO, change -0.1 ps (limit 20 ps)
    insertion_change: PASS

The whole B0 sign-off run (``signoff_bank_b0_03``) passed every group but the record::

    FAIL  record       18 of 19 items passed, 0 s
            fail bench_hit_latency_cycles: 10, recorded as 9 (within 0.18)
    SIGNOFF FAIL ctx_bank-b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The recorded figure was from the RTL before the first change round, whose stage input register added an edge to
an idle hit (see the specification's changes after the freeze). The run was repeated with ``--record``
(``signoff_bank_b0_04``) to write the present figures, and passed::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctx_bank-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=34.149 period_ns=1.0695 setup_slack_ns=0.0241... hold_slack_ns=0.005592 ...

``bank_final_08`` is the partition that the top is being routed on, but it is frozen only with the top, so this
round too must run again if the partition changes before the freeze.

Top round on the frozen top
===========================

``make top-b0-eco THREADS=4`` on ``top_fix_02`` (commit 14fb76c, the netlist freeze), with the partition's B0
views of ``bank_b0_eco_03``. The first try stopped in setup repair with the rebuffering sequence::

    [INFO FLW-0120] before the ECO: setup SS -34.9 ps (TNS -5916.7 ps), hold FF 7.9 ps, hold SS 14.8 ps, slew violations 0
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_miss_queue.state\[29\]$_SDFFE_PN0P_/QN' and net '_00301_' at grid (430635, 141645): found route to 1 pins, expected 16

The setup repair now runs by sizing and Vt alone (``-sequence "sizeup,vt_swap"``), and routing takes only the
nets that the round changed (``eco_b0_route.tcl``), as the base revision's two later ECO rounds did. The second try
(``top_b0_eco_04``)::

    [INFO RSZ-0051] Resized 1166 instances: 1011 up, 0 up match, 0 down, 155 VT
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS 9.8 ps (TNS 0.0 ps), hold FF 7.9 ps, hold SS 14.8 ps, slew violations 0
    [INFO FLW-0111] changed standard cells: 1075 of 68157 (1.58%): added 0, removed 0, resized 1075, moved 439
    [INFO FLW-0122] SLVT share 10.6%
    [INFO FLW-0130] 2021 nets without wires are routed; 2303 clock nets keep their wires

The router was killed by the kernel for lack of memory (24.5 GB resident) 4 minutes into its first pass, at 10%
of the die with 251 violations, while the base top's whole sign-off (``signoff_top_06``) ran beside it. It was
started again alone at 8 threads (``top_b0_eco_05``), with the same repair to the cell, and routed the 2,021
changed nets among the wires that stay with no router violation::

    violations 14,070  1,125  720  73  19  19  0
    [INFO DRT-0267] cpu time = 09:05:41, elapsed time = 01:15:06, memory = 23808.16 (MB), peak = 26785.14 (MB)
    [INFO FLW-0123] router violations after the ECO: 0

Its final stage (``make top-b0``, 6 min) reads on the extracted wires::

    setup SS: WNS -2.4 ps, TNS -7.2 ps
    hold SS: WNS 21.2 ps, TNS 0.0 ps
    hold FF: WNS 8.1 ps, TNS 0.0 ps
    standard cells: 68157 (LVT 31043, RVT 29918, SLVT 7196, SLVT share 10.6%)

The round's +9.8 ps estimate thus lost 12.2 ps once the resized cells' nets were routed, and B0 setup misses by
2.4 ps at SS in the flow's final report. B0 flat timing, the change and insertion counts and the B0 sign-off of the
top were not run, and the failing paths were not read.

What failed or was not run
==========================

- The top round was not routed, extracted or signed off (``top_b0_eco_01`` to ``_04`` above), so
  ``signoff/ctx_cache_b0.toml`` was only validated and its lock check run. The top's figures are the repair's own
  estimate on the frozen SPEF, so the column request paths that it cleared may open again by some picoseconds
  once routed. The whole top round needs a session with more memory to itself than was free here.
- The top's setup repair inserted no buffer (``RSZ-0075`` on every try). A repair that estimates the changed
  nets' parasitics was not tried.
- Flat timing across both B0 levels was not run, nor the top's insertion and skew on a routed B0 top.
- ``bank_b0_eco_01`` is kept only as the run that showed the router rewiring clock nets; its database was
  replaced by ``bank_b0_eco_02``.
- The clock nets leave the B0 database with FIXED wires. Sign-off reads them as routed, and a later round that
  must change one of them has to turn it back to ROUTED first.

Second top round on the routed B0 top (make top-b0-fix)
=======================================================

The first top round (``eco_b0_top.tcl``) now repairs setup with a 22 ps margin, since ``top_b0_eco_05`` lost
12.2 ps from its estimate once its changed nets were routed. A second round follows it in the chain, as the base
revision's later ECO stages do: ``make top-b0-fix`` extracts the first round's routed database in a session of its
own, repairs setup with a 10 ps margin by sizing and Vt and hold at FF with at most 0.5% of the cells as buffers
(``eco_b0_fix_top.tcl``), and routes the nets that it changed (``eco_b0_route.tcl`` with ``ROUTE_REPORT=5_6_fix``).
Where it changes nothing, the route session writes the database as it came, without a router pass. The final stage
(``make top-b0``) reads its database.

Neither round has run on the top in this form. A smoke run of the second round on the partition's routed B0
database (``bank_b0_fix_smoke_01``; copies of both scripts with the partition's clock port and routing layers,
2 threads) read setup +24.2 ps at SS and hold +8.5 ps at FF, changed 0 of 27,986 cells, and its route session
wrote the database without routing::

    [INFO FLW-0170] before the second B0 round, on the first round's extraction: setup SS 24.2 ps (TNS 0.0 ps), hold FF 8.5 ps, hold SS 12.6 ps, slew violations 0
    [INFO FLW-0111] changed standard cells: 0 of 27986 (0.00%): added 0, removed 0, resized 0, moved 0
    [INFO FLW-0130] 0 nets without wires are routed; 782 clock nets keep their wires
    [INFO FLW-0133] no net to route; the database is written as it came

The round's path with changed cells and routing has not run on the top. It ran on the partition in a second smoke
run (``bank_b0_fix_smoke_02``, at 5de4776, the same copies made afresh from both scripts, 2 threads), on the frozen
partition at the B0 period, where setup misses::

    [INFO FLW-0170] before the second B0 round, on the first round's extraction: setup SS -31.5 ps (TNS -1365.8 ps), hold FF 5.0 ps, hold SS 12.8 ps, slew violations 0
    [INFO FLW-0171] after the second repair, extracted parasitics with estimates on changed nets: setup SS 16.7 ps (TNS 0.0 ps), hold FF 5.0 ps, hold SS 12.8 ps, slew violations 0
    [INFO FLW-0111] changed standard cells: 103 of 27986 (0.37%): added 0, removed 0, resized 103, moved 20
    [INFO FLW-0130] 329 nets without wires are routed; 782 clock nets keep their wires
    violations 1,910  303  274  5  0 (49 min, peak 12.0 GB)
    [INFO FLW-0123] router violations after the ECO: 0

It changed the same 103 cells as the partition's own round, and the route session routed them clean. The smoke
run's database was not timed after routing. The copies left out the south-edge port guides, which the partition
does not have.

On the same database the round reads hold at FF 3.5 ps better than the final report (+8.5 ps against +5.0 ps)
and 2.9 ps better than sign-off (``signoff_bank_b0_04``, +5.6 ps); the first round's own figures on that database
show the same. The cause was not looked into, and the rounds' hold repair at margin 0 therefore leaves up to about
3.5 ps that only the final report and sign-off see.

The rounds' hold reading: port budgets picked on estimated clock wires (sdc_reread_probe_01)
===========================================================================================

Cause
-----

The SDC's port budgets take as their reference a register clock pin near the mean clock arrival
(``at_mean_arrival``), and the pin is picked when the SDC is read. ``setup_b0.tcl`` reads the SDC before any
SPEF, so each round's pick rested on estimated clock wires, while the final report reads the SDC again after the
SPEF, and sign-off times the extracted layout. ``scripts/sdc_reread_probe.tcl`` times one database both ways. On
the frozen partition at the B0 period (``sdc_reread_probe_01``, 2 threads)::

    sdc_reread_probe: SDC read before the SPEF: setup SS -31.5 ps, hold FF 8.5 ps, hold SS 12.8 ps
    sdc_reread_probe: SDC read again after the SPEF: setup SS -31.5 ps, hold FF 5.0 ps, hold SS 12.8 ps

Read after the SPEF, the worst hold path at FF ends on ``u_data.g_fill_beat[3].u_beat.q[94]`` (D pin, +5.0 ps),
a register that the first reading did not list among its three worst. Setup and hold at SS did not change.

Fix
---

Each B0 round now reads the SDC again after the SPEF and only then frees the scan controls
(``flow/scripts/b0_parasitics.tcl``, sourced by ``eco_b0_bank.tcl``, ``eco_b0_top.tcl`` and
``eco_b0_fix_top.tcl``). ``scripts/b0_timing.tcl`` reads it again as well. The base revision's ECO stages
(``eco_top.tcl``, ``eco_fix_top.tcl``, ``eco_fix2_top.tcl``) read the SDC the same old way. They stay as the
freeze built them, and their hold readings may carry the same kind of error.

Result
------

On the rebuilt partition, the partition's round now reads before its repair::

    [INFO FLW-0120] before the ECO: setup SS -31.5 ps (TNS -1365.8 ps), hold FF 5.0 ps, hold SS 12.8 ps

``bank_b0_eco_03`` read hold at FF +8.5 ps at the same point. The rebuilt round's later figures are in the
clean-build record.

First top round at a 22 ps margin, with the SDC read after the SPEF (top_b0_eco_06)
===================================================================================

``make top-b0 THREADS=8`` at 5de4776, on the rebuilt frozen top (``clean_build_01``, as ``top_fix_02``) and the
partition's B0 views of ``bank_b0_eco_04``, from 04:51::

    [INFO FLW-0120] before the ECO: setup SS -34.9 ps (TNS -5920.9 ps), hold FF 8.1 ps, hold SS 22.1 ps, slew violations 0
    [INFO RSZ-0051] Resized 2491 instances: 1512 up, 0 up match, 0 down, 979 VT
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS 21.4 ps (TNS 0.0 ps), hold FF 8.1 ps, hold SS 22.1 ps, slew violations 0
    [INFO FLW-0111] changed standard cells: 2214 of 68157 (3.25%): added 0, removed 0, resized 2214, moved 645
    [INFO FLW-0122] SLVT share 11.8%
    [INFO FLW-0130] 3862 nets without wires are routed; 2303 clock nets keep their wires
    [INFO FLW-0132] 854 south-edge port nets get the guides of a straight route on M7

Before the repair the round now reads the final report's hold (+8.1 ps at FF, +22.1 ps at SS), where
``top_b0_eco_05`` read +7.9 ps and +14.8 ps on the same kind of database. The 22 ps margin took the repair from
1,075 resized cells (``top_b0_eco_05``, margin 10) to 2,214, and it stopped 0.6 ps short of its margin. The
changed nets' route (04:58 to 07:06, 2 h 8 min, peak 27.4 GB) ended clean::

    violations 24,350  2,530  1,549  315  127  43  28  28  1  1  1  0
    [INFO FLW-0123] router violations after the ECO: 0

Pass 0 took about 50 minutes, against 14,070 violations in ``top_b0_eco_05``.

The second round (``make top-b0-fix``) extracted the routed database in a session of its own and read it::

    [INFO FLW-0170] before the second B0 round, on the first round's extraction: setup SS 1.0 ps (TNS 0.0 ps), hold FF 8.1 ps, hold SS 21.4 ps, slew violations 0
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0171] after the second repair, extracted parasitics with estimates on changed nets: setup SS 10.2 ps (TNS 0.0 ps), hold FF 8.1 ps, hold SS 21.4 ps, slew violations 0
    [INFO FLW-0111] changed standard cells: 4 of 68157 (0.01%): added 0, removed 0, resized 4, moved 3
    [INFO FLW-0130] 8 nets without wires are routed; 2303 clock nets keep their wires

The first round lost 20.4 ps from its estimate to its routed wires (12.2 ps in ``top_b0_eco_05``), and still met
setup at SS by 1.0 ps. The second round's 4 cells took the estimate to +10.2 ps. Its route of the 8 changed nets
(07:22 to 08:24) still walked the whole die: passes 0 and 1 took about 30 minutes each::

    violations 57  5  0
    [INFO DRT-0267] cpu time = 07:47:16, elapsed time = 01:01:36, memory = 24339.76 (MB), peak = 26929.61 (MB)
    [INFO FLW-0123] router violations after the ECO: 0

The final stage (``make top-b0``, to 08:31) extracted the layout and reports, at 1069.5 ps::

    stage 6_final, mode func, clk period 1069.5 ps
    setup SS: WNS 10.2 ps, TNS 0.0 ps
    hold SS: WNS 21.4 ps, TNS 0.0 ps
    hold FF: WNS 8.1 ps, TNS 0.0 ps
    unconstrained endpoints: 0
    standard cells: 68157 (LVT 30503, RVT 29645, SLVT 8009, SLVT share 11.8%)

The second round's estimate held on its routed wires to the tenth of a picosecond. Both rounds together stand at
2,218 cells by their own counts, under the 4% (2,726 cells).

.. list-table::
   :header-rows: 1

   * - Figure at 1069.5 ps
     - Frozen top (``clean_build_01``)
     - ``top_b0_eco_05`` (final)
     - ``top_b0_eco_06`` (final)
   * - Setup WNS at SS
     - -34.9 ps (TNS -5,920.9 ps)
     - -2.4 ps (TNS -7.2 ps)
     - +10.2 ps
   * - Hold WNS at SS, FF
     - +22.1 ps, +8.1 ps
     - n/a, +8.1 ps
     - +21.4 ps, +8.1 ps
   * - Cells changed (own count)
     - n/a
     - 1,075 (1.58%)
     - 2,218 (3.25%)
   * - SLVT share
     - 10.4%
     - 10.6%
     - 11.8%

B0 limits and flat timing on ``top_b0_eco_06`` (b0_checks_01, b0_flat_01)
-------------------------------------------------------------------------

Run after the final stage at 5de4776's scripts (08:31 to 08:45): ``make b0-flat-timing THREADS=3``
(``b0_flat_01``, 7 min), then ``make b0-changes``, ``make b0-insertion`` and ``make b0-slvt`` (``b0_checks_01``).
All pass::

    flat_timing func SS: clock clk period 1069.5 ps
    flat_timing func SS: setup WNS 10.2 ps, TNS 0.0 ps
    flat_timing func SS: hold worst 14.6 ps, TNS 0.0 ps
    flat_timing func SS: insertion 515.7 ps at g_column[5].u_column.block_copy[12]$_DFF_P_/CLK, limit 595 ps
    flat_timing func SS: earliest 407.5 ps at g_column[2].u_column.hold1[0]$_DFF_P_/CLK, mean 461.5 ps
    flat_timing func SS: skew 96.3 ps (trunk to clk_trunk_1/Y shared, 11.8 ps taken back), limit 100 ps
    flat_timing func FF: hold worst 8.1 ps, TNS 0.0 ps
    flat_timing func FF: insertion 358.4 ps at g_column[5].u_column.block_copy[12]$_DFF_P_/CLK, limit 595 ps
    flat_timing func FF: skew 71.6 ps (trunk to clk_trunk_1/Y shared, 7.3 ps taken back), limit 100 ps
    flat_timing shift SS: hold worst 24.0 ps, TNS 0.0 ps
    flat_timing shift FF: hold worst 8.5 ps, TNS 0.0 ps
    flat_timing: PASS
    eco_changes: ctx_bank 103 of 27986 standard cells changed (0.37%, limit 4%): added 0, removed 0, resized or Vt-swapped 103, moved 20
    eco_changes: ctx_cache 2216 of 68157 standard cells changed (3.25%, limit 4%): added 0, removed 0, resized or Vt-swapped 2216, moved 646
    eco_changes: ctx_cache macros moved or changed 0 of 8
    eco_changes: ctx_cache clock nets with other wires 0 of 2303
    eco_changes: PASS
    insertion_change: ctx_bank 217.1 ps frozen, 217.0 ps after the ECO, change -0.1 ps (limit 20 ps)
    insertion_change: ctx_cache 515.5 ps frozen, 515.7 ps after the ECO, change 0.2 ps (limit 20 ps)
    insertion_change: PASS
    figure_slvt: flat 292045 cells, 36033 SLVT, share 12.34%, limit 35%
    figure_slvt: PASS

The project's count against the frozen top is 2,216 cells, two fewer than the rounds' own counts added up (2,214
and 4). The two were not looked into. A cell that both rounds resized would count once against the frozen top.
The shift sessions run at 100 MHz as in the base revision.

Hand-off views of both revisions (handoff_01)
---------------------------------------------

``make handoff`` at 08:48, once the B0 top's views were written (``make top-b0-abstract THREADS=2``, one corner a
session, 3 min). Every stage that it depends on reported "inputs unchanged" (30 stages), so it only copied. It
wrote ``build/handoff/`` (base revision) and ``build/handoff/b0/`` (B0), each with the GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and the func and shift SDC of both levels, and ``b0/eco/`` with the round scripts. The B0
func SDC is the committed one with the B0 period written in, as the make target checks.

B0 top sign-off (signoff_top_b0_01, signoff_top_b0_crossings_01)
-----------------------------------------------------------------

``signoff run signoff/ctx_cache_b0.toml -j 8 --record`` on ``top_b0_eco_06`` from 08:34. Its crossings group
failed::

    FAIL  crossings    6 of 7 items passed, 142 s
            fail unlisted/func: 8 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_port_tx.u_ready_reset.stage2 (clk).

The B0 configuration was written before the stage ports' ready-reset synchronisers went into the RTL, and it never
got their ``[[crossing]]`` entry, which the base configuration has. The entry was copied from it unchanged.
``--only crossings`` then passed (``signoff_top_b0_crossings_01``, 8 of 8 items). The first whole run ended at 09:37 (drc 3,756 s)
with every other group passing::

    SIGNOFF FAIL ctx_cache-b0 (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=46930 ... power_mw=299.04 period_ns=1.0695 setup_slack_ns=0.010167 hold_slack_ns=0.008092 timed_endpoints=67780 ...

It wrote its 18 figures to ``runs/signoff.csv``: setup +10.2 ps, hold +8.1 ps. A whole run with the corrected
configuration has not run, so the B0 top is not signed off.

B0 top round on the layout of the present RTL (top_b0_eco_07)
-------------------------------------------------------------

The round now runs as four stages (``make top-b0-eco-repair``, ``top-b0-eco``, ``top-b0-fix-repair``,
``top-b0-fix``), so that a route that stops on a pin without access routes again without a repair. Its first repair
ran at 4 threads on the base top of ``top_fix_07`` (final report +5.4 ps at 1111 ps) with the partition's B0 views,
beside that top's sign-off, and ended at 22:50::

    [INFO FLW-0120] before the ECO: setup SS -36.1 ps (TNS -6703.5 ps), hold FF 6.0 ps, hold SS 12.5 ps, slew violations 0
    [INFO RSZ-0099] Repairing 766 out of 766 (100.00%) violating endpoints...
    [INFO RSZ-0051] Resized 3100 instances: 2103 up, 5 up match, 0 down, 992 VT
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS 21.4 ps (TNS 0.0 ps), hold FF 6.0 ps, hold SS 12.5 ps, slew violations 0
    [INFO FLW-0111] changed standard cells: 2633 of 68076 (3.87%): added 0, removed 0, resized 2633, moved 857
    [INFO FLW-0122] SLVT share 10.5%
    [INFO FLW-0113] 4173 nets changed, 0 of them lose their wires and are routed again

The frozen top misses by 36.1 ps at 1069.5 ps, where the top of 14fb76c missed by 94.4 ps before its round. The
2,633 resized cells are 3.87% of the top's cells, against 3.25% in ``top_b0_eco_06``; 4% is 2,723 cells, so the
second round has 90 cells left under the limit, counted over both rounds with ``make b0-changes``. The 4,173
changed nets' route (``make top-b0-eco``) had not run when this was written; ``top_b0_eco_06`` routed 3,862 such
nets in 2 h 8 min and lost 20.4 ps of its estimate there.
