# clocks
create_clock -name scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan]
set_clock_uncertainty -hold 8 [get_clocks scan]

# mode
# shift: scan_clk reaches every flop through the scan gate and the test muxes
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes SI and every functional clock gate opens
set_case_analysis 1 [get_ports scan_en]
# shift: the tester holds the functional clocks low
set_case_analysis 0 [get_ports {clk_core_a clk_core_b clk_fabric clk_ring}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their arcs carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# ports
# Each input is driven by a neighbour's BUFx4 port buffer, and each output
# sees about 10 fF: a short abutment wire and the neighbour's input buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan]

# every port against the scan clock, which the tester drives and samples them with
set_input_delay {*}$tester -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
