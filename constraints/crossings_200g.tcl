# asynchronous inputs
set_input_delay 0 -clock core_a [get_ports {rate_sel core_rst_n}]
set_input_delay 0 -clock fabric [get_ports fabric_rst_n]
set_input_delay 0 -clock ring [get_ports ring_rst_n]
# rate_sel and the port resets land only on two-stage synchronisers, so the
# delays above only name a clock; the bound keeps each wire to its first
# stage within one fabric period
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rate_sel core_rst_n fabric_rst_n ring_rst_n}]
# asynchronous inputs: no hold relation to any clock
set_false_path -hold -from [get_ports {rate_sel core_rst_n fabric_rst_n ring_rst_n}] -to [get_clocks {core_a core_b fabric ring}]

# crossings
# core to fabric: FIFO Gray pointers, the words they release and the core
# reset, each into a two-stage synchroniser or a held register; one fabric
# period bounds the skew between pointer bits
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_a] -to [get_clocks fabric]
# core to fabric: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_a] -to [get_clocks fabric]
# fabric to core: B FIFO pointer and words, the read pointers of the W and
# AW FIFOs and the fabric reset, bounded like the other direction
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fabric] -to [get_clocks core_a]
# fabric to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks fabric] -to [get_clocks core_a]
# core and fabric pointers: each Gray pointer into its first synchroniser
# stage is bounded tighter than the other core-fabric paths, because the
# pointer round trip sets the fabric FIFO depth. At 250 ps plus the clock
# arrival difference, depth 6 keeps full rate (Lympstone-WMR specification,
# Fabric FIFO depth)
set_max_delay -ignore_clock_latency 250 -from [get_clocks {core_a fabric}] -to [get_pins {u_placement.*_fifo.wr_to_rd.stage1_q*/D u_placement.*_fifo.rd_to_wr.stage1_q*/D}]
# ring to core: the handshake request and the address and data held with it,
# read only after the request has passed the core synchroniser
set_max_delay -ignore_clock_latency 1066.667 -from [get_clocks ring] -to [get_clocks core_a]
# ring to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring] -to [get_clocks core_a]
# core to ring: the acknowledge and the read data held with it
set_max_delay -ignore_clock_latency 1066.667 -from [get_clocks core_a] -to [get_clocks ring]
# core to ring: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_a] -to [get_clocks ring]
# core_a to core_b: the clock mux's A select into the B synchroniser, which
# keeps the two gated clocks apart
set_max_delay -ignore_clock_latency 1066.667 -from [get_clocks core_a] -to [get_clocks core_b]
# core_a to core_b: the rate clocks come from separate PLL outputs
set_false_path -hold -from [get_clocks core_a] -to [get_clocks core_b]
# core_b to core_a: the B select into the A synchroniser
set_max_delay -ignore_clock_latency 1066.667 -from [get_clocks core_b] -to [get_clocks core_a]
# core_b to core_a: the rate clocks come from separate PLL outputs
set_false_path -hold -from [get_clocks core_b] -to [get_clocks core_a]
