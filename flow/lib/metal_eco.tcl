# Metal-only change of a level's released database on its spare cells
#
# The patch is a text file with one statement a line. A # starts a comment.
#
#   net  NAME                          a new net
#   gate NAME KIND PIN=NET [PIN=NET]   a new gate of kit cell sg13g2_KIND, with
#        [near=INST]                   every signal pin on an existing or new net,
#                                      or an input left on its group's low tie
#                                      (PIN=tie0)
#   move INST/PIN NET                  an existing cell's input pin moves to NET
#   reroute NET                        an existing net routed again with the
#                                      touched ones, where its released wire
#                                      blocks a touched net's pin access
#
# Names are the database's, and brackets may go without their escapes, as
# timing reports print them.
#
# A gate of a sequential kind is a register. Its clock pin must go on a
# clock tree leaf that keeps at most 8 sinks, SCE on a net that traces back
# through buffers to scan_enable, and RESET_B on an existing net or on a
# new net that a spare inverter with A=tie0 drives.
#
# Every gate becomes a free spare of its kind within TGC_SPARE_REACH um (150
# by default, Manhattan) of the centroid of the existing pins on its nets,
# or of INST where the gate names one: the nearest whose use keeps the
# kind's reach from every design cell within the same distance, or else the
# nearest, with a warning. A gate whose nets reach only other new gates goes
# next to them. The gate name only labels the report, since the spare keeps
# its own.
#
# Only the touched nets are routed again, in a session of their own
# (metal_eco_route.tcl), and every other wire stays exactly as released. A
# touched net keeps its non-default rule.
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

set stage_started [clock seconds]
read_db $::env(TGC_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $dbu)}]
source flow/lib/spares.tcl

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

# Instances and pins that the patch names, looked up the same way for a
# gate's pins, near= and move
proc known_inst {name number} {
  set inst [find_named Inst $name]
  if {$inst eq "NULL"} { patch_error $number "unknown instance $name." }
  return $inst
}

proc known_pin {master pin number} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL" || [is_supply $mterm]} { patch_error $number "[$master getName] has no signal pin $pin." }
  return $mterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

# patch
set new_nets [dict create]
set gates {}
set moves {}
set reroutes [dict create]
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
      if {$name eq "tie0"} { patch_error $number "tie0 stands for a spare's own low tie and cannot name a new net." }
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
          if {[llength $near]} { patch_error $number "gate $name gives near= twice." }
          set near [box_centre [[known_inst $net $number] getBBox]]
          continue
        }
        set mterm [known_pin $master $pin $number]
        if {[dict exists $pins $pin]} { patch_error $number "pin $pin of gate $name is given twice." }
        if {$net eq "tie0" && [$mterm getIoType] ne "INPUT"} {
          patch_error $number "tie0 is for input pins, and $pin of sg13g2_$kind is not one."
        }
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
      if {$slash < 0} { patch_error $number "$path is not INST/PIN." }
      set inst [known_inst [string range $path 0 [expr {$slash - 1}]] $number]
      if {[string match spare_g* [$inst getName]]} { patch_error $number "$path is a pin of a spare cell." }
      set iterm [$inst getITerm [known_pin [$inst getMaster] [string range $path [expr {$slash + 1}] end] $number]]
      if {![$iterm isInputSignal]} { patch_error $number "$path is not a signal input." }
      if {$net eq "tie0"} { patch_error $number "tie0 is only for a gate's input pins, since an existing cell has no group tie." }
      if {$path in [lmap move $moves {lindex $move 3}]} { patch_error $number "$path is moved twice." }
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] eq $net} { patch_error $number "$path is on $net already." }
      lappend moves [list $iterm $net $number $path]
    }
    reroute {
      if {[llength $words] != 2} { patch_error $number "a reroute statement takes one net." }
      set name [lindex $words 1]
      set net [find_named Net $name]
      if {$net eq "NULL"} { patch_error $number "unknown net $name." }
      if {[is_supply $net] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        patch_error $number "net $name is a supply, special or clock net, which a change does not route again."
      }
      if {[dict exists $reroutes [$net getName]]} { patch_error $number "net $name is routed again twice." }
      dict set reroutes [$net getName] $net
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
set driving_gate [dict create]
foreach gate $gates {
  lassign $gate name kind pins number
  set master [$db findMaster sg13g2_$kind]
  dict for {pin net} $pins {
    if {$net eq "tie0"} continue
    dict set named $net $number
    if {[[$master findMTerm $pin] getIoType] ne "INPUT"} {
      dict lappend drivers $net "gate $name"
      dict set driving_gate $net $gate
    }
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

# loads after the change
# Each existing net that gains or loses a load, with its count before and
# after: the patch's gate inputs and moved pins come on, and moved pins go.
set loads [dict create]
proc add_load {name step} {
  set net [find_named Net $name]
  if {$net ne "NULL"} { set name [$net getName] }
  if {![dict exists $::loads $name]} {
    set count [expr {$net eq "NULL" ? 0 : [load_count $net]}]
    dict set ::loads $name [list $count $count]
  }
  lassign [dict get $::loads $name] before after
  dict set ::loads $name [list $before [expr {$after + $step}]]
}
foreach gate $gates {
  lassign $gate name kind pins
  set master [$db findMaster sg13g2_$kind]
  dict for {pin net} $pins {
    if {$net ne "tie0" && [[$master findMTerm $pin] getIoType] eq "INPUT"} { add_load $net 1 }
  }
}
foreach move $moves {
  lassign $move iterm net
  add_load $net 1
  if {[$iterm getNet] ne "NULL"} { add_load [[$iterm getNet] getName] -1 }
}

# clock leaves
# A clock tree net carries sig type CLOCK. It is a leaf that a new clock pin
# may join when a clock buffer (a cell whose input is on a clock net) or a
# clock gate's output drives it, and the kit's fanout limit of 8 holds for
# it as for every net.
proc clock_leaf_driver {net} {
  if {[$net getSigType] ne "CLOCK"} { return {} }
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return $inst }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $inst }
  }
  return {}
}

set clock_leaves [dict create]
dict for {name counts} $loads {
  set net [find_named Net $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lassign $counts before after
  if {$after > $before && $after > 8} {
    set number [lindex [dict values [dict filter $named script {key -} {expr {[find_named Net $key] eq $net}}]] end]
    utl::error FLW 1129 "Patch $patch, line $number: clock leaf $name would drive $after sinks, over the fanout limit of 8. Nothing was written."
  }
  set rule [$net getNonDefaultRule]
  dict set clock_leaves [$net getName] [list $net [net_driver $net] $before $after [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
}

# Source of a net through buffers, the patch's buffer gates included: the
# first net that no buffer drives.
proc buffer_source {name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$name eq "tie0"} { return $name }
    if {[dict exists $::driving_gate $name]} {
      lassign [dict get $::driving_gate $name] - kind pins
      if {![string match buf_* $kind]} { return $name }
      set name [dict get $pins A]
      continue
    }
    set net [find_named Net $name]
    if {$net eq "NULL"} { return $name }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $name }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} { return $name }
    set name [[$input getNet] getName]
  }
  return $name
}

# registers
foreach gate $gates {
  lassign $gate name kind pins number
  set master [$db findMaster sg13g2_$kind]
  if {![$master isSequential]} continue
  dict for {pin net} $pins {
    if {[[$master findMTerm $pin] getSigType] ne "CLOCK"} continue
    set leaf [find_named Net $net]
    if {$leaf eq "NULL" || ![llength [clock_leaf_driver $leaf]]} {
      utl::error FLW 1129 "Patch $patch, line $number: $pin of register $name is on $net, which is no clock tree leaf (a clock net driven by a clock buffer or a clock gate). Nothing was written."
    }
  }
  if {[dict exists $pins SCE]} {
    set net [dict get $pins SCE]
    set source [buffer_source $net]
    set port [find_named Net $source]
    if {$port eq "NULL" || "scan_enable" ni [lmap bterm [$port getBTerms] {$bterm getName}]} {
      set start [expr {$source eq $net ? "" : " (it starts at $source)"}]
      utl::error FLW 1130 "Patch $patch, line $number: SCE of register $name is on $net, which does not trace back through buffers to the port scan_enable$start. Nothing was written."
    }
  }
  if {[dict exists $pins RESET_B]} {
    set net [dict get $pins RESET_B]
    set source [buffer_source $net]
    set static 0
    if {[dict exists $driving_gate $source]} {
      lassign [dict get $driving_gate $source] - driver_kind driver_pins
      set static [expr {[string match inv_* $driver_kind] && [dict get $driver_pins A] eq "tie0"}]
    }
    if {$source eq "tie0" || ([dict exists $new_nets $source] && !$static)} {
      utl::error FLW 1131 "Patch $patch, line $number: RESET_B of register $name is on $net, which is neither an existing net nor a new net that a spare inverter with A=tie0 drives. Nothing was written."
    }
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

# design cells, as scripts/spare_reach.tcl counts them
set design_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_g* [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  lappend design_points [box_centre [$inst getBBox]]
}

# Reach of a kind: the largest distance from a design cell to the nearest
# free spare of the kind that is not taken, or -1 with none left.
proc kind_reach {kind taken} {
  set spares {}
  if {[dict exists $::free $kind]} {
    foreach spare [dict get $::free $kind] {
      if {[[lindex $spare 0] getName] ni $taken} { lappend spares [lrange $spare 1 2] }
    }
  }
  if {![llength $spares]} { return -1 }
  set worst 0
  foreach point $::design_points {
    lassign $point x y
    set nearest [tcl::mathfunc::min {*}[lmap spare $spares {expr {abs($x - [lindex $spare 0]) + abs($y - [lindex $spare 1])}}]]
    if {$nearest > $worst} { set worst $nearest }
  }
  return $worst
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
# Candidates are the free spares of the kind within reach of the target,
# nearest first. The first whose use keeps the kind's reach within the same
# distance is taken, else the nearest, with a warning.
set mapping {}
set used [dict create]
set reach_warnings {}
set waiting $gates
while {[llength $waiting]} {
  set left {}
  foreach gate $waiting {
    lassign $gate name kind pins number near
    set points {}
    dict for {pin net} $pins {
      if {$net ne "tie0"} { lappend points {*}[net_points $net] }
    }
    if {[llength $near]} { set points [list $near] }
    if {![llength $points]} {
      foreach entry $mapping {
        set shared 0
        foreach net [dict values $pins] {
          if {$net ne "tie0" && $net in [dict values [lindex $entry 2]]} { set shared 1 }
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
    set candidates {}
    foreach spare [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      lassign $spare inst x y
      if {[dict exists $used [$inst getName]]} continue
      lappend candidates [list $inst [expr {abs($x - $cx) + abs($y - $cy)}]]
    }
    set candidates [lsort -integer -index 1 $candidates]
    if {![llength $candidates] || [lindex $candidates 0 1] > $reach} {
      if {![dict exists $carried $kind]} {
        set nearest "the spare groups carry none of that kind"
      } elseif {![llength $candidates]} {
        set nearest "every one of the [dict get $carried $kind] spares of that kind is in use"
      } else {
        set nearest "the nearest free one, [[lindex $candidates 0 0] getName], is [um [lindex $candidates 0 1]] um away"
      }
      utl::error FLW 1121 "No free spare sg13g2_$kind within $reach_um um of ([um $cx], [um $cy]) um for gate $name (patch line $number): $nearest. Nothing was written."
    }
    set choice {}
    set nearest_choice {}
    set tried 0
    foreach candidate $candidates {
      lassign $candidate spare distance
      if {$distance > $reach} break
      incr tried
      set after [kind_reach $kind [list {*}[dict keys $used] [$spare getName]]]
      if {![llength $nearest_choice]} { set nearest_choice [list $spare $distance $after] }
      if {$after >= 0 && $after <= $reach} {
        set choice [list $spare $distance $after]
        break
      }
    }
    if {![llength $choice]} {
      set choice $nearest_choice
      set reach_after [expr {[lindex $choice 2] < 0 ? "none, since no free one is left" : "[um [lindex $choice 2]] um"}]
      set text "every free sg13g2_$kind within reach of gate $name leaves the kind's reach above $reach_um um, so the nearest, [[lindex $choice 0] getName], is taken and the reach becomes $reach_after"
      lappend reach_warnings $text
      utl::warn FLW 1132 "Patch $patch, line $number: $text."
    }
    lassign $choice spare distance after
    dict set used [$spare getName] 1
    lappend mapping [list $name $kind $pins $number $spare $distance $cx $cy $tried]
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

# reach of every kind
set reaches {}
foreach kind $spares::kinds {
  set before [kind_reach $kind {}]
  set after [kind_reach $kind [dict keys $used]]
  set count [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  set taken [llength [lmap entry $mapping {expr {[lindex $entry 1] eq $kind ? 1 : [continue]}}]]
  lappend reaches [list $kind $count [expr {$count - $taken}] $before $after]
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
    if {$net ne "tie0"} { reconnect [$spare findITerm $pin] [find_named Net $net] }
  }
}
foreach move $moves {
  reconnect [lindex $move 0] [find_named Net [lindex $move 1]]
}

# Touched nets lose their wires, tie nets too, so that no stub is left on a
# freed spare pin. The patch's reroute nets join them.
dict for {name net} $reroutes {
  if {[dict exists $touched $name]} {
    utl::error FLW 1133 "Patch $patch: net $name is touched by the change already, so its reroute statement is not needed. Nothing was written."
  }
  dict set touched $name $net
}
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
set session_rules [dict create]
set held_count unknown
set held_rule_count unknown
set gaps {}
set closest {}
set splice_errors {}
if {!$session_failed} {
  set channel [open $hold/routed_wires.txt]
  set name {}
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    switch -- [lindex $line 0] {
      held { lassign $line - held_count held_rule_count }
      gap { lappend gaps [lrange $line 1 end] }
      closest { set closest [lrange $line 1 end] }
      net {
        set name [lindex $line 1]
        dict set routed $name {}
        dict set session_rules $name [lindex $line 2]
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

# Every touched net keeps its non-default rule, in the routing session and
# here, and every path of its new wire but the tapers at the pins uses it.
set rule_rows {}
dict for {name net} [expr {$session_failed ? {} : $touched}] {
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "" : [$rule getName]}]
  set session_rule [expr {[dict exists $session_rules $name] ? [dict get $session_rules $name] : "unknown"}]
  set lines [wire_text $net]
  set paths [llength [lmap line $lines {expr {[lindex $line 0] in {path junction short vwire} ? 1 : [continue]}}]]
  set ruled [llength [lmap line $lines {expr {[lindex $line 0] eq "rule" && [lindex $line 1] eq $rule_name ? 1 : [continue]}}]]
  set foreign [llength [lmap line $lines {expr {[lindex $line 0] eq "rule" && [lindex $line 1] ne $rule_name ? 1 : [continue]}}]]
  set kept [expr {$session_rule eq $rule_name && $foreign == 0 && ($rule_name eq "" || $ruled > 0)}]
  dict set rule_rows $name [list $rule_name $session_rule $ruled $paths $kept]
  if {!$kept} {
    lappend failures "$name lost its non-default rule ([expr {$rule_name eq "" ? "none" : $rule_name}] here, [expr {$session_rule eq "" ? "none" : $session_rule}] in the routing session, $ruled of $paths paths ruled)"
  }
}
set touched_gaps [lmap gap $gaps {expr {[lindex $gap 3] eq "touched" ? $gap : [continue]}}]
set held_gaps [lmap gap $gaps {expr {[lindex $gap 3] eq "held" ? $gap : [continue]}}]
if {[llength $touched_gaps]} {
  lappend failures "[llength $touched_gaps] new wires come closer to other nets than their own rule allows"
}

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
puts $channel [format "%-20s %-10s %-28s %12s  %-22s %s" gate kind spare distance_um "target (um)" "spares tried"]
foreach entry $mapping {
  lassign $entry name kind - - spare distance cx cy tried
  puts $channel [format "%-20s %-10s %-28s %12s  %-22s %d" $name $kind [$spare getName] [um $distance] "([um $cx], [um $cy])" $tried]
}
puts $channel ""

puts $channel "reach of each kind: the largest distance from a design cell to the nearest free spare"
puts $channel [format "%-10s %11s %10s %16s %15s" kind free_before free_after reach_before_um reach_after_um]
foreach row $reaches {
  lassign $row kind count left before after
  puts $channel [format "%-10s %11d %10d %16s %15s" $kind $count $left [expr {$before < 0 ? "none" : [um $before]}] [expr {$after < 0 ? "none" : [um $after]}]]
}
foreach text $reach_warnings {
  puts $channel "WARNING $text"
}
puts $channel ""

puts $channel "clock leaves touched: [dict size $clock_leaves]"
if {[dict size $clock_leaves]} {
  puts $channel "(paths: the new wire's paths that carry the rule, of all its paths; the others are pin access and via stubs)"
  puts $channel [format "%-60s %-40s %6s %6s %-12s %-12s %-8s %s" net driver before after rule_before rule_after paths kept]
}
dict for {name leaf} $clock_leaves {
  lassign $leaf net driver before after rule
  set driver_text [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  set now [$net getNonDefaultRule]
  lassign [dict get $rule_rows $name] - - ruled paths kept
  puts $channel [format "%-60s %-40s %6d %6d %-12s %-12s %-8s %s" $name $driver_text $before $after \
    [expr {$rule eq "" ? "none" : $rule}] [expr {$now eq "NULL" ? "none" : [$now getName]}] "$ruled/$paths" [expr {$kept ? "yes" : "no"}]]
}
puts $channel ""

puts $channel "non-default rules of the held nets"
if {[info exists ::env(TGC_HOLD_RULES)] && $::env(TGC_HOLD_RULES) eq "plain"} {
  set holding "held at their drawn size (TGC_HOLD_RULES=plain), so the router keeps only the default spacing to them"
} else {
  set holding "held wider by the rule's extra spacing instead"
}
puts $channel "  $held_rule_count held nets carry a rule. In the routing session they lose it, since special wiring"
puts $channel "  carries none, and their ruled shapes are $holding. This"
puts $channel "  database keeps their rule and their released wires."
puts $channel "  new wires closer to a held net than the held net's rule spacing: [llength $held_gaps]"
foreach gap $held_gaps {
  lassign $gap name other layer - distance spacing
  puts $channel "WARNING $name is [um $distance] um from held $other on $layer, against its rule's [um $spacing] um"
}
puts $channel "  new wires closer to a held net than their own rule spacing: [llength $touched_gaps]"
foreach gap $touched_gaps {
  lassign $gap name other layer - distance spacing
  puts $channel "  $name is [um $distance] um from held $other on $layer, against its rule's [um $spacing] um"
}
if {[llength $closest]} {
  lassign $closest name other layer side distance spacing
  puts $channel "  closest approach where a rule applies: $name to held $other on $layer, [um $distance] um against [um $spacing] um ([expr {$side eq "touched" ? "the new wire's" : "the held net's"}] rule)"
} else {
  puts $channel "  closest approach where a rule applies: none within 5 um"
}
puts $channel ""

set over {}
dict for {name counts} $loads {
  lassign $counts before after
  if {$after > 8 && $after > $before} { lappend over "$name $before -> $after" }
}
puts $channel "nets that the change takes over the fanout limit of 8: [llength $over]"
foreach text $over {
  puts $channel "WARNING $text loads"
}
puts $channel ""
puts $channel "nets routed again: [dict size $touched], [dict size $reroutes] of them by the patch's reroute statements"
foreach name [lsort [dict keys $touched]] {
  puts $channel "  $name[expr {[dict exists $reroutes $name] ? " (reroute)" : ""}]"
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
puts $channel "stage runtime: [expr {[clock seconds] - $stage_started}] s"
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
