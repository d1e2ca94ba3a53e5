# DESIGN
# With GROWTH_ODB set, this runs through ORFS "make run" on a partition stage database and estimates its
# parasitics (GROWTH_PARASITICS placement or global_routing). Otherwise it runs in sta after flat_sta.tcl.
if {[info exists ::env(GROWTH_ODB)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(GROWTH_ODB) $::env(GROWTH_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -$::env(GROWTH_PARASITICS)
}
set clock [expr {[info exists ::env(GROWTH_CLOCK)] ? $::env(GROWTH_CLOCK) : "clk_pix"}]
set out [open $::env(GROWTH_OUT) w]

# DRIVER CHAIN
# The walk follows the timing graph's wire edges, which cross a partition boundary in the flat session.
proc driver_of {pin} {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

array set chain_above {}
proc chain_of {pin} {
  set driver [driver_of $pin]
  if {$driver eq "" || [$driver is_top_level_port]} {
    return {}
  }
  set key [get_full_name $driver]
  if {[info exists ::chain_above($key)]} {
    return $::chain_above($key)
  }
  set cell [get_cells -of_objects $driver]
  set ref [get_property $cell ref_name]
  set input ""
  if {[string match ICG* $ref]} {
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $ref]} {
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"]
  }
  set found [list "[get_full_name $cell]:$ref"]
  if {[llength $input] == 1} {
    set found [concat $found [chain_of $input]]
  }
  set ::chain_above($key) $found
  set ::chain_driver($key) $driver
  return $found
}

# ARRIVALS BY SCENE
# {scene {min seconds max seconds}} of the rising edge at the pin, from the launching rise of the clock.
proc rise_arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set rise [[sta::find_clock $clock] time rise]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] || $name ne $clock} {
        continue
      }
      dict set found $scene $side [expr {[$path arrival] - $rise}]
    }
    $paths finish
  }
  return $found
}

# LEAF WIRE
# Manhattan distance from the leaf driver to the pin, and the leaf's sinks and bounding box, from the database.
proc leaf_wire {pin} {
  if {[info commands ::ord::get_db_block] eq ""} {
    return "- - -"
  }
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "- - -"
  }
  lassign [$iterm getAvgXY] found x y
  set distance -
  set sinks 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [$other getAvgXY] found driver_x driver_y
      set distance [format %.1f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]]
    } else {
      incr sinks
    }
  }
  set box [$net getTermBBox]
  set span [format %.1f [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]]
  return "$distance $sinks $span"
}

# DUMP
proc dump {out clock label} {
  sta::worst_slack_cmd max
  set count 0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict for {scene times} [rise_arrivals $pin $clock] {
      set late [expr {[dict exists $times max] ? [format %.2f [sta::time_sta_ui [dict get $times max]]] : "none"}]
      set early [expr {[dict exists $times min] ? [format %.2f [sta::time_sta_ui [dict get $times min]]] : "none"}]
      if {$label eq "derated"} {
        set extra "[join [chain_of $pin] ";"] [leaf_wire $pin]"
      } else {
        set extra "- - - -"
      }
      puts $out "$label [get_full_name $pin] [get_property $cell ref_name] $scene $late $early $extra"
    }
    incr count
  }

  # A partition's clock pin is hierarchical: the top's driver of its net stands in for the port.
  if {[info exists ::env(FLAT_INSTANCES)]} {
    foreach instance $::env(FLAT_INSTANCES) {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $instance/$clock]] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {[get_property $pin is_hierarchical]} {
            continue
          }
          dict for {scene times} [rise_arrivals $pin $clock] {
            puts $out [format "%s %s %s %s %.2f %.2f" $label $instance [get_full_name $pin] $scene \
              [sta::time_sta_ui [dict get $times max]] [sta::time_sta_ui [dict get $times min]]]
          }
        }
      }
    }
  }
  return $count
}

set pins [dump $out $clock derated]

# TREE NODES
# Input and output arrival of every cell above a clock pin, for the growth by stage. The slew is the worst over the
# session's corners, so it holds for SS alone where both corners are loaded.
foreach key [array names chain_driver] {
  set driver $::chain_driver($key)
  set cell [get_cells -of_objects $driver]
  set ref [get_property $cell ref_name]
  set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == [expr {[string match ICG* $ref] ? "CLK" : "A"}]"]
  if {[llength $input] != 1} {
    continue
  }
  set before [rise_arrivals $input $clock]
  dict for {scene times} [rise_arrivals $driver $clock] {
    if {![dict exists $before $scene max]} {
      continue
    }
    puts $out [format "node %s %s %s %.2f %.2f %.2f" [get_full_name $cell] $ref $scene \
      [sta::time_sta_ui [dict get $before $scene max]] [sta::time_sta_ui [dict get $times max]] \
      [get_property $input slew_max_rise]]
  }
}

# The same without the OCV derate.
unset_timing_derate
dump $out $clock nominal

close $out
puts "GROWTH pins $pins"
puts "GROWTH done"
