# PARTITION GAPS
# A signal from the south channel to the north one that does not go round by the strip crosses in a 1.6 um gap
# between two partitions, with no rows, so no repeater can stand in it. The router put the enable and scan-enable
# wires of the always-on gate's north clone on M3 for 187 um there (run t13): 0.411 ns of slew at
# sign-off against 0.32 ns, with 36 ohm/um on M3 against 19 on M5 and 13 on M7 (the techsetup's layer RC), and
# no repair can mend it. M2, M3 and M5 are closed in the gaps, so that such wires take M7. On M5 (run t19) the
# scan-enable of that gate, driven by a BUFx16f over 183 um, still read 0.402 ns at sign-off; M7 has 13 ohm/um
# and 0.147 fF/um against M5's 19 ohm/um and 0.172 fF/um.
set gap_block [ord::get_db_block]
set gap_dbu [$gap_block getDbUnitsPerMicron]
set gap_boxes {}
foreach inst [$gap_block getInsts] {
  if {[[$inst getMaster] getName] eq "scl_stripe"} {
    set box [$inst getBBox]
    lappend gap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gap_boxes [lsort -integer -index 0 $gap_boxes]
set gap_count 0
foreach left [lrange $gap_boxes 0 end-1] right [lrange $gap_boxes 1 end] {
  lassign $left lx0 ly0 lx1 ly1
  lassign $right rx0 ry0 rx1 ry1
  if {$rx0 <= $lx1} {
    continue
  }
  set region [list [expr {$lx1 / double($gap_dbu)}] [expr {max($ly0, $ry0) / double($gap_dbu)}] \
    [expr {$rx0 / double($gap_dbu)}] [expr {min($ly1, $ry1) / double($gap_dbu)}]]
  foreach layer {M2 M3 M5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  puts "grt: M2, M3 and M5 closed in the partition gap [join $region { }] um"
  incr gap_count
}
if {$gap_count != [llength $gap_boxes] - 1} {
  error "grt: [llength $gap_boxes] partitions but $gap_count gaps between them"
}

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
