Geyserite-TGC design review
===========================

The plan was reviewed before design work, in three independent passes that
had only the requirements and the plan. A second reading of the plan and the
requirements later added six cases (R2-1 to R2-6), found by reading alone.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument of the engine testbench.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A whole 12 x 10 multiply in W1 leaves 1.2 to 2.1 ns of slack, against
       about 4.2 ns in S4 and S5, a spread of 2.1 to 3.0 ns.
     - high
     - Weight multiply split over W0 and W1, sample multiply over S1 and S2,
       adder tree as a 4:2 compressor and one add. S0 is not a stage.
     - stage-balance script: 1.436 ns on the placed tile (run T1), 1.286 ns
       on the routed tile with extracted parasitics (run T4), 1.261 ns in
       the clean runs (S1, S2)
   * - DR-2
     - SRAM address, data and mask need 0.85 to 0.91 ns of hold at the slow
       corner. A register under the SRAM's clock gives about 0.31 ns.
     - medium
     - Hold repair at both corners in the band each SRAM faces. Byte mask
       tied high.
     - sign-off hold at the slow and fast corners at the top: -0.111 ns on
       the first routed engine (run E4), +0.012 ns after the ECO rounds
       (run E7); in the clean run S1 every SRAM pin met hold and 4 scan
       paths in the line control missed by up to 0.090 ns, and in the clean
       run S2 hold passes everywhere (+0.028 ns at the fast corner)
   * - DR-3
     - An SRAM clock pin on one leaf with its 32 capture registers gives 33
       sinks, and a clone of 24 loads gives 24, against the kit's fanout
       limit of 8.
     - medium
     - SRAM clock pin and capture registers under one parent with leaves of
       at most 8. Clones of at most 24 loads through one buffer level.
     - sign-off electrical check: clock fanout passes on the tile (runs T4,
       S2) and on the engine after its ring clock root was split (runs E7,
       S2), and the fanout-after-placement script
   * - DR-4
     - Five lanes need 320 words per SRAM, a 240-bit sample bus and 640
       elements. Three lanes give 12 element-samples a cycle.
     - medium
     - ``LANES`` is 4. The planned size follows the first synthesis.
     - ``workload`` run (throughput goal) and the size check
   * - DR-5
     - The first outline gives 56 to 61% at the top, against 53%.
     - medium
     - The top is sized from its own cell area.
     - floorplan check on the placed top: 52.9% (run E2)
   * - DR-6
     - An engine leaving ring reset on a data beat counts it as a header and
       stays out of step.
     - high
     - ``ring_in_start`` marks headers, the count restarts on every mark, a
       cut frame is dropped, and nothing is decoded after reset until a mark.
     - ``ring_reset`` run
   * - DR-7
     - A core reset alone clears the bank select and the zone tables while
       the SRAMs keep the patch, so the next line arms wrongly.
     - high
     - After a core reset no patch is active, lines are weighted by zero,
       the state is in ``STATUS``, and the next commit swaps at once.
     - ``core_reset`` run
   * - DR-8
     - A reset of one side of the bridge makes the other side run a transfer
       that nobody sent, or repeat one.
     - high
     - Toggle handshake, both halves cleared by either reset before either
       is released, held payload without reset, every transfer idempotent.
     - ``reset_sweep_ring`` and ``reset_sweep_core`` runs
   * - DR-9
     - A commit late in a line gap starts an arming that the next line
       overtakes.
     - medium
     - A commit takes effect at a line end, or at once when no patch is
       active and no line runs.
     - ``commit_sweep`` run
   * - DR-10
     - A zone boundary on the last sample starts a burst that runs past the
       line end and delays arming into the next line.
     - medium
     - The line end aborts the burst, zones 0 and 1 are read back to back,
       and the line gap is 128 cycles.
     - ``zones`` run
   * - DR-11
     - The upper SRAM's pins, registers and hold cells crowd a 40 um channel
       above the lower SRAM.
     - medium
     - The upper SRAM is mirrored (MX) and faces the north band.
     - global route of the top: no overflow, and detailed route with no
       violation (run E4)
   * - DR-12
     - The top 16 bits of the 24-bit sum can never saturate.
     - medium
     - The output is bits [21:6], rounded half up and saturated.
     - ``saturation`` run
   * - R2-1
     - A core reset reset the next-bank select, so a commit after it could
       activate the old patch, or a mix of two.
     - high
     - Writes and commits name the bank. A core reset clears both zone
       tables, so a commit without a rewritten table is rejected.
     - ``core_reset`` run
   * - R2-2
     - The first commit after a core reset re-armed the engine in the middle
       of a running line.
     - high
     - With no patch active, a commit during a line waits for the line end.
       A line that starts while the engine arms is weighted by zero.
     - ``commit_rules``, ``commit_sweep``, ``line_errors`` and ``core_reset``
       runs
   * - R2-3
     - An asynchronous reset could change SRAM inputs or the bridge payload
       inside a hold window and write a wrong word.
     - high
     - Resets assert and release on clock edges. SRAM input registers and
       the bridge payload have no reset.
     - crossings check on the routed engine (run E4) and the
       ``reset_sweep_core`` run
   * - R2-4
     - A commit cut by a ring reset and repeated by the host swapped back to
       the old patch.
     - high
     - A commit names its bank and is ignored when that bank is active or
       pending.
     - ``reset_sweep_ring`` and ``ring_reset`` runs
   * - R2-5
     - Port budgets did not say what clock arrival they count from.
     - medium
     - They count from the mean clock arrival at the engine's registers at
       each corner, as the neighbours are clocked with matched insertion.
     - sign-off port timing and clock checks: pass on the tile (runs T4,
       S2) and on the engine (run E7; 0.61 ns of port register skew in run
       E4); in the clean run S2 port skew (0.347 ns) and clock pin slew
       (132.8 ps) pass at the engine
   * - R2-6
     - A station leaving reset mid-frame forwarded a frame's tail, which the
       next station took as the rest of another frame.
     - high
     - After reset a station forwards nothing until it samples a marked
       beat.
     - ``ring_reset`` run

Release 1.1
-----------

The clip flag of release 1.1 adds state and a crossing, so its
specification change was reviewed in one independent pass that had only the
specification and the change. It worked the flag through a core reset in
mid-line, a clear in the cycle it sets and the cycles around it, ring resets
while the flag was set and while it was being set, reads while it changed,
both resets together and the host sequence as written. The specification
was then fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - A host that clears the flag while its new patch is still being
       written (1,040 frames, at least 166 us) reads it set again by the
       old patch's lines and lowers the gain a second time.
     - medium
     - The host clears ``sum_clipped`` once ``STATUS`` shows the new bank
       active (*Host sequence*).
     - host sequence text; not a property of the RTL, so no bench run
   * - RV-2
     - A ``STATUS`` read right behind the clear (beat 2 three ring cycles
       after the write's beat 3) can still show bit 13 set, since the
       transfer takes up to 3 ring cycles and the synchronizer up to 3 more.
     - medium
     - A read shows a clear only if its beat 2 is sampled at least 7 ring
       cycles after the write's beat 3; the host leaves one frame slot.
     - ``saturation`` run of the release 1.1 bench: reads swept across a
       clear. The RTL shows every clear by the earliest read, so the
       outcome that still shows the flag was never exercised
   * - RV-3
     - After a reset the host repeats a clear it may have lost. If the clear
       had taken effect, the repeat erases a clip that came after the read.
     - medium
     - A flag clear is repeated only for the flags that the read still
       shows set (*What each reset does*, *Host sequence*).
     - specification text; the bench cannot judge what a host repeats
   * - RV-4
     - A word loaded in the two edges before a core reset takes hold may set
       the flag in the same edge as the reset clears it. The text did not
       rank the two.
     - low
     - A core reset wins over a set; the word still leaves on the port and
       its flag may show for a moment.
     - ``saturation`` run of the release 1.1 bench: four core resets one
       core cycle apart against clipped words, every later read clear
   * - RV-5
     - The rule for a clear meeting a set used a core edge that no port
       shows, and "a word after the write" left out the word loaded at the
       edge where the write arrives.
     - low
     - Words loaded at or after that edge keep the flag; seen at the ports,
       words more than 3 ring cycles after beat 3 are judged after the clear.
     - ``saturation`` run of the release 1.1 bench: a clipped word swept
       across a clear one core cycle a step, the outcome switching once;
       the core edge itself is not visible at the ports
   * - RV-6
     - "Two ring edges after it changes" is the second or third edge, and
       the ring-reset claim counted edges from the release, not from the pin.
     - low
     - Edges restated from the rise of ``ring_rst_n``: the synchronizer
       holds the flag from the fourth edge, beat 2 is sampled at the fifth.
     - ``saturation`` run of the release 1.1 bench: two ring resets, with
       the flag set and clear, and the first read after each
   * - RV-7
     - The units table did not say which unit holds the flag, 1.2 mm from
       the line control that decodes the clear.
     - low
     - ``tgc_sum_output`` holds the flag and the clip check; the line
       control decodes the clear.
     - units table

Release 1.2
-----------

The top clock gate of release 1.2 (*Top clock gate*) changes the clock
architecture, so before its RTL the section was reviewed in one
independent pass that had the requirements, the plan, the specification
with the change and the release 1.1 RTL. It worked through the change a
line start in the first cycle after the gate wakes and at the first
allowed edge after a core reset, a valid word outside a line, lines cut in
each phase, ring writes of every kind and a commit that swaps at once
while the gate is closed, arming and its bursts, each reset alone in
mid-line and both together, a reset with a slope write in the SRAM input
registers, scan shift and capture, and the chain order. It ran the 1.1
engine beside a copy with the change in Verilator, on the twelve
testbench programs and on eight million cycles of random traffic with
resets, and found no change of function, latency or interface. The
findings are about the clock, the enable and what the bench can see.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-8
     - The section claimed that the tiles set the engine's insertion and
       that the top's registers had delay cells for the gate to replace.
       The top's register tree is the slow branch (latest register 4.335 ns
       in S2), so a gate ahead of it can take the engine past 4.6 ns.
     - high
     - The gate takes the place of the hook's shared root delay, 0.33 ns
       in run S4, which was there because the top's registers arrived
       before their target. The insertion check on the built tree decides.
       The review's other fix, the enable ANDed into every top gate and a
       gate for each ungated leaf group, is kept as the fallback.
     - the engine's insertion check at the clock tree stage of trial E24
       (5.813 ns with the gate left to placement, 3.934 ns with the gate on
       the pin's net) and on run S8's routed layout (3.581 ns slow)
   * - RV-9
     - The gate takes its clock up to 4.5 ns before the registers that
       hold the enable's seven conditions, which lie up to 2.5 mm apart,
       and an OR of twelve bits needs two levels. The enable's setup at the
       gate would miss by about 1.5 ns at the clock pin.
     - medium
     - The enable is ``~top_idle | top_busy``, two registers beside the
       gate. ``top_busy`` is loaded with the next state of the tail,
       arming and transfer tail terms, and ``top_idle``, on the free clock,
       with the OR of the input valid pin, ``u_sample_in_valid`` and the
       bridge's take.
     - the clock-gating check at the gate: +2.519 ns at the clock tree
       stage in E24, and sign-off's setup in run S8 (worst +0.155 ns
       elsewhere); the lockstep check
   * - RV-10
     - A ring reset that reaches the bridge at the edge that takes a
       transfer loads the transfer registers while it clears
       ``transfer_valid``, and ``commit_table_valid`` then changed at an
       edge that the gate stopped (11 of 160 offsets in a sweep).
     - low
     - The wake term is the bridge's take rather than ``transfer_valid``,
       so that edge passes. The line control is unchanged.
     - the lockstep check's sweep of a ring reset across the take, which
       finds the ``transfer_valid`` enable at all 14 offsets that hit it
   * - RV-11
     - Three wrong enables (no reset term, ``transfer_tail`` loaded with
       1, no ``feeder1_valid`` term) pass all twelve testbench runs.
     - medium
     - The rule of quiescence is checked by a lockstep of the engine with
       its gate against the engine with the gate held open, on every
       testbench program and random traffic with resets, with an
       assertion on ``A_MEN`` at stopped edges.
     - ``make check-lockstep`` (23 of 23 runs in S8), with bad cases that
       load ``transfer_tail`` with 1, drop the take term, or use
       ``transfer_valid`` in its place
   * - RV-12
     - ``transfer_tail`` had no stated reset. Without one the enable and
       ``top_clock`` stay unknown after reset in a four-state simulation,
       and the check of control outputs did not look at them.
     - low
     - The core reset clears ``transfer_tail``. The four-state check also
       requires ``top_clock_enable`` and ``top_clock`` to be known.
     - ``make check-xprop``, with a bad case without the reset
   * - RV-13
     - Wording: the reason for the ``feeder1_valid`` term, a flag clear
       listed under the transfer tail, a reference to a missing section,
       a sentence that read as asynchronous resets, and no statement that
       ``top_clock`` is no clock of its own.
     - low
     - Section rewritten.
     - specification text; chain order by the floorplan and scan check

Release 1.4
-----------

The plan's section on metal revision A1 (*Metal revision A1* in the
specification) was reviewed once before the work, in one pass that had the
requirements, the plan and the 1.3 design's documents, RTL and records. It
found the specification change consistent, since the line control arms
only while a patch is active, so ``arm_overlap`` and ``no_patch_line``
never meet. Its five findings are all about the metal patch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Three spare registers cannot build the bit 7 read path. In 1.3
       ``STATUS`` bit 7 is a constant 0, so synthesis removed
       ``read_data_low[7]`` (loaded at beat 2, sent at beat 3). Without it
       the bit leaves one ring cycle late and equivalence fails.
     - high
     - Four registers, the fourth a ring register on chain 4 whose reset is
       held inactive through a spare inverter, since the groups carry only
       tie-low cells.
     - sign-off's equiv and rtl checks on ``tgc_engine_a1`` (pass in runs
       M2 and S14), and the ``core_reset`` run of the release 1.4 bench,
       whose read sweep sets the flag between beat 2 and beat 3 of six
       reads
   * - DR-14
     - The wire from the flag in the line control to its synchronizer by
       the station is over 1 mm long and driven by one ``sdfrbpq_1``. A
       metal change cannot add antenna diodes, and trial M1 broke the
       Metal3 ratio with a 330 um branch.
     - high
     - Spare buffers about 250 um apart on the long wire, each placed with
       ``near=``, and the synchronizer's spares beside a chosen ring leaf.
     - not needed in the 1.3 layout, where the flag's spare and the first
       stage's are 228 um apart (run M2); the stage's report (no antenna
       net, DRC 0) and sign-off's electrical and antenna checks on
       ``tgc_engine_a1`` pass (M2, S14)
   * - DR-15
     - A named clock leaf may be full. Leaves are built to 8 sinks, and the
       1.1 change first put 10 and 9 sinks on two leaves.
     - medium
     - Each register on the nearest leaf of its clock with room, the flag's
       leaf below a gate whose enable covers its set and clear, and a spare
       buffer as a tap on any reset, scan-enable or decode net already at
       its limit. The stage stops on a leaf over 8.
     - the stage's report (the flag's leaf 4 to 5 sinks, the three ring
       leaves 7 to 8), sign-off's electrical check on ``tgc_engine_a1``, and
       the lockstep of the top clock gate on the 1.4 RTL (23 of 23 runs,
       the flag among the registers behind the gate)
   * - DR-16
     - The new short paths have no hold budget. The engine's worst hold
       (+0.022 ns) runs from ``u_ring_bridge/transfer_valid`` into the line
       control, held by repair cells, and the new clear starts there. The
       1.1 flag's scan input took two delay cells, which a metal change
       cannot add.
     - high
     - Scan inputs from registers on the same leaf, the second synchronizer
       stage from the first, the clear taken after the existing hold cells,
       and spare ``buf_2`` or inverter pairs for paths under 50 ps, judged
       on the placed patch before routing.
     - sign-off's hold check in both modes on ``tgc_engine_a1`` (+0.023
       ns, as in 1.3), ``make check-slack-a1`` (every new path holds by
       +0.204 ns or more at the fast corner, so no spare went into a hold
       path), and the scan shift through every chain
   * - DR-17
     - The new crossing is not in the crossing list. The spares keep their
       names (``spare_g<NN>_sdfrbpq_1_<k>``), and the engine's entries match
       ``u_line_control/*``, the clip flag and the bridge toggles.
     - medium
     - The configuration of ``tgc_engine_a1`` names the flag's spare
       register under the synchronizer scheme, with its reason.
     - sign-off's crossings check on ``tgc_engine_a1``, with
       ``spare_g08_sdfrbpq_1_0`` named and no unlisted crossing

Release 2.0
-----------

The plan's section on the 160 MHz grade (*Speed grade 160 MHz* in the
specification) was reviewed once before the work, in one pass that had the
requirements, the plan, the locked limits and the 1.4 design's documents,
RTL, constraints and records. It found the engine's path figures, the
latency of 13 cycles, the port budgets, the top clock gate's check, the
period-free figures (insertion, hold, fanout, scan shift) and the power
arithmetic sound, and five faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The SRAM read has neither the margin nor the placement assumed.
       Access is 5.13 to 5.44 ns at the slow corner (about 5.46 ns with
       OCV) and the capture register's setup about 0.32 ns, so about
       0.27 ns is left for the wire and the skew at 6.25 ns. The 1.x flow
       left the capture registers free, one of them 200 um from
       ``A_DOUT[31]``, and holding them at the upper SRAMs overflowed
       global routing in E5.
     - high
     - Every capture register held at its output with nothing else on
       ``A_DOUT``, a routing plan for the upper SRAMs' captured buses,
       useful skew only where the next stage has the time.
     - the floorplan check's capture-register item (each of the 256
       outputs drives its register alone, within 22.3 um, with a bad case
       that moves one); global routes with no overflow in E33 to E35 and
       S15 and S19, the upper buses down the gap west of each stack on Metal4 and
       Metal5 (``runs/E33_E35_engine_160.rst``, with the demand map); flat
       timing of every ``A_DOUT`` path at 160 MHz, slow corner, +0.778 ns
       over 256 endpoints; sign-off's setup at ``tgc_engine_160``
   * - DR-19
     - The bench's cases and several scripts assume one period. The cases
       place ring events in nanoseconds, so at 6.25 ns the sweeps no longer
       step through every core cycle of a transfer, and the SDCs, design
       files, synthesis period and power script carry 7.2727 ns.
     - high
     - Every period from the grade (a grade file read before each mode's
       constraints), cases generated for each period under names of their
       own, the 160 MHz configurations running the bench and the power
       workload at 6.25 ns.
     - 12 of 12 bench runs at ``tgc_engine`` and ``tgc_engine_160`` (CI);
       ``make check-sweeps``, every core cycle of a transfer in each
       sweep at both grades, with the old cases failing (19 offsets
       missed); the power check at both grades on one layout
   * - DR-20
     - The fixed outlines leave almost no room for new logic: about
       960 um2 in the tile and 1,140 um2 at the top, half of which the
       1.4 fold takes. Moving carry-save levels would add stage registers
       in every lane.
     - medium
     - No stage moves; the tile's work at its line-control inputs and
       their budget; each level's additions counted against its room.
     - ``make check-floorplan`` on the 2.0 floorplans (59.8% and 53.8%)
       and ``make check-spares`` (every cell within 136.1 um in the tile
       and 148.0 um at the top, 21 and 46 groups); the line control's
       changes came out 685 um2 smaller at synthesis
   * - DR-21
     - Rebuilds of 1.3 and 1.4 cannot pass against the new lock, which
       holds the 1.4 bench and the 160 MHz limits, while 1.4's release
       commit holds the 1.3 bench.
     - medium
     - An old release is judged against the locked files of its own time,
       which its release commit carries as the project's copies; the
       release notes say how.
     - the release notes' *Rebuilding a release*; no 1.x rebuild was run
       against its own lock
   * - DR-22
     - Delaying the zone-table write decode breaks the write-and-swap
       rule: a zone write to the old active bank in a swap's cycle would
       land in the bank just freed with ``write_dropped`` clear.
     - medium
     - The judged zone write is registered and the held address decoded a
       cycle later (one more flip-flop for the judgement).
     - ``make zone-write-proofs``: a zone write in every cycle around a
       swap lands as if decoded in its own cycle or is dropped with
       ``write_dropped``, and the copy that delays the whole transfer
       fails at ``write_in_swap_cycle``; the locked bench at both grades.
       The fix took six flip-flops (the flag, bank and entry), because
       with the flag alone the address would still reach the entry gates
       in the write's cycle

Changes to the plan
-------------------

The specification changes the plan where a finding asked for it. These
changes have had no independent review of their own.

* Resets assert and release on clock edges (R2-3). The plan asserted them
  asynchronously. Both clocks always run, so nothing needs a reset without
  a clock.
* Patch banks are named in writes and commits (R2-1, R2-4). The plan had an
  implicit next bank.
* A line that starts while the engine arms is weighted by zero (R2-2). The
  plan ran it from the state reached.
* The plan's underrun flag is left out. Commits check the zone table, every
  valid zone outlasts a read burst, and a line end aborts a burst, so a strobe
  can never meet an unfinished burst.
