# DETAILED ROUTE ENDPOINTS
# The final report has read the extracted parasitics of the routed design.
source $::env(SCL_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints drt
