utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# From the tree on, the flow times the 200G clocks and the scan clock
# together (constraints/flow.sdc), so the placed database is loaded with
# that SDC in place of the one placement used.
file copy -force $::env(MODE_SDC) $::env(RESULTS_DIR)/4_0_mode.sdc
load_design 3_place.odb 4_0_mode.sdc

# scan enable
# The mode SDC holds scan_en at 0, so placement left it one net of about
# 17,700 pins. Its buffer tree is built here with the constant lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

source $::env(PROJECT_DIR)/flow/clock_prepare.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl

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
