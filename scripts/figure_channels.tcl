set root [file normalize [file join [file dirname [info script]] ..]]
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set max_channel 12.0

proc fail {message} {
    puts "figure_channels: FAIL $message"
    exit 1
}

# PLACED TOP
set database $root/build/ctx_cache/6_final.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
}
if {![file isfile $database]} {
    fail "no database $database"
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    set bank_lef $root/build/ctx_bank/views/ctx_bank.lef
    if {[info exists ::env(BANK_LEF)] && $::env(BANK_LEF) ne ""} {
        set bank_lef $::env(BANK_LEF)
    }
    if {![file isfile $bank_lef]} {
        fail "no partition abstract $bank_lef"
    }
    read_lef $platform_lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $bank_lef
    read_def $database
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "ctx_cache"} {
    fail "$database holds no ctx_cache"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PARTITION OUTLINES
set outlines [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctx_bank"} {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        dict set outlines [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[lsort [dict keys $outlines]] ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
    fail "expected partitions u_bank0 to u_bank7, found [lsort [dict keys $outlines]]"
}

# CHANNELS
# A channel is the gap between two partitions that face each other with nothing between them. Side by
# side they form the channels of a row; one above the other they face across the spine, which the
# floorplan sizes for the top's own wires and logic, so it is shown but not held to the channel limit.
set channels 0
set widest 0.0
set misses {}
foreach west [lsort [dict keys $outlines]] {
    lassign [dict get $outlines $west] wx0 wy0 wx1 wy1
    foreach east [lsort [dict keys $outlines]] {
        lassign [dict get $outlines $east] ex0 ey0 ex1 ey1
        if {$west eq $east} {
            continue
        }
        if {$wx0 < $ex1 && $ex0 < $wx1 && $wy0 < $ey1 && $ey0 < $wy1} {
            if {$west < $east} {
                lappend misses "$west overlaps $east"
            }
            continue
        }

        set facing [expr {min($wy1, $ey1) - max($wy0, $ey0)}]
        if {$ex0 >= $wx1 && $facing > 0} {
            set between 0
            foreach other [dict keys $outlines] {
                lassign [dict get $outlines $other] ox0 oy0 ox1 oy1
                if {$other ni [list $west $east] && $ox1 > $wx1 && $ox0 < $ex0
                        && $oy0 < min($wy1, $ey1) && $oy1 > max($wy0, $ey0)} {
                    set between 1
                }
            }
            if {$between} {
                continue
            }
            set width [expr {($ex0 - $wx1) / $dbu}]
            incr channels
            set widest [expr {max($widest, $width)}]
            puts [format "figure_channels: %s to %s %.2f um wide over %.2f um" $west $east $width [expr {$facing / $dbu}]]
            if {$width > $max_channel} {
                lappend misses [format "channel from %s to %s is %.2f um, over %.0f um" $west $east $width $max_channel]
            }
        }

        set facing [expr {min($wx1, $ex1) - max($wx0, $ex0)}]
        if {$ey0 >= $wy1 && $facing > 0} {
            set between 0
            foreach other [dict keys $outlines] {
                lassign [dict get $outlines $other] ox0 oy0 ox1 oy1
                if {$other ni [list $west $east] && $oy1 > $wy1 && $oy0 < $ey0
                        && $ox0 < min($wx1, $ex1) && $ox1 > max($wx0, $ex0)} {
                    set between 1
                }
            }
            if {!$between} {
                puts [format "figure_channels: spine from %s up to %s %.2f um" $west $east [expr {($ey0 - $wy1) / $dbu}]]
            }
        }
    }
}

# RESULT
if {$channels != 6} {
    lappend misses "$channels channels between partitions side by side, expected three in each row"
}
puts [format "figure_channels: %d channels, widest %.2f um, limit %.0f um" $channels $widest $max_channel]
if {[llength $misses]} {
    foreach miss $misses {
        puts "figure_channels: FAIL $miss"
    }
    exit 1
}
puts "figure_channels: PASS"
