# Takes the scan balance chains out of a database from the clock tree stage
# on, so that the scan clock reaches the fabric and ring test muxes straight
# from its port buffer again, and writes the result for the clock report.
# Run as: BALANCED_ODB=... UNBALANCED_ODB=... openroad -exit tests/cases/scan_clock_unbalanced.tcl
read_db $::env(BALANCED_ODB)
set block [ord::get_db_block]

set removed 0
foreach tree {fabric ring} {
  set mux [$block findInst u_${tree}_clock_mux.u_mux]
  set scan_input [$mux findITerm B1]
  while { 1 } {
    set net [$scan_input getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match scan_balance_* [[$driver getInst] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
if { !$removed } {
  error "no scan balance buffer found in $::env(BALANCED_ODB)"
}
puts "$removed scan balance buffers removed"
write_db $::env(UNBALANCED_ODB)
