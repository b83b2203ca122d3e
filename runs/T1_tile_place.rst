T1: tile through placement
==========================

The first full-size tile: synthesis with scan flops and the RTL's clock
gates, floorplan from the cell area at 59%, power grid, global and detailed
placement, scan chains stitched after global placement (``make tile-place``,
8 threads). The tile met the clock at placement with ideal clocks, so its
RTL was left as it was.

Synthesis gave 15,412 cells without buffers (2,336 flip-flops, 68 clock
gates) against the planned 17,000. Placement brought the count to 18,283,
about 1,700 of them tie cells on the reset pins of flip-flops that have no
reset.

==============================  ======================================
Figure                          Value
==============================  ======================================
die                             629.76 x 782.46 um
utilization                     58.8% at the floorplan, 60.9% placed
worst setup slack               +1.323 ns (``core_rst_n`` recovery)
worst register to register      +1.894 ns (step A, ``element[2]``)
worst hold slack                +0.122 ns
shift mode setup                +27.55 ns
scan chains                     4 of 584 flip-flops
==============================  ======================================

Stage balance on this placement (``scripts/stage_balance.tcl``)::

    stage_balance: database build/tgc_tile/placed.odb, placement estimate, slow corner, func mode
      a      672 endpoints, worst setup slack   1.864 ns
      w0     156 endpoints, worst setup slack   1.988 ns
      w1      56 endpoints, worst setup slack   2.927 ns
      s1     160 endpoints, worst setup slack   2.657 ns
      s2      80 endpoints, worst setup slack   3.300 ns
      s3      22 endpoints, worst setup slack   2.916 ns
      s4      25 endpoints, worst setup slack   3.006 ns
      s5      16 endpoints, worst setup slack   2.685 ns
    stage_balance: tightest 1.864 ns, loosest 3.300 ns, spread 1.436 ns, limit 1.500 ns
    stage_balance: PASS

The spread of 1.44 ns meets the 1.5 ns of DR-1 with only 64 ps to spare. S2
(the carry-propagate add of the sample multiply) is the loosest stage, so
the next step, if the clock tree moves the figures, is to move a carry-save
level of S1 into S2. The script was seen to fail on the same database with a
limit of 1.0 ns and on a missing database.

A clock tree was built once on this database to try the tile's clock hook:
41 s, worst setup from -0.627 ns (the root gate's test-enable pin, timed
only once the clock is propagated) to +0.228 ns, and 66 hold buffers.
Nothing from that trial is in the table.
