# PLACEMENT ENDPOINTS
estimate_parasitics -placement
source $::env(TOP_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints place
