# Release 1.1 ECO on the 1.0 engine's final database: adds the clip check,
# the sum_clipped flag, its synchronizer and STATUS bit 13 without moving or
# removing any 1.0 cell.
#
# The new cells come from the mapped ECO logic (eco1_logic.v through
# eco1_synth.tcl and eco1_cells.py). Each port of that logic is tied to the
# 1.0 net that carries the signal, found by the register that drives it. The
# new cells go to the middle of what they connect to and are legalised into
# the rows with every 1.0 cell locked, the fillers having been taken out.
# The new registers take the scan enable of the register that comes before
# them in a scan chain of their domain, and the nearest ungated clock leaf
# with room under the clock fanout limit. Long new nets are buffered with every
# 1.0 cell and untouched net held, and only the new nets and the 1.0 nets
# that gained or lost a pin are routed again.
#
# Set TGC_DB (the 1.0 engine's final database), TGC_CELLS (the Tcl list of
# the mapped logic) and TGC_OUT (the flow variant's results folder, which
# gets 6_1_fill.odb and its SDC, the list of 1.0 cells and eco1_cells.rpt).

source flow/lib/session.tcl
source flow/lib/engine_clock.tcl
set out $::env(TGC_OUT)

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach file [level_libraries tgc_engine $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(TGC_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/tgc_engine/func.sdc
source flow/lib/flow_sdc.tcl
source flow/tgc_engine/flow_exceptions.tcl
source $::env(TGC_CELLS)

# The global router's incremental mode is opened before anything changes,
# so that it sees every new and changed net, and so that the resizer can
# change cells under it.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal2
source flow/lib/fastroute.tcl
source flow/lib/global_route.tcl
global_route -start_incremental

# The 1.0 cells and nets, to hold them and to find what changed.
set base_cells [dict create]
set channel [open $out/eco1_base_cells.txt w]
foreach inst [$block getInsts] {
  set entry [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set base_cells [$inst getName] $entry
  puts $channel [list [$inst getName] {*}$entry]
}
close $channel
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# 1.0 registers by their names without escapes, as in "u_ring_station/frame_read".
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name "" name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 990 "ECO: no 1.0 register $name."
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 991 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The net that an input port drives, past the input buffer if it has one
# (antenna cells on the port net aside).
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      incr others
    }
  }
  if {[llength $buffers] == 1 && $others == 0} {
    return [pin_net [lindex $buffers 0] X]
  }
  return $net
}

# A clock net that reaches the clock port through buffers, inverters and
# delay cells alone, with no clock gate on the way.
proc ungated {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Loads of a net as sign-off counts them: input pins and output ports,
# antenna cells aside.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    incr count
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

# Ungated clock leaf of a domain nearest a register, with room for one more
# sink under sign-off's clock fanout limit (8), counting the sinks that
# earlier calls have added.
set clock_fanout_limit 8
set added_sinks [dict create]
proc clock_leaf {clock inst {preferred ""}} {
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 1e12
  if {$preferred ne "" && [ungated $preferred] && [load_count $preferred] + 1 <= $::clock_fanout_limit} {
    dict incr ::added_sinks [$preferred getName]
    utl::info FLW 988 "ECO: new $clock sink on [$preferred getName], the leaf of [$inst getName]"
    return $preferred
  }
  set seen [dict create]
  foreach sta_inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set register [sta::sta_to_db_inst $sta_inst]
    if {[$register findITerm SCD] eq "NULL"} continue
    set net [[$register findITerm CLK] getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![ungated $net]} continue
    set sinks [load_count $net]
    if {[dict exists $::added_sinks [$net getName]]} { incr sinks [dict get $::added_sinks [$net getName]] }
    if {$sinks + 1 > $::clock_fanout_limit} continue
    lassign [inst_centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 989 "ECO: no $clock leaf with room for another sink."
  }
  dict incr ::added_sinks [$best getName]
  utl::info FLW 988 "ECO: new $clock sink on [$best getName], [format %.0f $best_distance] um from [$inst getName]"
  return $best
}

# Scan chain link of a domain nearest a point: a top-level register P whose
# Q drives the scan input of the next register S directly. Returns {P S}.
proc chain_link {clock x y} {
  set best ""
  set best_distance 1e12
  foreach sta_inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
    }
    if {$next eq ""} continue
    lassign [inst_centre $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $inst $next]
    }
  }
  if {$best eq ""} {
    utl::error FLW 992 "ECO: no scan chain link on $clock."
  }
  return $best
}

# 1. The 1.0 nets that the ECO logic reads. The flag links into the core
# chain beside the sum output's valid register and takes that register's
# clock leaf, whose insertion matches the output register that launches
# into it (a leaf 0.9 ns earlier cost the flag its setup in trial C). The
# ring registers link in beside the status synchronizers.
set net_of [dict create]
lassign [inst_centre [register u_sum_output/sum_out_valid]] core_x core_y
lassign [chain_link core_clk $core_x $core_y] core_previous core_next
lassign [inst_centre [register u_ring_bridge/u_status_sync/data_out\[0\]]] ring_x ring_y
lassign [chain_link ring_clk $ring_x $ring_y] ring_previous ring_next
foreach link [list [list $core_previous $core_next] [list $ring_previous $ring_next]] {
  lassign $link previous next
  utl::info FLW 993 "ECO: chain link [$previous getName] at [inst_centre $previous] -> [$next getName] at [inst_centre $next]"
}

set output_valid [register u_sum_output/sum_out_valid]
dict set net_of core_clock [clock_leaf core_clk $output_valid [pin_net $output_valid CLK]]
dict set net_of core_reset_n [pin_net [register u_sum_output/sum_out_valid] RESET_B]
dict set net_of core_scan_enable [pin_net $core_previous SCE]
dict set net_of core_scan_in [pin_net $core_previous Q]
for {set bit 0} {$bit < 64} {incr bit} {
  dict set net_of sum_out_data\[$bit\] [pin_net [register u_sum_output/sum_out_data\[$bit\]] Q]
}
dict set net_of sum_out_valid [pin_net [register u_sum_output/sum_out_valid] Q]
dict set net_of transfer_valid [pin_net [register u_ring_bridge/transfer_valid] Q]
dict set net_of transfer_kind\[0\] [pin_net [register u_ring_bridge/transfer_kind\[0\]] Q]
dict set net_of transfer_kind\[1\] [pin_net [register u_ring_bridge/transfer_kind\[1\]] Q]
dict set net_of transfer_data_13 [pin_net [register u_ring_bridge/transfer_data\[13\]] Q]

foreach port {ring_clock_first_stage ring_clock_data_out ring_clock_read_data} {
  dict set net_of $port [clock_leaf ring_clk $ring_previous]
}
dict set net_of ring_reset_n [pin_net [register u_ring_bridge/u_status_sync/data_out\[0\]] RESET_B]
dict set net_of ring_scan_enable [pin_net $ring_previous SCE]
dict set net_of ring_scan_in [pin_net $ring_previous Q]
dict set net_of listening [pin_net [register u_ring_station/listening] Q]
dict set net_of frame_open [pin_net [register u_ring_station/frame_open] Q]
dict set net_of frame_beat\[0\] [pin_net [register u_ring_station/frame_beat\[0\]] Q]
dict set net_of frame_beat\[1\] [pin_net [register u_ring_station/frame_beat\[1\]] Q]
dict set net_of frame_read [pin_net [register u_ring_station/frame_read] Q]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set net_of frame_address\[$bit\] [pin_net [register u_ring_station/frame_address\[$bit\]] Q]
}
dict set net_of ring_in_valid [port_net ring_in_valid]
dict set net_of ring_in_start [port_net ring_in_start]
set ring_out_13 [register u_ring_station/ring_out_data\[13\]]
dict set net_of ring_out_data_13_base [pin_net $ring_out_13 D]

# Output ports get new nets with the patched RTL's names.
set output_names {
  sum_clipped {core_status\[11\]}
  read_data_low_13 {u_ring_station/read_data_low\[13\]}
  ring_out_data_13_next {u_ring_station/ring_out_data_13_next}
}

# 2. Nets of the ECO logic: 1.0 nets for inputs, new nets for the rest. A
# 1.0 net pulls the cells on it toward its driver, and reset, scan enable
# and clock toward the registers they were taken from.
set eco_net [dict create]
set net_anchor [dict create]
dict for {port entry} $eco_ports {
  lassign $entry direction bit
  if {$direction eq "input"} {
    if {![dict exists $net_of $port]} {
      utl::error FLW 995 "ECO: no 1.0 net for input $port."
    }
    set net [dict get $net_of $port]
    dict set eco_net $bit $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set net_anchor [$net getName] [inst_centre [$driver getInst]]
    } else {
      dict set net_anchor [$net getName] [inst_centre $ring_previous]
    }
  } else {
    set net [odb::dbNet_create $block [dict get $output_names $port]]
    dict set eco_net $bit $net
  }
}
foreach {port inst} [list core_scan_enable $core_previous core_reset_n $output_valid core_clock $output_valid \
    ring_scan_enable $ring_previous ring_reset_n [register u_ring_bridge/u_status_sync/data_out\[0\]]] {
  dict set net_anchor [[dict get $net_of $port] getName] [inst_centre $inst]
}

set register_names {
  sum_clipped_reg {u_sum_output/sum_clipped$_DFF_PN0_}
  first_stage_reg {u_ring_bridge/u_status_sync/first_stage\[11\]$_DFF_PN0_}
  data_out_reg {u_ring_bridge/u_status_sync/data_out\[11\]$_DFF_PN0_}
  read_data_low_reg {u_ring_station/read_data_low\[13\]$_DFFE_PP_}
  read_data_low_tie {u_ring_station/read_data_low\[13\]$_DFFE_PP__eco1}
}
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[dict exists $register_names $name]} {
    set name [dict get $register_names $name]
  } else {
    set name eco1_$name
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend new_insts $inst
  foreach {pin bit} $pins {
    if {![dict exists $eco_net $bit]} {
      set net_name eco1_net_$bit
      if {[dict exists $eco_net_names $bit]} { set net_name eco1_[string map {[ _ ] ""} [dict get $eco_net_names $bit]] }
      dict set eco_net $bit [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $eco_net $bit]
  }
}
# the synchronizer's nets keep the patched RTL's names
foreach {bit_name name} {status_first_stage {u_ring_bridge/u_status_sync/first_stage\[11\]} status_synced {core_status_synced\[11\]}} {
  dict for {bit label} $eco_net_names {
    if {$label eq $bit_name} { [dict get $eco_net $bit] rename $name }
  }
}

# 3. 1.0 pins that move to the new nets: the old next register of each
# chain link now follows the new registers, and ring_out_data[13] takes its
# next state from the ECO logic.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 996 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}
proc output_net {port} {
  return [dict get $::eco_net [lindex [dict get $::eco_ports $port] 1]]
}
reconnect [$core_next findITerm SCD] [output_net sum_clipped]
reconnect [$ring_next findITerm SCD] [output_net read_data_low_13]
reconnect [$ring_out_13 findITerm D] [output_net ring_out_data_13_next]

# Sign-off holds every pin to a fanout of 8. A 1.0 net that the new loads
# take over 8 hands them to one of its own buffers that has room, or else to
# a new buffer, which also takes over the 1.0 loads nearest its new ones
# until the 1.0 net is back at 8.
set fanout_limit 8
set taps 0
foreach net [lsort -unique [dict values $net_of]] {
  if {[$net getSigType] eq "CLOCK" || [load_count $net] <= $fanout_limit} continue
  set new_pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} { lappend new_pins $iterm }
  }
  set target ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $new_insts $inst] >= 0 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [load_count $output] + [llength $new_pins] <= $fanout_limit} {
      set target $output
      break
    }
  }
  if {$target eq ""} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco1_tap_$taps]
    set target [odb::dbNet_create $block eco1_tap_${taps}_out]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $target
    lappend new_insts $tap
    incr taps
  }
  foreach iterm $new_pins { reconnect $iterm $target }
  if {[load_count $net] > $fanout_limit} {
    lassign [dict get $net_anchor [$net getName]] ax ay
    set old_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [lsearch -exact $new_insts [$iterm getInst]] >= 0} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [inst_centre [$iterm getInst]] x y
      lappend old_loads [list [expr {abs($x - $ax) + abs($y - $ay)}] $iterm]
    }
    foreach entry [lsort -real -increasing -index 0 $old_loads] {
      if {[load_count $net] <= $fanout_limit} break
      reconnect [lindex $entry 1] $target
    }
  }
}

# 4. Places: each new cell at the mean of its nets' places, where a 1.0 net
# stands at its anchor and a new net at the mean of its other cells.
set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] [list $core_x $core_y]
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $net_anchor [$net getName]]} {
        lassign [dict get $net_anchor [$net getName]] x y
        lappend xs $x
        lappend ys $y
        continue
      }
      foreach other_iterm [$net getITerms] {
        set other [[$other_iterm getInst] getName]
        if {$other eq $name} continue
        if {[dict exists $position $other]} {
          lassign [dict get $position $other] x y
        } else {
          lassign [inst_centre [$other_iterm getInst]] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} { dict set position $name [list [mean $xs] [mean $ys]] }
  }
}

remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {500 100}
check_placement

# 5. Long new nets: buffers and sizes for slew and load, and hold cells on
# new paths, with every 1.0 cell and 1.0 net held. The 1.0 nets that gain a
# load keep their drivers and trees, so the sums' path to the pins stays as
# it was.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_nets $name]} continue
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {$pins ne [dict get $base_nets $name]} { dict set touched $name 1 }
}
utl::info FLW 994 "ECO: [dict size $touched] 1.0 nets gain or lose a pin: [dict keys $touched]"
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]]} { $net setDoNotTouch 1 }
}
# The clip checks of tiles 1 to 3 sit above their columns, up to 2 mm from
# the flag at the west end, so new wires longer than 250 um get buffers
# whatever their slew, and slews and loads keep 20% in hand. Routed wires
# came out slower than the placement's estimate, by 1.4 ns on the flag's
# path in trial C and 1.3 ns in trials D and E, so setup keeps 2 ns.
estimate_parasitics -placement
repair_design -max_wire_length 250 -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 2.0 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# The held marks come off again, so that later stages see the 1.0 database.
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# A new register's scan input hangs on its chain predecessor's output, a
# 1.0 net that the resizer holds, and the flag's clock leaf is 0.29 ns later
# at the fast corner than its predecessor's (trial D). Delay cells go in
# front of such a scan input here, one at a time, until it meets hold with
# the same margin.
set hold_cells 0
foreach name [dict values $register_names] {
  set inst [$block findInst $name]
  if {[$inst findITerm SCD] eq "NULL"} continue
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set slack [get_property [sta_pin [$inst findITerm SCD]] slack_min]
    if {$slack >= 0.05} break
    lassign [$inst getLocation] x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] eco1_scan_hold_$hold_cells]
    set output [odb::dbNet_create $block eco1_scan_hold_${hold_cells}_out]
    [$cell findITerm A] connect [[$inst findITerm SCD] getNet]
    reconnect [$inst findITerm SCD] $output
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    utl::info FLW 987 "ECO: hold cell eco1_scan_hold_$hold_cells in front of $name/SCD, whose hold slack was [format %.3f $slack] ns"
    incr hold_cells
  }
}

# Legalise what repair added, the 1.0 cells still locked.
detailed_placement -max_displacement {500 100}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    lassign [dict get $base_cells [$inst getName]] master x y
    if {[list $x $y] ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
      utl::error FLW 997 "ECO: 1.0 cell [$inst getName] changed."
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# 6. Report of the new cells and of the paths into and out of them.
set endpoints {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  foreach pin {D SCD} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend endpoints [sta_pin [$inst findITerm $pin]] }
  }
}
lappend endpoints [sta_pin [$core_next findITerm SCD]] [sta_pin [$ring_next findITerm SCD]] [sta_pin [$ring_out_13 findITerm D]]
sta::redirect_file_begin $out/eco1_timing.rpt
foreach endpoint $endpoints {
  report_checks -to $endpoint -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end
set channel [open $out/eco1_cells.rpt w]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  lassign [inst_centre $inst] x y
  puts $channel [format "%-64s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
  incr added
}
close $channel
utl::info FLW 998 "ECO: $added cells added."

# 7. Routing of the new nets and of the 1.0 nets that gained or lost a pin.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {[dict exists $base_nets $name] && $pins eq [dict get $base_nets $name]} continue
  lappend changed $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 999 "ECO: [llength $changed] nets to route: $changed"
global_route -end_incremental
set route_args [list -output_drc $out/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
