# TREE BUFFERS
# ORFS has no setting for the root buffer, so the whole argument list is given here. The long trunks from the
# clk_pix port to the top strip are buffered every 50 um: with the builder's own spacing each 150 um stage took
# 145 ps at SS.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -distance_between_buffers 50 \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(TECHSETUP_CTS_ROOT_BUF)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The builder would put the staging SRAMs and the partitions on a macro tree of their own, clocked far from the
# registers. Their clock pins are detached here. post_cts.tcl hangs each SRAM clock on the register tree of its
# own clock net and gives each partition a feed delayed to the top registers' mean less its own insertion.
set ::top_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(clk_pix|wclk|rclk)$} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::top_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: detached [llength $::top_macro_clocks] macro clock pins"

# REGIONS
# The top logic sits in the strip east of the partitions, and the channel register stages in the channels
# south and north of them. No row lies over or between the partitions.
set strip_x 0
set south_y 1e9
set north_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scl_stripe"} {
    set box [$inst getBBox]
    set strip_x [expr {max($strip_x, [$box xMax])}]
    set south_y [expr {min($south_y, [$box yMin])}]
    set north_y [expr {max($north_y, [$box yMax])}]
  }
}
proc cts_region {inst} {
  lassign [$inst getLocation] x y
  if {$x >= $::cts_strip_x} {
    return strip
  }
  return [expr {$y < $::cts_south_y ? "south" : "north"}]
}
set ::cts_strip_x $strip_x
set ::cts_south_y $south_y

proc cts_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# ROOT GATES BY REGION
# The always-on and stream gates clock registers in the strip and in both channels. The builder centres a tree's
# upper levels on all its sinks, which put those buffers over the partitions, and legalization then moved them
# up to 90 um (the latest register went from 629 to 941 ps at SS). Each root gate is therefore cloned for every
# region that holds its loads, so that every gated tree stays inside one region. The root gates are also
# upsized: an ICGx1 took 121 ps to drive its tree's first buffer at SS.
set root_gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set port_net [[$block findBTerm clk_pix] getNet]
set ::top_root_gates {}
foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $root_gate_cell
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      dict lappend groups [cts_region [$load getInst]] $load
    }
  }
  set regions [lsort -command {apply {{a b} {upvar groups groups; expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}}}} [dict keys $groups]]
  foreach region $regions {
    set loads [dict get $groups $region]
    if {$region eq [lindex $regions 0]} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $root_gate_cell "[$gate getName]_$region"]
      set net [odb::dbNet_create $block "[$gated getName]_$region"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
    }
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    $clone setLocation [cts_median $xs] [cts_median $ys]
    $clone setPlacementStatus PLACED
    lappend ::top_root_gates [list $clone $region]
    puts "cts: [$clone getName] for [llength $loads] loads in the $region"
  }
}

# FABRIC ROOT GATE
# A root gate on clk_fab clocks the AXI master's side of the strip, several hundred registers. It is upsized as
# the clk_pix root gates are; its loads all lie in the strip, so it needs no clones.
foreach iterm [[[$block findBTerm clk_fab] getNet] getITerms] {
  set gate [$iterm getInst]
  if {[$iterm isInputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $root_gate_cell
    puts "cts: [$gate getName] on clk_fab now [$root_gate_cell getName]"
  }
}

# CLK_PIX TRUNK
# The port's own net is buffered here and left out of the builder's list: one root buffer at the port, a chain
# every 45 um along the south channel and up the strip, and a single long wire over the gap between partitions
# 1 and 2 to the north channel. post_cts.tcl balances the regions against each other.
set trunk_cell [[ord::get_db] findMaster $::env(TECHSETUP_CTS_ROOT_BUF)]
set ::top_trunk_count 0
proc cts_trunk_buffer {input x y} {
  set buffer [odb::dbInst_create $::cts_block $::cts_trunk_cell "clk_pix_trunk_[incr ::top_trunk_count]"]
  set output [odb::dbNet_create $::cts_block "clk_pix_trunk_net_$::top_trunk_count"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $::cts_dbu)}] [expr {round($y * $::cts_dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}
set ::cts_block $block
set ::cts_dbu $dbu
set ::cts_trunk_cell $trunk_cell
set gate_pins [lmap entry $::top_root_gates {[lindex $entry 0] findITerm CLK}]
foreach pin $gate_pins {
  $pin disconnect
}
set port_box [lindex [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set channel_y [expr {$south_y / 2.0 / $dbu}]
set root [cts_trunk_buffer $port_net $port_x $channel_y]
set step 45.0
foreach region {south strip north} {
  set pins {}
  foreach entry $::top_root_gates {
    if {[lindex $entry 1] eq $region} {
      lappend pins [[lindex $entry 0] findITerm CLK]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set gate_x [expr {[cts_median [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]] / double($dbu)}]
  set gate_y [expr {[cts_median [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]] / double($dbu)}]
  set net $root
  switch $region {
    south {
      set net [cts_trunk_buffer $net [expr {($port_x + $gate_x) / 2.0}] $channel_y]
    }
    strip {
      for {set x [expr {$port_x + $step}]} {$x < $gate_x} {set x [expr {$x + $step}]} {
        set net [cts_trunk_buffer $net $x $channel_y]
      }
      for {set y [expr {$channel_y + $step}]} {$y < $gate_y} {set y [expr {$y + $step}]} {
        set net [cts_trunk_buffer $net $gate_x $y]
      }
      set net [cts_trunk_buffer $net $gate_x $gate_y]
    }
    north {
      set north_channel [expr {($north_y / double($dbu) + [[$block getDieArea] yMax] / double($dbu)) / 2.0}]
      set net [cts_trunk_buffer $net $port_x $north_channel]
      set net [cts_trunk_buffer $net [expr {($port_x + $gate_x) / 2.0}] $north_channel]
    }
  }
  foreach pin $pins {
    $pin connect $net
  }
  puts "cts: clk_pix trunk to the $region gates at [format %.1f $gate_x] [format %.1f $gate_y] um"
}
puts "cts: clk_pix trunk of $::top_trunk_count buffers"

# BUILDER'S NETS
# Every clock net but the clk_pix trunk: the gated nets, and the fabric and register clocks from their ports.
set clock_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
}
foreach port {clk_fab clk_reg} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
# One string of names: a list element would keep its braces (names with brackets, such as the channel stages'
# gates), and the builder splits the string at spaces only (CTS-0056 on run t9).
lappend ::env(CTS_ARGS) -clk_nets [join $clock_nets " "]
puts "cts: the builder takes [llength $clock_nets] clock nets"
