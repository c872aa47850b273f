# Port slacks for scripts/check_handoff.py: the flat routed block in
# openroad (CHECK_SIDE flat), or the block's Liberty model in a wrapper in
# sta (CHECK_SIDE model). One corner a session.
if { $::env(CHECK_SIDE) eq "flat" } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
source [file dirname [info script]]/../flow/handoff/liberty.tcl
read_corner_liberty $::env(CHECK_CORNER) [file dirname $::env(CHECK_OUT)]/liberty

if { $::env(CHECK_SIDE) eq "flat" } {
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  # the SDC's loads are timed only once the parasitics are read again
  read_spef $::env(CHECK_SPEF)
} else {
  if { [info exists ::env(CHECK_EARLY)] } {
    read_liberty -max $::env(CHECK_MODEL)
    read_liberty -min $::env(CHECK_EARLY)
  } else {
    read_liberty $::env(CHECK_MODEL)
  }
  read_verilog $::env(CHECK_WRAPPER)
  link_design lympstone_wmr_wrapper
  read_sdc $::env(CHECK_SDC)
}

# ports that reach a cell
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet [get_full_name $port]]
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net]] > 0 } {
    lappend ports $port
  }
}

proc record { out state } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # clock arrival at each register that a port delay is referred to
  if { [info exists ::env(CHECK_REFERENCES)] } {
    foreach name $::env(CHECK_REFERENCES) {
      set pin [get_pins $name]
      puts $out "reference $state $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }

  # worst setup and hold slack through each port
  foreach port $::ports {
    puts $out "port $state [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }

  # inputs with a combinational path to an output, found on the model,
  # whose arcs come from the flat block's own paths
  if { $::env(CHECK_SIDE) eq "model" } {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] \
      -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach path $paths {
      puts $out "through $state [get_full_name [get_property $path startpoint]]"
    }
  }
}

set out [open $::env(CHECK_OUT) w]
record $out $::env(CHECK_STATE)

# flat timing without derates too, for the views' rows without them
if { $::env(CHECK_SIDE) eq "flat" } {
  unset_timing_derate
  record $out underated
}
close $out
