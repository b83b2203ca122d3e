Geyserite-TGC interface
=======================

The engine ``tgc_engine`` has a sample input port on its south edge, a sum
output port on its north edge, and a register ring port with the test pins on
its west edge. Function, arithmetic and timing inside the engine are in
*Geyserite-TGC engine specification*. This document gives everything that is
seen at the ports and in the registers.

Ports
-----

================================  =====  =====  =========  ==========================================
Port                              Dir    Bits   Clock      Function
================================  =====  =====  =========  ==========================================
``core_clk``                      in     1      clock      core clock, 137.5 MHz
``core_rst_n``                    in     1      async      core reset, active low
``sample_in_data``                in     192    core_clk   16 samples of one phase
``sample_in_valid``               in     1      core_clk   the cycle belongs to a line
``sample_in_line_start``          in     1      core_clk   first cycle of a line (phase 0, depth 0)
``sum_out_data``                  out    64     core_clk   four tile sums
``sum_out_valid``                 out    1      core_clk   ``sum_out_data`` holds a new sample
``ring_clk``                      in     1      clock      ring clock, 25 MHz, asynchronous
``ring_rst_n``                    in     1      async      ring reset, active low
``ring_in_data``                  in     16     ring_clk   beat from the previous station
``ring_in_valid``                 in     1      ring_clk   ``ring_in_data`` holds a beat
``ring_in_start``                 in     1      ring_clk   the beat is a frame header
``ring_out_data``                 out    16     ring_clk   beat to the next station
``ring_out_valid``                out    1      ring_clk   ``ring_out_data`` holds a beat
``ring_out_start``                out    1      ring_clk   the beat is a frame header
``ring_station_id``               in     3      static     this engine's station number (strap)
``scan_enable``                   in     1      static     scan shift
``scan_mode``                     in     1      static     test mode, bypasses the reset synchronizers
``scan_in``                       in     5      scan       chain inputs (0 to 3 core, 4 ring)
``scan_out``                      out    5      scan       chain outputs
================================  =====  =====  =========  ==========================================

In functional use ``scan_enable`` and ``scan_mode`` are 0 and ``scan_in`` is
ignored. ``ring_station_id`` must not change while ``ring_rst_n`` is high.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean arrival of ``core_clk`` (or ``ring_clk``)
at the engine's registers, at each corner. The neighbours (the ADC front end
and the cable serializer) are clocked from the same tree level with matched
insertion, which is why the engine's insertion delay is capped at 4.6 ns.

===================================  ===========  ========  ========
Ports                                Clock        Input     Output
===================================  ===========  ========  ========
``sample_in_*``                      core_clk     2.9 ns
``sum_out_*``                        core_clk               3.3 ns
``ring_*``                           ring_clk     16 ns     16 ns
every port in scan shift             both         10 ns     10 ns
===================================  ===========  ========  ========

Every input is driven by a ``sg13g2_buf_4`` and every output sees 20 fF.

Samples and sums
----------------

A line is a run of consecutive ``core_clk`` cycles with ``sample_in_valid``
high whose first cycle has ``sample_in_line_start`` high. Its cycles carry
phases 0, 1, 2, 3, 0 ... and every phase-0 cycle begins a new sample. The
word layout and the arithmetic are in the specification.

============================================  =================================================
Case                                          Outcome
============================================  =================================================
complete sample period                        one output word, 13 cycles after its phase-0 word
valid falls in phase 1, 2 or 3                the line ends, no word for the cut sample,
                                              ``frame_error`` set
line start inside a line                      ignored, ``frame_error`` set
valid without a line                          ignored
line start less than 128 cycles after a       the line runs; if it starts while the engine
line end                                      arms, it is weighted by zero and sets
                                              ``arm_overlap``
line start while no patch is active           weighted by zero, no flag
sample port while the core is in reset        ignored; ``sum_out_valid`` low, ``sum_out_data``
                                              zero
============================================  =================================================

Output word ``sum_out_data`` holds its value between words. It is zero after
a core reset until the first word.

Ring frames
-----------

The ring is a chain of stations, one per engine, at 25 MHz. A frame has four
beats of 16 bits on consecutive cycles: header, address, data high and data
low. ``ring_in_start`` marks the header.

===========  ===========  ==========================================================
Beat         Bits         Content
===========  ===========  ==========================================================
0 header     ``[15:14]``  operation: 1 write, 2 read; 0 and 3 are forwarded only
             ``[13:3]``   zero
             ``[2:0]``    station number
1 address    ``[15:0]``   register address (see *Address map*)
2 data high  ``[15:0]``   data ``[31:16]``
3 data low   ``[15:0]``   data ``[15:0]``
===========  ===========  ==========================================================

A station forwards every beat one ``ring_clk`` cycle later: each rising edge
copies ``ring_in_data``, ``ring_in_valid`` and ``ring_in_start`` to the
outputs. The exceptions are:

* A read whose header names this station: the station replaces beats 2 and 3
  with the read data of the address in beat 1, as it stands when beat 2 is
  forwarded. Valid and start are forwarded unchanged.
* After a ring reset, the station forwards nothing (all ring outputs zero)
  and decodes nothing until it samples a beat with ``ring_in_valid`` and
  ``ring_in_start`` high. It forwards that beat and everything after it. A
  downstream station therefore never sees the tail of a frame whose header
  it did not get.
* While in reset, all ring outputs are zero.

The station counts beats from each marked beat. A frame is cut when a cycle
without valid, or a new marked beat, comes before beat 3. A cut frame does
nothing in this station, sets ``frame_cut`` if it was a read or write that
named this station, and is forwarded as it came, except that a read of this
station cut after beat 2 has already sent its read data in beat 2. An unmarked
valid beat outside a frame is forwarded and ignored. A write acts when its
beat 3 is sampled. Frames may run back to back.

Address map
-----------

Addresses with bit 15 clear reach the slope SRAMs. Those with bit 15 set
reach registers.

==========================  =====  ==============================================================
Address                     Acc.   Content
==========================  =====  ==============================================================
``0x0000 + 1024 b``         W      slope word ``w`` (``16 zone + element``) of bank ``b`` in
``+ 256 t + w``                    tile ``t``: data ``[31:16]`` gain slope, ``[15:0]``
                                   apodization slope
``0x8000 + 16 b + z``       W      zone end ``E[z]`` of bank ``b`` (``z`` 0 to 14), data
                                   ``[15:0]``; the other bits are ignored
``0x8020``                  W      ``COMMIT``: data ``[0]`` is the bank to activate; the other
                                   bits are ignored
``0x8030``                  R/W1C  ``STATUS`` (core state, through synchronizers); a write
                                   clears the core flags whose bits are 1
``0x8031``                  R/W1C  ``RING_STATUS`` (ring side); a write clears the flags
                                   whose bits are 1
``0x8032``                  R      ``ID``: ``0x0000_5400 + 16 r + ring_station_id``, with the
                                   metal revision ``r`` in bits ``[7:4]``
==========================  =====  ==============================================================

Bits 14 to 11 of a slope address are ignored. Writes to any other address,
and zone-table writes with ``z`` = 15, do nothing. Reads of any other address,
of slope words and of the zone table return zero. Slope words, zone ends,
``COMMIT`` and ``STATUS`` writes cross the bridge to the core domain;
``RING_STATUS`` writes and every read stay in the ring domain.

``STATUS``
~~~~~~~~~~

=====  ===================  ============================================================
Bit    Name                 Meaning
=====  ===================  ============================================================
0      ``has_patch``        a bank is active
1      ``active_bank``      the active bank
2      ``commit_pending``   a committed bank waits for a line end
3      ``pending_bank``     that bank (0 while ``commit_pending`` is 0)
4      ``line_active``      a line is running
5      ``arming``           the engine is arming
6      ``core_in_reset``    the core domain is in reset (from the ring side's synchronizer)
7      ``no_patch_line``    sticky: a line started while no patch was active (from
                            release 1.4)
8      ``arm_overlap``      sticky: a line started while the engine armed
9      ``write_dropped``    sticky: a write to the active or pending bank was dropped
10     ``commit_ignored``   sticky: a commit of the active bank, or while one was pending
11     ``commit_rejected``  sticky: a commit of a bank whose zone table is invalid
12     ``frame_error``      sticky: a line was cut inside a sample, or started twice
13     ``sum_clipped``      sticky: an output word had a sum at -32768 or 32767
                            (from release 1.1)
=====  ===================  ============================================================

Other bits read zero. Each bit passes its own two-stage synchronizer, so a
read while bits change may show some old and some new bits. Sticky flags are
cleared by a core reset or by writing 1 to their bit. State bits ignore
writes.

``RING_STATUS``
~~~~~~~~~~~~~~~

=====  ====================  ============================================================
Bit    Name                  Meaning
=====  ====================  ============================================================
0      ``bridge_busy``       a transfer is crossing to the core
1      ``transfer_lost``     sticky: a write for the core was dropped because the bridge was
                             busy or the core in reset, or a core reset cut a transfer
2      ``frame_cut``         sticky: a read or write frame that named this station was cut
3      ``ring_reset_seen``   sticky: set by every ring reset
=====  ====================  ============================================================

Other bits read zero. A ring reset clears bits 0 to 2 and sets bit 3.

``ID``
~~~~~~

``ID`` tells software which engine and which revision of its layout it
talks to. Bits ``[2:0]`` are ``ring_station_id`` and bits ``[7:4]`` the
metal revision, a change made in the metal and via layers alone. The other
bits are fixed at ``0x0000_5400``.

=========  ==================  =====  ===================================
Release    Layout              ``r``  ``ID``
=========  ==================  =====  ===================================
1.0 - 1.3  base A0             0      ``0x0000_5400 + ring_station_id``
1.4        metal revision A1   1      ``0x0000_5410 + ring_station_id``
=========  ==================  =====  ===================================

Bridge transfers
~~~~~~~~~~~~~~~~

A write for the core domain (slope word, zone end, ``COMMIT``, ``STATUS``)
that arrives while the bridge is idle and the core is out of reset is held
and handed to the core by a toggle request. The core performs it and
toggles an acknowledge back. The transfer takes at most three ``ring_clk``
cycles, so one write frame every four cycles never finds the bridge busy.
The core edge at which a transfer acts within those three cycles is free, so
a request that meets a core event inside that window may take either
outcome. Transfers reach the core in the order of their frames.

Where requests meet
-------------------

==============================================  ==================================================
Requests                                        Outcome
==============================================  ==================================================
slope or zone write to a bank that is active    dropped, ``write_dropped``
or pending
write and swap in the same core cycle           the write is judged against the state before the
                                                swap
commit while a commit is pending                ignored, ``commit_ignored``
commit of the active bank                       ignored, ``commit_ignored``
commit of a bank with an invalid zone table     rejected, ``commit_rejected``
commit and line end in the same core cycle      the commit is judged against the state before
                                                that line end's swap; if taken, it waits for the
                                                next line end (or swaps at once if no patch is
                                                active)
commit with no patch active, no line running    swap and arming at once
commit with no patch active, line running       swap at the line end
line start while arming                         line weighted by zero, ``arm_overlap``; arming
                                                implies an active patch, so ``no_patch_line``
                                                stays as it was
line start with no patch active                 line weighted by zero, ``no_patch_line`` (release
                                                1.4)
line start with no patch active and a commit    the commit waits for the line end, since a line
judged in the same core cycle                   is running; the line is weighted by zero and sets
                                                ``no_patch_line`` (release 1.4)
zone strobe and an unfinished read burst        cannot happen: every valid zone outlasts a burst
line end during a read burst                    the burst is aborted and arming begins
write while the bridge is busy                  dropped, ``transfer_lost``
write while the core is in reset                dropped, ``transfer_lost``
core reset or ring reset during a transfer      the transfer may or may not take effect;
                                                ``transfer_lost`` (core reset) or
                                                ``ring_reset_seen`` (ring reset); the host
                                                repeats it
read and write of the same register in one      a read returns the value before the write; the
frame stream                                    frames are served in order
flag set and flag clear in the same cycle       the flag stays set
clipped word loaded at the edge where a         ``sum_clipped`` stays set (release 1.1)
``STATUS`` write with bit 13 reaches the core
clipped output word and core reset              a core reset clears ``sum_clipped`` and wins over
                                                a set; a word loaded in the two edges before the
                                                reset takes hold still leaves on the port and may
                                                show in ``STATUS`` for a moment (release 1.1)
ring reset while ``sum_clipped`` is set         the flag stays set in the core; ``STATUS`` shows it
                                                again from the first read after the reset
                                                (release 1.1)
read of ``STATUS`` while ``sum_clipped``        the read shows the old or the new value
changes                                         (release 1.1)
line start with no patch active sampled at      ``no_patch_line`` stays set (release 1.4)
the edge where a ``STATUS`` write with bit 7
reaches the core
line start with no patch active and a core      the core reset wins: the start is ignored and the
reset                                           flag is cleared (release 1.4)
ring reset while ``no_patch_line`` is set       the flag stays set in the core; ``STATUS`` shows it
                                                again from the first read after the reset
                                                (release 1.4)
read of ``STATUS`` while ``no_patch_line``      the read shows the old or the new value
changes                                         (release 1.4)
``STATUS`` write and a later ``STATUS`` read    the read shows the write's clears only if its
                                                beat 2 is sampled at least 7 ``ring_clk`` cycles
                                                after the write's beat 3: the transfer takes up
                                                to 3 cycles and the synchronizer up to 3 more
==============================================  ==================================================

Host sequence
-------------

1. Read ``STATUS`` and pick the bank that is neither active nor pending
   (either bank when ``has_patch`` is 0).
2. Write its 1,024 slope words (256 per tile) and its 15 zone ends.
3. Read ``RING_STATUS``. If ``transfer_lost`` or ``ring_reset_seen`` is set,
   clear them and repeat step 2.
4. Write ``COMMIT`` with that bank.
5. Read ``STATUS`` until ``has_patch`` is 1 and ``active_bank`` shows the
   bank, or check ``commit_rejected``.

During lines the host reads ``STATUS``. From release 1.1, when
``sum_clipped`` is set, it writes a patch with a lower gain (steps 1 to 5)
and, once ``STATUS`` shows the new bank active, clears the flag by writing
``0x0000_2000`` to ``STATUS``. Until then the old patch's lines may set the
flag again. Seen at the ports, words that leave more than 3 ``ring_clk``
cycles after the write's beat 3 are judged by the flag after the clear,
earlier ones may be counted either way, and the read that checks the clear
leaves one frame slot after the write (see *Where requests meet*).

From release 1.4, ``no_patch_line`` shows that lines ran while no patch
was active, so that their sums were zero. This is the normal case after a
core reset alone, since the patch state is cleared and every line until the
next swap is weighted by zero. The host learns it from the flag, writes the
patch again (steps 1 to 5) and, once ``STATUS`` shows ``has_patch``, clears
the flag by writing ``0x0000_0080``.

After any reset, or when ``transfer_lost`` or ``ring_reset_seen`` is set,
the host reads ``STATUS`` and repeats what may have been lost, but repeats a
flag clear only for the flags that the read still shows set. After a core
reset it writes the whole patch and zone table again before it commits.
