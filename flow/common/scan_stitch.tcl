# SCAN CHAIN STITCHING
# SCAN_CHAINS gives the chains of each clock, e.g. "clk_pix:0-4 clk_fab:5-6". The scan flops of a clock are
# split by x into strips of equal count, one chain a strip from west to east. Inside a strip the flops behind
# one clock gate follow each other, gates taken from south to north, so that few hops cross between gated
# branches, whose clocks can arrive tens of ps apart and would need hold buffers. Each gate's flops are walked
# in bands of one power-strap pitch, alternating direction. Chain k runs from scan_in[k] to scan_out[k], whose
# RTL tie is replaced by the last flop, through a port buffer. No chain ends on the first stage of a synchronizer.
# LOCKUP LATCHES
# The clock branches are the root clock gates, the gates nearest the clock port. A strip's flops are taken branch
# by branch, so that a chain crosses branches as seldom as it can, and every hop that does cross goes through a
# lockup latch (DLLx1, open while the clock is low) on the launching flop's clock. The capturing flop then sees the
# new bit half a period after the launch edge, whatever the skew between the two branches. Run p7 missed hold by
# up to 21.9 ps on such hops and on the scan inputs.

set ::scan_block [ord::get_db_block]
set scan_in_prefix [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
set scan_out_prefix [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]
set sync_first {/stage_q(_reg)?\\?\[0\\?\]}
set band [expr {round(5.4 * [$::scan_block getDbUnitsPerMicron])}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters. With branch 1, the
# root clock gate instead: the gate nearest the port, or the port itself where no gate is on the way.
proc scan_clock_root {net {branch 0}} {
  set root_gate ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$branch && $root_gate ne ""} {
          return $root_gate
        }
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root_gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [scan_single_input $inst]
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

# The net that reaches a port's loads, past an input buffer. A scan input has no loads when buffer_ports runs, so
# it gets its buffer here: hold repair cannot pad a net that a port drives directly.
proc scan_input_net {port} {
  set bterm [$::scan_block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[scan_driver_of_inst $inst] getNet]
    }
  }
  if {[llength $loads] == 0} {
    regsub -all {[^A-Za-z0-9]+} $port _ stem
    set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}buffer"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::scan_block "${stem}buffered"]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

proc scan_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Replace the tie behind an output port, past any output buffer, by the net given.
proc scan_drive_output {port net} {
  set bterm [$::scan_block findBTerm $port]
  set sink $bterm
  set sink_net [$bterm getNet]
  while {$sink_net ne "NULL"} {
    set driver [scan_driver $sink_net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      break
    }
    if {![string match BUF* $master_name]} {
      error "$port is driven by [$inst getName] ($master_name), not by a tie"
    }
    set sink [scan_single_input $inst]
    set sink_net [$sink getNet]
  }
  if {$sink_net ne "NULL"} {
    $sink disconnect
    set tie [[scan_driver $sink_net] getInst]
    if {[llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $sink_net
    }
  }
  if {$sink eq $bterm} {
    # A port that the tie drove directly gets its port buffer here, at the pin.
    regsub -all {[^A-Za-z0-9]+} $port _ stem
    set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}buffer"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::scan_block "${stem}buffered"]
    [$buffer findITerm Y] connect $net
  }
  $sink connect $net
}

# A lockup latch between two flops of a chain, at their midpoint, on the launching flop's clock.
set ::scan_lockups 0
proc scan_lockup {net launch capture} {
  set latch [odb::dbInst_create $::scan_block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$::scan_lockups"]
  incr ::scan_lockups
  lassign [$launch getOrigin] x0 y0
  lassign [$capture getOrigin] x1 y1
  $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  return [scan_net_of [$latch findITerm Q] "[$latch getName]_q"]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [scan_clock_root $clock_net]
  set driver [scan_driver $clock_net]
  set gate [expr {$driver eq "NULL" ? [$clock_net getName] : [[$driver getInst] getName]}]
  set branch [scan_clock_root $clock_net 1]
  set ::scan_branch($inst) $branch
  lassign [$inst getOrigin] x y
  dict lappend flops $root [list $inst $x $y "$branch $gate"]
}

# SYNCHRONIZER STAGES
# The stem of a stage's name is all before its stage index. Each second stage whose first stage is a scan flop
# of the same clock leaves the strips' order and is put back right behind its first stage.
proc scan_sync_stem {name} {
  regsub {stage_q(_reg)?\\?\[[0-9]+\\?\].*$} $name {} stem
  return $stem
}
set ::scan_second {}
set ::scan_second_by_stem {}
set first_stems {}
dict for {clock members} $flops {
  foreach member $members {
    set name [[lindex $member 0] getName]
    if {[regexp $sync_first $name]} {
      dict set first_stems $clock [scan_sync_stem $name] 1
    }
  }
}
dict for {clock members} $flops {
  foreach member $members {
    set inst [lindex $member 0]
    set name [$inst getName]
    if {[regexp {/stage_q(_reg)?\\?\[1\\?\]} $name] && [dict exists $first_stems $clock [scan_sync_stem $name]]} {
      dict set ::scan_second $name 1
      dict set ::scan_second_by_stem [scan_sync_stem $name] $inst
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach plan $::env(SCAN_CHAINS) {
  lassign [split $plan :] clock range
  lassign [split $range -] first last
  if {![dict exists $flops $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  dict unset flops $clock
  set count [expr {$last - $first + 1}]
  set total [llength $members]

  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set gates {}
    foreach member [lrange $members $from $to] {
      lassign $member inst x y gate
      dict lappend gates $gate [list $inst $x $y]
    }
    set centres {}
    dict for {gate group} $gates {
      set sum 0
      foreach member $group {
        incr sum [lindex $member 2]
      }
      lappend centres [list $gate [expr {$sum / [llength $group]}] [lindex $gate 0]]
    }
    set order {}
    foreach centre [lsort -index 2 [lsort -integer -index 1 $centres]] {
      set walk {}
      foreach member [dict get $gates [lindex $centre 0]] {
        lassign $member inst x y
        set row [expr {$y / $band}]
        lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      }
      foreach member [lsort -integer -index 2 [lsort -integer -index 1 $walk]] {
        lappend order [lindex $member 0]
      }
    }

    # SYNCHRONIZERS
    # A synchronizer's first stage is followed in its chain by its own second stage, which it already drives:
    # it then feeds no other flop, no lockup latch and no scan output (crossings failed on scan_lockup_4 and
    # scan_lockup_8 after two first stages in run t10, where they had only been kept off a chain's end).
    set paired {}
    foreach inst $order {
      set name [$inst getName]
      if {[dict exists $::scan_second $name]} {
        continue
      }
      lappend paired $inst
      if {[regexp $sync_first $name]} {
        set stem [scan_sync_stem $name]
        if {![dict exists $::scan_second_by_stem $stem]} {
          error "scan: the synchronizer first stage $name has no second stage among the scan flops of $clock"
        }
        lappend paired [dict get $::scan_second_by_stem $stem]
      }
    }
    set order $paired
    foreach inst $order next [lrange $order 1 end] {
      if {[regexp $sync_first [$inst getName]]
          && ($next eq "" || $::scan_branch($inst) ne $::scan_branch($next))} {
        error "scan: the synchronizer first stage [$inst getName] would end a chain or feed a lockup latch"
      }
    }

    set index [expr {$first + $chain}]
    set net [scan_input_net "$scan_in_prefix\[$index\]"]
    set previous ""
    set lockups 0
    foreach inst $order {
      if {$previous ne "" && $::scan_branch($previous) ne $::scan_branch($inst)} {
        set net [scan_lockup $net $previous $inst]
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [scan_net_of [$inst findITerm QN] "[$inst getName]_scan"]
      set previous $inst
    }
    scan_drive_output "$scan_out_prefix\[$index\]" $net

    puts $report "chain $index clock $clock length [llength $order] lockups $lockups"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

if {[dict size $flops]} {
  error "scan flops left without a chain, clocked by: [dict keys $flops]"
}
puts "scan: stitched $::env(SCAN_CHAINS) with $::scan_lockups lockup latches"
