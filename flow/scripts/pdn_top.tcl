set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION CENTRES
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctx_bank"} {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set centres [lsort -integer -unique $centres]
set partition_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]

# CORE GRID
# M1 to M6 as in the partitions for the spine and the ends. M7 crosses the partitions and meets
# their M6 pins; M8 and M9 spread the bump current. The deck wants 45 nm between V6 cuts and wider
# spacing of V8 cuts than pdngen draws, hence the cut pitches.
# The drop analysis draws a partition's whole current where its M6 supply pins cross its centre
# line. So M7 repeats with the partitions, 17 straps to a partition pitch, with a VSS and VDD pair
# astride every centre line, and M8 is nearly twice as dense as M9 to carry the bump current across.
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch [expr {$partition_pitch / 17 / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_x [expr {[lindex $centres 0] / double($dbu) - ($m7_width + $m7_spacing) / 2}]
set m7_offset [expr {fmod($pair_x - $core_x0, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [format %.3f $m7_pitch] \
    -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions bring VDD and VSS out as M6 straps; the top's M7 straps drop onto them. The halo
# is half the 2 um placement halo. At 2 um the ground rail of the spine's lowest row, 64 nm from the
# halo's edge, got no via stack over the partitions' width.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ctx_bank -orient {R0 MX MY R180} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# BUMPS
# Each rail's bumps stand on a 50 um grid, the two rails offset by half a pitch both ways. A bump
# is modelled as points on its net's M9 straps under a 16 um pad, every 4 um, since one point a
# bump overstates the drop in the thin M9. The list is the sign-off's power.sources.
set bump_pitch 50.0
set pad 16.0
set point_step 4.0
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} offset {0.0 25.0} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
                    [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
    }
    for {set bump_y [expr {$bump_pitch / 2 + $offset}]} {$bump_y < $die_y1 - $pad / 2} {set bump_y [expr {$bump_y + $bump_pitch}]} {
        for {set bump_x [expr {$bump_pitch / 2 + $offset}]} {$bump_x < $die_x1 - $pad / 2} {set bump_x [expr {$bump_x + $bump_pitch}]} {
            set points 0
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                set x [expr {($x0 + $x1) / 2}]
                if {abs($x - $bump_x) > $pad / 2} {
                    continue
                }
                for {set y [expr {$bump_y - $pad / 2}]} {$y <= $bump_y + $pad / 2} {set y [expr {$y + $point_step}]} {
                    if {$y >= $y0 && $y <= $y1} {
                        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $y]
                        incr points
                    }
                }
            }
            if {$points == 0} {
                utl::error FLW 50 "the $net_name bump at ($bump_x, $bump_y) has no M9 strap under it"
            }
            dict incr bump_count $net_name
        }
    }
}

set source_file [file join $::env(FLOW_REPORTS) power_sources.toml]
file mkdir $::env(FLOW_REPORTS)
set stream [open $source_file w]
puts $stream "# Written by flow/scripts/pdn_top.tcl: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps,\
    $bump_pitch um apart on each rail, each as points on its M9 straps under a $pad um pad."
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
    puts $stream "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $stream
utl::info FLW 51 "power sources: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps,\
    [llength [dict get $sources VDD]] and [llength [dict get $sources VSS]] points, in $source_file"

# SUPPLY CONNECTIONS
# An unconnected supply stops the stage here.
check_power_grid -net VDD
check_power_grid -net VSS
