set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/asap7

# MACROS BY QUERY
set data_rams [dict create]
set tag_ram ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {g_ram\\?\[([0-9])\\?\]} [$inst getName] -> beat]} {
        dict set data_rams $beat $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        set tag_ram $inst
    }
}
if {[dict size $data_rams] != 4 || $tag_ram eq ""} {
    utl::error FLW 10 "ctx_bank needs four fakeram_256x128 named g_ram\[0..3\] and one fakeregfile_64x64,\
        found [dict size $data_rams] and [llength $tag_ram]"
}

set ram_master [[dict get $data_rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set tag_master [$tag_ram getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# CELL AREA AFTER SCAN
# Each plain flop is counted as the scan flop that replaces it before placement, so the start is
# 53% with scan already in. Buffers are left out, since placement removes synthesis's buffers and
# inserts its own.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match BUF* [$master getName]]} {
        continue
    }
    set twin [regsub {^DFF(H|L)QN?(x[0-9]+)} [$master getName] {SDF\1\2}]
    if {$twin ne [$master getName]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[$twin_master getWidth] * double([$twin_master getHeight]) / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# CORE AND DIE
# The core is as tall as a data SRAM plus the register band along the spine edge, and as wide
# as the starting utilization asks.
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set site_width 0.054
set row_height 0.270
set band_height 20.0
set margin 1.08

set core_height [expr {ceil(($ram_height + $band_height) / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width / 2) * 2 * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

utl::info FLW 11 [format "ctx_bank cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# DATA SRAMS
# Two facing pairs along the far (south) edge, so every M4 pin edge faces a channel of logic:
# SRAM 0 mirrored at the west edge, SRAM 1 across the first channel, SRAM 2 back to back with
# it, SRAM 3 at the east edge across the second channel.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set channel [expr {($core_width - 4 * $ram_width) / 2}]

set ram_x [list $core_x0 \
    [expr {$core_x0 + $ram_width + $channel}] \
    [expr {$core_x0 + 2 * $ram_width + $channel}] \
    [expr {$core_x1 - $ram_width}]]
set ram_orient {MY R0 MY R0}
foreach beat {0 1 2 3} {
    place_macro -macro_name [[dict get $data_rams $beat] getName] \
        -location [list [lindex $ram_x $beat] $core_y0] \
        -orientation [lindex $ram_orient $beat]
}

# TAG SRAM
# Upright at the spine end of the first channel with its pins east, toward the lock table.
# Its back keeps a row segment wide enough for taps beside the pins of SRAM 0, with two sites to
# spare for the rounding of the cut rows to the site grid. The height is rounded down to the M4
# pitch, since place_macro would round it up and out of the core.
set halo 2.0
set min_row 14.0
set tag_x [expr {$core_x0 + $ram_width + $min_row + 2 * $halo + 2 * $site_width}]
set m4_pitch 0.048
set tag_y [expr {floor(($core_y1 - $tag_height) / $m4_pitch) * $m4_pitch}]
place_macro -macro_name [$tag_ram getName] -location [list $tag_x $tag_y] -orientation MY

# HALOS
# Each halo is also a placement blockage, since global placement sees blockages but not halos.
# SRAMs 1 and 2 stand back to back, so any sliver that the track snap leaves between them is covered.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $data_rams] [list $tag_ram]] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# ROWS AND TAPS
# Rows are cut at the halos. The macros stand flush with the core edges or 14 um or more apart, so
# every row segment is wide enough for its taps.
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP" && $tap_master eq ""} {
            set tap_master [$master getName]
        }
    }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Every port is on the north (spine) edge, on the vertical layers M3 and M5 in turn. The request
# lane enters over the first channel and the tag SRAM, where the input queue and lock table sit;
# responses and miss messages leave over the second channel. The clock is at the centre.
proc place_edge_pins {pins x0 x1 y} {
    set count [llength $pins]
    set step [expr {($x1 - $x0) / max($count, 1)}]
    set index 0
    foreach pin $pins {
        set layer [lindex {M3 M5} [expr {$index % 2}]]
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
        set x [expr {$x0 + ($index + 0.5) * $step}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width 0.288] \
            -force_to_die_boundary
        incr index
    }
}

suppress_message PPL 70
set groups [dict create req {} rsp {} miss {} west_centre {} east_centre {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        req_* { dict lappend groups req $name }
        rsp_* { dict lappend groups rsp $name }
        miss_* { dict lappend groups miss $name }
        scan_out* { dict lappend groups east_centre $name }
        scan_* - rst_n { dict lappend groups west_centre $name }
        clk { }
        default { utl::error FLW 12 "port $name belongs to no pin group of ctx_bank" }
    }
}
foreach group [dict keys $groups] {
    dict set groups $group [lsort -dictionary [dict get $groups $group]]
}

set centre [expr {$die_width / 2}]
set edge_y $die_height
set pin_pitch 0.288
set tag_east [expr {$tag_x + $tag_width + $halo}]
set west_centre_x0 [expr {$centre - $pin_pitch * ([llength [dict get $groups west_centre]] + 1)}]
set east_centre_x1 [expr {$centre + $pin_pitch * ([llength [dict get $groups east_centre]] + 1)}]
set rsp_count [llength [dict get $groups rsp]]
set miss_count [llength [dict get $groups miss]]
set rsp_x1 [expr {$east_centre_x1 + ($core_x1 - $halo - $east_centre_x1) * $rsp_count / double($rsp_count + $miss_count)}]

place_edge_pins [dict get $groups req] $tag_east $west_centre_x0 $edge_y
place_edge_pins [dict get $groups west_centre] $west_centre_x0 [expr {$centre - $pin_pitch / 2}] $edge_y
place_pin -pin_name clk -layer M5 -location [list $centre $edge_y] -pin_size {0.024 0.288} -force_to_die_boundary
place_edge_pins [dict get $groups east_centre] [expr {$centre + $pin_pitch / 2}] $east_centre_x1 $edge_y
place_edge_pins [dict get $groups rsp] $east_centre_x1 $rsp_x1 $edge_y
place_edge_pins [dict get $groups miss] $rsp_x1 [expr {$core_x1 - $halo}] $edge_y

utl::info FLW 13 [format "ctx_bank channels %.2f um, %d pins on the north edge" $channel [llength [$block getBTerms]]]
