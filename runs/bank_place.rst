===================
Partition placement
===================

Runs ``bank_place_01`` and ``bank_place_02``: the flow's floorplan at 53% utilization, the power grid to M6, scan
flops swapped in, timing-driven global placement, four chains stitched by location, detailed placement, repair at SS
with 5% OCV and the 35 ps uncertainty, ideal clocks.

First run
=========

The first run reported 4,686 unconstrained endpoints, the scan enable pins of every swapped flop, because
``scan_en`` and ``scan_mode`` had no input delay, and placed timing missed slightly::

    setup SS: WNS -5.0 ps, TNS -88.0 ps
    unconstrained endpoints: 4686
    standard cells: 23910 (LVT 8355, RVT 12954, SLVT 2601, SLVT share 10.9%)

The worst path of that run was not kept.

Fixes that followed
===================

- The constraints give ``scan_en`` and ``scan_mode`` input delays in both modes, and the flow stops when an endpoint
  is unconstrained.
- The bank's lock loop was retimed so that the lock compare and the tag-write bypass read flops only, and the
  placement script sets the routing layers to M2 to M6.

Second run
==========

::

    setup SS: WNS 30.1 ps, TNS 0.0 ps
    hold FF: WNS -11.7 ps, TNS -2649.7 ps
    unconstrained endpoints: 0
    standard cells: 22010 (LVT 6517, RVT 12890, SLVT 2603, SLVT share 11.8%)

The three worst setup paths start at the tag bypass flag ``u_tags.same_as_previous`` and end in ``s1_lookup``
(+30.1 ps), ``s1_lock`` (+45.8 ps) and the lock table's pending entry (+53.0 ps): the lookup stage's decision, as
expected. Hold at FF misses by up to 11.7 ps on the data SRAMs' address pins, whose hold time is 50 ps, before the clock
tree and hold repair. The floorplan check passes all eight items.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup WNS at SS
     - -5.0 ps
     - +30.1 ps
   * - Unconstrained endpoints
     - 4,686
     - 0
   * - Cells
     - 23,910
     - 22,010
   * - SLVT share
     - 10.9%
     - 11.8%
