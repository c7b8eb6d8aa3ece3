# LONG WIRES OVER THE SLEW LIMIT
# Read by eco_fix2_top.tcl. repair_design splits a wire where its own estimate of the wire's delay calls for it,
# and that estimate can read a routed wire's slew well under what the extraction reads. On the second top ECO's
# route of the layout on the RTL of a95875d, net8535, a 150 um wire from the port buffer of rx_req_data[73] to one
# buffer, read 378.9 ps at SS at its load against the 320 ps limit, and repair_design left it as it was.
#
# slew_split_pins returns the pins over their slew limit at any corner, as report_check_types names them; a report
# that it cannot read stops the stage. slew_split_nets puts one buffer at the midpoint between the driver and the
# load of each such pin's net, so that each half carries a quarter of the wire's RC. A net that has other than one
# driver pin and one load pin of cells stops the stage, since a midpoint does not serve it.
proc slew_split_pins {} {
    set count [sta::max_slew_violation_count]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -verbose
    set report [utl::redirectStringEnd]
    set pins {}
    foreach {- pin} [regexp -all -inline -line {^Pin (\S+) [\^v] \(corner \S+\)$} $report] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    if {$count > 0 && [llength $pins] == 0} {
        utl::error FLW 188 "$count slew violations, but no pin read from the report:\n$report"
    }
    return $pins
}

proc slew_split_nets {block pins buffer_cell} {
    set units [$block getDbUnitsPerMicron]
    set split 0
    foreach pin $pins {
        if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
            utl::error FLW 189 "slew violation on $pin, which is not a cell pin"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
            utl::error FLW 189 "slew violation on $pin, which the block has not as a connected cell pin"
        }
        set net [[$inst findITerm $term_name] getNet]
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            utl::error FLW 189 "net [$net getName] of $pin has [llength $drivers] driver pins, [llength $loads] load pins and [llength [$net getBTerms]] ports; only a wire from one driver to one load is split"
        }
        lassign [[lindex $drivers 0] getAvgXY] - dx dy
        lassign [[lindex $loads 0] getAvgXY] - lx ly
        set x [expr {($dx + $lx) / 2.0 / $units}]
        set y [expr {($dy + $ly) / 2.0 / $units}]
        set length [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($units)}]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list $x $y] \
            -buffer_name slew_split_$split -net_name slew_split_net_$split]
        utl::info FLW 190 [format "%s: %s at (%.2f, %.2f) um splits net %s of %.1f um" $pin [get_full_name $buffer] \
            $x $y [$net getName] $length]
        incr split
    }
    return $split
}
