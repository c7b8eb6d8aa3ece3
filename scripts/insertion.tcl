# INSERTION DELAY OF ONE LEVEL
# Latest arrival at SS, with the 5% late derate, at every register and SRAM clock pin of a level (and, at the
# top, every partition's clock pin), from its database or netlist and its extracted parasitics.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_CORNERS) SS
foreach name {FLOW_INPUT FLOW_SPEF} {
    if {![file isfile $::env($name)]} {
        puts "insertion: FAIL no file $::env($name)"
        exit 1
    }
}
set ::clock_tree_built 1
source $root/flow/scripts/setup_b0.tcl
read_spef $::env(FLOW_SPEF)

set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set clock_pin [expr {[$mterm getSigType] eq "CLOCK" || ([string match *DF* [$master getName]] && [$mterm getName] eq "CLK")
                             || ([$master isBlock] && [$mterm getName] eq "clk")}]
        if {[$iterm getNet] eq "NULL" || !$clock_pin} {
            continue
        }
        set pin [get_pins [$inst getName]/[$mterm getName]]
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
if {[llength $arrivals] == 0} {
    puts "insertion: FAIL no clock pins found"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
}
lassign [lindex $arrivals end] latest latest_pin
puts [format "insertion: %s latest %.1f ps at %s, mean %.1f ps over %d clock pins" $level $latest $latest_pin \
    [expr {$sum / [llength $arrivals]}] [llength $arrivals]]
