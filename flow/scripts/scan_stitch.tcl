set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN PORTS BY CLOCK
if {$::env(FLOW_LEVEL) eq "ctx_bank"} {
    set chain_ports {clk {0 1 2 3}}
} else {
    set chain_ports {clk {32 33 34 35 36 37 38 39 40 41 42} fclk {43}}
}
set max_length 1500

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through clock gates, buffers and inverters to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_ports $clock]} {
        utl::error FLW 30 "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend flops $clock $inst
}

# ORDER BY LOCATION
# Each clock's flops are cut into bands of equal count from west to east, one band a chain. A chain
# snakes through its band in an even number of columns, so it starts and ends at the edge with the
# scan ports.
proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

proc snake {band columns from_top} {
    set band [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $band]
    set size [expr {int(ceil([llength $band] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $band [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set down [expr {($column % 2 == 0) == $from_top}]
        set members [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $members]
        if {$down} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }
    return $order
}

set die_centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set column_width 10.0
set chains {}
dict for {clock indices} $chain_ports {
    set members [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $flops $clock]]
    set count [llength $indices]
    set per_chain [expr {int(ceil([llength $members] / double($count)))}]
    if {$per_chain > $max_length} {
        utl::warn FLW 31 "$clock has [llength $members] scan flops, $per_chain a chain over $max_length"
    }
    set chain 0
    foreach index $indices {
        set band [lrange $members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set width [expr {([flop_x [lindex $band end]] - [flop_x [lindex $band 0]]) / double($dbu)}]
        set columns [expr {max(2, 2 * int(round($width / $column_width / 2)))}]
        set port_y [lindex [[[$block findBTerm scan_in\[$index\]] getBBox] ll] 1]
        lappend chains [list $index $clock [snake $band $columns [expr {$port_y > $die_centre_y}]]]
        incr chain
    }
}

# STITCH
# SI of each flop takes QN of the one before it, so shift data inverts at every flop. The RTL ties
# scan_out low: the port leaves the tie for the chain's last QN, and the tie's buffers and net,
# now driving nothing, are removed.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

foreach chain $chains {
    lassign $chain index clock order
    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $previous
        }
    }

    set scan_out [$block findBTerm scan_out\[$index\]]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_drivers $tie_net
}

# CHAIN LIST
# One header line a chain, then its flops from scan_in to scan_out, named as in the written netlist
# (without the database's escapes).
set chain_file [file join $::env(FLOW_REPORTS) scan_chains.txt]
file mkdir $::env(FLOW_REPORTS)
set stream [open $chain_file w]
foreach chain $chains {
    lassign $chain index clock order
    puts $stream "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $order]\
        inversions [llength $order]"
    foreach inst $order {
        puts $stream "  [regsub -all {\\(.)} [$inst getName] {\1}]"
    }
}
close $stream
utl::info FLW 32 "scan stitch: [llength $chains] chains, lengths\
    [lmap chain $chains {llength [lindex $chain 2]}], written to $chain_file"
