set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set max_insertion 595.0
set max_skew 100.0
set misses {}
set session "$mode $corner"

file mkdir $reports
set summary [open $reports/${mode}_$corner.txt w]

proc note {line} {
    puts $::summary $line
    flush $::summary
    puts "flat_timing $::session: $line"
}

proc miss {line} {
    lappend ::misses $line
    note "FAIL $line"
}

proc stop {line} {
    miss $line
    close $::summary
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
set top_netlist [setting TOP_NETLIST $root/build/ctx_cache/6_final.v]
set bank_netlist [setting BANK_NETLIST $root/build/ctx_bank/6_final.v]
set top_spef [setting TOP_SPEF $root/build/ctx_cache/6_final.spef]
set bank_spef [setting BANK_SPEF $root/build/ctx_bank/6_final.spef]
set sdc_file $root/constraints/ctx_cache_$mode.sdc
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc_file] {
    if {![file isfile $file]} {
        stop "no input $file"
    }
}
note "netlists $top_netlist $bank_netlist"
note "parasitics $top_spef, $bank_spef for each partition"

# LIBRARIES
# One corner a session: with several loaded, latencies and clock-to-output mix the corners.
# The SRAMs have only a typical view, derated below as in the partition's own constraints.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# DESIGN
# Taps, fillers and decaps have no timing view and stay black boxes. Any other missing cell stops the run.
read_verilog $bank_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set link_error [catch {link_design ctx_cache} link_result]
set link_messages [sta::redirect_string_end]
if {$link_error} {
    stop "link_design ctx_cache: $link_result"
}
set black_boxes {}
foreach {line cell} [regexp -all -inline {module (\S+) not found} $link_messages] {
    lappend black_boxes $cell
    if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$} $cell]} {
        miss "cell $cell has no timing view"
    }
}
note "cells without a timing view: [lsort -unique $black_boxes]"
set partition_names {}
foreach partition [get_cells -quiet u_bank*] {
    if {[get_property $partition ref_name] eq "ctx_bank"} {
        lappend partition_names [get_full_name $partition]
    }
}
set partition_names [lsort $partition_names]
if {$partition_names ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
    stop "expected ctx_bank partitions u_bank0 to u_bank7, found $partition_names"
}

# PARASITICS
read_spef $top_spef
foreach partition $partition_names {
    read_spef -path $partition $bank_spef
}
# Drivers without a load have no parasitics in any extraction, so only loaded ones count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "unreadable parasitic annotation report: [string range $annotation 0 200]"
}
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [get_pins -quiet -filter "direction == input" -of_objects $net]
    }
    if {[llength $loads]} {
        lappend missing $name
    }
}
note "drivers without parasitics $unannotated, [llength $missing] of them with loads, partially annotated $partial"
if {[llength $missing] || $partial > 0} {
    miss "[llength $missing] loaded drivers without parasitics ([lrange $missing 0 4]), $partial with part of them"
}

# CONSTRAINTS
# The top's constraints time the whole block, with port budgets from the mean arrival at every register
# of both levels. A name that matches nothing stops the run.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc_file} sdc_result]
set sdc_messages [sta::redirect_string_end]
if {$sdc_error} {
    stop "read_sdc $sdc_file: $sdc_result"
}
if {[regexp {Warning[^\n]*not found[^\n]*} $sdc_messages unmatched]} {
    stop "$sdc_file: $unmatched"
}
note [format "clock clk period %g ps" [get_property [get_clocks clk] period]]
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# DETAILED REPORTS
set details $reports/${mode}_${corner}_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $details
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $details

# OVERALL SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_tns [total_negative_slack -min]
note [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
note [format "hold worst %.1f ps, TNS %.1f ps" $hold_worst $hold_tns]
if {$setup_wns < 0} {
    miss [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_worst < 0} {
    miss [format "hold slack %.1f ps" $hold_worst]
}

# PATHS ACROSS THE PARTITION BOUNDARY
# Every path through a partition pin starts in one level and ends in the other.
proc level {name} {
    if {[regexp {^(u_bank[0-7])/} $name -> partition]} {
        return $partition
    }
    return top
}

set boundary [get_pins -quiet -filter "name != clk" u_bank*/*]
if {![llength $boundary]} {
    stop "no partition pins found"
}
note "[llength $boundary] partition pins besides the clocks"

foreach {check delay} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $boundary -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    set text [sta::redirect_string_end]
    set stream [open $details a]
    puts $stream "\n$check paths across the partition boundary\n$text"
    close $stream
    set worst {}
    foreach path [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
        if {![regexp {^(\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end]
                || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
            stop "$check across the boundary: unreadable path in report_checks: [string range $path 0 200]"
        }
        if {![llength $worst] || $slack < [lindex $worst 2]} {
            set worst [list $start $end $slack]
        }
    }
    if {![llength $worst]} {
        stop "$check across the boundary: no path in report_checks: [string range $text 0 200]"
    }
    lassign $worst start end slack
    note [format "%s across the boundary: slack %.1f ps, %s (%s) to %s (%s)" $check $slack \
        $start [level $start] $end [level $end]]
    if {[level $start] eq [level $end]} {
        miss "$check across the boundary: the worst path starts and ends in [level $start]"
    }
}

# INSERTION DELAY AND SKEW
# Judged in the functional mode at SS. Every register clock pin and SRAM clock pin of both levels on clk
# is a sink. Skew is the latest late arrival less the earliest early arrival, with the early and late
# difference of the trunk that every sink shares taken back, as path pessimism removal would.
if {$mode eq "func"} {
    set clock [get_clocks clk]
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $memory] {
            if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }

    set counts [dict create top 0 partitions 0]
    set latest ""
    set earliest ""
    set mean 0.0
    dict for {name pin} $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            stop "clock pin $name has no arrival ($late, $early)"
        }
        dict incr counts [expr {[level $name] eq "top" ? "top" : "partitions"}]
        if {$latest eq "" || $late > [lindex $latest 1]} {
            set latest [list $name $late]
        }
        if {$earliest eq "" || $early < [lindex $earliest 1]} {
            set earliest [list $name $early]
        }
        set mean [expr {$mean + ($late + $early) / 2.0}]
    }
    if {[dict get $counts top] == 0 || [dict get $counts partitions] == 0} {
        stop "clock sinks: [dict get $counts top] at the top, [dict get $counts partitions] in the partitions"
    }
    set mean [expr {$mean / [dict size $sinks]}]

    set trunk ""
    set net [get_nets clk]
    while {1} {
        set loads [get_pins -quiet -filter "direction == input" -of_objects $net]
        if {[llength $loads] != 1} {
            break
        }
        set outputs [get_pins -quiet -filter "direction == output" -of_objects [get_cells -of_objects $loads]]
        if {[llength $outputs] != 1} {
            break
        }
        set trunk [lindex $outputs 0]
        set net [get_nets -of_objects $trunk]
    }
    set trunk_name clk
    set trunk_credit 0.0
    if {$trunk ne ""} {
        set trunk_name [get_full_name $trunk]
        set trunk_credit [expr {[get_property $trunk arrival_max_rise] - [get_property $trunk arrival_min_rise]}]
    }
    set insertion [lindex $latest 1]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1] - $trunk_credit}]

    note [format "clock sinks %d at the top, %d in the partitions" [dict get $counts top] [dict get $counts partitions]]
    note [format "insertion %.1f ps at %s, limit %.0f ps" $insertion [lindex $latest 0] $max_insertion]
    note [format "earliest %.1f ps at %s, mean %.1f ps" [lindex $earliest 1] [lindex $earliest 0] $mean]
    note [format "skew %.1f ps (trunk to %s shared, %.1f ps taken back), limit %.0f ps" \
        $skew $trunk_name $trunk_credit $max_skew]
    report_clock_latency -clocks $clock -digits 1 >> $details
    if {$corner eq "SS" && $insertion > $max_insertion} {
        miss [format "insertion %.1f ps is over %.0f ps" $insertion $max_insertion]
    }
    if {$corner eq "SS" && $skew > $max_skew} {
        miss [format "skew %.1f ps is over %.0f ps" $skew $max_skew]
    }
}

# RESULT
if {[llength $misses]} {
    note "FAIL, [llength $misses] findings"
    close $summary
    exit 1
}
note "PASS"
close $summary
