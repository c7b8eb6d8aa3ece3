# Routed database of one level timed at the B0 period, with its extracted parasitics read for every corner.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::clock_tree_built 1
source $root/flow/scripts/setup_b0.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
# The SDC is read again after the SPEF: its port budgets pick their reference clock pin when it is read, and
# setup_b0.tcl read it on estimated clock wires.
read_sdc $sdc_file
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set prefix $reports/$::env(FLOW_RUN)_$level

# PATHS
report_checks -path_delay max -scenes SS -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $prefix.setup_SS_end.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.hold_FF.rpt

# SUMMARY
set summary [open $prefix.summary.rpt w]
foreach channel [list stdout $summary] {
    puts $channel "b0_timing: $::env(FLOW_RUN) $level from $::env(FLOW_INPUT), clk period [format %g [get_property [get_clocks clk] period]] ps"
    foreach scene $corners {
        puts $channel [format "b0_timing: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
            [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
            [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
    }
    puts $channel "b0_timing: setup violating endpoints [sta::endpoint_violation_count max], hold violating endpoints [sta::endpoint_violation_count min]"
}
close $summary
