# The SDC leaves out input drivers here, because write_timing_model would add the clock port's driver to every arc.
set timing_views 1
source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $corners 0]
set views [file dirname $::env(FLOW_OUTPUT)]
file mkdir $views

# PARASITICS
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -scene $corner -library_name ctx_bank_$corner -cell_name ctx_bank $views/ctx_bank_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ctx_bank.lef
}
