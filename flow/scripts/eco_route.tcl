set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

# ROUTING OF THE TOP ECO'S CHANGED NETS
# Reads the ECO's database with its changed nets unrouted (FLOW_INPUT) and routes them among the wires that stay.
# The detailed router can stop on a pin that it finds no access to (DRT-1231), on a net that the round did not
# change, once a new or moved cell stands beside it. A second attempt in the same session did not start clean: in
# top_eco_03 the first attempt had found 94 markers in its first 10% of the die, the second 5,588, and the second
# ended all its passes at 5,494 (why was not looked into). So this session then takes up that net's wires, writes
# the database back to FLOW_INPUT and exits with status 3, and the make rule starts a new session. The router's
# log goes to reports/5_3_eco.drt.log, since the error that Tcl sees holds only the message's number, and the log
# names the pin. A route that ends with violations writes its database beside the output, not as it, so that the
# stage fails and is run again.
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set router_log $reports/5_3_eco.drt.log
file delete $router_log
utl::redirectFileAppendBegin $router_log
set failed [catch {detailed_route -output_drc $reports/5_3_eco.drc.rpt -verbose 1} message]
utl::redirectFileEnd
if {$failed} {
    set log [open $router_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {[llength $pins] == 0} {
        utl::error FLW 126 "detailed routing stopped: $message"
    }
    set pin_name [lindex $pins end]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 129 "no instance for the pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 128 "[$net getName] loses its wires, since the router found no access to $pin_name; a new session routes again"
    write_db $::env(FLOW_INPUT)
    exit 3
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
