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
# Each SRAM clock pin gets a leaf buffer of its own at the pin, fed from the net that feeds the nearest
# register leaf. Both pins of the tag SRAM on one buffer gave a 57 ps slew and the partition's latest pin.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks {}
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[$master isSequential]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        set driver [[$current getFirstOutput] getInst]
        if {[llength $sinks] && [string match BUF* [[$driver getMaster] getName]]} {
            lappend leaves [list $driver $sinks]
        }
    }
    return $leaves
}

set leaf_master [$db findMaster BUFx12_ASAP7_75t_SL]
set register_leaves [leaf_buffers $free_net]
set sram_count 0
foreach entry $sram_clock_pins {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $register_leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 41 "no register leaf under [$free_net getName] for [[$iterm getInst] getName]"
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $leaf_master clk_sram_$sram_count]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clk_sram_${sram_count}_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    utl::info FLW 42 [format "%s/%s on a leaf of its own, fed from %s, whose leaf stands %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] \
        [expr {$best_distance / double($dbu)}]]
    incr sram_count
}

# LEGAL PLACEMENT
# The tree builder moves the free root buffer off the pin, and legalizing it later took 10 ps off every free
# register after the balancing (bank_cts_03). It goes back beside the pin, and the balancing reads arrivals
# only on legal placements.
[$block findInst clk_free_root] setLocation [expr {$root_x - 2 * $dbu}] $root_y
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCING
# Every register and SRAM clock pin is brought up to the latest one of the tree as built, at SS with the late
# derate. Each branch is judged by its latest pin, so its earliest one rises with it. Delay buffers make the
# coarse steps (BUFx2, about 20 ps), first in front of the free root and each gate, then in front of each leaf
# buffer; the leaf buffer's own size and threshold voltage give the last few ps.
proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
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
}

# Each round puts one delay buffer in front of every branch whose latest pin is still more than limit ps
# before the target.
proc delay_branches {branches limit} {
    for {set round 0} {$round < 6} {incr round} {
        set early {}
        foreach branch $branches {
            lassign $branch iterm pins
            if {$::target - [latest_arrival $pins] > $limit} {
                lappend early $iterm
            }
        }
        if {![llength $early]} {
            break
        }
        foreach iterm $early {
            add_delay $iterm
        }
        estimate_parasitics -placement
    }
}

# Branches above the leaves by depth below the root buffer and the gates, each as its input pin and the
# clock pins under it
proc branch_levels {iterm depth} {
    set pins {}
    set leaf 0
    foreach load [[[[$iterm getInst] getFirstOutput] getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend pins {*}[branch_levels $load [expr {$depth + 1}]]
        } elseif {[$master isSequential]} {
            lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set leaf 1
        }
    }
    if {!$leaf} {
        dict lappend ::branch_levels $depth [list $iterm $pins]
    }
    return $pins
}

set branch_levels [dict create]
set clock_pins [branch_levels [[$block findInst clk_free_root] findITerm A] 0]
foreach gate $gates {
    lappend clock_pins {*}[branch_levels [$gate findITerm CLK] 0]
}
set leaves {}
foreach root [concat [list [$block findInst clk_free_root]] $gates] {
    lappend leaves {*}[leaf_buffers [[$root getFirstOutput] getNet]]
}
set target [latest_arrival $clock_pins]
utl::info FLW 47 [format "%d clock pins on %d leaf buffers, latest %.1f ps at SS as built" \
    [llength $clock_pins] [llength $leaves] $target]

# A branch may pass the target by 3 ps, which its leaves take back. A leaf is delayed only where its own
# size can't close the gap.
foreach depth [lsort -integer [dict keys $branch_levels]] {
    delay_branches [dict get $branch_levels $depth] 17.0
}
set branch_delays $delay_count
delay_branches [lmap leaf $leaves {list [[lindex $leaf 0] findITerm A] [lindex $leaf 1]}] 17.0
utl::info FLW 44 [format "%d delay buffers in front of branches, %d in front of leaves" \
    $branch_delays [expr {$delay_count - $branch_delays}]]
detailed_placement
estimate_parasitics -placement

# LEAF SIZES
# Each leaf buffer takes the buffer that brings its latest pin nearest the target without passing it, with a
# slew of at most 50 ps at its pins. The candidates load their input within 20% of BUFx12, since leaves with
# twice or half its input capacitance moved their neighbours by up to 8 ps and the choice never settled. On
# a leaf of 20 registers they reach from 4 ps faster to 17 ps slower than BUFx12. Every candidate is timed
# on all leaves at once, from the leaf's input.
set leaf_cells {}
foreach size {BUFx4f BUFx6f BUFx10 BUFx12} {
    foreach flavour {SL L R} {
        lappend leaf_cells [$db findMaster ${size}_ASAP7_75t_$flavour]
    }
}
set max_leaf_slew 50.0

set leaf_inputs [dict create]
foreach leaf $leaves {
    set name [[lindex $leaf 0] getName]
    dict set leaf_inputs $name [get_property [get_pins $name/A] arrival_max_rise]
}
set leaf_delays [dict create]
foreach cell $leaf_cells {
    foreach leaf $leaves {
        [lindex $leaf 0] swapMaster $cell
    }
    estimate_parasitics -placement
    foreach leaf $leaves {
        lassign $leaf inst pins
        set slew 0.0
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        if {$slew <= $max_leaf_slew} {
            set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
            dict set leaf_delays [$inst getName] [$cell getName] [expr {[latest_arrival $pins] - $input}]
        }
    }
}

# Candidates of each leaf, fastest first
set leaf_choices [dict create]
foreach leaf $leaves {
    set name [[lindex $leaf 0] getName]
    set choices {}
    if {[dict exists $leaf_delays $name]} {
        dict for {cell delay} [dict get $leaf_delays $name] {
            lappend choices [list $cell $delay]
        }
    }
    if {![llength $choices]} {
        utl::error FLW 49 "no buffer keeps the slew under $name within $max_leaf_slew ps"
    }
    dict set leaf_choices $name [lsort -real -index 1 $choices]
}

# First choice on the inputs' present arrivals
set picks [dict create]
foreach leaf $leaves {
    set name [[lindex $leaf 0] getName]
    set room [expr {$target - [dict get $leaf_inputs $name]}]
    set pick 0
    foreach choice [lrange [dict get $leaf_choices $name] 1 end] {
        if {[lindex $choice 1] <= $room} {
            incr pick
        }
    }
    dict set picks $name $pick
    [lindex $leaf 0] swapMaster [$db findMaster [lindex [dict get $leaf_choices $name] $pick 0]]
}
estimate_parasitics -placement

# The leaves' inputs move a little as their neighbours change, so the leaves then step one candidate at a
# time: faster where the latest pin passes the target, slower where the next candidate would still not pass
# it. A leaf that has stepped faster stays there. A swap drops the estimate of the nets on both sides of the
# cell, so every leaf is read before any is changed.
set settled {}
for {set round 0} {$round < 12} {incr round} {
    set steps {}
    foreach leaf $leaves {
        lassign $leaf inst pins
        set choices [dict get $leaf_choices [$inst getName]]
        set pick [dict get $picks [$inst getName]]
        set latest [latest_arrival $pins]
        set slower [lindex $choices [expr {$pick + 1}] 1]
        if {$latest > $target && $pick > 0} {
            lappend steps $inst -1
            lappend settled $inst
        } elseif {$slower ne "" && $inst ni $settled && $latest + $slower - [lindex $choices $pick 1] <= $target} {
            lappend steps $inst 1
        }
    }
    if {![llength $steps]} {
        break
    }
    foreach {inst step} $steps {
        set name [$inst getName]
        dict incr picks $name $step
        $inst swapMaster [$db findMaster [lindex [dict get $leaf_choices $name] [dict get $picks $name] 0]]
    }
    estimate_parasitics -placement
}

set resized 0
foreach leaf $leaves {
    if {[[[lindex $leaf 0] getMaster] getName] ne [$leaf_master getName]} {
        incr resized
    }
}
detailed_placement
estimate_parasitics -placement

set arrivals [lsort -real [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
utl::info FLW 45 [format "%d delay buffers in all, %d of %d leaf buffers resized" \
    $delay_count $resized [llength $leaves]]
utl::info FLW 39 [format "clock pins at SS from %.1f to %.1f ps, spread %.1f ps" \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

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
