set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
source $::env(TOP_FLOORPLAN_TCL)
lassign $::top_core core_left core_bottom core_right core_top

set vertical_size {0.024 0.240}
set horizontal_size {0.240 0.024}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Partition origins come from the floorplan script: the partitions are placed only after this step, so their
# own origins still read 0 here.
proc partition_x {inst} {
  if {![regexp {^u_stripe(\d)$} [$inst getName] -> stripe]} {
    error "[$inst getName] is no partition of the floorplan"
  }
  return [expr {round([lindex $::top_partition_x $stripe] * $::dbu)}]
}

# PARTITION PORTS
# Pixel and scan ports that wire straight to a partition are placed on the die edge right under (inputs) or
# over (outputs) the partition pin they feed, on the same M5 track.
set placed {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "scl_stripe"} {
    continue
  }
  set origin_x [partition_x $inst]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(vi_|vo_|scan_in|scan_out)} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "[$inst getName]/$pin does not wire straight to one top port"
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    set x [expr {($origin_x + ([[lindex $box 0] xMin] + [[lindex $box 0] xMax]) / 2) / double($dbu)}]
    set x [on_track $x 0.012 0.048]
    set y [expr {[$iterm isInputSignal] ? 0 : $die_height}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size $vertical_size -force_to_die_boundary
    lappend placed $port
  }
}
puts "pins: [llength $placed] partition ports placed under their partition pins"

# PIXEL CLOCK AND SCAN ENABLE
# clk_pix enters in the gap between partitions 1 and 2, at the mean x of the four partition clock pins, so the
# tree reaches them at equal lengths. scan_en sits beside it.
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scl_stripe"} {
    set box [[lindex [[[$inst findITerm clk_pix] getMTerm] getMPins] 0] getGeometry]
    lappend clock_pins [expr {([partition_x $inst] + [[lindex $box 0] xMin]) / double($dbu)}]
  }
}
set clock_x [on_track [expr {[tcl::mathop::+ {*}$clock_pins] / [llength $clock_pins]}] 0.012 0.048]
place_pin -pin_name clk_pix -layer M5 -location [list $clock_x 0] -pin_size $vertical_size -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$clock_x - 0.576}] 0] -pin_size $vertical_size \
  -force_to_die_boundary

# EAST EDGE
# From north to south: the register port with its clock and reset, the top's own scan chains, the AXI4 write
# channels, the fabric clock and reset in the middle, the read channels, and the pixel reset. M4 tracks.
set east [concat clk_reg rst_reg_n reg_req reg_we [bus_bits reg_addr 0 11] [bus_bits reg_wdata 0 31] \
  [bus_bits reg_rdata 0 31] reg_ack \
  [bus_bits scan_in 32 39] [bus_bits scan_out 32 39] \
  [bus_bits m_axi_awid 0 3] [bus_bits m_axi_awaddr 0 39] [bus_bits m_axi_awlen 0 7] [bus_bits m_axi_awsize 0 2] \
  [bus_bits m_axi_awburst 0 1] m_axi_awvalid m_axi_awready \
  [bus_bits m_axi_wdata 0 127] [bus_bits m_axi_wstrb 0 15] m_axi_wlast m_axi_wvalid m_axi_wready \
  [bus_bits m_axi_bid 0 3] [bus_bits m_axi_bresp 0 1] m_axi_bvalid m_axi_bready \
  clk_fab rst_fab_n \
  [bus_bits m_axi_arid 0 3] [bus_bits m_axi_araddr 0 39] [bus_bits m_axi_arlen 0 7] [bus_bits m_axi_arsize 0 2] \
  [bus_bits m_axi_arburst 0 1] m_axi_arvalid m_axi_arready \
  [bus_bits m_axi_rid 0 3] [bus_bits m_axi_rdata 0 127] [bus_bits m_axi_rresp 0 1] m_axi_rlast m_axi_rvalid \
  m_axi_rready \
  rst_pix_n]
set pitch [expr {($core_top - $core_bottom) / [llength $east]}]
set y [expr {$core_top - $pitch / 2}]
foreach port $east {
  place_pin -pin_name $port -layer M4 -location [list $die_width [on_track $y 0.012 0.048]] \
    -pin_size $horizontal_size -force_to_die_boundary
  lappend placed $port
  set y [expr {$y - $pitch}]
}

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $placed clk_pix scan_en] && [[$bterm getNet] getSigType] ne "POWER"
      && [[$bterm getNet] getSigType] ne "GROUND"} {
    error "port [$bterm getName] has no place in pins.tcl"
  }
}
