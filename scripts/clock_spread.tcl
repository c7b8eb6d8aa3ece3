# CLOCK SPREAD OF ONE LEVEL
# Latest arrival at SS, with the 5% late derate, at every register and SRAM clock pin of a level, from its
# final netlist and extracted parasitics. Without the early derate on the other side this is the spread
# that the tree itself leaves, the figure that the specification shares out as 30 ps inside a partition.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_CORNERS) SS
set ::env(FLOW_INPUT) $::env(CLOCK_NETLIST)
if {![file isfile $::env(CLOCK_NETLIST)]} {
    puts "clock_spread: FAIL no netlist $::env(CLOCK_NETLIST)"
    exit 1
}
set ::clock_tree_built 1
source $root/flow/scripts/setup.tcl
if {![file isfile $::env(CLOCK_SPEF)]} {
    puts "clock_spread: FAIL no parasitics $::env(CLOCK_SPEF)"
    exit 1
}
read_spef $::env(CLOCK_SPEF)

set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"
                             || ([string match *DF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")}]
        if {[$iterm getNet] eq "NULL" || !$clock_pin} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
if {[llength $arrivals] == 0} {
    puts "clock_spread: FAIL no clock pins found"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
puts [format "clock_spread: %d clock pins, earliest %.1f ps at %s" [llength $arrivals] $earliest $earliest_pin]
puts [format "clock_spread: latest %.1f ps at %s" $latest $latest_pin]
puts [format "clock_spread: insertion %.1f ps (share %.0f ps), spread %.1f ps (share %.0f ps)" \
    $latest $::env(CLOCK_INSERTION) [expr {$latest - $earliest}] $::env(CLOCK_SPREAD)]
if {$latest > $::env(CLOCK_INSERTION) || $latest - $earliest > $::env(CLOCK_SPREAD)} {
    puts "clock_spread: FAIL"
    exit 1
}
puts "clock_spread: PASS"
