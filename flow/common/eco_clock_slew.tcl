# CLOCK-PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at the typical corner. The top of run t7 left 37 pins over (up to
# 170 ps), and the partition of run p8 13 (up to 135 ps): registers at the far end of a tree buffer's long net.
# The ECO session holds the slow and fast corners only. On t7 the typical slew of those pins was 0.66 to 0.95 of
# the slow one, and every pin over 60 ps at TT read over 60 ps at SS.
#
# eco_clock_slew takes every clock pin whose slew at the slow corner exceeds limit_ps, groups the pins of each net
# into clusters of at most radius_um (Manhattan) around the farthest pin first, and drives each cluster from a new
# buffer at the cluster's centre. The new buffers are named eco_clkslew_N and their nets eco_clkslew_net_N (insert_buffer appends
# the number). The
# pins behind a buffer gain its delay less the far wire's, a few ps at SS: the setup and hold repairs that follow
# see it, and sign-off's port-skew rule judges it.
# The pins that sign-off's clock slew judges: the clock pins of registers, latches and macros. A clock gate's
# clock input is not among them (run p10: ICG clock inputs up to 101 ps at SS and 71 ps at TT, while sign-off
# counted 5,698 register and macro pins), so the gates' inputs neither start a round nor get buffers.
proc eco_clock_pins {} {
  return [all_registers -clock_pins]
}

proc eco_clock_slew {limit_ps cell radius_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$radius_um * $dbu}]
  set over {}
  set pins 0
  foreach pin [eco_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: clock pin [get_full_name $pin] at $slew ps has no net in the database"
    }
    lappend over [[$iterm getNet] getName] [list $pin $iterm $slew]
    incr pins
  }
  # One entry a net, in the order met.
  set nets {}
  foreach {name entry} $over {
    dict lappend nets $name $entry
  }
  set buffers 0
  dict for {name sinks} $nets {
    set sinks [lsort -real -decreasing -index 2 $sinks]
    while {[llength $sinks]} {
      lassign [[lindex $sinks 0 1] getAvgXY] -> seed_x seed_y
      set members {}
      set rest {}
      foreach entry $sinks {
        lassign [[lindex $entry 1] getAvgXY] -> x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set sinks $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $members {
        lassign [[lindex $entry 1] getAvgXY] -> x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $members] / $dbu}]
      set centre_y [expr {$sum_y / [llength $members] / $dbu}]
      incr buffers
      set worst [format %.1f [lindex $members 0 2]]
      set made [insert_buffer -buffer_cell $cell -load_pins [lmap entry $members {lindex $entry 0}] \
        -location [list $centre_x $centre_y] -buffer_name eco_clkslew -net_name eco_clkslew_net]
      set inst [sta::sta_to_db_inst $made]
      if {$inst eq "" || $inst eq "NULL"} {
        error "eco: insert_buffer made no buffer on $name"
      }
      [[$inst findITerm Y] getNet] setSigType CLOCK
      puts "eco: clock slew: [$inst getName] on $name drives [llength $members] pins (worst $worst ps at SS)\
        from [format %.1f $centre_x] [format %.1f $centre_y] um"
    }
  }
  puts "eco: clock slew: $pins clock pins over $limit_ps ps at the slow corner, $buffers buffers inserted"
  return $buffers
}

# The clock pins over limit_ps at the slow corner, and the worst, for the ECO's slack report.
proc eco_clock_slew_count {limit_ps} {
  set over 0
  set worst 0.0
  set total 0
  foreach pin [eco_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr total
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      incr over
    }
  }
  return [format "clock pins over %s ps at SS: %d of %d, worst %.1f ps" $limit_ps $over $total $worst]
}
