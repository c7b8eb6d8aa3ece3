set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_halo 2.0
set clock_ports {clk fclk}

# The spine's south edge: the top of the south row's partitions plus their halo.
set spine_y0 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctx_bank" && [regexp {^u_bank[4-7]$} [$inst getName]]} {
        set top_edge [[$inst getBBox] yMax]
        if {$spine_y0 eq "" || $top_edge > $spine_y0} {
            set spine_y0 $top_edge
        }
    }
}
if {$spine_y0 eq ""} {
    utl::error FLW 110 "place_ports_top: no partition of the south row (u_bank4 to u_bank7) found"
}
set buffer_y [expr {$spine_y0 + round($port_halo * $dbu)}]
set core [$block getCoreArea]

# SOUTH-EDGE PORT BUFFERS
# These pins reach the spine on M7 over the south row, where no cell can stand, and legalisation took a buffer
# from its pin to the nearest free row, often far along the spine (axi_wdata[152] drove 1,327 ps of slew into its
# pin in top_grt_02). Each buffer goes to the spine's edge straight above its pin instead, so that only a short
# M7 stretch lies over the partition and repair can buffer the rest. Output buffers drive that stretch, so they
# start at BUFx4f.
set moved 0
set sized 0
set skipped {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] != 0} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        lappend skipped "$name ([llength $iterms] loads)"
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
        lappend skipped "$name ([$master getName])"
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$vt]
        set master [$inst getMaster]
        incr sized
    }
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    $inst setLocation $x $buffer_y
    $inst setPlacementStatus PLACED
    incr moved
}
utl::info FLW 111 "place_ports_top: $moved south-edge port buffers moved above their pins, $sized outputs sized to BUFx4f"
if {[llength $skipped]} {
    utl::warn FLW 112 "place_ports_top: [llength $skipped] south-edge ports without a single port buffer: [lrange $skipped 0 9]"
}

# SOUTH-EDGE PORT REGISTERS
# Global placement puts an AXI register between its port and the logic at the spine's centre, so its port path
# carries the spine's wire (axi_awid -33.6 ps at global route in top_grt_11). A register that alone takes a
# south-edge input's buffer, or drives a south-edge output's buffer from QN (directly or through one inverter),
# now stands beside that buffer, and the wire moves to the register's other side, which has the whole cycle. The
# stage ports at the east and west ends are left to the placer: in a trial on top_grt_11's placement, registers
# moved to their buffers there crowded the die's edge, and legalisation took some further away. The AHB registers
# stay with the placer too: moved to the south edge, they left an fclk leaf 221 ps of wire from its buffer
# (661 ps of clock slew at SS in top_grt_14), and their 1.1 ns budget does not need them there.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set port_registers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    if {[[$bterm getBBox] yMin] != 0 || ![string match axi_* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
        continue
    }
    set movers {}
    if {[$bterm getIoType] eq "INPUT"} {
        set load [single_load [[$buffer findITerm Y] getNet]]
        if {$load ne "" && [[$load getMTerm] getName] eq "D" && [is_register [$load getInst]]} {
            set movers [list [$load getInst]]
        }
    } else {
        set driver [net_driver [[$buffer findITerm A] getNet]]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[is_register $inst]} {
                set movers [list $inst]
            } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
                set source [net_driver [[$inst findITerm A] getNet]]
                if {$source ne "" && [is_register [$source getInst]]} {
                    set movers [list $inst [$source getInst]]
                }
            }
        }
    }
    lassign [$buffer getLocation] x y
    foreach inst $movers {
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
            continue
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $movers]} {
        incr port_registers
    }
}
utl::info FLW 114 "place_ports_top: $port_registers port registers moved beside their port buffers"

# EAST AND WEST OUTPUT REGISTERS
# A stage port's output register has one net to its merge logic at the spine's centre and one to its pin, so wire
# length leaves it anywhere on that line, and global placement left the transmit response registers at the centre:
# tx_rsp_data[66] carried 385 um of wire in its 430 ps budget and missed by 22.9 ps at SS at global route
# (top_grt_15). Each register that drives an east or west output's buffer from QN, directly or through one
# inverter, now stands the reach below from its buffer, level with it, and the wire moves to its input side, which
# has the whole cycle. They are not put at the buffer itself: registers moved onto their buffers at the die's
# edge crowded it, and legalisation took some further away (the trial on top_grt_11's placement). A register that
# also drives other logic is left where it is.
set output_reach 20.0
set die_x1 [[$block getDieArea] xMax]
set output_registers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == 0} {
        set inward 1
    } elseif {[$box xMax] == $die_x1} {
        set inward -1
    } else {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
        continue
    }
    # Back from the port buffer through single-load buffers and inverters, which timing-driven global placement
    # has already put on the wire, to the register. The chain moves with it.
    set movers {}
    set chain {}
    set net [[$buffer findITerm A] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            set logic_loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                    incr logic_loads
                }
            }
            if {$logic_loads == 1} {
                set movers [concat $chain [list $inst]]
            }
            break
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [single_load $net] eq ""} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    lassign [$buffer getLocation] x y
    set target_x [expr {$x + $inward * round($output_reach * $dbu)}]
    foreach inst $movers {
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $x) > round($output_reach * $dbu)} {
            $inst setLocation $target_x $y
            $inst setPlacementStatus PLACED
        }
    }
    if {[llength $movers]} {
        incr output_registers
    }
}
utl::info FLW 118 "place_ports_top: $output_registers east and west output registers within ${output_reach} um of their port buffers"

# CLOCK PORTS
# The clock port nets are the tree stage's, so placement repair is kept off them until place.tcl lets them go.
# The buffers on the clock pin's net in top_cts_01 came from the tree builder's long-wire repair, not from here.
foreach port $clock_ports {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}

proc release_port_holds {} {
    foreach port $::clock_ports {
        [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch 0
    }
    utl::info FLW 113 "place_ports_top: clock port nets released for the tree stage"
}
