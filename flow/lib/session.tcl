# Standalone sessions on a level's database, one corner at a time

# Liberty of a corner for a level: the kit's cells, the SRAM and, at the
# engine, the tile's own view.
proc level_libraries {level corner} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib]
  if {$level eq "tgc_engine"} {
    set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
    lappend files build/sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib
    lappend files build/tgc_tile/tgc_tile_$corner.lib
  }
  return $files
}

proc load_level {level database corner} {
  foreach file [level_libraries $level $corner] {
    read_liberty $file
  }
  read_db $database
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
