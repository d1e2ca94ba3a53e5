# TREE BUFFERS
# ORFS has no setting for the root buffer, so the whole argument list is given here.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
if {[info exists ::env(SCL_CTS_ROOT_BUF)]} {
  lappend ::env(CTS_ARGS) -root_buf $::env(SCL_CTS_ROOT_BUF)
}
if {[info exists ::env(SCL_CTS_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(SCL_CTS_ARGS)
}

# MACRO CLOCK PINS
# The builder would give the macros a tree of their own, clocked far ahead of the registers, and every macro
# input would then need hold buffers. Their clock pins are detached here, and cts_post.tcl hangs each one on
# the register tree of its own clock gate.
set ::cts_macro_clocks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend ::cts_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: detached [llength $::cts_macro_clocks] macro clock pins"
