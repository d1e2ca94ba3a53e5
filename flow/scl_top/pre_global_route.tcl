# REPAIR AT GLOBAL ROUTE
# The stage's own repair, then a detailed placement and a full global route. On the release run its hold
# buffers left the incremental global route with congestion (GRT-0116), where the stage's first route had none
# at 13% usage, and the stage stopped. A full route with its congestion iterations spreads the changed nets.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  ::orfs_repair_timing_helper {*}$args
  log_cmd detailed_placement
  log_cmd global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_full.rpt
  log_cmd estimate_parasitics -global_routing
}
