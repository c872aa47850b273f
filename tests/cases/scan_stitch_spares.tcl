# Adds tied-off spare flops to a database from before the stitch, stitches
# the chains, and fails if a spare joined a chain.
# Run as: PLACED_ODB=.../3_2_place_iop.odb PROJECT_DIR=$PWD openroad -exit tests/cases/scan_stitch_spares.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tie [odb::dbNet_create $block spare_tie_low]

# spares on a coarse grid, as the spare cell script places them
set spares {}
set row 0
foreach {type pins} {SDFHx1 {D SI SE CLK} DFFHQNx1 {D CLK}} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_R]
  for { set column 0 } { $column < 4 } { incr column } {
    set inst [odb::dbInst_create $block $master spare_${type}_g${column}_${row}_0]
    foreach pin $pins {
      [$inst findITerm $pin] connect $tie
    }
    $inst setLocation [expr {(20 + 50 * $column) * 1000}] [expr {(20 + 60 * $row) * 1000}]
    $inst setPlacementStatus FIRM
    lappend spares $inst
  }
  incr row
}

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

set joined 0
foreach inst $spares {
  set input [$inst findITerm [expr {[$inst findITerm SI] == "NULL" ? "D" : "SI"}]]
  set output [[$inst findITerm QN] getNet]
  if { [$input getNet] != $tie || ($output != "NULL" && [llength [$output getITerms]] > 1) } {
    puts "spare [$inst getName] is on a chain"
    incr joined
  }
}
if { $joined } {
  utl::error FLW 918 "$joined of [llength $spares] spare flops joined a chain"
}
puts "[llength $spares] spare flops, none on a chain"
