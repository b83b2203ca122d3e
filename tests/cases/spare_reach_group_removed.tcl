# Bad layout for the spare reach check: the spare group nearest the core's
# centre is taken out, spares, ties and tie nets
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
  set distance [expr {abs([[$inst getBBox] xMin] - $cx) + abs([[$inst getBBox] yMin] - $cy)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $group] }
}
set group [lindex $nearest 1]
set removed 0
foreach net [$block getNets] {
  if {[string match ${group}_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match ${group}_* [$net getName]]} { odb::dbNet_destroy $net }
}
puts "spare_reach: edit removed $group, $removed cells"
