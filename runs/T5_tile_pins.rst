T5 and T6: tile pins by data flow, and repair-buffer chains
===========================================================

The slope feeder stands in band M north of each tile, but T4 had the 37
``slope_*`` pins on the tile's south edge, so their nets went round the
hardened tile. T5 moves them to the north edge under the lower SRAM's data
outputs, in the SRAM's bit order, with ``slope_valid`` and
``slope_element`` in the middle under its address pins. Every other pin was
checked against its source or sink the same way. ``sample_*``, ``zone_*``,
``clock_enable``, ``core_clk`` and ``core_rst_n`` come from the south band
and stay south, and ``sum_*`` stays north under the gap west of the SRAMs.
``scan_out`` moved to the east edge, since each tile chain now runs on into
the next tile's ``scan_in`` across the 25 um channel. T5 was built with
``make tile-views`` at 6 threads and judged by a whole sign-off run
(``signoff run signoff/tgc_tile.toml -j 6``)::

    fail setup_slack_ns: 0.90077, recorded as 1.3051 (within 0.145)
    fail wire_length_um: 5.5342e+05, recorded as 5.6534e+05 (within 1.13e+04)
    SIGNOFF FAIL tgc_tile (not signed off): 28 passed; failed: record

Only the record failed. The worst setup path is again the recovery of
``core_rst_n`` into step A's registers, now through a ``sg13g2_buf_1`` port
buffer that drives 127 fF (0.81 ns of slew), and it meets with 0.90 ns.

The routed stage balance then failed::

    a      672 endpoints, worst setup slack   1.801 ns
    w1      56 endpoints, worst setup slack   3.455 ns
    stage_balance: tightest 1.801 ns, loosest 3.455 ns, spread 1.654 ns, limit 1.500 ns

Step A's worst path runs through 33 ``sg13g2_buf_1`` in series, named
``rebuffer5314`` to ``rebuffer5347``, which add 4 ns to it. The setup repair
after the clock tree strings them, each rebuffering the last. T4 had the same
kind of chains (7, 27, 14 and 8 long) and passed by chance. The clock hooks
of both levels now remove every chain of three or more repair buffers that
drive only each other (``flow/lib/rebuffer_chains.tcl``) and repair again.
On the T5 placement the repair removed 72 buffers and then found no setup or
hold violation. T6, the back end rebuilt with that change in a scratch
folder from the T5 placement, passed the stage balance.

===================================  ===========  ===========  ===========
Figure                               T4           T5           T6
===================================  ===========  ===========  ===========
slope wire in the tile, 37 nets      2,208 um     2,584 um
slope setup inside the tile          3.210 ns     3.243 ns
sign-off setup, slow                 +1.305 ns    +0.901 ns
sign-off hold, worst corner          +0.047 ns    +0.045 ns
utilization (cells over core)        64.7%        64.7%
wire length, sign-off                565,340 um   553,420 um
stage A worst slack                  2.150 ns     1.801 ns     2.488 ns
stage balance spread (routed)        1.286 ns     1.654 ns     1.259 ns
===================================  ===========  ===========  ===========

The slope figures inside the tile come from ``scripts/slope_nets.py``
(sign-off's SPEF, slow corner): the nets from each slope port through its
buffers to the first cell. The engine's side of the move, where the
detour was, is in the record of the engine run on these views. T6 was not
taken through sign-off, since the clean ``make signoff`` run rebuilds the
tile with the same scripts.
