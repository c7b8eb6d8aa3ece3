set scripts [file dirname [info script]]
source $scripts/setup.tcl

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# CLOCK SINKS
# Everything on clk is found by what it is: partition clock pins, clock gates (a GCLK pin) and the
# registers that no gate serves.
set bank_pins {}
set gates {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend bank_pins $iterm
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        lappend gates [$iterm getInst]
    } else {
        lappend free_sinks $iterm
    }
}
if {[llength $bank_pins] != 8} {
    utl::error FLW 60 "expected eight partition clock pins on clk, found [llength $bank_pins]"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_point {iterm} {
    return [concat [centre [[$iterm getInst] getBBox]] [list $iterm]]
}

# SPINE
# The spine lies between the partition rows, and its H-tree runs along the middle line. The partition
# clock pins stand in columns, and the tree's branch points are the midpoints between columns.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set columns {}
foreach iterm $bank_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMax] < $die_middle} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
    lappend columns [lindex [centre [$iterm getBBox]] 0]
}
set columns [lsort -integer -unique $columns]
set spine_y [expr {($spine_low + $spine_high) / 2}]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
if {[llength $columns] != 4} {
    utl::error FLW 68 "expected the partition clock pins in four columns, found [llength $columns]"
}
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
utl::info FLW 69 [format "spine %.1f to %.1f um, columns at %s um, clock pin at x = %.1f um" \
    [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}] \
    [lmap column $columns {format %.1f [expr {$column / double($dbu)}]}] [expr {$pin_x / double($dbu)}]]

# CELLS AND NETS
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set spine_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_SL]

proc clock_cell {name master x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_input {inst} {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc clock_output {inst} {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

proc hang {inst net} {
    set input [clock_input $inst]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

# A net never takes its driver's name: SPEF readers take NAME:1 for a pin of instance NAME.
proc drive {inst {net ""}} {
    if {$net ne "" && [[clock_output $inst] getNet] eq $net} {
        return $net
    }
    if {$net eq ""} {
        set net [odb::dbNet_create $::block [$inst getName]_net]
        $net setSigType CLOCK
    }
    [clock_output $inst] connect $net
    return $net
}

proc move_sink {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# GROUPING
# Recursive halving along the longer side, at the median, until a group has at most max_count
# members and spans at most max_span in x and in y. Members are {x y item}.
proc halve {members max_count max_span} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $max_count && $width <= $max_span && $height <= $max_span} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 $half-1] $max_count $max_span] \
        [halve [lrange $sorted $half end] $max_count $max_span]]
}

proc centroid {members} {
    set x 0
    set y 0
    foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# LEAVES AND BRANCHES
# Every register sits two cells below its tap: a branch cell (a buffer for free registers, the gate
# or a clone of it for gated ones) and a leaf buffer. A leaf drives at most 28 clock pins within
# 20 um, so that the clock pins stay within the 60 ps slew limit at TT, and a branch drives at most
# eight leaves within 50 um. A gate whose registers lie further apart is cloned next to each group,
# with the original's enables, so that no gated net crosses the spine.
set leaf_count 28
set leaf_span [expr {20 * $dbu}]
set branch_count 8
set branch_span [expr {50 * $dbu}]

set groups [list [list "" [lmap iterm $free_sinks {sink_point $iterm}]]]
foreach gate $gates {
    $gate swapMaster $gate_master
    set members {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend members [sink_point $iterm]
        }
    }
    if {[llength $members]} {
        lappend groups [list $gate $members]
    }
}

set branches {}
set leaf_index 0
set branch_index 0
set clone_count 0
foreach group $groups {
    lassign $group gate members
    set leaves {}
    foreach cluster [halve $members $leaf_count $leaf_span] {
        lappend leaves [concat [centroid $cluster] [list $cluster]]
    }
    set part 0
    foreach branch_leaves [halve $leaves $branch_count $branch_span] {
        lassign [centroid $branch_leaves] x y
        set net ""
        if {$gate eq ""} {
            set driver [clock_cell clk_branch_$branch_index $branch_master $x $y]
            incr branch_index
        } elseif {$part == 0} {
            set driver $gate
            $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - [[$driver getMaster] getHeight] / 2}]
            set net [[$gate findITerm GCLK] getNet]
        } else {
            set driver [clock_cell [$gate getName]_$part $gate_master $x $y]
            foreach iterm [$gate getITerms] {
                set name [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
                    [$driver findITerm $name] connect [$iterm getNet]
                }
            }
            incr clone_count
        }
        set branch_net [drive $driver $net]
        set pins {}
        foreach leaf $branch_leaves {
            lassign $leaf leaf_x leaf_y cluster
            set buffer [clock_cell clk_leaf_$leaf_index $leaf_master $leaf_x $leaf_y]
            incr leaf_index
            hang $buffer $branch_net
            set leaf_net [drive $buffer]
            foreach member $cluster {
                move_sink [lindex $member 2] $leaf_net
                lappend pins [lindex $member 2]
            }
        }
        lappend branches [list $x $y $driver $pins]
        incr part
    }
}
utl::info FLW 61 "[llength $free_sinks] free clock pins, [llength $gates] clock gates and $clone_count clones,\
    [llength $branches] branches, $leaf_index leaves"

# TAPS
# The branches go to the nearest of eight taps along the middle line, two for each column, a quarter
# pitch either side. Within a tap's stretch, each tap buffer serves at most eight branches within 60 um.
set tap_count 8
set tap_span [expr {60 * $dbu}]
set stretches {}
foreach column $columns {
    lappend stretches [expr {$column - $column_pitch / 4}] [expr {$column + $column_pitch / 4}]
}
set stretch_branches [dict create]
foreach branch $branches {
    set nearest 0
    for {set index 1} {$index < [llength $stretches]} {incr index} {
        if {abs([lindex $branch 0] - [lindex $stretches $index]) < abs([lindex $branch 0] - [lindex $stretches $nearest])} {
            set nearest $index
        }
    }
    dict lappend stretch_branches $nearest $branch
}

set taps [dict create]
set tap_index 0
dict for {stretch members} $stretch_branches {
    foreach tap_members [halve $members $tap_count $tap_span] {
        lassign [centroid $tap_members] x y
        set tap [clock_cell clk_tap_$tap_index $spine_master $x $y]
        incr tap_index
        set tap_net [drive $tap]
        set pins {}
        foreach branch $tap_members {
            hang [lindex $branch 2] $tap_net
            set pins [concat $pins [lindex $branch 3]]
        }
        dict lappend taps $stretch [list $tap $pins]
    }
}
utl::info FLW 70 "$tap_index taps on [dict size $taps] of [llength $stretches] stretches"

# TRUNK
# The pin's net climbs the centre channel, which holds no cells, to a buffer at the spine's south
# edge; a second one stands on the middle line and feeds the two H-trees.
set trunk_foot [clock_cell clk_trunk_0 $trunk_master $pin_x [expr {$spine_low + 3 * $dbu}]]
hang $trunk_foot $clock_net
set trunk_head [clock_cell clk_trunk_1 $trunk_master $pin_x $spine_y]
hang $trunk_head [drive $trunk_foot]
set trunk_net [drive $trunk_head]

# H-TREES
# One H-tree for the partitions and one for the top, each from a root buffer on the middle line at
# the trunk: a buffer at each branch point, and a repeater halfway along any run over 120 um, so that
# every path down a level has the same wire and the same cells.
set longest_run [expr {120 * $dbu}]
proc spine_tree {prefix columns from_x net depth} {
    set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
    if {abs($x - $from_x) > $::longest_run} {
        set repeater [clock_cell ${prefix}_${depth}_[expr {$x / $::dbu}]_repeater $::spine_master \
            [expr {($x + $from_x) / 2}] $::spine_y]
        hang $repeater $net
        set net [drive $repeater]
    }
    set node [clock_cell ${prefix}_${depth}_[expr {$x / $::dbu}] $::spine_master $x $::spine_y]
    hang $node $net
    set net [drive $node]
    if {[llength $columns] == 1} {
        return [list [list $x $net]]
    }
    set half [expr {[llength $columns] / 2}]
    return [concat [spine_tree $prefix [lrange $columns 0 $half-1] $x $net [expr {$depth + 1}]] \
        [spine_tree $prefix [lrange $columns $half end] $x $net [expr {$depth + 1}]]]
}

proc spine_root {name} {
    set root [clock_cell $name $::spine_master $::pin_x $::spine_y]
    hang $root $::trunk_net
    set net [drive $root]
    set half [expr {[llength $::columns] / 2}]
    set ends [concat [spine_tree $name [lrange $::columns 0 $half-1] $::pin_x $net 1] \
        [spine_tree $name [lrange $::columns $half end] $::pin_x $net 1]]
    return [list $root $ends]
}

lassign [spine_root clk_bank] bank_root column_nets
foreach column_net $column_nets {
    lassign $column_net x net
    foreach iterm $bank_pins {
        if {[lindex [centre [$iterm getBBox]] 0] == $x} {
            move_sink $iterm $net
        }
    }
}

lassign [spine_root clk_top] top_root column_nets
set stretch 0
foreach column_net $column_nets {
    lassign $column_net x net
    foreach side {-1 1} {
        if {[dict exists $taps $stretch]} {
            set end [clock_cell clk_stretch_$stretch $spine_master [lindex $stretches $stretch] $spine_y]
            hang $end $net
            set end_net [drive $end]
            foreach tap [dict get $taps $stretch] {
                hang [lindex $tap 0] $end_net
            }
        }
        incr stretch
    }
}

# FABRIC CLOCK
# fclk serves the AHB slave at the spine's centre alone, so the tree builder makes its tree.
set fabric_nets [list fclk]
foreach iterm [[$block findNet fclk] getITerms] {
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        lappend fabric_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -clk_nets $fabric_nets \
    -sink_clustering_enable -balance_levels -sink_clustering_size 20 -sink_clustering_max_diameter 25

detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement

# ARRIVALS
# Late arrivals at SS. The early ones at SS are the late ones scaled by the derates, 0.95 / 1.05.
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_window {iterms} {
    set arrivals [lmap iterm $iterms {get_property [sta_pin $iterm] arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set delay_count 0
proc add_delay {iterm count} {
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set delay [clock_cell clk_delay_$::delay_count $::delay_master $x $y]
        incr ::delay_count
        hang $delay [$iterm getNet]
        move_sink $iterm [drive $delay]
    }
}

# BALANCING
# The symmetry balances the trunk and the H-trees. What it leaves is the spread of load below the
# taps, so each tap, then each branch, whose latest register is early against the latest of all
# gets delay buffers at its input. Each round takes the step that the last buffers gave.
proc balance {label drivers} {
    set step 13.0
    set added [dict create]
    foreach round {1 2 3} {
        estimate_parasitics -placement
        set windows [lmap driver $drivers {late_window [lindex $driver 1]}]
        set latest [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 1}]]
        set earliest [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 1}]]
        set gains {}
        dict for {index record} $added {
            lassign $record before buffers
            lappend gains [expr {([lindex $windows $index 1] - $before) / $buffers}]
        }
        if {[llength $gains]} {
            set step [expr {max(8.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
        }
        set added [dict create]
        set count 0
        set index 0
        foreach driver $drivers window $windows {
            set buffers [expr {int(($latest - [lindex $window 1]) / $step + 0.3)}]
            if {$buffers > 0} {
                add_delay [clock_input [lindex $driver 0]] $buffers
                dict set added $index [list [lindex $window 1] $buffers]
                incr count $buffers
            }
            incr index
        }
        utl::info FLW 71 [format "%s, round %d: latest registers from %.1f to %.1f ps, step %.1f ps, %d delay buffers" \
            $label $round $earliest $latest $step $count]
        if {$count == 0} {
            break
        }
    }
}

set tap_drivers {}
dict for {stretch members} $taps {
    set tap_drivers [concat $tap_drivers $members]
}
balance taps $tap_drivers
set branch_drivers [lmap branch $branches {lrange $branch 2 3}]
balance branches $branch_drivers

# PARTITIONS AGAINST THE TOP
# A partition's registers follow its pin by the clock tree path in its slow timing view. Flat timing of
# top_cts_10 put the partitions' latest clock pin (an SRAM, with its 10% derate) 216 ps after the pin,
# against 197 ps in the view, so the view's figure is raised by 19 ps. The top's latest register is
# matched to the partitions' latest: in top_cts_10 the top's earliest register set the earliest arrival of
# both levels, so a later top costs no skew until its latest passes the partitions'.
set view_allowance 19.0
set view [open $bank_views/ctx_bank_SS.lib]
set text [read $view]
close $view
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> bank_latency($kind)]} {
        utl::error FLW 62 "no ${kind}_clock_tree_path on clk in ctx_bank_SS.lib"
    }
}
set early_scale [expr {0.95 / 1.05}]
set all_register_pins [concat {*}[lmap branch $branch_drivers {lindex $branch 1}]]

proc window_offsets {} {
    global bank_pins bank_latency early_scale all_register_pins
    lassign [late_window $bank_pins] pin_min pin_max
    lassign [late_window $all_register_pins] top_min top_max
    set late_out [expr {$top_max - ($pin_max + $bank_latency(max) + $::view_allowance)}]
    set early_out [expr {($pin_min * $early_scale + $bank_latency(min)) - $top_min * $early_scale}]
    return [list $late_out $early_out $pin_min $pin_max $top_min $top_max]
}

estimate_parasitics -placement
lassign [window_offsets] late_out early_out pin_min pin_max top_min top_max
set shift [expr {-$late_out}]
utl::info FLW 63 [format "partition pins %.1f to %.1f ps, top registers %.1f to %.1f ps (late, SS);\
    the top sticks out by %.1f ps late and %.1f ps early, shift %+.1f ps" \
    $pin_min $pin_max $top_min $top_max $late_out $early_out $shift]
set root [expr {$shift > 0 ? $top_root : $bank_root}]
set buffers [expr {int(abs($shift) / 13.0 + 0.5)}]
add_delay [clock_input $root] $buffers
estimate_parasitics -placement
lassign [window_offsets] late_out early_out pin_min pin_max top_min top_max
utl::info FLW 64 [format "%d delay buffers at %s: partition pins %.1f to %.1f ps, top registers %.1f to %.1f ps;\
    the top sticks out by %.1f ps late and %.1f ps early" \
    $buffers [$root getName] $pin_min $pin_max $top_min $top_max $late_out $early_out]
utl::info FLW 66 "$delay_count delay buffers in all"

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

