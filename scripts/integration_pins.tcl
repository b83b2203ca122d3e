# Pins of the engine by edge and layer, from its database, against its hand-off LEF

set database $::env(TGC_DB)
set lef $::env(TGC_LEF)
set table $::env(TGC_OUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# every pin shape in the database: edge, layer and box in um
set shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "inside"}]
      set rectangle [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
      dict lappend shapes [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] $edge [[$box getTechLayer] getName] $rectangle]
    }
  }
}

# the same shapes in the abstract
set channel [open $lef]
set text [read $channel]
close $channel
set abstract [dict create]
set name ""
foreach line [split $text \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} continue
  if {[regexp {^  END } $line]} {
    set name ""
  }
  if {$name eq ""} continue
  regexp {LAYER (\S+) ;} $line -> layer
  if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend abstract $name [list $layer [lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]]
  }
}
set missing 0
dict for {name found} $shapes {
  foreach shape $found {
    lassign $shape type direction edge layer rectangle
    if {![dict exists $abstract $name] || [lsearch -exact [dict get $abstract $name] [list $layer $rectangle]] < 0} {
      puts "integration_pins: FAIL, $name on $layer at $rectangle is not in $lef"
      incr missing
    }
  }
}
if {[dict size $abstract] != [dict size $shapes]} {
  puts "integration_pins: FAIL, $lef has [dict size $abstract] pins, the database [dict size $shapes]"
  incr missing
}

set channel [open $table w]
puts $channel "# port\ttype\tdirection\tedge\tlayer\tx0\ty0\tx1\ty1"
puts $channel "die\t-\t-\t-\t-\t[format %.3f [expr {double([$die xMin]) / $dbu}]]\t[format %.3f [expr {double([$die yMin]) / $dbu}]]\t[format %.3f [expr {double([$die xMax]) / $dbu}]]\t[format %.3f [expr {double([$die yMax]) / $dbu}]]"
dict for {name found} $shapes {
  foreach shape $found {
    lassign $shape type direction edge layer rectangle
    puts $channel [join [list $name $type $direction $edge $layer {*}$rectangle] \t]
  }
}
close $channel
if {$missing} {
  puts "integration_pins: FAIL, the abstract differs from the database in $missing places"
  exit 1
}
puts "integration_pins: [dict size $shapes] pins, each in the abstract on its layer and at its place"
