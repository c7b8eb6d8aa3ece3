# One clock leaf of the frozen partition loses its wires, as if the router had taken it up.
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set leaf [[[$block findInst clkbuf_leaf_0_clk_free_root_net] findITerm Y] getNet]
odb::dbWire_destroy [$leaf getWire]
puts "eco_changes_clock_wire: [$leaf getName] unrouted"
write_db $::env(ECO_DB)
