# Reach of the free spare cells from every design cell of a level's database

source flow/lib/spares.tcl
set level $::env(TGC_LEVEL)
set database $::env(TGC_DB)
set limit [expr {[info exists ::env(TGC_LIMIT_UM)] ? $::env(TGC_LIMIT_UM) : 150.0}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare_reach: $level, $database, limit $limit um"
if {[info exists ::env(TGC_EDIT)]} {
  puts "spare_reach: edit $::env(TGC_EDIT)"
  source $::env(TGC_EDIT)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its group's tie nets and no
# output drives anything.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_g* [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
    }
  }
  return 1
}

# spares and design cells
set failures 0
set spares [dict create]
set used 0
set groups [dict create]
set design {}
set table {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_g* $name]} {
    if {![regexp {^spare_g(\d+)_(.+)_(\d+)$} $name -> group kind index] || [string match tie* $kind]} {
      if {![regexp {^spare_g(\d+)_tie\d$} $name]} {
        puts "spare_reach: FAIL, $name is named as a spare but is neither a spare nor a tie cell"
        incr failures
      }
      continue
    }
    if {[$master getName] ne "sg13g2_$kind"} {
      puts "spare_reach: FAIL, $name is a [$master getName], not sg13g2_$kind"
      incr failures
      continue
    }
    if {![$inst isPlaced]} {
      puts "spare_reach: FAIL, spare $name is not placed"
      incr failures
      continue
    }
    dict set groups $group 1
    lassign [centre $inst] x y
    set state used
    if {[free_spare $inst]} {
      dict lappend spares $kind [list $x $y]
      set state free
    } else {
      incr used
    }
    lappend table [list $name $kind [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] $state]
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  lappend design [concat [centre $inst] [list $name]]
}
puts "spare_reach: [dict size $groups] groups, [llength $table] spares ($used in use), [llength $design] design cells"
if {![llength $design]} {
  puts "spare_reach: FAIL, no placed design cell"
  incr failures
}

# largest distance to the nearest free spare of each kind
foreach kind $::spares::kinds {
  if {![dict exists $spares $kind]} {
    puts "spare_reach: FAIL, no free $kind"
    incr failures
    continue
  }
  set points [dict get $spares $kind]
  set worst -1
  set worst_cell {}
  foreach cell $design {
    lassign $cell x y name
    set nearest {}
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  set reach [expr {double($worst) / $dbu}]
  set verdict [expr {$reach > $limit ? "FAIL" : "ok"}]
  puts [format "spare_reach: %-4s %-10s %3d free, farthest cell %.1f um away (%s)" $verdict $kind [llength $points] $reach $worst_cell]
  if {$reach > $limit} { incr failures }
}

# table of the spares
if {[info exists ::env(TGC_TABLE)]} {
  set channel [open $::env(TGC_TABLE) w]
  puts $channel "# Spare cells of $level in $database, written by scripts/spare_reach.tcl"
  puts $channel "instance\tkind\tx_um\ty_um\tstate"
  foreach row [lsort -index 0 $table] {
    puts $channel [join $row "\t"]
  }
  close $channel
}

if {$failures} {
  puts "spare_reach: FAIL, $failures failures"
  exit 1
}
puts "spare_reach: PASS"
