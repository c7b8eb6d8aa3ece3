set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# ROUTING LAYERS
# The top routes to M7. The global router takes a partition whose abstract blocks M6 as a shelf when M7 is its
# top layer, and blocks M7 over it as well, so the south-edge port nets went along the die's edge and up the centre
# channel, some 270 um of wire instead of 110 um straight up (axi_rdata[101] drove 58.5 fF in top_grt_08). With M8
# as the router's top layer, M7 over the partitions is open and those nets go straight up on it (a trial global
# route of top_grt_08's database). M8 is therefore given to the router but blocked over the whole die, so no signal
# uses it; the blockage is taken out again before the database is written, and detailed routing runs on M2 to M7.
set top_layer M7
set block [ord::get_db_block]
set die [$block getDieArea]
set m8_blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal M2-M8 -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.20

# CLOCK ROUTING RULE
# Without a rule the global router took the H-tree's 179 um runs partly through M2 and M3, and the top's latest
# register came out 53 ps later than the tree stage's estimate (587.0 ps against 534.1 ps in top_grt_12's first
# route). The trunk, H-tree, stretch and tap nets therefore get a rule of their own on M4 to M7. The rule keeps
# the minimum width and doubles the spacing only: the kit's rules allow no wire of an even multiple of a
# layer's minimum width on M4 to M7 (M4.W.3 to M7.W.3 in the kit's DRC deck, and widths of 0.024 or 0.12 um
# only on M4 in its technology LEF), and a via must be exactly as wide as the wire that it lands on
# (V3.M4.AUX.2). With the double-width rule of top_grt_16, top_route_02 stopped after 24 passes with 114
# markers, all of the kind 'Rect Only' (a shape that is not a rectangle) on M4 and M5, a kind that the routes
# before the rule had not shown.
create_ndr -name clock_tree_spaced -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set wide_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [regexp {^clk_(trunk|bank|top|stretch|tap)} [$net getName]]} {
        assign_ndr -ndr clock_tree_spaced -net [$net getName]
        incr wide_nets
    }
}
utl::info FLW 59 "global_route_top: $wide_nets trunk, H-tree, stretch and tap nets on the double-spacing clock rule"

# GLOBAL ROUTING
# An overflow stops the stage here, with the congestion report written.
utl::redirectStringBegin
set overflow [catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose} message]
set route_log [utl::redirectStringEnd]
puts $route_log
set usage [open $reports/5_1_grt.usage.rpt w]
puts $usage [join [lsearch -all -inline -regexp [split $route_log \n] {^(Layer|-{5}|M[0-9]|Total|\[INFO GRT-0(018|096|198|197)\])}] \n]
close $usage
if {$overflow} {
    utl::error FLW 50 "global routing overflows, see $reports/5_1_grt.congestion.rpt: $message"
}

# PARTITION CLOCK PINS ON ROUTED WIRES
# The tree stage matches the partitions to the top on placement estimates. On the global route the H-tree's
# west half ran 50 ps slower than its east half, with the partition pins from 297 to 348 ps at SS (top_grt_11), and
# flat skew rose from 79.9 ps to 130.6 ps. Each partition pin is therefore brought to a common target here, on the
# routed wires: the later of the latest partition (its pin plus the clock tree path in its slow view, with the
# tree stage's 19 ps allowance) and the top's latest register. Delay buffers go in front of each early pin, and in
# front of the top's H-tree root when the top is early, at about 13 ps each.
estimate_parasitics -global_routing
set view [open $bank_views/ctx_bank_SS.lib]
set view_text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text -> bank_latency]} {
    utl::error FLW 56 "no max_clock_tree_path on clk in ctx_bank_SS.lib"
}
set bank_latency [expr {$bank_latency + 19.0}]
set delay_step 13.0

set bank_pins {}
set top_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend bank_pins $iterm
            }
        }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        # Registers of clk only: an fclk register at 602.6 ps set the target in top_grt_14 and put 64 delay
        # buffers in front of the partition pins.
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] ne "NULL" && [[$clock_pin getNet] getSigType] eq "CLOCK"
            && [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq "clk"} {
            lappend top_pins $clock_pin
        }
    }
}

proc late_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The buffers go in through the resizer, which keeps the routed parasitics in step: buffers made by odb here left
# them inconsistent for the repair below (EST-0104).
proc delay_in_front {iterm count name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        # Outside the partition and its halo, on the spine side of the pin, since a location on the macro
        # stops the legaliser.
        set step [expr {3 * $dbu}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $step : [$box yMax] + $step}]
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_SL] 0]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_$index -net_name ${name}_${index}_net
        [$iterm getNet] setSigType CLOCK
    }
}

# The legaliser that insert_buffer calls must hold the rows first; without it insert_buffer stopped with a
# floating point exception. The placement is legal, so nothing moves here.
detailed_placement
set bank_arrivals [lmap iterm $bank_pins {late_arrival $iterm}]
set top_latest [tcl::mathfunc::max {*}[lmap iterm $top_pins {late_arrival $iterm}]]
set target [expr {max([tcl::mathfunc::max {*}$bank_arrivals] + $bank_latency, $top_latest)}]
set pin_buffers 0
foreach iterm $bank_pins arrival $bank_arrivals {
    set count [expr {int(($target - $bank_latency - $arrival) / $delay_step + 0.5)}]
    if {$count > 0} {
        delay_in_front $iterm $count clk_pin_delay_[[$iterm getInst] getName]
        incr pin_buffers $count
    }
}
set top_buffers [expr {int(($target - $top_latest) / $delay_step + 0.5)}]
if {$top_buffers > 0} {
    delay_in_front [[$block findInst clk_top] findITerm A] $top_buffers clk_top_delay
}
utl::info FLW 57 [format "partition pins %s ps, top's latest register %.1f ps, target %.1f ps: %d delay buffers at the\
    partition pins, %d at the top's root" [lmap arrival $bank_arrivals {format %.1f $arrival}] $top_latest $target \
    $pin_buffers [expr {max(0, $top_buffers)}]]
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion_clock.rpt

# REPAIR ON ROUTED WIRES
# The top repairs without the incremental router, which stopped in mid-repair with GRT-0229 (top_grt_01),
# and is routed again from scratch afterwards, about seven minutes.
# SOUTH-EDGE PORT NETS
# Placement puts each south-edge port's buffer on the spine's edge above its pin, and the net between them crosses
# the south row on M7, where no cell can stand. Repair buffered these nets along that stretch, legalisation then
# took the new buffers to free rows far along the spine, and on the second route axi_rdata[94] drove 48.7 fF from
# its port through two such buffers (top_grt_06: -31.9 ps after repair, -378.6 ps after the second route). The nets
# are held from repair; their buffers can still be sized.
set block [ord::get_db_block]
set held_port_nets 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk fclk}} {
        continue
    }
    if {[[$bterm getBBox] yMin] != 0} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr held_port_nets
    }
}
utl::info FLW 55 "global_route_top: $held_port_nets south-edge port nets held from repair"

# Buffer removal is off: in top_grt_05 it took out the buffers that placement puts on the spine's edge above the
# south-edge ports, and on the second route axi_rdata[150] drove 52 fF of M7 itself (-176.5 ps, from -51.2 ps).
estimate_parasitics -global_routing
utl::info FLW 58 [format "partition pins after balancing %s ps, top's latest register %.1f ps" \
    [lmap iterm $bank_pins {format %.1f [late_arrival $iterm]}] \
    [tcl::mathfunc::max {*}[lmap iterm $top_pins {late_arrival $iterm}]]]
repair_design {*}$repair_margins
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
# Hold repair here ran over 1,000 iterations at -19.6 ps on one scan input of the writeback buffer and had not
# ended after 30 minutes (top_grt_03). The iteration bound did not hold it to 400 in top_grt_05, where it ended on
# its own after about 710 iterations and 387 buffers.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -max_iterations 400 -verbose
detailed_placement
check_placement -verbose
set overflow [catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion_repaired.rpt} message]
if {$overflow} {
    utl::error FLW 52 "global routing after repair overflows, see $reports/5_1_grt.congestion_repaired.rpt: $message"
}

estimate_parasitics -global_routing

# SECOND REPAIR
# Where the second route's wires open setup beyond the stage's limit, setup is repaired once more on them, the
# cells are legalised and the design is routed a third time. Hold is not repaired again here.
set setup_limit -100.0
set setup_slack [sta::worst_slack -scene SS -max]
if {$setup_slack < $setup_limit} {
    utl::info FLW 53 [format "setup slack %.1f ps after the second route, repairing once more" $setup_slack]
    repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
    detailed_placement
    check_placement -verbose
    set overflow [catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion_repaired2.rpt} message]
    if {$overflow} {
        utl::error FLW 54 "global routing after the second repair overflows, see $reports/5_1_grt.congestion_repaired2.rpt: $message"
    }
    estimate_parasitics -global_routing
}

set report_stage 5_1_grt
source $scripts/report.tcl
source $scripts/clock_report.tcl

# ROUTE
# The partition routes only with setup within 20 ps at global route. The top's first pass goes to the GDS however
# dirty, so that every class of violation is seen at sign-off: it stopped here beyond -100 ps until top_grt_06, and
# with the south-edge port nets held its AXI read data paths stay beyond that after repair (top_grt_07 opened at
# -214.8 ps and repaired to -142.0 ps). Setup is now reported and does not stop the stage; an overflow still does.
# The figure is the report's, in functional mode.
set setup_slack [sta::worst_slack -scene SS -max]
if {$setup_slack < $setup_limit} {
    utl::warn FLW 51 [format "setup slack %.1f ps at global route is below %.1f ps; the top's first pass routes it" \
        $setup_slack $setup_limit]
}

# A signal on M8 would overflow the blockage and stop the stage above (FLW-0050 or FLW-0052).
odb::dbObstruction_destroy $m8_blockage
write_db $::env(FLOW_OUTPUT)

