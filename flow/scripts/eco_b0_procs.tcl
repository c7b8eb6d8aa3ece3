# CELLS AND NETS BEFORE THE ECO
# Standard cells only: fill, decap and taps are replaced around every placement change.
proc b0_is_standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

proc b0_cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[b0_is_standard_cell $inst]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $state
}

proc b0_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc b0_net_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set state [$net getName] [b0_net_pins $net]
        }
    }
    return $state
}

# CLOCK NETWORK
# Traced from the clock ports through buffers, inverters and the clock pins of clock gates, down to the
# registers, SRAMs and partitions. Its nets are held as they are, so that no buffer goes on them. Its cells are
# not marked dont_touch, since the repair then stops on any data net that reaches them (a scan enable, say);
# the register and clock gate cells are dont_use instead, and b0_check_clock_cells stops the ECO if any cell
# of the tree or any sink changed.
proc b0_hold_clock_network {block ports} {
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set nets [dict create]
    set cells [dict create]
    set sinks [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set passes [expr {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"}]
            if {!$passes && !([string match ICG* $master] && $pin eq "CLK")} {
                dict set sinks [$inst getName] 1
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    utl::info FLW 110 "clock network held: [dict size $cells] cells, [dict size $nets] nets, [dict size $sinks] sinks"
    set ::b0_clock_cells [concat [dict keys $cells] [dict keys $sinks]]
    return $nets
}

proc b0_check_clock_cells {block cells_before} {
    foreach name $::b0_clock_cells {
        set inst [$block findInst $name]
        if {![dict exists $cells_before $name]} {
            continue
        }
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$state ne [dict get $cells_before $name]} {
            utl::error FLW 117 "clock tree cell or sink $name changed: [dict get $cells_before $name] to $state"
        }
    }
}

# CHANGES AGAINST THE FROZEN DATABASE
proc b0_changes {block cells_before} {
    set added 0
    set resized 0
    set moved 0
    set changed {}
    set present [dict create]
    foreach inst [$block getInsts] {
        if {![b0_is_standard_cell $inst]} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $cells_before $name]} {
            incr added
            lappend changed $inst
            continue
        }
        lassign [dict get $cells_before $name] master x y orient
        set was_changed 0
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            set was_changed 1
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
            set was_changed 1
        }
        if {$was_changed} {
            lappend changed $inst
        }
    }
    set removed 0
    foreach name [dict keys $cells_before] {
        if {![dict exists $present $name]} {
            incr removed
        }
    }
    set total [dict size $cells_before]
    set share [expr {100.0 * ([llength $changed] + $removed) / $total}]
    utl::info FLW 111 [format "changed standard cells: %d of %d (%.2f%%): added %d, removed %d, resized %d, moved %d" \
        [expr {[llength $changed] + $removed}] $total $share $added $removed $resized $moved]
    return $changed
}

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
proc b0_legalise {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

# NETS TO ROUTE AGAIN
# A net is routed again if its pins changed or one of its cells was added, resized or moved. The incremental
# global route has already taken up the wires of the nets that it routed again; any other changed net loses
# its wires here. A clock net among the changed ones stops the ECO.
proc b0_unroute_changed {block nets_before changed_cells clock_nets} {
    set dirty [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [b0_net_pins $net]} {
            dict set dirty $name $net
        }
    }
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] $net
            }
        }
    }
    set destroyed 0
    dict for {name net} $dirty {
        if {[dict exists $clock_nets $name]} {
            utl::error FLW 112 "clock net $name was changed by the ECO"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    utl::info FLW 113 "[dict size $dirty] nets changed, $destroyed of them lose their wires and are routed again"
    return [dict size $dirty]
}

# SHARE OF SLVT
proc b0_slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        if {[b0_is_standard_cell $inst]} {
            incr cells
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                incr slvt
            }
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

# FIXED WIRES
# The detailed router never rips up a net whose wire is FIXED, while from its fourth pass on it takes up ROUTED
# nets near its markers, clock trunks among them. Each held net's wire is therefore written again, path by
# path, as FIXED. The copy is checked entry by entry against the original.
proc b0_fix_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set entries {}
    while {1} {
        set op [$decoder next]
        set id [$decoder getJunctionId]
        switch -- $op {
            0 { lappend entries [list path [$decoder getLayer] NULL] }
            1 { lappend entries [list junction [$decoder getJunctionValue] NULL] }
            4 { lappend entries [list point $id {*}[$decoder getPoint]] }
            5 { lappend entries [list point_ext $id {*}[$decoder getPoint_ext]] }
            6 { lappend entries [list via $id [$decoder getVia]] }
            7 { lappend entries [list tech_via $id [$decoder getTechVia]] }
            8 { lappend entries [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] }
            9 { lappend entries [list iterm [$decoder getITerm]] }
            10 { lappend entries [list bterm [$decoder getBTerm]] }
            11 { lset entries end 2 [$decoder getRule] }
            12 { break }
            default { utl::error FLW 114 "net [$net getName]: wire opcode $op is not copied" }
        }
    }

    set before_length [$wire length]
    set before {}
    for {set i 0} {$i < $before_length} {incr i} {
        lappend before [$wire getOpcode $i] [$wire getData $i]
    }
    set junctions [dict create]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach entry $entries {
        switch -- [lindex $entry 0] {
            path {
                lassign $entry kind layer rule
                if {$rule eq "NULL"} {
                    $encoder newPath $layer FIXED
                } else {
                    $encoder newPath $layer FIXED $rule
                }
            }
            junction {
                lassign $entry kind old rule
                if {$rule eq "NULL"} {
                    $encoder newPath [dict get $junctions $old] FIXED
                } else {
                    $encoder newPath [dict get $junctions $old] FIXED $rule
                }
            }
            point {
                lassign $entry kind old x y
                dict set junctions $old [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $entry kind old x y extension
                dict set junctions $old [$encoder addPoint $x $y $extension]
            }
            via {
                lassign $entry kind old via
                dict set junctions $old [$encoder addVia $via]
            }
            tech_via {
                lassign $entry kind old via
                dict set junctions $old [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $entry 1 end]
            }
            iterm {
                $encoder addITerm [lindex $entry 1]
            }
            bterm {
                $encoder addBTerm [lindex $entry 1]
            }
        }
    }
    $encoder end

    # Only the wire type may differ: ROUTED is 0x60 and FIXED 0x40 in the upper bits of a path's opcode.
    if {[$wire length] != $before_length} {
        utl::error FLW 115 "net [$net getName]: the FIXED copy has [$wire length] entries, not $before_length"
    }
    for {set i 0} {$i < $before_length} {incr i} {
        set opcode [lindex $before [expr {2 * $i}]]
        set data [lindex $before [expr {2 * $i + 1}]]
        if {($opcode & 0xE0) == 0x60 && ($opcode & 0x1F) <= 1} {
            set opcode [expr {($opcode & 0x1F) | 0x40}]
        }
        if {[$wire getOpcode $i] != $opcode || [$wire getData $i] != $data} {
            utl::error FLW 116 "net [$net getName]: the FIXED copy differs at entry $i"
        }
    }
    return 1
}
