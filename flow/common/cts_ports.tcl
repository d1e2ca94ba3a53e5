# PORT REGISTER CLOCKS
# Sourced after the tree is built, with propagated clocks and placement parasitics. The registers behind the data
# ports are brought to within SCL_PORT_SKEW ps of the mean late clock arrival of all registers, because the port
# budgets count from that mean. An early register gets clock buffers in front of its clock pin, one a pass. Late
# ones are left: taps from earlier nets of their gate's tree overshot by tens of ps and did not settle.
set port_skew [expr {[info exists ::env(SCL_PORT_SKEW)] ? $::env(SCL_PORT_SKEW) : 10.0}]
set port_buffer [lindex $::env(CTS_BUF_LIST) 0]
set port_block [ord::get_db_block]
set ::port_delay_count 0

proc port_clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
}

proc port_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [port_clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc port_register_pins {} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst|scan)} [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan} [get_name $port]]} {
      lappend data_outputs $port
    }
  }
  set cells {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    lappend cells [get_cells -quiet -of_objects $pin]
  }
  foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    lappend cells [get_cells -quiet -of_objects $pin]
  }
  # A clock gate whose enable comes from a port is no port register: its clock pin lies above its registers'
  # tree, and a buffer there delays them all (the data registers that load on valid, 130 ps late in five passes).
  set pins {}
  foreach cell [lsort -unique [concat {*}$cells]] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return $pins
}

# Each pass decides every move on one timing state, then edits, since parasitics are stale after an edit.
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [port_mean_arrival]
  set moves {}
  set offsets {}
  foreach pin [port_register_pins] {
    set arrival [port_clock_arrival $pin]
    if {$arrival ne ""} {
      lappend offsets [expr {$arrival - $mean}]
    }
    if {$arrival ne "" && $arrival < $mean - $port_skew} {
      lappend moves [list $pin [sta::sta_to_db_pin $pin]]
    }
  }

  foreach move $moves {
    lassign $move pin iterm
    set net [$iterm getNet]
    incr ::port_delay_count
    set buffer [odb::dbInst_create $port_block [[ord::get_db] findMaster $port_buffer] \
      "port_clock_buffer_$::port_delay_count"]
    set buffered [odb::dbNet_create $port_block "port_clock_net_$::port_delay_count"]
    $buffered setSigType CLOCK
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
  }
  set offsets [lsort -real $offsets]
  puts [format "cts: pass %d, port registers %+.1f to %+.1f ps of the mean late arrival %.1f ps, %d delayed" $pass \
    [lindex $offsets 0] [lindex $offsets end] $mean [llength $moves]]
  if {![llength $moves]} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
