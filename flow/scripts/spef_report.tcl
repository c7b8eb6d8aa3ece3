# REPORTS OF A ROUTED DATABASE ON ITS EXTRACTION
# Sourced by report_stage.tcl (FLOW_SCRIPT=spef_report.tcl), with FLOW_INPUT the routed database, FLOW_SPEF the
# SPEF that extract.tcl wrote for it in a session of its own, and FLOW_STAGE the reports' prefix. Each corner reads
# the SPEF, and report.tcl writes the worst paths and the summary as at every other stage. Nothing is written back.
set ::clock_tree_built 1
if {![file exists $::env(FLOW_SPEF)]} {
    utl::error FLW 175 "no SPEF at $::env(FLOW_SPEF)"
}
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
set report_stage $::env(FLOW_STAGE)
source $scripts/report.tcl
