source $::env(SCL_ROOT)/flow/common/scan_swap.tcl

# FLOORPLAN ENDPOINTS
source $::env(SCL_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints floorplan
