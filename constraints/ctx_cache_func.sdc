source /opt/signoff/sdc.tcl

# CLOCKS
# The revision sets CLK_PERIOD_PS (1069.5 for 935 MHz). Port budgets and bounds below stay in ps.
set clk_period 1111
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 35 [get_clocks {clk fclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables and the reset synchronizers act
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# Timing views are written without drivers, because write_timing_model adds the clock's driver to every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CORE CLOCK PORTS
set core [at_mean_arrival clk]

# STAGE PORTS
set stage_ports {rx_* ack_* tx_* cmd_*}
set stage_inputs [get_ports -filter "direction == input" $stage_ports]
set stage_outputs [get_ports -filter "direction == output" $stage_ports]
set_input_delay {*}$core -max 430 $stage_inputs
set_input_delay {*}$core -min 0 $stage_inputs
set_output_delay {*}$core -max 430 $stage_outputs
set_output_delay {*}$core -min 0 $stage_outputs

# AXI4 MASTER
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 580 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 580 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# SCAN
# The last chain shifts on fclk, the others on clk. The scan ports of the partitions pass the top without
# a register, so their budget of 250 ps leaves 450 ps of wire to a partition within the core period.
set scan_budget 250
set fabric_chain [expr {[llength [get_ports scan_in]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival fclk]

# AHB-LITE SLAVE
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN ON FCLK
set_input_delay {*}$fabric -max $scan_budget [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max $scan_budget [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# RESETS
# rst_n is asynchronous. It clears five reset synchronizers, the core's and each stage port's own
# (u_port_*.u_ready_reset), and through a port's synchronizer and the ready AND it reaches rx_req_ready,
# ack_req_ready, tx_req_ready and cmd_req_ready with no register between, so that a falling reset lowers every
# ready at once. The bound times the pin to the ten synchronizer flops' clears and to those four outputs, which
# get 1,000 ps less their 430 ps output delay.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# rst_n: no hold check against an asynchronous pin, on the synchronizer clears and on the four ready outputs alike
set_false_path -hold -from [get_ports rst_n]
# frst_n is asynchronous and reaches only the clear of its reset synchronizer. Bounded from the pin.
set_max_delay -ignore_clock_latency 1000 -from [get_ports frst_n]
# frst_n: no hold check against an asynchronous pin
set_false_path -hold -from [get_ports frst_n]

# CROSSINGS FROM FCLK TO CLK
# hs_req enters a two-flop synchronizer. The bound keeps the first stage's input settled within one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_ahb_slave.hs_req$*}] -to [get_clocks clk]
# hs_req: no hold check between asynchronous clocks
set_false_path -hold -from [get_cells {u_ahb_slave.hs_req$*}] -to [get_clocks clk]
# hs_write, hs_word and hs_wdata are held while hs_req is high and are read two core edges after the synchronizer's
# first stage takes hs_req. The bound settles them within one core period.
set handshake_request [get_cells {u_ahb_slave.hs_write$* u_ahb_slave.hs_word* u_ahb_slave.hs_wdata*}]
set_max_delay -ignore_clock_latency 1000 -from $handshake_request -to [get_clocks clk]
# Request data: no hold check between asynchronous clocks
set_false_path -hold -from $handshake_request -to [get_clocks clk]

# CROSSINGS FROM CLK TO FCLK
# hs_ack and core_alive enter two-flop synchronizers. The bound keeps each first stage's input settled within 1000 ps.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_regs.hs_ack$* u_regs.core_alive$*}] -to [get_clocks fclk]
# hs_ack and core_alive: no hold check between asynchronous clocks
set_false_path -hold -from [get_cells {u_regs.hs_ack$* u_regs.core_alive$*}] -to [get_clocks fclk]
# hs_rdata and hs_error are held while hs_ack is high and are read after the fabric side synchronizes hs_ack.
# The bound settles them within 1000 ps.
set handshake_response [get_cells {u_regs.hs_rdata* u_regs.hs_error$*}]
set_max_delay -ignore_clock_latency 1000 -from $handshake_response -to [get_clocks fclk]
# Response data: no hold check between asynchronous clocks
set_false_path -hold -from $handshake_response -to [get_clocks fclk]
