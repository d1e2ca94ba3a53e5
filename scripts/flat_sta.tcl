# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# CLOCK GATES
# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, which leaves the
# registers behind it untimed: the always-on gates have a tied enable, and shift mode holds scan_en at 1. The
# test enable of every gate, and an enable driven by a tie cell, are cut here, so each gate passes both edges.
set cut 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin {SE ENA} {
    set gate_pin [get_pins [get_full_name $gate]/$pin]
    set net [get_nets -quiet -of_objects $gate_pin]
    if {$net eq ""} {
      continue
    }
    set tied 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 1
      }
    }
    if {$pin eq "SE" || $tied} {
      disconnect_pin $net $gate_pin
      incr cut
    }
  }
}
puts "FLAT cut_gate_pins $cut"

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
  set rise_edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set pins [all_registers -edge_triggered -clock $clock -clock_pins]
  set latest -1e30
  set earliest 1e30
  set counts {}
  set unclocked 0
  foreach pin $pins {
    set owner [lindex [split [get_full_name $pin] /] 0]
    dict incr counts [expr {$owner in $::env(FLAT_INSTANCES) ? $owner : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) >= 1e20} {
      incr unclocked
      puts "FLAT unclocked [get_full_name $pin]"
      continue
    }
    set latency [expr {$arrival - $rise_edge}]
    if {$latency > $latest} {
      set latest $latency
      set latest_pin [get_full_name $pin]
    }
    if {$latency < $earliest} {
      set earliest $latency
      set earliest_pin [get_full_name $pin]
    }
  }
  dict for {owner count} $counts {
    puts "FLAT pins $owner $count"
  }
  puts "FLAT unclocked $unclocked"
  puts "FLAT earliest $earliest_pin $earliest"
  puts "FLAT latest $latest_pin $latest"
  puts [format "FLAT %s %s skew %s pins %d spread_ps %.2f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $clock \
    [llength $pins] [expr {$latest - $earliest}]]
}
puts "FLAT done"
