set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set top_layer [expr {$level eq "ctx_bank" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing to repair.

# FILL
# Fill and decap go in ahead of detailed routing, so the router sees them and no wire is cut afterwards.
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
set violations 0
if {[file exists $reports/5_route.drc.rpt]} {
    set drc [open $reports/5_route.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}
utl::info FLW 52 "router violations: $violations"
set summary [open $reports/5_route.summary.rpt w]
puts $summary "router violations: $violations"
close $summary

write_db $::env(FLOW_OUTPUT)
