# FLAT SKEW ON THE ROUTED WIRES
# Flat skew is the latest late arrival over both levels less the earliest early arrival. On the global route
# estimate of top_grt_16 it read 108.0 ps at SS against 100 ps: the pin balancing had left u_bank2 and u_bank6 one
# delay step later than the others (307.5 ps against about 294 ps), so a partition SRAM clock was latest at
# 527.9 ps while the top's latest register stood at 508.6 ps, and the top's earliest registers, on small leaves
# next to their gates, arrived at about 406 ps early. On the extracted wires this step first takes delay buffers
# from in front of any partition pin whose partition lands later than the top's latest register by more than half
# a step, and then puts delay buffers in front of each leaf whose earliest register arrives more than the goal
# before the latest pin of either level, as far as the leaf's own latest register allows. A partition lands at its
# pin's arrival plus the clock tree path of its slow view and the tree stage's 19 ps allowance, as at global route.
# It needs the extracted parasitics read, the incremental global route started, and the bank views' directory in
# bank_views.
set clock_goal 90.0
set clock_step 13.0
set clock_block [ord::get_db_block]
set clock_dbu [$clock_block getDbUnitsPerMicron]

set view [open $bank_views/ctx_bank_SS.lib]
set view_text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text -> clock_bank_latency]} {
    utl::error FLW 95 "no max_clock_tree_path on clk in ctx_bank_SS.lib"
}
set clock_bank_latency [expr {$clock_bank_latency + 19.0}]

# The late arrival at SS is the latest over the loaded corners. The early one at SS is taken, as the tree stage
# takes it, as the late one scaled by the derates (0.95 / 1.05): with several corners loaded, arrival_min_rise is
# the fast corner's. On the top_grt_16 trial pin with the slow corner alone, the SS early arrival read 407.7 ps
# against 422.3 ps by the scaling, so the step's early figures read later than flat timing's.
set clock_early_scale [expr {0.95 / 1.05}]

proc clock_arrival {iterm kind} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set late [get_property $pin arrival_max_rise]
    return [expr {$kind eq "late" ? $late : $late * $::clock_early_scale}]
}

proc clock_sinks {} {
    set bank_pins {}
    set top_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                    lappend bank_pins $iterm
                }
            }
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
            set clock_pin [$inst findITerm CLK]
            if {[$clock_pin getNet] ne "NULL" && [[$clock_pin getNet] getSigType] eq "CLOCK"
                && [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq "clk"} {
                lappend top_pins $clock_pin
            }
        }
    }
    return [list $bank_pins $top_pins]
}

proc clock_extremes {} {
    lassign [clock_sinks] bank_pins top_pins
    set bank_latest [tcl::mathfunc::max {*}[lmap iterm $bank_pins {clock_arrival $iterm late}]]
    set top_latest [tcl::mathfunc::max {*}[lmap iterm $top_pins {clock_arrival $iterm late}]]
    set top_earliest [tcl::mathfunc::min {*}[lmap iterm $top_pins {clock_arrival $iterm early}]]
    set trunk [get_property [get_pins clk_trunk_1/Y] arrival_max_rise]
    set credit [expr {$trunk * (1.0 - $::clock_early_scale)}]
    set latest [expr {max($bank_latest + $::clock_bank_latency, $top_latest)}]
    return [list $bank_latest $top_latest $top_earliest $credit [expr {$latest - $top_earliest - $credit}]]
}

proc clock_figures {label} {
    lassign [clock_extremes] bank_latest top_latest top_earliest credit skew
    utl::info FLW 96 [format "%s: latest partition pin %.1f ps (partition %.1f ps), top's latest register %.1f ps,\
        top's earliest %.1f ps early, %.1f ps shared, skew about %.1f ps at SS" $label $bank_latest \
        [expr {$bank_latest + $::clock_bank_latency}] $top_latest $top_earliest $credit $skew]
}

clock_figures "before the clock step"

# PARTITION PINS
lassign [clock_sinks] bank_pins top_pins
set top_latest [tcl::mathfunc::max {*}[lmap iterm $top_pins {clock_arrival $iterm late}]]
set removed {}
foreach iterm $bank_pins {
    set bank [[$iterm getInst] getName]
    set over [expr {[clock_arrival $iterm late] + $clock_bank_latency - $top_latest}]
    set count [expr {int($over / $clock_step + 0.5)}]
    set delays [lsort -dictionary [lmap inst [$clock_block getInsts] {
        expr {[string match clk_pin_delay_${bank}_* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set count [expr {min($count, [llength $delays])}]
    if {$count > 0} {
        lappend removed {*}[lrange $delays end-[expr {$count - 1}] end]
    }
}
# The buffers are taken out by hand: each load of the buffer's output net joins its input net, and the buffer and
# its output net are destroyed. remove_buffers, with the incremental global route started, merges the two nets'
# global routes at the buffer and stopped on this top's routed database with GRT-0703 (no segment that connects to
# the pin position) on two of nine buffers (clk_pin_delay_u_bank1_242022 and clk_pin_delay_u_bank6_242039, in a
# trial on top_route_05). Done by hand, the input net is marked changed, and the incremental route gives it new
# guides; the ECO routes every net again on its guides.
proc clock_bypass {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 176 "no instance $name to take out"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
        utl::error FLW 177 "$name is not a buffer between two nets of the block"
    }
    set loads [lmap iterm [$out_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm $loads {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    foreach iterm $loads {
        $iterm connect $in_net
    }
    return [llength $loads]
}
foreach name $removed {
    clock_bypass $name
}
utl::info FLW 97 "[llength $removed] delay buffers taken from in front of the partition pins: $removed"

# EARLY LEAVES
lassign [clock_extremes] bank_latest top_latest top_earliest credit skew
set latest [expr {max($bank_latest + $clock_bank_latency, $top_latest)}]
set floor [expr {$latest - $clock_goal - $credit}]
lassign [clock_sinks] bank_pins top_pins
set leaves [dict create]
foreach iterm $top_pins {
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
set delay_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_SL] 0]
set leaf_count 0
set leaf_buffers 0
dict for {name iterms} $leaves {
    set early [tcl::mathfunc::min {*}[lmap iterm $iterms {clock_arrival $iterm early}]]
    set late [tcl::mathfunc::max {*}[lmap iterm $iterms {clock_arrival $iterm late}]]
    if {$early >= $floor} {
        continue
    }
    set count [expr {int(ceil(($floor - $early) / ($clock_step * 0.95)))}]
    set count [expr {min($count, int(($latest - $late) / $clock_step))}]
    if {$count <= 0} {
        continue
    }
    # In front of the leaf buffer where there is one, else in front of the registers on the gate's net
    set net [[lindex $iterms 0] getNet]
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set anchor [$driver findITerm A]
        set load_pins [get_pins [$driver getName]/A]
    } else {
        set anchor [lindex $iterms 0]
        set load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}]
    }
    lassign [$anchor getAvgXY] found x y
    # insert_buffer adds a number to the names it is given, so each new net is found at the load pin.
    for {set index 0} {$index < $count} {incr index} {
        set buffer clk_leaf_delay_${leaf_count}_$index
        insert_buffer -buffer_cell $delay_cell -net [get_nets [[$anchor getNet] getName]] -load_pins $load_pins \
            -location [list [expr {$x / double($clock_dbu)}] [expr {$y / double($clock_dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        [$anchor getNet] setSigType CLOCK
    }
    incr leaf_count
    incr leaf_buffers $count
}
utl::info FLW 98 [format "%d delay buffers in front of %d early leaves, floor %.1f ps early" $leaf_buffers $leaf_count $floor]
clock_figures "after the clock step, with the changed nets unannotated until they are routed"
