# TIMING VIEW OF ONE CORNER
# Run through ORFS "make run" with CORNERS naming one corner and SCL_VIEWS set, so that the SDC sets no driving
# cell: write_timing_model would count it into every arc. With several corners loaded, every view would get
# the slow clock-to-output. SCL_VIEWS_SOURCE names an earlier stage (3_place) for early views.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views are written one corner a session, not for $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
set source [expr {[info exists ::env(SCL_VIEWS_SOURCE)] ? $::env(SCL_VIEWS_SOURCE) : "6_final"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(LAYER_PARASITICS_FILE)
if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
# Before the tree the clocks stay ideal, as the top's own are while it is placed.
set ::clock_tree_built [expr {![string match {[123]_*} $source]}]
read_sdc $::env(SCL_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  source [file join [file dirname [file normalize [info script]]] abstract_lef.tcl]
  write_die_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# MEAN INSERTION
# The model keeps only the earliest and latest register clock (min_clock_tree_path and max_clock_tree_path). The
# top feeds each partition pin at the top registers' mean less this mean.
set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.insertion w]
foreach clock [all_clocks] {
  puts $file [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $file
