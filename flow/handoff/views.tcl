read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)

# abstract
# Every routing layer that the block uses is blocked over the whole die, so
# the chip router reaches the block only at its pins. write_abstract_lef
# lays that obstruction over the pins too, so it is cut back around them.
write_abstract_lef -bloat_occupied_layers $out/work/lympstone_wmr.raw.lef
exec $::env(PYTHON_EXE) $::env(HANDOFF_SCRIPTS)/abstract_lef.py --raw $out/work/lympstone_wmr.raw.lef \
  --tech $::env(TECH_LEF) --out $out/lympstone_wmr.lef >@ stdout 2>@ stderr

# netlists
# Fill, decap and tap cells have no signal pin. They are left out of the
# timing netlist and kept, with their supplies, in the physical one.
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
utl::info FLW 960 "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $out/lympstone_wmr.v
write_verilog -include_pwr_gnd $out/lympstone_wmr_physical.v

# scan chains as stitched
set chains 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0 } {
    incr chains
  }
}
utl::info FLW 961 "$chains scan inputs drive a chain"
if { $chains == 0 } {
  utl::error FLW 962 "no scan input drives a chain: the database is not scan-stitched"
}
