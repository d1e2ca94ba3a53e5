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
