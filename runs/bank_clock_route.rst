=====================================
Partition clock tree and global route
=====================================

Runs ``bank_cts_01`` and ``bank_grt_01``, from ``bank_place_02``'s database. The SRAMs' clock pins come off
``clk`` before the tree and are joined to the nearest register leaf after it. The tree is built with
``BUFx12_ASAP7_75t_SL``, clock wires estimated on M5, then the SDC is read again with the tree built, setup is
repaired at SS and hold at every corner with a 5 ps margin. Global route uses M2 to M6.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - Setup WNS at SS
     - +10.3 ps
     - -2.2 ps
   * - Hold WNS at FF
     - +1.5 ps
     - +1.2 ps
   * - Insertion at SS, min to max
     - 212.9 to 287.7 ps
     - 218.9 to 291.9 ps
   * - Skew at SS
     - 74.8 ps
     - 73.0 ps
   * - Overflow
     - n/a
     - 0 on every layer
   * - Cells
     - 26,409
     - 27,271

From the tree report::

    212.9         network latency u_data.g_fill_beat[3].u_beat.q[94]$_DFF_P_/CLK
            287.7 network latency req_credit$_SDFF_PP0_/CLK
    ---------------
    212.9   287.7 latency
             74.8 skew

Diagnosis
=========

- The tree misses its budget: 288 ps of insertion inside the partition against 240 ps, and 75 ps of skew against
  30 ps. The tree builder treats the 21 clock gates as a separate tree and adds delay buffers (about 48 ps at SS)
  above the register tree, so the free registers come late. LVT buffers (241 to 337 ps, 96 ps of skew), no level
  balancing (no change) and no insertion delay (202 ps of skew) were each tried on a scratch copy and did not help.
- Hold repair added 3,367 buffers after the tree and 665 more at global route, mostly on the fill and write buffers
  and the data SRAMs' pins, whose hold time is 50 ps.
- Setup after global route binds on the lookup stage again, from the lock table's way bits to ``s1_lookup``.
- Detailed route was started and stopped unfinished after two passes (8,972 violations after the first, 6,384
  after the second, mostly end-of-line and short markers on M2). It had not converged when the session's time ran
  out.

What follows
============

- An own clock trunk down to the clock gates and the leaf buffers (``clock_tree_synthesis -clk_nets``), so that
  gated and free branches are balanced explicitly, as the specification asks.
- Detailed routing to the end, then the final stage and the GDS, which have run only on a scratch database so far.
