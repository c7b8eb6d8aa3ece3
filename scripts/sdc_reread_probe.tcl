# Times one routed B0 database twice: with the SDC as setup_b0.tcl reads it (before the SPEF), and with the SDC
# read again after the SPEF, as the final report does. The port budgets' reference clock pin (at_mean_arrival)
# is picked when the SDC is read, so the two readings differ where that pick changes.
#   FLOW_LEVEL=ctx_bank FLOW_INPUT=build/ctx_bank_b0/6_final.odb FLOW_SPEF=build/ctx_bank_b0/6_final.spef \
#   CLK_PERIOD_PS=1069.5 openroad -exit -no_init -threads 2 scripts/sdc_reread_probe.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set ::clock_tree_built 1
source $root/flow/scripts/setup_b0.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
proc probe_figures {reading} {
    puts [format "sdc_reread_probe: %s: setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" $reading \
        [sta::worst_slack -scene SS -max] [sta::worst_slack -scene FF -min] [sta::worst_slack -scene SS -min]]
    report_checks -path_delay min -scenes FF -format end -group_path_count 3 -digits 1
}
probe_figures "SDC read before the SPEF"
read_sdc $sdc_file
probe_figures "SDC read again after the SPEF"
