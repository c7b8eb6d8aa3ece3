set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl
source $scripts/fix2_listed.tcl
source $scripts/v1_corner.tcl

# ROUTING OF THE THIRD TOP ECO'S CHANGED NETS
# Routes only the nets that eco_fix2_top.tcl changed or listed, among the wires that stay, as eco_fix_route.tcl
# does for the second ECO. A pin without access (DRT-1231) stops the stage with the pin named; a route that ends with
# violations writes its database beside the output, not as it, so that the stage fails; a pin so named is listed in
# flow/ctx_cache/fix2_access_pins.txt, and its net is routed afresh. The V1 obstructions that
# eco_fix2_top.tcl put around the listed nets' pins (flow/ctx_cache/fix2_listed_nets.txt) and round the pin cuts that
# its V1 corner scan found are removed once the route is clean, and the scan runs again on the routed block. The
# router's log goes to reports/5_5_fix2.drt.log.
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal M2-M7 -clock M4-M7

# PINS WITHOUT ACCESS
# The nets of the pins listed in flow/ctx_cache/fix2_access_pins.txt lose their wires and are routed with the
# changed nets (access_pins.tcl).
source $scripts/access_pins.tcl
set access_pins [access_pins_read [file join [file dirname $scripts] ctx_cache fix2_access_pins.txt]]
utl::info FLW 187 "[access_pins_unroute [ord::get_db_block] $access_pins] of [llength $access_pins] listed pins' nets lose their wires"
set router_log $reports/5_5_fix2.drt.log
file delete $router_log
utl::redirectFileAppendBegin $router_log
set failed [catch {detailed_route -output_drc $reports/5_5_fix2.drc.rpt -verbose 1} message]
utl::redirectFileEnd
if {$failed} {
    set log [open $router_log]
    set pins [regexp -all -inline {Pin \S+ does not have access point} [read $log]]
    close $log
    utl::error FLW 167 "detailed routing stopped: $message [lindex $pins end]"
}
set violations 0
if {[file exists $reports/5_5_fix2.drc.rpt]} {
    set drc [open $reports/5_5_fix2.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}
utl::info FLW 168 "router violations after the third top ECO: $violations"
if {$violations > 0} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_violations.odb
    utl::error FLW 169 "$violations router violations after the third top ECO; the database is written as [file rootname $::env(FLOW_OUTPUT)]_violations.odb"
}
set block [ord::get_db_block]
set removed [v1_corner_remove_obstructions $block]
set listed_nets [fix2_listed_nets $scripts/../ctx_cache/fix2_listed_nets.txt]
if {$removed == 0 && [llength $listed_nets] > 0} {
    utl::error FLW 179 "no V1 obstruction to remove: eco_fix2_top.tcl puts one around each V1 cut of its listed nets' pins"
}
utl::info FLW 180 "$removed V1 obstructions removed after routing"

# V1 CORNER SCAN
# The route may land new vias at a corner of a cell pin's own V1 cut; their nets are routed again (v1_corner.tcl).
v1_corner_route_rounds $block $reports 5_5_fix2
write_db $::env(FLOW_OUTPUT)
