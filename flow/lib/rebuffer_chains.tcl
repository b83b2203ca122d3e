# Chains of repair buffers

# Setup repair can string dozens of buf_1 in series on one path, each
# rebuffering the last, which adds up to 4 ns to it (33 in a row on a
# stage A path of the element bank). Returns the buffers of every chain of
# at least min_length such buffers, each driving only the next.
proc rebuffer_chains {min_length} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match *rebuffer* [$driver getName]]} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set loads [net_loads [[$current findITerm X] getNet]]
      if {[llength $loads] != 1 || ![string match *rebuffer* [[lindex $loads 0] getName]]} break
      set current [lindex $loads 0]
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      lappend found {*}$chain
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

# Removes the chains and repairs again, at most twice.
proc remove_rebuffer_chains {} {
  for {set round 1} {$round <= 2} {incr round} {
    set chained [rebuffer_chains 3]
    if {![llength $chained]} break
    # remove_buffers with an empty list strips every buffer, the clock tree
    # too, so each instance must be found first.
    set cells [lmap inst $chained {sta::find_instance [$inst getName]}]
    if {[llength $cells] != [llength $chained] || "" in $cells || "NULL" in $cells} {
      utl::warn FLW 997 "Chains of repair buffers left in place: not every buffer was found by the timer."
      break
    }
    utl::info FLW 995 "Round $round: removing [llength $chained] buffers in chains of repair buffers."
    remove_buffers {*}$cells
    estimate_parasitics -placement
    repair_timing_helper
  }
  utl::info FLW 996 "[llength [rebuffer_chains 3]] buffers left in chains of repair buffers."
}
