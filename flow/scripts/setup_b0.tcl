set root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set mode func
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}
source $platform/liberty_suppressions.tcl

# LIBRARIES AT SS, TT AND FF
# setup.tcl stays as the base revision froze it and reads the partition's base views. The B0 top reads the
# partition's B0 views from FLOW_BANK_VIEWS instead.
set bank_views $root/build/ctx_bank_b0/views
if {[info exists ::env(FLOW_BANK_VIEWS)]} {
    set bank_views [file normalize $::env(FLOW_BANK_VIEWS)]
}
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
# B0 starts from a routed database, or times a written netlist.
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# CONSTRAINTS
# The B0 period comes from CLK_PERIOD_PS, which the SDC reads. A missing period would time the base revision.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    utl::error FLW 100 "CLK_PERIOD_PS is not set"
}
set sdc_file $root/constraints/${level}_${mode}.sdc
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*not found} $sdc_messages unmatched]} {
    utl::error FLW 101 "$sdc_file: $unmatched"
}
