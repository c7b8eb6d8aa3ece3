# The SDC leaves out input drivers here, because write_timing_model would add the clock port's driver to every arc.
set timing_views 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup_b0.tcl]
set corner [lindex $corners 0]
set views [file dirname $::env(FLOW_OUTPUT)]
file mkdir $views

# PARASITICS
# The views come from a database with its clock tree, so the registers' latency enters every arc.
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
