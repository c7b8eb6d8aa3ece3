# SPINE SECTIONS
# The spine is the band between the two rows of partitions. Section p lies between banks p and p + 4,
# over their width. Use is the length of the routing guides on a layer inside a section against the
# length of its tracks there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

set banks {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_bank$index]
    if {$inst eq "NULL"} {
        utl::error FLW 70 "no partition u_bank$index for the spine sections"
    }
    lappend banks $inst
}

set sections {}
for {set column 0} {$column < 4} {incr column} {
    set north [[lindex $banks $column] getBBox]
    set south [[lindex $banks [expr {$column + 4}]] getBBox]
    lappend sections [list [$north xMin] [$south yMax] [$north xMax] [$north yMin]]
}

set layers {M4 M6}
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    for {set section 0} {$section < 4} {incr section} {
        set used($layer_name,$section) 0.0
    }
}

foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer_name [[$guide getLayer] getName]
        if {[lsearch -exact $layers $layer_name] < 0} {
            continue
        }
        set box [$guide getBox]
        for {set section 0} {$section < 4} {incr section} {
            lassign [lindex $sections $section] x0 y0 x1 y1
            set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set used($layer_name,$section) [expr {$used($layer_name,$section) + $overlap_x}]
            }
        }
    }
}

set report [open $::env(FLOW_REPORTS)/5_1_grt.spine.rpt w]
puts $report [format "%-8s %-6s %12s %12s %8s" section layer "guides um" "tracks um" use]
for {set section 0} {$section < 4} {incr section} {
    lassign [lindex $sections $section] x0 y0 x1 y1
    foreach layer_name $layers {
        set pitch [[$tech findLayer $layer_name] getPitch]
        set tracks [expr {($y1 - $y0) / double($pitch)}]
        set capacity [expr {$tracks * ($x1 - $x0) / double($dbu)}]
        set length [expr {$used($layer_name,$section) / double($dbu)}]
        puts $report [format "%-8d %-6s %12.0f %12.0f %7.1f%%" $section $layer_name $length $capacity \
            [expr {100.0 * $length / $capacity}]]
    }
}
close $report
