# TREE BUFFERS
# ORFS has no setting for the root buffer, so the whole argument list is given here. Levels are balanced across
# the root clock gates and the register-group gates behind them. The long trunks from the clk_pix port to the
# top strip are buffered every 50 um: with the builder's own spacing each 150 um stage took 145 ps at SS, and
# the top's registers sat 880 ps behind the port (750 ps with this setting, at the first placement).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -distance_between_buffers 50 \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(TECHSETUP_CTS_ROOT_BUF)]

# MACRO CLOCK PINS
# The builder would put the staging SRAMs and the partitions on a macro tree of their own, clocked far from the
# registers. Their clock pins are detached here. post_cts.tcl hangs each SRAM clock on the register tree of its
# own clock net and gives each partition a feed delayed to the top registers' mean less its own insertion.
set ::top_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(clk_pix|wclk|rclk)$} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::top_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: detached [llength $::top_macro_clocks] macro clock pins"
