# Verilog netlist of a routed database for the idle power check

read_db $::env(TGC_POWER_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(TGC_POWER_TOP)} {
  puts "idle_power: FAIL, $::env(TGC_POWER_DB) holds [$block getName], not $::env(TGC_POWER_TOP)"
  exit 1
}

# Sign-off extracts its parasitics from the flat nets of the database, so a
# kept hierarchy would give names that the parasitics do not have.
if {[[ord::get_db] hasHierarchy]} {
  puts "idle_power: FAIL, $::env(TGC_POWER_DB) keeps its module hierarchy"
  exit 1
}

# Filler cells have no pins and no leakage in the kit's Liberty.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(TGC_POWER_NETLIST)
puts "idle_power: [llength [$block getInsts]] cells in $::env(TGC_POWER_DB), fillers left out"
