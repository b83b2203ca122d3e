# Scan trace case: the sum output register's first scan flop replaced by a
# plain flip-flop on the same D, clock, reset and Q nets

set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match u_sum_output* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL" ? [$inst getName] : [continue]}
}]]
if {![llength $names]} {
  puts "scan_plain_flop: no scan flop in u_sum_output"
  exit 1
}
set old [$block findInst [lindex $names 0]]
set new [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] [$old getName]_plain]
foreach pin {D CLK RESET_B Q} {
  [$new findITerm $pin] connect [[$old findITerm $pin] getNet]
}
puts "scan_plain_flop: [$old getName] replaced by [$new getName]"
odb::dbInst_destroy $old
