# Clock trunk helpers for the engine's clock hook

proc engine_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Centre of an instance's pin in microns.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [engine_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc find_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 981 "No instance $inst_name." }
  return [$inst findITerm $pin_name]
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival of the rising clock edge at a pin, in ns.
proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock pins of the top's own flip-flops on a clock, macros left out.
proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend pins [$inst findITerm [get_property $pin lib_pin_name]]
  }
  return $pins
}

# A buffer of the given cell, driven from a net and driving a new one, placed
# at a point in microns. Returns the new output net.
proc place_buffer {cell name input x y} {
  set block [ord::get_db_block]
  set dbu [engine_dbu]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers at each point in turn, from a net; returns the last output net.
proc buffer_chain {cell name input points} {
  set index 0
  foreach point $points {
    set input [place_buffer $cell ${name}_$index $input {*}$point]
    incr index
  }
  return $input
}

# A buffer of the given cell in front of some loads of one net, placed at a
# point in microns. insert_buffer prefixes the name with the loads' module
# and appends a number, so the instance is returned.
proc insert_in_front {cell loads name x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {sta_pin $load}] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out]
  return [sta::sta_to_db_inst $inst]
}

# Delay in front of the given loads of a net, placed at a point: with a
# driver cell, a buffer of that cell drives the loads first. Delay cells go
# ahead one at a time, each driving only the next, until the late arrival at
# a probe pin has grown by the given delay. Returns the cells inserted, the
# first in the chain first.
proc add_clock_delay {loads probe delay name x y {driver sg13g2_buf_8}} {
  set inserted {}
  if {$delay < 0.05} { return $inserted }
  set start [clock_arrival $probe]
  if {$driver ne ""} {
    set inst [insert_in_front $driver $loads ${name}_driver $x $y]
    [[$inst findITerm X] getNet] setSigType CLOCK
    set inserted [list $inst]
    set loads [list [$inst findITerm A]]
    estimate_parasitics -placement
  }
  set index 0
  while {1} {
    set remaining [expr {$delay - ([clock_arrival $probe] - $start)}]
    if {$remaining < 0.05} break
    if {$remaining > 0.5} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$remaining > 0.22} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    set inst [insert_in_front $cell $loads ${name}_$index $x $y]
    [[$inst findITerm X] getNet] setSigType CLOCK
    set loads [list [$inst findITerm A]]
    set inserted [linsert $inserted 0 $inst]
    incr index
    estimate_parasitics -placement
  }
  return $inserted
}

# Delay cells for a delay at the slow corner, from their delays with a light
# load: longest first, until less than half the smallest step is left.
proc delay_cells {delay} {
  set cells {}
  foreach {cell step} {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.09} {
    while {$delay > $step - 0.045} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

# A chain of cells in front of one load, placed at a point, without timing
# updates in between.
proc add_delay_chain {load cells name x y} {
  set index 0
  foreach cell $cells {
    set inst [insert_in_front $cell [list $load] ${name}_$index $x $y]
    [[$inst findITerm X] getNet] setSigType CLOCK
    set load [$inst findITerm A]
    incr index
  }
}

# Register clock pins of a clock, grouped by the net that drives them.
proc leaf_groups {clock} {
  set groups [dict create]
  foreach iterm [top_register_clock_pins $clock] {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  return $groups
}

# Rising-edge insertion delay of the tile's own tree at an input slew, from
# the max clock tree path of its clock pin in a Liberty file; 0 for a view
# with ideal clocks, which has no such arc.
proc liberty_clock_insertion {file pin slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} {
    utl::error FLW 982 "$file has no pin $pin."
  }
  set text [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $text next]} { set text [string range $text 0 [lindex $next 0]] }
  if {![regexp {timing_type\s*:\s*"?max_clock_tree_path"?\s*;(.*)} $text -> group]} { return 0.0 }
  if {![regexp {cell_rise\s*\([^)]*\)\s*\{(.*?)\}} $group -> table]} {
    utl::error FLW 983 "$file has a clock tree path on $pin without a rise table."
  }
  set numbers {}
  foreach key {index_1 values} {
    set list ""
    regexp "$key\\s*\\((\[^)\]*)\\)" $table -> list
    lappend numbers [regexp -all -inline {[-0-9.eE+]+} [string map {\\ " " \" " " , " "} $list]]
  }
  lassign $numbers slews delays
  # a scalar table has no index
  if {[llength $slews] <= 1} { return [lindex $delays 0] }
  # a table with a second index gives the first column of each row
  set stride [expr {[llength $delays] / [llength $slews]}]
  set delays [lmap index [lsearch -all $slews *] {lindex $delays [expr {$index * $stride}]}]
  set last [expr {[llength $slews] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$slew <= [lindex $slews [expr {$index + 1}]]} break
  }
  lassign [lrange $slews $index [expr {$index + 1}]] s0 s1
  lassign [lrange $delays $index [expr {$index + 1}]] d0 d1
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# A leaf buffer of the given cell next to each group of register clock pins
# whose driver stands further than the given distance from the group's
# centre, so that the long wire is driven ahead of the pins' slew. Returns
# the number of groups served.
proc buffer_far_leaves {clock distance cell} {
  set count 0
  dict for {net pins} [leaf_groups $clock] {
    set net [[ord::get_db_block] findNet $net]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    set points [lmap iterm $pins {pin_centre $iterm}]
    set x [mean [lmap point $points {lindex $point 0}]]
    set y [mean [lmap point $points {lindex $point 1}]]
    lassign [pin_centre $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $distance} continue
    set inst [insert_in_front $cell $pins far_leaf_$count $x $y]
    [[$inst findITerm X] getNet] setSigType CLOCK
    incr count
  }
  return $count
}
