source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
log_cmd read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which needs the tree and its parasitics: read the SDC last.
set ::clock_tree_built 1
log_cmd read_sdc $::env(SCL_SDC)
# The top's flow-only hold margin on the registers that capture partition outputs (hold_margin.tcl).
if {[info exists ::env(SCL_HOLD_MARGIN_TCL)]} {
  source $::env(SCL_HOLD_MARGIN_TCL)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# SLACK REPORT
proc eco_report {label} {
  set lines {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines [format "eco: %-8s %-5s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %10.2f ps" $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lappend lines [format "eco: %-8s max slew %d, max capacitance %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {[info procs eco_clock_slew_count] ne ""} {
    lappend lines [format "eco: %-8s %s" $label [eco_clock_slew_count $::env(ECO_CLOCK_SLEW_PS)]]
  }
  set report [open $::env(REPORTS_DIR)/eco.rpt a]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

source [file join [file dirname [file normalize [info script]]] eco_clock_slew.tcl]
file delete $::env(REPORTS_DIR)/eco.rpt
eco_report before
# The source's worst slacks and slew count, which the round must not make worse (see the end).
set ::eco_before {}
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  dict set ::eco_before $name max [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  dict set ::eco_before $name min [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}
set ::eco_before_slew [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_hold_before.rpt

# NOTHING TO REPAIR
# A routed layout that meets setup and hold at every corner, with no slew or capacitance miss and no clock pin over
# ECO_CLOCK_SLEW_PS at SS, is left as it is, and the round writes eco_clean in place of a database. The round on
# p8 spent its three hours in the router, so a clean make signoff skips it where nothing needs repair.
proc eco_clean {} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 0
    }
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    return 0
  }
  foreach pin [eco_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW_PS)} {
      return 0
    }
  }
  return 1
}
if {$::env(ECO_ONLY_IF_NEEDED) && [eco_clean]} {
  set report [open $::env(REPORTS_DIR)/eco.rpt a]
  puts $report "eco: the routed layout needs no repair; nothing changed"
  close $report
  set marker [open $::env(RESULTS_DIR)/eco_clean w]
  close $marker
  puts "eco: the routed layout needs no repair"
  exit
}

# SNAPSHOT
set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
array set connected {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set connected([$net getName]) [net_terms $net]
  }
}

# INCREMENTAL GLOBAL ROUTE
# The global router follows every net that the repairs and the placer change from here on.
# The level's own global-route region adjustments (the top's partition gaps) hold for the wires that the round
# routes again: without them, on run t19, a slew buffer's new wire to u_gate_always/u_cell_north/ENA took M3
# over a partition gap and sign-off read 0.347 ns of slew against 0.32.
if {[info exists ::env(SCL_ECO_GRT_TCL)]} {
  source $::env(SCL_ECO_GRT_TCL)
}
log_cmd remove_fillers
log_cmd global_route -start_incremental

# CLOCK-PIN SLEW
if {$::env(ECO_CLOCK_SLEW_PS) > 0} {
  eco_clock_slew $::env(ECO_CLOCK_SLEW_PS) $::env(ECO_CLOCK_SLEW_CELL) $::env(ECO_CLOCK_SLEW_RADIUS)
}

# SLEW AND CAPACITANCE
# repair_design does not switch to the routed parasitics by itself as repair_timing does. Left on wire load
# models, it ran for 18 minutes on a 450-cell block and took 25 GB.
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  est::set_parasitics_src placement
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}

# HOLD REPAIR
# A hold cell in front of each endpoint under the round's margin at its corner, while its setup slack allows it.
# The round times on the routed layout's own extraction, so its margins cover only that extraction's distance from
# sign-off's and the flat session's, not the global-route estimate's. The technology set-up's flat 30 ps would
# give a cell to thousands of endpoints that pass, and route the whole level again.
source [file join [file dirname [file normalize [info script]]] hold_mend.tcl]
proc eco_repair_hold {} {
  set corners [dict create slow $::env(ECO_HOLD_MARGIN_SLOW) fast $::env(ECO_HOLD_MARGIN_FAST)]
  set margins [dict create sram $corners same_leaf $corners si_apart $corners apart $corners]
  set found [hold_endpoints_under $margins]
  hold_class_summary $found
  set moves {}
  dict for {pin entry} $found {
    if {[get_property [get_pins $pin] slack_max] >= $::env(SETUP_SLACK_MARGIN)} {
      lappend moves $pin
    }
  }
  foreach pin $moves {
    hold_delay_pin [sta::sta_to_db_pin [get_pins $pin]] [lindex $::env(TECHSETUP_HOLD_CELLS) 0]
  }
  puts "eco: [llength $moves] hold cells for [dict size $found] endpoints under the round's hold margins"
}
eco_repair_hold

# SETUP REPAIR
# Setup is repaired by sizing, Vt and pin swaps and cloning. Rebuffering builds its trees from the global routes,
# which on a routed database stopped at a resized cell's pin (RSZ-0074), and buffer removal would take out the
# hold buffers just added.
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
eco_repair_hold
eco_report repaired

# PLACEMENT OF NEW AND RESIZED CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# A net is routed again when its pins changed or when one of its cells is new, resized or moved.
array set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]
      || $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    set changed($name) 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![info exists connected($name)] || $connected($name) ne [net_terms $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[info exists changed([[$iterm getInst] getName])]} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
}
puts "eco: [array size changed] new, resized or moved cells, [llength $rerouted] nets unrouted"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# FULL REROUTE
# With ECO_REROUTE=all every signal wire is destroyed and the guides are kept, so that the detailed router routes
# the whole level again along the same global routes. On the top of run t7 the router, given only the changed
# nets, stayed at 721 violations from its 4th to its 20th pass, where the same layout routed from scratch to 0.
# With ECO_REROUTE=auto the round routes only the changed nets when at most ECO_REROUTE_CELLS cells are new,
# resized or moved, and the whole level otherwise: a full reroute of the partition takes 100 to 130 minutes,
# which a setup repair of a few cells does not need.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]
set route_passes $::env(ECO_DRT_ITERATIONS)
if {$reroute eq "auto"} {
  set reroute [expr {[array size changed] <= $::env(ECO_REROUTE_CELLS) ? "changed" : "all"}]
  set route_passes [expr {$reroute eq "all" ? 64 : 20}]
  puts "eco: [array size changed] changed cells against $::env(ECO_REROUTE_CELLS), reroute $reroute"
}
if {$reroute eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: full reroute, the wires of $destroyed more nets destroyed, guides kept"
} elseif {$reroute ne "changed"} {
  error "eco: ECO_REROUTE is '$reroute', not all, changed or auto"
}

set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
}
puts "eco: $unrouted nets to route, $unguided of them without guides"
if {$unguided} {
  error "eco: $unguided nets to route have no global route"
}

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231, a pin without an access point, on a net that the ECO did
# not touch. That net's wires are destroyed too and the route is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $route_passes -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set attempts 0
while {[catch {tee -file $::env(LOG_DIR)/eco_route.log [list detailed_route {*}$route_args]} message]} {
  set stream [open $::env(LOG_DIR)/eco_route.log]
  set found [lsearch -all -inline [split [read $stream] \n] *DRT-1231*]
  close $stream
  if {![llength $found] || [incr attempts] > 2} {
    error $message
  }
  set stranded {}
  foreach word [regexp -all -inline {[^\s,;:()]+} [join $found]] {
    set word [string trimright $word .]
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stranded [$net getName]
    }
  }
  if {![llength $stranded]} {
    error "eco: no routed net named in [join $found]"
  }
  puts "eco: DRT-1231 on [join $stranded {, }], routing again"
}
# ROUTING VIOLATIONS
# A violation that the source's own route reported at the same place is inherited: it is listed, and sign-off's
# DRC judges it. Any other violation fails the ECO.
proc drc_markers {file} {
  set markers {}
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        continue
      }
      if {[regexp {^\s*bbox = (.*)$} $line -> place]} {
        lappend markers "$type, $place"
      }
    }
    close $stream
  }
  return $markers
}
set violations [drt::detailed_route_num_drvs]
set markers [drc_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]
if {[llength $markers] != $violations} {
  error "eco: the router counts $violations violations, and its report lists [llength $markers]"
}
# A full reroute inherits nothing.
set inherited [expr {$reroute eq "all" ? {} : [drc_markers $::env(ECO_SOURCE_DRC)]}]
set new {}
foreach marker $markers {
  if {$marker in $inherited} {
    puts "eco: inherited violation $marker"
  } else {
    lappend new $marker
  }
}
set report [open $::env(REPORTS_DIR)/eco.rpt a]
puts $report "eco: router   $violations violations, [expr {$violations - [llength $new]}] of them inherited"
close $report
if {[llength $new]} {
  write_db $::env(RESULTS_DIR)/eco-failed.odb
  error "eco: the router left [llength $new] new violations after $route_passes passes"
}
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/eco-failed.odb
  error "eco: the design has unrouted nets"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose

# global_connect passes over cells kept from the resizer, such as the partition's tree cells, so the flag is
# lifted while it runs.
set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_routed.sdc

# TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
eco_report after
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_hold_after.rpt

set failures {}
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  foreach {side check} {max setup min hold} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      lappend failures "$check at $name"
    }
  }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  lappend failures "slew or capacitance"
}
# A residue is reported, not fatal, where the round left the level no worse than its source: sign-off judges it.
# A round that makes a worst slack worse where it ends below zero, or adds slew or capacitance violations, is not
# adopted: on run t19 the round's full reroute read setup -37.3 ps and hold -25.0 ps at SS against the source's
# +39.7 and +10.7 ps.
set worse {}
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  foreach {side check} {max setup min hold} {
    set after [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set before [dict get $::eco_before $name $side]
    if {$after < 0 && $after < $before} {
      lappend worse [format "%s at %s %.2f ps against %.2f ps" $check $name $after $before]
    }
  }
}
set slew_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$slew_after > $::eco_before_slew} {
  lappend worse "slew or capacitance violations $slew_after against $::eco_before_slew"
}
set report [open $::env(REPORTS_DIR)/eco.rpt a]
if {[llength $failures]} {
  puts $report "eco: timing still fails after the ECO: [join $failures {, }]"
  puts "eco: timing still fails after the ECO: [join $failures {, }]"
} else {
  puts $report "eco: timing passes after the ECO"
}
if {[llength $worse]} {
  puts $report "eco: not adopted, worse than its source: [join $worse {; }]"
  puts "eco: not adopted, worse than its source: [join $worse {; }]"
  close $report
  file delete -force $::env(RESULTS_DIR)/eco_routed.odb $::env(RESULTS_DIR)/eco_routed.sdc
  error "eco: the round is worse than its source and is not adopted"
}
close $report

file rename -force $::env(RESULTS_DIR)/eco_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
file rename -force $::env(RESULTS_DIR)/eco_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
