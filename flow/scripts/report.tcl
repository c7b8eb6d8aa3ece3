if {![info exists report_stage]} {
    source [file join [file dirname [info script]] setup.tcl]
    set report_stage $::env(FLOW_STAGE)
}
file mkdir $::env(FLOW_REPORTS)
set prefix [file join $::env(FLOW_REPORTS) $report_stage]

# The reports judge the SDC as sign-off reads it, with the scan controls held again.
read_sdc $sdc_file

# WORST PATHS
set path_fields {slew capacitance fanout}
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -fields $path_fields -digits 1 > $prefix.setup_SS.rpt
report_checks -path_delay min -scenes SS -group_path_count 3 -format full_clock_expanded -fields $path_fields -digits 1 > $prefix.hold_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -fields $path_fields -digits 1 > $prefix.hold_FF.rpt

# CONSTRAINT CHECKS
check_setup -verbose > $prefix.check_setup.rpt
set unconstrained [lrange [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0] 1 end]

# CELLS BY THRESHOLD VOLTAGE AND KIND
set cells [dict create L 0 R 0 SL 0 flop 0 clock_gate 0 buffer 0 tie 0 logic 0 macro 0 physical 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr cells macro
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        dict incr cells physical
        continue
    }
    dict incr cells $vt
    switch -glob $name {
        DFF* - SDF* { dict incr cells flop }
        ICG* { dict incr cells clock_gate }
        BUF* - INV* - HB* { dict incr cells buffer }
        TIE* { dict incr cells tie }
        default { dict incr cells logic }
    }
}
set standard_cells [expr {[dict get $cells L] + [dict get $cells R] + [dict get $cells SL]}]
set slvt_share [expr {$standard_cells ? 100.0 * [dict get $cells SL] / $standard_cells : 0.0}]

# SUMMARY
set summary [open $prefix.summary.rpt w]
foreach channel [list stdout $summary] {
    puts $channel "stage $report_stage, mode $mode, clk period [format %g [get_property [get_clocks clk] period]] ps"
    puts $channel [format "setup SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -scene SS -max] [sta::total_negative_slack -scene SS -max]]
    puts $channel [format "hold SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -scene SS -min] [sta::total_negative_slack -scene SS -min]]
    puts $channel [format "hold FF: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -scene FF -min] [sta::total_negative_slack -scene FF -min]]
    puts $channel "unconstrained endpoints: [llength $unconstrained]"
    puts $channel "standard cells: $standard_cells (LVT [dict get $cells L], RVT [dict get $cells R], SLVT [dict get $cells SL], SLVT share [format %.1f $slvt_share]%)"
    puts $channel "kinds: flops [dict get $cells flop], clock gates [dict get $cells clock_gate], buffers and inverters [dict get $cells buffer], ties [dict get $cells tie], other logic [dict get $cells logic]"
    puts $channel "macros [dict get $cells macro], physical cells [dict get $cells physical]"
}
close $summary

if {[llength $unconstrained]} {
    utl::error FLW 2 "[llength $unconstrained] unconstrained endpoints, listed in $prefix.check_setup.rpt"
}
