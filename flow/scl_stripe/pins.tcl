set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set ::pin_layer M5
set ::pin_size {0.024 0.240}
set ::track_offset 0.012
set ::track_pitch 0.048

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Place the pins of one group from x_start eastwards, every pitch um, snapped to M5 tracks.
proc place_group {names x_start pitch y} {
  set x $x_start
  foreach name $names {
    set on_track [expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $on_track $y] -pin_size $::pin_size \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# SOUTH EDGE
# Pixel inputs with the scan inputs west of the clock, the down port east of it.
set middle [expr {$die_width / 2.0}]
set south_west [concat [bus_bits scan_in 8] vi_valid vi_sol vi_sof [bus_bits vi_rgb 36]]
set south_east [concat sd_valid [bus_bits sd_kind 2] [bus_bits sd_data 32] sd_credit]
place_group clk_pix $middle 0 0
place_group {rst_pix_n scan_en} [expr {$middle + 1.152}] 0.576 0
set pitch [expr {($middle - 1.152 - $core_left) / [llength $south_west]}]
place_group $south_west [expr {$core_left + $pitch / 2.0}] $pitch 0
set east_start [expr {$middle + 3.456}]
set pitch [expr {($core_right - $east_start) / [llength $south_east]}]
place_group $south_east [expr {$east_start + $pitch / 2.0}] $pitch 0

# NORTH EDGE
# Pixel outputs with the scan outputs in the west half, the up port in the east half.
set north_west [concat [bus_bits scan_out 8] vo_valid vo_sol vo_sof [bus_bits vo_wrgb 48]]
set north_east [concat su_valid [bus_bits su_kind 2] [bus_bits su_data 32] su_credit]
set pitch [expr {($middle - 0.576 - $core_left) / [llength $north_west]}]
place_group $north_west [expr {$core_left + $pitch / 2.0}] $pitch $die_height
set east_start [expr {$middle + 0.576}]
set pitch [expr {($core_right - $east_start) / [llength $north_east]}]
place_group $north_east [expr {$east_start + $pitch / 2.0}] $pitch $die_height
