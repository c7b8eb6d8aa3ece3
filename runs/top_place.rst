=============
Top placement
=============

Run ``top_place_01``: the top's own logic from ``top_synth_01`` on a die of 803.5 x 321.6 um, the eight partitions
placed by the floorplan script (north row mirrored), the grid with M7 to M9 straps, scan flops swapped in, timing-driven
global placement, ten top chains stitched, detailed placement and repair at SS with 5% OCV, ideal clocks. The
partitions are timed through the views written from ``bank_place_02``, so paths inside them are not in these figures.

Results::

    setup SS: WNS -17.8 ps, TNS -47.0 ps
    hold SS: WNS 25.6 ps, TNS 0.0 ps
    hold FF: WNS 9.9 ps, TNS 0.0 ps
    unconstrained endpoints: 0
    standard cells: 49018 (LVT 21636, RVT 25280, SLVT 2102, SLVT share 4.3%)
    kinds: flops 11879, clock gates 128, buffers and inverters 16436, ties 2, other logic 20573

The three failing endpoints are AXI read data bits into the miss queue's data slot::

    580.0  580.0 ^ input external delay
     69.1  649.1 ^ axi_rdata[121] (in)
     39.6  688.7 ^ input28840/Y (BUFx12f_ASAP7_75t_SL)
    284.8  973.5 ^ u_miss_queue.slot_data[121]$_DFF_P_/D      (slew 859.6 ps)
                             -17.8   slack (VIOLATED)

Diagnosis
=========

- The net from the port's input buffer to the slot register is left without repeaters, with a slew of 860 ps. The
  last repair before the report did not see it as a slew violation to fix, and the flop's setup time grows with that
  slew (120 ps). This is a repair step missing after detailed placement, not a logic depth problem.
- The miss queue sits at the centre of the spine, as planned, and its read data slot is pulled between the AXI pins
  on the south edge and the fill bus. The picture shows the top's logic packed around the centre, with little at the
  ends of the spine.
- The top is at 49,018 cells after placement, of which 16,436 are buffers and inverters: the spine's buses are long.

What follows
============

- A repair of slew and capacitance after detailed placement, before timing repair, in the placement stage.
- A region for the AXI read data register near the south edge if the slot stays far from its pins.

Both come with the clock tree stage, since the port budgets are then measured from the mean clock arrival. Placed
WNS is within 2% of the period, which meets the trial netlist's target of about 5%.

Not run: global route of the top, so no overflow figure yet.

Placement with the response operation
=====================================

Runs ``top_synth_03`` and ``top_place_03``, on the RTL with ``S_rsp_op`` and on the partition's views from its
clock tree stage (``bank_cts_03``). Synthesis gave 45,116 cells with 14,173 flops and 128 clock gates; placement
gave 52,733 cells, of which 16,440 are buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_01
     - top_place_03
   * - Setup WNS and TNS at SS (ideal clocks)
     - -17.8 ps, -47.0 ps
     - -24.5 ps, -37.2 ps
   * - Hold WNS at FF
     - +9.9 ps
     - -1.6 ps
   * - Cells
     - 49,018
     - 52,733

The AXI read data slot no longer fails: the placement stage's repair now buffers its net. The worst path is a scan
input that crosses the die to the partition in the north-east corner::

    250.0  250.0 v input external delay
    310.4  703.4 v place28352/Y (BUFx12f_ASAP7_75t_SL)
     82.1 1033.6 v u_bank3/scan_in[3] (ctx_bank)
   -167.0  909.0   macro clock tree delay
                             -24.5   slack (VIOLATED)

With ideal clocks the partition's own clock tree path (167 ps) is taken off the required time, while the top's
tree, which delays the partition pins by about 240 ps, is not yet there. The path is a placement-stage artefact
and is left to the clock tree stage. The next two are ``axi_awaddr`` outputs from the writeback address register,
at -2.9 ps.

Port buffers above their pins
=============================

Runs ``top_place_04`` (on the partition's clock-tree-stage views) and ``top_place_05`` (on the routed partition's
views, ``bank_final_05``).

The south edge's pins (AXI4, AHB-Lite, resets, scan) reach the spine on M7 over the south row, where no cell can
stand. ``buffer_ports`` started each port buffer at its pin, and legalisation then took it to the nearest free
row, which was often by its register at the centre of the spine. In ``top_grt_02`` the output buffer of
``axi_wdata[152]`` drove the whole wire to its pin, 1,327 ps of slew and -208.1 ps of slack.
``flow/scripts/place_ports_top.tcl`` now puts each of these buffers on the spine's south edge straight above its
pin, so that only about 110 um of M7 lies over the partition, and sizes the output buffers to ``BUFx4f``::

    [INFO FLW-0111] place_ports_top: 852 south-edge port buffers moved above their pins, 485 outputs sized to BUFx4f

Six ports have no load and no buffer (``ahb_htrans[0]``, ``axi_bid[3:1]``, ``axi_bresp[0]``, ``axi_rresp[0]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_03
     - top_place_04
     - top_place_05
   * - Setup WNS and TNS at SS (ideal clocks)
     - -24.5 ps, -37.2 ps
     - -2.3 ps, -4.9 ps
     - -2.1 ps, -3.8 ps
   * - Hold WNS at FF
     - -1.6 ps
     - -1.6 ps
     - +5.4 ps
   * - Cells
     - 52,733
     - 52,816
     - 52,682

The worst paths now come from the stage request ports. The handle of a transmit request crosses about 240 ps of
buffered wire from the east edge before its compare logic, and ends at ``u_port_tx.bus_valid``::

     48.7  478.7 v tx_req_handle[2] (in)
     83.9  718.0 v place29252/Y (BUFx3_ASAP7_75t_L)
     10.1 1053.9 v _69803_/Y (NOR2x1_ASAP7_75t_SL)
                              -2.1   slack (VIOLATED)
