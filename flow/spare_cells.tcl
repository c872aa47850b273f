set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set spare_distance [expr {round($::env(SPARE_DISTANCE) * $units)}]

# The pass-through registers fill the rows under the pt_ pins to this
# depth (stage 1 took 21 um at the release 1.1 placement), and port
# buffers sit within a few rows of their pins.
set pass_through_depth [expr {round(21.6 * $units)}]
set pin_depth [expr {round(4.32 * $units)}]

# keep-outs
# The hard blockages are the macro halos of MACRO_ROWS_HALO_X and _Y, which
# the placement stage no longer sees, and the soft ones the channel mouths.
set keep_outs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pass-through bands and pin access strips, from the ports
set pass_west [$core xMax]
set pass_east [$core xMin]
set edges [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [string match pt_* [$bterm getName]] } {
    set pass_west [expr {min($pass_west, $x)}]
    set pass_east [expr {max($pass_east, $x)}]
  }
  if { $y >= [$core yMax] } {
    dict lappend edges north $x
  } elseif { $y <= [$core yMin] } {
    dict lappend edges south $x
  } elseif { $x <= [$core xMin] } {
    dict lappend edges west $y
  } else {
    dict lappend edges east $y
  }
}
lappend keep_outs [list $pass_west [expr {[$core yMax] - $pass_through_depth}] $pass_east [$core yMax]]
lappend keep_outs [list $pass_west [$core yMin] $pass_east [expr {[$core yMin] + $pass_through_depth}]]
dict for {edge places} $edges {
  set low [tcl::mathfunc::min {*}$places]
  set high [tcl::mathfunc::max {*}$places]
  switch $edge {
    north { lappend keep_outs [list $low [expr {[$core yMax] - $pin_depth}] $high [$core yMax]] }
    south { lappend keep_outs [list $low [$core yMin] $high [expr {[$core yMin] + $pin_depth}]] }
    west { lappend keep_outs [list [$core xMin] $low [expr {[$core xMin] + $pin_depth}] $high] }
    east { lappend keep_outs [list [expr {[$core xMax] - $pin_depth}] $low [$core xMax] $high] }
  }
}

# placed cells so far (taps) by row
set taken [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc subtract { intervals low high } {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if { $high <= $a || $low >= $b } {
      lappend result $interval
      continue
    }
    if { $low > $a } {
      lappend result [list $a $low]
    }
    if { $high < $b } {
      lappend result [list $high $b]
    }
  }
  return $result
}

# free stretches of each row
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach zone $keep_outs {
    lassign $zone zx0 zy0 zx1 zy1
    if { $zy0 < $y1 && $zy1 > $y0 } {
      set free [subtract $free $zx0 $zx1]
    }
  }
  if { [dict exists $taken $y0] } {
    foreach interval [dict get $taken $y0] {
      set free [subtract $free {*}$interval]
    }
  }
  lappend ::rows [list $y0 $y1 [$box xMin] [[$row getSite] getWidth] [$row getOrient] $free]
}

# The nearest free site to (x, y) for a cell of the given width, within
# reach in x and y, as {distance row_index x}, or an empty list.
proc nearest_site { x y width reach_x reach_y } {
  set best {}
  set index 0
  foreach row $::rows {
    lassign $row y0 y1 row_x site orient free
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if { $dy > $reach_y || ($best ne {} && $dy >= [lindex $best 0]) } {
      incr index
      continue
    }
    foreach interval $free {
      lassign $interval a b
      if { $b - $a < $width } {
        continue
      }
      set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
      set left [expr {$row_x + (($left - $row_x + $site - 1) / $site) * $site}]
      if { $left + $width > $b } {
        incr left [expr {-$site}]
      }
      if { $left < $a } {
        continue
      }
      set dx [expr {abs($left + $width / 2 - $x)}]
      if { $dx > $reach_x } {
        continue
      }
      if { $best eq {} || $dx + $dy < [lindex $best 0] } {
        set best [list [expr {$dx + $dy}] $index $left]
      }
    }
    incr index
  }
  return $best
}

# A placed spare takes its site and one site either side, so that every
# pin of a spare keeps its access.
proc place_spare { inst site_choice } {
  lassign $site_choice distance index left
  lassign [lindex $::rows $index] y0 y1 row_x site orient free
  set width [[$inst getMaster] getWidth]
  $inst setOrient $orient
  $inst setLocation $left $y0
  $inst setPlacementStatus FIRM
  set free [subtract $free [expr {$left - $site}] [expr {$left + $width + $site}]]
  lset ::rows $index 5 $free
}

# group contents, widest first
set mix {}
foreach item $::env(SPARE_MIX) {
  lassign [split $item :] type count
  set master [$db findMaster ${type}_ASAP7_75t_L]
  if { $master == "NULL" } {
    utl::error FLW 961 "spare type $type has no LVT master"
  }
  lappend mix [list $type $count $master [$master getWidth]]
}
set mix [lsort -integer -decreasing -index 3 $mix]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# A flop with a tied clock pin is an unclocked register to the timer, so
# the spare flops hang on the core clock like free registers, and the tree
# builder gives them leaves.
set core_clock [$block findNet core_clk]
if { $core_clock == "NULL" } {
  utl::error FLW 966 "no core_clk net for the spare flops"
}

# groups on the grid
set width [$core dx]
set height [$core dy]
set columns [expr {int(ceil(double($width) / $spare_pitch))}]
set grid_rows [expr {int(ceil(double($height) / $spare_pitch))}]
set step_x [expr {$width / $columns}]
set step_y [expr {$height / $grid_rows}]
set reach_x [expr {3 * $step_x / 4}]
set reach_y [expr {3 * $step_y / 4}]
set groups {}
set spares 0
set skipped {}
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $grid_rows } { incr row } {
    set group g${column}_$row
    set x [expr {[$core xMin] + $column * $step_x + $step_x / 2}]
    set y [expr {[$core yMin] + $row * $step_y + $step_y / 2}]

    # A grid point with no free site within three quarters of a pitch lies
    # over a macro, and its group is left out.
    if { [nearest_site $x $y [lindex $mix 0 3] $reach_x $reach_y] eq {} } {
      lappend skipped $group
      continue
    }
    set net [odb::dbNet_create $block spare_tie_lo_$group]
    set tie [odb::dbInst_create $block $tie_master spare_TIELOx1_${group}_0]
    [$tie findITerm L] connect $net
    set members [list $tie]
    foreach item $mix {
      lassign $item type count master
      for { set n 0 } { $n < $count } { incr n } {
        set inst [odb::dbInst_create $block $master spare_${type}_${group}_$n]
        foreach iterm [$inst getITerms] {
          if { [$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND} } {
            continue
          }
          if { [$iterm isClocked] } {
            $iterm connect $core_clock
          } else {
            $iterm connect $net
          }
        }
        lappend members $inst
        incr spares
      }
    }
    foreach inst [concat [lrange $members 1 end] [list $tie]] {
      set choice [nearest_site $x $y [[$inst getMaster] getWidth] $step_x $step_y]
      if { $choice eq {} } {
        utl::error FLW 962 "no site for [$inst getName]"
      }
      place_spare $inst $choice
    }
    lappend groups $group
  }
}

# global_connect skips dont_touch cells, and a dont_touch net takes no new pin
# The tree builder moves the spare flops' clock pins to leaf nets, so they
# are held from the clock tree stage on.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}
foreach group $groups {
  [$block findNet spare_tie_lo_$group] setDoNotTouch 1
}

# distance check
# Every fourth row is sampled every 2 um. A point's distance to the nearest
# spare of each type is bounded by its distance to a group's centre plus the
# farthest type of that group from the centre.
set centres [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\w+)_(g\d+_\d+)_\d+$} [$inst getName] -> type group] && $type ne "TIELOx1" } {
    set box [$inst getBBox]
    dict lappend centres $group $type \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set reach {}
dict for {group items} $centres {
  set xs {}
  set ys {}
  foreach {type place} $items {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set gx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set gy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set nearest [dict create]
  foreach {type place} $items {
    set distance [expr {abs([lindex $place 0] - $gx) + abs([lindex $place 1] - $gy)}]
    if { ![dict exists $nearest $type] || $distance < [dict get $nearest $type] } {
      dict set nearest $type $distance
    }
  }
  lappend reach [list $gx $gy [tcl::mathfunc::max {*}[dict values $nearest]]]
}
set worst 0
set sample_step [expr {2 * $units}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ([$box yMin] - [$core yMin]) % (4 * [[$row getSite] getHeight]) } {
    continue
  }
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  for { set px [$box xMin] } { $px <= [$box xMax] + $sample_step - 1 } { incr px $sample_step } {
    set px [expr {min($px, [$box xMax])}]
    set best [expr {2 * ($width + $height)}]
    foreach item $reach {
      lassign $item gx gy radius
      set best [expr {min($best, abs($px - $gx) + abs($py - $gy) + $radius)}]
    }
    set worst [expr {max($worst, $best)}]
  }
}
set worst_um [expr {$worst / double($units)}]
utl::info FLW 963 "[llength $groups] spare groups of [expr {$spares / [llength $groups]}] cells and a tie ($spares spares), [llength $skipped] grid points over macros ([join $skipped { }])"
utl::info FLW 964 [format "every sampled row point within %.1f um of each spare type" $worst_um]
if { $worst > $spare_distance } {
  utl::error FLW 965 [format "spares %.1f um from a point of the cell area, more than %.1f um" $worst_um $::env(SPARE_DISTANCE)]
}
