# Run as: make -f flow/flow.mk switch-sdf SWITCH_ODB=<routed database> SWITCH_SPEF=<its parasitics>
set corner $::env(SWITCH_CORNER)
set out $::env(SWITCH_DIR)

# libraries of the corner, as the platform lists them
switch $corner {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 971 "switch corner $corner is not SS or FF" }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $libraries {
  read_liberty $file
}

foreach file [list $::env(SWITCH_ODB) $::env(SWITCH_SPEF)] {
  if { ![file readable $file] } {
    utl::error FLW 972 "cannot read $file"
  }
}
read_db $::env(SWITCH_ODB)
read_spef $::env(SWITCH_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func_200g.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# delays and netlist
write_sdf -no_timestamp -digits 4 $out/$corner.sdf
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { !$signals && [$master getName] ni $physical } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$corner.v

# Pulse width checks are reported only on clocks that no path exception
# starts from, so the exceptions between clocks are removed here. None of
# them changes a pulse width.
set clocks [all_clocks]
foreach from $clocks {
  foreach to $clocks {
    if { $from ne $to } {
      catch { unset_path_exceptions -from $from -to $to }
      catch { unset_path_exceptions -hold -from $from -to $to }
    }
  }
}
sta::redirect_string_begin
report_check_types -min_pulse_width -max_count 100000
set report [sta::redirect_string_end]

# required widths of every clock pin, in ps, worst of the two rate clocks
set required [dict create]
foreach {line pin side width} [regexp -all -inline -line {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $report] {
  set key [list $pin $side]
  if { ![dict exists $required $key] || $width > [dict get $required $key] } {
    dict set required $key $width
  }
}
if { ![dict size $required] } {
  utl::error FLW 973 "no minimum pulse width check was reported at $corner"
}

# every 256th core register clock pin by name, and the two select flops
# that core_b clocks in this mode
set pins {}
foreach pin [all_registers -clock core_a -clock_pins] {
  lappend pins [get_full_name $pin]
}
set pins [lsort $pins]
set sampled {}
for { set i 0 } { $i < [llength $pins] } { incr i 256 } {
  lappend sampled [lindex $pins $i]
}
foreach pin [all_registers -clock core_b -clock_pins] {
  lappend sampled [get_full_name $pin]
}

set probes [open $out/$corner.probes w]
foreach pin [concat [list [get_full_name [get_pins u_core_clock_mux.u_merge.u_or/Y]]] $sampled] {
  set high 0
  set low 0
  if { [dict exists $required [list $pin high]] } {
    set high [dict get $required [list $pin high]]
  }
  if { [dict exists $required [list $pin low]] } {
    set low [dict get $required [list $pin low]]
  }
  puts $probes "$pin $high $low"
}
close $probes
utl::info FLW 974 "[llength $sampled] of [llength $pins] core register clock pins sampled at $corner"
