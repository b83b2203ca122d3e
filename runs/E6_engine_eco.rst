E6 and E7: two ECO rounds on the routed engine, and the whole sign-off run
===========================================================================

E5 routed cleanly but missed sign-off by small margins in many places:
setup -0.135 ns on a ring-bridge path into a zone-table gate, hold -0.132 ns
on scan paths into the line control, clock pin slews of 173 ps at the
typical corner behind leaf buffers up to 800 um from their registers, and
20 drivers over their load limits at the slow corner. The flow's own repair
had judged all of it on global-route estimates. An ECO on the routed
database (``flow/tgc_engine/eco.tcl``) repairs against the parasitics that
sign-off itself extracts at each corner, so that both judge the same
layout. It gives far leaves a buffer of their own, runs slew, load, setup
and hold repair, legalizes, takes the wires off every net of an added, moved
or resized cell, and routes those again incrementally, with antenna repair
and filler cells. Its first reading matched sign-off's::

    worst slack max -0.135
    worst slack min -0.132

E6, the first round (20% slew and load margins), buffered 30 far leaves,
inserted 31 buffers in 85 nets and 110 hold buffers, and routed 824 nets
again in 12 min with no violation; 45 diodes cleared 19 new antenna nets.
Sign-off then met setup (+0.518 ns) and hold (+0.041 ns), and the clock
checks passed. Two SRAM address slews and 8 loads were left, all on nets
that the round had routed again. E7, the second round from E6 with 40%
margins, inserted 131 buffers in 165 nets and 6 hold buffers and routed 644
nets again in 13 min, again with no violation.

==============================  ============  ============  ============
Sign-off figure                 E5            E6            E7
==============================  ============  ============  ============
setup, worst mode and corner    -0.135 ns     +0.518 ns     +0.392 ns
hold, worst mode and corner     -0.132 ns     +0.041 ns     +0.012 ns
clock pin slew, typical         173 ps        passes        passes
slew, slow (pins over)          7             2             3
capacitance, slow (pins over)   20            8             1
router violations               0             0             0
placed cells (no fill)                                      13,327
==============================  ============  ============  ============

E7 is the engine's final database (``build/tgc_engine/final.odb`` and
``final.gds``). Its top registers arrive 3.40 ns after the clock pin on
sign-off's own mean at the slow corner, and the port registers lie within
0.38 ns of it. What E7 leaves is one net in tile 1's upper SRAM column: the
second round's repair put a ``sg13g2_buf_1`` 240 um from address pin
``A_ADDR[0]``, which then saw 0.852 ns of slew against the pin's 0.595 ns,
and two more address pins and one 320 fF load are near their limits. A third
round, or a pin buffer in the north band for each SRAM input whose driver
stands far from it, was not run.

The whole sign-off run on E7 (``signoff run signoff/tgc_engine.toml``) gave
SIGNOFF OPEN: DRC and LVS found nothing, every mode and corner met setup
and hold, IR drop was 0.128%, and bench, coverage, mutants, gate-level
simulation, crossings, clocks and the tile's level check passed. What failed
is on the pending list: the address slews and one load above
(``electrical``), four scan inputs of tile 0 that the chain order drives
from the top's last scan flop where the RTL wires them to the ports
(``equiv`` and ``rtl``), and ``record``, which a passing run writes. Flat
timing with the tiles' routed netlists in place (``make check-flat``)
passed at both corners in both modes: setup +0.392 ns and hold +0.006 ns at
the slow corner, hold +0.023 ns at the fast one.
