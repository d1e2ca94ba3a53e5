# Per-net capacitance of a routed design, once from the global route stored in it with the techsetup RC and
# once from OpenRCX, with each net's length by layer. Environment: RC_ODB (routed database), RC_LIBS (the
# Liberty files of its cells and macros), RC_TCL (techsetup setRC.tcl), RC_RULES (OpenRCX rules), RC_OUT (folder).
foreach name {RC_ODB RC_LIBS RC_TCL RC_RULES RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "techsetup_rc_dump: $name is not set"
  }
}
file mkdir $::env(RC_OUT)

foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_ODB)
source $::env(RC_TCL)

# GLOBAL ROUTE ESTIMATE
# The routed database keeps the global route of its stage, which is what the stage's repair timed. Do not read
# route.guide here: read_guides replaces that route (GRT-0008), and the estimate built on it keeps each net's
# capacitance but breaks its RC tree into pieces.
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/estimate.spef
report_wire_length -net * -global_route -detailed_route -verbose -file $::env(RC_OUT)/lengths.csv

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_OUT)/extracted.spef
