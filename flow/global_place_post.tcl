# scan chains
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# The placer's buffers and the scan_out gates join the supply nets here,
# since ORFS connects new cells only in its final report.
global_connect
