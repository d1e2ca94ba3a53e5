# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that the port delays count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(SCL_SDC)
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# HOLD REPAIR
# The resizer takes no hold-cell list, so every other buffer is barred for this call.
set barred {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ni $::env(TECHSETUP_HOLD_CELLS)} {
    lappend barred $cell
  }
}
set_dont_use $barred
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use $barred
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose

# CTS ENDPOINTS
source $::env(TOP_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints cts
