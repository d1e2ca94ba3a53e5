# PLACEMENT SETUP REPAIR
# With ideal clocks the stream sequencer's read_pending registers missed by up to 63 ps after the first
# placement, deeper than the resizer's design repair reaches. Setup is repaired here to the placement margin.
source $::env(TOP_ROOT)/build/techsetup/margins.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $::techsetup_setup_margin(place) -skip_last_gasp
detailed_placement
check_placement

# PLACEMENT ENDPOINTS
estimate_parasitics -placement
source $::env(TOP_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints place
