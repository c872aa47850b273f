# port drivers and loads
# Each input is driven by a neighbour's BUFx4 port buffer, and each output
# sees about 10 fF: a short abutment wire and the neighbour's input buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc set_port_budget {reference share patterns} {
  set period [get_property [get_clocks [lindex $reference 1]] period]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max [expr {$share * $period}] $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max [expr {$share * $period}] $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# core ports
set core_reference [at_mean_arrival $core_clock]
set_port_budget $core_reference 0.40 {rsp_* rdd_* cmd_* ack_* oos_*}
set_port_budget $core_reference 0.45 {mir_*}
set_port_budget $core_reference 0.50 {cpl_*}

# fabric ports
set fabric_reference [at_mean_arrival $fabric_clock]
set_port_budget $fabric_reference 0.40 {axi_*}
set_port_budget $fabric_reference 0.50 {pt_in_* pt_out_*}

# ring ports
set ring_reference [at_mean_arrival $ring_clock]
set_port_budget $ring_reference 0.40 {ring_in_* ring_out_*}
