# scan enable tree
# scan_en reaches about 17,700 SE pins of scan flops and clock gates. The
# resizer buffered it as one wide net and left leaves of up to 105 pins,
# whose far pins saw 364 ps of slew at SS once routed. It is built here like
# a clock tree without balancing: leaves of at most 24 pins within 25 um,
# then levels of at most 8 drivers whose span doubles from level to level.
set block [ord::get_db_block]
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if { [llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  utl::error FLW 941 "scan_en has no port buffer"
}
set enable_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set enable_buffers 0

proc enable_driver { level loads master } {
  set block [ord::get_db_block]
  lassign [centre_of $loads] x y
  set name "scan_en_tree_l${level}_$::enable_buffers"
  set net [odb::dbNet_create $block "${name}_net"]
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  incr ::enable_buffers
  return [list [$inst findITerm A] $x $y]
}

proc centre_of { items } {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# every buffer that placement put on the net goes, so the tree starts from the pins
# Spare cells have every input tied low and are never taken into the tree.
set pins {}
set old_buffers {}
set pending [list $enable_root]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match spare_* [$inst getName]] } {
      continue
    }
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
  }
}
foreach pin $pins {
  [lindex $pin 0] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

set units {}
foreach group [split_groups $pins 24 25] {
  lappend units [enable_driver leaf $group BUFx4_ASAP7_75t_R]
}
set leaf_count [llength $units]
set level 0
set span 25
while { [llength $units] > 1 } {
  set master [expr {$span > 100 ? "BUFx16f_ASAP7_75t_R" : ($span > 50 ? "BUFx12f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R")}]
  set drivers {}
  foreach group [split_groups $units 8 $span] {
    lappend drivers [enable_driver $level $group $master]
  }
  set units $drivers
  incr level
  set span [expr {2 * $span}]
}
[lindex $units 0 0] connect $enable_root
utl::info FLW 942 "scan_en: [llength $pins] pins, $leaf_count leaves, $::enable_buffers buffers in [expr {$level + 1}] levels, [llength $old_buffers] placement buffers removed"
