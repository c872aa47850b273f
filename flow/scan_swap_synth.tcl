read_db $::env(SWAP_ODB)
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
if { $swapped > 0 } {
  write_db $::env(SWAP_ODB)
}
