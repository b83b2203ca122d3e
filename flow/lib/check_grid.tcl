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

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
