set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup_b0.tcl
source $scripts/eco_b0_procs.tcl
source $scripts/b0_parasitics.tcl

# PARTITION B0 ECO
# At 1069.5 ps the frozen partition misses setup at SS on the lock table's issue, pinned, returned and position
# bits and the tag array's PLRU bits, all behind the handle compare against the 32 lock entries. Hold passes.
# The round sizes, swaps Vt and buffers on the frozen layout, and routes only the nets that it changed.
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.20

# FROZEN PARASITICS
# The SDC is read again after the SPEF, and the scan controls are then left free (b0_parasitics.tcl).
b0_read_parasitics $corners $::env(FLOW_SPEF) $sdc_file
proc eco_figures {} {
    return [format "setup SS %.1f ps (TNS %.1f ps), hold FF %.1f ps, hold SS %.1f ps" \
        [sta::worst_slack -scene SS -max] [sta::total_negative_slack -scene SS -max] \
        [sta::worst_slack -scene FF -min] [sta::worst_slack -scene SS -min]]
}
utl::info FLW 120 "before the ECO: [eco_figures]"

set block [ord::get_db_block]
set cells_before [b0_cell_state $block]
set nets_before [b0_net_state $block]
set clock_nets [b0_hold_clock_network $block {clk}]
set_dont_use {*DFF*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
remove_fillers
global_route -start_incremental

# REPAIR
# Sizing and Vt first, then buffers. Gate cloning, pin swaps and buffer removal stay off, since the round may
# only resize, swap Vt, add buffers and move cells. The 10 ps margin covers the difference between the
# repair's estimate on the frozen parasitics and the routed wires of the changed nets.
# Buffers are tried only where sizing and Vt leave setup under the margin: on bank_final_08 the first buffering
# attempts failed (RSZ-0075) and the repair then stopped with RSZ-0074 on u_lock_table.way[0][11] ("found route to
# 1 pins, expected 6", bank_b0_eco_03), also after every net had been routed globally again.
repair_design
repair_timing -setup -setup_margin 10 -sequence "sizeup,vt_swap" -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -repair_tns 100 -verbose
if {[sta::worst_slack -scene SS -max] < 10.0} {
    repair_timing -setup -setup_margin 10 -sequence "sizeup,vt_swap,buffer" -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose
utl::info FLW 121 "after the repair, frozen parasitics with estimates on changed nets: [eco_figures]"

b0_legalise $block $cells_before
b0_check_clock_cells $block $cells_before
set changed_cells [b0_changes $block $cells_before]
utl::info FLW 122 [format "SLVT share %.1f%%" [b0_slvt_share $block]]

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

# PINS WITHOUT ACCESS
# The router can stop on a pin of an unchanged cell that it finds no access point to (DRT-1231), where a resized
# cell now stands beside it. The nets of the pins listed in flow/ctx_bank/b0_access_pins.txt lose their wires and are
# routed with the changed nets (access_pins.tcl); a stopped route names its pin.
source $scripts/access_pins.tcl
set access_pins [access_pins_read [file join [file dirname $scripts] ctx_bank b0_access_pins.txt]]
utl::info FLW 201 "[access_pins_unroute $block $access_pins] of [llength $access_pins] listed pins' nets lose their wires"

set fixed 0
dict for {name held} $clock_nets {
    incr fixed [b0_fix_wire [$block findNet $name]]
}
utl::info FLW 125 "$fixed clock nets keep their wires as FIXED"

set router_log $reports/5_eco.drt.log
file delete $router_log
utl::redirectFileAppendBegin $router_log
set failed [catch {detailed_route -output_drc $reports/5_eco.drc.rpt -verbose 1} message]
utl::redirectFileEnd
if {$failed} {
    set log [open $router_log]
    set pins [regexp -all -inline {Pin \S+ does not have access point} [read $log]]
    close $log
    utl::error FLW 202 "detailed routing stopped: $message [lindex $pins end]"
}
set violations 0
if {[file exists $reports/5_eco.drc.rpt]} {
    set drc [open $reports/5_eco.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}
utl::info FLW 123 "router violations after the ECO: $violations"

write_db $::env(FLOW_OUTPUT)
