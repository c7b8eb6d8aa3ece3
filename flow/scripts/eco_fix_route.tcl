set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

# ROUTING OF THE SECOND TOP ECO'S CHANGED NETS
# Routes only the nets that eco_fix_top.tcl changed, among the wires that stay. The change is tens of cells, where
# the first ECO's was 1,121 (whose incremental route did not converge, see eco_route.tcl). A pin without access
# (DRT-1231) stops the stage with the pin named; a route that ends with violations writes its database beside the
# output, not as it, so that the stage fails. The router's log goes to reports/5_4_fix.drt.log. A pin that the
# router found no access to is listed in flow/ctx_cache/fix_access_pins.txt, and its net is routed afresh.
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal M2-M7 -clock M4-M7

# PINS WITHOUT ACCESS
# The nets of the pins listed in flow/ctx_cache/fix_access_pins.txt lose their wires and are routed with the
# changed nets (access_pins.tcl).
source $scripts/access_pins.tcl
set access_pins [access_pins_read [file join [file dirname $scripts] ctx_cache fix_access_pins.txt]]
set block [ord::get_db_block]
utl::info FLW 185 "[access_pins_unroute $block $access_pins] of [llength $access_pins] listed pins' nets lose their wires"
set router_log $reports/5_4_fix.drt.log
file delete $router_log
utl::redirectFileAppendBegin $router_log
set failed [catch {detailed_route -output_drc $reports/5_4_fix.drc.rpt -verbose 1} message]
utl::redirectFileEnd
if {$failed} {
    set log [open $router_log]
    set pins [regexp -all -inline {Pin \S+ does not have access point} [read $log]]
    close $log
    utl::error FLW 126 "detailed routing stopped: $message [lindex $pins end]"
}
set violations 0
if {[file exists $reports/5_4_fix.drc.rpt]} {
    set drc [open $reports/5_4_fix.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}
utl::info FLW 143 "router violations after the second top ECO: $violations"
if {$violations > 0} {
    write_db [file rootname $::env(FLOW_OUTPUT)]_violations.odb
    utl::error FLW 99 "$violations router violations after the second top ECO; the database is written as [file rootname $::env(FLOW_OUTPUT)]_violations.odb"
}
write_db $::env(FLOW_OUTPUT)
