# SYNTHESIS ENDPOINTS
# The synthesized netlist as ABC left it: no wires, ideal clocks, plain flops.
source $::env(TOP_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints synthesis
