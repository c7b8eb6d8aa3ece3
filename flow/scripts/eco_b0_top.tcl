set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup_b0.tcl
source $scripts/eco_b0_procs.tcl
source $scripts/b0_parasitics.tcl

# TOP B0 ECO
# At 1069.5 ps the frozen top of top_fix_02 (the netlist freeze, 14fb76c) missed setup at SS on the AXI read valid
# into the miss queue's slot clock gate enable, on the port request data through the ports' read selects into the
# column request registers, on the ACK/timer request ready and on the AXI write address outputs, and hold at FF
# and the slew limit as in the base revision. The figures of the frozen top that the round reads come first in its
# log (FLW 120). The round repairs slew, setup and hold by sizing, Vt and buffers on the frozen layout, with
# the partition's B0 views, and routes only the nets that it changed. The RTL round for B0 takes what it can't
# reach.
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20

# FROZEN PARASITICS
# The SDC is read again after the SPEF, and the scan controls are then left free (b0_parasitics.tcl).
b0_read_parasitics $corners $::env(FLOW_SPEF) $sdc_file
proc eco_figures {} {
    return [format "setup SS %.1f ps (TNS %.1f ps), hold FF %.1f ps, hold SS %.1f ps, slew violations %d" \
        [sta::worst_slack -scene SS -max] [sta::total_negative_slack -scene SS -max] \
        [sta::worst_slack -scene FF -min] [sta::worst_slack -scene SS -min] [sta::max_slew_violation_count]]
}
utl::info FLW 120 "before the ECO: [eco_figures]"

set block [ord::get_db_block]
set cells_before [b0_cell_state $block]
set nets_before [b0_net_state $block]
set clock_nets [b0_hold_clock_network $block {clk fclk}]
set_dont_use {*DFF*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
remove_fillers
global_route -start_incremental

# REPAIR
# Slew and capacitance first, then setup by sizing and Vt, then hold. Gate cloning, pin swaps and buffer removal
# stay off, since the round may only resize, swap Vt, add buffers and move cells. Setup takes no buffers: on the
# frozen top of top_fix_02, rebuffering stopped the round with RSZ-0074 (no tree from the incremental global
# route for u_miss_queue.state[29]/QN, "found route to 1 pins, expected 16"), and on the top before the RTL rounds
# it inserted none (RSZ-0075 on every try). Hold buffers are capped at 1% of the cells to keep the round within
# its 4%. The setup margin is 22 ps: with 10 ps, top_b0_eco_05 read +9.8 ps here and -2.4 ps at SS in its final
# report once the resized cells' nets were routed, a loss of 12.2 ps from estimated to routed wires.
repair_design
utl::info FLW 124 "after the slew repair: [eco_figures]"
repair_timing -setup -setup_margin 22 -sequence "sizeup,vt_swap" -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose
utl::info FLW 121 "after the repair, frozen parasitics with estimates on changed nets: [eco_figures]"

b0_legalise $block $cells_before
b0_check_clock_cells $block $cells_before
set changed_cells [b0_changes $block $cells_before]
utl::info FLW 122 [format "SLVT share %.1f%%" [b0_slvt_share $block]]

# The repair's own figures are kept, since routing the top takes hours.
set repair_report [open $reports/5_eco.repair.rpt w]
puts $repair_report "after the repair, frozen parasitics with estimates on changed nets: [eco_figures]"
close $repair_report
report_checks -path_delay max -scenes SS -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 >> $reports/5_eco.repair.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/5_eco.repair.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 >> $reports/5_eco.repair.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/5_eco.repair.rpt

# ECO_UNTIL=repair stops here with the repaired, unrouted database, for a trial of the repair alone.
if {[info exists ::env(ECO_UNTIL)] && $::env(ECO_UNTIL) eq "repair"} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_repair.odb
    exit
}

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $reports/5_eco.congestion.rpt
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

set fixed 0
dict for {name held} $clock_nets {
    incr fixed [b0_fix_wire [$block findNet $name]]
}
utl::info FLW 125 "$fixed clock nets keep their wires as FIXED"

# The database goes to the routing sessions (eco_b0_route.tcl) with the changed nets unrouted.
write_db [file rootname $::env(FLOW_OUTPUT)]_unrouted.odb
