================================================
B0 timing report of the routed partition and top
================================================

Run ``b0_timing_01`` timed the two routed databases of the base revision at the B0 period of 1069.5 ps
(935 MHz), with nothing changed: the partition's ``bank_final_05`` and the top's ``top_eco_02``, each with its own
extracted SPEF read for SS, TT and FF. The top read the partition through its ``bank_final_05`` views. The run is
``make b0-timing`` (``scripts/b0_timing.tcl``, one session a level, 4 threads), which writes its reports to
``build/b0_timing``. The top session took 2 minutes and 3.6 GB.

The port budgets stay in ps, so only the register-to-register paths and the paths from ports to registers
lose the 41.5 ps of the shorter period.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Setup endpoints failing
     - Setup WNS at TT (ps)
     - Hold WNS at SS, TT, FF (ps)
     - Hold endpoints failing
   * - ctx_bank (``bank_final_05``)
     - -31.5
     - -1,651.9
     - 132
     - +184.2
     - +17.5, +13.1, +6.4
     - 0
   * - ctx_cache (``top_eco_02``)
     - -94.4
     - -12,584.7
     - 611
     - -5.9
     - -5.1, -7.1, -12.6
     - 68

The top's hold misses are those of the base revision (they stand in the pending list with the same figures),
since hold does not depend on the period.

Partition
=========

Every failing endpoint lies behind the lock table's handle compare. Of the 40 worst, 30 are the lock table's
issue, pinned, returned and position bits and 10 the tag array's PLRU bits::

    Startpoint: u_lock_table.pending_valid$_SDFFE_PP0P_
    Endpoint: u_lock_table.issue[31]$_SDFF_PP0_
                                 -31.5   slack (VIOLATED)
    u_lock_table.pinned[14]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1206.7 1238.1  -31.4 (VIOLATED)
    u_lock_table.returned[31]$_SDFFE_PP0N_/D (SDFHx1_ASAP7_75t_L) 1202.8 1233.4  -30.6 (VIOLATED)
    u_tags.plru[41][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1200.8 1221.8  -21.0 (VIOLATED)
    u_lock_table.position[31][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1207.0 1227.1  -20.1 (VIOLATED)

Top
===

The top fails in four places:

- the AXI read valid input into the enable of the miss queue's slot clock gate (its clone), -94.4 ps;
- the port request data through the read selects of the ports into the column request registers
  (``g_column[*].u_column.bank_req_data``), -40 to -68.5 ps, most of the 611 endpoints;
- the ACK/timer port's request ready output from the core reset synchronizer, -54.0 ps;
- the AXI write address outputs, down to -47.8 ps.

::

    clone_1_u_miss_queue.u_slot_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL) 1470.1 1564.5  -94.4 (VIOLATED)
    g_column[7].u_column.bank_req_data[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1463.5 1532.0  -68.5 (VIOLATED)
    g_column[5].u_column.bank_req_data[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1476.2 1530.4  -54.2 (VIOLATED)
    ack_req_ready (output)               1118.9 1172.9  -54.0 (VIOLATED)
    axi_awaddr[39] (output)               968.9 1016.8  -47.8 (VIOLATED)

The first of these is a port into a clock gate enable, and the third and fourth are output budgets, so sizing
and buffers on the routed top reach them only in part. The RTL round for B0 registers the AXI ports and the
readies and duplicates the read selects; the ECO takes what it can before that round lands.

Not run
=======

Flat timing across both levels was not run at 1069.5 ps, nor the shift mode. The partition's figures at the top
rest on its Liberty views, and every figure that passes through an SRAM rests on the SRAMs' typical-only view
with its 10% derate, so those are estimates.
