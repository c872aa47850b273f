kind = "block"
kit = "asap7"
cells = 100000                   # twice the planned 50,000

[limits]
ir_drop_pct = 3.0
size_ratio = 1.0                 # the ceiling is cells itself

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0

# clocks

[[timing.clock]]
name = ["core_a"]
modes = ["func_200g", "func_100g"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["core_b"]
modes = ["func_200g", "func_100g"]
period_ns = 2.133333
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name = ["fabric"]
modes = ["func_200g", "func_100g"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring"]
modes = ["func_200g", "func_100g"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets

[[timing.port]]
name = ["rsp_*", "rdd_*", "cmd_*", "ack_*", "oos_*"]
modes = ["func_200g", "func_100g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["mir_*"]
modes = ["func_200g", "func_100g"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["cpl_*"]
modes = ["func_200g", "func_100g"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["axi_*"]
modes = ["func_200g", "func_100g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func_200g", "func_100g"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func_200g", "func_100g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput and mirror latency

[[goal]]
figure = "bench_local_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mirror_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mirror_latency_cycles"
max = 12

# full rate for responses of two beats or more: aligned, and at an unaligned
# offset where each response continues the one before it on the port (the
# unrelated unaligned case is bounded by the AXI port, as the specification
# derives)

[[goal]]
figure = "bench_aligned_2_beat_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_contiguous_2_beat_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_contiguous_8_beat_beats_per_kcycle"
min = 990

# outline, from the frozen RTL: 48% of the core holds its synthesised cells
# and macros (about 24,800 um2 at the RTL of release 1.4), and the die is 1.6
# times as wide as tall

[[goal]]
figure = "die_area_um2"
min = 53350
max = 55150

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608
