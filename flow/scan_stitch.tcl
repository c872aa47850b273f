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
# Spare cells are tied off and stay out of every chain.
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# serpentine order in bands of rows
proc location_key { inst band_height } {
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

# The flop that a synchroniser's first stage feeds, through the inverter
# that QN-only flops need and any buffers that timing-driven placement adds
# after it.
proc second_stage { inst } {
  return [second_stage_on [[$inst findITerm QN] getNet] 4]
}

proc second_stage_on { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "D" } {
      return $load
    }
    if { $depth > 0 && ([string match INV* $master] || [string match BUF* $master]) } {
      set next [second_stage_on [[$load findITerm Y] getNet] [expr {$depth - 1}]]
      if { $next != "NULL" } {
        return $next
      }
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
        set loads [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {
          string cat [[$iterm getInst] getName] " " [[[$iterm getInst] getMaster] getName]
        }]
        utl::error FLW 915 "no second stage after [$inst getName]; its QN net reaches: [join $loads {, }]"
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

# domain order
# In shift every flop runs on scan_clk, so chains are cut from one list to
# equal lengths. Each domain is kept together in that list and ordered by
# location, so a chain steps between domains at most where a domain ends.
# Domains go from the smallest up. The clock mux synchronisers come last,
# because their clocks have no tree and arrive long before the core leaves:
# stepping into them from the core is safe for hold, and the last chain then
# ends on a second stage.
set sizes {}
set last_domains {}
dict for {root flops} $domains {
  set ordered [order_flops $flops $band_height]
  dict set domains $root $ordered
  set first_stages 0
  foreach inst $ordered {
    if { [string first stage1_q [$inst getName]] >= 0 } {
      incr first_stages
    }
  }
  if { 2 * $first_stages == [llength $ordered] } {
    lappend last_domains $root
  } else {
    lappend sizes [list [llength $ordered] $root]
  }
}
set all_flops {}
set domain_of [dict create]
foreach root [concat [lmap item [lsort -integer -index 0 $sizes] {lindex $item 1}] [lsort $last_domains]] {
  foreach inst [dict get $domains $root] {
    lappend all_flops $inst
    dict set domain_of [$inst getName] $root
  }
}

# stitch
set size [llength $all_flops]
set even [expr {double($size) / $chain_count}]
set start 0
set longest 0
set report {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr {($chain + 1) * $size / $chain_count - 1}]
  if { [string first stage1_q [[lindex $all_flops $end] getName]] >= 0 } {
    incr end
  }
  set flops [lrange $all_flops $start $end]
  set start [expr {$end + 1}]

  set scan_in [port_net "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set runs {}
  set previous ""
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $in_net
    set in_net [output_net $inst]
    set root [dict get $domain_of [$inst getName]]
    if { $root ne $previous } {
      lappend runs [list $root 0]
      set previous $root
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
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

  set longest [expr {max($longest, [llength $flops])}]
  set parts [lmap run $runs {format "%s %d" {*}$run}]
  lappend report "chain $chain: [llength $flops] flops, [expr {[llength $runs] - 1}] domain steps: [join $parts { > }]"
}

if { $start != $size } {
  utl::error FLW 913 "stitched $start of $size scan flops"
}
foreach line $report {
  utl::info FLW 914 $line
}
utl::info FLW 916 [format "%d scan flops in %d chains, longest %d, even split %.1f" $size $chain_count $longest $even]
# A pattern load takes as many shift cycles as the longest chain, which
# may stand at most 5% over an even split.
if { $longest > 1.05 * $even } {
  utl::error FLW 917 [format "longest chain %d is more than 5%% over the even split of %.1f" $longest $even]
}
