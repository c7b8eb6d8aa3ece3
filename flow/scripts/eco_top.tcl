set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

# TOP ECO ON THE ROUTED DATABASE
# The top's first routed pass (top_route_01, signoff_top_01) missed setup by 114.3 ps at SS on the port request
# select into the column request registers, hold by 34.2 ps at FF on scan paths, and the slew limit at 540 pins,
# most of them behind one tie cell at the west end that drives the constant AXI outputs' buffers along the spine.
# This stage repairs them on extracted parasitics, legalises the new and resized cells with the others locked, and
# routes the top again from the updated guides, as the partition's ECO does.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20

# EXTRACTED PARASITICS
# Each corner reads the one SPEF, since a single read leaves the fast corner unannotated.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
proc eco_figures {} {
    return [format "setup SS %.1f ps, hold TT %.1f ps, hold FF %.1f ps, slew violations %d" \
        [sta::worst_slack -scene SS -max] [sta::worst_slack -scene TT -min] [sta::worst_slack -scene FF -min] \
        [sta::max_slew_violation_count]]
}
utl::info FLW 90 "before the top ECO: [eco_figures]"

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# CLOCK LEAVES
# At TT the clock slew reached 102.5 ps against 60 ps at 96 sinks of nine leaf nets (signoff_top_01), each a
# BUFx12 driving about 30 sinks spread 50 to 90 um along the spine. Each leaf whose worst sink slew passes 55 ps
# at any corner is split in two by the sinks' x: each half gets a buffer of the leaf's master at its centroid, so
# that both halves keep one stage more and the leaf stays balanced in itself.
set split_limit 55.0
set leaf_rows {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $pin_name $x $y]
    }
    if {$worst > $split_limit} {
        lappend leaf_rows [list $inst $net $worst $sinks]
    }
}
foreach row $leaf_rows {
    lassign $row inst net worst sinks
    set master [[$inst getMaster] getName]
    set sinks [lsort -integer -index 1 $sinks]
    set half [expr {[llength $sinks] / 2}]
    set part 0
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
        set x_sum 0
        set y_sum 0
        set pins {}
        foreach sink $group {
            lassign $sink pin_name x y
            incr x_sum $x
            incr y_sum $y
            lappend pins [get_pins $pin_name]
        }
        set count [llength $group]
        set location [list [expr {$x_sum / $count / 1000.0}] [expr {$y_sum / $count / 1000.0}]]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [get_nets [$net getName]] \
            -load_pins $pins -location $location -buffer_name [$inst getName]_split$part \
            -net_name [$net getName]_split$part
        incr part
    }
    puts [format "split %s (%.1f ps at its worst sink) into two leaves" [$inst getName] $worst]
}
utl::info FLW 95 "[llength $leaf_rows] clock leaves split"

# TIE CELLS
# One tie cell drove every constant AXI output's buffer along the spine (2.4 ns of slew at SS in signoff_top_01).
# Each load now gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    repair_tie_fanout -separation 1.0 [get_full_name [lindex [get_lib_cells */$cell] 0]]/$port
}

# SLEW, CAPACITANCE AND TIMING
# Hold first, with a margin of 5 ps against the difference between the repair's estimate and the routed wires
# (a 10 ps margin took 3,297 hold buffers, 5 ps 953, in trials on this database), then setup with a 10 ps margin. Gate cloning and buffer removal stay off as at global route, where buffer
# removal took out the buffers on the spine's edge above the south-edge ports (top_grt_05).
repair_design {*}$repair_margins
utl::info FLW 91 "after the tie and slew repair: [eco_figures]"
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -max_iterations 400 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose

# Cells that the repair left alone are locked while the new and resized ones are legalised, so that no routed
# cell moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
utl::info FLW 92 "after the repair, on extracted and estimated parasitics: [eco_figures]"
set repair_report [open $reports/5_3_eco.repair.rpt w]
puts $repair_report "# Written by flow/scripts/eco_top.tcl after the repair, on extracted and estimated parasitics"
close $repair_report
foreach {scene kind} {SS max TT min FF min} {
    report_checks -path_delay $kind -scenes $scene -group_path_count 5 -format end >> $reports/5_3_eco.repair.rpt
    report_checks -path_delay $kind -scenes $scene -fields {fanout cap slew} -digits 1 >> $reports/5_3_eco.repair.rpt
}
report_check_types -max_slew -max_capacitance -violators >> $reports/5_3_eco.repair.rpt

# ROUTING AGAIN
# As in the partition's ECO: every signal wire is destroyed, the incremental global route updates the guides of
# the changed nets only, and the detailed router routes the whole top along the guides.
global_route -end_incremental -congestion_report_file $reports/5_3_eco.congestion.rpt
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 93 "$destroyed nets lose their wires and are routed again"

set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route -output_drc $reports/5_3_eco.drc.rpt -verbose 1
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

write_db $::env(FLOW_OUTPUT)
