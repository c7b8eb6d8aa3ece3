=========================
Partition routing and ECO
=========================

Runs ``bank_grt_03``, ``bank_final_03`` to ``bank_final_05`` and ``bank_eco_03``, from ``bank_cts_03``'s database.

Routing
=======

Global route at a layer adjustment of 0.20 had no overflow (M2 30.7%, M4 27.7%, M6 22.0% used). The repair on
the routed wires left setup at +2.0 ps and hold at FF at -6.1 ps (TNS -68.2 ps). Detailed routing converged in
four passes to no violation::

    [INFO DRT-0199]   Number of violations = 9317.
    [INFO DRT-0199]   Number of violations = 1295.
    [INFO DRT-0199]   Number of violations = 1001.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 0.

The first pass left 2,970 end-of-line keep-out markers on M2, most of them under the pin row of the spine edge.
The final stage extracted the layout and wrote the GDS. With extracted parasitics the partition missed setup by
25.4 ps (TNS -431.3 ps), on the lookup path from the lock table's pin bits to the PLRU bits, and hold at FF by
16.4 ps (TNS -1,025 ps), on the fill and write buffers into SRAM 0's data pins, whose hold time is 50 ps::

    Startpoint: u_lock_table.pinned[25]$_SDFF_PP0_
    Endpoint: u_tags.plru[41][2]$_DFFE_PP_
    Startpoint: u_data.g_fill_beat[0].u_beat.q[8]$_DFF_P_
    Endpoint: u_data.g_ram[0].u_data_ram.u_macro
                                 -16.4   slack (VIOLATED)

ECO on the routed database
==========================

``flow/scripts/eco.tcl`` reads the routed database, extracts it, repairs hold and then setup, legalises the new
and resized cells with the others locked, and routes again. The first versions kept the wires of the unchanged
nets and asked the router for the changed ones alone. With the guides of all 26,000 nets left in place it reported
363,780 violations at 40% of its first pass, and with only the changed nets' guides 373,377 at 30%
(``bank_eco_03``). The stage now destroys every signal wire and has the detailed router route the whole partition.

Two ways of doing that were run from the same routed database, rebuilt on a new machine from the committed flow
(placement, tree and global route repeated ``bank_place_03`` to ``bank_grt_03`` to the picosecond):

- ``bank_final_04``: hold repaired with a 10 ps margin, setup without one, and a fresh global route of every
  net. The repair's own estimate was +2.2 ps setup and +10.0 ps hold, but the routed partition missed by
  17.0 ps setup (the same lookup path, now from ``u_lock_table.s1_set_match``) and 4.5 ps hold at FF, since every
  net took a new route.
- ``bank_final_05``: a 10 ps margin for setup as well, and an incremental global route that updates the guides of
  the changed nets only, so that the other nets follow their old guides. The router converged to no violation in
  six passes, about 20 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_final_03 (no ECO)
     - bank_final_04
     - bank_final_05
   * - Setup WNS at SS
     - -25.4 ps
     - -17.0 ps
     - +10.0 ps
   * - Hold WNS at SS and FF
     - n/a, -16.4 ps
     - +9.4, -4.5 ps
     - +17.5, +6.4 ps
   * - Hold buffers added by the ECO
     - 0
     - 2,262
     - 2,262
   * - Standard cells
     - 25,632
     - 27,894
     - 27,894
   * - Router violations
     - 0
     - 0
     - 0

The hold margin costs 2,262 buffers, against 243 endpoints that failed without it. We kept it because hold
inside the partition can read worse in flat timing across the hierarchy than in the partition's own, and that
run is still to come. With the ECO, the clock tree's insertion is 226.1 ps and its spread 33.9 ps at SS
(``make clock-spread-bank``), still over the 30 ps share.

Sign-off
========

``signoff_bank_03`` is the whole ``signoff run signoff/ctx_bank.toml --record`` on ``bank_final_05``. Every check
passed or had nothing to judge, except slack, which failed only because its row in the pending list had
nothing left to excuse. Its worst figures::

    setup/func/SS   0.010029 ns  u_lock_table.pending_valid to u_lock_table.issue[31]
    hold/func/TT    0.012389 ns  req_handle[9] to u_input_queue.entry[0][34]
    hold/func/FF    0.006422 ns  u_data.g_write_beat[0].u_beat.q[97] to SRAM 0 wd_in[97]

The row was removed and the run repeated as ``signoff_bank_04``, which ended in SIGNOFF PASS (27 checks passed, the rest with nothing to judge). The scan flush of the repaired netlist passes through its four chains (4,821 flops).

``signoff_bank_02`` was the same run on ``bank_final_03``: 25 checks passed, and slack (setup -25.4 ps at SS,
hold -16.4 ps at FF and -2.2 ps at TT) and the partition's own mutant score (24 of 30 against 85%) failed. The
run before it (``signoff_bank_01``) also failed gate-level simulation, where every run stopped on an assertion in
the first cycle because the reset synchronizers started from random values and saw no falling edge of the reset,
and the equivalence and RTL checks, because the scan inserted after synthesis was not yet declared
(``[[inserted]]``).
