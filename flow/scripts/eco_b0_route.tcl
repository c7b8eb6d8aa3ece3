set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup_b0.tcl
source $scripts/eco_b0_procs.tcl
source $scripts/v1_corner.tcl

# ROUTING OF THE TOP B0 ROUND
# Reads the round's database (FLOW_INPUT), with its clock nets' wires FIXED and the nets that the round changed
# unrouted (eco_b0_top.tcl), and routes those nets in detail among the wires that stay. Routing only the changed
# nets did not converge after the base revision's first ECO (top_eco_04, 2,101 nets), where the full route from
# guides did (top_eco_05, 3 h 16 min); it did converge for the base revision's two later rounds on the same top
# (top_fix_01, 467 nets in 65 min; top_fix_02, 512 nets in 50 min, eco_fix_route.tcl and eco_fix2_route.tcl),
# and the B0 repair changes a few hundred cells. A pin without access (DRT-1231) stops the stage, with the pin named;
# a pin so named is listed in flow/ctx_cache/b0_access_pins.txt, and its net is routed afresh.
# The south-edge port nets get the guides of a straight route, as in the base revision (south_port_guides.tcl), so
# that any of them that the round changed is routed on them; the router's log goes to reports/5_eco.drt.log. A
# route that ends with violations writes its database beside the output, not as it, so that the stage fails.
# The second round (eco_b0_fix_top.tcl) routes through this script too, with ROUTE_REPORT=5_6_fix naming its
# reports; where that round changed nothing, the database is written as it came, with no routing. After a clean
# route, the nets of router V1 cuts at a corner of a cell pin's own V1 cut are routed again (v1_corner.tcl).
set reports $::env(FLOW_REPORTS)
set report_stem 5_eco
if {[info exists ::env(ROUTE_REPORT)]} {
    set report_stem $::env(ROUTE_REPORT)
}
set block [ord::get_db_block]
set clock_nets [b0_hold_clock_network $block {clk fclk}]
set_routing_layers -signal M2-M7 -clock M4-M7

# PINS WITHOUT ACCESS
# The nets of the pins listed in flow/ctx_cache/b0_access_pins.txt lose their wires and are routed with the
# changed nets (access_pins.tcl), in both rounds.
source $scripts/access_pins.tcl
set access_pins [access_pins_read [file join [file dirname $scripts] ctx_cache b0_access_pins.txt]]
utl::info FLW 186 "[access_pins_unroute $block $access_pins] of [llength $access_pins] listed pins' nets lose their wires"
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
utl::info FLW 130 "$unrouted nets without wires are routed; [dict size $clock_nets] clock nets keep their wires"
if {$unrouted == 0} {
    utl::info FLW 133 "no net to route; the database is written as it came"
    write_db $::env(FLOW_OUTPUT)
    exit
}
source $scripts/south_port_guides.tcl
utl::info FLW 132 "[south_port_guides $block] south-edge port nets get the guides of a straight route on M7"
set router_log $reports/$report_stem.drt.log
file delete $router_log
utl::redirectFileAppendBegin $router_log
set failed [catch {detailed_route -output_drc $reports/$report_stem.drc.rpt -verbose 1} message]
utl::redirectFileEnd
if {$failed} {
    set log [open $router_log]
    set pins [regexp -all -inline {Pin \S+ does not have access point} [read $log]]
    close $log
    utl::error FLW 126 "detailed routing stopped: $message [lindex $pins end]"
}

set violations 0
if {[file exists $reports/$report_stem.drc.rpt]} {
    set drc [open $reports/$report_stem.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}
utl::info FLW 123 "router violations after the ECO: $violations"
if {$violations > 0} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_violations.odb
    utl::error FLW 99 "$violations router violations after the top B0 round; the database is written as [file rootname $::env(FLOW_OUTPUT)]_violations.odb"
}

# V1 CORNER SCAN
# The route may land new vias at a corner of a cell pin's own V1 cut; their nets are routed again (v1_corner.tcl).
v1_corner_route_rounds $block $reports $report_stem
write_db $::env(FLOW_OUTPUT)
