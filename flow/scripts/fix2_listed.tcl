# THIRD TOP ECO'S LISTED NETS
# Read by eco_fix2_top.tcl, which routes the listed nets again round V1 obstructions, and by eco_fix2_route.tcl,
# which removes the obstructions after routing and stops if nets were listed and none is found.
# The listed nets' file: one net a line; blank lines and lines from a '#' on are left out.
proc fix2_listed_nets {path} {
    if {![file exists $path]} {
        utl::error FLW 173 "the listed nets' file $path is missing"
    }
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 1} {
            utl::error FLW 174 "the listed nets' file $path has a line with more than one name: $line"
        }
        lappend names $line
    }
    close $handle
    return $names
}
