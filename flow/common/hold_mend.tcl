# HOLD MEND
# The resizer's hold repair can stall on an endpoint that it cannot mend: on the partition's tree step of run
# p10 it stayed at -17.9 ps on one SRAM write-data pin for 6,000 iterations, adding a buffer each, until it
# stopped at its buffer limit (RSZ-0060), and at global route it stayed at -3.3 ps on u_ctrl/reg_write_offset[0]
# from its first iteration. The repair is therefore bounded and caught (hold_repair_bounded), and each endpoint
# under a margin gets a hold cell in front of its own pin, one a pass, while the pin's setup slack allows it
# (hold_mend). Both need the caller's parasitics (estimate_parasitics -placement or -global_routing).
set ::hold_mend_count 0

proc hold_repair_bounded {margin percent} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold: the repair stopped at its bound of $percent% buffers"
  }
}

proc hold_delay_pin {iterm cell} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  # The count starts again in each stage's session: skip the names that an earlier stage took.
  set name "hold_mend_[incr ::hold_mend_count]"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    set name "hold_mend_[incr ::hold_mend_count]"
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "hold: no cell $cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc hold_remove_cell {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# ENDPOINT CLASSES
# sram: a macro input. same_leaf: launch and capture registers on one leaf clock net, so that the estimate of the
# clock wires that they share cancels. si_apart: a scan input fed from another leaf or a port. apart: every other
# endpoint.
proc hold_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  set clock [$inst findITerm CLK]
  return [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
}

proc hold_endpoint_class {path} {
  set end [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
  if {[[$end getMaster] isBlock]} {
    return sram
  }
  set apart [expr {[get_property [get_property $path endpoint] lib_pin_name] eq "SI" ? "si_apart" : "apart"}]
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    return $apart
  }
  set launch [hold_clock_net [sta::sta_to_db_inst [$start instance]]]
  set capture [hold_clock_net $end]
  return [expr {$launch ne "NULL" && $launch eq $capture ? "same_leaf" : $apart}]
}

# Endpoints under the margin of their class at any corner: pin name to {slack class corner}. margins is a dict of
# class to a dict of corner (scene) to margin in ps.
proc hold_endpoints_under {margins} {
  set found {}
  foreach corner [sta::scenes] {
    set widest ""
    dict for {class corners} $margins {
      if {![dict exists $corners $corner]} {
        error "hold: no $corner margin for the class $class"
      }
      set margin [dict get $corners $corner]
      if {$widest eq "" || $margin > $widest} {
        set widest $margin
      }
    }
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $widest] {
      lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [hold_endpoint_class $path]]
    }
    foreach end $ends {
      lassign $end pin slack class
      if {![dict exists $margins $class]} {
        error "hold: no margin for the class $class"
      }
      if {$slack < [dict get $margins $class $corner] &&
          (![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0])} {
        dict set found $pin [list $slack $class $corner]
      }
    }
  }
  return $found
}

proc hold_class_summary {found} {
  set counts {}
  dict for {pin entry} $found {
    lassign $entry slack class corner
    dict incr counts "$class $corner"
    if {![dict exists $counts "worst $class $corner"] || $slack < [dict get $counts "worst $class $corner"]} {
      dict set counts "worst $class $corner" $slack
    }
  }
  foreach key [lsort [dict keys $counts]] {
    if {![string match worst* $key]} {
      puts [format "hold:   %-16s %5d endpoints, worst %.1f ps" $key [dict get $counts $key] \
        [dict get $counts "worst $key"]]
    }
  }
}

# margin: the hold margin in ps; setup_guard: the setup slack in ps that a pin must keep beyond the cell's delay;
# parasitics: the estimate_parasitics option of the stage.
proc hold_mend {margin cell setup_guard parasitics} {
  set added 0
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics $parasitics
    # Path ends die with the next timing update (a setup query crashed in get_property): read them all first.
    set found {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      lappend found [list [get_property $end slack] [get_property $end endpoint]]
    }
    set moves {}
    set moved 0
    set skipped 0
    set worst ""
    foreach entry $found {
      lassign $entry slack pin
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set iterm [sta::sta_to_db_pin $pin]
      set setup [get_property $pin slack_max]
      if {$iterm eq "NULL" || $setup < $setup_guard} {
        incr skipped
        continue
      }
      lappend moves $iterm
      incr moved
    }
    foreach iterm $moves {
      hold_delay_pin $iterm $cell
    }
    puts [format "hold: mend pass %d: %d endpoints under %s ps (worst %s), %d delayed, %d left for their setup slack" \
      $pass [llength $found] $margin [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $moved $skipped]
    incr added $moved
    if {!$moved} {
      break
    }
  }
  puts "hold: $added hold cells in front of endpoints"
}
