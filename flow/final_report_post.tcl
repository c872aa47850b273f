# The stock report reads the SPEF once for all corners, which leaves hold at
# the fast corner a few ps off. Each corner reads it again for itself.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

source $::env(PROJECT_DIR)/flow/slack_table.tcl
slack_table $::env(REPORTS_DIR)/6_slack.rpt
