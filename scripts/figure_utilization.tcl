set root [file normalize [file join [file dirname [info script]] ..]]
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set target_pct 53.0
set tolerance_pct 1.0

proc fail {message} {
    puts "figure_utilization: FAIL $message"
    exit 1
}

# FLOORPLAN OF THE PARTITION
set database $root/build/ctx_bank/2_1_floorplan.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
}
if {![file isfile $database]} {
    fail "no floorplan $database"
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform_lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_lef/fakeram_256x128.lef
    read_lef $platform_lef/fakeregfile_64x64.lef
    read_def $database
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "ctx_bank"} {
    fail "$database holds no ctx_bank"
}
set dbu [$block getDbUnitsPerMicron]

# AREA AT THE START
# Counted as the floorplan sized the core: every plain flop as the scan flop that replaces it in
# placement, synthesis buffers left out since placement replaces them, taps and fillers left out.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        incr macro_count
        continue
    }
    if {[string match BUF* [$master getName]]} {
        continue
    }
    set twin [regsub {^DFF(H|L)QN?(x[0-9]+)} [$master getName] {SDF\1\2}]
    if {$twin ne [$master getName]} {
        set master [[ord::get_db] findMaster $twin]
        if {$master eq "NULL"} {
            fail "no scan flop $twin"
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr cell_count
}
if {$cell_count == 0 || $macro_count != 5} {
    fail "expected cells and five SRAMs, found $cell_count cells and $macro_count macros"
}

# RESULT
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "figure_utilization: %d cells %.0f um2 with scan, %d SRAMs %.0f um2, core %.2f x %.2f um" \
    $cell_count $cell_area $macro_count $macro_area $core_width $core_height]
puts [format "figure_utilization: starting utilization %.2f%%, target %.0f%% +- %.0f" $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
    fail [format "starting utilization %.2f%% is outside %.0f +- %.0f%%" $utilization $target_pct $tolerance_pct]
}
puts "figure_utilization: PASS"
