# Scan flops and the outline, sized from the synthesized cell area

# scan flops
# On this kit scan_replace fails once the power grid exists, so it runs here,
# and the flops' shift enables join scan_enable at once. The chains are
# stitched after global placement.
scan_replace
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr scan_flops
  }
}
utl::info FLW 900 "Scan flops: $scan_flops."

# cell area
# Buffers are left out, since the floorplan step removes those of synthesis,
# and a tie cell counts once for every pin that it ties, since the same step
# gives each pin a tie cell of its own. Blocks named in TGC_ROW_MACROS stand
# in one row and count apart.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set row_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] in [env_var_or_empty TGC_ROW_MACROS]} {
    lappend row_macros $inst
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    set ties [expr {$net eq "NULL" ? 1 : max(1, [llength [$net getITerms]] - 1)}]
    set cell_area [expr {$cell_area + $ties * $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core
set site_width 0.48
set row_height 3.78
set core_area [expr {$cell_area / ($::env(TGC_UTILIZATION) / 100.0)}]
set row_width 0.0
foreach inst $row_macros {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set core_area [expr {$core_area + $width * $height}]
  set row_width [expr {$row_width + $width + $::env(TGC_CHANNEL)}]
}
if {[llength $row_macros]} {
  set row_width [expr {$row_width + $::env(TGC_CHANNEL)}]
}
set core_width [expr {max(sqrt($core_area / $::env(TGC_ASPECT)), $row_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# die
lassign $::env(TGC_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 901 [format "Cell area %.0f um2 at %s%%, %d row blocks, core %.2f x %.2f um, die %.2f x %.2f um." \
  $cell_area $::env(TGC_UTILIZATION) [llength $row_macros] $core_width $core_height $die_width $die_height]
