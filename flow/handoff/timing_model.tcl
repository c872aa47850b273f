source $::env(HANDOFF_SCRIPTS)/corner.tcl
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_DIR)/work
set stem ${mode}_$corner

# split the hand-off SDC
# write_timing_model counts a port's driving cell into every arc, the clock
# ports' too, and the chip counts its own driver and load again. The model is
# therefore written without the SDC's drivers and loads, and they are read
# back only for the measurements below.
set source [open $::env(HANDOFF_DIR)/lympstone_wmr_$stem.sdc]
set model [open $work/$stem.model.sdc w]
set ports [open $work/$stem.ports.sdc w]
set derates [open $work/$stem.derates.sdc w]
foreach line [split [read $source] "\n"] {
  if { [regexp {^(set_driving_cell|set_load) } $line] } {
    puts $ports $line
  } else {
    puts $model $line
  }
  if { [string match "set_timing_derate *" $line] } {
    puts $derates $line
  }
}
foreach stream [list $source $model $ports $derates] {
  close $stream
}

read_sdc $work/$stem.model.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name lympstone_wmr_$stem -cell_name lympstone_wmr $work/$stem.raw.lib

# input to output paths of the model
set through {}
set pin ""
set related ""
set library [open $work/$stem.raw.lib]
foreach line [split [read $library] "\n"] {
  regexp {^\s*pin\("(.*)"\)} $line -> pin
  regexp {^\s*related_pin : "(.*)";} $line -> related
  if { [regexp {timing_type : combinational;} $line] } {
    lappend through [list $related $pin]
  }
}
close $library
set through [lsort -unique $through]
set through_inputs [lsort -unique [lmap pair $through { lindex $pair 0 }]]

# measurements for flow/handoff/timing_views.py, in ps
proc ps { seconds } {
  return [format %.4f [expr { $seconds * 1e12 }]]
}

# latest or earliest arrival at a port for each clock that launches it
proc arrivals { port rf min_max } {
  set result {}
  set pin [sta::get_port_pin_error pin $port]
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $rf $min_max]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock] } {
        continue
      }
      set arrival [ps [$path arrival]]
      if { ![dict exists $result $clock]
           || ($min_max eq "max" && $arrival > [dict get $result $clock])
           || ($min_max eq "min" && $arrival < [dict get $result $clock]) } {
        dict set result $clock $arrival
      }
    }
    $iterator finish
  }
  return $result
}

# An input that also reaches an output has its port slack from that path
# as well, so its register checks are found from its own path ends.
proc check_slack { port rf min_max } {
  set worst INF
  foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 50 -endpoint_path_count 1] {
    if { [$end is_check] && ![$end is_path_delay] && ($worst eq "INF" || [$end slack] < $worst) } {
      set worst [$end slack]
    }
  }
  return [expr { $worst eq "INF" ? $worst : [ps $worst] }]
}

proc record_inputs { out state } {
  foreach port [all_inputs -no_clocks] {
    set values {}
    if { [get_full_name $port] in $::through_inputs } {
      foreach min_max {max min} {
        foreach rf {rise fall} {
          lappend values [check_slack $port $rf $min_max]
        }
      }
    } else {
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [format %.4f [get_property $port $property]]
      }
    }
    foreach min_max {max min} {
      foreach rf {rise fall} {
        set arrival [dict values [arrivals $port $rf $min_max]]
        lappend values [expr { [llength $arrival] == 1 ? [lindex $arrival 0] : "-" }]
      }
    }
    puts $out "input $state [get_full_name $port] [join $values]"
  }
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      puts $out "clock $state [get_name $clock] [get_full_name $port]\
        [dict get [arrivals $port rise max] [get_name $clock]] [dict get [arrivals $port rise min] [get_name $clock]]"
    }
  }
}

proc record_through { out } {
  foreach pair $::through {
    lassign $pair from to
    foreach rf {rise fall} {
      set delays {}
      foreach min_max {max min} {
        set ends [find_timing_paths -from [get_ports $from] -${rf}_to [get_ports $to] -path_delay $min_max \
          -group_path_count 1 -endpoint_path_count 1]
        if { [llength $ends] != 1 } {
          utl::error FLW 967 "no $min_max path from $from to $to"
        }
        set end [lindex $ends 0]
        lappend delays [ps [expr { [$end data_arrival_time] - [[[$end path] start_path] arrival] }]]
      }
      puts $out "through $from $to $rf [join $delays]"
    }
  }
}

set out [open $work/$stem.measured w]

# the state in which the model was written
unset_timing_derate
record_inputs $out model

# the state of flat timing: port drivers, loads and derates
read_sdc $work/$stem.ports.sdc
read_sdc $work/$stem.derates.sdc
read_spef $spef
record_inputs $out flat
record_through $out

# Clocked outputs are measured once the input delays are gone, because an
# input delay on the same clock would otherwise mix into the register's
# arrival at an output that a through path also reaches.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
}
foreach port [all_outputs] {
  foreach rf {rise fall} {
    set late [arrivals $port $rf max]
    set early [arrivals $port $rf min]
    foreach clock [dict keys $late] {
      if { ![dict exists $early $clock] } {
        utl::error FLW 968 "[get_full_name $port] has no $rf early arrival from $clock"
      }
      puts $out "output [get_full_name $port] $clock $rf [dict get $late $clock] [dict get $early $clock]"
    }
  }
}
close $out

set libraries $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner])
exec $::env(PYTHON_EXE) $::env(HANDOFF_SCRIPTS)/timing_views.py --raw $work/$stem.raw.lib \
  --measured $work/$stem.measured --sdc $::env(HANDOFF_DIR)/lympstone_wmr_$stem.sdc --liberty {*}$libraries \
  --late $::env(HANDOFF_DIR)/lympstone_wmr_$stem.lib --early $::env(HANDOFF_DIR)/lympstone_wmr_${stem}_early.lib \
  --asynchronous $::env(HANDOFF_DIR)/lympstone_wmr_${stem}_async.txt >@ stdout 2>@ stderr
