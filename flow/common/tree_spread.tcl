# CLOCK SPREAD AFTER THE TREE
# The late rising arrival with the derate, as the skew check reads it, over every register and macro clock pin of
# a clock. On release 1.0's partition the tree's 71.4 ps at SS grew by 31.6 ps to sign-off, and the four partition
# feeds added 22.3 ps, so a tree over SCL_TREE_SPREAD_PS cannot meet the 100 ps through the hierarchy (record
# Pixel-clock skew through the hierarchy, fifth attempt).
proc tree_spread {clock} {
  set rise [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set earliest ""
  set latest ""
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) >= 1e20} {
      error "tree spread: [get_full_name $pin] has no $clock arrival"
    }
    set arrival [expr {$arrival - $rise}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$earliest eq ""} {
    error "tree spread: no register is clocked by $clock"
  }
  return [list [expr {[lindex $latest 0] - [lindex $earliest 0]}] $earliest $latest]
}

proc tree_spread_check {clock limit} {
  lassign [tree_spread $clock] spread earliest latest
  puts [format "cts: %s spread %.1f ps at SS, %s at %.1f to %s at %.1f ps (limit %s ps)" $clock $spread \
    [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $limit]
  if {$spread > $limit} {
    error [format "the %s tree spreads over %.1f ps, above %s ps" $clock $spread $limit]
  }
}
