set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace crashes on this kit, so each plain flop becomes the scan flop of the same drive by
# odb. Both keep their name, D, CLK and QN; SE goes to scan_en now and SI at stitching. A flop with
# Q gets an inverter on D, since the scan flops have only QN. The reset synchronizers' flops
# (DFFASRHQN) have no scan twin, and a synchronizer's first stage stays out of the chains so that
# nothing but its second stage ever reads it.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)(QN?)(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge output drive flavor]} {
        continue
    }
    set name [$inst getName]
    if {[string match *stage1* $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDF$edge$drive$flavor]
    if {$twin eq "NULL"} {
        utl::error FLW 20 "$master_name has no scan twin SDF$edge$drive$flavor"
    }

    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    set d_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set q_net [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    if {$output eq "Q"} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1$flavor] ${name}_d_inv]
        set d_inverted [odb::dbNet_create $block ${name}_d_n]
        [$inverter findITerm A] connect $d_net
        [$inverter findITerm Y] connect $d_inverted
        set d_net $d_inverted
        incr inverted
    }
    [$scan_inst findITerm D] connect $d_net
    [$scan_inst findITerm CLK] connect $clock_net
    if {$q_net ne "NULL"} {
        [$scan_inst findITerm QN] connect $q_net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
utl::info FLW 21 "scan swap: $swapped flops to scan flops ($inverted with an inverter on D),\
    [llength $kept] synchronizer first stages kept"
