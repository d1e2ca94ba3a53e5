# TREE BUFFERS
# ORFS has no setting for the root buffer, so the whole argument list is given here.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
if {[info exists ::env(SCL_CTS_ROOT_BUF)]} {
  lappend ::env(CTS_ARGS) -root_buf $::env(SCL_CTS_ROOT_BUF)
}
if {[info exists ::env(SCL_CTS_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(SCL_CTS_ARGS)
}

# ROOT GATES
# The partition's root gates are ICGx1 in the RTL's wrapper, and each drives its domain's first tree buffer.
# That net reached 91 ps of slew at TT after the tree (run p8 and trials on its placement), so the gates are
# swapped to a stronger cell of the same function here.
if {[info exists ::env(SCL_ROOT_GATE_CELL)]} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SCL_ROOT_GATES) [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $::env(SCL_ROOT_GATE_CELL)]
      incr swapped
    }
  }
  if {!$swapped} {
    error "no root gate matches $::env(SCL_ROOT_GATES)"
  }
  puts "cts: $swapped root gates now $::env(SCL_ROOT_GATE_CELL)"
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
