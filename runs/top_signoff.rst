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

Top ECO
=======

``flow/scripts/eco_top.tcl`` is the top's ECO stage (``make top-eco``, stage ``5_3_eco``), and the final stage now
takes its database. On ``top_route_01``'s routed database it extracts the wires and reads them at each corner,
takes the fill out, and then:

1. splits each clock leaf net whose worst sink slew passes 55 ps at any corner in two by the sinks' x, each half
   behind a new buffer of the leaf's master at its centroid (16 leaves);
2. gives each load of the two tie cells a tie cell of its own (``repair_tie_fanout``: 33 ``TIELOx1`` and 46
   ``TIEHIx1``);
3. repairs slew and capacitance (``repair_design``), then hold with a 5 ps margin, then setup with a 10 ps margin
   and the global route's settings (no gate cloning, no buffer removal);
4. legalises the new and resized cells with every other cell locked, destroys every signal wire, updates the
   guides of the changed nets only, puts the fill back and routes the whole top again.

``top_eco_01`` ran the same stage without the clock leaf split and with a 10 ps hold margin: 3,297 hold buffers for
2,998 endpoints. It was stopped at the start of detailed routing, and two trials of the repair on the same database
(one thread each, no routing) then compared the hold margins and setup settings: a 5 ps margin took 953 buffers and
left the same worst hold slack, and allowing gate cloning changed nothing (both -62.2 ps after repair).
``top_eco_02`` is the stage as committed, on eight threads.

On the extracted wires of the unchanged nets and the global route's estimate of the changed ones, the repair
reported:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold TT
     - Hold FF
     - Slew violations (flow's count)
   * - before
     - -114.3 ps
     - -20.6 ps
     - -34.2 ps
     - 551
   * - clock leaves split
     - -114.3 ps
     - -22.2 ps
     - -35.0 ps
     - 551
   * - tie cells and ``repair_design``
     - -114.3 ps
     - -22.2 ps
     - -35.0 ps
     - 181
   * - hold and setup repair
     - -62.2 ps
     - -6.2 ps
     - -17.6 ps
     - 181

After the repair the request select paths into the column request registers meet (+10.3 ps next worst); the
worst setup path is the AXI read valid into the miss queue's slot gate and its clone, which the clock tree built
apart from it (-62.2 ps: 580 ps of input delay, then four buffers of wire to the clone), the port path into a clock
gate enable that a registered enable would remove. Hold misses are on the receive port's input paths into its
entry registers (``rx_req_data[33]`` into ``u_port_rx.g_entry[4].stored[34]``, -17.6 ps at FF), which the repair
left within its iteration bound, and one scan path. The remaining slew misses are high-fanout selects in the
columns that ``repair_design`` leaves, for example a ``BUFx10`` driving 86 inputs of ``g_column[4]``'s taken data
(401 ps at the far loads); a run of ``repair_design -verbose`` alone on the database found 200 violations and
buffered 135 nets without reaching these.

The router converged in ten passes (six and four on stubborn tiles) to no violation, in 2 h 53 min on eight threads
(19 h 29 min of CPU, 30.3 GB at its peak)::

    pass           0       1       2     3    4   5   6   7   8   9
    violations 39,771   9,077   7,665   582   50   7   5   4   4   0

The ECO stage started before the assertion change was committed. The final stage was then run by itself
(``make top-final -o top-eco -o bank-final``), since its own inputs do not include the RTL while every stage from
synthesis does: in this build folder the earlier stages' digests still hold the RTL before commit 6800a2e, and the
next ``make`` reruns every stage of both levels from synthesis, on netlists that differ only in their source-line
attributes.

The final stage (``flow/scripts/final.tcl``, extraction and GDS) on the repaired database, in functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_01
     - top_eco_02
   * - Setup WNS and TNS at SS
     - -114.3 ps, -39,730.4 ps
     - -61.2 ps, -369.7 ps
   * - Hold WNS at SS and FF
     - +0.8 ps; -34.2 ps
     - -5.1 ps; -12.6 ps (TNS -107.2 ps)
   * - Router violations
     - 0
     - 0
   * - Cells (standard, without fill)
     - 64,705
     - 65,793 (SLVT 9.0%, 79 tie cells)
   * - Top registers' clock latency at SS
     - 262.2 ps to 580.5 ps
     - 262.8 ps to 596.6 ps

Setup on the routed wires: -61.2 ps on the AXI read valid into the slot gate's clone (as after the repair), then
-27.0 ps on the receive and acknowledge ports' request select into column 7's request register (``u_port_rx.
read_select[3]`` to ``g_column[7].u_column.bank_req_data[98]``), which the repair's estimate had at +10.3 ps. The
clock leaf split added a stage to the latest column registers: the top's latest clock arrival moved from 580.5 ps to
596.6 ps.

Sign-off groups on top_eco_02
-----------------------------

``signoff run --only structure,slack,clocks,electrical,routing,parasitics -j 8`` (``--out
build/signoff/ctx_cache_quick``), stopped in its routing group once the whole run below was started:

.. list-table::
   :header-rows: 1

   * - Group
     - signoff_top_02 (top_route_01)
     - top_eco_02
   * - slack
     - setup -114.3 ps (884 endpoints), output -43.7 ps, hold -20.6 ps TT, -34.2 ps FF (277 endpoints)
     - setup -59.8 ps (52 endpoints, 360.8 ps in all), output -5.6 ps (1 output), hold -5.1 ps SS, -7.1 ps TT,
       -12.6 ps FF (34 endpoints)
   * - electrical
     - 540 pins over 320 ps at SS, worst 2.4 ns
     - 248 pins at SS (95 at TT, 128 at FF), worst 407.7 ps
   * - clocks
     - clock slew 102.5 ps at TT at 96 pins
     - clock slew passes; port register skew 69.1 ps against 55.6 ps at SS at 18 of 5,898 port registers
       (``u_port_ack``'s age registers, 69.1 ps after the ports' mean), 2 at TT and FF
   * - structure, parasitics
     - PASS
     - PASS

The port skew is the ECO's own: the split leaves' halves got one stage more, and some of the acknowledge port's
registers sit on them. Splitting without adding a stage to a whole leaf (a buffer for the far half only, or
sizing), or the port budget's registers left out of the split, is the next step.

Flat timing and scan flush on top_eco_02
----------------------------------------

``scripts/flat_timing.sh`` (the four sessions in two parallel runs of two threads) on the final netlists and
parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Across the boundary (setup, hold)
     - Insertion, skew
   * - func SS
     - -45.1 ps
     - -5.8 ps
     - +19.2 ps, +17.0 ps
     - 596.6 ps, 193.3 ps
   * - func FF
     - +76.4 ps
     - -12.6 ps
     - +234.4 ps, +4.4 ps
     - 416.4 ps, 133.5 ps
   * - shift SS
     - +863.6 ps
     - +9.6 ps
     - +8,909.8 ps, +60.1 ps
     - not measured
   * - shift FF
     - +925.0 ps
     - -5.0 ps
     - +9,171.2 ps, +5.8 ps
     - not measured

Flat setup at SS (-45.1 ps) reads better than the top on the partition's Liberty views (-61.2 ps). Insertion is now
1.6 ps over its 595 ps limit, at ``g_column[5]``'s response credit register behind a split leaf, and skew
193.3 ps against 100 ps. No path across the partition boundary fails.

``make scan-flush-top`` shifted a pattern through all 43 chains of the routed netlists (the top's 11 after its ECO
and the partitions' 32, 52,734 flops) in 468 s: PASS. ``make top-abstract`` wrote the top's LEF and its Liberty
views at SS, TT and FF from the repaired layout and its parasitics, each corner in a session of its own.

signoff_top_03
==============

``signoff run signoff/ctx_cache.toml -j 12 --record`` on ``top_eco_02``'s GDS and database, at commit 83171aa with
the bump feed points checked (``scripts/power_sources.py --check``) and ``signoff_bank_05`` (SIGNOFF PASS, same RTL
and partition GDS) beside it. It ran to its end in about 40 minutes (the DRC 2,362 s into the run) and wrote its
figures to ``runs/signoff.csv``::

    SIGNOFF OPEN ctx_cache (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

Every group that it leaves open stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, equiv, structure, bench, placement, crossings, coverage, grid, rtl, macros, parasitics,
       corners, gatesim (24 of 24), power, lvs, mutants, constrained, exceptions, sdc, routing, drc, levels, goals
     - PASS
   * - slack
     - 28 of 36: setup -59.8 ps at SS (``axi_rvalid`` into the slot gate's clone, 52 endpoints), output -5.6 ps
       (``ack_req_ready``), hold -5.1 ps at SS, -7.1 ps at TT, -12.6 ps at FF (34 endpoints, scan paths)
   * - electrical
     - 7 of 13: slew, 248 pins at SS, 95 at TT, 128 at FF, worst 407.7 ps
   * - clocks
     - 13 of 16: port register skew 69.1 ps at SS (18 registers), 61.2 ps at TT and 57.5 ps at FF (2 each), against
       55.6 ps
   * - ir
     - 0 of 2: 2.50% on VDD (15.7 mV at ``u_bank3``'s node), 3.32% on VSS (20.9 mV on the spine's lowest row),
       against 2%

The router's checker and the DRC deck (535 of 2,673 windows) find no marker on the repaired top: the M4 spacing
marker of ``signoff_top_02`` went with the routing again.

Sign-off of the top on the present RTL (signoff_top_07)
-------------------------------------------------------

``signoff run signoff/ctx_cache.toml -j 8 --record --out build/signoff/ctx_cache`` on ``top_fix_07`` from 21:52,
beside ``make top-abstract``, ``make scan-flush-top`` and the B0 top round's repair. By 23:53 every group but the
DRC had ended, and each passed: lock, size, design, structure, crossings, bench, equiv, placement, coverage, grid,
macros, rtl, gatesim, power, parasitics, electrical (13 of 13, with the split port wire), slack (36 of 36), corners,
mutants, lvs, ir, exceptions, clocks (16 of 16), constrained, sdc and routing; frozen, rebuilt and antenna were not
applicable. The DRC ended at 00:09 (8,228 s) and failed on one marker::

    FAIL  drc          3 of 4 items passed, 8228 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (326.27, 157.31) in ctx_cache; stock blocks have none
    SIGNOFF FAIL ctx_cache (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

It is the kind of marker that the third ECO's listed nets are for (flow/ctx_cache/fix2_listed_nets.txt): on the
top of 14fb76c, one such marker stood between the router's VIA12 and an ICG pin's own V1 cut. The net at this
marker was not read when this was written. The run wrote its 18 figures to runs/signoff.csv. The top is not
signed off. ``make
scan-flush-top`` passed on the same netlist (44 chains, 53,710 flops, shift simulated in 1,542 s), and ``make
top-abstract`` wrote the top's views.
