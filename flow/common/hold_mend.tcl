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

# SLOW INPUTS
# A hold cell goes beside the pin that it protects, so the wire that reached the pin now ends on the cell's input,
# which has the cells' slew limit where an SRAM input has none. On run p15 hold_mend_1202, in front of bank 3's
# addr_in[4], sat at the end of 67.5 um of wire from a BUFx3 and read 431.7 ps at global route and 329.5 ps at
# sign-off against 320 ps, which started the ECO round. The design repair cannot follow the mend here (it stopped on
# EST-0104 after cells placed by hand, trials p15-g2 and p15-g3), so each load pin given here that reads over
# limit_ps gets a repeater halfway between its net's driver and itself, as the repair would have placed, and
# alone on the repeater's output. The caller holds the parasitics of the stage and an incremental global route open.
set ::hold_repeater_count 0
proc hold_split_slow_loads {iterms limit_ps cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "hold: no cell $cell"
  }
  set split {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "hold: no timing pin for $pin_name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      puts [format "hold: %s reads %.1f ps from a port, left as it is" $pin_name $slew]
      continue
    }
    set name "hold_repeater_[incr ::hold_repeater_count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
      set name "hold_repeater_[incr ::hold_repeater_count]"
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] load_x load_y
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $repeater setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $output
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    lappend split $repeater
    puts [format "hold: %s read %.1f ps, %.1f um from %s: %s halfway" $pin_name $slew \
      [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double([$block getDbUnitsPerMicron])}] \
      [$driver getName] $name]
  }
  return $split
}

# Every signal net whose standard-cell loads read over limit_ps: the slow loads of a net move together onto one
# repeater halfway between the net's driver and their centre. The mend's incremental routes can lengthen wires that
# the design repair had passed, on nets of one load and of several (trial p16a-rcg: scan_lockup_12/D at 423.0 ps
# and two pins at 396.4 ps at the end of the stage). The caller holds the parasitics and an incremental route open.
proc hold_split_slow_nets {limit_ps cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "hold: no cell $cell"
  }
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "hold: no timing pin for $pin_name"
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit_ps} {
        lappend slow [list $iterm $pin_name $slew]
      }
    }
    if {![llength $slow]} {
      continue
    }
    if {$driver eq ""} {
      puts "hold: [llength $slow] loads of [$net getName] over $limit_ps ps, driven from a port, left as they are"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach entry $slow {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set load_x [expr {$sum_x / [llength $slow]}]
    set load_y [expr {$sum_y / [llength $slow]}]
    lassign [$driver getLocation] driver_x driver_y
    set name "hold_repeater_[incr ::hold_repeater_count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
      set name "hold_repeater_[incr ::hold_repeater_count]"
    }
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $repeater setPlacementStatus PLACED
    foreach entry $slow {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    lappend split $repeater
    lassign [lindex [lsort -real -decreasing -index 2 $slow] 0] worst_iterm worst_pin worst_slew
    puts [format "hold: %d loads of %s over %s ps (worst %s, %.1f ps), %.1f um from %s: %s halfway" [llength $slow] \
      [$net getName] $limit_ps $worst_pin $worst_slew \
      [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double([$block getDbUnitsPerMicron])}] \
      [$driver getName] $name]
  }
  return $split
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
