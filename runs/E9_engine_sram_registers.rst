E9: engine on the T5 tile, SRAM registers at their pins
=======================================================

E9 placed the engine on the T5 tile's views with three changes from E7: the
tiles first in each scan chain, no rows in the channels between tiles, and
the SRAM registers fixed by the floorplan in the rows in front of their
pins. E7 had left three SRAM address pins over their slew limit (worst
``A_ADDR[0]`` of tile 1's upper SRAM, 0.852 ns against 0.595 ns), each
driven by a repair buffer on a net from a register up to 370 um away::

    tile_column\[1\].u_slope_fetch/bank_column\[1\].u_sram/u_macro MX pins 43 far(>60um) 6 max 371.47

The first floorplan failed in the grid check. The core grid's TopMetal1
stripe near tile 0's east edge could take no via down to the channel's
rows next to the new tile abstract, whose obstructions now reach its edge::

    [WARNING PDN-0110] No via inserted between Metal1 and TopMetal1 at (667.2000, 67.8200) - (667.7800, 68.2600) on VDD
    [ERROR PSM-0069] Check connectivity failed on VDD.

The channels carry wires only, so the floorplan now cuts the rows beside
the tiles and their halos at each channel. With the registers fixed, every
SRAM input register stood within 52 um of its pin. Setup at placement was
-0.120 ns on one zone-table path (ideal clocks, placement parasitics), left
to the repair after the clock tree. Global routing then did not converge. It ran seven rounds of
30 extra iterations in its first call, and the congestion reports put the
overflow in band M and just above it (y 842 to 914 um), mostly horizontal,
in the columns of tiles 1 and 3::

    violation type: Horizontal congestion
        srcs: net:tile_column\[3\].slope_data\[7\] ... sram_hold_3_0_A_DIN_14_0_out0 ...

The nets named most often were the slope data, the SRAM read data, the
hold cells on the data inputs and the write-data bus. With the 32
write-data registers of every SRAM held in band M, the write-data bus had
to run across each column inside the band, where the capture registers,
the slope feeder and the hold cells already were. The run was stopped.

Two variants were judged at global route from the same scripts. Lowering
the Metal3 adjustment from 0.5 to 0.3 did not converge either. Fixing only
the address and enable registers (11 an SRAM) and leaving the data
registers to placement routed with no overflow after one extra iteration
(``Total 747564 161852 21.65% 0 / 0 / 0``), in 2 minutes. The floorplan
placed those registers at most 20.9 um off their pins' columns, and the
clock-tree step then needed no SRAM hold cell. That rule is the one kept.

=======================================  ============  ============  ============
Figure                                   E7            E9            variant
=======================================  ============  ============  ============
SRAM input registers fixed at the pins   none          43 an SRAM    11 an SRAM
farthest driver from an SRAM input pin   371 um        52 um
global routing, overflow                 0             remained      0
extra iterations                         4             over 200      1
=======================================  ============  ============  ============

E9 was not routed, and nothing of it was signed off. The clean
``make signoff`` run builds the engine with the kept rule.

E10: the kept rule routed, and two ECO rounds on it
---------------------------------------------------

The variant was taken on through detailed routing (no violation, no
antenna violation) and two ECO rounds run by hand with
``flow/tgc_engine/eco.tcl``, each judged by ``signoff run
signoff/tgc_engine.toml --only parasitics,slack,electrical,clocks``. It is
a trial on the T5 tile's views, outside ``make``, and is not signed off.

After the first round (20% margins), setup missed by 0.149 ns on the
zone-table path into ``bank_valid``, and four nets stood over their limits
that the round's ``repair_design`` had not touched, since it judges nets by
placement estimates::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst tile_column[1].u_slope_fetch/bank_column[1].address[0]$_DFF_P_/D 2.78 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst tile_column[0].u_slope_fetch/bank_column[1].u_sram/u_macro/A_DOUT[14] 73.85 fF (at most 64)

The first is a 450 um net from an ``sg13g2_o21ai_1`` round the SRAM stack to
an address register that the floorplan holds at its pin, and the second a
capture register far from its SRAM output. The ECO now reads sign-off's own
slew and load report first and puts an ``sg13g2_buf_4`` at the driver of
each net over a limit. The second round (40% margins) buffered those four
nets and met setup (+0.063 ns) and hold (+0.047 ns), but left others::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst tile_column[1].u_slope_fetch/bank_column[1].u_sram/u_macro/A_DIN[0] 0.8475 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire7699/X 326.1 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.52419 ns (at most 0.5), u_sample_input/column[2].u_sample_in_data[32]$_DFF_P_/CLK at 2.882, mean 3.406
    fail slew/func/typ_1p20V_25C: 160.19 ps (at most 150), u_line_control/table_bank[1].table_entry[6].zone_end_value[15]$_DFF_PN0_/CLK

The data-input slews are the E7 address miss moved to the data pins, whose
registers the kept rule leaves free: each round repairs on the routes before
it and then routes hundreds of nets anew that it does not judge.

==============================  ============  ============  ============
Sign-off figure (trial)         routed        ECO 1         ECO 2
==============================  ============  ============  ============
setup, worst mode and corner    -0.832 ns     -0.149 ns     +0.063 ns
hold, worst mode and corner     -0.030 ns     +0.046 ns     +0.047 ns
slew, slow (pins over)          7             4             8
capacitance, slow (pins over)   3             2             1
port register skew, slow        0.521 ns      0.527 ns      0.524 ns
clock pin slew, typical         175 ps        passes        160 ps
nets routed again                             335           525
==============================  ============  ============  ============
