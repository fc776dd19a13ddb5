# the incremental routes after the timing repairs leave a track over capacity here and there, which
# a full route of the repaired placement clears
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
