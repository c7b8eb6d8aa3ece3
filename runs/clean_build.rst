=======================================
Build from an empty build folder (2026)
=======================================

Every database of the project was built again from committed files into an empty build folder on a new machine of
the same kind, at commit 8b41312 (the netlist freeze of commit 14fb76c with the top's synthesis report made a stage
of its own, and the B0 top round's setup margin raised to 22 ps). The run is ``clean_build_01``. Each stage ran
through ``make`` at the thread count of its recorded run: 8 threads for every stage of the base revision, 4 for the
partition's B0 round. The aim is to show that the frozen databases rebuild from the repository alone, and to judge
each stage against the figures recorded when it was first run.

Partition, base revision
========================

``make bank-abstract THREADS=8``, from synthesis to the views, 63 min in all (17:50 to 18:54). The detailed route
took 22 min 56 s (peak 13.7 GB), the ECO's route from fresh guides 23 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded (bank_final_08)
     - clean_build_01
   * - Synthesized standard cells
     - 22,136
     - 22,136 (22,141 in Yosys's count, which takes in the five SRAMs)
   * - Delay buffers in the tree
     - 198
     - 198
   * - Before the ECO
     - setup SS -15.1 ps, hold FF -10.2 ps
     - setup SS -15.1 ps, hold FF -10.2 ps
   * - ECO hold buffers
     - 2,348 and 286
     - 2,348 and 286
   * - After the repair (estimate)
     - setup SS 13.4 ps, hold FF 9.9 ps
     - setup SS 13.4 ps, hold FF 9.9 ps
   * - Router violations after the ECO
     - 0
     - 0
   * - Final report
     - setup +10.0 ps at SS, hold +5.0 ps at FF, 27,986 cells
     - setup +10.0 ps at SS, hold +12.8 ps at SS, +5.0 ps at FF, 27,986 cells (SLVT 12.3%)

The final report of the rebuilt partition::

    stage 6_final, mode func, clk period 1111 ps
    setup SS: WNS 10.0 ps, TNS 0.0 ps
    hold SS: WNS 12.8 ps, TNS 0.0 ps
    hold FF: WNS 5.0 ps, TNS 0.0 ps
    unconstrained endpoints: 0
    standard cells: 27986 (LVT 7034, RVT 17513, SLVT 3439, SLVT share 12.3%)

``make signoff-bank THREADS=4`` on the rebuilt partition (``signoff_bank_10``, 24 min)::

    PASS  slack        36 of 36 items passed, 407 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=22136 die_area_um2=17820 core_area_um2=17233 cell_area_um2=3984.9 wire_length_um=2.2871e+05 power_mw=33.427 period_ns=1.111 setup_slack_ns=0.010007 hold_slack_ns=0.005366 timed_endpoints=20968 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group compares the run's figures with those that ``signoff_bank_09`` wrote to ``runs/signoff.csv`` and
passes on all 19.

Partition, B0 round
===================

``make bank-b0-abstract THREADS=4`` on the rebuilt partition, at 8b41312::

    [INFO FLW-0120] before the ECO: setup SS -31.5 ps (TNS -1365.8 ps), hold FF 8.5 ps, hold SS 12.8 ps
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS 16.7 ps (TNS 0.0 ps), hold FF 8.5 ps, hold SS 12.8 ps
    [INFO FLW-0111] changed standard cells: 103 of 27986 (0.37%): added 0, removed 0, resized 103, moved 20
    [INFO FLW-0122] SLVT share 12.5%

These are the figures of ``bank_b0_eco_03``.

The round was run again at 5de4776 (``bank_b0_eco_04``, 4 threads, 02:00 to 02:25 with the views), once the B0
rounds read the SDC again after the SPEF (see the B0 ECO record). Its hold reading before the repair is now that of
the final report, and the repair came out the same::

    [INFO FLW-0120] before the ECO: setup SS -31.5 ps (TNS -1365.8 ps), hold FF 5.0 ps, hold SS 12.8 ps
    [INFO FLW-0121] after the repair, frozen parasitics with estimates on changed nets: setup SS 16.7 ps (TNS 0.0 ps), hold FF 5.0 ps, hold SS 12.8 ps
    [INFO FLW-0111] changed standard cells: 103 of 27986 (0.37%): added 0, removed 0, resized 103, moved 20
    [INFO FLW-0123] router violations after the ECO: 0

Its final report at 1069.5 ps: setup +24.2 ps at SS, hold +12.6 ps at SS and +5.0 ps at FF, 27,986 cells, SLVT
share 12.5%. ``signoff run signoff/ctx_bank_b0.toml -j 4 --record`` on it (``signoff_bank_b0_05``, 17 min)::

    SIGNOFF PASS ctx_bank-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the same 17 figures to ``runs/signoff.csv`` as ``signoff_bank_b0_04`` (the file did not change): setup
+24.2 ps, hold +5.6 ps, 22,136 synthesized cells, 34.1 mW.

The B0 limits of the partition, from the two scripts that ``make b0-changes`` and ``make b0-insertion`` run first
(``b0_checks_bank_01``, by hand on the partition alone, since the B0 top was still routing)::

    eco_changes: ctx_bank 103 of 27986 standard cells changed (0.37%, limit 4%): added 0, removed 0, resized or Vt-swapped 103, moved 20
    eco_changes: ctx_bank macros moved or changed 0 of 5
    eco_changes: ctx_bank clock nets with other wires 0 of 782
    eco_changes: PASS
    insertion_change: ctx_bank 217.1 ps frozen, 217.0 ps after the ECO, change -0.1 ps (limit 20 ps)
    insertion_change: PASS

Release runs of the partition
=============================

``signoff run --release`` (the release bars, under which nothing may be open) on both partition configurations,
4 jobs each, with their own output folders:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration and database
     - Verdict
   * - ``release_bank_01``
     - ``signoff/ctx_bank.toml`` on the rebuilt partition (02:42 to 03:01)
     - SIGNOFF PASS ctx_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``release_bank_b0_01``
     - ``signoff/ctx_bank_b0.toml`` on ``bank_b0_eco_04`` (03:01 to 03:20)
     - SIGNOFF PASS ctx_bank-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

In both, the record group compared the run's figures with ``runs/signoff.csv`` and passed on all 19.

Top, base revision
==================

``make top-final THREADS=8`` started at 18:54, once the partition's views were written. The top's synthesis ran
beside the partition's build (67 s). Each stage's final report against its recorded run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Recorded
     - clean_build_01
   * - Synthesis (``top_synth_07``)
     - setup +302.5 ps, hold -18.3 ps at FF, 46,930 cells
     - setup +302.5 ps, hold -17.1 ps at FF, 46,930 cells
   * - Placement (``top_place_11``)
     - setup -3.2 ps (TNS -36.1 ps), hold -10.1 ps at FF, 65,703 cells
     - setup -3.2 ps (TNS -36.1 ps), hold -10.1 ps at FF, 65,703 cells
   * - Clock tree (``top_cts_18``)
     - setup +0.1 ps, hold +6.5 ps at FF, 66,053 cells
     - setup +0.1 ps, hold +6.5 ps at FF, 66,053 cells

The synthesis netlist has the same cell count and setup slack. Its report's hold at FF differs by 1.2 ps. That
report times the netlist on the partition views present when it runs, and its record does not say which views
those were; the cause was not looked into further. The placement, which reads the same netlist and the rebuilt
views, gives the recorded figures to the tenth of a picosecond, and so does the clock tree stage.

Global route (``top_grt_17``): setup -41.0 ps (TNS -191.8 ps), hold -7.8 ps at FF, 67,116 cells, as recorded.

The detailed route (stage ``5_route``, 20:26 to 22:37) gave the router violations of ``top_route_03`` after every
pass, and ended clean in 2 h 11 min of detailed routing (2 h 22 min recorded, peak 27.8 GB against 27.3 GB)::

    pass         0       1      2      3    4   5  6  7  8  9
    violations 44,141  11,151  9,553  1,076  167  70  9  4  4  0
    [INFO DRT-0267] cpu time = 15:29:26, elapsed time = 02:10:57, memory = 21899.52 (MB), peak = 27804.72 (MB)
    [INFO FLW-0052] router violations: 0

The first ECO stage's extraction and repair on it (22:38 to 22:44) are those of ``top_eco_05``::

    [INFO FLW-0090] before the top ECO: setup SS -72.9 ps, hold TT -9.7 ps, hold FF -18.3 ps, slew violations 183
    [INFO FLW-0098] 94 delay buffers in front of 62 early leaves, floor 417.4 ps early
    [INFO FLW-0111] changed standard cells: 1121 of 67116 (1.67%): added 567, removed 4, resized 550, moved 75
    [INFO FLW-0092] after the repair, on extracted and estimated parasitics: setup SS 10.0 ps, hold TT 13.3 ps, hold FF 5.1 ps, slew violations 59
    [INFO FLW-0130] 68208 nets lose their wires and are routed again from their guides
    [INFO FLW-0132] 854 south-edge port nets get the guides of a straight route on M7

Its full route from guides (3 h 16 min in ``top_eco_05``) ran from 22:45 to 01:32, 2 h 47 min, with the router
violations of ``top_eco_05`` after every pass::

    violations 55,346  13,092  10,001  1,174  323  156  58  9  9  0
    [INFO FLW-0094] router violations after the top ECO: 0

The session that ran it ended at about 01:37, after the route session had written ``5_3_eco.odb`` (01:32, its
last command) and before ``make`` wrote the stage's digest. In the next session the database was read back whole
(407,734 instances, 70,313 of its 70,321 nets with wires), the digest was written by hand from the stage's inputs
with the formula of the stage runner, and ``make top-final THREADS=8`` went on from the second ECO (01:58 to
04:51). Each stage gave the lines of its record:

.. list-table::
   :header-rows: 1

   * - Stage
     - Recorded
     - clean_build_01
   * - Second ECO (``top_fix_01``)
     - 244 cells changed (223 added, 21 resized), estimate setup +5.0 ps, hold +5.0 ps at FF; router violations
       2,720 222 167 13 6 1 1 0 in 65 min
     - the same lines and violations; 1 h 8 min
   * - Third ECO (``top_fix_02``)
     - 256 cells changed (252 hold buffers), estimate setup +6.7 ps, hold +8.0 ps at FF; router violations
       522 149 126 12 0 in 50 min
     - the same lines and violations; 1 h 11 min
   * - Final report (``top_fix_02``)
     - setup +6.6 ps at SS, hold +22.1 ps at SS and +8.1 ps at FF, 68,157 cells, SLVT 10.4%
     - setup +6.6 ps at SS, hold +22.1 ps at SS and +8.1 ps at FF, 68,157 cells, SLVT 10.4%

The two routes took longer than recorded. Other runs shared the machine with them: the partition's B0 round
and its sign-off, a smoke run and CI.

Top, base revision: project scripts and views
=============================================

On the rebuilt final database, after ``make top-final`` (04:51 to 05:27, 2 threads each):

- ``make scan-flush-top``: ``scan_flush: PASS, 44 chains, 53,706 flops`` (shift simulated in 669 s).
- ``make top-abstract THREADS=2``: the top's LEF and one Liberty view a corner, each corner in a session of its own
  (4 min in all). The first output pin's clock-to-output, ``ack_req_ready``, starts at 819.3 ps at SS, 639.4 ps at
  TT and 538.1 ps at FF, so each view carries its own corner's delays.
- ``make flat-timing THREADS=2`` (13 min, all four sessions) gives the figures of ``top_fix_02``::

      flat_timing func SS: setup WNS 6.6 ps, TNS 0.0 ps
      flat_timing func SS: hold worst 14.8 ps, TNS 0.0 ps
      flat_timing func SS: insertion 515.5 ps at g_column[5].u_column.block_copy[12]$_DFF_P_/CLK, limit 595 ps
      flat_timing func SS: earliest 407.5 ps at g_column[2].u_column.hold1[0]$_DFF_P_/CLK, mean 461.2 ps
      flat_timing func SS: skew 96.2 ps (trunk to clk_trunk_1/Y shared, 11.8 ps taken back), limit 100 ps
      flat_timing func FF: hold worst 8.1 ps, TNS 0.0 ps
      flat_timing func FF: insertion 358.2 ps at g_column[5].u_column.block_copy[12]$_DFF_P_/CLK, limit 595 ps
      flat_timing func FF: skew 71.6 ps (trunk to clk_trunk_1/Y shared, 7.3 ps taken back), limit 100 ps
      flat_timing shift SS: hold worst 24.1 ps, TNS 0.0 ps
      flat_timing shift FF: hold worst 8.5 ps, TNS 0.0 ps
      flat_timing: PASS

- ``make figures THREADS=2``: each figure passes and each bad input fails as it should::

      clock_spread: insertion 217.1 ps (share 240 ps), spread 21.5 ps (share 30 ps)
      figure_slvt: flat 292045 cells, 34590 SLVT, share 11.84%, limit 35%
      figure_utilization: starting utilization 53.00%, target 53% +- 1
      figure_channels: 6 channels, widest 11.92 um, limit 12 um

The whole sign-off of the top in this session (``signoff run signoff/ctx_cache.toml --release``) first stopped at
once, since ``--release`` and ``--record`` may not be combined (SIGNOFF ERROR: "CI and releases compare figures
with the record"). A second start at 5 jobs, beside the B0 top's route, was stopped by hand at 05:36 with 4 GB of
memory left, so that the router was not put at risk. It was started again at 2 jobs.

Time of the whole chain
=======================

At 8 threads on this machine the partition takes about an hour, and the top from synthesis to the first ECO's
repair 3 h 50 min. With the recorded times of the later stages (the first ECO's full route 3 h 16 min, the second
ECO's route 65 min, the third's 50 min, the final stage and a whole sign-off of the top of about an hour), the
base revision takes about 10 h, and the B0 top round (its route 1 h 15 min in ``top_b0_eco_05``) and its sign-off
about 2 h more. ``make signoff`` from an empty build folder therefore does not fit in one working session; the
chain is built through ``make``, stage by stage, and a stage whose inputs have not changed is not run again.
