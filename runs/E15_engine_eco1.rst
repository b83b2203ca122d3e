E15 to E19: the release 1.1 ECO on the 1.0 engine
==================================================

Release 1.1 adds the clip flag ``sum_clipped`` to the released engine as an
ECO on its final database (specification, *Release 1.1 engineering
change*). The trials ran ``flow/tgc_engine/eco1.tcl`` on the final engine
database of run S2, which the clean run S3 rebuilds to the bit, and each
was judged by a whole sign-off run of ``signoff/tgc_engine_eco1.toml``. All
ran at 5 threads for the ECO and 8 for sign-off. The ECO logic maps to 76
cells (23 ``nand4_1``, 18 ``nor4_1``, 9 ``inv_1``, 6 ``or4_1``, 5
``nand2_1``, 4 ``sdfrbpq_1``, 3 ``nand3_1``, 2 each of ``nor2b_1`` and
``o21ai_1``, one each of ``nor3_1``, ``nor2_1``, ``a22oi_1`` and
``tiehi``) on 76 new nets, and reads 103 1.0 nets.

Trials
------

E15 (trial A) placed and routed the first mapping, in which ABC had mixed
the four tiles' clip checks, and sign-off failed on open nets::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 80 of 13417 loaded nets have no or partial
            parasitics (unrouted or open?): core_status\[11\], ...
    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 4 pins over; worst
            clkbuf_4_1__f_ring_clk_regs/X 10 (at most 8),
            clkbuf_leaf_15_core_clk_regs/X 9 (at most 8)

The new nets had been made before the global router's incremental mode was
opened, so it never saw them and the detailed router left them unrouted.
The new registers had taken the clock leaf of their scan predecessor, two
of which were already at sign-off's clock fanout limit of 8. The script now
opens the incremental mode before it changes anything and gives each new
register the nearest ungated leaf with room. The 1.0 bench's ``saturation``
run also failed on the ECO netlist, with bit 13 set where 1.0 expected it
clear, which is the change working. Each tile's clip check is now mapped on
its own (``eco1_limit.v``), so that one wire a tile crosses the die, which
cut the mapping from 80 to 76 cells. A trial B with only these fixes was
stopped before routing when trial C's changes were ready. E15's 95 cells
are its 80 mapped cells and 15 wire buffers, by the ECO's count, since
sign-off's frozen figures were not reached.

E16 (trial C) routed every net, and sign-off failed on setup and fanout::

    fail setup/func/slow_1p08V_125C: -0.13538 ns (at least 0),
      u_sum_output/sum_out_data[26]$_DFF_PN0_/Q to
      u_sum_output/sum_clipped$_DFF_PN0_/D
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst place4846/X 9
      (at most 8), u_ring_station/frame_address[0]$_DFFE_PP_/Q 9 (at most 8)

The flag had taken a leaf near a slope fetch register, whose clock comes
0.9 ns before the output register's (3.02 against 3.91 ns at the slow
corner), and a ``nor4_1`` drove 64 fF of routed wire with 1.73 ns of slew,
where the placement estimate had given the path +1.23 ns. The flag now
takes the clock leaf of ``sum_out_valid``, whose register it sits beside,
and a 1.0 net that the new loads would take over 8 hands them to a tap
buffer (with the 1.0 loads nearest the tap until the net is back at 8).
New wires are buffered every 300 um, slews and loads keep 20%, and setup
keeps 1 ns on the estimate.

E17 (trial D) passed every physical check: setup +0.050 ns, on the flag's
path from ``sum_out_data[55]``, and hold +0.016 ns. The routed path showed
why the estimate had been 1.3 ns too kind: a ``nand4_1`` drove 83 fF with
1.50 ns of slew. The ECO's own estimate had put a hold miss of -0.046 ns on
the flag's scan input, whose predecessor ``sum_out_data[8]`` is clocked
0.29 ns earlier at the fast corner, on a 1.0 net that the resizer may not
touch, so trial E adds delay cells in front of such a scan input itself
(two here). E18 is not that trial. Trial E was first run with only the tap
order changed, and that run's database was finished and signed off before
the second run, with the delay cells, overwrote its routed database: E18's
figures (setup +0.037 ns on the flag, hold +0.019 ns, SIGNOFF FAIL on the
record row alone) are those of the first run, and its netlist has no delay
cell. The second run was never signed off as a trial. The clean run S3 ran
it and missed setup by 0.024 ns on the same flag path.

E19 (trial F) buffers new wires every 250 um and keeps 2 ns of setup on the
estimate. The flag's path rose to +0.783 ns and is no longer the engine's
worst. Its sign-off failed on the record row alone::

    PASS  frozen       5 of 5 items passed
    PASS  goals        6 of 6 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL tgc_engine_eco1 (not signed off): 31 passed; failed: record

Trial F's settings were committed only after the clean run S3 had started
from commit ``d03d6a3``, so S3 ran trial E's, and the clean run S4 runs
trial F's (``runs/S3_S4_clean_signoff.rst``).

===  ======  ==========  =========  ==========  ===========  ====  =========  ================
Run  Trial   Setup (ns)  Hold (ns)  Flag setup  Cells added  Nets  Wire (um)  Verdict
===  ======  ==========  =========  ==========  ===========  ====  =========  ================
S2   1.0     +0.109      +0.028                                    1,169,978  PASS
E15  A       (opens)                            95                 1,175,252  FAIL
E16  C       -0.135      +0.018     -0.135      84           334   1,186,510  FAIL
E17  D       +0.050      +0.016     +0.050      90           345   1,186,982  FAIL (1.0 bench)
E18  E, 1st  +0.037      +0.019     +0.037      90           344   1,186,328  record only
E19  F       +0.059      +0.014     +0.783      98           334   1,186,432  record only
===  ======  ==========  =========  ==========  ===========  ====  =========  ================

Setup is the worst at the slow corner in functional mode, hold the worst at
any corner, both from sign-off with extracted parasitics. Cells added and
nets rerouted are sign-off's frozen figures against the 1.0 database. E17
still ran the 1.0 bench, so its function checks failed for bit 13 as E15's
did. In E19 the worst setup is a 1.0 path (a zone-table entry into
``bank_valid``, +0.059 ns against +0.109 ns in S2), and hold is a 1.0 path
into ``zone_end_current`` (+0.014 ns against +0.028 ns). No 1.0 cell moved
or changed, but the detailed router moved 134 neighbouring wires
while it cleared its own violations, which shifts 1.0 paths by some tens
of picoseconds either way (the same path read +0.137 ns in E18).

What E19 added
--------------

98 cells by the ECO's count: the 76 mapped cells, 17 buffers on 13 long
nets (``buf_4``, ``buf_2`` and one ``buf_8``; 8 cells upsized on the flag's
paths), 3 tap buffers and 2 delay cells (``dlygate4sd1_1``) on the flag's
scan input. The router's antenna repair added 13 diodes on new nets. 48 of
the cells sit in the west quarter above tile 0, with the flag, the clear
decode and the ring-side registers, and 20, 19 and 11 above tiles 1, 2 and
3, each tile's clip check beside its output register. The taps are on the
core reset beside ``sum_out_valid`` (which also moved to the tap), the
ring scan enable of the three ring registers, and ``frame_address[0]``
(with one station gate moved to the tap).

::

    ECO: new core_clk sink on u_sum_output/leaf_buffer_401_out6594, the leaf of u_sum_output/sum_out_valid$_DFF_PN0_
    ECO: new ring_clk sink on clknet_4_0__leaf_ring_clk_regs, 21 um from u_ring_bridge/u_status_sync/data_out\[0\]$_DFF_PN0_
    ECO: u_sum_output/sum_out_data\[9\]$_DFF_PN0_/SCD moved from net2715 to core_status\[11\]
    ECO: u_ring_station/ring_out_data\[13\]$_DFF_PN0_/D moved from u_ring_station/_005_ to u_ring_station/ring_out_data_13_next
    ECO: hold cell eco1_scan_hold_0 in front of u_sum_output/sum_clipped$_DFF_PN0_/SCD, whose hold slack was -0.049 ns
    ECO: 98 cells added.

Sign-off counted 98 cells added, none moved, removed or resized, and 334
nets rerouted, against the goals of 101 and 408 derived from the patch.

Not checked here
----------------

The trials ran sign-off only. The project's own checks ran once on E18's
layout before the clean runs (flat timing, floorplan and scan, four-state,
scan shift, TM2.bR, fanout, idle power, insertion, the rule check and the
1.1 views), and all passed. The clean runs record them on their own
layouts.
