# GLOBAL ROUTE ENDPOINTS
source $::env(SCL_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints grt
