# Every supply pin on its net, and every supply net's grid in one piece

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::warn FLW 910 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net."
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 911 "$open_pins supply pins are on no net."
}

# Cells that global placement has not yet put on rows touch no rail, so at
# that stage the grid is checked as at the floorplan, without them.
set grid_options [expr {[info exists ::env(TGC_STAGE)] && $::env(TGC_STAGE) eq "global" ? "-floorplanning" : ""}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] {*}$grid_options
  }
}
