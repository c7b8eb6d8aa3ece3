set scripts [file dirname [info script]]
source $scripts/setup.tcl

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_routing_layers -signal M2-M6 -clock M4-M6

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers.
# Their clock pins come off the net here and go on the register tree's nearest leaf once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
utl::info FLW 40 "[llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# CLOCK TREE
# SLVT BUFx12 throughout, with the wires estimated on M5 by setup.tcl. SLVT took about 50 ps off the
# LVT tree's insertion at SS. Level balancing evens out the branches behind the clock gates.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each pin joins the leaf net whose buffer stands nearest, among the leaves fed from its old net through
# buffers alone.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set feeds_register 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [string match *DF* [$master getName]]} {
                set feeds_register 1
            }
        }
        if {$feeds_register} {
            lappend leaves $current
        }
    }
    return $leaves
}

foreach entry $sram_clock_pins {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves $net] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 41 "no register leaf under [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    utl::info FLW 42 [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Hold is repaired at every corner with 5 ps of margin, since a partition's hold reads up to 6 ps worse
# in flat timing than alone. The scan shift paths and the SRAM inputs need thousands of hold buffers,
# more than the default cap of a fifth of the instances.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -placement
set report_stage 4_cts
source $scripts/report.tcl
source $scripts/clock_report.tcl
