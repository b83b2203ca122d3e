# Global routing hook: layer adjustments, and antenna diodes at the tile edges

source $::env(TGC_FLOW_LIB)/global_route.tcl

# tile-edge diodes
# The tile's abstract has no antenna values, so the router cannot see how
# much gate a net reaches inside the tile or how much metal drives a tile
# output. Every tile input gets a diode just outside the tile's halo, and so
# does every gate that a tile output drives, next to that gate's pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(($::env(TGC_TILE_HALO) + 2.0) * $dbu)}]
set diodes 0

proc add_diode {net name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "tgc_tile"} continue
  regexp {(\d+)} [$tile getName] -> column
  set box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set pin_name [regsub -all {\W+} [[$iterm getMTerm] getName] _]
    if {[$iterm isInputSignal]} {
      # outward from the edge that the pin lies on
      set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set y [expr {[$box yMin] - $offset}] }
        1 { set y [expr {[$box yMax] + $offset}] }
        2 { set x [expr {[$box xMin] - $offset}] }
        3 { set x [expr {[$box xMax] + $offset}] }
      }
      add_diode $net tile_diode_${column}_$pin_name $x $y
      incr diodes
    } else {
      set index 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net tile_diode_${column}_${pin_name}_$index $x $y
        incr index
        incr diodes
      }
    }
  }
}
utl::info FLW 990 "Antenna diodes at the tile edges: $diodes."
global_connect
detailed_placement
