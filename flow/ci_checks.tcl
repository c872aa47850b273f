source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_ODB)
set mode $::env(CI_MODE)

# The grid is judged after detailed placement, since a cell that is not yet
# legal on a row reads as unconnected.
if { $mode eq "grid" } {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  utl::info FLW 924 "power grid connected"
} else {
  # constraints
  read_sdc constraints/$mode.sdc
  set setup_report $::env(LOG_DIR)/ci_check_setup_$mode.txt
  if { $mode eq "scan_shift" } {
    # With scan_en and test_mode held at 1, OpenSTA passes no rising edge
    # through the clock gates, so the registers behind them read as unclocked
    # and their endpoints as unconstrained. signoff --early times them, and
    # judges those two checks in this mode.
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks > $setup_report
  } else {
    check_setup -verbose > $setup_report
  }
  set problems [string trim [read [set channel [open $setup_report]]]]
  close $channel
  if { $problems ne "" } {
    puts $problems
    utl::error FLW 921 "check_setup is not clean in $mode"
  }

  # supply pins
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $loose] } {
    utl::error FLW 922 "[llength $loose] supply pins are unconnected: [lrange $loose 0 4]"
  }
  utl::info FLW 923 "$mode: constraints and supply pins clean"
}
