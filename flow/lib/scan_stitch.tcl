# Scan chains, stitched by location after global placement

# TGC_SCAN_CHAINS pairs each clock with its chains, as in "core_clk:0,1,2,3".
# A clock's scan flops are cut into equal stripes across the core, one chain a
# stripe, and each stripe is walked in a serpentine of 20 um bands. A chain
# starts at its scan_in port and runs first through whatever that port drives
# in the RTL, the chain of the blocks below as the RTL links them, so that
# the blocks' scan_in pins keep the RTL's drivers. It is followed from each
# block's scan_in[i] to its scan_out[i], through any buffers that placement
# put between them, then through this level's stripe, and its end drives
# scan_out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

# clock of every register
set ::scan_domain [dict create]
foreach clock [all_clocks] {
  foreach inst [all_registers -clock $clock -edge_triggered] {
    dict set ::scan_domain [[sta::sta_to_db_inst $inst] getName] [get_name $clock]
  }
}

# A synchronizer's first stage samples a port, a tie or another clock's
# register. It must not end a chain, since its output may be metastable.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  set clock [dict get $::scan_domain [$inst getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return 1 }
    if {[dict exists $::scan_domain [$driver getName]] && [dict get $::scan_domain [$driver getName]] ne $clock} {
      return 1
    }
  }
  return 0
}

# chains of each clock
set chain_flops [dict create]
foreach entry $::env(TGC_SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  set chains [split $chains ,]
  set flops {}
  foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set db_inst [sta::sta_to_db_inst $inst]
    set scan_data [$db_inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
      lassign [$db_inst getLocation] x y
      lappend flops [list $x $y $db_inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set stripes [llength $chains]
  for {set index 0} {$index < $stripes} {incr index} {
    set stripe {}
    foreach flop [lrange $flops [expr {$index * $count / $stripes}] [expr {($index + 1) * $count / $stripes - 1}]] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      lappend stripe [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set stripe [lsort -integer -index 0 [lsort -integer -index 1 $stripe]]
    set order [lmap flop $stripe {lindex $flop 2}]

    # last flop
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $order $last]]} break
    }
    if {$last < 0} {
      utl::error FLW 920 "Scan chain [lindex $chains $index] holds only first stages of synchronizers."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chain_flops [lindex $chains $index] $order
  }
}

# Port buffers stand between the ports and the chain: the chain starts after
# the input buffer and ends on the output buffer's input.
proc buffer_pin {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal] == ($direction eq "load")} {
      lappend found $iterm
    }
  }
  return $found
}

# A scan port that had nothing to drive, or only a tie, got no port buffer
# from the flow, so the stitch adds one, placed at the given point.
proc add_port_buffer {name input output location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stitch
dict for {chain flops} $chain_flops {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || ![llength $flops]} {
    utl::error FLW 921 "Scan chain $chain has no scan_in or scan_out port, or no flops."
  }
  set head [$scan_in getNet]
  set buffer [buffer_pin $head load]
  if {[llength [$head getITerms]] == 1 && [llength $buffer] == 1} {
    set head [[[[lindex $buffer 0] getInst] findITerm X] getNet]
  } elseif {![llength [$head getITerms]]} {
    set port_net $head
    set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
    add_port_buffer "scan_in_buffer_$chain" $port_net $head [pin_location $scan_in]
  }
  set next_loads [lmap item [$head getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}]

  # blocks below, as the RTL links them
  set previous $head
  set path {}
  while {[llength $next_loads]} {
    set iterm [lindex $next_loads 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[llength $next_loads] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set previous [[$inst findITerm X] getNet]
      set next_loads [lmap item [$previous getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}]
      continue
    }
    if {[llength $next_loads] > 1 || ![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      utl::error FLW 924 "Scan chain $chain goes on to [$inst getName]/$pin, which is no block's scan_in."
    }
    lappend path [$inst getName]
    set output [$inst findITerm "scan_out\[$bit\]"]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[llength $path]"]
    }
    set previous [$output getNet]
    set next_loads [lmap item [$previous getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}]
  }

  # this level's stripe
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  set old [$scan_out getNet]
  set buffer [buffer_pin $old driver]
  if {[llength $buffer] == 1} {
    set sink [[[lindex $buffer 0] getInst] findITerm A]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $previous
  } else {
    set driver [lindex [lmap item [$previous getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $scan_out disconnect
    $scan_out connect $port_net
    set box [$driver getBBox]
    add_port_buffer "scan_out_buffer_$chain" $previous $port_net \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  set blocks [expr {[llength $path] ? "through [join $path {, }], then " : ""}]
  utl::info FLW 922 "Scan chain $chain: from [$scan_in getName] ${blocks}[llength $flops] flops to [$scan_out getName]."
}

# every scan flop on a chain
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    utl::error FLW 923 "Scan flop [$inst getName] is on no chain."
  }
}
estimate_parasitics -placement
