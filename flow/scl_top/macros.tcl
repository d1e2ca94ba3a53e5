# PARTITIONS AND STAGING SRAMS
# The four partitions stand in a row from the west core edge, u_stripe0 westmost, unmirrored, so their pixel
# inputs face the south channel and their outputs the north one. The staging SRAMs form one column west of
# the AXI master with every pin facing west: the read FIFO's pair at the south end, near the AXI read
# channels, and the write FIFO's pair north of it. Positions come from the floorplan script.

set block [ord::get_db_block]
source $::env(TOP_FLOORPLAN_TCL)

set partitions {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    scl_stripe { lappend partitions [$inst getName] }
    fakeregfile_128x64 { lappend staging [$inst getName] }
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_stripe0 u_stripe1 u_stripe2 u_stripe3}} {
  error "expected the partitions u_stripe0 to u_stripe3, found $partitions"
}
set read_side [lsort -dictionary [lsearch -all -inline $staging *read_fifo*]]
set write_side [lsort -dictionary [lsearch -all -inline $staging *write_fifo*]]
if {[llength $read_side] != 2 || [llength $write_side] != 2} {
  error "expected two read and two write staging SRAMs, found $staging"
}

foreach name $partitions x $::top_partition_x {
  place_macro -macro_name $name -location [list $x $::top_partition_y] -orientation R0
}

foreach name [concat $read_side $write_side] y $::top_staging_y {
  place_macro -macro_name $name -location [list $::top_staging_x $y] -orientation R0
}
