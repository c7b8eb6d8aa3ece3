set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl
source $scripts/eco_b0_procs.tcl

# TOP ECO ON THE ROUTED DATABASE
# The top's first routed pass (top_route_01, signoff_top_01) missed setup by 114.3 ps at SS on the port request
# select into the column request registers, hold by 34.2 ps at FF on scan paths, and the slew limit at 540 pins,
# most of them behind one tie cell at the west end that drives the constant AXI outputs' buffers along the spine.
# Its clock leaves, which the tree builder had spread 50 to 90 um, were split here until the tree stage built
# leaves of at most 28 pins within 20 um (top_cts_12). This stage repairs the rest on extracted parasitics, legalises the new and resized cells with the others locked, and
# routes only the nets that it changed. Routing the whole top again took 3 h 40 min in top_eco_02.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20

# EXTRACTED PARASITICS
# The routed database's SPEF, written by extract.tcl in a session of its own, since extraction rewrites the wires of
# the database it runs on. Each corner reads it, since a single read leaves the fast corner unannotated.
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
proc eco_figures {} {
    return [format "setup SS %.1f ps, hold TT %.1f ps, hold FF %.1f ps, slew violations %d" \
        [sta::worst_slack -scene SS -max] [sta::worst_slack -scene TT -min] [sta::worst_slack -scene FF -min] \
        [sta::max_slew_violation_count]]
}
utl::info FLW 90 "before the top ECO: [eco_figures]"

set block [ord::get_db_block]
remove_fillers
set cells_before [b0_cell_state $block]
set nets_before [b0_net_state $block]
global_route -start_incremental

# CLOCK
# The legaliser that insert_buffer calls must hold the rows first. The placement is legal, so nothing moves.
detailed_placement
source $scripts/eco_top_clock.tcl

# TIE CELLS
# One tie cell drove every constant AXI output's buffer along the spine (2.4 ns of slew at SS in signoff_top_01).
# Each load now gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    repair_tie_fanout -separation 1.0 [get_full_name [lindex [get_lib_cells */$cell] 0]]/$port
}

# SLEW, CAPACITANCE AND TIMING
# Hold first, with a margin of 5 ps against the difference between the repair's estimate and the routed wires
# (a 10 ps margin took 3,297 hold buffers, 5 ps 953, in trials on this database), then setup with a 10 ps margin. Gate cloning and buffer removal stay off as at global route, where buffer
# removal took out the buffers on the spine's edge above the south-edge ports (top_grt_05).
repair_design {*}$repair_margins
utl::info FLW 91 "after the tie and slew repair: [eco_figures]"
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -max_iterations 400 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose

# Cells that the repair left alone are locked while the new and resized ones are legalised, so that no routed
# cell moves.
b0_legalise $block $cells_before
set changed_cells [b0_changes $block $cells_before]
utl::info FLW 92 "after the repair, on extracted and estimated parasitics: [eco_figures]"
set repair_report [open $reports/5_3_eco.repair.rpt w]
puts $repair_report "# Written by flow/scripts/eco_top.tcl after the repair, on extracted and estimated parasitics"
close $repair_report
foreach {scene kind} {SS max TT min FF min} {
    report_checks -path_delay $kind -scenes $scene -group_path_count 5 -format end >> $reports/5_3_eco.repair.rpt
    report_checks -path_delay $kind -scenes $scene -fields {fanout cap slew} -digits 1 >> $reports/5_3_eco.repair.rpt
}
report_check_types -max_slew -max_capacitance -violators >> $reports/5_3_eco.repair.rpt

# ROUTING OF THE CHANGED NETS
# The incremental global route updates the guides of the changed nets, those nets lose their wires, and the
# detailed router routes them among the wires that stay. The clock step changes clock nets too, so no clock net
# is held here.
global_route -end_incremental -congestion_report_file $reports/5_3_eco.congestion.rpt
b0_unroute_changed $block $nets_before $changed_cells [dict create]

set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database goes to the routing sessions (eco_route.tcl) with the changed nets unrouted.
write_db [file rootname $::env(FLOW_OUTPUT)]_unrouted.odb
