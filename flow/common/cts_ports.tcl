# PORT REGISTER CLOCKS
# Sourced after the tree is built, with propagated clocks and placement parasitics. The registers behind the data
# ports are brought to within SCL_PORT_SKEW ps of the mean late clock arrival of all registers, because the port
# budgets count from that mean. An early register gets clock buffers in front of its clock pin. A late one moves
# to an earlier leaf net of its own clock gate's tree, never to another gate's.
set port_skew [expr {[info exists ::env(SCL_PORT_SKEW)] ? $::env(SCL_PORT_SKEW) : 10.0}]
set port_buffer [lindex $::env(CTS_BUF_LIST) 0]
set port_block [ord::get_db_block]
set ::port_delay_count 0
# One clock buffer with a single register load, at SS.
set port_buffer_delay 15.0

proc port_clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
}

proc port_net_arrival {net} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set arrival [port_clock_arrival $pin]
      if {$arrival ne ""} {
        return $arrival
      }
    }
  }
  return ""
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
  set pins {}
  foreach cell [lsort -unique [concat {*}$cells]] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return $pins
}

# The clock gate nearest a clock net, through the tree's buffers, and every net of that gate's tree.
proc port_gate_nets {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Each pass decides every move on one timing state, then edits, since parasitics are stale after an edit.
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [port_mean_arrival]
  set moves {}
  set offsets {}
  set taps {}
  foreach pin [port_register_pins] {
    set arrival [port_clock_arrival $pin]
    if {$arrival ne ""} {
      lappend offsets [expr {$arrival - $mean}]
    }
    if {$arrival eq "" || abs($arrival - $mean) <= $port_skew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$arrival < $mean} {
      lappend moves [list $pin $iterm delay $net]
      continue
    }
    # A late register is tapped from a net of its gate's tree whose driver is within 15 um and which arrives at
    # least one buffer before the mean: the latest such net that has taken fewer than four taps in this pass.
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach tree_net [port_gate_nets $net] {
      if {[dict exists $taps [$tree_net getName]] && [dict get $taps [$tree_net getName]] >= 4} {
        continue
      }
      set near 0
      foreach candidate [$tree_net getITerms] {
        if {[$candidate isOutputSignal]} {
          lassign [[$candidate getInst] getLocation] x y
          set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= 15 * [$port_block getDbUnitsPerMicron]}]
        }
      }
      set tree_arrival [port_net_arrival $tree_net]
      if {!$near || $tree_arrival eq "" || $tree_arrival + $port_buffer_delay > $mean + $port_skew / 2.0} {
        continue
      }
      if {$best eq "" || $tree_arrival > $best_arrival} {
        set best $tree_net
        set best_arrival $tree_arrival
      }
    }
    if {$best ne ""} {
      dict incr taps [$best getName]
    }
    if {$best ne ""} {
      lappend moves [list $pin $iterm tap $best]
    }
  }

  foreach move $moves {
    lassign $move pin iterm action net
    incr ::port_delay_count
    set buffer [odb::dbInst_create $port_block [[ord::get_db] findMaster $port_buffer] \
      "port_clock_buffer_$::port_delay_count"]
    set buffered [odb::dbNet_create $port_block "port_clock_net_$::port_delay_count"]
    $buffered setSigType CLOCK
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$action eq "delay"} {
      set net [$iterm getNet]
    }
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
  }
  set offsets [lsort -real $offsets]
  puts [format "cts: pass %d, port registers %+.1f to %+.1f ps of the mean late arrival %.1f ps, %d moved" $pass \
    [lindex $offsets 0] [lindex $offsets end] $mean [llength $moves]]
  if {![llength $moves]} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
