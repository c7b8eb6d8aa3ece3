set root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set mode func
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}
source $platform/liberty_suppressions.tcl

# LIBRARIES AT SS, TT AND FF
# The SRAMs have only a typical view, read at every corner and derated by the SDC.
set bank_views $root/build/ctx_bank/views
set corners {SS TT FF}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    if {$level eq "ctx_bank"} {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
    } else {
        read_liberty -corner $corner $bank_views/ctx_bank_$corner.lib
    }
}

# DESIGN
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "ctx_bank"} {
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $platform/lef/fakeregfile_64x64.lef
    } else {
        read_lef $bank_views/ctx_bank.lef
    }
    read_verilog $input
    link_design $level
}

# PARASITICS
# Clock nets are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# REPAIR LIMITS
# The top repairs slew with a 25% margin (240 ps) and fanout to 24 on estimated wires, because sign-off reads 320 ps
# on extracted ones and found nets up to 27% over the repair's estimate. Hold is repaired with 10 ps of margin
# before detailed routing, since flat timing reads hold inside a block 4 to 6 ps worse than the block alone. The
# partition keeps the Liberty limits and its own margins, with which it signs off.
set repair_margins {}
set hold_margin 5
if {$level eq "ctx_cache"} {
    set repair_margins {-slew_margin 25 -cap_margin 20}
    set hold_margin 10
}

# CONSTRAINTS
# A name in the SDC that matches nothing stops the stage.
set sdc_file $root/constraints/${level}_${mode}.sdc
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*not found} $sdc_messages unmatched]} {
    utl::error FLW 1 "$sdc_file: $unmatched"
}

# FANOUT LIMIT
if {$level eq "ctx_cache"} {
    set_max_fanout 24 [current_design]
}
