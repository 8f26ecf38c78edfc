# Test top, functional mode (ps and fF)

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports din]
set_load 4 [get_ports dout]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 377 [get_ports din]
# The driver holds din for 20 ps after the edge.
set_input_delay {*}$core_edge -min 20 [get_ports din]
set_output_delay {*}$core_edge -max 377 [get_ports dout]
set_output_delay {*}$core_edge -min 0 [get_ports dout]
