==============
Top power grid
==============

Run ``top_grid_01``: the top's power grid rebuilt by ``flow/scripts/pdn_top.tcl`` on a scratch copy of
``top_eco_02``'s routed database, judged by our own drop analysis and by sign-off's ``ir`` check. The top has not
been placed and routed with this grid yet.

Cause
=====

``signoff_top_03`` read 2.50% on VDD and 3.32% on VSS, against the top's 2%. Two faults of the grid added up.

- On VSS the worst place was the spine's lowest row (y = 112.86 um, 20.9 mV). Its ground rail lies 64 nm above
  the edge of the partition grid's 2 um halo, and pdngen put no via stack on it over the partitions' width.
  Between x = 404 and 577 um, where the drop peaked, the rail was joined to the grid only in the channels at
  either end. The VDD rail of the same row, 0.27 um higher, was strapped every 5.4 um. The old grid, built again
  on the top's floorplan database, says so in its log::

      [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (128.8200 um, 112.8680 um) for VSS

- On VDD the eight worst nodes were the partitions' own (13.9 to 15.7 mV), while no top cell dropped more than
  3.8 mV. The sign-off's scripts (``ir/VDD.tcl``) read the database and give each ``ctx_bank`` instance its
  33.9 mW with ``psm::set_inst_power``. The drop analysis sees the partition only through the M6 rectangles of
  its LEF pins (20 on VDD, 21 on VSS). As OpenROAD's PSM builds its network, the instance's supply pin becomes
  one node (reported on M1 near the instance's centre, for example ``u_bank3,VDD,M1,670.8420,263.9190``), tied
  by 1 mOhm to the centre of each pin rectangle. All of the partition's current therefore enters the top's grid
  where its M6 pins cross the partition's vertical centre line. With M7 at a 10.8 um pitch, the nearest M7
  strap of a net stood 0.9 to 5.1 um from that line, and the current ran that far along the 0.288 um M6 pins.

The partition's own grid is not part of this analysis. Its own run holds its drop within its 1%.

Fix
===

``flow/scripts/pdn_top.tcl`` now builds the grid as follows:

- The partition grid's halo is 1 um, half the placement halo, which is unchanged at 2 um in
  ``floorplan_top.tcl``. Every row that cells can use therefore lies outside the grid's halo.
- M7 repeats with the partitions. Its pitch is the partition pitch over 17 (10.554 um for 179.424 um), and its
  offset puts a VSS and a VDD strap astride every partition's centre line, each 0.49 to 0.53 um from it.
- M8 runs at a 5.4 um pitch (1.6 um wide, 1.1 um apart) instead of 10 um, to carry the bump current sideways
  to those straps. The deck's M8 width limit is 2 um (M8.W.5), so wider straps were not an option.
  M9 and the bumps are unchanged, so the sign-off's ``power.sources`` stay as they were. The rebuilt grid
  stage wrote the same 960 VDD and 900 VSS points.

The scratch database
====================

We read ``build/ctx_cache/6_final.odb`` (``top_eco_02``), destroyed every special wire of VDD and VSS and their
block pins, which pdngen draws again at the die's edge for the M8 and M9 straps, and sourced the new
``pdn_top.tcl``. Cells, partitions, fill and signal routing are those of ``top_eco_02``. Signal wires can now
overlap the new straps and vias, so DRC, shorts and routing were not judged on it. Timing was not run.

On the scratch database every standard cell row of the top has both rails joined to M5 at least every 5.4 um
(1,963 rows; the widest gap is 5.4 um), and pdngen removed no via. With the old grid the same count found one
rail over the limit, the spine's lowest VSS rail, with a gap of 178.2 um.

Results
=======

Our own analysis is ``analyze_power_grid`` on each net, with the instance powers of ``signoff_top_03``, the
layer resistances that the sign-off uses, and each ``power.sources`` point as a 1.6 um source on M9. On the old
grid it gave 15.7 mV on VDD and 20.9 mV on VSS, the same as ``signoff_top_03``. Trials on the scratch database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst drop
     - VSS worst drop
   * - Old grid (own analysis, equal to ``signoff_top_03``)
     - 15.7 mV, 2.49%, ``u_bank3``'s node
     - 20.9 mV, 3.32%, spine's lowest row at x = 486 um
   * - 1 um halo and M7 pairs at the centre lines
     - 11.8 mV, 1.87%, ``u_bank1``'s node
     - 13.8 mV, 2.19%, ``u_bank4``'s node (spine's lowest row 4.4 mV)
   * - Both, and M8 at 5.4 um (committed)
     - 9.2 mV, 1.45%, ``u_bank1``'s node
     - 9.2 mV, 1.46%, ``u_bank4``'s node (spine's lowest row 2.4 mV)

A trial of M8 at 5.4 um that kept the old grid's block pins failed the analysis's connectivity check (PSM-0069 on
VDD, with M8 slivers at the east edge), which is why the scratch database drops those pins. pdngen refuses an
M8 strap of 3.2 um (PDN-0107, maximum 2 um).

With the scratch database in place of ``build/ctx_cache/6_final.odb``, sign-off's ``ir`` check was run twice
(``signoff run ... --only ir``). The first run gave each partition 0 W, because our build folder held no
sign-off run of ``ctx_bank`` (total power 20.5 mW against 291.8 mW in ``signoff_top_03``). It still shows the
top's own cells, the spine's lowest row among them, within 3.3 mV on both rails::

    drop/VDD   pass   0.51476 % (at most 2), 3.24 mV at wire30681 (757.242, 8.37)
    drop/VSS   pass   0.50111 % (at most 2), 3.16 mV at wire30681 (757.242, 8.1)

``signoff run signoff/ctx_bank.toml --only power`` then gave the partition 33.914 mW, the figure of
``signoff_top_03``. A repeat of the top's run after it still gave the partitions 0 W (that run's verdict is
PARTIAL) and was stopped after VDD. The second full run therefore read a
trial configuration, kept out of the repository, that includes ``signoff/ctx_cache.toml`` and adds only
``power.macro_mw.ctx_bank = 33.914``. Its total power is 292 mW, as in ``signoff_top_03``::

    drop/VDD   pass   1.4495 % (at most 2), 9.13 mV at u_bank1 (311.994, 263.919)
    drop/VSS   pass   1.4581 % (at most 2), 9.19 mV at u_bank7 (670.842, 57.309)

Both runs ended in FAIL only on ``pending/*``, since nothing failed under the row ``ctx_cache:ir``. The row
stays, because the routed top still has the old grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``signoff_top_03`` (old grid)
     - ``top_grid_01`` (new grid, scratch database)
   * - VDD
     - 2.50%, 15.7 mV at ``u_bank3``'s node
     - 1.45%, 9.13 mV at ``u_bank1``'s node
   * - VSS
     - 3.32%, 20.9 mV on the spine's lowest row at x = 486 um
     - 1.46%, 9.19 mV at ``u_bank7``'s node

Open
====

- ``ctx_cache:ir`` stays on the pending list: the routed top still has the old grid. The top must be placed and
  routed again from ``make top-pdn``, and then signed off whole, with a whole sign-off run of ``ctx_bank`` in the
  same build folder so that the partitions' power is its own.
- The new M8 and M7 have not been through DRC. The widths, spacings and via arrays are those that passed before,
  but M8 at 1.1 um spacing and the new M7 positions are new to the deck.
- M7 straps moved under the south-edge port nets, which cross the south row on M7. Their count over a partition is
  about the same (17 pairs a partition pitch against 16.6), so we expect no loss of M7 tracks, but routing was
  not run.
- The committed grid is shaped to where the drop analysis draws each partition's current. A run with that current
  spread over the partitions' pins was not made.
