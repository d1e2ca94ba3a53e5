# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
# The SDC reads the mode and corner as in sign-off, and measures port budgets on the built tree.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
# The partition's SRAM derate lives in its own SDC, which the top does not read.
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  set typical_only [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}

# SLACK
foreach {side label} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "FLAT %s %s %s wns_ps %.2f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $label $slack]
  report_checks -path_delay $side -group_path_count 5 -format end
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# CLOCK ARRIVAL SPREAD
if {[info exists ::env(FLAT_SKEW_CLOCK)]} {
  set clock $::env(FLAT_SKEW_CLOCK)
  set pins [all_registers -edge_triggered -clock $clock -clock_pins]
  set latest -1e30
  set earliest 1e30
  set counts {}
  foreach pin $pins {
    set owner [lindex [split [get_full_name $pin] /] 0]
    dict incr counts [expr {$owner in $::env(FLAT_INSTANCES) ? $owner : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  dict for {owner count} $counts {
    puts "FLAT pins $owner $count"
  }
  puts "FLAT earliest $earliest_pin $earliest"
  puts "FLAT latest $latest_pin $latest"
  puts [format "FLAT %s %s skew %s pins %d spread_ps %.2f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $clock \
    [llength $pins] [expr {$latest - $earliest}]]
}
puts "FLAT done"
