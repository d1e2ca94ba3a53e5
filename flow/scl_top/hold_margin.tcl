# HOLD MARGIN AT THE PARTITIONS' OUTPUTS (flow only; sign-off's SDC is unchanged)
# Top registers that capture a partition output read hold about 14 ps worse in flat timing of both levels than
# in the top's own timing against the partition's fast view (run t18 with p18: u_link3/u_up_edge/out_data[0] at
# -6.1 ps flat, +7.9 ps in the top's sign-off). Each such register's clock pin gets the clock's hold uncertainty
# plus 15 ps, so that every hold repair of the top leaves them that much more. A pin's
# uncertainty replaces its clock's for both checks in OpenSTA, so the setup uncertainty is set again with it.
# A clock without both uncertainties in the SDC stops the stage.
proc scl_partition_hold_margin {} {
  # The clocks' own uncertainties, read from the SDC's set_clock_uncertainty lines.
  set setup [dict create]
  set hold [dict create]
  set file [open $::env(SCL_SDC)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> check value clocks]} {
      foreach clock $clocks {
        dict set $check $clock $value
      }
    }
  }
  close $file
  set extra 15
  set outputs {}
  foreach inst [get_cells u_stripe*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      lappend outputs $pin
    }
  }
  if {[llength $outputs] == 0} {
    error "hold margin: no partition output pins"
  }
  # Registers in the fan-out of the partitions' output pins, through combinational cells (odb connectivity).
  set block [ord::get_db_block]
  set clock_pins [dict create]
  set pending {}
  foreach pin $outputs {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        set clock_pin [get_pins [$inst getName]/CLK]
        foreach clock [get_property $clock_pin clocks] {
          dict lappend clock_pins [get_name $clock] $clock_pin
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  set total 0
  dict for {clock pins} $clock_pins {
    if {![dict exists $setup $clock] || ![dict exists $hold $clock]} {
      error "hold margin: $::env(SCL_SDC) sets no setup and hold uncertainty for clock $clock"
    }
    set pins [lsort -unique $pins]
    set_clock_uncertainty -setup [dict get $setup $clock] $pins
    set_clock_uncertainty -hold [expr {[dict get $hold $clock] + $extra}] $pins
    puts "hold margin: $clock: [llength $pins] register clock pins at [expr {[dict get $hold $clock] + $extra}] ps of hold uncertainty"
    incr total [llength $pins]
  }
  if {$total == 0} {
    error "hold margin: no register captures a partition output"
  }
}
scl_partition_hold_margin
