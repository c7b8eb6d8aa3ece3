set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl
source $scripts/eco_b0_procs.tcl

# SECOND TOP ECO ON THE ROUTED DATABASE
# The ECO's full route on guides (eco_route.tcl) gave the south-edge port nets straight routes on M7, which took out
# the wire delay that the first repair had counted on: the final report of top_eco_05 read hold -21.2 ps at FF from
# axi_rdata[6] into the miss queue's slot data, and setup -17.1 ps at SS on the transmit port's valid into a column's
# avoid register, and flat skew 107.5 ps at SS, where the full route's wires differ from the extracted ones that
# the first repair read. This stage repairs them on the routed database's own extraction, legalises the new and
# resized cells with the others locked, and leaves the changed nets unrouted for eco_fix_route.tcl.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20

# EXTRACTED PARASITICS
# Written by extract.tcl in a session of its own; each corner reads it.
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
proc eco_figures {} {
    return [format "setup SS %.1f ps, hold SS %.1f ps, hold TT %.1f ps, hold FF %.1f ps, slew violations %d" \
        [sta::worst_slack -scene SS -max] [sta::worst_slack -scene SS -min] [sta::worst_slack -scene TT -min] \
        [sta::worst_slack -scene FF -min] [sta::max_slew_violation_count]]
}
utl::info FLW 140 "before the second top ECO: [eco_figures]"

set block [ord::get_db_block]
remove_fillers
set cells_before [b0_cell_state $block]
set nets_before [b0_net_state $block]
global_route -start_incremental
detailed_placement

# CLOCK
# Flat timing on top_eco_05 read skew 107.5 ps at SS: the stage output registers earliest at 396.0 ps, a column's
# block copy latest at 515.3 ps, 11.8 ps of the shared trunk taken back. The first ECO's clock step
# (eco_top_clock.tcl) scales the late arrival to an early one, which on top_eco_05's database read the earliest
# register at 414.2 ps, 18 ps later than flat timing; run again there, it added one buffer. This step reads each
# register's early and late arrival at SS from report_arrival -scene SS, which gave 396.0 ps for the same register
# there, and puts delay buffers in front of each leaf whose earliest register arrives more than the goal before the
# latest one, as far as the leaf's own latest register allows. The partitions' registers are not read here: on top_eco_05 the latest over both levels
# was a top register, and flat timing judges the result.
set clock_goal 92.0
set clock_step 13.0
set clock_dbu [$block getDbUnitsPerMicron]
proc ss_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene SS $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        utl::error FLW 144 "no SS arrival of clk at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}
set leaves [dict create]
set arrivals [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} {
        continue
    }
    dict lappend leaves [$net getName] $clock_pin
    dict set arrivals [$inst getName] [ss_arrival $pin]
}
set top_latest [tcl::mathfunc::max {*}[lmap {name arrival} $arrivals {lindex $arrival 1}]]
set top_earliest [tcl::mathfunc::min {*}[lmap {name arrival} $arrivals {lindex $arrival 0}]]
lassign [ss_arrival [get_pins clk_trunk_1/Y]] trunk_early trunk_late
set credit [expr {$trunk_late - $trunk_early}]
set floor [expr {$top_latest - $credit - $clock_goal}]
utl::info FLW 145 [format "before the clock step: top registers %.1f to %.1f ps at SS, %.1f ps shared, skew %.1f ps,\
    floor %.1f ps" $top_earliest $top_latest $credit [expr {$top_latest - $top_earliest - $credit}] $floor]
set delay_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_SL] 0]
set leaf_count 0
set leaf_buffers 0
dict for {name iterms} $leaves {
    set early [tcl::mathfunc::min {*}[lmap iterm $iterms {lindex [dict get $arrivals [[$iterm getInst] getName]] 0}]]
    set late [tcl::mathfunc::max {*}[lmap iterm $iterms {lindex [dict get $arrivals [[$iterm getInst] getName]] 1}]]
    if {$early >= $floor} {
        continue
    }
    set count [expr {int(ceil(($floor - $early) / ($clock_step * 0.9)))}]
    set count [expr {min($count, int(($top_latest - $late) / $clock_step))}]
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
    for {set index 0} {$index < $count} {incr index} {
        set buffer clk_fix_delay_${leaf_count}_$index
        insert_buffer -buffer_cell $delay_cell -net [get_nets [[$anchor getNet] getName]] -load_pins $load_pins \
            -location [list [expr {$x / double($clock_dbu)}] [expr {$y / double($clock_dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        [$anchor getNet] setSigType CLOCK
    }
    incr leaf_count
    incr leaf_buffers $count
}
utl::info FLW 146 [format "%d delay buffers in front of %d early leaves" $leaf_buffers $leaf_count]

# REPAIR
# Slew first, then hold with a 5 ps margin and at most 1% of the cells in buffers, then setup by sizing and Vt
# before buffers, with a 5 ps margin. Gate cloning and buffer removal stay off, as in the first repair.
repair_design {*}$repair_margins
utl::info FLW 141 "after the slew repair: [eco_figures]"
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -max_iterations 200 -verbose
repair_timing -setup -setup_margin 5 -sequence "sizeup,vt_swap,buffer" -repair_tns 100 -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -verbose
b0_legalise $block $cells_before
set changed_cells [b0_changes $block $cells_before]
utl::info FLW 142 "after the second repair, on extracted and estimated parasitics: [eco_figures]"
set repair_report [open $reports/5_4_fix.repair.rpt w]
puts $repair_report "# Written by flow/scripts/eco_fix_top.tcl after the repair, on extracted and estimated parasitics"
puts $repair_report [eco_figures]
close $repair_report
foreach {scene kind} {SS max SS min FF min} {
    report_checks -path_delay $kind -scenes $scene -group_path_count 5 -format end >> $reports/5_4_fix.repair.rpt
}
report_check_types -max_slew -max_capacitance -violators >> $reports/5_4_fix.repair.rpt

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $reports/5_4_fix.congestion.rpt
b0_unroute_changed $block $nets_before $changed_cells [dict create]
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db [file rootname $::env(FLOW_OUTPUT)]_unrouted.odb
