set scripts [file dirname [info script]]
source $scripts/setup.tcl

# SCAN CONTROLS
# The flow leaves scan_en and scan_mode free, so that repair also sees the shift paths and the clock gates pass
# their edges. The modes' SDC hold them at sign-off.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# ROUTING LAYERS
# The partition routes up to M6, the top up to M7. The placer's congestion estimate reads them.
set top_layer [dict get {ctx_bank M6 ctx_cache M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# SCAN FLOPS
source $scripts/scan_swap.tcl

# GLOBAL PLACEMENT
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source $scripts/scan_stitch.tcl

# PORT BUFFERS
# Buffers go in after stitching, so that the chains end on the ports. Each buffer starts at its pin.
buffer_ports -inputs -outputs
if {$level eq "ctx_cache"} {
    source $scripts/place_ports_top.tcl
}

# CHECKPOINT AFTER GLOBAL PLACEMENT
set gpl_db [file join [file dirname $::env(FLOW_OUTPUT)] 3_3_gpl.odb]
write_db $gpl_db
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "gpl"} {
    estimate_parasitics -placement
    set report_stage 3_3_gpl
    source $scripts/report.tcl
    exit
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design {*}$repair_margins -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
# Setup only, at the slow corner with the SDC's derates. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Whatever the level's port script held for placement is let go before the database is written.
if {[info procs release_port_holds] ne ""} {
    release_port_holds
}
write_db $::env(FLOW_OUTPUT)
estimate_parasitics -placement
set report_stage 3_place
source $scripts/report.tcl
