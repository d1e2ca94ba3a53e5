# LAYER CAPACITY
# With the platform's flat 0.25 the global route loaded M2 and M3 to 35% and 51% and left M4 and M6 at 15% and 2%
# (run p9), and the detailed router spent most of its passes on M2 and M3 spacing. Derating M2 and M3 more and M4
# to M6 less moved 17% of the M2 and M3 demand up, for 1.6% more wire (run p9a, no overflow).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

# REPAIR AT GLOBAL ROUTE
# The flow's repair_timing_helper repairs setup and hold in one call, with no bound on the hold repair, which
# can stall and end the stage at its buffer limit (RSZ-0060; see hold_mend.tcl). This hook replaces it for the
# stage: the same setup repair, a hold cell in front of each endpoint in violation, the hold repair bounded at
# 3% buffers, and a hold cell in front of each endpoint still under the hold margin whose setup slack allows it.
source $::env(SCL_ROOT)/flow/common/hold_mend.tcl
proc ::repair_timing_helper {args} {
  set setup_args [list -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose]
  if {[info exists ::env(TNS_END_PERCENT)]} {
    lappend setup_args -repair_tns $::env(TNS_END_PERCENT)
  }
  log_cmd repair_timing {*}$setup_args
  # The endpoints in violation first, on which the repair stalled (run p10), then the repair for the rest.
  set cell [lindex $::env(TECHSETUP_HOLD_CELLS) 0]
  hold_mend 0 $cell 40 -global_routing
  hold_repair_bounded $::env(HOLD_SLACK_MARGIN) 3
  hold_mend $::env(HOLD_SLACK_MARGIN) $cell 40 -global_routing
}
