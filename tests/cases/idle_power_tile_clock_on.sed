# Tile clocks left running between lines: the tile root clock gate and the
# four pipeline clock gates of every lane held open
s/\.enable(clock_enable),/.enable(1'b1),/
/^module tgc_lane(/,/^endmodule/s/\.test_enable(scan_enable)/.test_enable(1'b1)/
