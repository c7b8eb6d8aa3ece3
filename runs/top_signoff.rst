=======================
Top sign-off and ECO
=======================

Runs ``signoff_top_02`` (the top's first whole sign-off run with a verdict, on ``top_route_01``), the causes of
its findings, ``top_eco_01`` (stopped) and ``top_eco_02`` (the top's ECO on the routed database), and the sign-off
of the repaired top.

signoff_top_02
==============

``signoff run signoff/ctx_cache.toml -j 8 --record`` on ``top_route_01``'s GDS and database, at commit 80349e4 with
the partition's ``signoff_bank_04`` (SIGNOFF PASS) beside it. It ran to its end in 72 minutes (the DRC alone
71.5 minutes over 535 windows) and wrote its 18 figures to ``runs/signoff.csv``::

    SIGNOFF FAIL ctx_cache (not signed off): 22 passed; failed: routing; open: gatesim, ir, drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, structure, placement, equiv, bench, crossings, grid, coverage, macros, rtl, power,
       parasitics, corners, lvs, exceptions, constrained, sdc, mutants, levels, goals
     - PASS
   * - routing
     - FAIL, 4 of 6: one M4 end-of-line keep-out and spacing marker between VSS and ``net26680`` at
       (550.072, 119.898) um, which the detailed router had not reported
   * - drc
     - 3 of 4: the same place, ``M4.S.1`` (24 nm vertical spacing), two markers; no other marker in a rule that
       stock blocks keep. The deck ran on 535 of the die's 2,673 windows.
   * - gatesim
     - 0 of 24: every test stops in its first cycles on a partition assertion
   * - electrical
     - 7 of 13: slew, 540 pins over 320 ps at SS (263 at TT, 286 at FF), worst 2.4 ns behind one tie cell
   * - slack
     - 30 of 36: setup -114.3 ps at SS (884 endpoints), output setup -43.7 ps (9 outputs), hold -20.6 ps at TT and
       -34.2 ps at FF (57 and 277 endpoints)
   * - clocks
     - 14 of 16: clock slew 102.5 ps at TT against 60 ps at 96 of 14,173 clock pins
   * - ir
     - 0 of 2: 6.11% on VDD and 7.42% on VSS against 2%, fed at the grid's 158 and 160 M9 pin shapes

Causes
======

Gate-level simulation
---------------------

The gate-level runs simulate each partition as its RTL inside the top's netlist, with every register and memory
started from random values or all ones. The partition's assertions are disabled while its reset register is set,
but that register (``reset <= !rst_n``) and the column register that drives the partition's ``rst_n``
(``bank_rst_n <= rst_n``) both start from those values. The partitions' checks are therefore live for the first
one or two clock edges, on random state and on random inputs from the columns, and the first edge stops the run
(``bank_response.sv``, the response credit check, at 1 ns). The partition's own gate-level runs pass (``signoff_bank_04``); there
the bench drives the partition's ``rst_n`` itself. From all ones, a second check fails 80 ns later, once reset has ended: the tag compare's
one-hot check reads the tag SRAM's output before any read has been made, and the SRAM model's output starts as all
ones, so every way seems to hit.

Both are faults of the checks, not of the logic: a partition's outputs are held by the column's reset until the
partition's reset register has been set, and the tag compare is used only for a lookup that follows a read. The
fix arms each partition check once reset has been high at two clock edges in a row, and the one-hot check once the
SRAM has been read since reset. Synthesis sees these as constants (``ifdef SYNTHESIS``).

In a copy of the gate-level build of ``signoff_top_02`` with the changed RTL, the synthesised top netlist passed
``workload``, ``latency``, ``core_reset`` and ``random,seed=1`` from seeds 1, 2 and 3 and from all ones (16 runs);
with the first part of the fix alone, the runs from all ones still failed at 83 ns on the one-hot check. The
partition and top netlists synthesised from the changed RTL equal those of ``bank_final_05`` and ``top_route_01``
apart from Yosys's source-line attributes (compared with the attributes removed), so the routed databases stand for
the changed RTL; an earlier form of the fix, without ``ifdef SYNTHESIS``, changed the partition's netlist by 41 cells
and was dropped. That form, with the arming registers under ``ifdef SYNTHESIS`` apart from the checks, also failed
sign-off's ``design`` check (``rtl/tool_switches``: an ``ifdef`` on a tool is allowed around assertions only); the
registers and the checks now stand together under one ``ifndef SYNTHESIS``.

``signoff_bank_05`` is ``signoff run signoff/ctx_bank.toml -j 6 --record`` on ``bank_final_05``'s layout with the
changed RTL (commit 6800a2e): SIGNOFF PASS, 27 groups passed, in 13 minutes, with the same figures as
``signoff_bank_04``. A run of gatesim alone on the top (``--only gatesim``, on ``top_route_01``'s netlists with the
changed RTL, in a separate build folder) passed 24 of 24.

Slew
----

One ``TIELOx1`` in the west end (``_70315_``) drives the 34 constant AXI outputs' buffers along the spine, with
2.4 ns of slew at their inputs. The other slew misses are on nets that the global route's repair left.

Clock slew at TT
----------------

The 96 clock pins over 60 ps at TT sit on nine leaf nets of the top's tree, each a ``BUFx12`` driving about 30
sinks spread 50 to 90 um along the spine (for example ``clknet_leaf_1_clk_free_root_net``: 30 sinks from x = 322.5
to 408.5 um, 35 ps at the driver, 104.8 ps at the farthest sink).

IR drop
-------

The top's power grid stage writes each bump as feed points on its rail's M9 straps
(``build/ctx_cache/reports/power_sources.toml``), but the sign-off configuration had never been given them, so the
drop was computed from the grid's pins at the die's edge. The configuration now holds a generated copy of those
points (``scripts/power_sources.py``, checked by ``make signoff-top``). ``signoff run --only ir`` on the same
layout with the bump feed points (``build/signoff/ctx_cache_ir``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Fed at the grid's pins (signoff_top_02)
     - Fed at the bumps
     - Worst place with the bumps
   * - VDD
     - 6.11%, 38.5 mV
     - 2.50%, 15.7 mV
     - the node of ``u_bank3``
   * - VSS
     - 7.42%, 46.8 mV
     - 3.37%, 21.2 mV
     - the spine's lowest row, x = 420 to 560 um

Both still miss the top's 2%. Read from the run's voltage files:

- The drop analysis draws each partition's power (33.9 mW, from its own run) at a single node: each partition
  has one row in the voltage file, and those eight nodes are the worst on VDD (13.9 to 15.7 mV), while no top cell
  drops more than 3.8 mV on VDD. The partition's own grid is not seen here; its own run holds its drop within 1%.
- On VSS, the spine's lowest row of cells has its ground rail (M1 and M2 at y = 112.86 um) joined to the grid only
  near x = 401 um and x = 579 um: the M5 straps of the spine start at y = 113.38 um on VSS, above that rail, so no
  via stack reaches it in between, and the drop along it rises to 21.2 mV, against 2.5 mV on the row above. The
  VDD straps start at 113.07 um and reach their rail. The fix is in the top's power grid (straps that reach the
  spine's edge rail), which needs the top to be placed and routed again.
