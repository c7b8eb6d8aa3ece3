set scripts [file dirname [info script]]
source $scripts/setup.tcl
source $scripts/$::env(FLOW_SCRIPT)
