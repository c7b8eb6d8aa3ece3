set root [file normalize [file join [file dirname [info script]] ..]]
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set limit_pct 35.0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "figure_slvt: FAIL $message"
    exit 1
}

# NETLISTS
set top_netlist [setting TOP_NETLIST $root/build/ctx_cache/6_final.v]
set bank_netlist [setting BANK_NETLIST $root/build/ctx_bank/6_final.v]
foreach file [list $top_netlist $bank_netlist] {
    if {![file isfile $file]} {
        fail "no netlist $file"
    }
}

# The partition is linked from its netlist, not from its abstract, so that every copy's cells are counted.
read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_lef/fakeram_256x128.lef
read_lef $platform_lef/fakeregfile_64x64.lef
read_verilog $bank_netlist
read_verilog $top_netlist
if {[catch {link_design ctx_cache} message]} {
    fail "link_design: $message"
}

# COUNT
# Taps, fillers and decaps are physical only and the SRAMs are macros, so neither counts as a cell.
set block [ord::get_db_block]
set cells [dict create top 0 bank 0]
set slvt [dict create top 0 bank 0]
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set level top
    if {[regexp {^u_bank([0-9]+)/} [$inst getName] -> index]} {
        set level bank
        dict incr banks $index
    }
    dict incr cells $level
    if {[string match *_SL [$master getName]]} {
        dict incr slvt $level
    }
}

if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    fail "expected partitions u_bank0 to u_bank7, found [lsort -integer [dict keys $banks]]"
}
if {[dict get $cells top] == 0 || [dict get $cells bank] == 0} {
    fail "no cells counted at one level (top [dict get $cells top], partitions [dict get $cells bank])"
}

# RESULT
set total [expr {[dict get $cells top] + [dict get $cells bank]}]
set total_slvt [expr {[dict get $slvt top] + [dict get $slvt bank]}]
set share [expr {100.0 * $total_slvt / $total}]
puts [format "figure_slvt: top %d cells, %d SLVT (%.1f%%)" [dict get $cells top] [dict get $slvt top] \
    [expr {100.0 * [dict get $slvt top] / [dict get $cells top]}]]
puts [format "figure_slvt: partitions 8 x %d cells, %d SLVT (%.1f%%)" [dict get $banks 0] [dict get $slvt bank] \
    [expr {100.0 * [dict get $slvt bank] / [dict get $cells bank]}]]
puts [format "figure_slvt: flat %d cells, %d SLVT, share %.2f%%, limit %.0f%%" $total $total_slvt $share $limit_pct]
if {$share > $limit_pct} {
    fail [format "SLVT share %.2f%% is over %.0f%%" $share $limit_pct]
}
puts "figure_slvt: PASS"
