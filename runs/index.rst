====
Runs
====

Every run of the flow that decided something is listed here, newest last, with a record where it changed the
design or the flow. Slack is at SS with the 5% derate and the 35 ps setup uncertainty, from the flow's own reports.
Before the clock tree the clocks are ideal, and hold at FF is not yet repaired, so negative hold there is expected.
Figures that rest on the SRAMs' typical-only timing view (with its 10% derate) are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold FF WNS (ps)
     - GR overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - bank_synth_01
     - ctx_bank
     - synthesis
     - +244.2
     - 0
     - -19.1
     - n/a
     - n/a
     - 21,941
     - 8,764
     - bank_sizing.rst
   * - bank_synth_02
     - ctx_bank
     - synthesis, ``LOCK_ENTRIES`` 28
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,052
     - 8,647
     - bank_sizing.rst
   * - bank_place_01
     - ctx_bank
     - placement
     - -5.0
     - -88.0
     - -12.0
     - n/a
     - n/a
     - 23,910
     - n/a
     - bank_place.rst
   * - bank_place_02
     - ctx_bank
     - placement
     - +30.1
     - 0
     - -11.7
     - n/a
     - n/a
     - 22,010
     - n/a
     - bank_place.rst
   * - top_synth_01
     - ctx_cache
     - synthesis
     - +215.0
     - 0
     - -15.6
     - n/a
     - n/a
     - 40,564
     - 6,306
     - bank_sizing.rst
   * - top_place_01
     - ctx_cache
     - placement, on the placed partition's views
     - -17.8
     - -47.0
     - +9.9
     - n/a
     - n/a
     - 49,018
     - n/a
     - top_place.rst
   * - bank_cts_01
     - ctx_bank
     - clock tree, hold repaired at every corner
     - +10.3
     - 0
     - +1.5
     - n/a
     - n/a
     - 26,409
     - n/a
     - bank_clock_route.rst
   * - bank_grt_01
     - ctx_bank
     - global route (detailed route stopped unfinished)
     - -2.2
     - -2.2
     - +1.2
     - 0
     - 6,384 after the second router pass, stopped
     - 27,271
     - n/a
     - bank_clock_route.rst
   * - top_synth_02
     - ctx_cache
     - synthesis, seven-entry ports
     - +145.1
     - 0
     - -15.6
     - n/a
     - n/a
     - 44,804
     - 7,133
     - bank_sizing.rst
   * - bank_place_03
     - ctx_bank
     - placement, with the response operation
     - +52.9
     - 0
     - -11.7
     - n/a
     - n/a
     - 22,225
     - n/a
     - bank_clock_tree.rst
   * - bank_cts_02
     - ctx_bank
     - clock tree from own roots, gate clusters and balancing
     - +37.6
     - 0
     - +3.5
     - n/a
     - n/a
     - 25,816
     - n/a
     - bank_clock_tree.rst
   * - bank_cts_03
     - ctx_bank
     - clock tree, SRAMs on own leaves, 20-sink leaves
     - +27.1
     - 0
     - +3.3
     - n/a
     - n/a
     - 25,468
     - n/a
     - bank_clock_tree.rst
   * - bank_grt_02
     - ctx_bank
     - global route, stopped on overflow at adjustment 0.25
     - n/a
     - n/a
     - n/a
     - 6
     - n/a
     - n/a
     - n/a
     - bank_clock_tree.rst
   * - bank_grt_03
     - ctx_bank
     - global route at adjustment 0.20
     - +2.0
     - 0
     - -6.1
     - 0
     - n/a
     - 25,632
     - n/a
     - bank_route.rst
   * - bank_final_03
     - ctx_bank
     - detailed route and GDS, extracted
     - -25.4
     - -431.3
     - -16.4
     - 0
     - 0 (router)
     - 25,632
     - n/a
     - bank_route.rst
   * - top_synth_03
     - ctx_cache
     - synthesis, with the response operation
     - +145.2
     - 0
     - -15.6
     - n/a
     - n/a
     - 45,116
     - n/a
     - top_place.rst
   * - top_place_03
     - ctx_cache
     - placement, on bank_cts_03's views
     - -24.5
     - -37.2
     - -1.6
     - n/a
     - n/a
     - 52,733
     - n/a
     - top_place.rst
   * - top_cts_01
     - ctx_cache
     - clock tree, 130 branches balanced
     - -84.0
     - -84.3
     - +0.1
     - n/a
     - n/a
     - 63,177
     - n/a
     - top_clock_route.rst
   * - top_grt_01
     - ctx_cache
     - global route on the partition views; repair stopped on GRT-0229
     - -81.7 (repair unfinished; -233.3 before)
     - -10,015
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - top_clock_route.rst
   * - bank_eco_03
     - ctx_bank
     - ECO on the routed database, stopped in detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 373,377 at 30% of the first pass
     - n/a
     - n/a
     - bank_route.rst
   * - signoff_bank_02
     - ctx_bank
     - whole sign-off run of bank_final_03
     - -25.4
     - -431.3
     - -16.4
     - n/a
     - passes
     - 25,632
     - n/a
     - bank_route.rst
   * - top_grt_02
     - ctx_cache
     - global route, repair without the incremental router, stopped before detailed route
     - -208.1
     - -6,557
     - -25.6
     - 0
     - n/a
     - 65,016
     - n/a
     - top_clock_route.rst
   * - bank_final_04
     - ctx_bank
     - ECO with fresh guides for every net, routed, final
     - -17.0
     - -209.7
     - -4.5
     - 0
     - passes
     - 27,894
     - n/a
     - bank_route.rst
   * - bank_final_05
     - ctx_bank
     - ECO keeping the guides of unchanged nets, routed, final
     - +10.0
     - 0
     - +6.4
     - 0
     - passes
     - 27,894
     - n/a
     - bank_route.rst
   * - signoff_bank_03
     - ctx_bank
     - whole sign-off run of bank_final_05
     - +10.0
     - 0
     - +6.4
     - n/a
     - passes
     - 27,894
     - n/a
     - bank_route.rst
   * - top_synth_04
     - ctx_cache
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,124
     - 7,170
     - top_place.rst
   * - top_place_04
     - ctx_cache
     - placement, south-edge port buffers above their pins, on bank_cts_03's views
     - -2.3
     - -4.9
     - -1.6
     - n/a
     - n/a
     - 52,816
     - n/a
     - top_place.rst
   * - top_cts_02
     - ctx_cache
     - clock tree, on bank_cts_03's views
     - -1.9
     - -3.9
     - +1.1
     - n/a
     - n/a
     - 63,262
     - n/a
     - top_clock_route.rst
   * - top_grt_03
     - ctx_cache
     - global route, stopped in hold repair after 30 minutes
     - -61.3
     - -6,880.8
     - -19.6
     - 0
     - n/a
     - n/a
     - n/a
     - top_clock_route.rst
   * - signoff_bank_04
     - ctx_bank
     - whole sign-off run of bank_final_05, SIGNOFF PASS
     - +10.0
     - 0
     - +6.4
     - n/a
     - passes
     - 27,894
     - n/a
     - bank_route.rst
   * - top_cts_04
     - ctx_cache
     - clock tree on bank_final_05's views, a gate clone 114 ps early
     - -273.4
     - -579.5
     - +1.7
     - n/a
     - n/a
     - 63,349
     - n/a
     - top_clock_route.rst
   * - top_cts_06
     - ctx_cache
     - clock tree, gate clone merged back
     - -90.6
     - -179.1
     - -29.1
     - n/a
     - n/a
     - 70,723
     - n/a
     - top_clock_route.rst
   * - top_place_05
     - ctx_cache
     - placement on bank_final_05's views
     - -2.1
     - -3.8
     - +5.4
     - n/a
     - n/a
     - 52,682
     - n/a
     - top_place.rst
   * - top_grt_04
     - ctx_cache
     - global route of top_cts_06, stopped in hold repair beyond -100 ps
     - -110.1
     - -7,768.8
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - top_clock_route.rst
   * - top_cts_07
     - ctx_cache
     - clock tree, gate clone balanced as a branch
     - -64.1
     - -114.0
     - +1.7
     - n/a
     - n/a
     - 63,367
     - n/a
     - top_clock_route.rst
   * - top_grt_05
     - ctx_cache
     - global route of top_cts_07, stopped before detailed route
     - -176.5
     - -5,532.7
     - -16.1
     - 0
     - n/a
     - 64,697
     - n/a
     - top_clock_route.rst
   * - top_grt_06
     - ctx_cache
     - global route with buffer removal off and a third route, stopped before detailed route
     - -242.7
     - -3,071.6
     - -15.1
     - 0
     - n/a
     - 64,727
     - n/a
     - top_clock_route.rst
   * - top_grt_07
     - ctx_cache
     - global route with the south-edge port nets held, stopped in its second route
     - -142.0 (repair estimate)
     - -7,591.3
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - top_clock_route.rst
   * - top_grt_08
     - ctx_cache
     - global route as top_grt_07, third route, routed however dirty
     - -164.2
     - -2,453.9
     - -15.0
     - 0
     - n/a
     - 64,418
     - n/a
     - top_clock_route.rst
   * - top_grt_09
     - ctx_cache
     - global route with M8 given to the router and blocked
     - -49.6
     - -2,900.7
     - -24.0
     - 0
     - n/a
     - 64,705
     - n/a
     - top_clock_route.rst
   * - top_route_01
     - ctx_cache
     - detailed route and final, GDS
     - -114.3
     - -39,730.4
     - -34.2
     - 0
     - 0
     - 64,705
     - n/a
     - top_route.rst
   * - signoff_top_01
     - ctx_cache
     - whole sign-off run of top_route_01, DRC not finished
     - -114.3
     - n/a
     - -34.2
     - n/a
     - not finished
     - 64,705
     - n/a
     - top_route.rst
   * - signoff_top_02
     - ctx_cache
     - whole sign-off run of top_route_01: SIGNOFF FAIL (routing; open: gatesim, ir, drc, slack, clocks,
       electrical)
     - -114.3
     - n/a
     - -34.2
     - n/a
     - one M4 spacing marker
     - 64,705
     - n/a
     - top_signoff.rst
   * - signoff_bank_05
     - ctx_bank
     - whole sign-off run of bank_final_05 with the partition's assertions armed after reset: SIGNOFF PASS
     - +10.0
     - 0
     - +6.4
     - n/a
     - passes
     - 27,894
     - n/a
     - top_signoff.rst
   * - top_eco_01
     - ctx_cache
     - ECO on top_route_01's routed database (10 ps hold margin, no clock leaf split), stopped at detailed route
     - -62.2 (repair estimate)
     - n/a
     - -17.6 (repair estimate)
     - n/a
     - not routed
     - n/a
     - n/a
     - top_signoff.rst
   * - top_eco_02
     - ctx_cache
     - ECO on top_route_01's routed database (``make top-eco``, 8 threads), routed again, final and GDS
     - -61.2
     - -369.7
     - -12.6
     - n/a
     - 0
     - 65,793
     - n/a
     - top_signoff.rst
   * - signoff_top_03
     - ctx_cache
     - whole sign-off run of top_eco_02: SIGNOFF OPEN (ir, slack, clocks, electrical), 25 groups passed
     - -59.8
     - n/a
     - -12.6
     - n/a
     - passes
     - 65,793
     - n/a
     - top_signoff.rst
   * - top_grid_01
     - ctx_cache
     - power grid rebuilt by the new ``pdn_top.tcl`` on a scratch copy of top_eco_02's routed database, drop
       analysis only
     - n/a
     - n/a
     - n/a
     - n/a
     - not judged
     - 65,793
     - n/a
     - top_grid.rst
   * - bank_cts_04
     - ctx_bank
     - clock tree balanced by each branch's latest pin, SRAM pins on own leaves, leaves sized
     - +36.6
     - 0
     - +3.5
     - n/a
     - n/a
     - 25,184
     - n/a
     - bank_clock_tree.rst
   * - bank_grt_04
     - ctx_bank
     - global route of bank_cts_04
     - +3.9
     - 0
     - -2.1
     - 0
     - n/a
     - 25,344
     - n/a
     - bank_clock_tree.rst
   * - bank_final_06
     - ctx_bank
     - detailed route, ECO and final of bank_grt_04, clock spread 20.4 ps
     - +16.4
     - 0
     - +3.4
     - 0
     - 0 (router)
     - 27,557
     - n/a
     - bank_clock_tree.rst
   * - signoff_bank_06
     - ctx_bank
     - whole sign-off run of bank_final_06: SIGNOFF FAIL (electrical, gatesim, record), 26 checks passed
     - +16.4
     - 0
     - +4.2
     - n/a
     - passes
     - 27,557
     - n/a
     - bank_clock_tree.rst
   * - top_cts_10
     - ctx_cache
     - designed tree stage on top_place_05's placement, first version
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_clock_tree.rst
   * - top_cts_12
     - ctx_cache
     - designed tree stage, top matched to the partitions' latest register
     - -231.3
     - n/a
     - +1.1
     - n/a
     - n/a
     - 59,205
     - n/a
     - top_clock_tree.rst
   * - top_place_06
     - ctx_cache
     - placement with the repair limits, old netlist
     - -1.8
     - -2.3
     - +5.9
     - n/a
     - n/a
     - 53,870
     - n/a
     - top_rebuild.rst
   * - top_cts_13
     - ctx_cache
     - designed tree and scan order on top_place_06
     - -7.6
     - -54.3
     - +3.3
     - n/a
     - n/a
     - 56,431
     - n/a
     - top_rebuild.rst
   * - top_grt_10
     - ctx_cache
     - global route of top_cts_13
     - -56.9
     - -2,010.3
     - -1.1
     - 0
     - n/a
     - 57,260
     - n/a
     - top_rebuild.rst
   * - top_synth_05
     - ctx_cache
     - synthesis of the RTL round (registered ports), own cells
     - +314.8
     - 0
     - -15.6
     - n/a
     - n/a
     - 47,242
     - n/a
     - top_rebuild.rst
   * - top_place_07
     - ctx_cache
     - placement, twelve top chains, new grid
     - +11.1
     - 0
     - +3.2
     - n/a
     - n/a
     - 55,612
     - n/a
     - top_rebuild.rst
   * - top_cts_14
     - ctx_cache
     - designed tree stage
     - +8.3
     - 0
     - +8.3
     - n/a
     - n/a
     - 58,215
     - n/a
     - top_rebuild.rst
   * - top_grt_11
     - ctx_cache
     - global route; flat skew 130.6 ps on its estimate
     - -30.8
     - -155.4
     - -19.1
     - 0
     - n/a
     - 58,861
     - n/a
     - top_rebuild.rst
   * - b0_timing_01
     - ctx_bank
     - ``bank_final_05`` timed at 1069.5 ps (B0), no change
     - -31.5
     - -1,651.9
     - +6.4
     - n/a
     - n/a
     - 27,894
     - n/a
     - b0_timing.rst
   * - b0_timing_01
     - ctx_cache
     - ``top_eco_02`` timed at 1069.5 ps (B0) on the partition's base views, no change
     - -94.4
     - -12,584.7
     - -12.6
     - n/a
     - n/a
     - 65,793
     - n/a
     - b0_timing.rst
   * - bank_b0_eco_01
     - ctx_bank
     - B0 ECO round, routed, final; the router rewired 54 clock nets
     - +6.7
     - 0
     - +5.0
     - n/a
     - 0 (router)
     - 27,894
     - n/a
     - b0_eco.rst
   * - bank_b0_eco_02
     - ctx_bank
     - B0 ECO round with the clock wires held FIXED, routed, final, views (``make bank-b0-abstract``)
     - +9.4
     - 0
     - +6.7
     - n/a
     - 0 (router)
     - 27,894
     - n/a
     - b0_eco.rst
   * - top_b0_repair_01
     - ctx_cache
     - B0 repair alone on the partition's B0 views, not routed (``make top-b0-repair``)
     - -94.4 (repair estimate)
     - -227.3 (repair estimate)
     - +0.1 (repair estimate)
     - n/a
     - not routed
     - 65,896
     - n/a
     - b0_eco.rst
   * - signoff_bank_b0_01
     - ctx_bank
     - whole sign-off run of ``bank_b0_eco_02``: SIGNOFF FAIL (power and ir: the workload ran at 1.111 ns; record:
       no row yet)
     - +9.4
     - n/a
     - +6.4
     - n/a
     - passes
     - 27,894
     - n/a
     - b0_eco.rst
   * - signoff_bank_b0_02
     - ctx_bank
     - whole sign-off run of ``bank_b0_eco_02`` with the workload at 1.0695 ns, ``--record``: SIGNOFF PASS
     - +9.4
     - n/a
     - +6.4
     - n/a
     - passes
     - 27,894
     - n/a
     - b0_eco.rst
   * - top_b0_eco_01
     - ctx_cache
     - B0 ECO round, stopped in the router's first pass on DRT-1231 (a scan enable pin without access)
     - -94.4 (repair estimate)
     - -227.3 (repair estimate)
     - +0.2 (repair estimate)
     - n/a
     - 11 at 10% of the first pass
     - 65,896
     - n/a
     - b0_eco.rst
   * - top_b0_eco_02
     - ctx_cache
     - as top_b0_eco_01, with a restart after DRT-1231 whose pin lookup failed
     - -94.4 (repair estimate)
     - -227.3 (repair estimate)
     - +0.2 (repair estimate)
     - n/a
     - 11 at 10% of the first pass
     - 65,896
     - n/a
     - b0_eco.rst
   * - top_b0_eco_03
     - ctx_cache
     - as top_b0_eco_02 with the lookup mended, stopped by hand in the router's first pass (28 GB, machine memory
       low)
     - -94.4 (repair estimate)
     - -227.3 (repair estimate)
     - +0.2 (repair estimate)
     - n/a
     - 11 at 10% of the first pass
     - 65,896
     - n/a
     - b0_eco.rst
   * - top_place_08
     - ctx_cache
     - placement with the south-edge port registers beside their buffers
     - +7.9
     - 0
     - +3.2
     - n/a
     - n/a
     - 55,751
     - n/a
     - top_rebuild.rst
   * - top_cts_15
     - ctx_cache
     - designed tree stage
     - +6.8
     - 0
     - +8.7
     - n/a
     - n/a
     - 58,725
     - n/a
     - top_rebuild.rst
   * - top_grt_12
     - ctx_cache
     - global route with the wide clock rule and the partition pin balancing; flat skew 96.5 ps, insertion 541.7 ps on its estimate
     - -33.0
     - -84.4
     - -5.6
     - 0
     - n/a
     - 59,387
     - n/a
     - top_rebuild.rst
   * - bank_final_07
     - ctx_bank
     - ECO with slew repaired on the extracted wires, routed and final; spread 20.2 ps
     - +10.6
     - 0
     - -3.7
     - n/a
     - 0
     - 27,700
     - n/a
     - bank_clock_tree.rst
   * - signoff_bank_07
     - ctx_bank
     - whole sign-off run of bank_final_07: SIGNOFF FAIL on slack (hold -3.8 ps at FF, 2 endpoints), 27 groups passed
     - +10.6
     - n/a
     - -3.8
     - n/a
     - passes
     - 27,700
     - n/a
     - bank_clock_tree.rst
   * - top_grt_13
     - ctx_cache
     - trial: the top's branches balanced on the global route; flat skew 98.3 ps, taken out again
     - -20.7
     - -73.9
     - -8.0
     - 0
     - n/a
     - 59,718
     - n/a
     - top_rebuild.rst
   * - top_synth_06
     - ctx_cache
     - synthesis with the port reset synchronisers kept, own cells
     - +322.8
     - 0
     - -18.3
     - n/a
     - n/a
     - 47,757
     - n/a
     - top_rebuild.rst
   * - top_place_09
     - ctx_cache
     - placement on bank_final_07's views
     - +0.4
     - 0
     - -7.5
     - n/a
     - n/a
     - 56,779
     - n/a
     - top_rebuild.rst
   * - top_cts_16
     - ctx_cache
     - designed tree stage
     - -8.6
     - -20.4
     - +8.5
     - n/a
     - n/a
     - 59,467
     - n/a
     - top_rebuild.rst
   * - top_grt_14
     - ctx_cache
     - global route stopped: the pin balancing chased an fclk register at 602.6 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_rebuild.rst
   * - top_place_10
     - ctx_cache
     - placement, the AXI registers alone at their buffers
     - +0.4
     - 0
     - -7.5
     - n/a
     - n/a
     - 56,729
     - n/a
     - top_rebuild.rst
   * - top_cts_17
     - ctx_cache
     - designed tree stage
     - -17.1
     - -46.2
     - +8.5
     - n/a
     - n/a
     - 59,452
     - n/a
     - top_rebuild.rst
   * - top_grt_15
     - ctx_cache
     - global route, pin balancing on clk registers only
     - -73.1
     - -397.3
     - +1.2
     - 0
     - n/a
     - 60,016
     - n/a
     - top_rebuild.rst
   * - bank_final_08
     - ctx_bank
     - ECO with 10 ps more hold margin on input paths, routed and final; spread 21.5 ps
     - +10.0
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - bank_clock_tree.rst
   * - signoff_bank_08
     - ctx_bank
     - whole sign-off run of bank_final_08: SIGNOFF PASS, 29 groups passed
     - +10.0
     - n/a
     - +5.4
     - n/a
     - passes
     - 27,986
     - n/a
     - bank_clock_tree.rst
   * - signoff_bank_09
     - ctx_bank
     - the same sign-off run again with --record, for runs/signoff.csv: SIGNOFF PASS
     - +10.0
     - n/a
     - +5.4
     - n/a
     - passes
     - 27,986
     - n/a
     - bank_clock_tree.rst
   * - top_synth_07
     - ctx_cache
     - synthesis: registered column hints, fill data selects by slot_high copies
     - +302.5
     - 0
     - -18.3
     - n/a
     - n/a
     - 46,930
     - n/a
     - top_rebuild.rst
   * - top_place_11
     - ctx_cache
     - placement on bank_final_08's views, scan ports by column, east and west output registers at their buffers
     - -3.2
     - -36.1
     - -10.1
     - n/a
     - n/a
     - 65,703
     - n/a
     - top_rebuild.rst
   * - top_cts_18
     - ctx_cache
     - designed tree stage
     - +0.1
     - 0
     - +6.5
     - n/a
     - n/a
     - 66,053
     - n/a
     - top_rebuild.rst
   * - top_grt_16
     - ctx_cache
     - global route
     - -6.4
     - -28.8
     - -8.1
     - 0
     - n/a
     - 66,713
     - n/a
     - top_rebuild.rst
   * - bank_b0_eco_03
     - ctx_bank
     - B0 round on bank_final_08 at 1069.5 ps: sizing and Vt, 103 of 27,986 cells changed, routed and final
     - +24.2
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - b0_eco.rst
   * - signoff_bank_b0_03
     - ctx_bank
     - whole B0 sign-off run of bank_b0_eco_03: SIGNOFF FAIL on the record alone (hit latency recorded as 9 before the RTL round)
     - +24.2
     - n/a
     - +5.6
     - n/a
     - passes
     - 27,986
     - n/a
     - b0_eco.rst
   * - signoff_bank_b0_04
     - ctx_bank
     - the same with --record: SIGNOFF PASS
     - +24.2
     - n/a
     - +5.6
     - n/a
     - passes
     - 27,986
     - n/a
     - b0_eco.rst
   * - top_route_02
     - ctx_cache
     - detailed route of top_grt_16, stopped unconverged after 24 passes and 3 h 42 min at 114 router violations
     - n/a
     - n/a
     - n/a
     - n/a
     - 114
     - 66,713
     - n/a
     - top_rebuild.rst
   * - top_grt_17
     - ctx_cache
     - global route of top_cts_18 with the clock rule at minimum width and double spacing
     - -41.0
     - -191.8
     - -7.8
     - 0
     - n/a
     - 67,116
     - n/a
     - top_rebuild.rst
   * - top_eco_trial_01
     - ctx_cache
     - trial of the ECO that routes only its changed nets, on top_eco_02's final database with extraction in the same session: stopped in the router's first pass at about 1.9 million markers in 40% of the die
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,793
     - n/a
     - top_rebuild.rst
   * - top_route_03
     - ctx_cache
     - detailed route of top_grt_17: 0 router violations after ten passes, 2 h 22 min
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 67,116
     - n/a
     - top_rebuild.rst
   * - top_eco_03
     - ctx_cache
     - ECO on top_route_03 (extraction in a session of its own, changed nets routed): repair estimate +10.0 ps at SS and +5.1 ps at FF, then the router's second attempt after DRT-1231 ended at 5,494 violations; final and GDS made from it
     - +10.0 (estimate)
     - n/a
     - +5.1 (estimate)
     - n/a
     - 5,494
     - 67,679
     - n/a
     - top_rebuild.rst
   * - signoff_top_diag_01
     - ctx_cache
     - sign-off's slack, clocks, electrical and ir groups alone on top_eco_03's final database (5,494 router violations): ir and clocks pass, setup -16.7 ps on 4 endpoints, 61 slew pins
     - -16.7
     - n/a
     - +5.1
     - n/a
     - 5,494
     - 67,679
     - n/a
     - top_rebuild.rst
   * - top_eco_04
     - ctx_cache
     - ECO on top_route_03 with the changed nets routed in a new session after DRT-1231: the new session read 5,343 markers at 20% of its first pass and was stopped
     - +10.0 (estimate)
     - n/a
     - +5.1 (estimate)
     - n/a
     - n/a
     - 67,679
     - n/a
     - top_rebuild.rst
   * - top_eco_05
     - ctx_cache
     - ECO on top_route_03, then every wire taken up and the whole top routed again on guides, with straight M7 guides for 854 south-edge port nets: 0 router violations after ten passes, 3 h 16 min; final report setup -17.1 ps at SS, hold -21.2 ps at FF
     - -17.1
     - -56.2
     - -21.2
     - n/a
     - 0
     - 67,679
     - n/a
     - top_rebuild.rst
   * - signoff_top_04
     - ctx_cache
     - whole sign-off on top_eco_05's final database: SIGNOFF FAIL, drc (one V1.S.2 marker) and record fail, slack and electrical open (2 slew pins at 324.3 ps); clocks, ir, lvs and routing pass
     - -17.1
     - -56.2
     - -21.4
     - n/a
     - 0
     - 67,679
     - n/a
     - top_rebuild.rst
   * - top_fix_01
     - ctx_cache
     - second ECO on top_eco_05's routed database: clock step on SS early arrivals (93 delay buffers), slew, hold and setup repair, 244 cells changed, 467 nets routed alone: 0 router violations in 65 min; flat timing passes in func and shift at SS and FF, skew 96.1 ps
     - +4.0
     - 0
     - +1.4 (flat)
     - n/a
     - 0
     - 67,902
     - n/a
     - top_rebuild.rst
   * - signoff_top_diag_02
     - ctx_cache
     - sign-off's slack, electrical and drc groups alone on top_fix_01's final database: setup and slew pass, hold -1.4 ps at FF on 1 endpoint, the V1.S.2 marker of signoff_top_04 still there
     - pass
     - 0
     - -1.4
     - n/a
     - 0
     - 67,902
     - n/a
     - top_rebuild.rst
   * - top_fix_02
     - ctx_cache
     - third ECO on top_fix_01's routed database (``make top-fix2``): hold repair with an 8 ps margin (252 hold buffers), 256 cells changed, ``clk_delay_791_net`` routed again with V1 obstructions round its ICG pin's own cuts, 512 nets routed alone: 0 router violations in 50 min; flat timing passes in func and shift at SS and FF, skew 96.2 ps
     - +6.6
     - 0
     - +8.1 (flat)
     - n/a
     - 0
     - 68,157
     - n/a
     - top_rebuild.rst
   * - signoff_top_05
     - ctx_cache
     - whole sign-off run of top_fix_02 with ``--record``: SIGNOFF FAIL on the pending rows alone (slack, drc and record pass, and their rows must go); every other group passes
     - +6.6
     - 0
     - +8.1
     - n/a
     - 0
     - 68,157
     - n/a
     - top_rebuild.rst
   * - signoff_top_06
     - ctx_cache
     - whole sign-off run of top_fix_02 with ``--record`` and ``signoff/pending`` empty: SIGNOFF PASS (29 groups pass; drc on 535 of 2,673 windows)
     - +6.6
     - 0
     - +8.1
     - n/a
     - 0
     - 68,157
     - n/a
     - top_rebuild.rst
   * - top_b0_eco_04
     - ctx_cache
     - B0 round on the frozen top_fix_02: setup repair by sizing and Vt, 1,075 cells resized (1.58%), +9.8 ps in the repair's estimate; the router, routing its 2,021 changed nets, was killed for lack of memory at 10% of its first pass while signoff_top_06 ran
     - +9.8 (repair estimate)
     - 0 (repair estimate)
     - +7.9 (repair estimate)
     - n/a
     - 251 at 10% of the first pass
     - 68,157
     - n/a
     - b0_eco.rst
   * - top_b0_eco_05
     - ctx_cache
     - top_b0_eco_04 run again alone at 8 threads: the same repair (1,075 cells, 1.58%), its 2,021 changed nets routed among the wires that stay, 0 router violations in 1 h 15 min; final report at 1069.5 ps: setup -2.4 ps at SS (TNS -7.2 ps), SLVT 10.6%; B0 flat timing and sign-off not yet run
     - -2.4
     - -7.2
     - +7.9 (repair estimate)
     - n/a
     - 0
     - 68,157
     - n/a
     - b0_eco.rst
   * - clean_build_01 (ctx_bank)
     - ctx_bank
     - every stage rebuilt from an empty build folder at commit 8b41312, 8 threads, 63 min: the final report of bank_final_08 to the tenth of a picosecond
     - +10.0
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - clean_build.rst
   * - signoff_bank_10
     - ctx_bank
     - whole sign-off run of the rebuilt partition: SIGNOFF PASS, 29 groups passed, record group equal to signoff_bank_09's figures
     - +10.0
     - n/a
     - +5.4
     - n/a
     - passes
     - 27,986
     - n/a
     - clean_build.rst
   * - clean_build_01 (ctx_bank B0)
     - ctx_bank
     - the partition's B0 round rebuilt on the rebuilt partition, 4 threads: 103 cells changed, final report at 1069.5 ps as bank_b0_eco_03
     - +24.2
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - clean_build.rst
   * - clean_build_01 (ctx_cache)
     - ctx_cache
     - the top rebuilt from synthesis on the rebuilt partition's views, 8 threads: placement, clock tree, global route, detailed route, the three ECO stages and the final stage, each as top_place_11, top_cts_18, top_grt_17, top_route_03, top_eco_05, top_fix_01 and top_fix_02 (router violations after every pass equal, 0 at the end of each route)
     - +6.6
     - 0
     - +8.1
     - 0
     - 0
     - 68,157
     - n/a
     - clean_build.rst
   * - sdc_reread_probe_01
     - ctx_bank
     - ``clean_build_01``'s frozen partition timed at 1069.5 ps with the SDC read before the SPEF and again after it: hold at FF +8.5 ps, then +5.0 ps; setup unchanged
     - -31.5
     - n/a
     - +8.5, +5.0
     - n/a
     - n/a
     - 27,986
     - n/a
     - b0_eco.rst
   * - bank_b0_eco_04
     - ctx_bank
     - the partition's B0 round with the SDC read again after the SPEF, 4 threads: 103 cells changed as bank_b0_eco_03, 0 router violations
     - +24.2
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - clean_build.rst
   * - signoff_bank_b0_05
     - ctx_bank
     - whole B0 sign-off run of bank_b0_eco_04 with --record, 4 jobs: SIGNOFF PASS, the same figures as signoff_bank_b0_04
     - +24.2
     - 0
     - +5.6
     - n/a
     - 0
     - 27,986
     - n/a
     - clean_build.rst
   * - release_bank_01
     - ctx_bank
     - ``signoff run signoff/ctx_bank.toml --release -j 4`` on clean_build_01's partition: SIGNOFF PASS, 29 passed; the record group passes on all 19 figures
     - +10.0
     - 0
     - +5.4
     - n/a
     - 0
     - 27,986
     - n/a
     - clean_build.rst
   * - release_bank_b0_01
     - ctx_bank
     - ``signoff run signoff/ctx_bank_b0.toml --release -j 4`` on bank_b0_eco_04: SIGNOFF PASS, 30 passed; the record group passes on all 19 figures
     - +24.2
     - 0
     - +5.6
     - n/a
     - 0
     - 27,986
     - n/a
     - clean_build.rst
   * - bank_b0_fix_smoke_02
     - ctx_bank
     - smoke run of the second B0 round's scripts (partition copies) on the frozen partition at 1069.5 ps: 103 cells changed, 329 nets routed, 0 router violations after five passes (49 min, 2 threads); not timed after routing
     - +16.7 (repair estimate)
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - b0_eco.rst
   * - b0_checks_bank_01
     - ctx_bank
     - the cell-change and insertion scripts of make b0-changes and make b0-insertion on the partition alone (bank_b0_eco_04 against the rebuilt frozen partition): 103 of 27,986 cells (0.37%), 0 clock nets rewired, insertion -0.1 ps; both pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,986
     - n/a
     - clean_build.rst
   * - top_b0_eco_06
     - ctx_cache
     - first top B0 round at a 22 ps setup margin with the SDC read after the SPEF, on clean_build_01's frozen top and bank_b0_eco_04's views, 8 threads: 2,214 cells resized (3.25%), 3,862 nets routed among the wires that stay, 0 router violations in 2 h 8 min; on its own extraction setup +1.0 ps at SS; the second round resized 4 cells, its 8 nets routed clean in 62 min; final report at 1069.5 ps: setup +10.2 ps at SS, hold +21.4 ps at SS and +8.1 ps at FF, SLVT 11.8%
     - +10.2
     - 0
     - +8.1
     - n/a
     - 0
     - 68,157
     - n/a
     - b0_eco.rst
   * - b0_flat_01
     - ctx_cache
     - make b0-flat-timing on top_b0_eco_06 and bank_b0_eco_04 (both levels flat, func at 1069.5 ps, shift at 100 MHz, SS and FF): PASS, insertion 515.7 ps, skew 96.3 ps at SS
     - +10.2
     - 0
     - +8.1
     - n/a
     - n/a
     - 292,045 (flat)
     - n/a
     - b0_eco.rst
   * - b0_checks_01
     - ctx_cache
     - make b0-changes, b0-insertion and b0-slvt on top_b0_eco_06 and bank_b0_eco_04 against the rebuilt frozen levels: top 2,216 of 68,157 cells (3.25%), partition 103 (0.37%), no clock net rewired, insertion +0.2 ps (top) and -0.1 ps (partition), SLVT 12.34% flat; all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,157
     - n/a
     - b0_eco.rst
   * - handoff_01
     - both
     - make handoff on clean_build_01's base databases and top_b0_eco_06 / bank_b0_eco_04: views of both revisions written, every stage unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b0_eco.rst
   * - signoff_top_b0_01
     - ctx_cache
     - whole B0 top sign-off of top_b0_eco_06 with --record, 8 jobs: SIGNOFF FAIL on crossings alone (the configuration lacked the ready-reset synchronisers' entry); 29 groups pass
     - +10.2
     - 0
     - +8.1
     - n/a
     - 0
     - 68,157
     - n/a
     - b0_eco.rst
   * - signoff_top_b0_crossings_01
     - ctx_cache
     - --only crossings after the entry was added: 8 of 8 items pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,157
     - n/a
     - b0_eco.rst
   * - func_top_03
     - ctx_cache
     - bench with the phases hits_in_two_banks and disable_in_write on 7d5f59d (10 of 12 runs pass: contention and registers fail) and on 8702220 (12 of 12, workload 1054); mutants 28 of 30 and 19 of 20, coverage 99.68% and 99.61% on 8702220
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - request_path.rst
   * - assert_probe_01
     - ctx_cache
     - a95875d's column with the old turn_kept rule, +test=hits_in_two_banks under Verilator --assert: the offer-to-offer assertion fires at 625 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - request_path.rst
   * - rebuild_02
     - ctx_bank
     - the partition rebuilt from an empty build folder at 8 threads (RTL unchanged since 8b41312): final report setup +10.0 ps at SS, hold +5.0 ps at FF, as bank_final_08
     - +10.0
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - request_path.rst
   * - signoff_bank_11
     - ctx_bank
     - whole sign-off of rebuild_02 at 3 jobs: 28 groups pass, SIGNOFF FAIL on the record alone (bench throughput 1054 against the recorded 1033, from the top's changed arbiter)
     - +10.0
     - n/a
     - n/a
     - n/a
     - passes
     - 27,986
     - n/a
     - request_path.rst
   * - top_synth_08
     - ctx_cache
     - synthesis of 8702220's RTL (the same netlist from a95875d)
     - +347.4
     - 0
     - -17.1
     - n/a
     - n/a
     - 47,273
     - n/a
     - request_path.rst
   * - top_place_12
     - ctx_cache
     - placement of top_synth_08 on rebuild_02's views, 12 threads; worst path the response data from column 5's hold head to stage 1's output register, as in top_place_11
     - -5.0
     - -53.8
     - -10.9
     - n/a
     - n/a
     - 65,350
     - n/a
     - request_path.rst
   * - top_cts_19
     - ctx_cache
     - designed tree stage on top_place_12, 12 threads: top registers' clk latency 417.3 to 507.1 ps, skew 89.9 ps (estimated wires)
     - -3.2
     - -3.2
     - +5.3
     - n/a
     - n/a
     - 65,894
     - n/a
     - request_path.rst
   * - top_grt_18
     - ctx_cache
     - global route of top_cts_19, 12 threads: no overflow; worst setup a response data path into stage 0's output register, worst hold at FF the AXI read data inputs into the miss queue's slot data
     - -28.6
     - -342.5
     - -26.6
     - 0
     - n/a
     - 66,981
     - n/a
     - request_path.rst
   * - signoff_bank_12
     - ctx_bank
     - whole sign-off of rebuild_02 with --record at 3 jobs: SIGNOFF PASS; the bench's throughput (1054), cycles and power recorded anew
     - +10.0
     - n/a
     - +5.4
     - n/a
     - passes
     - 27,986
     - n/a
     - request_path.rst
   * - bank_b0_rebuild_01
     - ctx_bank
     - make bank-b0 THREADS=4 on rebuild_02: the B0 round as bank_b0_eco_04, 103 of 27,986 cells resized (0.37%), routed clean, final report at 1069.5 ps
     - +24.2
     - 0
     - +5.0
     - n/a
     - 0
     - 27,986
     - n/a
     - request_path.rst
   * - signoff_bank_b0_06
     - ctx_bank
     - whole B0 sign-off of bank_b0_rebuild_01 with --record at 3 jobs: SIGNOFF PASS; the bench's throughput (1054), cycles and power recorded anew
     - +24.2
     - n/a
     - +5.6
     - n/a
     - passes
     - 27,986
     - n/a
     - request_path.rst
   * - top_route_04
     - ctx_cache
     - detailed route of top_grt_18, 12 threads, started at the end of a working session: the first pass ended with 41,951 router violations after about an hour (about 27 GB), and the session's stop ended the route; no database
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 66,981
     - n/a
     - request_path.rst
   * - top_route_05
     - ctx_cache
     - detailed route of top_grt_18, 12 threads, after a synthesis run again that gave the same netlist byte for byte: clean after nine passes, 3 h 14 min, 30.0 GB at its peak; reports on its extraction (make top-route-report): worst setup stage 3's merge valid into its output payload through twelve wire buffers, worst hold at FF the AXI read data into the miss queue's slot data
     - -59.8
     - -9,364.2
     - -18.7
     - 0
     - 0 router violations
     - 66,981
     - n/a
     - request_path.rst
   * - top_eco_06
     - ctx_cache
     - make top-final THREADS=12 on top_route_05: extraction, then the ECO's clock step stopped with GRT-0703 in remove_buffers under the incremental global route, before any repair; no database
     - -59.8
     - n/a
     - -28.8
     - n/a
     - n/a
     - 66,981
     - n/a
     - request_path.rst
   * - clock_bypass_probe_01
     - ctx_cache
     - trial session on top_route_05 (extracted, incremental global route started): the nine partition pin delay buffers that the clock step takes out, removed one at a time with remove_buffers; seven went through, clk_pin_delay_u_bank1_242022 and clk_pin_delay_u_bank6_242039 stopped with GRT-0703
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,981
     - n/a
     - request_path.rst
   * - top_eco_07
     - ctx_cache
     - make top-eco-repair THREADS=12 at 2010cec on top_route_05: the clock step with the buffers taken out by hand (9 from the partition pins, 102 in front of 75 early leaves, skew about 98.3 ps at SS), then repair; 1,497 cells changed (2.23%), 2,789 nets left to route, 64 slew violations on estimated nets; figures on extracted and estimated parasitics
     - +10.0
     - n/a
     - +5.0
     - n/a
     - n/a
     - 67,764
     - n/a
     - request_path.rst
   * - top_eco_08
     - ctx_cache
     - make top-eco THREADS=12 on top_eco_07: the whole top routed again on its guides (67,603 nets), started at the end of a working session and ended by its stop; first pass 52,811 router violations after about 40 minutes, second 12,680 after about another hour
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,764
     - n/a
     - request_path.rst
   * - clock_ndr_probe_01
     - ctx_cache
     - query session on the database of top_eco_07: the non-default rule of the four partition pin clock nets that the incremental global route reported with GRT-0273, and the count of CLOCK nets with a rule; all four keep clock_tree_spaced, 89 of 2,185 clock nets have a rule
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,764
     - n/a
     - request_path.rst
   * - top_eco_09
     - ctx_cache
     - make top-final THREADS=12 at f89fa3a, on top_eco_07 (kept as a stage): the first ECO's route of the whole top again (67,603 nets, 854 south-edge port nets on straight M7 guides), from 09:56: 0 router violations after 17 passes in 3 h 52 min, peak 44.7 GB; the later stages follow in the same make
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 67,764
     - n/a
     - request_path.rst
   * - top_fix_03
     - ctx_cache
     - second ECO (make top-fix in the same make as top_eco_09) on the routed top's own extraction: before it setup -19.1 ps, hold -22.0 ps at FF, 5 slew violations, skew 103.0 ps at SS; clock step with 66 delay buffers in front of 66 early leaves, slew repair (60 buffers), hold repair (143 buffers); 287 cells changed (0.42%), 515 nets left to route; figures on extracted and estimated parasitics; its route stopped on DRT-1231 at a scan enable pin of an unchanged port entry register (u_port_cmd.g_entry[1].entry[59]/SE) 60% into its first pass, with 1,617 violations there
     - +5.4
     - n/a
     - +5.1
     - n/a
     - n/a
     - 68,033
     - n/a
     - request_path.rst
   * - top_fix_04
     - ctx_cache
     - make top-final THREADS=12 with the second ECO split into top-fix-repair and top-fix, and the stopped pin's net listed in flow/ctx_cache/fix_access_pins.txt to lose its wires before the route; the repair ran again, since its stage is new, with the same 287 cells and 515 nets; the route, with net29832 taken up, started at 15:24 and was stopped with the session in its pin access step, before its first pass; no database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,033
     - n/a
     - request_path.rst
   * - top_fix_05
     - ctx_cache
     - make top-final THREADS=12 at eb32baf, with the second ECO's repair kept from top_fix_04 (its stage unchanged): the route of the 515 changed nets and net29832 among the wires that stay passed the stopped pin and ended with 0 router violations after 9 passes (3,013, 357, 257, 74, 21, 20, 20, 1, 0) in 1 h 52 min at 12 threads, peak 28.4 GB
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 68,033
     - n/a
     - request_path.rst
   * - top_fix_06
     - ctx_cache
     - third ECO (make top-final THREADS=12 after top_fix_05, with the third ECO split into top-fix2-repair and top-fix2) on the second ECO's routed database and its own extraction: before it setup -10.8 ps at g_column[4].u_column.avoid[2], hold +4.7 ps at FF, 1 slew violation (net8535, 378.9 ps at SS) that repair_design left; 34 hold buffers, 2 cells resized, 44 cells changed; its route was stopped by hand 26 minutes in, before its first pass ended, to add the slew split; no database
     - +5.4
     - n/a
     - +8.0
     - n/a
     - n/a
     - 68,075
     - n/a
     - request_path.rst
   * - top_fix_07
     - ctx_cache
     - third ECO again at 1b4ac8b, with slew_split.tcl: net8535 split by one BUFx4f at its midpoint, slew violations 0; 34 hold buffers, 2 cells resized, 45 cells changed (0.07%), 92 nets to route; the repair read setup +5.4 ps and hold +8.0 ps at FF on extracted and estimated parasitics; the route of the 92 nets ended with 0 router violations after 6 passes (530, 45, 34, 1, 1, 0) in 1 h 37 min at 12 threads, peak 31.5 GB; the final stage's report on its own extraction: setup +5.4 ps at SS, hold +12.5 ps at SS and +6.0 ps at FF, top registers' clock latency 408.4 to 515.7 ps at SS (107.3 ps), 68,076 cells, SLVT 9.0%; the figures in the next columns are the final report's
     - +5.4
     - 0
     - +6.0
     - n/a
     - 0
     - 68,076
     - n/a
     - request_path.rst
   * - top_b0_eco_07
     - ctx_cache
     - first top B0 round's repair (make top-b0-eco-repair THREADS=4, at 1b4ac8b's flow) on top_fix_07 with the partition's B0 views: before it setup -36.1 ps at SS at 1069.5 ps; 2,633 cells resized (3.87%), 4,173 nets to route; figures on frozen parasitics with estimates on changed nets, SLVT 10.5%; the route had not run when recorded
     - +21.4
     - 0
     - +6.0
     - n/a
     - n/a
     - 68,076
     - n/a
     - b0_eco.rst
   * - signoff_top_07
     - ctx_cache
     - signoff run on top_fix_07 from 21:52, -j 8: SIGNOFF FAIL on one DRC marker, V1.S.2 at (326.27, 157.31) um, in 535 of 2,673 windows (drc 8,228 s); the 28 other groups passed (electrical 13 of 13, slack 36 of 36, clocks 16 of 16, lvs, ir); scan flush passed on the same netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,076
     - n/a
     - top_signoff.rst
   * - rebuild_03
     - ctx_bank
     - the partition rebuilt from an empty build folder on a replaced machine at 8 threads (make bank-abstract, 41 min): as bank_grt_04 up to the global route, then other wires from the detailed route (9,193 violations after the first pass, clean after eight in 13 min 53 s); ECO 2,295 and 289 hold buffers; final report setup +0.7 ps at SS, hold +13.6 ps at SS and +4.3 ps at FF, SLVT 12.3%
     - +0.7
     - 0
     - +4.3
     - n/a
     - 0
     - 27,935
     - n/a
     - request_path.rst
   * - signoff_bank_13
     - ctx_bank
     - whole sign-off of rebuild_03 with --record at 3 jobs (20 min): SIGNOFF PASS, 28 groups; setup +0.7 ps, hold +5.4 ps; figures recorded anew
     - +0.7
     - n/a
     - +5.4
     - n/a
     - passes
     - 27,935
     - n/a
     - request_path.rst
   * - v1_corner_probe_01
     - ctx_bank
     - V1 corner scan on rebuild_03's routed database: 76,409 router V1 cuts, 19,349 pin V1 cuts, no pair in 2.7 s; a VIA12 planted 19.8 nm corner to corner from _22343_/A's cut found as the one pair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - request_path.rst
   * - v1_corner_probe_02
     - ctx_bank
     - extra-route rounds of the V1 corner scan on rebuild_03's routed database, 4 threads: three nets with made-up pairs lose their wires round obstructions and are routed twice in one session, 0 router violations each time (1,052 s, 912 s), no pair after
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - request_path.rst
   * - bank_b0_rebuild_02
     - ctx_bank
     - make bank-b0-abstract THREADS=4 on rebuild_03: before the round setup -40.8 ps at SS at 1069.5 ps; 120 of 27,935 cells resized (0.43%), +14.1 ps on estimates; the route stopped with DRT-1231 at u_lock_table.way[1][1]$_DFFE_PP_/SI; no database
     - +14.1
     - 0
     - +4.3
     - n/a
     - n/a
     - 27,935
     - n/a
     - request_path.rst
   * - bank_b0_rebuild_03
     - ctx_bank
     - the same round with that pin listed in flow/ctx_bank/b0_access_pins.txt (its net _00931_ routed afresh): the same 120 cells, 0 router violations; final report at 1069.5 ps setup +10.9 ps at SS, hold +13.7 ps at SS and +4.2 ps at FF, SLVT 12.5%
     - +10.9
     - 0
     - +4.2
     - n/a
     - 0
     - 27,935
     - n/a
     - request_path.rst
   * - signoff_bank_b0_07
     - ctx_bank
     - whole B0 sign-off of bank_b0_rebuild_03 with --record at 3 jobs (19 min): SIGNOFF PASS, 29 groups; setup +10.9 ps, hold +5.3 ps at 1069.5 ps; figures recorded anew
     - +10.9
     - n/a
     - +5.3
     - n/a
     - passes
     - 27,935
     - n/a
     - request_path.rst
   * - top_place_13
     - ctx_cache
     - placement of the top (make top-final THREADS=12 from an empty build folder, on rebuild_03's views); the top's synthesis report reads 47,265 cells (47,273 in top_synth_08)
     - -5.4
     - -41.7
     - -9.6
     - n/a
     - n/a
     - 64,635
     - n/a
     - request_path.rst
   * - top_cts_20
     - ctx_cache
     - designed tree stage on top_place_13, 12 threads: top registers' clk latency 421.6 to 515.6 ps (estimated wires)
     - +1.8
     - 0
     - +6.5
     - n/a
     - n/a
     - 65,545
     - n/a
     - request_path.rst
   * - top_grt_19
     - ctx_cache
     - global route of top_cts_20, 12 threads: no overflow
     - -17.0
     - -360.4
     - -15.3
     - 0
     - n/a
     - 66,383
     - n/a
     - request_path.rst
   * - top_route_06
     - ctx_cache
     - detailed route of top_grt_19 at 12 threads from 23:13: 0 router violations after eight passes (37,754, 8,036, 6,673, 344, 18, 2, 2, 0), 1 h 11 min of routing passes, peak 29.0 GB; on its own extraction, before the first ECO: setup -62.8 ps at SS, hold -20.7 ps at FF, 156 slew violations (from the ECO's log; make top-route-report was not run)
     - -62.8
     - n/a
     - -20.7
     - 0
     - 0
     - 66,383
     - n/a
     - request_path.rst
   * - top_eco_10
     - ctx_cache
     - first ECO's repair on top_route_06 (make top-final, 12 threads): 16 partition pin delay buffers taken out and 83 put in front of 59 early leaves, skew about 137.2 ps before and 97.4 ps after at SS; 151 hold buffers, 466 cells resized; 1,148 cells changed (1.73%), 2,097 nets changed; after the repair setup +10.1 ps, hold -1.0 ps at FF, 33 slew violations on extracted and estimated parasitics; the whole top (67,453 nets) routed again from 00:55
     - +10.1
     - n/a
     - -1.0
     - n/a
     - n/a
     - 66,922
     - n/a
     - request_path.rst
   * - rebuild_03_figures
     - ctx_bank
     - on rebuild_03: make clock-spread-bank insertion 216.8 ps (share 240 ps), spread 21.2 ps (share 30 ps), PASS; make scan-flush-bank PASS, 4 chains, 4,821 flops, and the cut chain fails as it should; make figure-utilization 53.00%, PASS
     - +0.7
     - n/a
     - +4.3
     - n/a
     - n/a
     - 27,935
     - n/a
     - request_path.rst
   * - top_eco_11
     - ctx_cache
     - the first ECO's route of top_eco_10 (67,453 nets from their guides, 854 south-edge port nets on straight M7 guides), 12 threads, from 00:55: 0 router violations after 13 passes (48,681, 9,328, 6,840, 601, 98, 8, 7, 5, 4, 4, 1, 1, 0) in 56 min, peak 45.7 GB
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 66,922
     - n/a
     - request_path.rst
   * - top_fix_08
     - ctx_cache
     - second ECO's repair on top_eco_11's own extraction (same make): before it setup -5.7 ps, hold -15.9 ps at FF, 3 slew violations, top registers 390.9 to 509.0 ps at SS (skew 106.6 ps); 180 delay buffers in front of 176 early leaves, 87 hold buffers; 342 cells changed (0.51%), 568 nets to route; after it setup +5.7 ps, hold +5.1 ps at FF, 1 slew violation on extracted and estimated parasitics; its route (with net28945 of the listed pin u_port_cmd.g_entry[1].entry[59]/SE) started at about 02:00
     - +5.7
     - n/a
     - +5.1
     - n/a
     - n/a
     - 67,249
     - n/a
     - request_path.rst
   * - top_fix_09
     - ctx_cache
     - route of top_fix_08's 568 changed nets (make top-final, 12 threads): stopped 30% into its first pass (879 violations there) with DRT-1231 at u_port_ack.port_rst_n$_DFF_P_/SE, an unchanged flop's scan enable beside the ECO's cells; no database; the pin is listed in flow/ctx_cache/fix_access_pins.txt and the route started again at 02:27 with the repair kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,249
     - n/a
     - request_path.rst
