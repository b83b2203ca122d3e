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

# The held shapes follow odb's own wire shape iterator: a segment reaches
# half the width past each end unless the point carries an extension, and a
# rect is a patch relative to the last point.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set rects [wire_rects $wire]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set half 0
    set has_width 0
    set points 0
    lassign {0 0 0 0} last_x last_y last_ext has_last_ext
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE - $::odb::dbWireDecoder_JUNCTION {
          set layer [$decoder getLayer]
          set half [expr {[$layer getWidth] / 2}]
          set points 0
        } $::odb::dbWireDecoder_RULE {
          set half [expr {[[$decoder getRule] getWidth] / 2}]
          set has_width 1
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
              odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] NONE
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
            odb::dbSBox_create $swire $layer {*}$box NONE
            lassign [list $x $y $ext $has_ext] last_x last_y last_ext has_last_ext
          }
          incr points
        } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
          set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          odb::dbSBox_create $swire $via $last_x $last_y NONE
          set layer [$decoder getLayer]
          if {!$has_width} {
            set half [expr {[$layer getWidth] / 2}]
          }
          lassign {0 0} last_ext has_last_ext
        } $::odb::dbWireDecoder_RECT {
          set rects [lassign $rects rect]
          lassign $rect x1 y1 x2 y2
          odb::dbSBox_create $swire $layer [expr {$last_x + $x1}] [expr {$last_y + $y1}] [expr {$last_x + $x2}] [expr {$last_y + $y2}] NONE
        }
    }
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# hold
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  hold_net $net
  incr held
}
utl::info FLW 1127 "Holding $held nets as special wiring, routing [dict size $touched]."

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

# routed wires
set channel [open $hold/routed_wires.txt w]
puts $channel [list held $held]
dict for {name net} $touched {
  puts $channel [list net $name]
  foreach line [wire_text $net] {
    puts $channel $line
  }
}
close $channel
