set block [ord::get_db_block]

# CHAINS AS STITCHED
# The chain list from placement gives each chain's flops. Repair may have put buffers on the hops since, so the
# chain's head is the net at its first flop's SI. Its last flop stays last, since the path from its QN to scan_out
# may share buffers with functional loads.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [regsub -all {\\(.)} [$inst getName] {\1}] $inst
    }
}

set chain_file [file join $::env(FLOW_REPORTS) scan_chains.txt]
set stream [open $chain_file]
set listed [dict create]
set clocks [dict create]
foreach line [split [read $stream] \n] {
    if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> index clock]} {
        dict set clocks $index $clock
        dict set listed $index {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {![dict exists $scan_flops $name]} {
            utl::error FLW 33 "$chain_file: no scan flop $name in chain $index"
        }
        dict lappend listed $index [dict get $scan_flops $name]
    }
}
close $stream

proc driving_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set chains {}
dict for {index flops} $listed {
    lappend chains [list $index [[[lindex $flops 0] findITerm SI] getNet] $flops]
}

# ORDER BY CLOCK LEAF
# Within each chain, the flops are grouped by the net at their clock pin, and the leaves are taken latest first by
# their mean early arrival (the FF corner, where hold binds), so every hop between leaves runs from a later clock to
# an earlier one and the shift data never races a later capture edge. Inside a leaf the chain walks to the nearest
# flop not yet taken.
proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc nearest_walk {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    return $order
}

proc remove_dead_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [driving_buffer $net]
        if {$driver eq ""} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set reordered {}
set leaf_hops 0
foreach chain $chains {
    lassign $chain index head flops
    set last [lindex $flops end]
    set leaves [dict create]
    foreach inst [lrange $flops 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [clock_arrival $inst]}]
        }
        lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]

    lassign [[lindex $flops 0] getLocation] x y
    set order {}
    foreach leaf $ranked {
        set walk [nearest_walk [lindex $leaf 1] $x $y]
        lappend order {*}$walk
        lassign [[lindex $walk end] getLocation] x y
    }
    lappend order $last
    set leaf_hops [expr {$leaf_hops + [llength $ranked]}]

    # RESTITCH
    # Only the SI pins move; QN keeps its functional loads. Buffers left driving nothing on the old hops are removed.
    set old_hops {}
    foreach inst [lrange $flops 1 end] {
        lappend old_hops [[$inst findITerm SI] getNet]
    }
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    foreach net $old_hops {
        remove_dead_buffers $net
    }
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 35 "scan chain $index: [llength $order] flops after ordering, [llength $flops] before"
    }
    lappend reordered [list $index $order]
}

# CHAIN LIST
# Written again in the stitch's format, since the scan flush reads it.
set stream [open $chain_file w]
foreach chain [lsort -integer -index 0 $reordered] {
    lassign $chain index order
    puts $stream "chain $index clock [dict get $clocks $index] in scan_in\[$index\] out scan_out\[$index\] length [llength $order]\
        inversions [llength $order]"
    foreach inst $order {
        puts $stream "  [regsub -all {\\(.)} [$inst getName] {\1}]"
    }
}
close $stream
utl::info FLW 36 "scan order: [llength $reordered] chains ordered by clock leaf, $leaf_hops hops between leaves"
