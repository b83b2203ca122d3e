# Metal-only change of a level's released database on its spare cells
#
# The patch is a text file with one statement a line. A # starts a comment.
#
#   net  NAME                          a new net
#   gate NAME KIND PIN=NET [PIN=NET]   a new gate of kit cell sg13g2_KIND, with
#        [near=INST]                   every signal pin on an existing or new net
#   move INST/PIN NET                  an existing cell's input pin moves to NET
#
# Names are the database's, and brackets may go without their escapes, as
# timing reports print them.
#
# Every gate becomes the free spare of its kind nearest (Manhattan) to the
# centroid of the existing pins on its nets, within TGC_SPARE_REACH um (150
# by default), or to INST where the gate names one. A gate whose nets reach
# only other new gates goes next to them. The gate name only labels the report, since the spare keeps its own.
#
# Only the touched nets are routed again, in a session of their own
# (metal_eco_route.tcl), and every other wire stays exactly as released.
#
# Set TGC_LEVEL, TGC_DB (the released final database), TGC_SDC (its SDC),
# TGC_PATCH, TGC_LEFS (the level's LEF files) and TGC_OUT (the flow
# variant's results folder, which gets 6_1_fill.odb, 6_1_fill.sdc,
# metal_eco.rpt, the router's DRC report and the routing session's files in
# hold/).

set level $::env(TGC_LEVEL)
set out $::env(TGC_OUT)
set patch $::env(TGC_PATCH)
set reach_um [expr {[info exists ::env(TGC_SPARE_REACH)] ? $::env(TGC_SPARE_REACH) : 150.0}]
# Routing stays below each level's supply pin layer (Metal5 in the tile,
# TopMetal2 at the engine), which the sign-off configuration of a change
# holds whole.
set layers [dict get {tgc_tile {Metal2 Metal4} tgc_engine {Metal2 TopMetal1}} $level]
if {![info exists ::env(TGC_LEFS)]} {
  utl::error FLW 1128 "TGC_LEFS must list the level's LEF files, technology first. Nothing was written."
}

read_db $::env(TGC_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $dbu)}]

proc patch_error {number text} {
  utl::error FLW 1120 "Patch $::patch, line $number: $text Nothing was written."
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [box_centre [[$iterm getInst] getBBox]] }
  return [list $x $y]
}

# A net or an instance by its database name, or by the name that timing
# reports print, which leaves out the escapes before brackets.
proc find_named {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { set object [$::block find$kind [string map {\[ \\[ \] \\]} $name]] }
  return $object
}

proc is_supply {object} {
  return [expr {[$object getSigType] in {POWER GROUND}}]
}

# patch
set new_nets [dict create]
set gates {}
set moves {}
set number 0
set channel [open $patch]
set lines [split [read $channel] "\n"]
close $channel
foreach text $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $text ""]]
  if {![llength $words]} continue
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} { patch_error $number "a net statement takes one name." }
      set name [lindex $words 1]
      if {[dict exists $new_nets $name] || [find_named Net $name] ne "NULL"} {
        patch_error $number "net $name exists already."
      }
      dict set new_nets $name $number
    }
    gate {
      if {[llength $words] < 4} { patch_error $number "a gate statement takes a name, a kind and its pins." }
      lassign $words - name kind
      if {$name in [lmap gate $gates {lindex $gate 0}]} { patch_error $number "gate $name is given twice." }
      set master [$db findMaster sg13g2_$kind]
      if {$master eq "NULL"} { patch_error $number "unknown kind $kind (the kit has no cell sg13g2_$kind)." }
      set pins [dict create]
      set near {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} { patch_error $number "$word is not PIN=NET." }
        if {$pin eq "near"} {
          set target [find_named Inst $net]
          if {$target eq "NULL"} { patch_error $number "unknown instance $net after near=." }
          set near [box_centre [$target getBBox]]
          continue
        }
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL" || [is_supply $mterm]} { patch_error $number "sg13g2_$kind has no signal pin $pin." }
        if {[dict exists $pins $pin]} { patch_error $number "pin $pin of gate $name is given twice." }
        dict set pins $pin $net
      }
      foreach mterm [$master getMTerms] {
        if {![is_supply $mterm] && ![dict exists $pins [$mterm getName]]} {
          patch_error $number "gate $name leaves pin [$mterm getName] of sg13g2_$kind unconnected."
        }
      }
      lappend gates [list $name $kind $pins $number $near]
    }
    move {
      if {[llength $words] != 3} { patch_error $number "a move statement takes INST/PIN and a net." }
      lassign $words - path net
      set slash [string last / $path]
      set inst [find_named Inst [string range $path 0 [expr {$slash - 1}]]]
      if {$slash < 0 || $inst eq "NULL"} { patch_error $number "unknown instance in $path." }
      if {[string match spare_g* [$inst getName]]} { patch_error $number "$path is a pin of a spare cell." }
      set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { patch_error $number "unknown pin $path." }
      if {![$iterm isInputSignal]} { patch_error $number "$path is not a signal input." }
      if {$path in [lmap move $moves {lindex $move 3}]} { patch_error $number "$path is moved twice." }
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] eq $net} { patch_error $number "$path is on $net already." }
      lappend moves [list $iterm $net $number $path]
    }
    default {
      patch_error $number "unknown statement [lindex $words 0]."
    }
  }
}
if {![llength $gates] && ![llength $moves]} { patch_error $number "the patch changes nothing." }

# nets that the patch names, with their drivers after the change
set named [dict create]
set drivers [dict create]
foreach gate $gates {
  lassign $gate name kind pins number
  set master [$db findMaster sg13g2_$kind]
  dict for {pin net} $pins {
    dict set named $net $number
    if {[[$master findMTerm $pin] getIoType] ne "INPUT"} { dict lappend drivers $net "gate $name" }
  }
}
foreach move $moves {
  dict set named [lindex $move 1] [lindex $move 2]
}
dict for {name number} $named {
  if {[dict exists $new_nets $name]} continue
  set net [find_named Net $name]
  if {$net eq "NULL"} { patch_error $number "unknown net $name." }
  if {[is_supply $net] || [string match spare_g* $name]} { patch_error $number "net $name is a supply or a spare's tie net." }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict lappend drivers $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { dict lappend drivers $name "port [$bterm getName]" }
  }
}
dict for {name number} $new_nets {
  if {![dict exists $named $name]} { patch_error $number "new net $name is not used." }
  if {![dict exists $drivers $name]} { patch_error $number "new net $name has no driver." }
}
dict for {name sources} $drivers {
  if {[llength $sources] > 1} {
    patch_error [dict get $named $name] "net $name would be driven twice ([join $sources {, }])."
  }
}

# free spares
# A spare is free while every input is on its group's tie nets and every
# output is open.
set free [dict create]
set carried [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_(.+)_\d+$} [$inst getName] -> group kind]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_$kind"} continue
  dict incr carried $kind
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[is_supply [$iterm getMTerm]]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set is_free 0 }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${group}_lo0 ${group}_lo1]} {
      set is_free 0
    }
  }
  if {$is_free} { dict lappend free $kind [list $inst {*}[box_centre [$inst getBBox]]] }
}

# Existing pins on a net once the patch is applied, as points.
set moved_away [dict create]
foreach move $moves {
  dict set moved_away [lindex $move 0] 1
}
proc net_points {name} {
  set points {}
  set net [find_named Net $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[dict exists $::moved_away $iterm] || [string match spare_g* [[$iterm getInst] getName]]} continue
      lappend points [pin_centre $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend points [box_centre [$bterm getBBox]]
    }
  }
  foreach move $::moves {
    if {[lindex $move 1] eq $name} { lappend points [pin_centre [lindex $move 0]] }
  }
  return $points
}

# mapping
set mapping {}
set used [dict create]
set waiting $gates
while {[llength $waiting]} {
  set left {}
  foreach gate $waiting {
    lassign $gate name kind pins number near
    set points {}
    dict for {pin net} $pins {
      lappend points {*}[net_points $net]
    }
    if {[llength $near]} { set points [list $near] }
    if {![llength $points]} {
      foreach entry $mapping {
        set shared 0
        foreach net [dict values $pins] {
          if {$net in [dict values [lindex $entry 2]]} { set shared 1 }
        }
        if {$shared} { lappend points [box_centre [[lindex $entry 4] getBBox]] }
      }
    }
    if {![llength $points]} {
      lappend left $gate
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set best {}
    foreach spare [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      lassign $spare inst x y
      if {[dict exists $used [$inst getName]]} continue
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    if {$best eq "" || [lindex $best 1] > $reach} {
      if {![dict exists $carried $kind]} {
        set nearest "the spare groups carry none of that kind"
      } elseif {$best eq ""} {
        set nearest "every one of the [dict get $carried $kind] spares of that kind is in use"
      } else {
        set nearest "the nearest free one, [[lindex $best 0] getName], is [um [lindex $best 1]] um away"
      }
      utl::error FLW 1121 "No free spare sg13g2_$kind within $reach_um um of ([um $cx], [um $cy]) um for gate $name (patch line $number): $nearest. Nothing was written."
    }
    lassign $best spare distance
    dict set used [$spare getName] 1
    lappend mapping [list $name $kind $pins $number $spare $distance $cx $cy]
  }
  if {[llength $left] == [llength $waiting]} {
    patch_error [lindex $left 0 3] "gates [join [lmap gate $left {lindex $gate 0}] {, }] reach no existing pin."
  }
  set waiting $left
}
foreach entry $mapping {
  lassign $entry name kind - - spare distance cx cy
  utl::info FLW 1122 "Gate $name ($kind) on [$spare getName], [um $distance] um from ([um $cx], [um $cy]) um."
}

# state before the change
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set signature {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}
set wires [dict create]
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_signature $net]
}

# Every edit clears dont_touch on the cell and on both nets, and sets it back.
set touched [dict create]
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  foreach object $held { $object setDoNotTouch 1 }
}

# edits
dict for {name number} $new_nets {
  odb::dbNet_create $block $name
}
foreach entry $mapping {
  lassign $entry name kind pins - spare
  dict for {pin net} $pins {
    reconnect [$spare findITerm $pin] [find_named Net $net]
  }
}
foreach move $moves {
  reconnect [lindex $move 0] [find_named Net [lindex $move 1]]
}

# Touched nets lose their wires, tie nets too, so that no stub is left on a
# freed spare pin.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1123 "[dict size $touched] nets to route again: [dict keys $touched]"

# routing session
# The touched nets are routed in a session of its own on a DEF of the
# patched design, in which every other net is held as special wiring. The
# detailed router would otherwise also move wires of untouched nets. Holding
# them rewrites their wires, so it is done on that copy, and only the
# touched nets' new wires come back into this database.
set hold $out/hold
file mkdir $hold
write_def $hold/patched.def
set channel [open $hold/touched_nets.txt w]
puts $channel [join [dict keys $touched] "\n"]
close $channel
set drc_report $out/metal_eco_drc.rpt
set ::env(TGC_HOLD) $hold
set ::env(TGC_LAYERS) $layers
set ::env(TGC_DRC) $drc_report
set started [clock seconds]
set session_failed [catch {
  exec {*}[auto_execok openroad] -no_init -threads [ord::thread_count] -exit -log $hold/route.log \
    flow/lib/metal_eco_route.tcl >@ stdout 2>@ stderr
} session_error]
set route_seconds [expr {[clock seconds] - $started}]

# splice
source flow/lib/wire_text.tcl
set tech [$db getTech]
proc layer_rule {rule_name layer} {
  set rule [$::block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} { set rule [$::tech findNonDefaultRule $rule_name] }
  return [$rule getLayerRule $layer]
}
proc encode_wire {net lines} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set words [lassign [lindex $lines $index] step]
    set rule {}
    if {$step in {path junction short vwire}} {
      set layer [$::tech findLayer [lindex $words [expr {$step eq "path" ? 0 : 1}]]]
      set type [lindex $words end]
      set next [lindex $lines [expr {$index + 1}]]
      if {[lindex $next 0] eq "rule"} {
        set rule [layer_rule [lindex $next 1] $layer]
        incr index
      }
    }
    switch -- $step {
      path {
        $encoder newPath $layer $type {*}$rule
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $words 0]] $type {*}$rule
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $words 0]] $layer $type {*}$rule
      }
      vwire {
        $encoder newPathVirtualWire [dict get $junctions [lindex $words 0]] $layer $type {*}$rule
      }
      point {
        lassign $words x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $words x y extension id
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $words name id
        set via [$::block findVia $name]
        if {$via eq "NULL"} { error "via $name of the routing session is not in the database" }
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $words name id
        dict set junctions $id [$encoder addTechVia [$::tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$words
      }
      iterm {
        lassign $words inst mterm
        $encoder addITerm [[$::block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$::block findBTerm [lindex $words 0]]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

set routed [dict create]
set held_count unknown
set splice_errors {}
if {!$session_failed} {
  set channel [open $hold/routed_wires.txt]
  set name {}
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    switch -- [lindex $line 0] {
      held { set held_count [lindex $line 1] }
      net {
        set name [lindex $line 1]
        dict set routed $name {}
      }
      default { dict lappend routed $name $line }
    }
  }
  close $channel
  dict for {name lines} $routed {
    if {![dict exists $touched $name]} {
      lappend splice_errors "$name is no touched net"
      continue
    }
    if {![llength $lines]} continue
    set net [dict get $touched $name]
    if {[catch {encode_wire $net $lines} message]} {
      lappend splice_errors "$name: $message"
    } elseif {[wire_text $net] ne $lines} {
      lappend splice_errors "$name differs from the routing session after the copy"
    }
  }
}

# checks
set failures {}
if {$session_failed} {
  lappend failures "the routing session failed ([lindex [split $session_error "\n"] end]), see $hold/route.log"
}
if {[llength $splice_errors]} {
  lappend failures "wires not copied from the routing session: [lrange $splice_errors 0 9]"
}
set missing {}
dict for {name net} $touched {
  if {!$session_failed && ![dict exists $routed $name]} { lappend missing $name }
}
if {[llength $missing]} { lappend failures "the routing session wrote no wire for: $missing" }
if {![file exists $drc_report]} {
  lappend failures "the detailed router wrote no DRC report"
  set drc_count unknown
} else {
  set channel [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$drc_count} { lappend failures "the detailed router left $drc_count DRC violations" }
}
set antenna_nets [check_antennas]
if {$antenna_nets} { lappend failures "$antenna_nets nets break the antenna rules" }
set unrouted {}
dict for {name net} $touched {
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { lappend failures "nets left unrouted: $unrouted" }

set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name]} {
    lappend cell_changes "$name added"
  } elseif {[dict get $cells $name] ne $now} {
    lappend cell_changes "$name from [dict get $cells $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  lappend cell_changes "[expr {[dict size $cells] - [llength [$block getInsts]]}] cells fewer"
}
if {[llength $cell_changes]} {
  lappend failures "cells added, moved, removed, resized or turned: [lrange $cell_changes 0 9]"
}

set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || ![dict exists $wires $name]} continue
  if {[dict get $wires $name] ne [wire_signature $net]} { lappend neighbours $name }
}
if {[llength $neighbours]} { lappend failures "[llength $neighbours] nets that the patch does not touch changed their wires" }

# report
set channel [open $out/metal_eco.rpt w]
puts $channel "Metal-only change of $level"
puts $channel "database $::env(TGC_DB)"
puts $channel "patch    $patch"
puts $channel "reach    $reach_um um, routing layers [join $layers -]"
puts $channel ""
puts $channel [format "%-16s %-10s %-28s %12s  %s" gate kind spare distance_um "target (um)"]
foreach entry $mapping {
  lassign $entry name kind - - spare distance cx cy
  puts $channel [format "%-16s %-10s %-28s %12s  (%s, %s)" $name $kind [$spare getName] [um $distance] [um $cx] [um $cy]]
}
puts $channel ""
puts $channel "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $channel "  $name"
}
puts $channel "other nets whose wires changed: [llength $neighbours]"
foreach name [lsort $neighbours] {
  puts $channel "  $name"
}
puts $channel ""
puts $channel "routing session: $held_count nets held as special wiring, $route_seconds s, log $hold/route.log"
puts $channel "detailed router DRC count: $drc_count"
puts $channel "nets breaking antenna rules: $antenna_nets"
puts $channel "cells: [dict size $cells] before, [llength [$block getInsts]] after, [llength $cell_changes] added, moved, removed, resized or turned"
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel [expr {[llength $failures] ? "metal_eco: FAIL" : "metal_eco: PASS"}]
close $channel

if {[llength $failures]} {
  write_db $out/metal_eco_failed.odb
  utl::error FLW 1124 "Metal-only change failed: [join $failures {; }]. See $out/metal_eco.rpt and $out/metal_eco_failed.odb."
}
write_db $out/6_1_fill.odb
file copy -force $::env(TGC_SDC) $out/6_1_fill.sdc
utl::info FLW 1125 "Metal-only change written to $out: [llength $mapping] spares used, [dict size $touched] nets routed again in $route_seconds s, other wires unchanged, DRC count 0."
