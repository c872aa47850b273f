utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# From the tree on, the flow times the 200G clocks and the scan clock
# together (constraints/flow.sdc), so the placed database is loaded with
# that SDC in place of the one placement used.
file copy -force $::env(MODE_SDC) $::env(RESULTS_DIR)/4_0_mode.sdc
load_design 3_place.odb 4_0_mode.sdc

# port buffers
# Placement buffered the data ports only. The clock, scan and test ports,
# which its SDC held constant or took as clocks, get a buffer at the pin
# here, so that no port meets logic directly.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] } {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    continue
  }
  set name [$bterm getName]
  set cell [expr {[string match clk_* $name] || $name eq "scan_clk" ? "BUFx12_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
  lassign [$bterm getFirstPinLocation] found x y
  set suffix [regsub -all {[^A-Za-z0-9]} $name _]
  insert_buffer -net [$net getName] -buffer_cell $cell -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name port_buffer_$suffix -net_name port_net_$suffix
  utl::info FLW 939 "$name buffered"
}

source $::env(PROJECT_DIR)/flow/clock_prepare.tcl

# scan enable
# The placement SDC holds scan_en at 0, so placement left it one net, and
# the split clock gates add their SE pins to it.
source $::env(PROJECT_DIR)/flow/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design_helper

source $::env(PROJECT_DIR)/flow/clock_tree.tcl
source $::env(PROJECT_DIR)/flow/scan_clock_balance.tcl

# spare flops are held once their clock pins are on leaves
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# constraints against the built tree
# The port budgets count from the mean register clock arrival, which exists
# only now, so the mode SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# timing repair
# The scan links are a few um long, so nearly every one needs a hold delay.
# One HB delay cell does the work of two or three buffers there. The
# platform's *xp* rule bars them, so they are freed for this repair only.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# repair buffers join the supply nets
global_connect
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
