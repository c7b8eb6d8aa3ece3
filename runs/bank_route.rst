=========================
Partition routing and ECO
=========================

Runs ``bank_grt_03``, ``bank_final_03`` and ``bank_eco_03``, from ``bank_cts_03``'s database.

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

``flow/scripts/eco.tcl`` reads the routed database, extracts it, repairs hold (5 ps margin) and then setup, and
routes the changed nets again. Two things had to be learned on the way:

- Legalising after the repair moved routed cells. The untouched cells are now locked around
  ``detailed_placement``, and every net of a new, resized or moved cell loses its wires.
- The detailed router routes every net that has guides, over the wires it already has. With the guides of all
  26,000 nets left in place it reported 363,780 violations at 40% of its first pass and was stopped. Only the nets
  without wires now keep their guides.

The ECO stage as committed (``flow/scripts/eco.tcl``, run ``bank_eco_03``) cleared the guides of every net that
kept its wires, and the router still reported 373,377 violations at 30% of its first pass, so the cause is not
the guides alone. The stage stays out of the chain to the final database until it routes the repaired nets alone.

Sign-off
========

``signoff_bank_02`` is the whole ``signoff run signoff/ctx_bank.toml --record`` on ``bank_final_03``: 25 checks
pass, including DRC, LVS, IR drop, equivalence, gate-level simulation (24 runs), crossings and clocks, and two fail,
both on the pending list:

- slack: setup -25.4 ps at SS (44 endpoints, TNS -431 ps), hold -16.4 ps at FF (243 endpoints) and -2.2 ps at TT.
- mutants: 24 of 30 caught on the partition's own sample, against 85%.

Its figures are in ``runs/signoff.csv``, which the command writes with ``--record``. The run before it
(``signoff_bank_01``) also failed gate-level simulation, where every run stopped on an assertion in the first cycle
because the reset synchronizers started from random values and saw no falling edge of the reset, and the
equivalence and RTL checks, because the scan inserted after synthesis was not yet declared (``[[inserted]]``).
