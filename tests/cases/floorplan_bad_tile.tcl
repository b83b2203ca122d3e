# Bad tile floorplan for scripts/check_floorplan.tcl: a sum pin moved to the
# south edge and chain 0 cut at its first scan flop. The check must fail on
# the pin sides and on scan chain 0.
set block [ord::get_db_block]
place_pin -pin_name {sum_data[0]} -layer Metal4 -location {100.32 0} -pin_size {0.2 1.0} -force_to_die_boundary
set head [[$block findBTerm {scan_in[0]}] getNet]
foreach net [list $head [[[[lindex [$head getITerms] 0] getInst] findITerm X] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      return
    }
  }
}
