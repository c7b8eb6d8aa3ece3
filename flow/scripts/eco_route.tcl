set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

# ROUTING OF THE TOP ECO
# Reads the ECO's database (FLOW_INPUT), takes up every signal and clock wire and routes the whole top again in
# detail on its guides: those of the changed nets from the ECO's incremental global route, the rest from the
# global route stage. Routing only the changed nets among the wires that stay did not converge on this top:
# - top_eco_03 stopped on DRT-1231 (a pin without access point) on a net that the round had not changed, and a
#   second attempt in the same session ended all its passes at 5,494 router violations (3,079 shorts), most of
#   them in the spine between x = 250 and 500 um;
# - top_eco_04 stopped on the same pin after 9 min of its first pass; a new session on its database, with that
#   net's wires taken up, had 94 markers at 10% of the first pass and 5,343 at 20%, and was stopped.
# The full route from guides converged on this top with no violation in top_route_03 (ten passes, 2 h 22 min).
# The south-edge port nets get the guides of a straight route first (south_port_guides.tcl).
# The router's log goes to reports/5_3_eco.drt.log, since the error that Tcl sees holds only the message's number,
# and the log names the pin of a DRT-1231. A route that ends with violations writes its database beside the output,
# not as it, so that the stage fails.
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set taken 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
utl::info FLW 130 "$taken nets lose their wires and are routed again from their guides"
source $scripts/south_port_guides.tcl
utl::info FLW 132 "[south_port_guides $block] south-edge port nets get the guides of a straight route on M7"
set router_log $reports/5_3_eco.drt.log
file delete $router_log
utl::redirectFileAppendBegin $router_log
set failed [catch {detailed_route -output_drc $reports/5_3_eco.drc.rpt -verbose 1} message]
utl::redirectFileEnd
if {$failed} {
    set log [open $router_log]
    set pins [regexp -all -inline {Pin \S+ does not have access point} [read $log]]
    close $log
    utl::error FLW 126 "detailed routing stopped: $message [lindex $pins end]"
}

set violations 0
if {[file exists $reports/5_3_eco.drc.rpt]} {
    set drc [open $reports/5_3_eco.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}
utl::info FLW 94 "router violations after the top ECO: $violations"
set summary [open $reports/5_3_eco.summary.rpt w]
puts $summary "router violations: $violations"
close $summary
if {$violations > 0} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_violations.odb
    utl::error FLW 99 "$violations router violations after the top ECO; the database is written as [file rootname $::env(FLOW_OUTPUT)]_violations.odb"
}
write_db $::env(FLOW_OUTPUT)
