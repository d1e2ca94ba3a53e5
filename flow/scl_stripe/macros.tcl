# BANK COLUMNS
# The eight counter banks stand in two columns of four, flush with the west and east core edges and stacked
# about mid-height. Every pin of fakeram7_128x64 is on its west edge, so the west column is mirrored (MY) and
# both columns face the bank controller in the middle. The stack origin is on a 2.16 um grid (8 rows, 45 M4
# tracks), which keeps the M4 pins on track and the cut rows aligned. Banks of one column stand one grid step
# apart: abutted, the lowest rd_out pin of each upper bank lay 0.048 um above the bank below it, and its M4 escape
# broke the spacing rule against that bank's obstruction (6 errors in run p7). The halos fill the step.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 fakeram7_128x64 banks, found [llength $banks]"
}

set master [[ord::get_db] findMaster fakeram7_128x64]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set grid 2.16
set bank_pitch [expr {$bank_height + $grid}]
set stack_height [expr {3 * $bank_pitch + $bank_height}]
set stack_bottom [expr {round(($core_bottom + $core_top - $stack_height) / 2.0 / $grid) * $grid}]

foreach name $banks index {0 1 2 3 4 5 6 7} {
  set y [expr {$stack_bottom + ($index % 4) * $bank_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $bank_width}] $y] -orientation R0
  }
}

# HALOS
# Hard placement blockages keep cells off the halo around each bank from global placement on, where the cut
# rows only act at legalization. The halo on the pin side leaves room for the pin escapes.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set x_min [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set y_min [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
  set x_max [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y_max [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
  odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
}
