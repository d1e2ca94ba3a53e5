# LAYER CAPACITY
# With the platform's flat 0.25 the global route loaded M2 and M3 to 35% and 51% and left M4 and M6 at 15% and 2%
# (run p9), and the detailed router spent most of its passes on M2 and M3 spacing. Derating M2 and M3 more and M4
# to M6 less moved 17% of the M2 and M3 demand up, for 1.6% more wire (run p9a, no overflow).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

# CLOCK NETS WITHOUT THE TREE'S NON-DEFAULT RULE
# The record run's global route stopped twice, on twelve threads and on four, in the setup repair's incremental route
# with GRT-0183 (heap underflow during 3D maze routing) on clknet_0_clk_pix, a root net that the tree builder gives
# double spacing. The flow's notes on this tool give the same error on a clock net during repair, cured by taking
# the tree's non-default rules off; the clock nets are routed at default width and spacing from here on.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rule taken off $ndr_nets nets"

# REPAIR AT GLOBAL ROUTE
# The flow's repair_timing_helper repairs setup and hold in one call, with no bound on the hold repair, which
# can stall and end the stage at its buffer limit (RSZ-0060; see hold_mend.tcl). This hook replaces it for the
# stage: the same setup repair, then a hold cell in front of each endpoint under the hold margin whose setup
# slack allows it, in passes, until none is left.
# Cells added by hand leave nets without a global route, and the parasitics then fail (EST-0104, run p10): each
# pass of hold cells here sits between global_route -start_incremental and -end_incremental, with a detailed
# placement, as the flow does after its repair.
source $::env(SCL_ROOT)/flow/common/hold_mend.tcl

# HOLD CELLS ON THE SHORT BRANCH
# An endpoint whose setup slack cannot pay for a cell in front of it gets its cell further back on its worst hold
# path, at the first cell input, going back from the endpoint, whose own setup slack (the worst of every path
# through it) is over the guard: there the cell delays the short path and not the long one. On p16-dg's global
# route (trial p16-hc) eight SRAM address pins missed hold at FF by up to 13.3 ps with 65 to 103 ps of setup at
# SS; a BUFx2 in front of bank 1's addr_in[4] gave 32.2 ps of hold at FF and took 72.3 ps of setup at SS, so the
# undo took it out. Its hold path comes from u_cbank/bank_slot_word[11] through three gates that the setup path,
# from u_cbank/wb_grant_q[1], does not share. Inputs in 'tried' (cells taken out again for setup) and the
# launching clock pin are passed over. The walk first looks for an input with the guard plus
# SCL_HOLD_BACK_ALLOWANCE_PS of setup slack, which a cell there cannot use up, and then for one with the guard
# alone: on trial p16-hb with the guard alone, each pass moved one gate back along the shared part of the path,
# whose inputs have the endpoint's own setup slack, and the last SRAM pin was met in the seventh pass of eight.
# The allowance is the most that one cell took there: 72.3 ps, the BUFx2 in front of addr_in[4] above.
set ::env(SCL_HOLD_BACK_ALLOWANCE_PS) 80
proc ::grt_hold_target {endpoint corner tried setup_guard} {
  set points [grt_hold_path_inputs $endpoint $corner $tried]
  foreach need [list [expr {$setup_guard + $::env(SCL_HOLD_BACK_ALLOWANCE_PS)}] $setup_guard] {
    foreach entry $points {
      lassign $entry name slack
      if {$slack >= $need} {
        return $name
      }
    }
  }
  return ""
}
# The worst hold path's cell inputs from the endpoint back, with their setup slack: {name slack} pairs.
proc ::grt_hold_path_inputs {endpoint corner tried} {
  set path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $endpoint] -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $path]} {
    return ""
  }
  set points [get_property [lindex $path 0] points]
  set inputs {}
  for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
    set pin [get_property [lindex $points $i] pin]
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {$name ni $tried} {
      lappend inputs [list $name [get_property $pin slack_max]]
    }
  }
  return $inputs
}

# HOLD MARGINS BY CLASS
# SCL_GRT_HOLD_MARGINS gives a margin for each class of endpoint and corner (hold_endpoint_class). A flat margin put
# a cell in front of 5,757 endpoints on the release run, of which 116 violated at global route.
proc ::grt_hold_mend {margins cell setup_guard} {
  set added 0
  set kept {}
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -global_routing
    set found [hold_endpoints_under $margins]
    set moves {}
    set skipped 0
    set back 0
    dict for {pin entry} $found {
      lassign $entry slack class corner
      if {$pin ni $kept && [get_property [get_pins $pin] slack_max] >= $setup_guard} {
        set target $pin
      } else {
        set target [grt_hold_target $pin $corner $kept $setup_guard]
        if {$target eq ""} {
          incr skipped
          continue
        }
        incr back
      }
      if {$target ni $moves} {
        lappend moves $target
      }
    }
    puts [format "hold: global-route mend pass %d: %d endpoints under their margin, %d cells (%d of them further back\
      on the hold path), %d left for their setup slack" $pass [dict size $found] [llength $moves] $back $skipped]
    hold_class_summary $found
    if {![llength $moves]} {
      break
    }
    # The setup slack of each target's driver before the cell: the cell's input wire loads the driver's other
    # branches too (see the undo).
    set drivers {}
    foreach pin $moves {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
      if {[llength $driver] == 1} {
        dict set drivers $pin [list $driver [get_property $driver slack_max]]
      }
    }
    global_route -start_incremental
    set cells {}
    foreach pin $moves {
      lappend cells [list $pin [hold_delay_pin [sta::sta_to_db_pin [get_pins $pin]] $cell]]
    }
    detailed_placement
    global_route -end_incremental
    incr added [llength $moves]

    # Undo for setup: a cell whose own delay takes its pin under the setup guard comes out again, and that pin is
    # left alone from then on (an endpoint's cell may then go further back, grt_hold_target). So does a cell whose
    # driver's worst setup slack fell under the guard with it: a cell further back sits on a net whose other loads
    # can be setup-critical.
    estimate_parasitics -global_routing
    set undo {}
    foreach entry $cells {
      lassign $entry pin buffer
      set late [expr {[get_property [get_pins $pin] slack_max] < $setup_guard}]
      if {!$late && [dict exists $drivers $pin]} {
        lassign [dict get $drivers $pin] driver before
        set after [get_property $driver slack_max]
        set late [expr {$after < $setup_guard && $after < $before - 1.0}]
      }
      if {$late} {
        lappend undo $buffer
        lappend kept $pin
      }
    }
    if {[llength $undo]} {
      global_route -start_incremental
      foreach buffer $undo {
        hold_remove_cell $buffer
      }
      global_route -end_incremental
      incr added -[llength $undo]
    }
    puts "hold: global-route mend pass $pass: [llength $undo] cells taken out again for setup"

    # A cell whose input reads over SCL_HOLD_INPUT_SLEW_PS gets a repeater halfway along its input wire
    # (hold_split_slow_inputs).
    if {[info exists ::env(SCL_HOLD_INPUT_SLEW_PS)]} {
      if {[llength $undo]} {
        estimate_parasitics -global_routing
      }
      set inputs {}
      foreach entry $cells {
        lassign $entry pin buffer
        if {$buffer ni $undo} {
          lappend inputs [$buffer findITerm A]
        }
      }
      global_route -start_incremental
      set split [hold_split_slow_loads $inputs $::env(SCL_HOLD_INPUT_SLEW_PS) [lindex $::env(TECHSETUP_HOLD_CELLS) end]]
      detailed_placement
      global_route -end_incremental
      puts "hold: global-route mend pass $pass: [llength $split] repeaters for slow hold-cell inputs"
    }
  }
  puts "hold: $added hold cells at global route, [llength $kept] pins kept free for setup"

  # The mend's incremental routes can lengthen a wire that the design repair had passed: on trial p15-s2 the one
  # load of place2247 (98.6 um of wire) read 377.9 ps at the end of the stage, under 224 ps at its repair, and on
  # p16a-rcg three pins of nets with several loads read up to 423.0 ps. Every net with loads over the target at the
  # end gets a repeater halfway to them too (hold_split_slow_nets).
  if {[info exists ::env(SCL_HOLD_INPUT_SLEW_PS)]} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set split [hold_split_slow_nets $::env(SCL_HOLD_INPUT_SLEW_PS) [lindex $::env(TECHSETUP_HOLD_CELLS) end]]
    detailed_placement
    global_route -end_incremental
    puts "hold: [llength $split] repeaters for slow wires after the mend"
  }
}
proc ::repair_timing_helper {args} {
  set setup_args [list -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose]
  if {[info exists ::env(TNS_END_PERCENT)]} {
    lappend setup_args -repair_tns $::env(TNS_END_PERCENT)
  }
  log_cmd repair_timing {*}$setup_args
  # Hold by hold cells alone: the resizer's hold repair stalled here from its first iteration, and after hold
  # cells placed by hand it stopped at once on inconsistent parasitics (EST-0104, run p10).
  grt_hold_mend $::env(SCL_GRT_HOLD_MARGINS) [lindex $::env(TECHSETUP_HOLD_CELLS) 0] 40
}
