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

# ROOT AND GATES
# One root buffer stands at the clock pin and drives the free registers, whose tree is built below it.
# The clock gates come off the net here. They get trees of their own and are hung on a second root
# buffer at the pin once the trees stand, each behind as much delay as balances its branch.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]

set gates {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend free_pins $iterm
    }
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMin] - 2 * $dbu}]

proc root_buffer {name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::root_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet clk]
    [$inst findITerm Y] connect $net
    return $net
}

set free_net [root_buffer clk_free_root [expr {$root_x - 2 * $dbu}] $root_y]
set gate_net [root_buffer clk_gate_root [expr {$root_x + 2 * $dbu}] $root_y]
foreach iterm $free_pins {
    $iterm disconnect
    $iterm connect $free_net
}

# The SLVT ICGx4 takes 20 ps off the gate and drives its tree's first buffers itself
set gated_nets {}
foreach gate $gates {
    $gate swapMaster $gate_master
    [$gate findITerm CLK] disconnect
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net rename clk_gated_[llength $gated_nets]
    lappend gated_nets [$gated_net getName]
}
utl::info FLW 43 "[llength $free_pins] free clock pins, [llength $gates] clock gates"

# CLOCK TREES
# SLVT BUFx12 throughout, with the wires estimated on M5 by setup.tcl. Leaf clusters of up to 20 sinks
# within 30 um keep the spread at the leaves small.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -clk_nets [concat [$free_net getName] $gated_nets] \
    -sink_clustering_enable -balance_levels -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# GATE CLUSTERS
# Gates within 40 um of each other share one buffer at their centre, fed from the second root buffer,
# so that the long wires to the far gates are driven from the pin.
set cluster_master [$db findMaster BUFx12_ASAP7_75t_SL]
set reach [expr {40 * $dbu}]
set unassigned $gates
set cluster_count 0
while {[llength $unassigned]} {
    lassign [[lindex $unassigned 0] getLocation] seed_x seed_y
    set members {}
    set others {}
    foreach gate $unassigned {
        lassign [$gate getLocation] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
            lappend members $gate
        } else {
            lappend others $gate
        }
    }
    set unassigned $others

    set sum_x 0
    set sum_y 0
    foreach gate $members {
        lassign [$gate getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $cluster_master clk_gate_cluster_$cluster_count]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set cluster_net [odb::dbNet_create $block clk_gate_cluster_${cluster_count}_net]
    $cluster_net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $cluster_net
    foreach gate $members {
        [$gate findITerm CLK] connect $cluster_net
    }
    incr cluster_count
}
utl::info FLW 46 "$cluster_count gate clusters"

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the nearest register leaf, so that
# its clock pins sit at the registers' level without loading their leaf.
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

set leaf_master [$db findMaster BUFx12_ASAP7_75t_SL]
set leaves [clock_leaves $free_net]
set sram_leaves [dict create]
foreach entry $sram_clock_pins {
    lassign $entry iterm net
    set sram [$iterm getInst]
    if {![dict exists $sram_leaves [$sram getName]]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            set driver [$leaf getFirstOutput]
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 41 "no register leaf under [$free_net getName] for [$sram getName]"
        }
        set feed [[[$best getInst] findITerm A] getNet]
        set buffer [odb::dbInst_create $block $leaf_master clk_sram_[dict size $sram_leaves]]
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        set sram_net [odb::dbNet_create $block clk_sram_[dict size $sram_leaves]_net]
        $sram_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $sram_net
        dict set sram_leaves [$sram getName] $sram_net
        utl::info FLW 42 [format "%s on a leaf of its own, fed from %s, whose leaf stands %.1f um away" \
            [$sram getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
    }
    $iterm connect [dict get $sram_leaves [$sram getName]]
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

estimate_parasitics -placement

# BALANCING THE GATED BRANCHES
# Each gate's registers are brought to the free registers' mean arrival at SS by delay buffers in front
# of the gate, added one at a time while the branch is early by more than half a buffer. BUFx2 steps by
# about 10 ps.
proc register_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
set delay_count 0
proc add_delay {iterm} {
    set block [ord::get_db_block]
    set name clk_delay_$::delay_count
    set delay [odb::dbInst_create $block $::delay_master $name]
    lassign [[$iterm getInst] getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect [$iterm getNet]
    [$delay findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    incr ::delay_count
    estimate_parasitics -placement
}

set free_pins [register_pins $free_net]
set gate_pins {}
foreach gate $gates {
    lappend gate_pins [register_pins [[$gate findITerm GCLK] getNet]]
}

# The free registers wait for the latest gated branch first
proc latest_gate_mean {} {
    set latest 0.0
    foreach pins $::gate_pins {
        set latest [expr {max($latest, [mean_arrival $pins])}]
    }
    return $latest
}
set free_root_input [[$block findInst clk_free_root] findITerm A]
set step 10.0
set late [expr {[latest_gate_mean] - [mean_arrival $free_pins]}]
while {$late > $step / 2 && $delay_count < 8} {
    add_delay $free_root_input
    set before $late
    set late [expr {[latest_gate_mean] - [mean_arrival $free_pins]}]
    set step [expr {max($before - $late, 5.0)}]
}
set free_mean [mean_arrival $free_pins]
utl::info FLW 47 [format "%d delay buffers ahead of the free registers, free mean %.1f ps" $delay_count $free_mean]

foreach gate $gates pins $gate_pins {
    set step 10.0
    set early [expr {$free_mean - [mean_arrival $pins]}]
    while {$early > $step / 2 && $delay_count < 8 + 4 * [llength $gates]} {
        add_delay [$gate findITerm CLK]
        set before $early
        set early [expr {$free_mean - [mean_arrival $pins]}]
        set step [expr {max($before - $early, 5.0)}]
    }
    utl::info FLW 44 [format "%s: %+.1f ps from the free mean" [$gate getName] [expr {-$early}]]
}
utl::info FLW 45 "$delay_count delay buffers in all"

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
