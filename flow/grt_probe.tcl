read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB)
source $::env(FASTROUTE_TCL)

# The extra iterations are capped, so that a layout that does not converge
# still gives its report and map.
set probe $::env(PROBE_NAME)
set report $::env(REPORTS_DIR)/congestion_$probe.rpt
file delete -force $report
global_route -congestion_iterations $::env(PROBE_ITERATIONS) -congestion_report_file $report \
  -congestion_report_iter_step 5 -allow_congestion -verbose

# overflow map, red horizontal and blue vertical
# The router writes no report once every gcell fits, and then there is no map.
if { [file exists $report] } {
  set pictures $::env(WORK_HOME)/pictures
  file mkdir $pictures
  exec openroad -python -exit $::env(PROJECT_DIR)/flow/layout_image.py \
    --odb $::env(RESULTS_DIR)/$::env(PROBE_ODB) --view overflow --report $report \
    --out $pictures/overflow_$probe.png >@ stdout 2>@ stderr
} else {
  utl::info FLW 951 "no overflow left after $::env(PROBE_ITERATIONS) extra iterations"
}
