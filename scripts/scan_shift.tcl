# Scan chains of a placed database, traced from scan_in to scan_out, and its netlist
#   TGC_DB=build/tgc_tile/placed.odb TGC_OUT=build/checks/scan/tgc_tile openroad -no_init -exit scripts/scan_shift.tcl
# TGC_EDIT names a Tcl file sourced on the database first (a test case).

set database $::env(TGC_DB)
set output $::env(TGC_OUT)
if {![file exists $database]} {
  puts "scan_shift: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(TGC_EDIT)]} {
  puts "scan_shift: applying $::env(TGC_EDIT)"
  source $::env(TGC_EDIT)
}
file mkdir [file dirname $output]
write_verilog $output.v

# Single-input cells that a chain may pass: buffers, delay cells, inverters.
proc passes {master} {
  return [regexp {^sg13g2_(buf|dlygate|dlygate4sd\d|inv)_} [$master getName]]
}
proc inverts {master} {
  return [string match sg13g2_inv_* [$master getName]]
}
proc scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL"}]
}

# Chain elements that a net reaches through buffers and inverters: a scan
# flop's SCD, a block's scan_in pin or a scan_out port, each with the
# inversion on the way.
proc reached {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block [$inst getName] $bit $inverted]
      }
    } elseif {[scan_flop $master]} {
      # A clone from the clone stage shares its original's scan input and
      # is on no chain of its own.
      if {$pin eq "SCD" && ![regexp {_clone\d+$} [$inst getName]]} {
        lappend found [list flop [$inst getName] $inverted]
      }
    } elseif {[passes $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reached [$out getNet] [expr {$inverted ^ [inverts $master]}]]
        }
      }
    }
  }
  return $found
}

# One line a chain, "chain SCAN_IN SCAN_OUT INVERTED SEGMENT ...", where a
# segment is flops:N (N flops of this level, listed on the flop lines that
# follow) or block:INSTANCE:BIT (chain BIT of a hardened block).
set channel [open $output.chains w]
set failures 0
set on_chain [dict create]
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set scan_outs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
puts "scan_shift: $database, [llength $scan_ins] scan_in and [llength $scan_outs] scan_out ports"

foreach port $scan_ins {
  set net [[$block findBTerm $port] getNet]
  set inverted 0
  set segments {}
  set flops {}
  set end ""
  set steps 0
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "broken (unconnected output)"
      break
    }
    set next [reached $net $inverted]
    if {[llength $next] != 1} {
      set names [lmap item $next {lindex $item 1}]
      set end [expr {[llength $next] ? "broken (branches to [join $names {, }])" : "broken (net [$net getName] reaches no chain element)"}]
      break
    }
    lassign [lindex $next 0] kind name
    if {$kind eq "port"} {
      set inverted [lindex $next 0 2]
      set end $name
    } elseif {$kind eq "block"} {
      set bit [lindex $next 0 2]
      set inverted [lindex $next 0 3]
      if {[llength $flops]} {
        lappend segments "flops:[llength $flops]"
        foreach flop $flops { lappend ::flop_lines "flop $port $flop" }
        set flops {}
      }
      lappend segments "block:$name:$bit"
      set net [[[$block findInst $name] findITerm "scan_out\[$bit\]"] getNet]
    } else {
      set inverted [lindex $next 0 2]
      if {[dict exists $on_chain $name]} {
        set end "broken (loops back to $name)"
        break
      }
      dict set on_chain $name $port
      lappend flops $name
      set inst [$block findInst $name]
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL" && [$inst findITerm Q_N] ne "NULL"} {
        set net [[$inst findITerm Q_N] getNet]
        set inverted [expr {!$inverted}]
      }
    }
  }
  if {[llength $flops]} {
    lappend segments "flops:[llength $flops]"
    foreach flop $flops { lappend ::flop_lines "flop $port $flop" }
  }
  if {![string match scan_out* $end]} {
    puts "scan_shift: FAIL, chain from $port is $end after [llength [dict keys $on_chain]] flops"
    incr failures
    continue
  }
  puts "scan_shift: chain $port -> $end, [join $segments { }][expr {$inverted ? ", inverted" : ""}]"
  puts $channel "chain $port $end $inverted [join $segments { }]"
}

# every scan flop on a chain
set loose 0
set spares 0
foreach inst [$block getInsts] {
  if {[scan_flop [$inst getMaster]] && ![dict exists $on_chain [$inst getName]]} {
    set scan_data [[$inst findITerm SCD] getNet]
    if {[string match spare_g* [$inst getName]] && $scan_data ne "NULL" && [string match spare_g* [$scan_data getName]]} {
      incr spares
      continue
    }
    if {$loose < 5} { puts "scan_shift: scan flop [$inst getName] is on no chain" }
    incr loose
  }
}
if {$loose} {
  puts "scan_shift: FAIL, $loose scan flops on no chain"
  incr failures
}
puts "scan_shift: $spares spare flops with their scan input tied are on no chain"

# every flip-flop a scan flop, since a plain one would pass the trace unseen
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_s?df} [$master getName]] && ![scan_flop $master]} {
    if {$plain < 5} { puts "scan_shift: flip-flop [$inst getName] ([$master getName]) has no scan input" }
    incr plain
  }
}
if {$plain} {
  puts "scan_shift: FAIL, $plain flip-flops without a scan input"
  incr failures
}
if {[info exists ::flop_lines]} {
  puts $channel [join $::flop_lines "\n"]
}
close $channel
if {$failures} {
  exit 1
}
puts "scan_shift: traced [llength $scan_ins] chains, [dict size $on_chain] flops"
