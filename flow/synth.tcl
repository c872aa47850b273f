source $::env(SCRIPTS_DIR)/synth.tcl

# synthesis buffers
# ABC's buffer step sizes fanout against an estimate without wires, and
# placement buffers every net again against its own wires. These buffers are
# taken out, so the netlist holds logic, flops, clock gates and ties. Each
# buffer cell is mapped to a plain wire, and nets that join two ports get a
# buffer back.
set map [open $::env(OBJECTS_DIR)/unbuffer.v w]
foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} {
  foreach vt {R L SL} {
    puts $map "module BUF${size}_ASAP7_75t_$vt (input A, output Y);\n  assign Y = A;\nendmodule"
  }
}
close $map
techmap -map $::env(OBJECTS_DIR)/unbuffer.v
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
