# STANDARD CELLS CHANGED BY AN ECO ROUND
# Each cell counts once, whether it was added, removed, given another master (size or Vt) or moved, against
# the level's frozen database. Fill, decap, taps and macros are not standard cells here. Macros must stay in
# place, and every clock net must keep its wires.
set limit_percent 4.0
foreach name {ECO_LEVEL FROZEN_DB ECO_DB} {
    if {![info exists ::env($name)]} {
        puts "eco_changes: FAIL $name is not set"
        exit 1
    }
}
set level $::env(ECO_LEVEL)

proc read_database {path} {
    if {![file isfile $path]} {
        puts "eco_changes: FAIL no database $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc standard_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc macros {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

# The wire's encoded coordinates and vias, without its wire type (ROUTED or FIXED)
proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return unrouted
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend data [$wire getData $i]
    }
    return $data
}

# Clock nets from the clock ports through buffers, inverters and clock gates, as the ECO holds them
proc clock_wires {block} {
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk fclk}} {
            lappend queue [$bterm getNet]
        }
    }
    set wires [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $wires [$net getName]]} {
            continue
        }
        dict set wires [$net getName] [wire_data $net]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {([regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $wires
}

set frozen_block [read_database $::env(FROZEN_DB)]
set eco_block [read_database $::env(ECO_DB)]
set frozen [standard_cells $frozen_block]
set eco [standard_cells $eco_block]
if {[dict size $frozen] == 0} {
    puts "eco_changes: FAIL no standard cell in $::env(FROZEN_DB)"
    exit 1
}

set added 0
set removed 0
set resized 0
set moved 0
set changed 0
dict for {name state} $eco {
    if {![dict exists $frozen $name]} {
        incr added
        incr changed
        continue
    }
    set before [dict get $frozen $name]
    set new_master [expr {[lindex $state 0] ne [lindex $before 0]}]
    set new_place [expr {[lrange $state 1 end] ne [lrange $before 1 end]}]
    incr resized $new_master
    incr moved $new_place
    if {$new_master || $new_place} {
        incr changed
    }
}
dict for {name state} $frozen {
    if {![dict exists $eco $name]} {
        incr removed
        incr changed
    }
}

# MACROS AND CLOCK WIRES
set macros_moved 0
set frozen_macros [macros $frozen_block]
set eco_macros [macros $eco_block]
dict for {name state} $frozen_macros {
    if {![dict exists $eco_macros $name] || [dict get $eco_macros $name] ne $state} {
        incr macros_moved
    }
}
set frozen_wires [clock_wires $frozen_block]
set eco_wires [clock_wires $eco_block]
set rewired {}
dict for {name wire} $frozen_wires {
    if {![dict exists $eco_wires $name] || [dict get $eco_wires $name] ne $wire} {
        lappend rewired $name
    }
}

# Other nets whose wires the router changed, reported only
set other_wires 0
foreach net [$frozen_block getNets] {
    if {[$net isSpecial] || [dict exists $frozen_wires [$net getName]]} {
        continue
    }
    set eco_net [$eco_block findNet [$net getName]]
    if {$eco_net eq "NULL" || [wire_data $net] ne [wire_data $eco_net]} {
        incr other_wires
    }
}

set share [expr {100.0 * $changed / [dict size $frozen]}]
puts [format "eco_changes: %s %d of %d standard cells changed (%.2f%%, limit %.0f%%): added %d, removed %d, resized or Vt-swapped %d, moved %d" \
    $level $changed [dict size $frozen] $share $limit_percent $added $removed $resized $moved]
puts "eco_changes: $level macros moved or changed $macros_moved of [dict size $frozen_macros]"
puts "eco_changes: $level clock nets with other wires [llength $rewired] of [dict size $frozen_wires] [lrange $rewired 0 9]"
puts "eco_changes: $level other nets with other wires or none $other_wires"
if {$share > $limit_percent || $macros_moved > 0 || [llength $rewired] > 0 || [dict size $frozen_wires] == 0} {
    puts "eco_changes: FAIL"
    exit 1
}
puts "eco_changes: PASS"
