# clocks
create_clock -name core_a -period 1066.667 [get_ports clk_core_a]
create_clock -name core_b -period 2133.333 [get_ports clk_core_b]
create_clock -name fabric -period 1000 [get_ports clk_fabric]
create_clock -name ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 32 [get_clocks core_a]
set_clock_uncertainty -setup 64 [get_clocks core_b]
set_clock_uncertainty -setup 30 [get_clocks fabric]
set_clock_uncertainty -setup 300 [get_clocks ring]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# functional: scan clock gated off and every test mux on its functional clock
set_case_analysis 0 [get_ports test_mode]
# functional: scan flops and clock gates capture
set_case_analysis 0 [get_ports scan_en]
# functional: the tester holds the scan clock low
set_case_analysis 0 [get_ports scan_clk]
# functional: scan chain inputs are held while scan_en is low, and scan_en
# gates every scan_out low
set_case_analysis 0 [get_ports scan_in*]
# 200G: the core_b gate is held shut at its enable, never forced open, so
# core_b still clocks its half of the mux synchroniser
set_case_analysis 0 [get_pins u_core_clock_mux.u_gate_b.u_icg/ENA]
# 200G: the clock network search ignores case analysis, so the shut gate's
# clock arc is also disabled to keep core_b off the core registers
set_disable_timing -from CLK -to GCLK [get_cells u_core_clock_mux.u_gate_b.u_icg]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their arcs carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# ports
set core_clock core_a
set fabric_clock fabric
set ring_clock ring
source constraints/interfaces.tcl
source constraints/crossings_200g.tcl

