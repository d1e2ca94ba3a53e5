source $::env(TOP_ROOT)/flow/common/scan_swap.tcl

# CHANNEL REGISTER STAGES
# Each stage of a stripe port bus is held to its own region in the channel, as the floorplan script placed
# it: the edge stage at the partition's port pins, the others at most 120 um apart towards the top strip.
# Stages are found by their place in the scl_chan_link hierarchy of each u_link instance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOORPLAN_TCL)
lassign $::top_stage_size stage_width stage_height

# The placers hold only the cells of a group to its region, and only an exclusive one.
set regions {}
foreach stage $::top_stages {
  lassign $stage stripe bus which x y
  set name "chan_${stripe}_${bus}_$which"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $stage_width) * $dbu)}] [expr {round(($y + $stage_height) * $dbu)}]
  dict set regions "$stripe $bus $which" [odb::dbGroup_create $region $name]
}

set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_link(\d)/u_(down|up)_edge/} $name -> stripe bus]} {
    set key "$stripe $bus edge"
  } elseif {[regexp {^u_link(\d)/g_(down|up)_hops\.u_\w+_hops/g_stage\\?\[(\d+)\\?\]\.u_stage/} $name -> stripe bus hop]} {
    set key "$stripe $bus $hop"
  } else {
    continue
  }
  if {![dict exists $regions $key]} {
    error "$name belongs to channel stage '$key', which the floorplan does not place"
  }
  [dict get $regions $key] addInst $inst
  dict incr counts $key
}
foreach key [dict keys $regions] {
  if {![dict exists $counts $key]} {
    error "no instance found for channel stage '$key'"
  }
  puts "channel stage $key: [dict get $counts $key] instances"
}

# FLOORPLAN ENDPOINTS
source $::env(TOP_ROOT)/scripts/stage_endpoints.tcl
write_stage_endpoints floorplan
