# The flow's own synthesis with the eight units kept as modules. Their
# elaborated names carry a '$', which make would expand on the way to Yosys,
# so they are set here.
set units {matcher placement staging mirror_tx ack_tracker completion ring_node passthrough}
set ::env(SYNTH_KEEP_MODULES) [lmap unit $units {string cat wmr_$unit {$lympstone_wmr.u_} $unit}]
source $::env(PROJECT_DIR)/flow/synth.tcl
