source /opt/signoff/sdc.tcl

# CLOCK
# The revision sets CLK_PERIOD_PS (1069.5 for 935 MHz). Port budgets below stay in ps.
set clk_period 1111
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables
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

# The SRAMs have a typical view only, so their arcs carry 10% at every corner.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PARTITION PORT BUDGETS
# Every port is registered on both sides of the boundary, by the column in the top and by the bank.
# Inputs arrive after the column register's clock-to-output (100 ps, LVT at SS with derate), the wire
# and two buffers from the column to the pin (125 ps) and 50 ps of skew between the levels: 275 ps,
# taken as 300. Outputs leave the same wire (125 ps), one mux level ahead of the column register
# (40 ps), its setup (25 ps) and the skew (50 ps): 240 ps, taken as 300. Scan ports pass the top
# unregistered, so they allow for the top's scan budget (250 ps) and up to 450 ps of buffered wire
# from the top's south edge: 700 ps.
set port_in 300
set port_out 300
set scan_budget 700
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max $port_in [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# REQUEST LANE
set request_inputs [get_ports {req_valid req_op req_stage req_handle req_data req_last req_replay req_error}]
set_input_delay {*}$outside -max $port_in $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $port_out [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# RESPONSE LANE
set response_outputs [get_ports {rsp_valid rsp_dest rsp_handle rsp_op rsp_status rsp_beat rsp_data rsp_hit}]
set_output_delay {*}$outside -max $port_out $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max $port_in [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# MISS PATH
set miss_inputs [get_ports {miss_done miss_wb_grant miss_fill_valid miss_fill_entry miss_fill_data miss_fill_error}]
set_input_delay {*}$outside -max $port_in $miss_inputs
set_input_delay {*}$outside -min 0 $miss_inputs
set miss_outputs [get_ports {miss_valid miss_kind miss_entry miss_handle miss_stage miss_lock miss_wb_valid miss_wb_handle miss_wb_return miss_fill_done miss_any_valid}]
set_output_delay {*}$outside -max $port_out $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs

# SCAN
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
