set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup_b0.tcl

set output_dir [file dirname $::env(FLOW_OUTPUT)]
set stem [file rootname $::env(FLOW_OUTPUT)]

# CHECKS ON THE ROUTED LAYOUT
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE, DEF AND NETLIST
# They are written ahead of extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd $stem.pwr.v

# KLAYOUT TECHNOLOGY
# The platform's .lyt names its LEF relative to the DEF, so this copy names every LEF by its full path.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "ctx_bank"} {
    lappend lef_files $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef
} else {
    lappend lef_files $bank_views/ctx_bank.lef
}
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $lef_files {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set lyt [open $stem.lyt w]
puts -nonewline $lyt $technology
close $lyt

# EXTRACTION
# One SPEF serves every corner, read for each one, since a single read leaves the fast corner unannotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
foreach corner $corners {
    read_spef -corner $corner $stem.spef
}

# REPORTS
set report_stage 6_final
source $scripts/report.tcl
source $scripts/clock_report.tcl
