Geyserite-TGC engine specification
==================================

Geyserite-TGC weights the echoes of 64 transducer elements with a time-gain
and an apodization factor and sums them into four subaperture signals. The
receive ASIC carries eight engines for its 512 elements. This document is the
specification of one engine on IHP SG13G2 at 137.5 MHz (7.2727 ns), with its
floorplan and clocking. The ports, registers and ring protocol are in
*Geyserite-TGC interface* (doc/interface.rst), and the review of this plan is
in *Geyserite-TGC design review*.

Every core cycle the engine takes 16 twelve-bit samples and does 16
element-samples of work. An element's sample period is four core cycles
(34.375 MS/s). Each of the four tiles has four lanes, and each lane serves
four elements in turn, one a cycle. The cycle within a sample period is the
phase (0 to 3). The lane count is the RTL parameter ``LANES`` and it is 4
(see the design review, DR-4).

Elements and buses
------------------

Element ``e`` of tile ``t`` (``e`` from 0 to 15) belongs to lane ``e / 4`` and
is served in phase ``e % 4``. Its engine element number is ``16 t + e``.

In phase ``p`` the sample bus carries one sample for each lane:

=============================================  ==================================
Bits of ``sample_in_data``                     Sample
=============================================  ==================================
``[48 t + 12 l + 11 : 48 t + 12 l]``           element ``4 l + p`` of tile ``t``
=============================================  ==================================

Samples are 12-bit two's complement. ``sum_out_data[16 t + 15 : 16 t]`` is the
sum of tile ``t``, also two's complement.

Arithmetic
----------

=============================  =====================================================
Quantity                       Format
=============================  =====================================================
gain accumulator ``G``         24 bits unsigned. The gain is ``G[23:12]``, Q2.10
apodization accumulator ``A``  18 bits unsigned. The apodization is ``A[17:8]``, Q0.10
slope pair (one SRAM word)     gain slope ``[31:16]``, apodization slope ``[15:0]``,
                               both signed
weight ``w``                   ``(G[23:12] * A[17:8]) >> 8``, 14 bits unsigned (Q2.12)
product ``q``                  ``(x * w + 32) >>> 6``, 20 bits signed, where ``x`` is
                               the 12-bit sample
tile sum ``s``                 sum of the tile's 16 products of one sample, 24 bits
                               signed
output ``y``                   ``(s + 32) >>> 6``, saturated to -32768 .. 32767
=============================  =====================================================

``>>>`` is the arithmetic shift, so the product and output are rounded half
up (toward plus infinity on a tie). The weight is truncated. The largest
product magnitude is 523,648, so a 20-bit product and a 24-bit sum never
overflow. The output takes bits [21:6] of the sum, which leaves two bits of
headroom: it saturates only for coherent sums above a quarter of full scale
(DR-12). For example, 16 samples of 2047 at the largest weight 16,364 give
products of 523,392 and a sum of 8,374,272, so ``y`` saturates at 32767.

Accumulator step
~~~~~~~~~~~~~~~~

A line is numbered by its samples ``n = 0, 1, 2 ...`` (the depth). For each
element the accumulators start a line at zero. Sample ``n`` is weighted with
the accumulators before their ``n``-th step, and the step that follows
sample ``n`` adds the slope pair of the zone that holds depth ``n``::

    G(0) = 0
    G(n + 1) = clamp(G(n) + gain_slope(zone(n)), 0, 2^24 - 1)
    A(0) = 0
    A(n + 1) = clamp(A(n) + apod_slope(zone(n)), 0, 2^18 - 1)

The slopes are sign-extended before the add, and the result saturates at
zero and at all ones. The first sample of every line is therefore weighted
by zero.

Zones
~~~~~

A patch has 16 zones. Its zone table holds 15 zone ends ``E[0]`` to
``E[14]``, 16 bits each. Zone 0 holds depths ``0 .. E[0] - 1``, zone ``z``
holds ``E[z-1] .. E[z] - 1``, and zone 15 holds every depth from ``E[14]``
on::

    zone(n) = number of z in 0..14 with E[z] <= n

A table is valid when ``E[0] >= 8`` and ``E[z] - E[z-1] >= 8`` for ``z`` from
1 to 14, so every zone but the last lasts at least 8 samples. The engine
checks this at commit and rejects an invalid table (see *Patches*). The depth
counts to 65,535 and then stays there, so a line longer than that stays in
the zone that holds depth 65,535.

The slope pair of element ``e`` in zone ``z`` is word ``16 z + e`` of the
tile's patch SRAM.

Lines and framing
-----------------

A line is a run of consecutive core cycles with ``sample_in_valid`` high.
Its first cycle has ``sample_in_line_start`` high and carries phase 0 of
sample 0. Phases then follow 0, 1, 2, 3, 0 ... for as long as valid stays
high, and every fourth cycle begins a new sample. The line ends at the first
cycle with ``sample_in_valid`` low (the line end).

* A line should end on a sample boundary. If valid falls in phase 1, 2 or 3,
  the incomplete sample gives no sum, the line ends there, and the sticky
  flag ``frame_error`` is set.
* ``sample_in_line_start`` on a valid cycle inside a line is ignored, apart
  from setting ``frame_error``. ``sample_in_line_start`` without valid is
  ignored. Valid cycles outside a line (before any line start) are ignored.
* Two lines must be at least 32 sample periods (128 core cycles) apart, from
  the line end to the next line start. *Arming* derives this figure.

Every complete sample period of a line gives exactly one output word with
``sum_out_valid`` high, 13 cycles after its phase-0 word was sampled (see
*Pipeline*). Between output words, ``sum_out_data`` holds its last value.

Clipped output words
~~~~~~~~~~~~~~~~~~~~

From release 1.1 the engine flags clipped output words, so that the host can
lower the gain without capturing the cable stream. The sticky core flag
``sum_clipped`` is set when a word with ``sum_out_valid`` high is in the sum
output register and any of its four sums is -32768 (``0x8000``) or 32767
(``0x7fff``), the values at which the output saturates. A sum that is exactly
full scale without saturating sets the flag too, since the two cannot be told
apart at the output. The flag is set at the edge after the one that loads the
word, and it is taken from the output register's outputs, so the sums keep
their latency of 13 cycles and their path to the pins.

``sum_clipped`` behaves like the other sticky core flags. It is held with
the clip check in ``tgc_sum_output`` at the output register, and the line
control decodes its clear from a ``STATUS`` write with bit 13 set, which
clears it one core edge after the write reaches the core. A set and a clear
in the same cycle leave it set, so a clipped word loaded at the edge where
the write reaches the core keeps the flag set. A core reset clears it and
wins over a set. A word that reaches the output register in the two edges
before the reset takes hold still leaves on the port, and its flag may show
in ``STATUS`` for a moment before the reset clears it.

The flag reaches ``STATUS`` bit 13 through its own two-stage synchronizer in
the ring domain, fed straight from the flag register, at the second or third
``ring_clk`` edge after it changes. A ring reset clears that synchronizer but
not the flag. Counted from the rise of ``ring_rst_n``, the synchronizer
samples the flag at the third edge and holds it from the fourth, while beat 2
of the first frame after the reset is sampled at the fifth edge at the
earliest, so the first read already shows the flag.

Patches
-------

Each tile has two 256x32 SRAMs, bank 0 and bank 1. A patch is the slope
pairs of 16 zones and 16 elements in one bank of every tile, with that bank's
zone table. The engine keeps, in the core domain:

* ``has_patch``: a bank is active and weights lines,
* ``active_bank``: that bank,
* ``commit_pending`` and ``pending_bank``: a committed bank waits for a line
  end.

The host writes a patch over the ring into a bank that is neither active nor
pending, then commits it by naming the bank. A commit is judged when it
reaches the core:

1. A commit while another commit is pending, or for the active bank, is
   ignored and sets ``commit_ignored``. So a repeated commit does nothing.
2. A commit of a bank whose zone table is invalid is rejected and sets
   ``commit_rejected``.
3. Otherwise the bank becomes pending. If ``has_patch`` is 0 and no line is
   running, the swap happens at once. Otherwise it happens at the next line
   end.

A swap makes the pending bank active, sets ``has_patch`` and clears
``commit_pending``. A commit that reaches the core in the cycle of a line end
is judged against the state before that line end's swap; if taken, it waits
for the next line end (or swaps at once if no patch is active).

Writes of slope words or zone ends into the active or the pending bank are
dropped and set ``write_dropped``. A write that reaches the core in the
cycle of a swap is judged against the state before the swap.

From release 2.0 the line control judges a zone-end write in the core cycle
in which it reaches the core, and sets ``write_dropped`` at that cycle's
edge as before, but writes the entry one edge later. It registers the
judged write with its bank and entry (six flip-flops), decodes those into
the entry's clock gate in the next cycle and takes the data from the
bridge, which holds it until its next transfer. The bank's validity follows
one edge after the entry. The judgement stays on the state before a swap
in the same cycle, and no path runs from the bridge's payload into the 30
entry clock gates. Nothing outside the core can see the extra cycle. The
write never reaches the active or the pending bank, and the zone strobes
read only the active one. The next transfer (a commit that reads the
validity, or another write) needs the acknowledge of this one to reach the
ring domain and a new request to come back, which takes at least two ring
cycles.

A core reset clears ``has_patch``, ``commit_pending``, ``active_bank`` and
both zone tables (all ends zero, which is invalid). The SRAMs keep their
contents, but the host must write the whole patch and its zone table again
before it commits, since a commit of a cleared table is rejected. Until the
next swap every line is weighted by zero.

Lines without a patch
~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the engine records lines that ran unweighted for want of a
patch, which after a core reset alone is otherwise invisible to the host. The
sticky core flag ``no_patch_line`` is set when the line control accepts a line
start (a valid word with ``sample_in_line_start`` outside a line) while
``has_patch`` is 0. It is set at the edge at which ``line_active`` rises, one
edge after the start word is sampled into the input register, so a start word
sampled at the edge where a ``STATUS`` write with bit 7 reaches the core keeps
the flag set. A start inside a line, which only sets ``frame_error``, and
valid words outside a line do not set it. Arming begins only with a swap or
with ``has_patch`` set, so a line that starts while the engine arms sets
``arm_overlap`` alone, as before. A commit judged in the cycle of the line
start finds a line running and waits for its end, so that line is still
unweighted and sets the flag.

The flag behaves like the other sticky core flags. The line control holds
it and decodes its clear from a ``STATUS`` write with bit 7 set, one core
edge after the write reaches the core. A set and a clear in the same cycle
leave it set, and a core reset clears it. It reaches ``STATUS`` bit 7
through its own two-stage synchronizer in the ring domain, the thirteenth
of the bridge's status synchronizers, and a ring reset clears that
synchronizer but not the flag.

``ID`` bits ``[7:4]`` carry the metal revision of the layout, 0 in releases
1.0 to 1.3 and 1 in release 1.4, so that software can tell revision A1 from
base A0 (*Metal revision A1*).

Arming
~~~~~~

At every line end, after a swap where one is pending, the engine arms. With
``has_patch`` set, arming

1. aborts any slope read burst still running,
2. clears every accumulator and sets the zone to 0,
3. reads the 16 words of zone 0 into the shadow pairs,
4. strobes the shadow pairs into the active pairs,
5. reads the 16 words of zone 1 into the shadow pairs.

A swap at once (rule 3 above) is followed by the same arming. Arming ends when
the last word of zone 1 is in the shadow pairs, at most 48 core cycles after
the line end or the swap (*Slope loading* gives the count). A line start
sampled 48 or more core cycles after the line end is weighted. A line that
starts while the engine arms is weighted by zero throughout and sets the
sticky flag ``arm_overlap``. So is every line that starts while ``has_patch``
is 0, without a flag. A weighted-by-zero line gives sums of zero, still with
``sum_out_valid``.

The line gap of 128 cycles leaves more than twice the arming time, so a host
that keeps the gap never sees ``arm_overlap`` after a line end. A swap at once
is the one arming that the host cannot place, because the ring cannot see
lines: the line that overlaps it runs at zero weight, which is what it would
have had without the commit.

Zone loads during a line
~~~~~~~~~~~~~~~~~~~~~~~~

In a weighted line the active pairs hold zone 0 at sample 0. When the depth
reaches a zone end ``E[z]``, the shadow pairs (already holding zone
``z + 1``) are strobed into the active pairs between the last step of sample
``E[z] - 1`` and the first step of sample ``E[z]``, and the read burst of
zone ``z + 2`` starts at once (none after zone 15 is strobed). A burst takes
at most 22 cycles and a valid zone lasts at least 32, so the shadow pairs are
always complete at the next strobe.

The line control finds the boundary in three registered steps. A copy of
the zone index, loaded from the index at every edge, selects the zone's end
from the active table. The selected end is registered, and its compare
with the depth (``depth + 1 == E[z]``) is registered in turn. The zone and
the depth change only at the edge that takes a phase-3 word from the input
register. The copy follows at the edge that takes the phase-0 word, the end
at the phase-1 word's and the compare at the phase-2 word's, in time for
the phase-3 word that strobes. The strobe keeps its cycle and the latency
stays 13 cycles. The copy (four flip-flops, release 2.0) stands beside the
table, so no path runs from the zone's own logic through the table's read
multiplexer.

Slope loading
~~~~~~~~~~~~~

A burst reads the 16 words of one zone from the active bank of every tile,
one word a cycle, element 0 first. Each word passes the SRAM's output
capture register and the slope feeder into the tile's slope input register,
and is written into the element's shadow pair one cycle later. From the
burst's first SRAM address to its last shadow write is at most 22 cycles. The
strobe of arming step 4 follows the last shadow write of zone 0 by at least
one cycle. So the arming takes at most 2 x 22 + 4 = 48 cycles.

Pipeline
--------

Cycles count from the rising edge of ``core_clk`` that samples a sample's
phase-0 word into the input register ``u_sample_in`` (edge 0). The stage
named in a row is the register loaded at that edge. Phase ``p`` words run the
same table ``p`` cycles later.

=====  =========================================  =============================================
Edge   Sample path                                Control and weight path
=====  =========================================  =============================================
0      input register ``u_sample_in`` (top)       valid and line start with the data
1      feeder 1 (top, in the tile's column)       tile control register (phase, valid, clear,
                                                  strobe), decoded from ``u_sample_in``
2      feeder 2 (top, below the tile)             accumulator step A; stage W0 (element select,
                                                  partial products, first carry-save level)
3      tile input register S0                     stage W1 (carry-save, add, weight register)
4      multiply stage S1 (partial products and
       carry-save levels)
5      multiply stage S2 (carry-propagate add
       and rounding, product register)
6      adder tree S3 (4:2 compressor, one add)
7-10   phase accumulator S4 (phase 3 at edge 10)
11     round and saturate S5, tile sum register
12     output collector (top, north band)
13     sum output register (top, at the pins)
=====  =========================================  =============================================

The latency from the input register to the sum output register is therefore
13 cycles, against the limit of 20, and it is the same in every engine and
every line. Seen at the ports, a phase-0 word sampled at edge ``k`` gives its
sum on ``sum_out_data`` with ``sum_out_valid`` right after edge ``k + 13``.

The weight of element ``e`` for sample ``n`` is formed from the accumulators
at edge 2 of the word that carries the sample, so it meets the sample in S1
at edge 4 with no other buffering. The accumulator step at edge 2 and the
weight's partial products at edge 2 both read the accumulator's old value.

Stage balance compares the arithmetic stages A, W0, W1 and S1 to S5, whose
worst setup slacks must lie within 1.5 ns of each other (DR-1). S0 is a plain
register and is not counted. Stage registers carry the stage name in their
instance name (``stage_w0``, ``stage_s1`` and so on) so that the stage-balance
script can group endpoints.

Tile interface
--------------

``tgc_tile`` is hardened once and placed four times. All of its inputs are
driven by registers of the top or, for the control inputs, by a short decode
of ``u_sample_in`` and the line control registers.

===================  =====  =====  ===========================================================
Port                 Dir    Bits   Function
===================  =====  =====  ===========================================================
``core_clk``         in     1      core clock, gated inside by the tile root clock gate
``core_rst_n``       in     1      reset, active low, from the top's reset synchronizer
``clock_enable``     in     1      enable of the tile root clock gate
``sample_data``      in     48     phase word of the four lanes, from feeder 2, into S0 at
                                   edge 3 (lane ``l`` in bits ``[12 l + 11 : 12 l]``)
``sample_valid``     in     1      the word is part of a line, into the control register at
                                   edge 1
``sample_phase``     in     2      its phase, with ``sample_valid``
``zone_clear``       in     1      clears every accumulator at edge 2 (wins over the step)
``zone_strobe``      in     1      copies every shadow pair into its active pair at edge 2
``slope_data``       in     32     slope pair, into the slope input register
``slope_element``    in     4      its element
``slope_valid``      in     1      writes the pair into that element's shadow pair one edge
                                   after the slope input register
``sum_data``         out    16     rounded and saturated sum (S5 register)
``sum_valid``        out    1      ``sum_data`` holds a new sum
``scan_enable``      in     1      scan shift
``scan_in``          in     4      scan chain inputs
``scan_out``         out    4      scan chain outputs
===================  =====  =====  ===========================================================

``zone_clear`` and ``zone_strobe`` travel with the control word of a phase
and act at that word's edge 2, whatever its valid. The top strobes with the
phase-3 word of sample ``E[z] - 1``, so phase-3 elements of that sample still
step with the old pair at the same edge. It holds ``zone_clear`` high with
every word of a line weighted by zero. It raises ``zone_strobe`` no earlier
than the cycle after the last ``slope_valid`` of a burst at the tile's pins.

``clock_enable`` must be high in every cycle that ends in an edge at which the
tile captures or changes anything: from the cycle in which ``u_sample_in``
holds a valid word until 16 cycles after the last one, and during arming and
slope bursts. It is low otherwise, so the tile's clock stops between lines.
``sum_valid`` is low while the tile is stopped, and ``sum_data`` holds.

Each element has its own clock gates for its accumulators, its active pair
and its shadow pair, so ``zone_strobe``, the phase selects and the shadow
write select drive 48 gate enables, not 1,700 flip-flop inputs. The tile has
one root clock gate (``tgc_clock_gate``) at its clock pin.

Clocks, resets and modes
------------------------

============  ==============================  ================  ============
Clock         Port                            Functional        Scan shift
============  ==============================  ================  ============
``core_clk``  ``core_clk``, south edge        7.2727 ns         40 ns
``ring_clk``  ``ring_clk``, west edge         40 ns, async      40 ns
============  ==============================  ================  ============

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_enable``
and ``scan_mode`` are 1. In ``func`` both are 0.

Each domain has an active-low reset pin (``core_rst_n``, ``ring_rst_n``).
Each pin is synchronized into its own domain by a two-stage synchronizer,
``tgc_reset_sync``, which asserts and releases the domain's reset on clock
edges, and which ``scan_mode`` bypasses. The same pin is also synchronized
into the other domain, where it clears that domain's half of the ring bridge.
Both clocks run whenever the engine is powered, so no reset has to act
without a clock.

Resets are taken synchronously because the SRAMs and the bridge must not see
a reset change their inputs between clock edges. An asynchronously cleared
address, write enable or held bridge payload can change inside an SRAM's hold
window (0.85 ns at the slow corner) or while the core samples the payload,
and write a wrong word that the host never repeats. With synchronous resets
every SRAM input register and the bridge payload change only at clock edges.
The SRAM input registers and the bridge payload have no reset at all. Their
enables are cleared by the synchronized reset in the same cycle as
everything else.

Reset lengths
~~~~~~~~~~~~~

Each reset pin must stay low for at least four ``ring_clk`` periods (160 ns).
The figure comes from the bridge, whose two halves must both be cleared
before either is released:

* A ring reset clears the core half at most three core cycles (22 ns) after
  the pin falls and holds it until two core cycles after the pin rises. The
  ring half is cleared at most three ring cycles (120 ns) after the fall. A
  pulse of 160 ns keeps the core half cleared until the ring half is.
* A core reset clears the ring half at most three ring cycles (120 ns) after
  the pin falls and releases it at the second ring edge after the rise, so a
  write for the core whose beat 3 is sampled at the first or second ring edge
  after the rise is dropped with ``transfer_lost``. The core half is cleared
  within three core cycles and stays cleared until two core cycles after the
  rise.

The same length clears the ring station (three ring edges), every tile
pipeline (three core edges) and the slope and arming sequencers. The pin may
rise for any time between two pulses. The domain then acts from the third
edge after the rise until the next fall takes hold, which may be no edge at
all.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core domain: line state, patch state, both zone
tables, sticky core flags, all pipeline valids and the core half of the
bridge. ``sum_out_valid`` goes low and ``sum_out_data`` to zero within three
core edges of the fall, and samples are ignored. The ring keeps running: the
station forwards and answers reads, and its status shows ``core_in_reset``.
Ring writes that arrive while the core is in reset are dropped and set
``transfer_lost``.

A ring reset alone clears the ring domain: the station, the ring-side flags,
the status synchronizers and the ring half of the bridge, and it sets
``ring_reset_seen``. The core keeps weighting lines with its active patch.
The station forwards nothing and decodes nothing until the first marked beat
that it samples after the reset.

A transfer across the bridge when either reset falls may or may not take
effect. The host repeats it after reading the status. Every transfer can be
repeated without harm: a slope or zone-table write writes the same value and
a commit names its bank. A flag clear is repeated only for the flags that the
status read still shows set, since a repeated clear would also erase an event
that came after the read.

After a reset pin rises, the domain leaves reset at the second rising edge of
its clock and acts on inputs from the third. A line start sampled at the
first or second edge after ``core_rst_n`` rises is ignored. The engine
accepts a line start sampled at the third edge or later.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan has separate chains for each domain, so no lockup latch is needed,
and no chain ends on a synchronizer's first stage. ``tgc_tile`` has four
chains. The engine has five: chains 0 to 3 run through chain ``c`` of tiles
0 to 3 in turn and then through the top's core registers, so that each
tile's ``scan_in`` pins are driven as the RTL wires them, and chain 4 holds
the ring domain. Clock gates (``tgc_clock_gate`` around ``sg13g2_slgcp_1``) take
``scan_enable`` on their test enable, so every gate is open while a chain
shifts and works as in function during capture.

Gates sit at three levels (four from release 1.2, with the top clock gate
below): one root gate per tile at its clock pin, pipeline
gates on wide registers that load only with valid data, and element gates in
the element bank.

Top clock gate
~~~~~~~~~~~~~~

From release 1.2 the top's core registers run on ``top_clock``, the output
of one more gate, ``u_top_gate`` in ``tgc_engine``, which stops them between
lines. Before 1.2 the top's register tree ran in every cycle and drew most
of the engine's power between lines (8.59 of 87.14 mW at the typical corner
in run S2, see *Power*). The gate takes ``core_clk`` ahead of every other
top gate, and its enable ``top_clock_enable`` comes from the line control.
``top_clock`` is ``core_clk`` through a gate, and the constraints define no
clock at the gate, so scan stitching, the crossings and the port budgets
see one core clock as before.

Only these stay on the free-running ``core_clk``:

* the four tiles, each behind its own root gate,
* the two reset synchronizers of the core domain,
* the core half of the ring bridge (request synchronizer, take, acknowledge
  and transfer registers),
* the input register's valid and line start (``u_sample_in_valid``,
  ``u_sample_in_line_start``), ``feeder1_valid`` and the input register's
  four data gates, whose enable is the ``sample_in_valid`` pin,
* ``top_idle``, one of the two registers that form the enable.

Everything else of the core domain at the top is behind the gate: both
feeders, the line control with its zone tables and flags, the four slope
fetch units with their SRAM input, capture and feeder registers and the
SRAMs' clock pins, and the sum output with ``sum_clipped``.

The gate may be closed at an edge only where no register behind it would
change at that edge (the gated domain is quiescent). The enable must
therefore be high in every cycle in which one of these holds:

=================================  =========================================================
Condition                          Covers
=================================  =========================================================
``u_sample_in_valid``              a word in the input register, so the feeders and the
                                   line control load it at edge 1 of its sample
``feeder1_valid``                  feeder 2 loading a word that the line control ignores
                                   (valid outside a line); within a line the tail covers it
``tail_count != 0``                16 cycles after the last word of a line, as for the tile
                                   enable: the collector, the sum output register, the fall
                                   of ``sum_out_valid`` and ``sum_clipped``'s set
``arming``                         arming and its two slope bursts, including their SRAM,
                                   capture and feeder stages, which end before arming does
``transfer_valid``                 a ring transfer reaching the core at edge T+1: flag
                                   writes, the judged zone write, ``slope_write`` and
                                   ``commit_command``
``transfer_tail != 0``             edges T+2 to T+4 after a transfer: the zone-table entry
                                   (T+2), its bank's validity (T+3) and
                                   ``commit_table_valid`` (T+4), the slope write's SRAM
                                   input registers and the macro write, the commit's
                                   judgement and swap
the core reset                     registers without a reset (the SRAM enables) are cleared
                                   by clock edges as in 1.1
=================================  =========================================================

``transfer_tail`` is a two-bit counter behind the gate, loaded with 3 by
``transfer_valid``, counting down to 0 and cleared by the core reset like
the line control's other state. Bursts during a line need no term of their
own. A burst starts only at a zone boundary of a weighted line, so a patch
is active and the line end arms, and arming outlasts any burst that it
aborts.

The gate takes its clock near the ``core_clk`` root, up to 3.5 ns before the
registers that hold these conditions, which lie up to 2.5 mm apart. So
the enable is formed from two registers only, placed beside the gate, and
``top_clock_enable`` is ``~top_idle | top_busy``:

* ``top_busy``, behind the gate, is loaded with the next state of
  ``(tail_count != 0) | arming | (transfer_tail != 0)`` and cleared by the
  core reset. It follows the three registers exactly, since it is loaded at
  the same edges.
* ``top_idle``, on the free-running clock, is loaded with
  ``~(sample_in_valid | u_sample_in_valid | transfer_take)`` and cleared by
  the core reset. After an edge it is low exactly where
  ``u_sample_in_valid`` or ``feeder1_valid`` is high or the bridge has
  just taken a transfer. While the core reset is low, it is low.

The take term is wider than ``transfer_valid``. A ring reset that reaches
the bridge's core half at the edge that takes a transfer loads the transfer
registers while it clears ``transfer_valid``. ``commit_table_valid``, which
follows the transfer data in every cycle, then changes at the next edge,
which the take term lets through. Any other extra edge finds the gated
domain quiescent and changes nothing.

Wake-up keeps every latency. The input register takes the first word of a
line at edge 0 on the free-running clock, and ``top_idle`` falls at the
same edge. The gate's latch takes the enable in the low phase before edge
1, so edge 1 reaches the feeders and the line control, as the tile's root
gate does with ``clock_enable``. A transfer reaches the line control, the
slope fetch and the sum output at the edge after the take, as before, since
that edge is the first that the gate passes.

A core reset clears every register that has a reset at once, as before,
since the flip-flops' reset pins act without a clock edge, while the
synchronized reset itself changes only at edges of the free-running
``core_clk``. ``top_idle`` is low while the synchronized reset is low, so
the gate is open and the SRAM enables are cleared within the same three
edges. A ring reset reaches the bridge and the ring domain, and the take
term covers its one effect behind the gate.

In scan shift ``scan_enable`` opens the gate like every other. In capture
the enable is computed by the function from the scanned ``top_idle`` and
``top_busy``, and in ``scan_mode`` the core reset pin clears ``top_idle``
through the synchronizer's bypass.

The gate's own delay adds to every top register, and in release 1.1 the
top's register tree was already the latest branch (4.346 ns at the slow
corner in run S4, against the cap of 4.6 ns). So the gate stands in the
first rows above the ``core_clk`` pin, the clock hook takes it off the tree
that the builder makes for the free-running sinks and puts it on the pin's
own net, and a ``sg13g2_buf_16`` beside it drives ``top_clock``. The top's
registers then arrive about 0.3 ns later than in 1.1, from the gate and
that buffer. The hook used to put 0.3 ns of delay at the root, ahead of
both the registers and the tiles, to bring the registers up to the tiles'
registers with 2.3 ns at the tile pins. With 2.0 ns at the tile pins that
delay is gone, so the latest register stays where it was. With the smaller
clock buffers of release 1.2 the latest register arrives at 3.581 ns at the
slow corner in run S8. The enable registers stand beside the gate, and the
engine's insertion check on the built tree decides each run.

The rule of quiescence is checked by a lockstep simulation of the engine
with its gate against the same engine with the gate held open. Both copies
are driven by every program of the testbench and by random traffic with
resets of either domain and both, and every register behind the gate,
every tile input, every SRAM input and the ports are compared in every core
cycle. It also fails whenever an SRAM has ``A_MEN`` high at an edge that the
gate stops (see *Sign-off*).

Units
-----

===========================  =====  ============================================================
Module                       Level  Function
===========================  =====  ============================================================
``tgc_engine``               top    engine top: four tiles, eight SRAMs and the top units, top
                                    clock gate ``u_top_gate`` (release 1.2)
``tgc_sample_input``         top    input register ``u_sample_in``, feeders 1 and 2 of each tile
``tgc_line_control``         top    phase, line start and end, framing, depth counter, zone
                                    tables, patch state and commit rules, arming, zone strobes,
                                    tile control and clock enables, top clock enable, core flags
``tgc_slope_fetch`` (x4)     top    one tile's SRAM pair, read sequencer, capture registers,
                                    slope feeder, ring writes into the free bank
``tgc_sram_256x32`` (x8)     top    wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``: BIST inputs
                                    tied off, ``A_DLY`` tied to 1, byte mask tied high
``tgc_sum_output``           top    output collector and sum output register, clip check and
                                    ``sum_clipped`` (release 1.1)
``tgc_ring_station``         top    ring domain: frame decode and forward, read data,
                                    ``RING_STATUS`` and ``ID``
``tgc_ring_bridge``          top    toggle handshake with held payload, status synchronizers
``tgc_sync``                 both   two-stage synchronizer
``tgc_reset_sync``           both   reset synchronizer with scan bypass
``tgc_clock_gate``           both   clock gate around ``sg13g2_slgcp_1``
``tgc_tile``                 tile   tile top, root clock gate
``tgc_element_bank``         tile   16 elements: accumulators, active and shadow pairs, element
                                    clock gates
``tgc_lane`` (x4)            tile   element select, weight multiply (W0, W1), sample multiply
                                    (S1, S2)
``tgc_subaperture_sum``      tile   adder tree S3, phase accumulator S4, round and saturate S5
``tgc_tile_control``         tile   control register, phase decode, enables, cloned selects
===========================  =====  ============================================================

Memories
--------

Each tile owns bank 0 and bank 1, one ``RM_IHPSG13_1P_256x32_c2_bm_bist``
each (118.78 x 416.64 um). Only the active bank is read, by the read
sequencer, and only a bank that is neither active nor pending is written, by
the ring, so the single port never sees a read and a write together. The
word address is ``16 zone + element``.

Read data leaves the macro 5.2 ns after its clock at the slow corner, so it
goes straight into a capture register placed at the macro's pins, with no
logic in between. The bank select follows the capture register. The SRAM's
address, data and enable inputs need up to 0.91 ns of hold at the slow corner
and about 0.35 ns at the fast corner (DR-2), so every driven SRAM input gets
hold repair at both corners, in the band that the macro's pins face. The byte
mask is tied high, since words are always written whole.

The SRAM input registers have no reset and change only at clock edges (see
*Clocks, resets and modes*). Between lines and bursts ``A_MEN`` is low, which
is most of the SRAMs' idle power.

Partitions and floorplan
------------------------

``tgc_tile`` is hardened once and placed four times. It routes Metal1 to
Metal5 and has its supply pins on Metal5. ``tgc_engine`` holds the four
tiles, the eight SRAMs and the top units, and routes up to TopMetal2.

::

  north: sum_out_data[16t+15:16t] above tile t, sum_out_valid
  +------------------------------------------------------------------------+
  | north band: upper SRAM pins and registers, output collector, sum output |
  | [upper SRAM MX]       | [upper SRAM MX]       | ...  (one column a tile)|
  |  halo, no pins between the two SRAMs                                   |
  | [lower SRAM R0]       | [lower SRAM R0]       | ...                    |
  | band M: lower SRAM pins and registers, slope feeder                    |
  | [ tile 0 ] 25 [ tile 1 ] 25 [ tile 2 ] 25 [ tile 3 ]                   |
  | south band: input register, feeders, line control                     |
  +------------------------------------------------------------------------+
  south: sample_in_data[48t+47:48t] below tile t, valid, line start, core_clk
  west: ring_*, scan_*

Data flows south to north. Each tile's sample slice enters below it and its
sum leaves above it, so the 192-bit bus never runs along the die. Both SRAMs
of a tile stand in its column. The lower one (R0) faces its pins south into
band M, toward the tile, and the upper one is mirrored (MX) and faces its
pins north into the north band (DR-11). The ring station sits at the west
edge. The tiles keep a 5 um halo and the SRAMs a 10 um halo, and the 25 um
channels between tiles carry wires only.

Each SRAM's address and enable registers are placed by the floorplan in
the three rows (11.34 um) just outside its halo, in front of its pins, each
as near its own pin's column as the rows allow, and global placement takes
them as fixed. The SRAM pins' slew limit (0.595 ns at the slow corner) is
then met by the register itself rather than by repair buffers on a long
net. The mask pins are tied, and the data registers and the capture
registers are left to placement. With the 32 write-data registers of every
SRAM held in band M, the write-data bus had to cross each column inside the
band, and global routing did not converge. Held in front of an upper SRAM,
the capture registers send 32 more nets down the gap into band M.

Tile pins follow the same flow. ``sample_*``, ``zone_*``, ``clock_enable``,
``core_clk`` and ``core_rst_n`` come from the south band and stand on the
south edge. ``sum_*`` leaves on the north edge under the gap west of the
SRAMs, and ``slope_*`` enters on the north edge under the lower SRAM's data
outputs, where the slope feeder stands in band M. ``scan_enable`` and
``scan_in`` stand on the west edge and ``scan_out`` on the east edge, so that
chain ``c`` crosses each 25 um channel straight into the next tile.

Sizes and margins
~~~~~~~~~~~~~~~~~

The first synthesis of the full-size RTL (``make tile-synth engine-synth``,
counted on the mapped netlist without buffers) gave:

===========  ===========  ============  ==========  ==========================
Level        Planned      Synthesized   Flip-flops  Cell area with scan (um2)
===========  ===========  ============  ==========  ==========================
tgc_tile     17,000       15,412        2,336       279,779
tgc_engine   10,000       6,318         2,322       200,734 (and 395,908 SRAM)
===========  ===========  ============  ==========  ==========================

The tile is 9% under the plan and the top 37% under it. The plan had
counted about 2,500 cells for each slope fetch, and the synthesized one has
about 300 besides its two SRAMs, since it holds only capture, feeder and
sequencer registers. The line control came out at 2,354 cells against 2,500.
The engine's planned size is therefore about 4 x 15,400 + 6,300 = 68,000
cells and eight SRAMs, not 78,000. Nothing was padded or cut, and the locked
cell ceilings (34,000 and 20,000) are not affected.

Placement adds tie cells (every flip-flop without a reset has a reset pin
that must be tied), buffers and resized cells, so the placed tile has 18,283
cells.

The outlines follow from the cell areas. The tile's core is the cell area
over 0.59, at the plan's aspect, which gives a core of 620.16 x 767.34 um and
a die of 629.76 x 782.46 um (the plan estimated 665 x 820 um). The engine's
core width is set by the row of tiles, 4 x 629.76 + 5 x 25 = 2,644 um. Its
core area is the tile footprints plus the top's cells and SRAMs over 0.53::

    4 x 492,762 + (200,734 + 395,908) / 0.53 = 3,097,000 um2
    height = 3,097,000 / 2,644 = 1,171.8 um

The first die was 2,664.48 x 1,194.48 um. The registered zone-table check
that came later added 2,300 um2 to the top, so the die is now
2,664.48 x 1,198.26 um (3.19 mm2) with a core of 2,644.32 x 1,175.58 um, a
ratio of 2.22 against the required 2.2. Utilization at the floorplan is 58.8% in the tile and 52.9% at
the top (counted outside the tile footprints), against 59% and 53%.

================================  =====================  ================================
Margin                            Budget                 Split
================================  =====================  ================================
latency                           20 cycles              13 used, 7 spare for stages
clock insertion                   4.6 ns                 2.0 ns to a tile's clock pin
                                                         (2.3 ns up to release 1.1),
                                                         2.0 ns inside the tile
static IR drop                    3% per rail            1.5% in a tile, 1.5% at the top
stage balance                     1.5 ns spread          placed tile: 1.44 ns
================================  =====================  ================================

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets are derived from the engine's timing and count from
the mean arrival of ``core_clk`` at the tile's registers. They are the
tile's own limits, not locked ones.

===================================================  =========  =========
Ports                                                Max        Min
===================================================  =========  =========
``sample_data``, ``slope_*``, ``scan_in``            2.5 ns     0 ns
``sample_valid``, ``sample_phase``, ``zone_*``       4.0 ns     0.5 ns
``clock_enable``, ``core_rst_n``, ``scan_enable``    3.5 ns     0 ns
every output                                         3.0 ns     0 ns
every port in scan shift                             10 ns      0 ns
===================================================  =========  =========

The sample word and the slope pair come straight from engine registers
(feeder 2 below the tile, the slope feeder in band M): 0.5 ns of
clock-to-output, at most 1.5 ns of buffered wire and 0.5 ns of skew between
engine and tile registers give 2.5 ns. The line controls are decoded once at
the centre of the south band and reach all four tiles up to 1.4 mm away.
Up to release 1.4 they had 3.5 ns (1.2 ns of register and decode, 1.8 ns of
wire and the skew). At 160 MHz the released layout took 3.53 ns from the
engine's register to tile 3's pin, and the tile spent 0.94 ns of it on a
hold buffer at the pin (run G1), so in release 2.0 the line controls get
4.0 ns on the engine's side, which leaves the tile 2.05 ns for its input
buffer, the phase decode and the select registers' setup, and a minimum of
0.5 ns (a register's clock-to-output at the fast corner and its decode), so
that the tile needs no hold buffer there. Where a short feeder needs more,
the engine's hold repair pads it against the tile's hold arcs. The clock
enable and the reset keep 3.5 ns, since the root gate's check sees the
tile's early clock. The
collector in the north band takes ``sum_*`` past the SRAM stack (up to
600 um, 1.2 ns buffered) with 0.3 ns of setup and the skew, so 3.0 ns of
output delay leaves the engine about 1 ns and the tile 4 ns after its
register. Every port is driven by a ``sg13g2_buf_4`` and sees 20 fF.

Power grid
----------

A tile has Metal1 rails and Metal4 and Metal5 stripes (2 um wide at a
37.8 um pitch). The Metal5 stripes are its supply pins. The engine has
TopMetal1 stripes (3 um at 75.6 um) and TopMetal2 stripes (4 um at 75.6 um),
which are the engine's supply pins and where the chip grid lands. Over each
tile the TopMetal1 stripes connect down to the tile's Metal5 pins. Over each
SRAM, Metal5 stripes (2 um at 20 um) cross its Metal4 pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and connect up to TopMetal1.

TopMetal2 stripes are kept at 4 um, under the 5 um width above which the
kit's TM2.bR spacing rule applies, and a project script measures that rule
on the GDS. The 3% static drop is shared as 1.5% in a tile and 1.5% at the
top, because the drops of the two levels add.

Power
-----

Power here is the standard-cell power of one engine at the typical corner,
from the routed netlists of both levels with sign-off's parasitics and the
built clock trees, with the activity of the testbench's ``workload`` run
replayed on those netlists (``make check-idle-power``). Full load is the
middle 500 samples of a throughput line and between lines is 2,800 cycles
while the ring writes. The SRAMs' own power is left out. Eight engines sit
under the array, so the 87 mW of an engine in releases 1.0 and 1.1 is about
0.7 W at the chip, and release 1.2 cuts it for the probe handle's heat
limit.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits the same figures by unit and by class. The
tables below are from run S4's release 1.1 layout, in mW. Register clock
is the registers' power with their data held (their clock pins and
leakage), and register data is the rest. The clock tree above the gates
runs from a level's clock root to its clock gates and to the registers that
no gate stops, and each unit's gates and the tree below them are its own.
The tile rows add up the four tiles, which draw 0.02 mW between lines.

============================  =========  ========  ==========  ======  ==========  ======  ======
Top, full load                reg clock  reg data  tree above   gates  tree below   logic   total
============================  =========  ========  ==========  ======  ==========  ======  ======
input register and feeders         2.61      2.99                0.09        4.09    0.76   10.54
slope fetch                        0.96      0.25                0.05        0.40    0.08    1.74
line control and zone tables       0.39      0.09                0.06                0.17    0.72
sum output                         0.16      0.24                0.03        0.55    0.10    1.08
ring bridge and station            0.15      0.07                            0.03    0.05    0.31
reset synchronizers, shared        0.03                                              0.01    0.04
core clock tree above gates                              6.12                                6.12
trunk to the tile root gates                             0.39                                0.39
ring clock tree                                          0.14                                0.14
total                              4.29      3.64        6.65    0.24        5.07    1.17   21.05
============================  =========  ========  ==========  ======  ==========  ======  ======

============================  =========  ========  ==========  ======  ==========  ======  ======
Top, between lines            reg clock  reg data  tree above   gates  tree below   logic   total
============================  =========  ========  ==========  ======  ==========  ======  ======
input register and feeders         0.02                          0.02                        0.04
slope fetch                        0.84      0.04                0.04        0.01    0.03    0.98
line control and zone tables       0.43      0.06                0.06                        0.56
sum output                         0.02                          0.01                        0.03
ring bridge and station            0.15      0.07                            0.03    0.05    0.30
reset synchronizers, shared        0.03                                              0.01    0.04
core clock tree above gates                              6.12                                6.12
trunk to the tile root gates                             0.39                                0.39
ring clock tree                                          0.14                                0.14
total                              1.48      0.17        6.65    0.14        0.04    0.10    8.59
============================  =========  ========  ==========  ======  ==========  ======  ======

=============================  =========  ========  ==========  ======  ==========  ======  ======
Four tiles, full load          reg clock  reg data  tree above   gates  tree below   logic   total
=============================  =========  ========  ==========  ======  ==========  ======  ======
element bank                        4.14      2.65                0.62        2.70    1.55   11.66
lane weight multiply (W0, W1)       4.20      3.20                0.19        3.79    7.51   18.89
lane sample multiply (S0-S2)        5.30      5.67                0.19        3.54    9.07   23.78
adder tree, phase accumulator       0.90      1.13                0.07        0.78    1.85    4.72
tile control                        0.83      0.77                                    0.37    1.97
root gate, shared clock tree                              5.08    0.03                        5.11
total                              15.36     13.42        5.08    1.12       10.80   20.35   66.14
=============================  =========  ========  ==========  ======  ==========  ======  ======

Between lines nearly all of the 8.59 mW is the top's core clock tree above
its gates (6.12 mW, 160 ``sg13g2_buf_16`` among them), which runs in every
cycle, and the clock pins of the top registers that no gate stops. At full
load the clock trees of both levels draw 27.6 mW (tile 17.0, top 11.7 with
the trunk), most of it the buffers' own power: every tile clock buffer is a
``sg13g2_buf_8`` and nearly every top clock buffer a ``sg13g2_buf_16``,
while a leaf drives at most eight clock pins.

Changes of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The table gives these changes, each with the saving it predicts at most.
Each is measured on its own layout in a run record.

==============================================  ====================  ====================
Change                                          Full load             Between lines
==============================================  ====================  ====================
top clock gate (*Top clock gate*)               none                  up to 6.4 mW
smaller buffers in the top's clock tree         part of 11.7 mW       part of what is left
smaller buffers in the tile's tree below its    part of 12.1 mW       none
root gate (buffers and wire)
sizing recovery on paths with slack             up to 2.9 mW, about   none
                                                a third of it likely
==============================================  ====================  ====================

These were looked at and not taken:

* Gates on the top registers that load only during slope bursts, zone
  loads, commits and ring writes save at most 1.0 mW at full load (bursts
  take 9% of its cycles). Between lines the top clock gate stops them. It
  stays in reserve for the full-load target.
* Operand isolation in the lanes finds nothing to isolate at full load,
  where every stage loads a valid word in every cycle, and between lines the
  lanes are stopped already. Swapping the multiplies' operands would change
  the partial products of every stage and the stage balance, so it is left
  for a respin that can afford a new stage balance.
* The slope feeder's wire (37,356 um in 1.0) switches only during bursts,
  about 9% of the cycles at full load, and its nets draw some 0.03 mW.
  Moving the feeder saves nothing measurable.

Targets
~~~~~~~

The targets hold one engine at the typical corner, with the same workload
windows and method as ``make check-idle-power``. Full load must drop by
5.2 mW, 6% of 1.0's 87.14 mW, to at most 82.0 mW, since the tree changes
alone are expected to save that much. Between lines must halve, to at most
4.3 mW, which the top clock gate alone reaches with room. Every other
target of this specification stays as it is, with the engine's outline,
pins and pin order as in 1.0, so the chip floorplan does not change. The
project's power check fails when either figure is missed and reports the
slow and fast corners beside the typical one.

In run S8 the release 1.2 engine draws 76.30 mW at full load and 2.31 mW
between lines at the typical corner (63.13 and 1.99 mW slow, 93.33 and
2.79 mW fast). The tiles' clock trees after their root gates went from
17.0 to 11.2 mW at full load and the top's trees from 11.2 to 6.4 mW, while
registers and logic stayed where they were; between lines the top's core
clock tree went from 6.12 to 1.02 mW (``runs/S8_clean_signoff.rst``).

Spare cells
-----------

Up to release 1.2 neither level has spare cells, so every change after
tape-out needs new base masks. From release 1.3 both levels carry groups of
spare cells, so that a later fix can be made in the metal and via layers
alone. Function, interface, latency and every other target stay as in
release 1.2.

The group
~~~~~~~~~

Each group is the same mix of kit cells, chosen for what a late fix
usually needs: a gate or two in a cone, a polarity change, a buffer on a
long or heavily loaded net, a register and a clock gate.

=====================  =====  ======================================================
Cell                   Count  Use in a fix
=====================  =====  ======================================================
``sg13g2_inv_1``       2      polarity, or a pair as a buffer
``sg13g2_nand2_1``     1      two-input gating
``sg13g2_nor2_1``      1      two-input gating
``sg13g2_a21oi_1``     1      AND-OR term
``sg13g2_o21ai_1``     1      OR-AND term
``sg13g2_mux2_1``      1      select, or a hold path
``sg13g2_xor2_1``      1      compare, parity
``sg13g2_xnor2_1``     1      compare, parity
``sg13g2_buf_2``       1      short net, hold
``sg13g2_buf_8``       1      long net, or a net at the fanout limit
``sg13g2_sdfrbpq_1``   1      the design's only register kind, scan and reset
``sg13g2_slgcp_1``     1      the design's clock gate
``sg13g2_tielo``       2      ties of the group's spare inputs
=====================  =====  ======================================================

A group has 13 spares and two tie cells in four rows, 18.72 x 15.12 um,
with 232.2 um2 of cells. Every spare input is tied low through one of the
group's own tie cells (13 and 16 loads, under the fanout limit of 24), and
every spare output is left open, so a metal change can free any pin from
its tie and connect it. A spare register has its clock, data, scan input,
scan enable and reset all tied low. With its reset held active it keeps a
known 0, draws no clock power and toggles nothing, so the four-state check
sees it known after reset. It is on no scan chain. The scan checks leave
out a spare register whose scan input is still on its group's tie net, and
the flow check accepts unclocked registers only when they are spares with
their clock on a tie net.

On a clock leaf instead, each spare register would cost about 1.9 uW at
full load (the top's register clock power of run S4 over its registers),
and between lines too on an ungated leaf, about 0.25 mW an engine for its
133 spare registers. It would also join the tree's balancing and the hold
repair. A fix that uses a spare register must therefore route a clock leaf,
a reset and, for test coverage, a scan connection to it in the same metal
change.

Every instance and net of a group is named ``spare_g<NN>_...`` (the spares
``spare_g<NN>_<kind>_<k>``, the ties ``spare_g<NN>_tie0`` and ``_tie1`` on
``spare_g<NN>_lo0`` and ``_lo1``), the one prefix by which sign-off's
failure lines, the project's checks and the metal-only stage tell them
apart.

Placement
~~~~~~~~~

Every standard cell of a level must lie within 150 um (Manhattan, centre to
centre) of a free spare of each kind. The groups are placed at the end of
the floorplan stage, FIRM, before global placement and the clock tree, so
no design cell is moved by them later. All spares but the registers are
dont_touch, so that buffer removal and repair leave them alone. A dont_touch
register stops the clock tree builder, and no step of the flow removes a
register. Groups stand only in rows, never in the channels between tiles,
which have none.

The tile's groups stand on a staggered grid: centres 130 um apart in y and
260 um apart in x, every other line shifted by 130 um, which puts every
point of the core within 130 um of a group's centre. At the engine the rows
form thin bands round the tiles and SRAM stacks, where such a grid put 43
groups in the rows and needed 30 more, 1.5% of the core. There the groups
are placed by a cover instead, which sweeps each band from west to east and
puts the next group where it reaches the most row sites still out of reach.
Both levels then measure the reach of each kind from every row site, every
5 um, and keep it within 147 um.

Two strips of the engine's rows get no group. The rows east of the last
SRAM stack are 15 um wide, narrower than a group, and those beside the tile
row at both die edges are 20 um wide and up to 780 um long. Both are now
blocked for placement, the strips beside the tile row except for 100 um at
each end, which the band groups reach. Run S8 had 300 cells there, mostly
the last slope fetch's capture registers and multiplexers near its SRAMs,
and global placement puts them in band M instead.

Trial placements on the floorplans of run S8 gave:

==========  ======  =====  =========  =================  =============  ==============
Level       Groups  Cells  Area, um2  Share of the core  Reach, um       At floorplan
==========  ======  =====  =========  =================  =============  ==============
tgc_tile    21      315    4,877      1.02%              138.1          58.8 -> 59.8%
tgc_engine  49      735    11,380     1.00%              145.9          52.9 -> 53.9%
==========  ======  =====  =========  =================  =============  ==============

Run S13 placed the same groups, and on its final databases every cell lies
within 136.4 um (tile) and 146.4 um (engine) of a free spare of each kind.
The spares draw 0.42 uW of an engine's power, their leakage, since nothing
in them switches. The engine's share is of its core outside the tile
footprints, as its utilization is counted. Each level stays inside the floorplan check's one
point of its target (59% and 53%), and the tile's outline, fixed by its
area goal, does not grow.

A project check (``make check-spares``) measures the reach on the placed
and the final database of each level: for each kind, the largest distance
from a design cell to the nearest free spare of that kind, which must not
exceed 150 um. It writes each level's table of spares (instance, kind,
place), which the integration notes include.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix is a gate-level patch: new gates of the spare kinds, their nets, and
existing input pins moved to other nets. The metal-only stage
(``flow/lib/metal_eco.tcl``, ``make metal-eco``) maps each new gate onto the
free spare of its kind nearest to the pins it connects, within 150 um, and
stops with a message, writing nothing, where no free spare within reach
offers the kind. It frees the spare's inputs from the tie net, connects its
pins and routes only the nets that gained or lost a pin, the tie net
included, so that no old wire stays on a freed pin. It adds, moves, removes
and resizes no cell, fill included, and it checks that itself.

The detailed router, run again on a routed level, also rewires neighbours
of what it routes. A detailed route of the released tile with no change at
all moved 237 nets. The stage therefore routes in a session of its own on a
DEF of the changed level, in which every net it did not touch is a special
net whose wires are fixed, and copies only the touched nets' new wires
back. Every other wire stays as released, bit for bit.

A change may use the layers below, and the sign-off configuration of a
change holds the rest whole with the base layers:

==========  ========================================  ====================================
Level       Routed by the change                      Held whole
==========  ========================================  ====================================
tgc_tile    Metal2 to Metal4, Via1 to Via3, and the   Metal5 and Via4 (supply pins)
            pins' Metal1
tgc_engine  Metal2 to TopMetal1, Via1 to TopVia1,     TopMetal2 and TopVia2 (supply
            and the pins' Metal1                      pins)
==========  ========================================  ====================================

The spares' pins are on Metal1 and the signal routing starts on Metal2, so
a reconnection needs an access point on the pin and room on Metal2 and
Metal3 above the group. The groups are placed before the design, the
placer packs design cells round them at its own density, and no tracks are
reserved near a group.

The trial on the 1.3 engine (``runs/M1_engine_metal_trial.rst``) put a
spare ``sg13g2_buf_8`` on the worst setup path, behind the far loads of a
register's output, and took that path from +0.335 to +0.546 ns with no cell
added, moved, removed or resized and 3 nets rerouted. It showed three
things. Reach is not the whole story: the spare nearest the pins' centroid
left a 330 um branch whose gates broke the Metal3 antenna ratio, which no
jumper mended, and the spare next to the driver, 99 um away, routed clean.
A patch can therefore name the instance to map next to (``near=``), and a
long new branch needs a diode on its net already. Pin access on the group's
Metal1 pins and room on Metal2 to Metal4 were no limit for three nets, and
the router met the held wires with no violation left. The released engine
routes some signal nets on TopMetal1, so a change to such a net changes
that layer too, and only TopMetal2, with the supply pins, is held.

Speed grade 160 MHz
-------------------

Release 2.0 is a new base layout of the engine that also closes at 160 MHz
(6.25 ns), so that a front end sampling at 40 MS/s can run it at four core
cycles a sample. The same layout is signed off at both grades: as
``tgc_tile`` and ``tgc_engine`` at 137.5 MHz with the limits of 1.x, and as
``tgc_tile_160`` and ``tgc_engine_160`` at 160 MHz with limits that differ
only in the functional period. The function, the ports, the register map,
``ID`` (``0x0000_5410 + ring_station_id``), the arithmetic and the latency of
13 cycles are those of release 1.4, and the engine's outline, pins and pin
order are those of 1.x, so 2.0 takes 1.x's place in the ASIC with new
timing views only. The tile keeps its outline; its pins may move.

==========================================  ======================  ======================
Target                                      137.5 MHz               160 MHz
==========================================  ======================  ======================
``core_clk`` in ``func``                    7.2727 ns               6.25 ns
``core_clk`` in ``shift``, ``ring_clk``     40 ns                   40 ns
throughput (element-samples a second)       2.2 G                   2.56 G
power at full load, typical corner          82.0 mW                 95.4 mW
power between lines, typical corner         4.3 mW                  4.3 mW
between lines against full load             15%                     15%
==========================================  ======================  ======================

Uncertainty, OCV, corners, the port budgets in nanoseconds, latency, stage
balance, fanout, insertion, IR drop, utilization, outline, channels and
layers are the same at both grades. The port budgets stay in nanoseconds
because the front end's and the serializer's own timing sets them.

The full-load budget at 160 MHz keeps the energy of an element-sample:
82.0 mW at 137.5 MHz is 37.3 pJ for each of the 2.2 G element-samples a
second, and 2.56 G element-samples at 37.3 pJ are 95.4 mW
(82.0 x 160 / 137.5). Between lines the engine stops its own clocks, so the
4.3 mW of the trees above the gates and the input register barely depends
on the core clock and stays as it is. Release 1.3 drew 76.25 mW at full
load at 137.5 MHz, about 88.7 mW at 160 MHz before any upsizing, and the
same layout must still stay within 82.0 mW at 137.5 MHz, so the speed-up
can add only about 7% of dynamic power.

Every period comes from the grade. The constraints of each level and mode
read the period from a grade file (``constraints/grade_137p5.sdc`` or
``constraints/grade_160.sdc``) read before them, and so do the crossing
bounds, which are one core period. The testbench's cases place ring events
in nanoseconds, so they are generated for each period under their own names
(``workload`` and ``workload_160``, and so on), and the 160 MHz
configurations run the testbench and the power workload at 6.25 ns.

At 6.25 ns a register-to-register path has 6.05 ns after the uncertainty,
less OCV. Run G1 timed the routed 1.3 layouts against 6.25 ns before any
RTL changed and found 70 failing endpoints in five classes (``runs/``), and
each change of release 2.0 comes from that list:

* Zone-table writes (-0.687 ns): the judged zone write is registered and
  the held address decoded a cycle later (*Zone loads during a line*). A
  bridge transfer takes three ring cycles, so the write landing one core
  cycle later is not visible at the ports, while the judgement against a
  swap in the same cycle keeps its cycle.
* Depth compare (-0.477 ns): the next zone end is compared a cycle ahead,
  and the strobe keeps its cycle.
* Input clock gates (-0.440 ns): ``sample_in_valid`` arrives 2.9 ns after
  the registers' mean clock, and the gates hung 2.1 ns earlier on the tree
  than the registers they gate. The delay that balances those registers now
  stands ahead of each gate.
* The tiles' line-control inputs (-0.378 ns): the budget between the
  engine's feeder and the tile moves (*Tile port budgets*), and the tile
  loses the hold buffer at those pins.
* ``bank_valid`` (-0.141 ns): a weak gate in the commit's zone-end check,
  left to sizing.

No SRAM read path failed in G1, since the 1.3 capture registers hang later
on the tree than the macro's clock. Release 2.0 holds every capture
register at its ``A_DOUT`` pin with nothing else on the net, and the upper
SRAM's captured bus crosses its column on the upper layers to the slope
feeder in band M. No logic moves between the tile's arithmetic stages,
which kept 1.8 to 3.4 ns of slack at 137.5 MHz.

The outlines are fixed. At the floorplan, 1.3 stood at 59.8% in the tile
and 53.9% at the top with the spares, against the floorplan check's window
of one point around 59% and 53%. That leaves about 960 um2 in the tile and
1,140 um2 at the top, about 15 scan flip-flops each, and folding 1.4 in
took about half of the top's share (555 um2 of synthesized area). The
zone-write and zone-end changes add 10 flip-flops but read the zone table
through an AND-OR of decoded entries instead of a tree of multiplexers, so
the top's synthesized area came out 685 um2 smaller than the fold alone,
130 um2 below 1.3's (554,304 against 554,434 um2). The tile's logic is
1.3's, and its new port budgets change no cell of the synthesis (246,951
um2). At the floorplans of the 2.0 development runs T19 and E35 the tile stands at
59.8% and the top at 53.8%, both inside their windows.

Metal revision A1
-----------------

Release 1.4 is the first metal revision of release 1.3 (revision A1 of base
A0). It adds ``no_patch_line`` (*Lines without a patch*) and the revision
field of ``ID``, and it changes only the metal and via layers of the
engine, on the spares that 1.3 placed. The tile, both levels' base layers,
the engine's ports, pins, pin order and outline, the latency and every
target stay as in 1.3. As for release 1.1, the 1.3 RTL, testbench and model
stay as they are, so that ``make`` rebuilds 1.3, and the 1.4 changes of
RTL, testbench and model are patches in ``eco/`` that make applies to a
copy.

The change is written as a gate-level patch against the 1.3 engine's final
netlist, in the metal-only stage's format (*Metal-only changes*). It needs
four registers, all spare ``sg13g2_sdfrbpq_1``:

==========================  ==========  ==================================================
Register                    Clock       Function
==========================  ==========  ==================================================
flag                        top clock   ``no_patch_line`` in the line control
first stage                 ring clock  its synchronizer, fed from the flag alone
second stage                ring clock  the synchronized flag, ``STATUS`` bit 7
read register, bit 7        ring clock  bit 7 of the read data that beat 3 sends
==========================  ==========  ==================================================

In 1.3 ``STATUS`` bit 7 is a constant 0, so synthesis removed bit 7 of the
station's read register (loaded at beat 2, sent at beat 3). Without a new
register the bit would leave one ring cycle late and the equivalence check
would fail. The next state of ``ring_out_data[7]`` only gains a term, since
in 1.3 the read's beat 3 sends 0 in that bit, and likewise bit 4 of the
read register gains the ``ID`` term.

A metal change cannot add an antenna diode, so a long new wire is cut by
spare buffers about 250 um apart, which keeps each piece's antenna ratio
and slew low. The review expected the flag in the line control and its
first synchronizer stage by the station over 1 mm apart. In the 1.3 layout
both units sit at the west edge, and the flag's spare (group 8) and the
first stage's (group 2) are 228 um apart, so that wire needs no repeater.

Each new register takes a clock leaf with room under the clock fanout
limit of 8, below a gate whose enable covers every cycle in which the
register can change. The flag changes only at a line start word or a
``STATUS`` write reaching the core, and the top clock gate's enable covers
both (``u_sample_in_valid`` and ``transfer_valid`` in *Top clock gate*),
so it takes a leaf of the line control behind that gate. The lockstep of
the top clock gate on the 1.4 RTL shows it. The ring registers take ring
clock leaves. In 1.3 the station's read register is a plain register with
a load enable on free ring leaves, so bit 7 does the same:

=====================  ==================================  =====  ==================================
Register               Clock leaf                          Sinks  Scan chain, between
=====================  ==================================  =====  ==================================
flag                   ``u_line_control/leaf_buffer_156``  4 - 5  0: commit_pending, pending_bank
first stage            ``clknet_4_5__leaf_ring_clk``       7 - 8  4: first_stage[4], first_stage[5]
second stage           ``clknet_4_12__leaf_ring_clk``      7 - 8  4: frame_address[3], [5]
read register, bit 7   ``clknet_4_3__leaf_ring_clk``       7 - 8  4: read_data_low[12], [1]
=====================  ==================================  =====  ==================================

Each takes the scan enable and reset nets of its neighbours with room
under the fanout limit, and each joins its chain between two registers of
its own leaf, so that no scan hop crosses a clock skew.

No delay cell can be added, and the engine's worst hold slack in 1.3
(+0.022 ns) starts at the register that drives the clear. Scan links and
the clear's tap are therefore chosen for hold, and a path under 50 ps on
the placed patch gets a spare ``sg13g2_buf_2`` or an inverter pair before
routing. The flag joins a core chain and the three ring registers join
chain 4, which grows from 150 to 153 registers, each with ``scan_enable``
on its test enable. The read register's reset is held inactive by a spare
inverter on its group's low tie, as the register it joins has no reset.
On the routed A1 layout every path into or out of a new register, and
every path to a moved pin, holds by +0.20 ns or more at the fast corner,
so no spare went into a hold path.

The spares keep their own names, so the revision's sign-off configuration
names the flag's spare register in its crossing list. It freezes the 1.3
engine's ports, pins, pin order, outline and base layers, holds the supply
pin layers whole as trial M1 did, and requires no cell added, moved,
removed or resized. A project check compares the 1.3 and 1.4 GDS layer by
layer, lists the masks that change and fails if any layer below Metal1
differs.

The routing session holds the released wires at their drawn size. Held
wider by the spacing of their clock rule, the transfer clock's trunk beside
spare group 8 left seven conflicts that the router did not clear, so A1
gives up the clock rule's double spacing where a new wire passes a trunk
(13 places, 0.21 to 0.32 um against 0.42 um). The kit's own spacing holds
everywhere. Two released nets whose wires blocked a touched net's pin are
routed again with the touched nets (the patch's ``reroute`` statements).

Release 1.1 engineering change
------------------------------

Release 1.1 adds ``sum_clipped`` (see *Clipped output words*) to the
released engine as an engineering change on its final database, the way a
block that has gone to chip integration takes a late change. The 1.0 RTL,
testbench, model and flow scripts stay as they are, so ``make signoff``
still builds the 1.0 databases of both levels. The RTL, model and
testbench changes are patches in ``eco/``, which make applies to a copy in
``build/eco1/src``, and the tile does not change.

The change is written once more against the 1.0 netlist, as a small module
whose ports are 1.0 nets: the four tiles' clip checks on the output
register, the flag with its clear, the twelfth status synchronizer, and
the station's bit 13 with its term in the next state of
``ring_out_data[13]``. In 1.0 that bit of a read's beat 3 was always zero,
so the old next state only gains a term, and the equivalence check proves
the result against a synthesis of the patched RTL. Synthesis maps the
module to 76 cells, each tile's clip check on its own so that one wire a
tile crosses the die. The ECO script ties each port to the net of the 1.0
register that drives it, places every new cell at the middle of what it
connects to, and legalises the new cells into the rows with every 1.0 cell
locked, after the fillers are taken out. The new registers are scan
flip-flops. The flag takes the clock leaf of ``sum_out_valid``, whose
insertion matches the output register that launches into it, the ring
registers take the nearest ring clock leaves with room under the clock
fanout limit of 8, and each new register is linked into the chain of its
domain beside the register that came before it. A 1.0 net that the new
loads would take over 8 hands them to a tap buffer. Long new wires are
buffered and new paths sized with every 1.0 cell held, and only the new
nets and the 1.0 nets that gained or lost a pin are routed again.

From release 1.2 the patches are part of the sources, and the ECO's
scripts and configuration stay at the release 1.1 commit, which still
builds it (*Releases*).

Its sign-off configuration includes the same locked limits, compares the
netlist with the patched RTL and its synthesis, and freezes the 1.0
engine's ports, pin shapes and order, outline and placement. Its own goals
follow from the patch: no 1.0 cell moved, removed or resized, at most 101
cells added (76 mapped, 17 buffers at one per 250 um on the wires from the
clip checks of tiles 1 to 3 to the flag, which span about 845, 1,500 and
2,155 um, and two more for each of the four registers, for a fanout tap
on a full reset, scan enable or data net or a delay cell on its scan
input),
and at most 408 nets rerouted (the 101 cells' nets and the 103 1.0 nets
that the logic reads, twice over, since the detailed router also moves
about one neighbouring wire for each net it routes).

Sign-off
--------

The levels are ``tgc_tile`` and ``tgc_engine``, each with its configuration
in ``signoff/``, which includes the locked limits of its name. The tile is
tested in place by the engine's testbench, which prints
``FIGURE element_samples_per_cycle`` from its sustained workload and
``FIGURE latency_cycles`` from every run. The project's own scripts cover
what ``signoff`` does not measure: stage balance, clock insertion delay
through the hierarchy, flat timing, fanout after placement with the list of
clones, idle power, utilization, channels and aspect, TM2.bR spacing, the
scan shift through every chain and the four-state reset simulation. From
release 1.2 they also cover the power targets of *Power* and the lockstep
of the top clock gate (*Top clock gate*), and from release 1.3 the reach of
the spare cells (*Spare cells*).
