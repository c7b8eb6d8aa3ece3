set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup_b0.tcl
source $scripts/eco_b0_procs.tcl

# ROUTING OF THE TOP B0 ROUND
# Reads the round's database (FLOW_INPUT), with its clock nets' wires FIXED, takes up every other wire and routes
# those nets again in detail on their guides: the changed nets' from the round's incremental global route, the rest
# from the frozen global route. The clock nets keep their frozen wires. Routing only the changed nets among the
# wires that stay did not converge on the base revision's top (top_eco_03 and top_eco_04, in the base revision's
# eco_route.tcl), and the full route from guides did in top_route_03. A pin without access (DRT-1231) stops the
# stage, with the pin named. The south-edge port nets get the guides of a straight route, as in the base
# revision (south_port_guides.tcl); the router's log goes to reports/5_eco.drt.log. A route that ends with violations
# writes its database beside the output, not as it, so that the stage fails.
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set clock_nets [b0_hold_clock_network $block {clk fclk}]
set_routing_layers -signal M2-M7 -clock M4-M7
set taken 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $clock_nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
utl::info FLW 130 "$taken nets lose their wires and are routed again from their guides; [dict size $clock_nets] clock nets keep theirs"
source $scripts/south_port_guides.tcl
utl::info FLW 132 "[south_port_guides $block] south-edge port nets get the guides of a straight route on M7"
set router_log $reports/5_eco.drt.log
file delete $router_log
utl::redirectFileAppendBegin $router_log
set failed [catch {detailed_route -output_drc $reports/5_eco.drc.rpt -verbose 1} message]
utl::redirectFileEnd
if {$failed} {
    set log [open $router_log]
    set pins [regexp -all -inline {Pin \S+ does not have access point} [read $log]]
    close $log
    utl::error FLW 126 "detailed routing stopped: $message [lindex $pins end]"
}

set violations 0
if {[file exists $reports/5_eco.drc.rpt]} {
    set drc [open $reports/5_eco.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}
utl::info FLW 123 "router violations after the ECO: $violations"
if {$violations > 0} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_violations.odb
    utl::error FLW 99 "$violations router violations after the top B0 round; the database is written as [file rootname $::env(FLOW_OUTPUT)]_violations.odb"
}
write_db $::env(FLOW_OUTPUT)
