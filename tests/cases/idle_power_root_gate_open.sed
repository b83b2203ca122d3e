# Tile root clock gate held open whenever the tile is out of reset, so every
# tile's clock tree runs up to its pipeline and element gates between lines
/\\u_root_gate\/u_cell /s/\.GATE([^)]*)/.GATE(core_rst_n)/
