# Fanout case: 30 extra buffer inputs on the tile's control_valid register output
# so that its net has over 24 sinks, sourced on the database in the check's session only.
set block [ord::get_db_block]
set driver [$block findInst {u_control/control_valid$_DFF_PN0_}]
set net [[$driver findITerm Q] getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$driver getLocation] x y
for {set index 0} {$index < 30} {incr index} {
  set load [odb::dbInst_create $block $master "fanout_case_load_$index"]
  [$load findITerm A] connect $net
  $load setLocation $x $y
  $load setPlacementStatus PLACED
}
