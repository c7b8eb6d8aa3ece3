set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup_b0.tcl
source $scripts/eco_b0_procs.tcl
source $scripts/b0_parasitics.tcl

# SECOND TOP B0 ROUND, ON THE FIRST ROUND'S ROUTED WIRES (make top-b0-fix)
# The first round (eco_b0_top.tcl) repairs on the frozen top's parasitics with estimates on the nets that it
# changes. In top_b0_eco_05 that estimate read +9.8 ps at SS and the final report -2.4 ps once the changed nets
# were routed. This round reads the first round's routed database with that database's own extraction (extract.tcl,
# in a session of its own), repairs what is left under a 10 ps setup margin and at FF hold, by sizing and Vt only,
# with buffers for hold capped at 0.5% of the cells, and leaves the changed nets unrouted for eco_b0_route.tcl.
# Where nothing is left to repair, no cell changes and the database goes on with every wire as it was.
# The clock nets keep their FIXED wires from the first round, and b0_check_clock_cells stops the round if any cell
# of the tree or any sink changed. The 4% limit is counted against the frozen database by make b0-changes.
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20

# EXTRACTED PARASITICS
# The SDC is read again after the SPEF, and the scan controls are then left free (b0_parasitics.tcl).
b0_read_parasitics $corners $::env(FLOW_SPEF) $sdc_file
proc eco_figures {} {
    return [format "setup SS %.1f ps (TNS %.1f ps), hold FF %.1f ps, hold SS %.1f ps, slew violations %d" \
        [sta::worst_slack -scene SS -max] [sta::total_negative_slack -scene SS -max] \
        [sta::worst_slack -scene FF -min] [sta::worst_slack -scene SS -min] [sta::max_slew_violation_count]]
}
utl::info FLW 170 "before the second B0 round, on the first round's extraction: [eco_figures]"

set block [ord::get_db_block]
set cells_before [b0_cell_state $block]
set nets_before [b0_net_state $block]
set clock_nets [b0_hold_clock_network $block {clk fclk}]
set_dont_use {*DFF*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
remove_fillers
global_route -start_incremental

# REPAIR
# As in the first round: sizing and Vt for setup (rebuffering stopped that round with RSZ-0074), no pin swaps,
# gate cloning or buffer removal.
repair_timing -setup -setup_margin 10 -sequence "sizeup,vt_swap" -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -max_buffer_percent 0.5 -verbose
utl::info FLW 171 "after the second repair, extracted parasitics with estimates on changed nets: [eco_figures]"

b0_legalise $block $cells_before
b0_check_clock_cells $block $cells_before
set changed_cells [b0_changes $block $cells_before]
utl::info FLW 172 [format "SLVT share %.1f%%" [b0_slvt_share $block]]

set repair_report [open $reports/5_6_fix.repair.rpt w]
puts $repair_report "# Written by flow/scripts/eco_b0_fix_top.tcl after the repair"
puts $repair_report "after the second repair, extracted parasitics with estimates on changed nets: [eco_figures]"
close $repair_report
report_checks -path_delay max -scenes SS -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 >> $reports/5_6_fix.repair.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/5_6_fix.repair.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 >> $reports/5_6_fix.repair.rpt

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $reports/5_6_fix.congestion.rpt
b0_unroute_changed $block $nets_before $changed_cells $clock_nets

set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db [file rootname $::env(FLOW_OUTPUT)]_unrouted.odb
