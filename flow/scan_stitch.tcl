set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count 16
set band_height [expr {10.0 * $units}]
set scan_enable [$block findNet scan_en]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

# the root of a register's clock, through any clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return none
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# Chains per domain in proportion to its flops, at least one each, so that
# no chain mixes clocks in capture.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set spare [expr {$chain_count - [dict size $domains]}]
if { $spare < 0 } {
  utl::error FLW 911 "[dict size $domains] clock domains need more than $chain_count chains"
}
set chains_of [dict create]
set given 0
dict for {root flops} $domains {
  set share [expr {int(floor($spare * [llength $flops] / double($total)))}]
  dict set chains_of $root [expr {1 + $share}]
  incr given [expr {1 + $share}]
}
set by_size {}
dict for {root flops} $domains {
  lappend by_size [list [llength $flops] $root]
}
foreach item [lsort -integer -decreasing -index 0 $by_size] {
  if { $given >= $chain_count } {
    break
  }
  dict incr chains_of [lindex $item 1]
  incr given
}

# serpentine order in bands of rows
proc location_key { inst band_height } {
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

# The flop that a synchroniser's first stage feeds, through the inverter
# that QN-only flops need.
proc second_stage { inst } {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "D" } {
      return $load
    }
    if { [string match INV* $master] || [string match BUF* $master] } {
      set next [second_stage_through $load]
      if { $next != "NULL" } {
        return $next
      }
    }
  }
  return NULL
}

proc second_stage_through { gate } {
  foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [string match SDFH* [[$load getMaster] getName]]
         && [[$iterm getMTerm] getName] == "D" } {
      return $load
    }
  }
  return NULL
}

# A synchroniser's first stage is followed in its chain by its own second
# stage, so it feeds nothing but that flop, and a chain never ends on it.
proc order_flops { flops band_height } {
  set second_of [dict create]
  set seconds [dict create]
  foreach inst $flops {
    if { [string first stage1_q [$inst getName]] >= 0 } {
      set second [second_stage $inst]
      if { $second == "NULL" } {
        utl::error FLW 915 "no second stage after [$inst getName]"
      }
      dict set second_of [$inst getName] $second
      dict set seconds [$second getName] 1
    }
  }
  set keyed {}
  foreach inst $flops {
    if { ![dict exists $seconds [$inst getName]] } {
      lappend keyed [list {*}[location_key $inst $band_height] $inst]
    }
  }
  # band first, then along the band: the last of two stable sorts decides
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    if { [dict exists $second_of [$inst getName]] } {
      lappend ordered [dict get $second_of [$inst getName]]
    }
  }
  return $ordered
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if { $term == "NULL" } {
    utl::error FLW 912 "no port $name"
  }
  return $term
}

# stitch
set chain 0
set report {}
foreach root [lsort [dict keys $domains]] {
  set ordered [order_flops [dict get $domains $root] $band_height]
  set count [dict get $chains_of $root]
  set size [llength $ordered]
  set start 0
  for { set part 1 } { $part <= $count } { incr part } {
    set end [expr {$part * $size / $count - 1}]
    if { [string first stage1_q [[lindex $ordered $end] getName]] >= 0 } {
      incr end
    }
    set flops [lrange $ordered $start $end]
    set start [expr {$end + 1}]

    set scan_in [port_net "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $in_net
      set in_net [output_net $inst]
    }

    # The last flop reaches scan_out through an AND with scan_en, so the port
    # is constant in functional mode and needs no clock there.
    set scan_out [port_net "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
      odb::dbNet_destroy $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_gated\[$chain\]"]
    $scan_out connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $in_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    lappend report "chain $chain: [llength $flops] flops on $root"
    incr chain
  }
}

if { $chain != $chain_count } {
  utl::error FLW 913 "stitched $chain chains, not $chain_count"
}
foreach line $report {
  utl::info FLW 914 $line
}
