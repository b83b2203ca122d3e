T3: smaller clock buffers and a bound on steps A and W0
=======================================================

T2 left the tree at 9% of the core and the routed stage balance 29 ps over
its 1.5 ns. This run changed both and rebuilt from synthesis
(``make tile-views``, 6 threads).

The tree is built of ``sg13g2_buf_8`` alone (``CTS_ARGS`` with root, tree
and leaf buffer). A leaf of eight flip-flops loads a buffer with about
30 fF, and a clock gate's pin is 4.6 fF, so buf_16 was never needed. Trials
of the tree builder on the T1 placement, late insertion at the slow corner
with placement estimates:

=========================================  =====  =====  =====  ======  ========
Buffers                                    min    mean   max    skew    area um2
=========================================  =====  =====  =====  ======  ========
buf_16, 200 um (T2)                        1.600  1.671  1.736  0.136   29,074
buf_8, 200 um                              1.506  1.582  1.664  0.159   15,473
buf_4, 200 um                              1.728  1.847  1.929  0.201    9,738
=========================================  =====  =====  =====  ======  ========

The clock hook also held the D pins of steps A and W0 to 4.8 ns by
``set_max_delay`` during its repair, so that repair rebuilt the buffered
selects of those steps. That gave A and W0 2.53 and 2.64 ns of slack at
placement, against 1.81 and 1.92. The bound stayed in the written SDC,
though, and the global route estimate read it 0.72 ns short::

    [INFO FLW-0990] Global route, slow corner: setup -0.722 ns, TNS -21.320 ns, hold 0.190 ns.
    [INFO RSZ-0040] Inserted 568 buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.

Sign-off passed, with the design description now calling the reset
asynchronous at the registers, but setup fell from +1.256 to +0.217 ns. The
path is a scan connection, strung by global route's repair with 45
``rebuffer`` cells of ``sg13g2_buf_1``::

    u_element_bank/element[9].active_pair[1]$_DFF_P_/Q     2.016
    u_element_bank/rebuffer5862/X ... rebuffer5818/X        8.097
    u_element_bank/element[9].active_pair[0]$_DFF_P_/SCD  slack 0.2174

The flip-flop's output also feeds step W0, which the bound made critical,
and each rebuffering move put the scan load one buffer further out. The
stage balance still passed (1.258 ns), the clock power fell from 2.38 to
1.47 mW and the utilization from 67.2% to 66.1%.

The fix for T4 drops the bound right after the clock hook's repair
(``unset_path_exceptions``), so that global route repairs against the real
constraints only.
