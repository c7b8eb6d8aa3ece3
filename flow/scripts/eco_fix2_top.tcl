set scripts [file dirname [info script]]
set ::clock_tree_built 1
source $scripts/setup.tcl
source $scripts/eco_b0_procs.tcl

source $scripts/fix2_listed.tcl
source $scripts/slew_split.tcl
source $scripts/v1_corner.tcl

# THIRD TOP ECO ON THE ROUTED DATABASE (make top-fix2)
# Runs on the second ECO's routed database (5_4_fix.odb, eco_fix_top.tcl and eco_fix_route.tcl), on that
# database's own extraction. The second ECO repaired hold with a 5 ps margin on estimated wires for its new buffers;
# once they were routed, the final report of top_fix_01 read hold -1.6 ps at FF on axi_rdata[188], and sign-off
# (signoff_top_diag_02) read -1.4 ps on axi_rdata[191], both AXI read data inputs into the miss queue's slot data,
# behind a BUFx16f port buffer and a BUFx2 hold buffer. This round has no clock step. It repairs slew, splits each
# wire that still breaks the slew limit on the extraction with a buffer at its midpoint (slew_split.tcl), then hold
# with an 8 ps margin (the second ECO's buffers lost 6.6 ps of hold at FF from estimated to routed wires), then
# setup with a 5 ps margin, legalises the new and resized cells with the others locked, routes one listed clock net
# again (LISTED NETS), and leaves the changed nets unrouted for eco_fix2_route.tcl.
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
utl::info FLW 160 "before the third top ECO: [eco_figures]"

set block [ord::get_db_block]
remove_fillers
set cells_before [b0_cell_state $block]
set nets_before [b0_net_state $block]
global_route -start_incremental
detailed_placement

# REPAIR
repair_design {*}$repair_margins
utl::info FLW 161 "after the slew repair: [eco_figures]"
utl::info FLW 191 "[slew_split_nets $block [slew_split_pins] BUFx4f_ASAP7_75t_R] wires split at their midpoints: [eco_figures]"
repair_timing -hold -hold_margin 8 -max_buffer_percent 1 -max_iterations 200 -verbose
repair_timing -setup -setup_margin 5 -sequence "sizeup,vt_swap,buffer" -repair_tns 100 -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -verbose
b0_legalise $block $cells_before
set changed_cells [b0_changes $block $cells_before]
utl::info FLW 162 "after the third repair, on extracted and estimated parasitics: [eco_figures]"
set repair_report [open $reports/5_5_fix2.repair.rpt w]
puts $repair_report "# Written by flow/scripts/eco_fix2_top.tcl after the repair, on extracted and estimated parasitics"
puts $repair_report [eco_figures]
close $repair_report
foreach {scene kind} {SS max SS min FF min} {
    report_checks -path_delay $kind -scenes $scene -group_path_count 5 -format end >> $reports/5_5_fix2.repair.rpt
}
report_check_types -max_slew -max_capacitance -violators >> $reports/5_5_fix2.repair.rpt

# ROUTING OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $reports/5_5_fix2.congestion.rpt
b0_unroute_changed $block $nets_before $changed_cells [dict create]

# LISTED NETS
# A sign-off DRC marker of V1.S.2 (corner-to-corner spacing of V1 cuts) between the router's VIA12 and a cell pin's
# own V1 cut is one that the router's rules do not hold: on the routed top of 14fb76c, signoff_top_04 and
# signoff_top_diag_02 read one at (337.71, 119.71) um, on clk_delay_791_net at the CLK pin of an ICGx8DC (MX).
# The nets to route again so are named in flow/ctx_cache/fix2_listed_nets.txt (an input of this stage), since they
# depend on the wires of one layout. Each listed net loses its wire, and every V1 cut of the pins that it joins gets
# a V1 obstruction 45 nm larger on each side, so that the router lands its via elsewhere on the pin or reaches the
# pin's M2. eco_fix2_route.tcl removes the obstructions after routing. A missing list file stops the stage.
set listed_nets [fix2_listed_nets $scripts/../ctx_cache/fix2_listed_nets.txt]
utl::info FLW 178 "[llength $listed_nets] listed nets: $listed_nets"
if {[llength $listed_nets] > 0} {
    set v1 [[$block getTech] findLayer V1]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $v1} {
            utl::error FLW 163 "the block already holds a V1 obstruction; eco_fix2_route.tcl would remove it"
        }
    }
    set keepout [expr {int(round(0.045 * [$block getDbUnitsPerMicron]))}]
    set obstructions 0
    foreach name $listed_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 164 "listed net $name is not in the block"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set bbox [$inst getBBox]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set orient [$inst getOrient]
            if {$orient ni {R0 MX MY R180}} {
                utl::error FLW 166 "[$inst getName] has orientation $orient; the keep-out handles R0, MX, MY and R180"
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $v1} {
                        continue
                    }
                    # The cell's own coordinates, mirrored as the instance is, from the cell's lower left corner
                    set x1 [$box xMin]
                    set x2 [$box xMax]
                    set y1 [$box yMin]
                    set y2 [$box yMax]
                    if {$orient in {MY R180}} {
                        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                    }
                    odb::dbObstruction_create $block $v1 [expr {[$bbox xMin] + $x1 - $keepout}] \
                        [expr {[$bbox yMin] + $y1 - $keepout}] [expr {[$bbox xMin] + $x2 + $keepout}] \
                        [expr {[$bbox yMin] + $y2 + $keepout}]
                    incr obstructions
                }
            }
        }
    }
    utl::info FLW 165 "listed nets lose their wires; $obstructions V1 obstructions around their pins' own V1 cuts"
}

# V1 CORNER SCAN
# Every router V1 cut of the wires that stay that meets a cell pin's own V1 cut corner to corner closer than the
# rules allow (v1_corner.tcl) has its net routed again round a V1 obstruction at that pin cut, whichever layout it
# is found in; the listed nets above stand for markers that the scan does not find. eco_fix2_route.tcl removes these
# obstructions with the others and scans again after its route.
set corner_pairs [v1_corner_pairs $block]
v1_corner_report $block $corner_pairs $reports/5_5_fix2.v1_corner_before.rpt "on the second ECO's routed wires that stay"
if {[llength $corner_pairs] > 0} {
    v1_corner_keepout $block $corner_pairs
}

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
