# ABSTRACT VIEW
# Every obstruction spans the whole die, so that the view of the placed partition equals the view of the routed
# one: write_abstract_lef bounds each layer by the shapes on it, and routing reaches 0.78 um closer to the die edge
# than the cells do. The top then floorplans and places against the early view while the partition routes.
proc write_die_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set rect [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set inside 0
  set rewritten 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$rect"
      incr rewritten
    }
    lappend out $line
  }
  if {!$rewritten} {
    error "write_die_lef: no obstruction in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
}
