# TIMING TRIAGE
# Run through ORFS "make run" with TRIAGE_ODB and TRIAGE_SDC naming a stage's files in RESULTS_DIR. Prints the
# slack at each corner, the worst paths with their logic depth, and the failing endpoints counted by the units
# that start and end them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAGE_ODB) $::env(TRIAGE_SDC)
set stage [string index $::env(TRIAGE_ODB) 0]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set count [expr {[info exists ::env(TRIAGE_PATHS)] ? $::env(TRIAGE_PATHS) : 30}]

proc unit_of {pin} {
  set name [get_full_name $pin]
  return [expr {[string first / $name] < 0 ? "(port)" : [lindex [split $name /] 0]}]
}

# SLACK BY CORNER
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "corner %-5s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# CLOCK TREE
if {$stage >= 4} {
  foreach name [sta::scenes] {
    report_clock_skew -setup -scenes $name
    report_clock_latency -scenes $name
  }
}

# PORT REGISTERS
# Late clock arrival at the registers behind the data ports, against the mean late arrival of all registers. The
# late arrival is the worst over the corners, so this is the slow corner's.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
}
proc port_registers {} {
  set inputs [get_ports -quiet {vi_* sd_* su_credit}]
  set outputs [get_ports -quiet {vo_* su_* sd_credit}]
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend cells [get_cells -quiet -of_objects $pin]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend cells [get_cells -quiet -of_objects $pin]
  }
  set pins {}
  foreach cell [lsort -unique [concat {*}$cells]] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return $pins
}
if {$stage >= 4} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]

  # Spread of each gated branch, named by the root net of its tree.
  set branches {}
  foreach pin [all_registers -clock_pins] {
    set arrival [clock_arrival $pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    regsub {^clknet_(leaf_)?[0-9_]*_} $net {} branch
    if {$arrival ne ""} {
      dict lappend branches $branch $arrival
    }
  }
  dict for {branch arrivals} $branches {
    set sorted [lsort -real $arrivals]
    puts [format "branch %-20s %5d registers, late arrival %+.1f to %+.1f ps of the mean" $branch \
      [llength $sorted] [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
  }
  set offsets {}
  foreach pin [port_registers] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend offsets [list [expr {$arrival - $mean}] [get_full_name $pin]]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  puts [format "port registers: %d, late mean arrival %.1f ps over %d registers, from %+.1f (%s) to %+.1f (%s)" \
    [llength $offsets] $mean $count {*}[lindex $offsets 0] {*}[lindex $offsets end]]
}

# WORST PATHS
puts "\nslack  levels  cells  wires  start -> end"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set levels 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        incr levels
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  puts [format "%6.1f %6d %6.0f %6.0f  %s -> %s" [get_property $path slack] $levels $cell_delay $wire_delay \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# FAILING ENDPOINTS BY UNIT
set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]
set units {}
foreach path $failing {
  dict incr units "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
}
puts "\nfailing endpoints at slow: [llength $failing]"
foreach {pair number} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts [format "%6d  %s" $number $pair]
}
