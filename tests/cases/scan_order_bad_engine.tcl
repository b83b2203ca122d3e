# Bad engine chain order for scripts/check_floorplan.tcl: chain 0 rewired so
# that the top's flops come first and the tiles last, as the first routed
# engine had it. The check must fail on chain 0's order.
set block [ord::get_db_block]

# net into a block's or flop's scan input, past port buffers
proc loads_of {net} {
  lmap item [$net getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}
}
proc past_buffers {net} {
  while {[llength [loads_of $net]] == 1 && [string match sg13g2_buf_* [[[[lindex [loads_of $net] 0] getInst] getMaster] getName]]} {
    set net [[[[lindex [loads_of $net] 0] getInst] findITerm X] getNet]
  }
  return $net
}

set head [past_buffers [[$block findBTerm {scan_in[0]}] getNet]]
set first_tile [lindex [loads_of $head] 0]

# end of the tiles' part and the first flop after it
set net $head
while {1} {
  set load [lindex [loads_of $net] 0]
  if {[[[$load getInst] getMaster] isBlock]} {
    regexp {\[(\d+)\]} [[$load getMTerm] getName] -> bit
    set net [past_buffers [[[$load getInst] findITerm "scan_out\[$bit\]"] getNet]]
  } else {
    break
  }
}
set tiles_out $net
set first_flop [lindex [loads_of $tiles_out] 0]

# last flop's net into the scan_out buffer
set out_buffer [lindex [lmap item [[[$block findBTerm {scan_out[0]}] getNet] getITerms] {expr {[$item isOutputSignal] ? [$item getInst] : [continue]}}] 0]
set flops_out [[$out_buffer findITerm A] getNet]

# flops first, then the tiles, then the port
$first_flop disconnect
$first_flop connect $head
$first_tile disconnect
$first_tile connect $flops_out
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $tiles_out
