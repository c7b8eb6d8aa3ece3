set scripts [file dirname [info script]]
source $scripts/setup.tcl

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# PARTITION CLOCK PINS
# The partitions get a trunk of their own, balanced as a whole against the top's registers below.
set bank_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend bank_pins $iterm
    }
}
if {[llength $bank_pins] != 8} {
    utl::error FLW 60 "expected eight partition clock pins on clk, found [llength $bank_pins]"
}

# ROOTS AND GATES
# Three root buffers stand at the clock pin: one for the top's free registers, one for the partition
# trunk and one for the clock gates, whose own trees start at their outputs.
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]

set gates {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_pins $iterm
    }
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMax] + 2 * $dbu}]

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

set free_net [root_buffer clk_free_root [expr {$root_x - 3 * $dbu}] $root_y]
set bank_net [root_buffer clk_bank_root $root_x $root_y]
set gate_net [root_buffer clk_gate_root [expr {$root_x + 3 * $dbu}] $root_y]
foreach iterm $free_pins {
    $iterm disconnect
    $iterm connect $free_net
}
foreach iterm $bank_pins {
    $iterm disconnect
    $iterm connect $bank_net
}

set gated_nets {}
foreach gate $gates {
    $gate swapMaster $gate_master
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $gate_net
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net rename clk_gated_[llength $gated_nets]
    lappend gated_nets [$gated_net getName]
}
utl::info FLW 61 "[llength $free_pins] free clock pins, [llength $gates] clock gates, [llength $bank_pins] partitions"

# FABRIC CLOCK
set fabric_nets [list fclk]
foreach iterm [[$block findNet fclk] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend fabric_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}

# CLOCK TREES
# SLVT BUFx12 throughout, with the wires estimated on M5 by setup.tcl.
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -clk_nets [concat [$free_net getName] [$bank_net getName] [$gate_net getName] $gated_nets $fabric_nets] \
    -sink_clustering_enable -balance_levels -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -repair_clock_nets

# The long-wire repair can clone a clock gate to split its load (the miss queue's slot gate in top_cts_04, where
# the clone came out 114 ps ahead). Each clone is balanced below as a branch of its own. Merged back into its
# gate instead, it made that gate the latest branch by 74 ps (top_cts_06).
set gate_names {}
foreach gate $gates {
    lappend gate_names [$gate getName]
}
set clones {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]
        && $original_name in $gate_names} {
        lappend gates $inst
        lappend clones [$inst getName]
    }
}
utl::info FLW 67 "[llength $clones] clock gate clones balanced as branches: $clones"

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement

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

set delay_master [$db findMaster BUFx4f_ASAP7_75t_SL]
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

# PARTITION LATENCY
# A partition's registers follow its pin by the clock tree path in its slow timing view.
set view [open $bank_views/ctx_bank_SS.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> bank_latency]} {
    utl::error FLW 62 "no max_clock_tree_path on clk in ctx_bank_SS.lib"
}
set bank_clock_pins {}
foreach iterm $bank_pins {
    lappend bank_clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# BALANCING
# Every branch is brought to the latest one's mean arrival at SS: the free registers, the partitions'
# registers and each gate's registers. Delay buffers go in at the branch's root, in three rounds with
# the arrivals measured again after each.
set branches [list [list [[$block findInst clk_free_root] findITerm A] [register_pins $free_net] 0.0]]
lappend branches [list [[$block findInst clk_bank_root] findITerm A] $bank_clock_pins $bank_latency]
foreach gate $gates {
    lappend branches [list [$gate findITerm CLK] [register_pins [[$gate findITerm GCLK] getNet]] 0.0]
}

proc branch_arrival {branch} {
    lassign $branch input pins offset
    return [expr {[mean_arrival $pins] + $offset}]
}

set target 0.0
foreach branch $branches {
    set target [expr {max($target, [branch_arrival $branch])}]
}
utl::info FLW 63 [format "latest branch %.1f ps, free registers %.1f ps, partition registers %.1f ps (%.1f ps inside)" \
    $target [branch_arrival [lindex $branches 0]] [branch_arrival [lindex $branches 1]] $bank_latency]

# The first round counts 25 ps a buffer, which stays short of the mark. Each later round takes the step
# that the branch's last buffers gave and adds what is left, to within half a step.
set state {}
foreach branch $branches {
    set early [expr {$target - [branch_arrival $branch]}]
    set count [expr {int($early / 25.0)}]
    for {set index 0} {$index < $count} {incr index} {
        add_delay [lindex $branch 0]
    }
    lappend state [list $early $count 20.0]
}
estimate_parasitics -placement

foreach round {2 3 4} {
    set index 0
    foreach branch $branches {
        lassign [lindex $state $index] before count step
        set early [expr {$target - [branch_arrival $branch]}]
        if {$count > 0} {
            set step [expr {max(($before - $early) / $count, 5.0)}]
        }
        set count 0
        if {$early > $step / 2} {
            set count [expr {max(1, int($early / $step + 0.5))}]
        }
        for {set added 0} {$added < $count} {incr added} {
            add_delay [lindex $branch 0]
        }
        lset state $index [list $early $count $step]
        incr index
    }
    estimate_parasitics -placement
}

set off 0
foreach branch $branches {
    set offset [expr {[branch_arrival $branch] - $target}]
    if {abs($offset) > 10.0} {
        utl::info FLW 65 [format "%s: %+.1f ps from the latest branch" [[[lindex $branch 0] getInst] getName] $offset]
        incr off
    }
}
utl::info FLW 66 "$delay_count delay buffers, [llength $branches] branches, $off of them more than 10 ps off"

detailed_placement

# SCAN ORDER
estimate_parasitics -placement
source $scripts/scan_order.tcl

# TIMING REPAIR
estimate_parasitics -placement
repair_design {*}$repair_margins
# Gate cloning is left out: in top_cts_04 it cloned a clock gate of the miss queue onto a clone of the gates'
# root buffer, 114 ps ahead of the other gates, and setup missed by 273.4 ps.
repair_timing -setup -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -placement
set report_stage 4_cts
source $scripts/report.tcl
source $scripts/clock_report.tcl
