# SOUTH-EDGE PORT GUIDES
# A south-edge port stands under the south row of partitions, and its first cell stands on the spine's edge about
# 113 um above it. Over a partition only M7 is open to the top, while the 4 um strip between the die's edge and the
# partitions and the channels between them are open on every layer. The global router took 338 of the 862
# south-edge port nets along that strip and up a channel or a partition's unobstructed edge on M2 and M3
# (top_grt_17): axi_rdata[210], with its cell 0.3 um to the side of its pin, got 7.7 kOhm and 46.1 fF of wire and a
# slew of 599 ps at SS. This procedure gives every south-edge port net that joins its port to one cell on the spine
# the guides of a straight route: up from the pin to M7, on M7 over the partition to the cell's row, along M6 in that
# row to the cell and down to its pin. The M7 and M6 runs are three gcells wide, so that the router can step aside
# from a supply strap. Only guides change; the detailed router then routes these nets on them.
proc south_port_guides {block} {
    set tech [[$block getDataBase] getTech]
    set gcell 570
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        set layer($name) [$tech findLayer $name]
    }
    set order {M1 M2 M3 M4 M5 M6 M7}
    set rewritten 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk fclk}} {
            continue
        }
        if {[[$bterm getBBox] yMin] != 0} {
            continue
        }
        set net [$bterm getNet]
        set iterms [$net getITerms]
        if {$net eq "NULL" || [llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
            continue
        }
        set iterm [lindex $iterms 0]
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_layer [[$pin_box getTechLayer] getName]
        if {$pin_layer ni {M5 M7}} {
            utl::error FLW 131 "south-edge port [$bterm getName] has its pin on $pin_layer"
        }
        set cell_box [$iterm getBBox]
        set cp [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2) / $gcell}]
        set rp [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2) / $gcell}]
        set cb [expr {(([$cell_box xMin] + [$cell_box xMax]) / 2) / $gcell}]
        set rb [expr {(([$cell_box yMin] + [$cell_box yMax]) / 2) / $gcell}]
        if {[$cell_box yMin] < 100000} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        # gcell box helper: columns c0..c1, rows r0..r1
        set box {{c0 c1 r0 r1} {
            upvar gcell gcell
            odb::new_Rect [expr {$c0 * $gcell}] [expr {$r0 * $gcell}] [expr {($c1 + 1) * $gcell}] [expr {($r1 + 1) * $gcell}]
        }}
        set guides {}
        # Pin: from its layer up to M7 in its gcell.
        set from [lsearch $order $pin_layer]
        for {set i $from} {$i < 6} {incr i} {
            lappend guides [list [lindex $order $i] [lindex $order [expr {$i + 1}]] $cp $cp $rp $rp [expr {$i == $from}]]
        }
        if {$pin_layer eq "M7"} {
            lappend guides [list M7 M7 $cp $cp $rp $rp 1]
        }
        # M7 up over the partition, three gcells wide, to the cell's row.
        lappend guides [list M7 M7 [expr {$cp - 1}] [expr {$cp + 1}] $rp $rb 0]
        lappend guides [list M6 M7 [expr {$cp - 1}] [expr {$cp + 1}] $rb $rb 0]
        # M6 along the cell's row, three rows high, to the cell's column.
        lappend guides [list M6 M6 [expr {min($cp, $cb) - 1}] [expr {max($cp, $cb) + 1}] [expr {$rb - 1}] [expr {$rb + 1}] 0]
        # Down from M6 to the cell's pin on M1.
        for {set i 4} {$i >= 0} {incr i -1} {
            lappend guides [list [lindex $order $i] [lindex $order [expr {$i + 1}]] $cb $cb $rb $rb [expr {$i == 0}]]
        }
        foreach guide $guides {
            lassign $guide layer_name via_name c0 c1 r0 r1 term
            set rect [apply $box $c0 $c1 $r0 $r1]
            set created [odb::dbGuide_create $net $layer($layer_name) $layer($via_name) $rect 0]
            if {$term} {
                $created setIsConnectedToTerm 1
            }
        }
        incr rewritten
    }
    return $rewritten
}
