# Hold cells in front of the SRAMs' address, data and enable pins

# These pins need up to 0.91 ns of hold at the slow corner, so each one that
# misses gets delay cells right in front of it, in the band that the macro's
# pins face, before the general repair runs. A cell goes 3 um outside the
# halo, below a lower SRAM and above an upper one.
proc sram_hold_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $name]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [lindex [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
      if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lappend pins $iterm
    }
  }
  return $pins
}

set sram_hold_cells 0
for {set round 0} {$round < 2} {incr round} {
  foreach iterm [sram_hold_pins] {
    set slack [get_property [sta_pin $iterm] slack_min]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [pin_centre $iterm] x y
    set offset [expr {$::env(TGC_SRAM_HALO) + 3.0}]
    if {abs($y * [engine_dbu] - [$box yMin]) < abs($y * [engine_dbu] - [$box yMax])} {
      set y [expr {$y - $offset}]
    } else {
      set y [expr {$y + $offset}]
    }
    set deficit [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
    set cell [expr {$deficit > 0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    regexp {tile_column\\?\[(\d+)\\?\].*bank_column\\?\[(\d+)\\?\]} [$inst getName] -> tile bank
    set name sram_hold_${tile}_${bank}_[regsub -all {\W+} [[$iterm getMTerm] getName] _]$round
    insert_in_front $cell [list $iterm] $name $x $y
    incr sram_hold_cells
  }
  estimate_parasitics -placement
}
utl::info FLW 988 "SRAM hold cells: $sram_hold_cells."
