# Routing session of the metal-only change on the patched DEF
#
# Every net that the patch left alone becomes a special net whose wire is
# turned into special wiring, so that the routers take it as fixed metal and
# route only the touched nets. The touched nets' new wires are written as
# text for the stage to copy into its database.

source flow/lib/wire_text.tcl

set hold $::env(TGC_HOLD)
foreach lef $::env(TGC_LEFS) {
  read_lef $lef
}
read_def $hold/patched.def
set block [ord::get_db_block]

# touched nets
set touched [dict create]
set channel [open $hold/touched_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1126 "Touched net $name is not in $hold/patched.def."
  }
  dict set touched $name $net
}
close $channel

# Shapes of a wire, as {layer x1 y1 x2 y2 ruled} or {via VIA x y}. They
# follow odb's own wire shape iterator: a segment reaches half the width
# past each end unless the point carries an extension, and a rect is a patch
# relative to the last point. A shape is ruled when its path carries a
# non-default rule.
proc wire_shapes {wire} {
  set shapes {}
  set rects [wire_rects $wire]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set half 0
  set has_width 0
  set ruled 0
  set points 0
  lassign {0 0 0 0} last_x last_y last_ext has_last_ext
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE - $::odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set ruled 0
        set points 0
      } $::odb::dbWireDecoder_RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        set has_width 1
        set ruled 1
      } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          lassign {0 0} ext has_ext
        } else {
          lassign [$decoder getPoint_ext] x y ext
          set has_ext 1
        }
        if {$points == 0} {
          lassign [list $x $y $ext $has_ext] last_x last_y last_ext has_last_ext
        } elseif {$x == $last_x && $y == $last_y} {
          if {$has_ext} {
            lassign [list $ext 1] last_ext has_last_ext
          } elseif {$has_last_ext} {
            lassign {0 0} last_ext has_last_ext
          } else {
            lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] $ruled]
          }
        } else {
          set start_ext [expr {$has_last_ext ? $last_ext : $half}]
          set end_ext [expr {$has_ext ? $ext : $half}]
          if {$x == $last_x} {
            if {$y > $last_y} {
              set box [list [expr {$x - $half}] [expr {$last_y - $start_ext}] [expr {$x + $half}] [expr {$y + $end_ext}]]
            } else {
              set box [list [expr {$x - $half}] [expr {$y - $end_ext}] [expr {$x + $half}] [expr {$last_y + $start_ext}]]
            }
          } elseif {$x > $last_x} {
            set box [list [expr {$last_x - $start_ext}] [expr {$y - $half}] [expr {$x + $end_ext}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $end_ext}] [expr {$y - $half}] [expr {$last_x + $start_ext}] [expr {$y + $half}]]
          }
          lappend shapes [list $layer {*}$box $ruled]
          lassign [list $x $y $ext $has_ext] last_x last_y last_ext has_last_ext
        }
        incr points
      } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via $last_x $last_y]
        set layer [$decoder getLayer]
        if {!$has_width} {
          set half [expr {[$layer getWidth] / 2}]
        }
        lassign {0 0} last_ext has_last_ext
      } $::odb::dbWireDecoder_RECT {
        set rects [lassign $rects rect]
        lassign $rect x1 y1 x2 y2
        lappend shapes [list $layer [expr {$last_x + $x1}] [expr {$last_y + $y1}] [expr {$last_x + $x2}] [expr {$last_y + $y2}] $ruled]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

proc rule_spacing {rule layer} {
  set layer_rule [$rule getLayerRule $layer]
  return [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
}

# Metal boxes of a list of shapes, each as {layer x1 y1 x2 y2 ruled}
proc metal_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] ne "via"} {
      lappend boxes $shape
      continue
    }
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0]
    }
  }
  return $boxes
}

# A ruled shape is held wider by the rule's extra spacing on every side, so
# that the router's default spacing to it gives the rule's spacing to the
# real wire. With TGC_HOLD_RULES=plain it is held at its drawn size, where
# the widened shape leaves a touched pin no access, and the stage reports
# each new wire that comes closer than the rule.
set widen_rules [expr {![info exists ::env(TGC_HOLD_RULES)] || $::env(TGC_HOLD_RULES) ne "plain"}]
proc hold_net {net} {
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  set shapes {}
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [wire_shapes $wire]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
        continue
      }
      lassign $shape layer x1 y1 x2 y2 ruled
      set extra 0
      if {$::widen_rules && $ruled && $rule ne "NULL"} {
        set extra [expr {max(0, [rule_spacing $rule $layer] - [$layer getSpacing])}]
      }
      odb::dbSBox_create $swire $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}] NONE
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $shapes
}

# hold
# A held net loses its non-default rule, since special wiring carries none.
# The real shapes of those nets are kept for the spacing check after
# routing.
set held 0
set held_rules [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set shapes [hold_net $net]
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set held_rules [$net getName] [list [$net getNonDefaultRule] [metal_boxes $shapes]]
  }
  incr held
}
utl::info FLW 1127 "Holding $held nets as special wiring, [dict size $held_rules] of them with a non-default rule, routing [dict size $touched]."

# routing
lassign $::env(TGC_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source flow/lib/fastroute.tcl
source flow/lib/global_route.tcl
global_route -verbose

# Antennas are mended by jumpers only, since diodes are cells. A moved load
# can lose its path to a diode or driver below the layer that it is routed
# on (the engine's trial).
repair_antennas sg13g2_antennanp -jumper_only -iterations 5 -ratio_margin 30

# The flow's detailed routing settings, and jumpers again where the routed
# wires still break an antenna rule.
detailed_route -output_drc $::env(TGC_DRC) -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -jumper_only -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(TGC_DRC) -droute_end_iter 64 -verbose 1
}

# rule spacing
# Every new metal box is measured against the real held boxes within 5 um
# of it. A gap below the spacing of a ruled box on either side is listed,
# with the side whose rule it breaks.
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set bucket [expr {4 * $margin}]
set new_boxes {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} continue
  set rule [$net getNonDefaultRule]
  foreach box [metal_boxes [wire_shapes [$net getWire]]] {
    lassign $box layer x1 y1 x2 y2 ruled
    set spacing [expr {$ruled ? [rule_spacing $rule $layer] : 0}]
    lappend new_boxes [list $layer $x1 $y1 $x2 $y2 $spacing $name]
  }
}
set window {}
foreach box $new_boxes {
  lassign $box - x1 y1 x2 y2
  if {![llength $window]} { set window [list $x1 $y1 $x2 $y2] }
  lassign $window wx1 wy1 wx2 wy2
  set window [list [expr {min($wx1, $x1)}] [expr {min($wy1, $y1)}] [expr {max($wx2, $x2)}] [expr {max($wy2, $y2)}]]
}

set held_boxes [dict create]
if {[llength $window]} {
  lassign $window wx1 wy1 wx2 wy2
  set wx1 [expr {$wx1 - $margin}]
  set wy1 [expr {$wy1 - $margin}]
  set wx2 [expr {$wx2 + $margin}]
  set wy2 [expr {$wy2 + $margin}]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $held_rules $name]} {
      lassign [dict get $held_rules $name] rule boxes
    } else {
      set rule NULL
      set box [$net getTermBBox]
      if {[$box xMin] > $wx2 + $bucket || [$box xMax] < $wx1 - $bucket || [$box yMin] > $wy2 + $bucket || [$box yMax] < $wy1 - $bucket} continue
      set shapes {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            lappend shapes [list via $via {*}[$sbox getViaXY]]
          } else {
            lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
          }
        }
      }
      set boxes [metal_boxes $shapes]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2 ruled
      if {$x1 > $wx2 || $x2 < $wx1 || $y1 > $wy2 || $y2 < $wy1} continue
      set spacing [expr {$ruled ? [rule_spacing $rule $layer] : 0}]
      for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
          dict lappend held_boxes [list [$layer getName] $bx $by] [list $x1 $y1 $x2 $y2 $spacing $name]
        }
      }
    }
  }
}

set gaps [dict create]
set closest {}
foreach box $new_boxes {
  lassign $box layer x1 y1 x2 y2 new_spacing name
  for {set bx [expr {($x1 - $margin) / $bucket}]} {$bx <= ($x2 + $margin) / $bucket} {incr bx} {
    for {set by [expr {($y1 - $margin) / $bucket}]} {$by <= ($y2 + $margin) / $bucket} {incr by} {
      set key [list [$layer getName] $bx $by]
      if {![dict exists $held_boxes $key]} continue
      foreach other [dict get $held_boxes $key] {
        lassign $other hx1 hy1 hx2 hy2 held_spacing held_name
        if {max($new_spacing, $held_spacing) == 0} continue
        set dx [expr {max(0, max($x1, $hx1) - min($x2, $hx2))}]
        set dy [expr {max(0, max($y1, $hy1) - min($y2, $hy2))}]
        set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
        set need [expr {max($new_spacing, $held_spacing)}]
        if {![llength $closest] || $gap - $need < [lindex $closest 4] - [lindex $closest 5]} {
          set closest [list $name $held_name [$layer getName] [expr {$new_spacing >= $held_spacing ? "touched" : "held"}] $gap $need]
        }
        set side [expr {$gap < $new_spacing ? "touched" : ($gap < $held_spacing ? "held" : "")}]
        if {$side eq ""} continue
        set pair [list $name $held_name [$layer getName] $side]
        if {![dict exists $gaps $pair] || $gap < [lindex [dict get $gaps $pair] 0]} {
          dict set gaps $pair [list $gap $need]
        }
      }
    }
  }
}

# routed wires
set channel [open $hold/routed_wires.txt w]
puts $channel [list held $held [dict size $held_rules]]
if {[llength $closest]} {
  puts $channel [list closest {*}$closest]
}
dict for {pair figures} $gaps {
  puts $channel [list gap {*}$pair {*}$figures]
}
dict for {name net} $touched {
  set rule [$net getNonDefaultRule]
  puts $channel [list net $name [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
  foreach line [wire_text $net] {
    puts $channel $line
  }
}
close $channel
