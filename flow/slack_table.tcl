# worst and total negative slack of a path group at one corner
# A path end is freed by the next find_timing_paths, so each slack is read
# before the next search.
proc group_slack { group corner side } {
  set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side]
  if { ![llength $paths] } {
    return [list - 0.0 0]
  }
  set worst [format %.1f [get_property [lindex $paths 0] slack]]
  set total 0.0
  set failing [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}

# setup at the slow corner, hold at the fast one
proc slack_table { path } {
  set table [open $path w]
  puts $table [format "%-12s %10s %12s %8s %10s %12s %8s" group "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing]
  foreach group [sta::path_group_names] {
    lassign [group_slack $group slow max] setup_worst setup_total setup_count
    lassign [group_slack $group fast min] hold_worst hold_total hold_count
    puts $table [format "%-12s %10s %12.1f %8d %10s %12.1f %8d" $group $setup_worst $setup_total \
      $setup_count $hold_worst $hold_total $hold_count]
  }

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
      incr cells
    }
  }
  puts $table "standard cells $cells"
  close $table
  report_design_area
}
