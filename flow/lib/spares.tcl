# Spare cell groups, placed and fixed at the end of the floorplan

# Every spare input is tied low by one of its group's two tie cells and every
# output is open, so that a metal-only change can free and reconnect any pin.
# A spare register's reset is tied active too, so it holds a known 0 and is
# on no chain. Instances and nets of a group are named spare_g<NN>_...
#
# The groups stand on a staggered grid (TGC_SPARE_PITCH, none at 0), and a
# cover then adds groups where a row site is still out of reach. Groups are
# FIRM before global placement, so no design cell is moved by them later.
# All but the registers are dont_touch, against buffer removal and repair.
# A dont_touch register stops the tree builder (ODB-0370), and no step of
# the flow removes a register.

namespace eval spares {
  # rows of a group, south to north, each west to east, at most 19.2 um wide
  # to fit the 20 um of rows between the engine's core edge and the tile halos
  variable layout {
    {sdfrbpq_1 tie0}
    {buf_8 inv_1 nand2_1 slgcp_1}
    {xor2_1 a21oi_1 mux2_1 o21ai_1 xnor2_1}
    {buf_2 nor2_1 inv_1 tie1}
  }
  # the tie cell of each spare
  variable tie_of {
    sdfrbpq_1 tie0 slgcp_1 tie0 buf_8 tie0 inv_1 tie0 nand2_1 tie0
    mux2_1 tie1 xor2_1 tie1 xnor2_1 tie1 a21oi_1 tie1 o21ai_1 tie1 buf_2 tie1 nor2_1 tie1
  }
  variable kinds {inv_1 nand2_1 nor2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 xnor2_1 buf_2 buf_8 sdfrbpq_1 slgcp_1}
  variable groups {}
}

proc spares::master {kind} {
  set name [expr {[string match tie* $kind] ? "sg13g2_tielo" : "sg13g2_$kind"}]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 1101 "No master $name for the spare groups." }
  return $master
}

# Free intervals: each row's span less the macros, blockages and placed cells
# that overlap it, as {y x0 x1 orient} in database units.
proc spares::occupied {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}

proc spares::row_table {block} {
  set table {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend table [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  return [lsort -integer -index 0 $table]
}

# Occupied and row intervals of each row line, for the free test
proc spares::index_lines {rows boxes} {
  variable line_rows
  variable line_used
  variable row_height
  array unset line_rows
  array unset line_used
  set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
  foreach row $rows {
    lassign $row y x0 x1
    lappend line_rows($y) [list $x0 $x1]
    if {![info exists line_used($y)]} { set line_used($y) {} }
  }
  foreach box $boxes {
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc spares::mark_used {x0 y0 x1 y1} {
  variable line_used
  foreach y [array names line_used] {
    if {$y < $y1 && $y + $::spares::row_height > $y0} { lappend line_used($y) [list $x0 $x1] }
  }
}

# Is the rectangle inside rows at each of its lines and free of every box?
proc spares::free {x0 y0 x1 y1} {
  variable line_rows
  variable line_used
  variable row_height
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![info exists line_rows($y)]} { return 0 }
    set inside 0
    foreach span $line_rows($y) {
      if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { set inside 1; break }
    }
    if {!$inside} { return 0 }
    foreach span $line_used($y) {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { return 0 }
    }
  }
  return 1
}

# The free place nearest to a target centre for a group of the given size,
# searched over rows within the search distance and x steps of ten sites.
proc spares::find_place {tx ty width height rows search} {
  set best {}
  set best_cost {}
  set lines [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  set site [lindex $rows 0 4]
  foreach y0 $lines {
    set dy [expr {abs($y0 + $height / 2 - $ty)}]
    if {$dy > $search} continue
    for {set step 0} {$step * 10 * $site <= $search} {incr step} {
      foreach sign {1 -1} {
        if {$step == 0 && $sign < 0} continue
        set cx [expr {$tx + $sign * $step * 10 * $site}]
        set x0 [expr {(($cx - $width / 2) / $site) * $site}]
        set cost [expr {$dy + abs($x0 + $width / 2 - $tx)}]
        if {$cost > $search || ($best_cost ne "" && $cost >= $best_cost)} continue
        if {[free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
          set best [list $x0 $y0]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Largest distance from a group's centre to the centre of one of its spares
proc spares::kind_spread {} {
  variable layout
  lassign [group_size] width height
  set row_height [[master inv_1] getHeight]
  set spread 0
  set y [expr {$row_height / 2}]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  foreach line $layout {
    set line_width 0
    foreach kind $line { incr line_width [[master $kind] getWidth] }
    set x [expr {(($width - $line_width) / 2 / $site) * $site}]
    foreach kind $line {
      set w [[master $kind] getWidth]
      if {![string match tie* $kind]} {
        set spread [expr {max($spread, abs($x + $w / 2 - $width / 2) + abs($y - $height / 2))}]
      }
      incr x $w
    }
    incr y $row_height
  }
  return $spread
}

proc spares::group_size {} {
  variable layout
  set width 0
  foreach line $layout {
    set w 0
    foreach kind $line { incr w [[master $kind] getWidth] }
    set width [expr {max($width, $w)}]
  }
  set height [expr {[llength $layout] * [[master inv_1] getHeight]}]
  return [list $width $height]
}

proc spares::supply_net {block name type} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  return $net
}

# Creates group number index with its south-west corner at x0 y0.
proc spares::create_group {block index x0 y0 rows} {
  variable layout
  variable tie_of
  variable groups
  set prefix [format "spare_g%02d" $index]
  set row_height [[master inv_1] getHeight]
  set made [dict create]
  set count [dict create]
  set line 0
  set positions {}
  foreach kinds $layout {
    set y [expr {$y0 + $line * $row_height}]
    set orient R0
    foreach row $rows {
      if {[lindex $row 0] == $y && [lindex $row 1] <= $x0 && [lindex $row 2] > $x0} { set orient [lindex $row 3] }
    }
    set line_width 0
    foreach kind $kinds { incr line_width [[master $kind] getWidth] }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [group_size] width height
    set x [expr {$x0 + (($width - $line_width) / 2 / $site) * $site}]
    foreach kind $kinds {
      set k [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$k + 1}]
      set name [expr {[string match tie* $kind] ? "${prefix}_$kind" : "${prefix}_${kind}_$k"}]
      set inst [odb::dbInst_create $block [master $kind] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend made $kind $inst
      set w [[master $kind] getWidth]
      if {![string match tie* $kind]} {
        lappend positions $kind [expr {$x + $w / 2}] [expr {$y + $row_height / 2}]
      }
      set x [expr {$x + $w}]
    }
    incr line
  }
  # ties
  foreach tie {tie0 tie1} {
    set inst [lindex [dict get $made $tie] 0]
    set net [odb::dbNet_create $block ${prefix}_lo[string index $tie end]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    dict set tie_net $tie $net
  }
  dict for {kind insts} $made {
    if {[string match tie* $kind]} continue
    set net [dict get $tie_net [dict get $tie_of $kind]]
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
    }
  }
  # supplies, joined here since global connection skips dont_touch cells
  set vdd [supply_net $block VDD POWER]
  set vss [supply_net $block VSS GROUND]
  dict for {kind insts} $made {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} { $iterm connect $vdd } elseif {$type eq "GROUND"} { $iterm connect $vss }
      }
    }
  }
  foreach net [dict values $tie_net] { $net setDoNotTouch 1 }
  dict for {kind insts} $made {
    if {$kind eq "sdfrbpq_1"} continue
    foreach inst $insts { $inst setDoNotTouch 1 }
  }
  lassign [group_size] width height
  mark_used $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  lappend groups [list $index $x0 $y0 $positions]
}

# Worst reach: over sample points at row centres every step um, the largest
# Manhattan distance to the nearest spare of any kind. Returns
# {distance x y kind} in database units.
proc spares::worst_reach {rows blocked step} {
  variable kinds
  variable groups
  set worst {-1 0 0 {}}
  set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
  lassign [group_size] width height
  set spread [expr {$width + $height}]
  foreach row $rows {
    lassign $row ry rx0 rx1
    set sy [expr {$ry + $row_height / 2}]
    for {set sx [expr {$rx0 + $step / 2}]} {$sx < $rx1} {incr sx $step} {
      set skip 0
      foreach box $blocked {
        if {[$box xMin] <= $sx && [$box xMax] >= $sx && [$box yMin] <= $sy && [$box yMax] >= $sy} { set skip 1; break }
      }
      if {$skip} continue
      # groups whose centre is within a group's spread of the nearest centre
      set nearest {}
      set distances {}
      foreach group $groups {
        lassign $group index gx gy
        set d [expr {abs($sx - $gx - $width / 2) + abs($sy - $gy - $height / 2)}]
        lappend distances $d
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
      }
      if {$nearest eq ""} { return [list 1000000000 $sx $sy inv_1] }
      set best [dict create]
      foreach group $groups d $distances {
        if {$d > $nearest + $spread} continue
        foreach {k x y} [lindex $group 3] {
          set e [expr {abs($sx - $x) + abs($sy - $y)}]
          if {![dict exists $best $k] || $e < [dict get $best $k]} { dict set best $k $e }
        }
      }
      foreach kind $kinds {
        set e [dict get $best $kind]
        if {$e > [lindex $worst 0]} { set worst [list $e $sx $sy $kind] }
      }
    }
  }
  return $worst
}

# Cover of the row sites that lie farther than the radius from every group
# centre
proc spares::cover {block rows blocked radius step candidate_step} {
  variable groups
  variable row_height
  lassign [group_size] width height
  set site [lindex $rows 0 4]

  # sample points out of reach, bucketed by the radius
  array set bucket {}
  array set alive {}
  set id 0
  foreach row $rows {
    lassign $row ry rx0 rx1
    set sy [expr {$ry + $row_height / 2}]
    for {set sx [expr {$rx0 + $step / 2}]} {$sx < $rx1} {incr sx $step} {
      set skip 0
      foreach box $blocked {
        if {[$box xMin] <= $sx && [$box xMax] >= $sx && [$box yMin] <= $sy && [$box yMax] >= $sy} { set skip 1; break }
      }
      foreach group $groups {
        set gx [expr {[lindex $group 1] + $width / 2}]
        set gy [expr {[lindex $group 2] + $height / 2}]
        if {abs($sx - $gx) + abs($sy - $gy) <= $radius} { set skip 1; break }
      }
      if {$skip} continue
      lappend bucket([expr {$sx / $radius}],[expr {$sy / $radius}]) [list $id $sx $sy]
      set alive($id) 1
      incr id
    }
  }
  if {![array size alive]} { return 0 }

  # free places, every second line and every candidate step
  set candidates {}
  set lines [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  set xs [lsort -integer [lmap row $rows {lindex $row 1}]]
  set xe [lsort -integer [lmap row $rows {lindex $row 2}]]
  set x_min [lindex $xs 0]
  set x_max [lindex $xe end]
  foreach y0 $lines {
    for {set x0 $x_min} {$x0 + $width <= $x_max} {incr x0 $candidate_step} {
      set x0 [expr {(($x0 - $x_min) / $site) * $site + $x_min}]
      if {[free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
        lappend candidates [list 0 $x0 $y0]
      }
    }
  }

  # candidates bucketed by the radius
  array set near {}
  foreach candidate $candidates {
    lassign $candidate gain x0 y0
    set cx [expr {$x0 + $width / 2}]
    set cy [expr {$y0 + $height / 2}]
    lappend near([expr {$cx / $radius}],[expr {$cy / $radius}]) [list $x0 $y0 $cx $cy]
  }

  # sweep from west to east: the westmost site out of reach gets the group,
  # among those that reach it, that reaches the most sites still out of reach
  set column_width [expr {2 * $step}]
  set column_height [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set chosen {}
  set order [lsort -integer -index 1 [concat {*}[lmap key [array names bucket] {set bucket($key)}]]]
  foreach target $order {
    lassign $target tid tx ty
    if {![info exists alive($tid)]} continue
    # the frontier: sites out of reach in a short column at the target, which
    # a group should reach together, as across a band
    set frontier {}
    for {set by [expr {$ty / $radius - 1}]} {$by <= $ty / $radius + 1} {incr by} {
      if {![info exists bucket([expr {$tx / $radius}],$by)]} continue
      foreach sample $bucket([expr {$tx / $radius}],$by) {
        lassign $sample sid px py
        if {[info exists alive($sid)] && $px >= $tx && $px < $tx + $column_width && abs($py - $ty) <= $column_height} {
          lappend frontier $px $py
        }
      }
    }
    set best {}
    set best_gain 0
    set best_whole 0
    for {set bx [expr {$tx / $radius - 1}]} {$bx <= $tx / $radius + 1} {incr bx} {
      for {set by [expr {$ty / $radius - 1}]} {$by <= $ty / $radius + 1} {incr by} {
        if {![info exists near($bx,$by)]} continue
        foreach candidate $near($bx,$by) {
          lassign $candidate x0 y0 cx cy
          if {abs($tx - $cx) + abs($ty - $cy) > $radius} continue
          if {![free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} continue
          set gain 0
          for {set sx [expr {$cx / $radius - 1}]} {$sx <= $cx / $radius + 1} {incr sx} {
            for {set sy [expr {$cy / $radius - 1}]} {$sy <= $cy / $radius + 1} {incr sy} {
              if {![info exists bucket($sx,$sy)]} continue
              foreach sample $bucket($sx,$sy) {
                lassign $sample sid px py
                if {[info exists alive($sid)] && abs($px - $cx) + abs($py - $cy) <= $radius} { incr gain }
              }
            }
          }
          set whole 1
          foreach {px py} $frontier {
            if {abs($px - $cx) + abs($py - $cy) > $radius} { set whole 0; break }
          }
          if {$whole > $best_whole || ($whole == $best_whole && $gain > $best_gain)} {
            set best [list $x0 $y0 $cx $cy]
            set best_gain $gain
            set best_whole $whole
          }
        }
      }
    }
    if {$best eq ""} continue
    lassign $best x0 y0 cx cy
    mark_used $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
    lappend chosen $best
    for {set bx [expr {$cx / $radius - 1}]} {$bx <= $cx / $radius + 1} {incr bx} {
      for {set by [expr {$cy / $radius - 1}]} {$by <= $cy / $radius + 1} {incr by} {
        if {![info exists bucket($bx,$by)]} continue
        foreach sample $bucket($bx,$by) {
          lassign $sample sid px py
          if {abs($px - $cx) + abs($py - $cy) <= $radius} { unset -nocomplain alive($sid) }
        }
      }
    }
  }

  # groups whose every site is reached by another one are dropped, latest first
  array set count {}
  foreach group $chosen {
    foreach sid [reached $group bucket $radius] { incr count($sid) }
  }
  set kept {}
  foreach group [lreverse $chosen] {
    set needed 0
    set sites [reached $group bucket $radius]
    foreach sid $sites {
      if {$count($sid) < 2} { set needed 1; break }
    }
    if {$needed} {
      lappend kept $group
    } else {
      foreach sid $sites { incr count($sid) -1 }
    }
  }
  foreach group [lreverse $kept] {
    lassign $group x0 y0
    create_group $block [llength $groups] $x0 $y0 $rows
  }
  return [llength $kept]
}

# Sample sites of the cover within the radius of a group's centre
proc spares::reached {group bucket_name radius} {
  upvar $bucket_name bucket
  lassign $group x0 y0 cx cy
  set sites {}
  for {set bx [expr {$cx / $radius - 1}]} {$bx <= $cx / $radius + 1} {incr bx} {
    for {set by [expr {$cy / $radius - 1}]} {$by <= $cy / $radius + 1} {incr by} {
      if {![info exists bucket($bx,$by)]} continue
      foreach sample $bucket($bx,$by) {
        lassign $sample sid px py
        if {abs($px - $cx) + abs($py - $cy) <= $radius} { lappend sites $sid }
      }
    }
  }
  return $sites
}

proc place_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($::env(TGC_SPARE_PITCH) * $dbu)}]
  set reach [expr {round($::env(TGC_SPARE_REACH) * $dbu)}]
  set margin [expr {round($::env(TGC_SPARE_MARGIN) * $dbu)}]
  set ::spares::groups {}
  set core [$block getCoreArea]

  # The tapcell step cuts the rows under the macros later, but it leaves a
  # row whole once it holds a placed cell, and a group beside an SRAM stack
  # would then keep rows and their Metal1 rails under the SRAMs. The rows are
  # cut here first, the same way.
  if {[llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]} {
    cut_rows
  }
  set rows [spares::row_table $block]
  spares::index_lines $rows [spares::occupied $block]
  # macros and blockages hold no design cell: the reach is not sampled there
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend blocked [$blockage getBBox] }
  lassign [spares::group_size] width height
  set step [expr {round($::env(TGC_SPARE_STEP) * $dbu)}]

  # staggered grid, pulled inside the core
  set targets {}
  set cx0 [expr {[$core xMin] + $width / 2}]
  set cx1 [expr {[$core xMax] - $width / 2}]
  set cy0 [expr {[$core yMin] + $height / 2}]
  set cy1 [expr {[$core yMax] - $height / 2}]
  if {$pitch > 0} {
    for {set j -1} {[$core yMin] + $j * $pitch < [$core yMax] + $pitch} {incr j} {
      set y [expr {[$core yMin] + $j * $pitch}]
      for {set i -1} {[$core xMin] + (2 * $i + ($j & 1)) * $pitch < [$core xMax] + $pitch} {incr i} {
        set x [expr {[$core xMin] + (2 * $i + ($j & 1)) * $pitch}]
        if {$x < [$core xMin] - $pitch / 2 || $y < [$core yMin] - $pitch / 2} continue
        if {$x > [$core xMax] + $pitch / 2 || $y > [$core yMax] + $pitch / 2} continue
        set x [expr {min(max($x, $cx0), $cx1)}]
        set y [expr {min(max($y, $cy0), $cy1)}]
        set near 0
        foreach {px py} $targets {
          if {abs($px - $x) + abs($py - $y) < $pitch / 2} { set near 1 }
        }
        if {!$near} { lappend targets $x $y }
      }
    }
  }
  set index 0
  foreach {x y} $targets {
    set place [spares::find_place $x $y $width $height $rows [expr {$pitch / 2}]]
    if {$place eq ""} continue
    spares::create_group $block $index {*}$place $rows
    incr index
  }
  set on_grid $index

  # cover of what the grid leaves, with each kind's place in the group
  # allowed for
  set spread [spares::kind_spread]
  incr index [spares::cover $block $rows $blocked [expr {$reach - $margin - $spread}] $step \
    [expr {round($::env(TGC_SPARE_CANDIDATE_STEP) * $dbu)}]]
  set covered $index

  # groups added where a kind is still out of reach
  while 1 {
    set worst [spares::worst_reach $rows $blocked $step]
    if {[lindex $worst 0] <= $reach - $margin} break
    lassign $worst distance x y kind
    set place [spares::find_place $x $y $width $height $rows $reach]
    if {$place eq "" || $index > 500} {
      utl::error FLW 1102 [format "No free place for a spare group near (%.1f, %.1f) um, where %s is %.1f um away." \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind [expr {double($distance) / $dbu}]]
    }
    spares::create_group $block $index {*}$place $rows
    incr index
  }

  # figures
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] in [env_var_or_empty TGC_ROW_MACROS]} {
        set core_area [expr {$core_area - double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
      }
    }
  }
  utl::info FLW 1103 [format "Spare groups: %d (%d on the grid, %d by cover, %d added for reach), %d cells, %.1f um2, %.2f%% of the core area %.0f um2; worst reach %.1f um (%s), limit %.1f less %.1f." \
    $index $on_grid [expr {$covered - $on_grid}] [expr {$index - $covered}] $cells $area [expr {100.0 * $area / $core_area}] $core_area \
    [expr {double([lindex $worst 0]) / $dbu}] [lindex $worst 3] [expr {double($reach) / $dbu}] [expr {double($margin) / $dbu}]]
}
