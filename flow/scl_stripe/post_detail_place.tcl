# PLACEMENT ENDPOINTS
estimate_parasitics -placement
source $::env(SCL_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints place
