# Every 20th standard cell of the frozen partition swaps Vt: 5% of its cells, over the 4% limit.
set db [ord::get_db]
read_db $::env(FROZEN_DB)
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    incr count
    if {$count % 20 != 0} {
        continue
    }
    set name [$master getName]
    set twin [expr {[string match *_ASAP7_75t_L $name] ? [regsub {_L$} $name _R] : [regsub {_(R|SL)$} $name _L]}]
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL" && [$inst swapMaster $twin_master]} {
        incr swapped
    }
}
puts "eco_changes_swapped: $swapped of $count standard cells swapped"
write_db $::env(ECO_DB)
