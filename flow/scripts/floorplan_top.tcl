set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/asap7

# PARTITIONS BY QUERY
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctx_bank" && [regexp {^u_bank([0-7])$} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}
if {[dict size $banks] != 8} {
    utl::error FLW 40 "ctx_cache needs eight ctx_bank instances u_bank0 to u_bank7, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# OUTLINE
# Two rows of four partitions around the spine, with the stage port logic at both ends. The die is
# 2.5 times as wide as it is high; whichever of the spine height and the end width comes out above
# its minimum takes the slack. Partition pitches are whole multiples of 0.144 um (the M3 and M5
# pitches together), so that every copy's pins fall on tracks and no channel grows past 12 um in the snap.
# The 4.32 um margin lets the south pins step from M5 up to M7 before they cross the south row.
set aspect 2.5
set margin 4.32
set spine_min 100.0
set end_min 40.0
set track_phase 0.144
set channel [expr {floor(($bank_width + 12.0) / $track_phase) * $track_phase - $bank_width}]
set site_width 0.054
set row_height 0.270

set core_width [expr {2 * $end_min + 4 * $bank_width + 3 * $channel}]
set core_height [expr {2 * $bank_height + $spine_min}]
if {($core_width + 2 * $margin) / $aspect > $core_height + 2 * $margin} {
    set core_height [expr {($core_width + 2 * $margin) / $aspect - 2 * $margin}]
} else {
    set core_width [expr {($core_height + 2 * $margin) * $aspect - 2 * $margin}]
}
set core_width [expr {ceil($core_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Banks 0 to 3 west to east in the north row, mirrored (MX) so that their pin edge faces the spine,
# and banks 4 to 7 below them in the south row.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set pitch [expr {$bank_width + $channel}]
set row_span [expr {4 * $bank_width + 3 * $channel}]
set end [expr {floor(($core_width - $row_span) / 2 / $track_phase) * $track_phase}]
set m4m6_phase 0.192                   ;# M4 and M6 pitches together
set north_y [expr {floor(($core_y1 - $bank_height) / $m4m6_phase) * $m4m6_phase}]
set south_y [expr {ceil($core_y0 / $m4m6_phase) * $m4m6_phase}]
set spine [expr {$north_y - $south_y - $bank_height}]

for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x0 + $end + $column * $pitch}]
    place_macro -macro_name [[dict get $banks $column] getName] -location [list $x $north_y] -orientation MX
    place_macro -macro_name [[dict get $banks [expr {$column + 4}]] getName] -location [list $x $south_y] -orientation R0
}
dict for {index inst} $banks {
    set box [$inst getBBox]
    if {[$box xMin] < $core_x0 * $dbu || [$box yMin] < $core_y0 * $dbu || [$box xMax] > $core_x1 * $dbu || [$box yMax] > $core_y1 * $dbu} {
        utl::error FLW 41 "[$inst getName] leaves the core after the track snap"
    }
}

# HALOS AND CHANNELS
# Each halo is a placement blockage as well. The 12 um channels are for wires only: rows in them
# would be too narrow for taps, so they are blocked whole.
set halo 2.0
set min_row 14.0
set halo_dbu [expr {round($halo * $dbu)}]
dict for {index inst} $banks {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 2] east [lrange $row 1 3] {
        set west_box [[dict get $banks $west] getBBox]
        set east_box [[dict get $banks $east] getBBox]
        odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    }
}

# ROWS AND TAPS
# Rows are cut at the halos, and the segments left in the channels, too narrow for taps, are dropped.
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP" && $tap_master eq ""} {
            set tap_master [$master getName]
        }
    }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

# PINS
# Receive and ACK/timer enter on the west edge and transmit and host command on the east, on M4
# and M6, gathered at the spine's height where the port registers sit: the first stage of each
# edge above the spine's centre line, the second below, requests nearest the centre. AXI4,
# AHB-Lite, clocks, resets and scan leave by the south edge on M5 and M7, and reach the spine on
# M7 over the south row: the AXI write channels (writeback buffer) west of the centre, the read
# channels (miss queue) east of it, the AHB slave beyond them, and clk at the centre channel.
# The partitions' scan chains leave below the channel beside their column, the west channel for
# columns 0 and 1 and the east channel for columns 2 and 3, so that a chain's port lies about 90 um
# of spine from its partition's scan pins. With every scan pin west of the write channels, the
# path from scan_in[30] into u_bank7 crossed about 600 um and missed setup in func mode by 51.8 ps
# at SS at global route (top_grt_15). The top's own chains, scan_en and scan_mode lie west of them.
proc place_edge_pins {pins edge from to layers} {
    upvar die_width die_width
    set count [llength $pins]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west { set location [list 0 $along]; set size [list 0.288 $width] }
            east { set location [list $die_width $along]; set size [list 0.288 $width] }
            south { set location [list $along 0]; set size [list $width 0.288] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

suppress_message PPL 70
set pin_step 0.25
set spine_centre [expr {$south_y + $bank_height + $spine / 2}]
foreach {edge north_stage south_stage} {west rx ack east tx cmd} {
    set north_pins [concat [ports ${north_stage}_req_*] [ports ${north_stage}_rsp_*]]
    set south_pins [concat [ports ${south_stage}_req_*] [ports ${south_stage}_rsp_*]]
    place_edge_pins $north_pins $edge $spine_centre [expr {$spine_centre + $pin_step * [llength $north_pins]}] {M4 M6}
    place_edge_pins [lreverse $south_pins] $edge [expr {$spine_centre - $pin_step * [llength $south_pins]}] \
        $spine_centre {M4 M6}
}

set centre [expr {$die_width / 2}]
set south_step 0.5
set write_pins [concat [ports axi_aw*] [ports axi_w*] [ports axi_b*]]
set read_pins [concat [ports axi_ar*] [ports axi_r*]]
set fabric_pins [concat [ports fclk] [ports frst_n] [ports ahb_*]]
set write_x0 [expr {$centre - 1.0 - $south_step * [llength $write_pins]}]
set read_x1 [expr {$centre + 1.0 + $south_step * [llength $read_pins]}]
place_edge_pins $write_pins south $write_x0 [expr {$centre - 1.0}] {M5 M7}
place_edge_pins rst_n south [expr {$centre - 0.75}] [expr {$centre - 0.25}] M7
place_edge_pins clk south [expr {$centre - 0.25}] [expr {$centre + 0.25}] M7
place_edge_pins $read_pins south [expr {$centre + 1.0}] $read_x1 {M5 M7}

# Scan ports by the partition that their net reaches, found on the netlist
set west_scan {}
set east_scan {}
foreach column {0 1 2 3} {
    foreach index [list $column [expr {$column + 4}]] {
        foreach iterm [[dict get $banks $index] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {$column < 2} {
                    lappend west_scan [$bterm getName]
                } else {
                    lappend east_scan [$bterm getName]
                }
            }
        }
    }
}
set west_scan [lsort -dictionary $west_scan]
set east_scan [lsort -dictionary $east_scan]
set top_scan {}
foreach name [concat [ports scan_en] [ports scan_mode] [ports scan_in*] [ports scan_out*]] {
    if {$name ni $west_scan && $name ni $east_scan} {
        lappend top_scan $name
    }
}
if {[llength $west_scan] != 32 || [llength $east_scan] != 32} {
    utl::error FLW 44 "expected 32 scan ports on each side of the partitions' chains, found [llength $west_scan] west and [llength $east_scan] east"
}

set east_channel [expr {$core_x0 + $end + 2 * $pitch + $bank_width + $channel / 2}]
set east_from [expr {max($east_channel - $south_step * [llength $east_scan] / 2.0, $read_x1 + 2.0)}]
set east_to [expr {$east_from + $south_step * [llength $east_scan]}]
place_edge_pins $east_scan south $east_from $east_to {M5 M7}
place_edge_pins $fabric_pins south [expr {$east_to + 2.0}] [expr {$east_to + 2.0 + $south_step * [llength $fabric_pins]}] {M5 M7}
set west_to [expr {$write_x0 - 2.0}]
set west_from [expr {$west_to - $south_step * [llength $west_scan]}]
place_edge_pins $west_scan south $west_from $west_to {M5 M7}
place_edge_pins $top_scan south [expr {$west_from - 2.0 - $south_step * [llength $top_scan]}] [expr {$west_from - 2.0}] {M5 M7}

set placed 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] > 0} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 42 "[expr {[llength [$block getBTerms]] - $placed}] ports of ctx_cache belong to no pin group"
}
utl::info FLW 43 [format "ctx_cache die %.2f x %.2f um, partitions %.2f x %.2f um, channels %.2f um, spine %.2f um, ends %.2f um" \
    $die_width $die_height $bank_width $bank_height $channel $spine $end]
