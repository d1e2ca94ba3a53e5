# SLACK TABLE
# One line per endpoint with its worst hold path, in ps whatever the Liberty's unit.
proc endpoint_slacks {file} {
  set out [open $file w]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    puts $out [join [list end [get_full_name [$end pin]] [format %.3f [expr {[$end slack] * 1e12}]] \
      [expr {$start eq "NULL" ? "" : [get_full_name $start]}] [$end check_role]] \t]
  }
  puts $out [join [list worst min [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]] \t]
  close $out
}

# STRUCTURE
# For each endpoint and start point: the cell, the net on its clock pin and that net's driver, and for an endpoint
# the pin that drives it once buffers are passed (a hold cell in front of SI leaves the chain hop a hop).
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return [list - -]
      }
      set driver -
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      return [list [$net getName] $driver]
    }
  }
  return [list - -]
}

proc driver_through_buffers {iterm} {
  set buffers 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list - - $buffers]
    }
    if {[llength [$net getBTerms]]} {
      return [list port:[[lindex [$net getBTerms] 0] getName] - $buffers]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list - - $buffers]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [list [[$driver getInst] getName]/[[$driver getMTerm] getName] [$master getName] $buffers]
    }
    incr buffers
    set iterm [[$driver getInst] findITerm A]
  }
}

proc structure {file} {
  set out [open $file w]
  set seen {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    set name [get_full_name $pin]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        puts $out [join [list endpoint $name port - - - - - -] \t]
      } else {
        set inst [$iterm getInst]
        puts $out [join [concat [list endpoint $name [[$inst getMaster] getName] [[$iterm getMTerm] getName]] \
          [clock_net $inst] [driver_through_buffers $iterm]] \t]
      }
    }
    if {$start eq "NULL"} {
      continue
    }
    set name [get_full_name $start]
    if {![dict exists $seen start:$name]} {
      dict set seen start:$name 1
      set iterm [sta::sta_to_db_pin $start]
      if {$iterm eq "NULL"} {
        puts $out [join [list start $name port - - -] \t]
      } else {
        set inst [$iterm getInst]
        puts $out [join [concat [list start $name [[$inst getMaster] getName] [[$iterm getMTerm] getName]] \
          [clock_net $inst]] \t]
      }
    }
  }
  close $out
}

# FLAT SESSION
# The project's flat session across the hierarchy, with its FLAT_ settings, followed by the slack table.
if {$::env(HOLD_VIEW) eq "flat"} {
  source $::env(HOLD_FLAT_SCRIPT)
  endpoint_slacks $::env(HOLD_OUT)
  puts "HOLD done"
  exit
}

# LIBRARIES AND LAYOUT
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)

# The sign-off timer leaves supply ports out of set_load, which would otherwise reach them through all_outputs.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::hold_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      hold_%s $port {*}$args
    }
  } $command]
}

# PARASITICS
proc read_parasitics {} {
  if {$::env(HOLD_VIEW) eq "estimate"} {
    estimate_parasitics -global_routing
  } else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
    read_spef $::env(HOLD_SPEF)
    sta::set_path_divider /
  }
}
# The global route is kept in the database. read_guides would replace it with guides, from which no parasitics
# can be estimated (GRT-0008).
if {$::env(HOLD_VIEW) eq "estimate"} {
  source $::env(HOLD_RC)
}
read_parasitics

# CONSTRAINTS
# Sign-off's variables name the mode and corner. Without HOLD_MODE the SDC is read as the flow reads it, with
# scan_en free.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[info exists ::env(HOLD_MODE)] && $::env(HOLD_MODE) ne ""} {
  set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
  set ::env(SIGNOFF_CORNER) $::env(HOLD_CORNER)
  set ::env(SIGNOFF_ROLE) $::env(HOLD_ROLE)
}
cd $::env(HOLD_ROOT)
foreach sdc $::env(HOLD_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
if {$::env(HOLD_VIEW) eq "signoff"} {
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# A reference-pin arrival asked for by the SDC fixes each net's reduced model, so the parasitics are read again.
read_parasitics

# SLACK
endpoint_slacks $::env(HOLD_OUT)
if {[info exists ::env(HOLD_STRUCTURE)]} {
  structure $::env(HOLD_STRUCTURE)
}
puts "HOLD done"
