# Pin placement along one edge of the die

# Spreads the named ports evenly from one coordinate to another along an edge,
# on the tracks of the given layer, in the order given.
proc place_edge_pins {edge layer ports from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    set pitch [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]
    set size [list $width 1.0]
  } else {
    set pitch [expr {double([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / $dbu}]
    set size [list 1.0 $width]
  }
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# The names of a group of ports in bit order, least significant first.
proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -dictionary $names]
}
