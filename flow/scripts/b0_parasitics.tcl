# PARASITICS AND CONSTRAINTS FOR THE B0 ROUNDS
# The SDC's port budgets name as reference a register clock pin near the mean clock arrival (at_mean_arrival),
# and pick that pin when the SDC is read. setup_b0.tcl reads the SDC before any SPEF, so the pick rested on
# estimated clock wires: on the partition's routed B0 database a round so read hold at FF +8.5 ps, and +5.0 ps,
# as the final report does, once the SDC was read again after the SPEF. Each round therefore reads the SDC again
# here, and frees the scan controls only after that, so that shift paths get hold repair too.
proc b0_read_parasitics {corners spef sdc_file} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    read_sdc $sdc_file
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
}
