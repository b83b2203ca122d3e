# Pin access in a block's abstract LEF

# write_abstract_lef -bloat_occupied_layers covers every used layer of the
# block with one obstruction, pins included, so the level above can reach no
# pin. We cut each pin out of its layer's obstruction with one spacing of the
# layer around it, where the level above lands its wires and supply vias.
# Metal under a pin's opening belongs to the pin's own net, since the block's
# other nets keep that spacing from the pin.

# Parts of box (x0 y0 x1 y1) left over after taking away holes, as rectangles:
# the box is cut into columns at every hole edge, and columns with the same
# free spans are merged again.
proc box_without_holes {box holes} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} continue
    lappend xs [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]
  }
  set xs [lsort -integer -unique $xs]
  set columns {}
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set left [lindex $xs $index]
    set right [lindex $xs [expr {$index + 1}]]
    set taken {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx1 <= $left || $hx0 >= $right || $hy1 <= $y0 || $hy0 >= $y1} continue
      lappend taken [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
    }
    set spans {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$low > $bottom} { lappend spans [list $bottom $low] }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} { lappend spans [list $bottom $y1] }
    if {[llength $columns] && [lindex $columns end 2] eq $spans && [lindex $columns end 1] == $left} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $spans]
    }
  }
  set rectangles {}
  foreach column $columns {
    lassign $column left right spans
    foreach span $spans {
      lappend rectangles [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rectangles
}

# Openings of every block pin, in database units, by layer name.
proc pin_openings {block} {
  set openings [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set margin [$layer getSpacing]
        dict lappend openings [$layer getName] [list \
          [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  return $openings
}

# Rewrites the OBS section of a LEF written by write_abstract_lef so that
# every pin keeps its opening.
proc open_abstract_pins {lef_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set openings [pin_openings $block]

  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  if {$start < 0} { utl::error FLW 991 "$lef_file has no obstruction section." }
  set end [lsearch -exact -start $start $lines "  END"]

  set section [list "  OBS"]
  set layer ""
  set cut 0
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend section $line
      continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      utl::error FLW 992 "Unexpected line in the obstructions of $lef_file: $line"
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    incr cut [llength $holes]
    foreach rectangle [box_without_holes $box $holes] {
      lappend section "     RECT [join [lmap value $rectangle {format %g [expr {double($value) / $dbu}]}]] ;"
    }
  }
  set lines [concat [lrange $lines 0 [expr {$start - 1}]] $section [lrange $lines $end end]]
  set channel [open $lef_file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  utl::info FLW 993 "Obstructions of $lef_file leave $cut pin shapes open."
}
