# GLOBAL ROUTE ENDPOINTS
source $::env(TOP_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints grt
