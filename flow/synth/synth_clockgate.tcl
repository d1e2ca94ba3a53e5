# GATED REGISTER GROUPS
# Registers that share an enable get one ICG instead of a hold mux each. The test enable is tied low here and
# joined to scan_en by the scan swap, after floorplan.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SCL_CLOCKGATE_MIN)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
