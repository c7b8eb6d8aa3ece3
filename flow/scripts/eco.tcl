set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set reports $::env(FLOW_REPORTS)
set top_layer [expr {$level eq "ctx_bank" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.20

# EXTRACTED PARASITICS
# Each corner reads the one SPEF, since a single read leaves the fast corner unannotated.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
utl::info FLW 80 [format "before the ECO: setup SS %.1f ps, hold FF %.1f ps" \
    [sta::worst_slack -scene SS -max] [sta::worst_slack -scene FF -min]]

# REPAIR
# Fill comes out so that new cells can be placed, and goes back before routing. Hold is repaired first, then
# setup, each with a 10 ps margin. Routing again moves slack by some picoseconds either way, and hold inside a
# partition can read worse in flat timing across the hierarchy than in the partition's own (4 to 6 ps).
set hold_margin 10
set setup_margin 10
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Slew is repaired on the extracted wires with a 10% margin: in bank_final_06 one fill data net read 218 ps on the
# placement estimate and 351 ps extracted, against 320 ps, after the tree's rebalancing moved its route.
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

# Input paths take 10 ps more: bank_final_07's repair read +9.9 ps at FF on the fill data inputs and the routing
# after it took 13.8 ps of that (signoff_bank_07, -3.8 ps), since the new buffers' nets are timed on placement
# estimates until they are routed. A 20 ps margin on every endpoint ran out of buffers (RSZ-0060 after 2,747) at
# the SRAMs' write data pins. The inputs' minimum delay is lowered for this repair alone and set back after it.
set input_hold_extra 10
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -min [expr {-$input_hold_extra}] $data_inputs
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
set_input_delay {*}$outside -min 0 $data_inputs
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Cells that the repair left alone are locked while the new and resized ones are legalised, so that no
# routed cell moves.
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
utl::info FLW 84 [format "after the repair, on extracted and estimated parasitics: setup SS %.1f ps, hold FF %.1f ps" \
    [sta::worst_slack -scene SS -max] [sta::worst_slack -scene FF -min]]

# ROUTING AGAIN
# Routing only the changed nets over the others' wires did not work here: the detailed router reported 363,780
# and 373,377 violations in its first pass (bank_eco_03). Every signal wire is destroyed instead, the global
# route updates the guides of the changed nets only, and the detailed router routes the whole block along the
# guides. Routing from fresh guides of every net moved setup by 19 ps against the repair's own estimate
# (bank_eco_04), so the unchanged nets keep theirs.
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
utl::info FLW 82 "$destroyed nets lose their wires and are routed again"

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
utl::info FLW 81 "router violations after the ECO: $violations"
set summary [open $reports/5_3_eco.summary.rpt w]
puts $summary "router violations: $violations"
close $summary

write_db $::env(FLOW_OUTPUT)
