# The platform estimates clock wires at 51 ohm/um, well above any upper
# layer. The tree is built and timed with M5 resistance, as its insertion
# budget assumes.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the eight SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off here and
# hung on the register tree after it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_nets $inst [$pin getNet]
  $pin disconnect
}
utl::info FLW 931 "[expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins disconnected"

# clock mux cells
# The tree builder moves the root driver of a tree to the middle of its
# sinks, which put the core clock OR3 80 um from its gates. The mux cells
# stay under the clock pins.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_(core|fabric|ring)_clock_mux\.} [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
