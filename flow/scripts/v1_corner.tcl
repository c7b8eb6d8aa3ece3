# ROUTER V1 CUTS AT A CORNER OF A CELL PIN'S OWN V1 CUT
# Read by eco_fix2_top.tcl, eco_fix2_route.tcl and eco_b0_route.tcl. Many pins of the flops, latches and clock gates
# of the cell library carry V1 cuts of their own. The detailed router keeps the technology's edge spacing of V1
# cuts from them but does not model the corner-to-corner spacing of the design rules (V1.S.2, 23 nm between cuts
# with an M2 end-cap, and V1.S.3, 30 nm without). The sign-off DRC of the top read markers of V1.S.2 between a
# router VIA12 and such a pin cut, one in each of two layouts. These procedures find every such pair in a routed
# block, so that the net of the router's cut can be routed again with a V1 obstruction round the pin's cut. They
# are a repair step of the flow; the sign-off DRC remains the judge of the layout.
#
# A pair is a router V1 cut and a cell pin's own V1 cut whose projections overlap on neither axis (they meet
# corner to corner) and whose corners lie less than v1_corner_reach apart. That reach is the larger of the two
# rules, so pairs with or without an end-cap are both found.
set v1_corner_reach_nm 30
set v1_corner_keepout_nm 45

# Pin V1 cuts of every placed cell, in the block's coordinates, in bins of v1_corner_bin database units.
# Returns a dict: bin key -> list of {x1 y1 x2 y2 instance pin}.
proc v1_corner_pin_cuts {block bin} {
    set v1 [[$block getTech] findLayer V1]
    set masters [dict create]
    set bins [dict create]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $masters $name]} {
            set cuts {}
            if {![$master isBlock]} {
                foreach mterm [$master getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach box [$mpin getGeometry] {
                            if {[$box getTechLayer] eq $v1} {
                                lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
                            }
                        }
                    }
                }
            }
            dict set masters $name $cuts
        }
        set cuts [dict get $masters $name]
        if {[llength $cuts] == 0} {
            continue
        }
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            utl::error FLW 192 "[$inst getName] has orientation $orient; the V1 corner scan handles R0, MX, MY and R180"
        }
        set bbox [$inst getBBox]
        set width [$master getWidth]
        set height [$master getHeight]
        foreach cut $cuts {
            lassign $cut x1 y1 x2 y2 pin
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            set x1 [expr {[$bbox xMin] + $x1}]
            set x2 [expr {[$bbox xMin] + $x2}]
            set y1 [expr {[$bbox yMin] + $y1}]
            set y2 [expr {[$bbox yMin] + $y2}]
            dict lappend bins "[expr {$x1 / $bin}],[expr {$y1 / $bin}]" [list $x1 $y1 $x2 $y2 [$inst getName] $pin]
            incr count
        }
    }
    return [list $count $bins]
}

# The V1 cuts of every routed net's vias, in the block's coordinates: a list of {x1 y1 x2 y2 net}.
proc v1_corner_router_cuts {block} {
    set v1 [[$block getTech] findLayer V1]
    set via_cuts [dict create]
    set cuts {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set x 0
        set y 0
        while {1} {
            set op [$decoder next]
            if {$op == 12} {
                break
            }
            switch -- $op {
                4 { lassign [$decoder getPoint] x y }
                5 { lassign [$decoder getPoint_ext] x y }
                6 - 7 {
                    if {$op == 6} {
                        set via [$decoder getVia]
                        set key "block:[$via getName]"
                    } else {
                        set via [$decoder getTechVia]
                        set key "tech:[$via getName]"
                    }
                    if {![dict exists $via_cuts $key]} {
                        set boxes {}
                        foreach box [$via getBoxes] {
                            if {[$box getTechLayer] eq $v1} {
                                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                            }
                        }
                        dict set via_cuts $key $boxes
                    }
                    foreach box [dict get $via_cuts $key] {
                        lassign $box x1 y1 x2 y2
                        lappend cuts [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] \
                            [$net getName]]
                    }
                }
            }
        }
    }
    return $cuts
}

# Every pair of a router V1 cut and a cell pin's own V1 cut that meet corner to corner closer than the reach.
# Returns a list of dicts: net, router {x1 y1 x2 y2}, inst, pin, pin_box {x1 y1 x2 y2}, gap (nm).
proc v1_corner_pairs {block} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::v1_corner_reach_nm * $dbu / 1000.0}]
    set bin [expr {$dbu / 2}]
    lassign [v1_corner_pin_cuts $block $bin] pin_count bins
    set router_cuts [v1_corner_router_cuts $block]
    set pairs {}
    foreach cut $router_cuts {
        lassign $cut rx1 ry1 rx2 ry2 net
        set bx [expr {$rx1 / $bin}]
        set by [expr {$ry1 / $bin}]
        for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
            for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
                if {![dict exists $bins "$i,$j"]} {
                    continue
                }
                foreach pin_cut [dict get $bins "$i,$j"] {
                    lassign $pin_cut px1 py1 px2 py2 inst pin
                    set dx [expr {max($px1 - $rx2, $rx1 - $px2)}]
                    set dy [expr {max($py1 - $ry2, $ry1 - $py2)}]
                    if {$dx <= 0 || $dy <= 0} {
                        continue
                    }
                    set gap [expr {hypot($dx, $dy)}]
                    if {$gap < $reach} {
                        lappend pairs [dict create net $net router [list $rx1 $ry1 $rx2 $ry2] inst $inst pin $pin \
                            pin_box [list $px1 $py1 $px2 $py2] gap [expr {$gap * 1000.0 / $dbu}]]
                    }
                }
            }
        }
    }
    utl::info FLW 193 "V1 corner scan: [llength $router_cuts] router V1 cuts, $pin_count cell pin V1 cuts, [llength $pairs] pairs closer than $::v1_corner_reach_nm nm corner to corner"
    return $pairs
}

# Writes the pairs, one a line, to path.
proc v1_corner_report {block pairs path title} {
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $path w]
    puts $handle "# Written by flow/scripts/v1_corner.tcl: $title"
    puts $handle "# router V1 cuts that meet a cell pin's own V1 cut corner to corner closer than $::v1_corner_reach_nm nm"
    puts $handle "# net, router cut centre (um), cell/pin, corner gap (nm)"
    foreach pair $pairs {
        lassign [dict get $pair router] x1 y1 x2 y2
        puts $handle [format "%s (%.3f, %.3f) %s/%s %.1f" [dict get $pair net] [expr {($x1 + $x2) / 2.0 / $dbu}] \
            [expr {($y1 + $y2) / 2.0 / $dbu}] [dict get $pair inst] [dict get $pair pin] [dict get $pair gap]]
    }
    close $handle
}

# Takes up the wire of each pair's net and puts a V1 obstruction v1_corner_keepout larger on each side round the
# pair's pin cut, so that the router lands its via elsewhere. Returns the names of the nets that lost their wires.
proc v1_corner_keepout {block pairs} {
    set v1 [[$block getTech] findLayer V1]
    set dbu [$block getDbUnitsPerMicron]
    set keepout [expr {int(round($::v1_corner_keepout_nm * $dbu / 1000.0))}]
    set nets [dict create]
    set boxes [dict create]
    foreach pair $pairs {
        set name [dict get $pair net]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 194 "V1 corner scan: net $name is not in the block"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set nets $name 1
        lassign [dict get $pair pin_box] x1 y1 x2 y2
        if {![dict exists $boxes "$x1,$y1,$x2,$y2"]} {
            dict set boxes "$x1,$y1,$x2,$y2" 1
            odb::dbObstruction_create $block $v1 [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] \
                [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]
        }
    }
    utl::info FLW 195 "V1 corner scan: [dict size $nets] nets lose their wires; [dict size $boxes] V1 obstructions round the pins' cuts"
    return [dict keys $nets]
}

# Removes every V1 obstruction of the block and returns their count.
proc v1_corner_remove_obstructions {block} {
    set v1 [[$block getTech] findLayer V1]
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $v1} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    return $removed
}

# EXTRA ROUTES AFTER A CLEAN ROUTE
# Called by a route script once its route is clean and its own V1 obstructions are gone. While pairs remain, for at
# most v1_corner_rounds rounds, the pairs' nets lose their wires, V1 obstructions go round the pins' cuts, the router
# routes those nets among the wires that stay, and the obstructions are removed. A round that ends with router
# violations writes the database beside the output and stops the stage. The pairs left are written to
# reports/STEM.v1_corner.rpt; any that remain are warned of, and the stage goes on: the sign-off DRC judges them.
set v1_corner_rounds 2
proc v1_corner_route_rounds {block reports stem} {
    set pairs [v1_corner_pairs $block]
    set round 0
    while {[llength $pairs] > 0 && $round < $::v1_corner_rounds} {
        incr round
        v1_corner_report $block $pairs $reports/$stem.v1_corner_$round.rpt "after the route, before extra route $round"
        v1_corner_keepout $block $pairs
        set router_log $reports/$stem.v1_corner_$round.drt.log
        file delete $router_log
        utl::redirectFileAppendBegin $router_log
        set failed [catch {detailed_route -output_drc $reports/$stem.v1_corner_$round.drc.rpt -verbose 1} message]
        utl::redirectFileEnd
        if {$failed} {
            write_db [file rootname $::env(FLOW_OUTPUT)]_violations.odb
            utl::error FLW 196 "extra route $round of the V1 corner scan stopped: $message"
        }
        set violations 0
        if {[file exists $reports/$stem.v1_corner_$round.drc.rpt]} {
            set drc [open $reports/$stem.v1_corner_$round.drc.rpt]
            set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
            close $drc
        }
        utl::info FLW 197 "router violations after extra route $round of the V1 corner scan: $violations"
        if {$violations > 0} {
            write_db [file rootname $::env(FLOW_OUTPUT)]_violations.odb
            utl::error FLW 198 "$violations router violations after extra route $round of the V1 corner scan; the database is written as [file rootname $::env(FLOW_OUTPUT)]_violations.odb"
        }
        utl::info FLW 199 "[v1_corner_remove_obstructions $block] V1 obstructions removed after extra route $round"
        set pairs [v1_corner_pairs $block]
    }
    v1_corner_report $block $pairs $reports/$stem.v1_corner.rpt "after the route and $round extra routes"
    if {[llength $pairs] > 0} {
        utl::warn FLW 200 "[llength $pairs] router V1 cuts still meet a cell pin's own V1 cut corner to corner after $round extra routes ($reports/$stem.v1_corner.rpt)"
    }
    return [llength $pairs]
}
