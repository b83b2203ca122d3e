# Clone case: a clone of the zone table's bank bit forced in after repair,
# with 30 of the register's sinks moved onto it unbuffered, so that its net
# has more than 24 sinks.
set register [$block findInst {u_line_control/active_bank$_DFFE_PN0P_}]
set clone [odb::dbInst_create $block [$register getMaster] "[$register getName]_clone_forced"]
foreach iterm [$register getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
  [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
}
set forced_net [odb::dbNet_create $block forced_clone_net]
[$clone findITerm Q] connect $forced_net
$clone setLocation {*}[$register getLocation]
$clone setPlacementStatus PLACED
set tree [walk_tree [[$register findITerm Q] getNet]]
foreach iterm [lrange [dict get $tree sinks] 0 29] {
  $iterm disconnect
  $iterm connect $forced_net
}
