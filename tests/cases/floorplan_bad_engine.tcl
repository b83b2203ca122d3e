# Bad engine floorplan for scripts/check_floorplan.tcl: the last tile moved
# 12 um east, so its channel is 37 um wide, and the first upper SRAM turned
# to R0. The check must fail on the channels and on the SRAM columns.
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tgc_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [$inst getOrient] eq "MX" && ![info exists flipped]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set flipped 1
  }
}
set last [lindex [lsort -integer -index 0 $tiles] end 1]
lassign [$last getLocation] x y
$last setPlacementStatus PLACED
$last setLocation [expr {$x + 12000}] $y
$last setPlacementStatus FIRM
