# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave the array flops
# unclocked in shift. The gate's output gets a copy of clk, so that they are timed as the shift clock reaches them.
create_generated_clock -name array_clk -source [get_ports clk] -divide_by 1 [get_pins u_array_gate.u_icg/GCLK]
set_clock_uncertainty -setup 25 [get_clocks array_clk]
set_clock_uncertainty -hold 8 [get_clocks array_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical view, so they take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on for the whole scan test.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
# Views for the top are written without drivers, because write_timing_model folds the driving cell into every arc.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Half of the 5 ns shift period on each side of every port. The top gives its own ports 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {bcast_data[*] bcast_kind[*] bcast_addr[*] bcast_valid rslt_ready rst_n array_stop}]
set_input_delay {*}$outside -max 2500 $functional_inputs
set_input_delay {*}$outside -min 20 $functional_inputs
set functional_outputs [get_ports {bcast_ready rslt_data[*] rslt_valid}]
set_output_delay {*}$outside -max 2500 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
