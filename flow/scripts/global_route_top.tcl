set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# ROUTING LAYERS
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.20

# GLOBAL ROUTING
# An overflow stops the stage here, with the congestion report written.
utl::redirectStringBegin
set overflow [catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose} message]
set route_log [utl::redirectStringEnd]
puts $route_log
set usage [open $reports/5_1_grt.usage.rpt w]
puts $usage [join [lsearch -all -inline -regexp [split $route_log \n] {^(Layer|-{5}|M[0-9]|Total|\[INFO GRT-0(018|096|198|197)\])}] \n]
close $usage
if {$overflow} {
    utl::error FLW 50 "global routing overflows, see $reports/5_1_grt.congestion.rpt: $message"
}

# REPAIR ON ROUTED WIRES
# The top repairs without the incremental router, which stopped in mid-repair with GRT-0229 (top_grt_01),
# and is routed again from scratch afterwards, about seven minutes.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -skip_gate_cloning -verbose
# Hold repair here ran over 1,000 iterations at -19.6 ps on one scan input of the writeback buffer and had not
# ended after 30 minutes (top_grt_03). The iteration bound did not hold it to 400 in top_grt_05, where it ended on
# its own after about 710 iterations and 387 buffers.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -max_iterations 400 -verbose
detailed_placement
check_placement -verbose
set overflow [catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion_repaired.rpt} message]
if {$overflow} {
    utl::error FLW 52 "global routing after repair overflows, see $reports/5_1_grt.congestion_repaired.rpt: $message"
}

estimate_parasitics -global_routing
set report_stage 5_1_grt
source $scripts/report.tcl
source $scripts/clock_report.tcl

# ROUTE OR STOP
# The partition routes only with setup within 20 ps at global route. The top's first pass goes to the GDS however
# dirty, so that every class of violation is seen at sign-off, and stops only beyond -100 ps. Its port paths
# missed by 61.3 ps after this repair (top_grt_03). The figure is the report's, in functional mode.
set setup_limit -100.0
set setup_slack [sta::worst_slack -scene SS -max]
if {$setup_slack < $setup_limit} {
    utl::error FLW 51 [format "setup slack %.1f ps at global route is below %.1f ps, detailed routing not started" \
        $setup_slack $setup_limit]
}

write_db $::env(FLOW_OUTPUT)

