# LONG CLOCK WIRES
# The builder clusters the sinks of a small gated net by its buffers' load limit alone, so a leaf could reach
# registers 120 um apart (174 um span and 135 ps of slew at TT in run p8). Every clock wire longer than
# SCL_CLOCK_WIRE_MAX um is buffered. This runs before the macro clock pins are joined again: after those odb
# edits the resizer stopped with EST-0104.
if {[info exists ::env(SCL_CLOCK_WIRE_MAX)]} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  repair_clock_nets -max_wire_length $::env(SCL_CLOCK_WIRE_MAX)
  detailed_placement

  # REPEATERS AHEAD OF THE LEAF DRIVER
  # The repair hangs a leaf's far registers on repeaters behind the leaf driver, and the balance below only delays
  # early leaves, so such a branch came 46 to 73 ps after its leaf's near registers (runs p10 and p11, u_regs).
  # Each repeater on a leaf driven by a buffer is fed from that buffer's input net instead, so that the balance
  # sees the far branch as a leaf of its own, and one within 10 um of the buffer moves beside it. A repeater further
  # away stays where the repair put it: moved 29 um beside its driver, wire2923 drove 54 um to one register and
  # read 593 ps at global route, 117 ps over its tree-stage arrival (trial of the 664-row outline). A leaf driven by
  # a clock gate keeps its repeater, which must stay behind the gate.
  set repeaters {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      dict set repeaters [$inst getName] $inst
    }
  }
  set fed 0
  dict for {name repeater} $repeaters {
    set input [$repeater findITerm A]
    set leaf [$input getNet]
    set driver ""
    set registers 0
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers || [dict exists $repeaters [$driver getName]] ||
        ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    lassign [$repeater getLocation] repeater_x repeater_y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($repeater_x - $driver_x) + abs($repeater_y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
    $input disconnect
    $input connect $feed
    if {$distance <= 10.0} {
      $repeater setLocation $driver_x $driver_y
      $repeater setPlacementStatus PLACED
    }
    incr fed
    puts [format "cts: %s from %s to %s, %.1f um from %s" $name [$leaf getName] [$feed getName] $distance \
      [$driver getName]]
  }
  puts "cts: $fed of [dict size $repeaters] long-wire repeaters fed ahead of their leaf driver"

  # FAR REGISTERS
  # A register that placement put far from the rest of its leaf stays on the leaf's driver while its wire is under
  # the limit. On run p15 u_regs/cr_q[11] hung 49 um from clkbuf_1_1_0_u_regs/_1750_, which drove six more
  # registers 17 to 22 um the other way; the placement estimate read 32.6 ps at SS, but the router took the net
  # over 141 um of M2 to M6, and sign-off read 100.6 ps at TT against 60 ps. Every register further than
  # SCL_CLOCK_SINK_MAX um from a leaf driver that is a buffer gets a buffer of its own beside it, fed from the net
  # in front of that driver, so that the new buffer's delay stands in for the driver's and the balance below sees
  # a leaf of its own. A register behind a clock gate keeps its wire (the gate must not be bypassed).
  if {[info exists ::env(SCL_CLOCK_SINK_MAX)]} {
    set dbu [$block getDbUnitsPerMicron]
    set far_cell [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set far {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
      }
      set feed [[$driver findITerm A] getNet]
      if {$feed eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] ||
            [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance > $::env(SCL_CLOCK_SINK_MAX)} {
          lappend far [list $iterm $feed $distance [$driver getName]]
        }
      }
    }
    set far_count 0
    foreach entry $far {
      lassign $entry iterm feed distance driver_name
      set inst [$iterm getInst]
      set name "clock_far_[incr far_count]"
      set buffer [odb::dbInst_create $block $far_cell $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "cts: %s/%s %.1f um from %s, by %s on %s" [$inst getName] [[$iterm getMTerm] getName] $distance \
        $driver_name $name [$feed getName]]
    }
    puts "cts: $far_count registers over $::env(SCL_CLOCK_SINK_MAX) um from their leaf driver given a buffer of their own"
  }
  detailed_placement
  estimate_parasitics -placement
}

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

# LEAF DRIVE
# The builder drives most leaves of ten sinks from its smallest buffer. On run p10 one such leaf
# (clkbuf_leaf_25_clk_bank_regs, BUFx4f, 11 sinks) put 51.6 ps of slew at TT on its own output and 60.4 ps on a
# register 23.7 um away after routing, against sign-off's 60 ps, where the placement estimate after the tree
# had read 54.4 ps at SS; its ECO round found 32 clock pins over 60 ps at SS. Every buffer that drives a leaf
# whose slowest register clock pin reads over SCL_LEAF_SLEW_PS at SS here takes the next size of the tree's
# buffer list, up to two sizes. The balance below then sees the new leaf delays.
proc cts_output_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cts_leaf_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "cts: leaf drive: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
if {[info exists ::env(SCL_LEAF_SLEW_PS)]} {
  estimate_parasitics -placement
  set leaf_sizes $::env(CTS_BUF_LIST)
  set resized 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set changed {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [cts_output_driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set size [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
        continue
      }
      set worst [cts_leaf_worst_slew $net]
      if {$worst > $::env(SCL_LEAF_SLEW_PS)} {
        lappend changed [list $inst [lindex $leaf_sizes [expr {$size + 1}]] [$net getName] $worst]
      }
    }
    foreach entry $changed {
      lassign $entry inst master_name net_name worst
      puts "cts: leaf drive pass $pass: [$inst getName] on $net_name ([format %.1f $worst] ps at SS) to $master_name"
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      incr resized
    }
    estimate_parasitics -placement
    if {![llength $changed]} {
      break
    }
  }
  puts "cts: leaf drive: $resized leaf buffers resized for $::env(SCL_LEAF_SLEW_PS) ps at SS"
}

# GATE AND LEAF BALANCE
# The builder balances each gated net on its own, and the trees below the root gates and the register-group gates
# end 7 to 13 buffers deep. On run p8 (flat session of t8-eco, SS) the registers of u_gate_pipe/u_cell came at a
# mean of 537 ps and those of u_gate_reg/u_cell's deepest group at 627 ps, so the partition's registers spread
# over 141 ps against the specification's 100 ps for the whole block. As in the top's tree step, delay buffers go
# first in front of early root gates, then in front of the driver of every early leaf, until each leaf's mean is
# within 5 ps of the arrival that 90% of the registers reach. Delay in front of a gate also moves its enable
# check later, which its enable path can take. With 10 ps, run p18's tree spread 47.5 ps at SS against 45, from
# a u_ctrl register left 10 ps before the target to the late far registers of u_pixel_in.
proc cts_rise_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found ""
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      set found [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return $found
}

proc cts_mean_arrival {pins corner} {
  set values {}
  foreach pin $pins {
    set arrival [cts_rise_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : ""}]
}

proc cts_is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc cts_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc cts_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cts_output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set ::cts_delay_count 0
proc cts_delay_pin {iterm cell} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clock_delay_[incr ::cts_delay_count]"]
  set output [odb::dbNet_create $block "clock_delay_[set ::cts_delay_count]_net"]
  $output setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# MIXED LEAVES
# The builder can leave a register on a net that also drives leaf buffers. On the record run's placement
# clknet_2_0__leaf_clk_bank_regs drove u_cbank/forward_data_q[0] and nine leaf buffers; the balance below delayed
# that net's driver twice for its one early register, which took the nine leaves under it about 43 ps late, and
# the tree spread over 66.1 ps at SS against the 45 ps limit. The registers of such a net get a buffer of their
# own, fed from it and placed at their centre, so that the balance delays them alone.
set split_count 0
set pending [list [[$block findBTerm clk_pix] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers {}
  set children 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cts_is_buffer $inst] || ([cts_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [cts_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        incr children
      }
    } elseif {![cts_is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers] || !$children} {
    continue
  }
  set name "clock_split_[incr split_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [llength $registers] registers of [$net getName], which drives $children tree cells, behind $name"
}
puts "cts: $split_count nets with registers and tree cells split"

# Leaf nets below the clk_pix port, through buffers and gates, each with its parent net, the pin in front of its
# driver, its register clock pins and its root gate.
set leaves {}
set parents {}
set pending [list [list [[$block findBTerm clk_pix] getNet] ""]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net root
  set pending [lrange $pending 1 end]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cts_is_buffer $inst] || ([cts_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [cts_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set parents [[$output getNet] getName] [$net getName]
        lappend pending [list [$output getNet] [expr {$root eq "" && [cts_is_gate $inst] ? [$inst getName] : $root}]]
      }
    } elseif {![cts_is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set driver [cts_output_driver $net]
  if {[llength $registers] && $driver ne "NULL"} {
    set input [expr {[cts_is_gate [$driver getInst]] ? "CLK" : "A"}]
    dict set leaves [$net getName] [list [[$driver getInst] findITerm $input] $registers $root]
  }
}

set delay_cell [lindex $::env(CTS_BUF_LIST) 0]
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals [lsort -real [concat {*}[lmap leaf [dict values $leaves] {lmap pin [lindex $leaf 1] {cts_rise_arrival $pin slow}}]]]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
puts [format "cts: leaves %d, registers %.1f to %.1f ps at SS, target %.1f ps" [dict size $leaves] \
  [lindex $arrivals 0] [lindex $arrivals end] $target]

# Root gates, on the 90% arrival of their own registers, at about 20 ps a buffer.
set gate_pins {}
dict for {net leaf} $leaves {
  dict lappend gate_pins [lindex $leaf 2] {*}[lindex $leaf 1]
}
dict for {gate pins} $gate_pins {
  if {$gate eq ""} {
    continue
  }
  set late [lindex [lsort -real [lmap pin $pins {cts_rise_arrival $pin slow}]] end-[expr {[llength $pins] / 10}]]
  set buffers [expr {int(($target - $late) / 20.0)}]
  for {set index 0} {$index < $buffers} {incr index} {
    cts_delay_pin [[$block findInst $gate] findITerm CLK] $delay_cell
  }
  puts [format "cts: root gate %s: 90%% of %d registers by %.1f ps, %d delay buffers" $gate [llength $pins] $late \
    $buffers]
}

# LATE REGISTER-GROUP GATES
# The balance only delays. The builder's own balance can leave a register-group gate deep behind delay buffers
# and a long-wire repeater: on the placement of the RTL of commit 8c08e4b, u_regs/_2918_ sat behind u_regs's
# delay buffer and repeater, and its registers came 45 ps after the target (the tree spread 58.9 ps at SS against
# 45). Such a gate, with its chain of single-load repeaters, is fed from the input net of the tree buffer in front
# of it instead, one level up, as long as that takes its latest register nearer the target by more than half
# that buffer's delay, at most two levels. The leaf passes below delay it again if it comes out early.
proc cts_tree_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cts_is_buffer $inst] || ([cts_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [cts_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![cts_is_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set advanced 0
foreach net [dict keys $parents] {
  set driver [cts_output_driver [$block findNet $net]]
  if {$driver eq "NULL" || ![cts_is_gate [$driver getInst]] || [dict exists $gate_pins [[$driver getInst] getName]]} {
    continue
  }
  set gate [$driver getInst]
  set registers [cts_tree_registers [$block findNet $net]]
  if {![llength $registers]} {
    continue
  }
  # One timing update serves every gate: a move changes the others' arrivals by a load on a tree net only, and
  # a second level is judged by the first level's saving.
  set late [tcl::mathfunc::max {*}[lmap pin $registers {cts_rise_arrival $pin slow}]]
  for {set level 0} {$level < 2} {incr level} {
    # Up the chain of single-load repeaters to the first net with other loads, whose driver must be a buffer.
    set head [$gate findITerm CLK]
    set above [$head getNet]
    while {1} {
      set loads [llength [lmap iterm [$above getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      set up [cts_output_driver $above]
      if {$loads != 1 || $up eq "NULL" || ![cts_is_buffer [$up getInst]]} {
        break
      }
      set head [[$up getInst] findITerm A]
      set above [$head getNet]
    }
    set up [cts_output_driver $above]
    if {$loads < 2 || $up eq "NULL" || ![cts_is_buffer [$up getInst]]} {
      break
    }
    set buffer [$up getInst]
    set feed [[$buffer findITerm A] getNet]
    set saved [expr {[cts_rise_arrival [get_pins [$buffer getName]/Y] slow] - \
      [cts_rise_arrival [get_pins [$buffer getName]/A] slow]}]
    if {$late - $target <= $saved / 2.0} {
      break
    }
    $head disconnect
    $head connect $feed
    dict set parents [[[cts_output [$head getInst]] getNet] getName] [$feed getName]
    incr advanced
    puts [format "cts: late gate %s: latest register at %.1f ps, target %.1f; %s/%s fed ahead of %s (%.1f ps)" \
      [$gate getName] $late $target [[$head getInst] getName] [[$head getMTerm] getName] [$buffer getName] $saved]
    set late [expr {$late - $saved}]
  }
}
puts "cts: late register-group gates advanced: $advanced levels"

# Leaves, one buffer a pass; a leaf below one delayed in the same pass waits for the next.
for {set pass 0} {$pass < 16} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved {}
  dict for {net leaf} $leaves {
    lassign $leaf input registers
    set above $net
    set shifted 0
    while {[dict exists $parents $above]} {
      set above [dict get $parents $above]
      if {$above in $moved} {
        set shifted 1
      }
    }
    if {!$shifted && $target - [cts_mean_arrival $registers slow] > 5.0} {
      cts_delay_pin $input $delay_cell
      lappend moved $net
    }
  }
  puts "cts: leaf pass $pass: delayed [llength $moved] leaves"
  if {![llength $moved]} {
    break
  }
}

# MACRO CLOCK DELAY
# On run p8, hung on a leaf, a bank clock pin came 54 ps after the registers of u_gate_bank/u_cell at SS: the leaf
# was chosen on its registers' arrival before the pin's 25 fF was added, and on their worst arrival path, which
# is the falling edge (the mean late arrival of 949.9 ps in p8's log is half a period plus the insertion). The
# bank's own buffer now taps the net in front of the leaf, and gets delay buffers in front of it until the pin's
# rising arrival is within 10 ps of the registers' mean. With SCL_MACRO_CLOCK_LIFT a pin more than 10 ps late has its
# buffer fed one stage earlier instead: on run p16 six bank pins stayed 21 to 26 ps after the mean, and 24 SRAM
# inputs fed from early registers kept up to -10.2 ps of hold at FF at global route with no setup room for a hold
# cell. Not set in the flow: on p16's placement (trial p16-lf) the bank pins came within 9 ps of the mean after four
# passes and SRAM-input hold read +2.6 ps at FF at global route, but setup fell from +0.5 to -27.6 ps (into bank 3's
# addr_in[2] through two hold cells, the lifted buffer's input at 142 ps of slew), and 3,761 hold cells were placed
# against 3,084.
set macro_pins {}
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name pin_name net_name
  lappend macro_pins [list [[$block findInst $inst_name] findITerm $pin_name] [get_pins $inst_name/$pin_name]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set mean [cts_mean_arrival $registers slow]
  set delayed 0
  set lifted 0
  set offsets {}
  foreach entry $macro_pins {
    lassign $entry iterm pin
    set offset [expr {[cts_rise_arrival $pin slow] - $mean}]
    lappend offsets [format %+.1f $offset]
    set own_buffer [[cts_output_driver [$iterm getNet]] getInst]
    if {$offset < -10.0} {
      cts_delay_pin [$own_buffer findITerm A] $delay_cell
      incr delayed
    } elseif {$offset > 10.0 && [info exists ::env(SCL_MACRO_CLOCK_LIFT)]} {
      # A late pin's own buffer moves up to the net in front of its feed's driver buffer, one stage earlier.
      set input [$own_buffer findITerm A]
      set feed_driver [cts_output_driver [$input getNet]]
      if {$feed_driver ne "NULL" && [regexp {^BUF} [[[$feed_driver getInst] getMaster] getName]]} {
        set upper [[[$feed_driver getInst] findITerm A] getNet]
        if {$upper ne "NULL"} {
          $input disconnect
          $input connect $upper
          incr lifted
        }
      }
    }
  }
  puts "cts: macro pass $pass: [join $offsets { }] ps from the registers' mean [format %.1f $mean] ps at SS,\
    $delayed delayed, $lifted fed one stage earlier"
  if {!$delayed && !$lifted} {
    break
  }
}

if {[info exists ::env(SCL_PORT_SKEW)]} {
  source $::env(SCL_ROOT)/flow/common/cts_ports.tcl
}

# TREE CELLS KEPT FROM THE RESIZER
# At the top the setup repair after the tree swapped trunk buffers to SLVT in phases that the log does not name
# (run t8), and those registers came 132 ps early. Every buffer and inverter that drives a clock net is kept
# from the resizer from here on, here and in the later repairs. global_connect passes over such cells, so their
# supply pins are tied first: on run p9a 1,554 tree cells were left on no supply net.
global_connect
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept tree cells kept from the resizer"
# global_connect leaves the parasitics stale (EST-0104 in the repair).
estimate_parasitics -placement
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
# The repair is bounded at 3% buffers, and endpoints that it leaves in violation get a hold cell each (see
# hold_mend.tcl). The rest of the margin is left to global route's repair and mend. Global-route wires add
# little hold slack: run p9's tree repair, unbounded then, took about 9,000 buffers, and that, not the wires,
# left only 458 endpoints under the 30 ps margin at global route (record Hold repair at global route).
source $::env(SCL_ROOT)/flow/common/hold_mend.tcl
hold_repair_bounded [expr {[info exists ::env(SCL_CTS_HOLD_MARGIN)] ? $::env(SCL_CTS_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}] 3
hold_mend 0 [lindex $::env(TECHSETUP_HOLD_CELLS) 0] 40 -placement
unset_dont_use $barred
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE SPREAD
if {[info exists ::env(SCL_TREE_SPREAD_PS)]} {
  source $::env(SCL_ROOT)/flow/common/tree_spread.tcl
  tree_spread_check clk_pix $::env(SCL_TREE_SPREAD_PS)
}

# CTS ENDPOINTS
source $::env(SCL_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints cts
