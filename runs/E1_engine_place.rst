E1 and E2: engine through placement
===================================

The engine placed with its four tiles as macros (the placed tile's abstract
and Liberty), eight SRAMs in their columns, and the top's cells in the south
band, band M and the north band (``make engine-place``, 8 threads). Die
2,664.48 x 1,194.48 um, utilization 52.9% at the floorplan and 54.0% placed,
counted outside the tile footprints.

E1 missed the clock by 0.433 ns (TNS -1.136 ns). The tile's Liberty had been
written with the tile's unbuffered clock net propagated, so
``write_timing_model`` put 2.4 to 3.5 ns of clock insertion into every tile
arc, and the engine subtracted that from every window into and out of a
tile. The fix was to write the placed tile's model with ideal clocks, since
the tile has no clock tree yet. Two more changes came in the same run: each
reset pin's crossing is bounded on top of its port delay, and the tile's
input budgets were split into the sample and slope words (2.5 ns) and the
line controls (3.5 ns), since an engine run showed ``sample_valid`` reaching
tile 3 at 3.35 ns. The line control also judges a commit one cycle after it
arrives, with the zone-table check registered.

E2 met the clock at placement:

==============================  ===============================================
Figure                          Value
==============================  ===============================================
worst setup slack               +0.111 ns, ``transfer_data[0]`` to
                                ``commit_table_valid``
next paths                      +0.965 ns SRAM read data to its capture
                                register, +1.14 ns ``transfer_data[0]`` to
                                ``burst_zone[0]``
worst hold slack                -0.555 ns (not yet repaired)
shift mode setup                +4.887 ns
scan chains                     0 to 3 of 543 or 544 top flip-flops and then
                                the tiles' chains, 4 of 147 ring flip-flops
==============================  ===============================================

The worst path selects the committed bank's 15 zone ends (a 240-bit
multiplexer with a fanout of 240 on the bank bit) and compares 14 pairs of
them in one cycle. It has only 0.11 ns at ideal clocks, and about 8 of its 24
cells are placement buffers. The table check should move to the zone-table
writes, so that each bank keeps a registered validity bit and a commit reads
one bit. That change is for the RTL before it is frozen.

The floorplan check passes every item (``make check-floorplan``)::

    ok   tgc_engine utilization at the floorplan 52.9% (target 53%)
    ok   tgc_engine outline 2664.5 x 1194.5 um, width to height 2.23 (planned 2.20)
    ok   tgc_engine tiles in one row, channels 24.96, 24.96, 24.96 um
    ok   tgc_engine SRAM columns: lower R0, upper MX above each tile
    ok   tgc_engine halos: no cell within 5 um of a tile or 10 um of an SRAM

Not yet checked: the bands hold only 131.8 um of height between them, and
the 500 or so SRAM hold cells of DR-2 are still to come, so routing may
crowd them. The grid reports missing Metal1 to TopMetal1 vias at the SRAM
stacks' edges, inside the halos (PDN-0110), and IR drop is not analysed.
