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
# 100G: the core_a gate is held shut at its enable, never forced open, so
# core_a still clocks its half of the mux synchroniser
set_case_analysis 0 [get_pins u_core_clock_mux.u_gate_a.u_icg/ENA]
# 100G: the clock network search ignores case analysis, so the shut gate's
# clock arc is also disabled to keep core_a off the core registers
set_disable_timing -from CLK -to GCLK [get_cells u_core_clock_mux.u_gate_a.u_icg]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their arcs carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# ports
set core_clock core_b
set fabric_clock fabric
set ring_clock ring
source constraints/interfaces.tcl

# asynchronous inputs
set_input_delay 0 -clock core_b [get_ports {rate_sel core_rst_n}]
set_input_delay 0 -clock fabric [get_ports fabric_rst_n]
set_input_delay 0 -clock ring [get_ports ring_rst_n]
# rate_sel and the port resets land only on two-stage synchronisers, so the
# delays above only name a clock; the bound keeps each wire to its first
# stage within one fabric period
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rate_sel core_rst_n fabric_rst_n ring_rst_n}]
# asynchronous inputs: no hold relation to any clock
set_false_path -hold -from [get_ports {rate_sel core_rst_n fabric_rst_n ring_rst_n}]

# crossings
# core to fabric: FIFO Gray pointers, the words they release and the core
# reset, each into a two-stage synchroniser or a held register; one fabric
# period bounds the skew between pointer bits
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_b] -to [get_clocks fabric]
# core to fabric: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_b] -to [get_clocks fabric]
# fabric to core: B FIFO pointer and words, the read pointers of the W and
# AW FIFOs and the fabric reset, bounded like the other direction
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fabric] -to [get_clocks core_b]
# fabric to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks fabric] -to [get_clocks core_b]
# core and fabric pointers: each Gray pointer into its first synchroniser
# stage is bounded tighter than the other core-fabric paths, because the
# pointer round trip sets the fabric FIFO depth. At 250 ps plus the clock
# arrival difference, depth 6 keeps full rate (Lympstone-WMR specification,
# Fabric FIFO depth)
set_max_delay -ignore_clock_latency 250 -from [get_clocks {core_b fabric}] -to [get_pins {u_placement.*_fifo.wr_to_rd.stage1_q*/D u_placement.*_fifo.rd_to_wr.stage1_q*/D}]
# ring to core: the handshake request and the address and data held with it,
# read only after the request has passed the core synchroniser
set_max_delay -ignore_clock_latency 2133.333 -from [get_clocks ring] -to [get_clocks core_b]
# ring to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring] -to [get_clocks core_b]
# core to ring: the acknowledge and the read data held with it
set_max_delay -ignore_clock_latency 2133.333 -from [get_clocks core_b] -to [get_clocks ring]
# core to ring: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_b] -to [get_clocks ring]
# core_b to core_a: the clock mux's B select into the A synchroniser, which
# keeps the two gated clocks apart
set_max_delay -ignore_clock_latency 1066.667 -from [get_clocks core_b] -to [get_clocks core_a]
# core_b to core_a: the rate clocks come from separate PLL outputs
set_false_path -hold -from [get_clocks core_b] -to [get_clocks core_a]
# core_a to core_b: the A select into the B synchroniser
set_max_delay -ignore_clock_latency 1066.667 -from [get_clocks core_a] -to [get_clocks core_b]
# core_a to core_b: the rate clocks come from separate PLL outputs
set_false_path -hold -from [get_clocks core_a] -to [get_clocks core_b]
