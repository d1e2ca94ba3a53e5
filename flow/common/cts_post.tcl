# MACRO CLOCK PINS
# Each detached macro clock pin joins the leaf net of its former clock net's tree whose driver lies nearest.
proc cts_tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        # Dummy loads that balance the tree drive no net.
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set leaves [cts_tree_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "the clock net $net_name of $inst_name reaches no register"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set driver_inst ""
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver_inst [$candidate getInst]
      }
    }
    if {$driver_inst eq ""} {
      set distance 0
    } else {
      lassign [$driver_inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "cts: $inst_name/$pin_name on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its driver"
}

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now: read the SDC again.
set ::clock_tree_built 1
read_sdc $::env(SCL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK ARRIVAL
# Each macro clock pin then moves to the leaf of its tree, within 40 um of the pin, whose registers' clock
# arrives nearest the mean of all registers: the nearest leaf alone left the banks 200 ps apart.
proc cts_leaf_arrival {net} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
      if {$path ne "NULL"} {
        return [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  return ""
}
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path ne "NULL"} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set moves {}
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [cts_tree_leaves [$block findNet $net_name]] {
    set near 0
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        lassign [[$candidate getInst] getLocation] x y
        set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= 40 * $dbu}]
      }
    }
    set arrival [cts_leaf_arrival $leaf]
    if {!$near || $arrival eq ""} {
      continue
    }
    if {$best eq "" || abs($arrival - $mean) < $best_error} {
      set best $leaf
      set best_error [expr {abs($arrival - $mean)}]
    }
  }
  if {$best ne "" && $best ne [$iterm getNet]} {
    lappend moves [list $iterm $best]
    puts "cts: $inst_name/$pin_name to [$best getName], [format %+.1f [expr {$best_error}]] ps from the mean"
  }
}
foreach move $moves {
  lassign $move iterm leaf
  $iterm disconnect
  $iterm connect $leaf
}
estimate_parasitics -placement

# MACRO CLOCK BUFFERS
# A bank clock pin loads about 25 fF. Hung on a leaf net with a dozen registers, it took up to 132 ps of slew
# at TT (run p8). Each bank clock pin therefore gets a buffer of its own beside it, fed from the net in front of
# its leaf's driver buffer, so that the new buffer's delay stands in for the leaf driver's.
set macro_buffer [lindex $::env(CTS_BUF_LIST) 1]
set macro_count 0
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set leaf [$iterm getNet]
  # A leaf driven by a gate rather than a buffer feeds the new buffer itself, so that no gate is bypassed.
  set feed $leaf
  foreach candidate [$leaf getITerms] {
    set driver [$candidate getInst]
    if {[$candidate isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
    }
  }
  set name "macro_clock_[incr macro_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  lassign [$iterm getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: $inst_name/$pin_name by $name on [$feed getName], in front of [$leaf getName]"
}

# LONG CLOCK WIRES
# The builder clusters the sinks of a small gated net by its buffers' load limit alone, so a leaf could reach
# registers 120 um apart (174 um span and 135 ps of slew at TT in run p8). Every clock wire longer than
# SCL_CLOCK_WIRE_MAX um is buffered. Trials on p8's placement left the worst clock pin at 38 ps at TT.
if {[info exists ::env(SCL_CLOCK_WIRE_MAX)]} {
  repair_clock_nets -max_wire_length $::env(SCL_CLOCK_WIRE_MAX)
  detailed_placement
  estimate_parasitics -placement
}

if {[info exists ::env(SCL_PORT_SKEW)]} {
  source $::env(SCL_ROOT)/flow/common/cts_ports.tcl
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# HOLD REPAIR
# The resizer takes no list of hold cells, so every other buffer is barred for this call.
set barred {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ni $::env(TECHSETUP_HOLD_CELLS)} {
    lappend barred $cell
  }
}
set_dont_use $barred
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use $barred
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CTS ENDPOINTS
source $::env(SCL_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints cts
