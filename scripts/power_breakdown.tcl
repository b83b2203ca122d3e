# Standard-cell power of the routed engine and its four tiles by unit and by
# class, at one corner, for each window of the workload run that
# scripts/idle_power.py simulated. Writes the row and class of every cell,
# the clock tree's connections and each cell's power in each window.

proc fail {message} {
  puts "power_breakdown: FAIL, $message"
  exit 1
}

set report_name power_breakdown
source scripts/idle_power_design.tcl

# The walks through logic cones below recurse once for each level of logic.
interp recursionlimit {} 20000

# level, tool group and name within the level of every leaf
set names {}
foreach {instance key} $leaves {
  set name [get_full_name $instance]
  lassign $key level group
  set cell_level($name) $level
  set cell_group($name) $group
  set cell_ref($name) [get_property $instance ref_name]
  set cell_object($name) $instance
  set local_name($name) $name
  foreach tile_name $tile_names {
    if {[string first $tile_name/ $name] == 0} {
      set local_name($name) [string range $name [string length $tile_name/] end]
    }
  }
  lappend names $name
}

# connectivity of the leaf cells, within each level
set register_pins {}
foreach pin $pins {
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set net_name [get_full_name $net]
  set name [get_full_name [$pin instance]]
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    if {[info exists driver($net_name)]} {
      fail "$net_name has two drivers"
    }
    set driver($net_name) $name
    set net_object($net_name) $net
    lappend output_nets($name) $net_name
  } elseif {$direction eq "input"} {
    lappend loads($net_name) $name
    lappend input_nets($name) $net_name
    if {[sta::is_clock $pin]} {
      if {[info exists clock_input($name)]} {
        fail "$name has two clock inputs"
      }
      set clock_input($name) $net_name
    }
  } else {
    fail "[get_full_name $pin] is an $direction pin"
  }
  if {$cell_group($name) eq "registers" && ![get_property $pin is_register_clock]} {
    lappend register_pins $name $pin $net_name
  }
}

proc is_gate {name} {
  return [string match sg13g2_*lgcp_* $::cell_ref($name)]
}

# unit of a cell from the hierarchy in its name, empty when the flow made it
proc named_row {name} {
  set local $::local_name($name)
  if {$::cell_level($name) eq "tile"} {
    foreach {pattern row} {
      {^u_element_bank/} element_bank
      {^lane_slice\[\d+\]\.u_lane/(stage_w|u_w[01]_gate/)} lane_weight
      {^lane_slice\[\d+\]\.u_lane/(stage_s|u_s[12]_gate/)} lane_sample
      {^lane_slice\[\d+\]\.u_lane/} lane
      {^u_subaperture_sum/} subaperture_sum
      {^u_control/} control
      {^u_root_gate/} root_gate
    } {
      if {[regexp $pattern $local]} {
        return $row
      }
    }
  } else {
    foreach {pattern row} {
      {^u_sample_input/} sample_input
      {^tile_column\[\d+\]\.u_slope_fetch/} slope_fetch
      {^u_line_control/} line_control
      {^u_sum_output/} sum_output
      {^u_ring_bridge/} ring_bridge
      {^u_ring_station/} ring_station
      {^u_(core|ring)_reset_((core|ring)_)?sync/} reset_sync
    } {
      if {[regexp $pattern $local]} {
        return $row
      }
    }
  }
  return ""
}

# nearest clock gate above a clock pin, or the port at the root of its tree
proc clock_source {name} {
  global clock_input driver clock_source_of
  if {[info exists clock_source_of($name)]} {
    return $clock_source_of($name)
  }
  if {![info exists clock_input($name)]} {
    fail "clock cell $name has no clock input"
  }
  set net $clock_input($name)
  if {![info exists driver($net)]} {
    set source [list port $net]
  } elseif {[is_gate $driver($net)]} {
    set source [list gate $driver($net)]
  } elseif {$::cell_group($driver($net)) ni {trunk root_gate clock_tree}} {
    fail "clock pin of $name driven by $driver($net), not a clock cell"
  } else {
    set source [clock_source $driver($net)]
  }
  set clock_source_of($name) $source
  return $source
}

# Spare cells (release 1.3) form a row of their own at each level. Their
# inputs are tied, so a spare register's power goes by the registers'
# classes and every other spare's by logic.
foreach name $names {
  if {[string match spare_g* $local_name($name)]} {
    set row($name) spares
    set class($name) [expr {$cell_group($name) eq "registers" ? "registers" : "logic"}]
    set placed_by($name) spare
  }
}

# Clock cells: a gate belongs to its unit, a buffer below a gate to that
# gate's unit, and a buffer on a level's root tree to a shared row. The top
# clock gate (release 1.2) and the tree below it, down to the units' gates,
# are the engine's core clock tree.
set top_gate u_top_gate/u_cell
foreach name $names {
  set level $cell_level($name)
  set group $cell_group($name)
  if {$group ni {trunk root_gate clock_tree} || [info exists row($name)]} {
    continue
  }
  if {[is_gate $name] && $level eq "engine" && $name eq $top_gate} {
    set row($name) core_clock
    set class($name) gates
  } elseif {[is_gate $name]} {
    set row($name) [named_row $name]
    set class($name) gates
  } elseif {$group eq "trunk"} {
    set row($name) trunk
    set class($name) tree_above
  } else {
    lassign [clock_source $name] kind source
    if {$kind eq "gate" && $level eq "engine" && $source eq $top_gate} {
      set row($name) core_clock
      set class($name) tree_above
    } elseif {$kind eq "gate" && !($level eq "tile" && $source in $root_gates)} {
      set row($name) [named_row $source]
      set class($name) tree_below
    } elseif {$level eq "tile"} {
      set row($name) tile_clock
      set class($name) tree_above
    } elseif {$kind eq "port" && $source in {core_clk ring_clk}} {
      set row($name) [dict get {core_clk core_clock ring_clk ring_clock} $source]
      set class($name) tree_above
    } else {
      fail "clock cell $name hangs from $kind $source"
    }
  }
  if {$row($name) in {"" lane}} {
    fail "clock cell $name belongs to no unit"
  }
}

# registers, SRAMs and antenna diodes
foreach name $names {
  if {[info exists row($name)]} continue
  switch $cell_group($name) {
    registers {
      set row($name) [named_row $name]
      set class($name) registers
      if {$row($name) in {"" lane}} {
        fail "register $name belongs to no unit"
      }
    }
    sram {
      set row($name) sram
      set class($name) sram
    }
    no_output {
      set row($name) [dict get {tile tile_other engine engine_other} $cell_level($name)]
      set class($name) diodes
    }
  }
}

# Registers, gates and SRAMs that a logic cell's output reaches through
# logic, each with its row.
proc endpoints {name} {
  global output_nets loads cell_group row endpoints_of
  if {[info exists endpoints_of($name)]} {
    return $endpoints_of($name)
  }
  set reached {}
  if {[info exists output_nets($name)]} {
    foreach net $output_nets($name) {
      if {![info exists loads($net)]} {
        continue
      }
      foreach load $loads($net) {
        if {$cell_group($load) eq "logic"} {
          set reached [dict merge $reached [endpoints $load]]
        } elseif {$cell_group($load) ne "no_output"} {
          dict set reached $load $row($load)
        }
      }
    }
  }
  set endpoints_of($name) $reached
  return $reached
}

# registers, gates and SRAMs whose outputs reach a logic cell's inputs
proc startpoints {name} {
  global input_nets driver cell_group row startpoints_of
  if {[info exists startpoints_of($name)]} {
    return $startpoints_of($name)
  }
  set reached {}
  if {[info exists input_nets($name)]} {
    foreach net $input_nets($name) {
      if {![info exists driver($net)]} {
        continue
      }
      set source $driver($net)
      if {$cell_group($source) eq "logic"} {
        set reached [dict merge $reached [startpoints $source]]
      } else {
        dict set reached $source $row($source)
      }
    }
  }
  set startpoints_of($name) $reached
  return $reached
}

# the stage of the lane that most of the reached registers belong to
proc lane_stage {reached} {
  set weight 0
  set sample 0
  dict for {endpoint endpoint_row} $reached {
    if {$endpoint_row eq "lane_weight"} {
      incr weight
    } elseif {$endpoint_row eq "lane_sample"} {
      incr sample
    }
  }
  if {$weight > $sample} {
    return lane_weight
  } elseif {$sample > $weight} {
    return lane_sample
  }
  return ""
}

# Logic cells go by name. A lane's logic and the cells that the flow added
# go to the unit whose registers their outputs reach, and a lane cell to the
# stage with more of them. A cell that reaches several units, or none (an
# output buffer), goes to the unit that drives it, and to the level's shared
# row when a port or several units drive it. A cell that reaches both lane
# stages equally goes by the stage of the registers that drive it, and when
# that ties too a lane cell goes to W and an added cell (a scan enable
# buffer) to the shared row.
set decided {}
foreach name $names {
  if {$cell_group($name) ne "logic" || [info exists row($name)]} {
    continue
  }
  set class($name) logic
  set named [named_row $name]
  set other [dict get {tile tile_other engine engine_other} $cell_level($name)]
  if {$named ni {"" lane}} {
    set how name
    set row($name) $named
  } else {
    set how cone
    set reached [endpoints $name]
    # An SRAM is no unit, so a buffer that feeds SRAM pins alone goes by its
    # fan-in (a wire buffer of run S9).
    set rows [lsearch -all -inline -not -exact [lsort -unique [dict values $reached]] sram]
    set lane_rows [lsearch -all -inline -regexp $rows {^lane_(weight|sample)$}]
    if {$named eq "lane" || ([llength $rows] > 0 && [llength $lane_rows] == [llength $rows])} {
      set row($name) [lane_stage $reached]
      if {$row($name) eq ""} {
        set how tie
        set row($name) [lane_stage [startpoints $name]]
      }
      if {$row($name) eq ""} {
        set how unresolved
        set row($name) [expr {$named eq "lane" ? "lane_weight" : $other}]
      }
    } elseif {[llength $rows] == 1} {
      set row($name) [lindex $rows 0]
    } else {
      set sources [lsort -unique [dict values [startpoints $name]]]
      if {[llength $sources] == 1} {
        set how fanin
        set row($name) [lindex $sources 0]
      } else {
        set how shared
        set row($name) $other
      }
    }
  }
  set placed_by($name) $how
  dict incr decided $how
}
puts "power_breakdown: logic cells placed by [join [lmap {how count} $decided { string cat $how " " $count }] {, }]"

# A test case leaves one cell out, which the totals must catch.
if {[info exists ::env(TGC_POWER_LEAVE_OUT)] && $::env(TGC_POWER_LEAVE_OUT) ne ""} {
  set left_out $::env(TGC_POWER_LEAVE_OUT)
  if {![info exists row($left_out)]} {
    fail "no cell $left_out to leave out"
  }
  puts "power_breakdown: $left_out left out of the table"
  set names [lsearch -all -inline -exact -not $names $left_out]
}

set results [open $::env(TGC_POWER_BREAKDOWN_RESULTS) w]
foreach name $names {
  if {![info exists row($name)] || ![info exists class($name)]} {
    fail "$name is in no row"
  }
  set how [expr {[info exists placed_by($name)] ? $placed_by($name) : $class($name)}]
  set output [expr {[info exists output_nets($name)] ? [lindex $output_nets($name) 0] : "-"}]
  puts $results [join [list cell $name $cell_level($name) $row($name) $class($name) $cell_ref($name) \
    $how $output] " "]
}

# clock tree: the source of each clock pin, and the wire and pin load of
# each net that a clock cell drives
set scene [sta::cmd_scene]
foreach name [lsort [array names clock_input]] {
  set net $clock_input($name)
  set source [expr {[info exists driver($net)] ? $driver($net) : "-"}]
  puts $results [join [list clock $name $source $net] " "]
}
foreach name $names {
  if {$cell_group($name) in {trunk root_gate clock_tree} && [info exists output_nets($name)]} {
    foreach net $output_nets($name) {
      set object $net_object($net)
      puts $results [join [list clock_net $net $name [$object wire_capacitance $scene max] \
        [$object pin_capacitance $scene max]] " "]
    }
  }
}

# register outputs, for their toggle rates
foreach name $names {
  if {$cell_group($name) eq "registers" && [info exists output_nets($name)]} {
    puts $results [join [list register_output $name {*}$output_nets($name)] " "]
  }
}

foreach {window file duration_ns} $::env(TGC_POWER_WINDOWS) {
  annotate_window $window $file $duration_ns
  foreach name $names {
    puts $results [join [list power $window $name {*}[sta::instance_power $cell_object($name) $scene]] " "]
  }

  # Data frozen: every register pin but the clock keeps its time high and
  # toggles no more, which leaves the clock pin's share.
  foreach {name pin net} $register_pins {
    sta::set_power_pin_activity $pin 0.0 [lindex $net_activity($net) 1]
  }
  foreach name $names {
    if {$cell_group($name) eq "registers"} {
      puts $results [join [list frozen $window $name {*}[sta::instance_power $cell_object($name) $scene]] " "]
    }
  }
}
close $results
puts "power_breakdown: $corner corner done"
