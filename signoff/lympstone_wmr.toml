include = "signoff/lympstone_wmr.limits.toml"
design = "design.json"
patience = 4

# The routed database is the eco variant's, which the ECO stage writes from
# the base variant's. -D final=...base -D layout=3_place runs the logic checks
# on the placed database before routing.
[vars]
results = "build/flow/results/asap7/lympstone_wmr/base"
final = "build/flow/results/asap7/lympstone_wmr/eco"
layout = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/$layout.odb"
gds = "$final/6_final.gds"

# modes

[[mode]]
name = "func_200g"
sdc = ["constraints/func_200g.sdc"]

[[mode]]
name = "func_100g"
sdc = ["constraints/func_100g.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# port drivers and loads

# scan shift has no port budget in the specification; the scan ports are held
# to 40% of the scan period like the other slow interfaces
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# memories

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the flow after synthesis"

# crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "ring_rst_n"]
to = ["u_core_reset.u_sync.stage1_q", "u_fabric_reset.u_sync.stage1_q", "u_ring_reset.u_sync.stage1_q"]
reason = "each port reset enters its own domain through a two-flop reset synchroniser (Lympstone-WMR specification, Resets and Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.q", "u_fabric_reset.u_sync.q"]
to = ["u_core_reset_to_fabric.stage1_q", "u_fabric_reset_to_core.stage1_q"]
reason = "the core and fabric resets are synchronised into the other side, so each core-fabric FIFO is cleared as one unit (Lympstone-WMR specification, Resets and Crossings)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_to_fabric.q", "u_fabric_reset_to_core.q"]
reason = "each side's synchronised copy of the other domain's reset returns through a second synchroniser, and a FIFO side stays clear until it has come back (Lympstone-WMR specification, Resets and Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_core_clock_mux.u_select_a.stage1_q", "u_core_clock_mux.u_select_b.stage1_q"]
gated_by = ["u_core_clock_mux.u_select_a.q", "u_core_clock_mux.u_select_b.q"]
reason = "rate_sel is an asynchronous strap, synchronised in each rate clock and combined there with the other side's enable (Lympstone-WMR specification, Core clock mux and Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock_mux.u_select_a.q", "u_core_clock_mux.u_select_b.q"]
to = ["u_core_clock_mux.u_select_a.stage1_q", "u_core_clock_mux.u_select_b.stage1_q"]
gated_by = ["rate_sel"]
reason = "the cross-coupled rate-clock enables, each synchronised in the other rate clock and gated by the mux select rate_sel (Lympstone-WMR specification, Core clock mux and Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_placement.word_fifo.wr_*_q", "u_placement.word_fifo.rd_*_q", "u_placement.burst_fifo.wr_*_q", "u_placement.burst_fifo.rd_*_q", "u_placement.result_fifo.wr_*_q", "u_placement.result_fifo.rd_*_q"]
reason = "Gray pointers of the three core-fabric FIFOs, each bit into a two-flop synchroniser (Lympstone-WMR specification, Crossings). Bit 3 of a pointer and bit 3 of its index are equal, and synthesis keeps one register for both under either name, so every FIFO's entry takes either."

[[crossing]]
scheme = "qualified"
from = ["u_placement.word_fifo.gated.entry*.word_q", "u_placement.burst_fifo.plain.entry*.word_q", "u_placement.result_fifo.plain.entry*.word_q"]
reason = "FIFO words are read only once the synchronised write pointer shows them written (Lympstone-WMR specification, Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_ring_node.core_ack"]
reason = "request and acknowledge of the four-phase ring handshake (Lympstone-WMR specification, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_data", "u_ring_node.core_rdata"]
reason = "access fields held under the ring request and read data held under the acknowledge, each taken after its synchroniser (Lympstone-WMR specification, Crossings)"

# intended structure

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "a burst address is rounded down to the 32-byte beat, so its five low bits are always 0 (Lympstone-WMR interface, Local writes)"

[[allow]]
what = "unread_input"
names = ["rsp_tkeep"]
reason = "responses are framed by rsp_len and rsp_tlast, and the block does not use the byte enables (Lympstone-WMR interface, Read responses)"

# faults in the carried window

[[fault]]
patch = "tests/faults/carry_merge_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_start_not_advanced.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_flush_never_pushed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_hold_at_command_end.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_tag_unchecked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_page_end_split.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_within_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_kept_over_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_hold_limit_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/carry_flush_with_merge_bit.patch"
fails = "bench"
