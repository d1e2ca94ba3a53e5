source /opt/signoff/sdc.tcl
set ::top_block [ord::get_db_block]
set ::top_dbu [$::top_block getDbUnitsPerMicron]
set ::top_delay_buffer [lindex $::env(CTS_BUF_LIST) 0]
set ::top_feed_buffer [lindex $::env(CTS_BUF_LIST) end-1]
set ::top_report [open $::env(REPORTS_DIR)/clock_balance.rpt w]

proc top_log {text} {
  puts "cts: $text"
  puts $::top_report $text
}

proc top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc top_is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc top_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc top_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc top_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::top_dbu)}] [expr {$y / double($::top_dbu)}]]
}

# Nets below a clock net, through tree buffers, that drive registers.
proc top_tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[top_is_buffer $inst]} {
        set output [top_driver_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[top_is_register $inst]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc top_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a clock net, through tree buffers and clock gates.
proc top_tree_registers {root} {
  set pins {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[top_is_register $inst]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[top_is_buffer $inst] || ([top_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [top_driver_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Clock arrival of a rising edge at a pin, midway between early and late, in ps.
proc top_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk_pix $corner]} {
    error "no clk_pix arrival at $pin"
  }
  return [sta::time_sta_ui [dict get $times clk_pix $corner]]
}

proc top_mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [top_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc top_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A clock buffer right in front of a load pin, beside it. The buffer is made in odb, because the resizer's
# insert_buffer crashes on the hierarchical netlist (signal 11 in makeNewInstName).
proc top_insert_buffer {iterms cell name location} {
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $::top_block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $::top_block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $location x y
  $buffer setLocation [expr {round($x * $::top_dbu)}] [expr {round($y * $::top_dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc top_delay_pin {pin cell} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  top_insert_buffer [list $iterm] $cell "clock_delay_[incr ::top_buffer_count]" [top_location $iterm]
}
set ::top_buffer_count 0

# Buffers of one step each that stay under a delay, at least one: the last is judged again after an update.
proc top_buffers_for {delay step} {
  return [expr {max(1, int($delay / max($step, 4.0)))}]
}

# LONG CLOCK WIRES
# Leaves of small gated nets can reach far registers: u_rst_pix/rst took 61.1 ps of slew at TT against sign-off's
# 60 ps (run t8-eco). Every clock wire longer than SCL_CLOCK_WIRE_MAX um is buffered here, ahead of the balance
# that follows, so that the balance sees the new buffers.
if {[info exists ::env(SCL_CLOCK_WIRE_MAX)]} {
  set placed {}
  foreach inst [$::top_block getInsts] {
    dict set placed [$inst getName] 1
  }
  repair_clock_nets -max_wire_length $::env(SCL_CLOCK_WIRE_MAX)
  detailed_placement

  # REPEATERS AHEAD OF THE LEAF DRIVER
  # The repair hangs a leaf's far registers on repeaters behind the leaf driver, and the leaf balance below only
  # delays early leaves, so such a branch stays late. On run t12 the far branches of four leaves came 24 to 67 ps
  # after their leaf's near registers at SS, and the latest of them held the top's latest pins (642 ps). Each
  # repeater on a clk_pix leaf driven by a buffer, a leaf of registers or of register-group gates, is fed from
  # that buffer's input net instead and moved beside the buffer, so that the balance sees the far branch as a
  # leaf of its own. On run t13 the top's latest pins (665.9 ps at sign-off) sat behind a group gate on such a
  # repeater, which a rule for register leaves alone had left behind its leaf driver. A leaf driven by a clock
  # gate keeps its repeater, which must stay behind the gate, and so do the trunk and the other clocks. A repeater
  # more than 10 um from the leaf driver is fed where it stands, and the net in front carries that distance: moved
  # beside the driver, wire3705 of run t12 drove 25 um more itself and left ten register clock pins over 60 ps of
  # slew at SS.
  set repeaters {}
  foreach inst [$::top_block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      dict set repeaters [$inst getName] $inst
    }
  }
  set pixel_nets {}
  set pending [list [[$::top_block findBTerm clk_pix] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set pixel_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([top_is_buffer $inst] || ([top_is_gate $inst] &&
          [[$iterm getMTerm] getName] eq "CLK"))} {
        set output [top_driver_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set fed 0
  dict for {name repeater} $repeaters {
    set input [$repeater findITerm A]
    set leaf [$input getNet]
    set driver [top_driver $leaf]
    set registers 0
    set others 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[top_is_register [$iterm getInst]] || [top_is_gate [$iterm getInst]]} {
        incr registers
      } elseif {![dict exists $repeaters [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {![dict exists $pixel_nets [$leaf getName]] || $driver eq "NULL"} {
      continue
    }
    set driver [$driver getInst]
    if {[dict exists $repeaters [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    # A builder's leaf buffer left with repeaters alone (run t13: clkbuf_leaf_6_clk_stream drove the two
    # repeaters in front of the u_stream_seq group gates, 74 um away, and nothing else) only adds its delay: its
    # repeaters are fed from its input net too, and the buffer is removed once it drives nothing.
    set bare [expr {!$registers && !$others && [string match clkbuf_* [$driver getName]]}]
    if {!$registers && !$bare} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    lassign [$repeater getLocation] repeater_x repeater_y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($repeater_x - $driver_x) + abs($repeater_y - $driver_y)) / double($::top_dbu)}]
    $input disconnect
    $input connect $feed
    # Beside the feed's own driver when the repeater's loads lie nearer to it than to the leaf driver and within
    # the clock wire limit: the leaf driver's place is then a detour (clkbuf_leaf_6_clk_stream of run t13 stood
    # 26 um beyond its feed's driver, away from the u_stream_seq group gate behind its repeater).
    set feed_driver [[top_driver $feed] getInst]
    lassign [$feed_driver getLocation] feed_x feed_y
    set xs {}
    set ys {}
    foreach iterm [[[$repeater findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [top_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set reach [expr {abs($load_x - $feed_x / double($::top_dbu)) + abs($load_y - $feed_y / double($::top_dbu))}]
    set stay [expr {abs($load_x - $driver_x / double($::top_dbu)) + abs($load_y - $driver_y / double($::top_dbu))}]
    set place "beside [$driver getName]"
    if {$reach <= $::env(SCL_CLOCK_WIRE_MAX) && $reach < $stay} {
      set driver_x $feed_x
      set driver_y $feed_y
      set distance 0.0
      set place "beside [$feed_driver getName]"
    } elseif {$distance > 10.0} {
      set place "where it stands"
    }
    if {$distance <= 10.0} {
      $repeater setLocation $driver_x $driver_y
      $repeater setPlacementStatus PLACED
    }
    incr fed
    puts [format "cts: %s from %s to %s, %s" $name [$leaf getName] [$feed getName] $place]
    if {$bare} {
      set loads 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        puts "cts: [$driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
      }
    }
  }
  top_log "$fed of [dict size $repeaters] long-wire repeaters fed ahead of their leaf driver"
  detailed_placement
  estimate_parasitics -placement
}

# LEAF BALANCE
# The builder balances the registers behind the root gates coarsely and puts those behind the register-group
# gates about 80 ps earlier, so the top's clk_pix registers spread over about 190 ps at SS. Every leaf net is
# brought up to the arrival that 90% of the registers reach: delay buffers go in front of the leaf's driver
# (a tree buffer or a clock gate) until the leaf's mean is within half a buffer's delay of that target. Leaves
# that come out later stay as they are.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set port_net [[$::top_block findBTerm clk_pix] getNet]
set root_gates {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[top_is_gate $inst]} {
      lappend root_gates $inst
    } elseif {[top_is_buffer $inst] && [[top_driver_of $inst] getNet] ne "NULL"} {
      lappend pending [[top_driver_of $inst] getNet]
    }
  }
}

# Leaf nets of the whole clk_pix tree, through the gates, in order from the root, with their register clock
# pins and the pin in front of their driver. A leaf below one delayed in the same pass waits for the next.
set leaves {}
set parents {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[top_is_register $inst]} {
      lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[top_is_buffer $inst] || ([top_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      # Dummy loads that balance the tree drive no net.
      set child [[top_driver_of $inst] getNet]
      if {$child ne "NULL"} {
        dict set parents [$child getName] [$net getName]
        lappend pending $child
      }
    }
  }
  set driver [top_driver $net]
  if {[llength $registers] && $driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set input [expr {[top_is_gate $driver_inst] ? "CLK" : "A"}]
    dict set leaves [$net getName] [list "[$driver_inst getName]/$input" $registers]
  }
}

top_update
set arrivals {}
dict for {net leaf} $leaves {
  foreach pin [lindex $leaf 1] {
    lappend arrivals [top_arrival $pin slow]
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
top_log [format "leaves: %d with %d registers, %.1f to %.1f ps at SS, target %.1f ps" [dict size $leaves] \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]
# Root gates first, then register-group gates: delay put in front of a gate also moves its clock check later,
# which its enable path needs, where delay on its leaves would not. The root gates of the channels come out
# early, because their trunks are short.
set gates 0
foreach gate $root_gates {
  set registers [top_tree_registers [[top_driver_of $gate] getNet]]
  if {![llength $registers]} {
    continue
  }
  set late [lindex [lsort -real [lmap pin $registers {top_arrival $pin slow}]] end-[expr {[llength $registers] / 10}]]
  set buffers [expr {int(($target - $late) / 20.0)}]
  for {set index 0} {$index < $buffers} {incr index} {
    top_delay_pin [$gate getName]/CLK $::top_delay_buffer
  }
  top_log [format "root gate %s: 90%% of %d registers by %.1f ps, %d delay buffers" [$gate getName] \
    [llength $registers] $late $buffers]
}
top_update

# LATE REGISTER-GROUP GATES
# The balance below only delays. A register-group gate far from its tree buffer sits behind a chain of
# long-wire repeaters, and its registers stay late: on run t18, the 34 registers behind u_link3/u_up_edge's gate
# came 41 ps after every other register of the block at SS and set both the skew through the hierarchy (111.1
# ps) and the flat hold miss. Such a gate, with its repeater chain, is fed from the input net of the tree buffer
# in front of the chain instead, one level up, as long as that takes its latest register nearer the target by
# more than half that buffer's delay, at most two levels. The balance that follows delays it again if it comes
# out early.
set advanced 0
foreach net [dict keys $parents] {
  set driver [top_driver [$::top_block findNet $net]]
  if {$driver eq "NULL" || ![top_is_gate [$driver getInst]] || [$driver getInst] in $root_gates} {
    continue
  }
  set gate [$driver getInst]
  set registers [top_tree_registers [$::top_block findNet $net]]
  if {![llength $registers]} {
    continue
  }
  # One timing update serves every gate: a move changes the others' arrivals by a load on a tree net only, and
  # a second level is judged by the first level's saving.
  set late [tcl::mathfunc::max {*}[lmap pin $registers {top_arrival $pin slow}]]
  for {set level 0} {$level < 2} {incr level} {
    # Up the chain of single-load repeaters to the first net with other loads, whose driver must be a buffer.
    set head [$gate findITerm CLK]
    set above [$head getNet]
    while {1} {
      set loads [llength [lmap iterm [$above getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      set up [top_driver $above]
      if {$loads != 1 || $up eq "NULL" || ![top_is_buffer [$up getInst]]} {
        break
      }
      set head [[$up getInst] findITerm A]
      set above [$head getNet]
    }
    set up [top_driver $above]
    if {$loads < 2 || $up eq "NULL" || ![top_is_buffer [$up getInst]]} {
      break
    }
    set buffer [$up getInst]
    set feed [[$buffer findITerm A] getNet]
    set saved [expr {[top_arrival [$buffer getName]/Y slow] - [top_arrival [$buffer getName]/A slow]}]
    if {$late - $target <= $saved / 2.0} {
      break
    }
    $head disconnect
    $head connect $feed
    set child [[top_driver_of [$head getInst]] getNet]
    dict set parents [$child getName] [$feed getName]
    incr advanced
    top_log [format "late gate %s: latest register at %.1f ps, target %.1f; %s/%s fed ahead of %s (%.1f ps)" \
      [$gate getName] $late $target [[$head getInst] getName] [[$head getMTerm] getName] [$buffer getName] $saved]
    set late [expr {$late - $saved}]
  }
}
top_log "late register-group gates advanced: $advanced levels"
top_update
set gates 0
foreach net [dict keys $parents] {
  set driver [top_driver [$::top_block findNet $net]]
  if {$driver eq "NULL" || ![top_is_gate [$driver getInst]] || [$driver getInst] in $root_gates} {
    continue
  }
  set gate [[$driver getInst] getName]
  set late [lindex [lsort -real [lmap pin [top_tree_registers [$::top_block findNet $net]] {top_arrival $pin slow}]] \
    end-[expr {[llength [top_tree_registers [$::top_block findNet $net]]] / 10}]]
  set buffers [expr {int(($target - $late) / 20.0)}]
  for {set index 0} {$index < $buffers} {incr index} {
    top_delay_pin $gate/CLK $::top_delay_buffer
  }
  incr gates [expr {$buffers > 0}]
}
top_log "register-group gates delayed: $gates"

set steps {}
set moved {}
for {set pass 0} {$pass < 16} {incr pass} {
  top_update
  set count 0
  set previous $moved
  set moved {}
  dict for {net leaf} $leaves {
    lassign $leaf input registers
    set mean [top_mean_arrival $registers slow]
    if {[dict exists $previous $net]} {
      dict set steps $net [expr {($mean - [lindex [dict get $previous $net] 0]) / [lindex [dict get $previous $net] 1]}]
    }
    set step [expr {[dict exists $steps $net] ? [dict get $steps $net] : 20.0}]
    set above $net
    set shifted 0
    while {[dict exists $parents $above]} {
      set above [dict get $parents $above]
      if {[dict exists $moved $above]} {
        set shifted 1
      }
    }
    if {!$shifted && $target - $mean > max($step, 4.0) / 2.0} {
      set buffers [top_buffers_for [expr {$target - $mean}] $step]
      for {set index 0} {$index < $buffers} {incr index} {
        top_delay_pin $input $::top_delay_buffer
      }
      dict set moved $net [list $mean $buffers]
      incr count
    }
  }
  top_log "leaf pass $pass: delayed $count leaves"
  if {!$count} {
    break
  }
}
top_update
set arrivals [lsort -real [lmap pin [concat {*}[lmap leaf [dict values $leaves] {lindex $leaf 1}]] {top_arrival $pin slow}]]
set count [llength $arrivals]
top_log [format "leaves balanced: %.1f, %.1f, %.1f, %.1f ps at SS (least, 10%%, 90%%, most), %d delay buffers" \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {$count * 9 / 10}]] \
  [lindex $arrivals end] $::top_buffer_count]

# SRAM CLOCK PINS
# Each staging SRAM clock is driven from the leaf net of its former clock net's tree whose driver lies nearest.
# An SRAM clock pin loads 25 fF. Hung straight on that leaf, up to 100 um from its driver, three of them came 75
# to 150 ps after the leaf's registers at FF (run t8's first tree), the hold repair against the SRAMs' 50 ps hold
# time ran out of buffers (RSZ-0060), and the tree step failed. Each SRAM clock pin therefore gets a buffer of
# its own beside it, fed from the net in front of that leaf's driver: the long wire then loads one buffer input,
# and the buffer's delay stands in for the leaf driver's.
set partition_pins {}
set ::top_sram_buffer [lindex $::env(CTS_BUF_LIST) 1]
set ::top_sram_count 0
foreach entry $::top_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$::top_block findInst $inst_name] findITerm $pin_name]
  if {$pin_name eq "clk_pix"} {
    lappend partition_pins $iterm
    continue
  }
  set leaves [top_tree_leaves [$::top_block findNet $net_name]]
  if {![llength $leaves]} {
    error "the clock net $net_name of $inst_name reaches no register"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set driver [top_driver $leaf]
    set distance 0
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed $best
  set driver [top_driver $best]
  if {$driver ne "NULL"} {
    set leaf_driver [$driver getInst]
    set input [$leaf_driver findITerm [expr {[top_is_gate $leaf_driver] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  $iterm connect $feed
  set buffer [top_insert_buffer [list $iterm] $::top_sram_buffer "sram_clock_[incr ::top_sram_count]" \
    [top_location $iterm]]
  top_log "$inst_name/$pin_name by [$buffer getName] on [$feed getName], in front of [$best getName] whose driver\
    lies [format %.1f [expr {$best_distance / double($::top_dbu)}]] um away"
}

# PARTITION CLOCK FEEDS
# Each partition's registers must arrive at the top registers' mean, so its clock pin is fed at that mean less
# the partition's own mean insertion, which its views flow writes beside each Liberty view. The Liberty view
# alone gives only the earliest and latest register (324 and 514 ps at SS on run p8), and the registers do not
# lie midway between them. A small balanced tree drives a buffer beside each partition pin, and delay buffers
# are then added in front of a pin until it is within half a buffer of its target. If the partitions
# come out late, the top's root gates are delayed instead.
proc top_insertion {corner} {
  set path [string map [list _slow.lib _$corner.insertion] $::env(SCL_STRIPE_LIB_SLOW)]
  if {![file exists $path]} {
    error "no mean insertion of the partition at $path; write the partition's views again"
  }
  set file [open $path]
  set found [regexp {^clk_pix ([-0-9.]+)} [read $file] -> value]
  close $file
  if {!$found} {
    error "no clk_pix insertion in $path"
  }
  return $value
}
set insertion [top_insertion slow]
set ::top_insertion_fast [top_insertion fast]
top_log [format "partition mean insertion: %.1f ps at SS, %.1f ps at FF" $insertion $::top_insertion_fast]

# The feed taps the trunk after its first buffer: the port's own driver is weak, and every load on the port
# net slowed the whole tree (by 136 ps at SS when the feed hung there).
set tap_net $port_net
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] == 1 && [top_is_buffer [[lindex $loads 0] getInst]]} {
  set tap_net [[top_driver_of [[lindex $loads 0] getInst]] getNet]
}
top_log "partition feed taps [$tap_net getName]"
foreach iterm $partition_pins {
  $iterm connect $tap_net
}
set partition_names {}
foreach iterm $partition_pins {
  lappend partition_names "[[$iterm getInst] getName]/clk_pix"
}

# The feeds form a balanced tree: a buffer beside each partition pin, one between each pair of neighbours and the
# root between the pairs. Fed in a chain from one buffer over 223 um of wire (run t12), the four pins saw 75 to
# 98 ps of slew, and the routed wire moved them 22 ps apart where the step had them within 3 ps.
set feeds {}
foreach iterm $partition_pins {
  lassign [top_location $iterm] x y
  lappend feeds [list $x [expr {$y - 2.0}] [top_insert_buffer [list $iterm] $::top_feed_buffer \
    "stripe_clock_[[$iterm getInst] getName]" [list $x [expr {$y - 2.0}]]]]
}
if {[llength $feeds] % 2} {
  error "the partition feeds pair up neighbours, and there are [llength $feeds] partitions"
}
set pairs {}
foreach {left right} [lsort -real -index 0 $feeds] {
  lassign $left left_x y left_buffer
  lassign $right right_x y right_buffer
  set x [expr {($left_x + $right_x) / 2.0}]
  lappend pairs [list $x $y [top_insert_buffer [list [$left_buffer findITerm A] [$right_buffer findITerm A]] \
    $::env(TECHSETUP_CTS_ROOT_BUF) "stripe_clock_pair_[llength $pairs]" [list $x $y]]]
}
set x [expr {([lindex $pairs 0 0] + [lindex $pairs end 0]) / 2.0}]
top_insert_buffer [lmap pair $pairs {[lindex $pair 2] findITerm A}] $::env(TECHSETUP_CTS_ROOT_BUF) stripe_clock_root \
  [list $x [lindex $pairs 0 1]]

set ::top_registers [top_tree_registers $port_net]
set steps {}
set moved_pins {}
for {set pass 0} {$pass < 40} {incr pass} {
  top_update
  set top_mean [mean_clock_arrival clk_pix slow]
  set target [expr {$top_mean - $insertion}]
  set arrivals {}
  foreach pin $partition_names {
    set arrival [top_arrival $pin slow]
    if {[dict exists $moved_pins $pin]} {
      lassign [dict get $moved_pins $pin] before buffers
      dict set steps $pin [expr {($arrival - $before) / $buffers}]
    }
    lappend arrivals $arrival
  }
  top_log "feed pass $pass: top mean [format %.1f $top_mean], target [format %.1f $target], pins\
    [lmap value $arrivals {format %.1f $value}] ps at SS"
  set moved_pins {}
  if {[tcl::mathfunc::min {*}$arrivals] > $target + 12.0} {
    foreach gate $root_gates {
      top_delay_pin [$gate getName]/CLK $::top_delay_buffer
    }
    continue
  }
  foreach pin $partition_names arrival $arrivals {
    set step [expr {[dict exists $steps $pin] ? [dict get $steps $pin] : 25.0}]
    if {$target - $arrival > $step / 2.0} {
      set buffers [top_buffers_for [expr {$target - $arrival}] $step]
      for {set index 0} {$index < $buffers} {incr index} {
        top_delay_pin $pin $::top_delay_buffer
      }
      dict set moved_pins $pin [list $arrival $buffers]
    }
  }
  if {![dict size $moved_pins]} {
    break
  }
}
detailed_placement

# CLOCK FIGURES
proc top_clock_range {corner} {
  top_update
  set registers [lmap pin $::top_registers {top_arrival $pin $corner}]
  return [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
}

proc top_clock_figures {label} {
  top_update
  foreach corner {slow fast} {
    set top_mean [mean_clock_arrival clk_pix $corner]
    set arrivals [lmap pin $::partition_names {top_arrival $pin $corner}]
    set registers [lmap pin $::top_registers {top_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set insertion [expr {$corner eq "slow" ? $::top_insertion_slow : $::top_insertion_fast}]
    top_log [format "%s %s: top registers mean %.1f, %.1f to %.1f ps; partition pins %s ps; partition registers\
      %s ps from the top's mean" $label $corner $top_mean $low $high [lmap value $arrivals {format %.1f $value}] \
      [lmap value $arrivals {format %+.1f [expr {$value + $insertion - $top_mean}]}]]
  }
}
set ::partition_names $partition_names
set ::top_insertion_slow $insertion
top_clock_figures "after the feeds"

# TREE CELLS KEPT FROM THE RESIZER
# On run t8 the setup repair below swapped twelve buffers of the clk_pix tree to SLVT (the trunk from the port,
# the north trunk and the eight delay buffers in front of u_gate_always/u_cell) in its phases after the last
# iteration, which name no cell in the log. The 432 registers of that gate then came 132 ps early at SS. Every
# buffer and inverter of the built trees is kept from the resizer from here on. The flag is stored in the
# database, so the repairs after global routing and in the ECO round keep them too, and the masters are written
# out for those stages to compare.
proc top_tree_cells {} {
  set cells {}
  set pending {}
  foreach port {clk_pix clk_fab clk_reg} {
    lappend pending [[$::top_block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[top_is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {![top_is_buffer $inst] && ![top_is_gate $inst]} {
        continue
      }
      if {[top_is_buffer $inst]} {
        lappend cells $inst
      }
      set output [top_driver_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return [lsort -unique $cells]
}
# global_connect passes over cells kept from the resizer, so the tree cells' supply pins are tied first (the
# partition's run p9a left 1,554 tree cells on no supply net).
global_connect
set ::top_tree_masters {}
foreach inst [top_tree_cells] {
  $inst setDoNotTouch 1
  dict set ::top_tree_masters [$inst getName] [[$inst getMaster] getName]
}
set file [open $::env(RESULTS_DIR)/clock_tree_cells.txt w]
dict for {name master} $::top_tree_masters {
  puts $file "$name $master"
}
close $file
top_log "tree cells kept from the resizer: [dict size $::top_tree_masters]"
set ::top_figures_after_feeds [top_clock_range slow]

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now: read the SDC again.
read_sdc $::env(SCL_SDC)
source $::env(SCL_HOLD_MARGIN_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Both repairs are meant to be bounded. With all 719 failing endpoints of the first tree the setup repair was
# still at iteration 330 after 15 minutes, and with a fifth of them it ran 20 minutes and left the worst path at
# -296 ps. The hold repair then faced 2,124 endpoints at 20 ps a buffer. Note that -max_iterations 150 did not
# stop the setup repair, which was at iteration 232 after 9 minutes.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 20 -max_iterations 150 -verbose

# HOLD REPAIR
# The resizer takes no list of hold cells, so every other buffer is barred for this call.
set barred {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ni $::env(TECHSETUP_HOLD_CELLS)} {
    lappend barred $cell
  }
}
set_dont_use $barred
# The repair stops with RSZ-0060 once it has added its share of buffers. What is left then goes on to the
# repairs after global routing and the ECO round, rather than ending the step.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 150 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  top_log "hold repair stopped at its buffer limit (RSZ-0060); worst hold slack [format %.1f \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
unset_dont_use $barred
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
top_clock_figures "after repair"

# TREE CHECK
# The repairs and the placer may move a register's clock by a few ps through loads and legalization (27 ps on
# run t8, reported above), never by a changed tree cell, which stops the step here.
set changed {}
dict for {name master} $::top_tree_masters {
  set inst [$::top_block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend changed $name
  }
}
lassign $::top_figures_after_feeds low high
lassign [top_clock_range slow] low_now high_now
top_log [format "top registers at SS after repair: %.1f to %.1f ps (after the feeds %.1f to %.1f ps)" \
  $low_now $high_now $low $high]
close $::top_report
if {[llength $changed]} {
  error "cts: the repairs changed [llength $changed] clock tree cells: [lrange $changed 0 9]"
}

# CTS ENDPOINTS
estimate_parasitics -placement
source $::env(TOP_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints cts
