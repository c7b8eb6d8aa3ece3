# PINS WITHOUT ACCESS
# Read by eco_fix_route.tcl. The router can stop on a pin of an unchanged cell that it finds no access point to
# (DRT-1231), where a changed cell now stands beside it. The pin's net then loses its wires before the route, so
# that the router reaches the pin afresh. The file: one pin a line, as the router's message names it (the
# instance's stored name, escapes kept, '/', the pin); blank lines and lines from a '#' on are left out.
proc access_pins_read {path} {
    if {![file exists $path]} {
        utl::error FLW 181 "the access pins' file $path is missing"
    }
    set handle [open $path]
    set pins {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[regexp {\s} $line] || ![regexp {^(.+)/([^/]+)$} $line]} {
            utl::error FLW 182 "the access pins' file $path has a line that is not one instance/pin name: $line"
        }
        lappend pins $line
    }
    close $handle
    return $pins
}

# Takes up the wires of each listed pin's net and returns the count of nets that lost them. A pin that the block
# does not have, or that has no net, stops the stage.
proc access_pins_unroute {block pins} {
    set taken 0
    foreach pin $pins {
        regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 183 "no instance $inst_name for the listed pin $pin"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 183 "the listed pin $pin has no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
        utl::info FLW 184 "[$net getName] loses its wires for the listed pin $pin"
    }
    return $taken
}
