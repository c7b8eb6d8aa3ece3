==========================
Bank sizing and lock table
==========================

Runs ``bank_synth_01``, ``bank_synth_02`` and ``top_synth_01``: ORFS synthesis at SS (``CORNER = WC``) with
LVT, RVT and SLVT allowed, an empty adder map, ``-noabc``, and DFFHQx4 barred because it has no scan twin.

The partition came out at 21,941 cells with 32 lock entries and 21,052 with 28::

    standard cells: 21941 (LVT 5019, RVT 13227, SLVT 3695, SLVT share 16.8%)
    kinds: flops 4759, clock gates 21, buffers and inverters 3369, ties 2, other logic 13790
    setup SS: WNS 244.2 ps, TNS 0.0 ps

- A lock entry costs about 222 cells (889 cells for four entries). 33 entries would land near 22,160, so 32 is the
  value nearest the estimate of 22,000 and ``LOCK_ENTRIES`` stays at its planned 32.
- The top's own logic is 40,564 cells and 11,879 flops, 2.5 times its estimate of 16,000. The ports, columns and
  response merges hold about 8,400 flops, the miss queue and writeback buffer about 3,100. We report the figure as
  measured and size the floorplan from it.
- SLVT is 16.8% of the partition's cells and 9.3% of the top's, under the limit of 35%.

Not done here: the count after scan, placement and repair, which the placement runs give.
