Geyserite-TGC verification
==========================

The engine is verified at its ports by one self-checking testbench,
``tgc_engine_tb``, which `signoff` runs at both levels. The tile has no bench
of its own: the tile level takes the same bench and judges the tile in place
as ``dut.tile_column[0].u_tile``. This document describes the bench, its
twelve runs, the figures they print, the mutants that survive and the
formal runs that answer them, and what the bench leaves unchecked.

Testbench
---------

The bench drives and watches the ports only. What it expects comes from a
bit-exact reference model of the engine, written from *Geyserite-TGC engine
specification* and *Geyserite-TGC interface*. The model holds the
arithmetic (weights, products, rounding, saturation, accumulator steps and
zones) and the engine's state as the ring sees it (patch state, commit rules,
sticky flags, ``STATUS`` and ``RING_STATUS``). A Python generator uses it to
write each run as three files in ``tests/cases/eco1/``: a program for the core
clock domain, a program for the ring clock domain, and the expected sums.
The files are generated and committed together with the generator
(``python3 model/gen_cases.py``), and ``model/test_model.py`` checks the
model against hand-worked figures of the specification.

Each clock domain runs its own program as a thread that drives its port at
the falling edge of its own clock. The core program issues lines, idle
cycles, raw valid and line-start patterns and resets. The ring program
issues frames (writes, reads, cut and unmarked beats), idle beats, resets and
stretches of the ring clock's low phase, which move the ring edges against
the core edges. The two threads meet at marks: one thread waits until the
other has passed a numbered point, so that a write lands inside or between
given lines. Where the specification leaves an outcome open (a transfer cut
by a reset, a commit that lands within a few cycles of a line end), a run
keeps both allowed outcomes and checks that the state read back afterwards
agrees with the one that happened.

Every run checks, in every cycle:

* each word with ``sum_out_valid`` against the model (exact, zero, or one of
  two allowed results for the whole line), with a latency of exactly 13
  cycles from its phase-0 word,
* that ``sum_out_data`` holds its value between words, that it reads zero
  after a core reset, that ``sum_out_valid`` is never unknown, and that no
  expected sum is missing 20 cycles after its sample,
* that ``ring_out_*`` forwards each beat one ring cycle later, is silent
  during and after a ring reset until a marked beat, and carries the
  expected read data in beats 2 and 3 of each read addressed to the station,
* at the end, that every expected read was answered and that the latency
  did not vary.

The power-on reset starts with both reset pins high for three ring cycles
and then holds them low for 280 ns. This gives both reset synchronizers a
known one before the fall, so that the reset acts on a falling edge from any
start state, including the random ones of gate-level simulation. The ports
are judged from 160 ns after the fall.

Runs
----

Every run is one ``+test=NAME`` entry of the bench and uses its own station
number (0 to 7) and ring clock phase. All twelve take under 3 s together
in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Sustained lines of 700 samples with a 16-zone patch, at the minimum
       line gap and one 17 cycles longer. Bank 1 is written during lines
       and in an idle window and committed during a line, so it swaps at
       the line end. Zone ends of bank 1 have high bits that would put a zone
       end inside a line if one were lost. Prints the throughput and the
       load and idle windows.
   * - ``zones``
     - A table of minimum zones (8 samples) and lines of 1 to 72 samples at
       the minimum gap, so that zone ends fall on, just before and just after
       the last sample and the next line starts while the last burst would
       still run (DR-10).
   * - ``saturation``
     - Slopes that drive every accumulator into both clamps and off them
       again, full-scale and checkerboard samples, and output saturation on
       both signs (DR-12).
   * - ``ring_frames``
     - Reads of every register and of unmapped and aliased addresses,
       frames for other stations, operations 0 and 3, unmarked beats, frames
       cut by a gap or by a new header (``frame_cut``), and back-to-back
       reads, while 30 lines run.
   * - ``commit_rules``
     - Slope writes into bank 0 while a line with no patch passes every
       zone end of bank 0's table, then lines weighted with those words. A
       commit with no patch during a line (swap at its end), ignored
       commits, a commit rejected for each zone end broken in turn, writes
       that must do nothing, writes into the active and pending banks
       (``write_dropped``) and aliased slope addresses.
   * - ``commit_sweep``
     - A commit swept from a line's first samples to the end of its gap, in
       steps of 40 ns, of one core cycle from 200 ns before the line end to
       40 ns after it, and of 80 ns in the gap. Where either outcome is
       allowed, a commit that waited for the next line end must also wait
       in every later step (DR-9).
   * - ``line_errors``
     - Valid falling in phases 1 to 3, a line start inside a line
       (``frame_error``), line starts during arming (zero weight,
       ``arm_overlap``), a line start without valid and valid without a
       line, and ``line_active`` and ``arming`` as the ring reads them.
   * - ``core_reset``
     - A core reset in mid-line with a commit pending and ring traffic
       during it (``core_in_reset``, ``transfer_lost``), line starts at the
       first, second and third edge after a reset, a write landing as a
       reset ends, zero weight and a rejected commit until the patch is
       rewritten, a core reset during arming (DR-7), and four core resets
       with the bridge idle after one transfer, each falling just before a
       ring edge, after which ``RING_STATUS`` must read zero.
   * - ``ring_reset``
     - A ring reset in mid-frame while lines run, beats during and after it,
       frame headers at the first, second and third edge after a reset, and
       a commit repeated by the host (DR-6, R2-6).
   * - ``both_resets``
     - Both resets together at a random point of a line while the ring
       writes, three times, each followed by a new patch and a weighted
       line.
   * - ``reset_sweep_core``
     - A core reset swept one core period a step over 320 ns of a slope
       write (45 points at 137.5 MHz, 52 at 160 MHz). The write either
       takes effect or is reported in ``transfer_lost`` (DR-8).
   * - ``reset_sweep_ring``
     - A ring reset swept one core period a step over 300 ns of a commit
       (42 and 49 points). A commit that got through makes the host's
       repeat ignored, and a lost one lets it count (DR-8, R2-4).

In the three sweeps the ring program leads with steps of a whole number of
core cycles, so that every step starts on the same phase of the core clock
and each step moves the swept event by exactly one core edge.
``make check-sweeps`` binds a probe into the bridge and the line control of
the locked bench and fails unless these runs reach every core edge of a
transfer at both grades, and ``make check-sweeps-case`` sees it fail on the
release 1.4 stepping (*Testbench cases*, section *Sweeps across a
transfer*).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Printed by
   * - ``latency_cycles``
     - 13
     - every run
   * - ``element_samples_per_cycle``
     - 16.000
     - ``workload``
   * - ``load_start_ns``, ``load_end_ns``
     - 171,430.1 and 185,974.1
     - ``workload``: the middle 500 samples of a throughput line, the
       full-load window
   * - ``idle_start_ns``, ``idle_end_ns``
     - 210,902.5 and 231,264.1
     - ``workload``: 2,800 cycles between lines while the ring writes, the
       idle window

Release 1.1 bench
~~~~~~~~~~~~~~~~~

Release 1.1 changed the bench, model and cases of 1.0 by patches, which
were applied to a copy of the sources while 1.0 stayed buildable. From the
1.2 revision on, the patched bench, model and RTL are the project's own:
``tb/tgc_engine_tb.sv`` is the 1.0 bench with the 1.1 patch, and the
generator writes its cases to ``tests/cases/eco1/``, the folder that the
bench reads. The 1.0 cases have left the main line and stay at the release
commits (*Releases*). Every ``STATUS`` read that the model expects carries
bit 13, so ``saturation`` now expects ``0x2001`` where 1.0 read ``0x0001``,
and a flag clear writes ``0x3F00``. Sign-off takes at most twelve bench
runs and 1.0 uses all twelve, so the flag's own checks run at the end of
``saturation``, on the patch that run leaves active:

* sums of 32766 and -32767 on every tile, which must not set the flag, and
  sums exactly at full scale without saturating (a constant 896 at depth
  293 gives 32767, and -750 at depth 350 gives -32768), which must;
* each tile saturating alone, high and low;
* ``0x2000`` clearing bit 13 alone, ``0xDFFF`` clearing the other flags and
  leaving it, and writes with bit 13 set to other registers, to
  ``RING_STATUS`` and to another station, which must not clear it;
* a clipped word held on the port with ``sum_out_valid`` low after a clear;
* a clipped word swept across a clear one core cycle a step (24 steps) and
  across a read (29 steps), each step a whole number of core cycles, with
  fixed outcomes at both ends of each sweep, so that the outcome switches
  once between two neighbouring steps;
* two ring resets, with the flag set and clear, and four core resets in
  mid-line one core cycle apart against clipped words.

A monitor in the bench judges every ``STATUS`` read whose timing the
specification decides, from what the ports show (clipped words, the beat 3
of each clear, core resets and the read's beat 2). In ``saturation`` it
judged 139 of 189 reads and left the others, where the read meets a change
inside the window that the specification leaves open. The patched bench
failed on the 1.0 RTL (first error at 101,795.5 ns, ``STATUS 00000001: bit
13 clear, but a word clipped at 76461.4 ns after a clear``) and passes on
the patched RTL. In run S4, sign-off's default mutant draw on the patched
RTL and bench killed 29 of 30 and 17 of 20 control mutants, the four
survivors being the 1.0 ones listed below, and coverage was 100% of lines
(428) and 99.3% of branches (148 of 149). That draw put no mutant in the
new logic.
Seed 1 drew one, a bit of the ``0x8000`` compare, which ``saturation``
caught. 29 mutants of the new logic made by hand were all caught but one,
which *Release 1.1* under *Mutants* answers.

Weaknesses: the one-core-cycle steps rest on the bench's 1 ps rounding of
the core period (7.272 ns) and a ring period of exactly 40 ns. A probe bound
into the RTL outside the bench (not committed) showed step 7 of 24 of the
clear sweep landing the clear and the set in one core cycle, with the flag
left set. Every read placed right after a clear already showed the clear,
since the RTL makes a clear visible by the earliest read, so the outcome in
which such a read still shows the flag was never seen.

Mutants
-------

Sign-off draws its mutants from the RTL and counts one as caught when a run
fails or hangs. We ran the default draw and seeds 1, 2 and 3 at both levels,
and every run passes the bar. Two survivors had an effect at the ports and
are now caught:

* ``rtl/tgc_line_control.v:86: u_line_control.line_weighted stuck at 1 in
  'u_sample_in_valid & line_active & line_weighted', in the logic of
  u_line_control.boundary_strobe`` (seed 1 engine 107). A zero-weighted line
  then strobes zones and starts slope reads. With no patch the reads go to a
  bank that the ring may be writing, and a read and a write that meet in one
  cycle put the write at the read address. The ``commit_rules`` run now
  writes bank 0 while such a line passes its zone ends, and weights lines
  with those words afterwards.

* ``rtl/tgc_sync.v:13: u_ring_bridge.u_acknowledge_sync.data_out is never
  reset`` (seed 3 engine 100). A core reset that falls up to two core cycles before a ring edge,
  while request and acknowledge both stand at one, clears the ring half's
  request while the synchronizer still shows the old acknowledge. The
  bridge then reads as busy for one ring cycle and ``transfer_lost`` is set
  with no write in flight. The ``core_reset`` run now makes four such
  resets and reads ``RING_STATUS`` after each.

The other survivors change no port in any run that the specification allows,
as far as we could find by working through the RTL. Some of them break a
rule that the specification states for a pin inside the engine, and the
bench cannot check such a rule: it sees the ports only, and sign-off's design
check fails a bench that reaches inside the engine, whether by a
hierarchical name or by a ``bind`` statement (we tried both and got
``fail bench/inside``). So the better tests are formal runs in ``formal/``:

* rule checks, which prove that a unit keeps a rule that the specification
  states for its outputs and which must find a counterexample on each
  mutant that breaks the rule,
* equivalence proofs of a mutant against the design.

``make mutant-proofs`` runs all of them from the committed files, outside
CI. Each run copies ``rtl/`` into its own folder under
``build/mutants_work/proofs/`` (``PROOF_WORK=`` on the make command line
names another), applies the mutant as a patch from ``formal/patches/`` to a
copy (never to ``rtl/``), runs SBY and compares the verdict with the
expected one. An undecided proof, an error or an unexpected verdict fails
the target. An SBY proof starts two solver processes, one for the base case
and one for the induction step, and a bounded run starts one.

Sign-off's figures do not change: its mutant check counts a mutant as
caught only when a bench run fails, so the mutants that the rule checks
kill are still listed there as survivors. The bench is unchanged, and the
default draw, run again at both levels with one thread
(``signoff run ... --only bench,mutants -j 1``), gave the same survivors:
29 of 30 and 17 of 20 caught at the engine (bench 88 s, mutants 651 s) and
29 of 30 and 18 of 20 at the tile (bench 62 s, mutants 181 s).

How the proofs are built
~~~~~~~~~~~~~~~~~~~~~~~~

An equivalence proof puts the design and the mutant (its modules renamed
``mutant_*``) side by side in a miter with shared inputs, and proves by
k-induction (SBY, ``smtbmc``) that the outputs of the units around the
mutant are equal in every cycle. The boundary is the smallest set of units
that absorbs the mutant's effect, and its inputs are free unless a rule of
the specification is assumed, so equal outputs there mean equal engine
ports. The induction is strengthened with what we expect to hold inside:
every other register equal, and the mutated register different only in the
situation that the reasoning names (for example only while the core reset
is held). A wrong expectation fails the proof rather than passing it.

Where the line control decides whether a mutant's effect can show, it
stands in the miter once, behind the sample input register and with every
engine input free, and drives both copies. It reads nothing from the units
that hold the mutant, so one copy serves both sides.

A rule check instantiates the unit with every input free (the strobe rule
check assumes two properties of the bridge, described below) and asserts
the rule at its outputs. The proof on the design adds helper invariants, and
the run on a mutant is a bounded run of the rule alone, so that only the
rule can fail.

The modelling choices are these:

* The core clock toggles once per solver step (every second step in
  ``shadow_clock``, see *The slope write proofs*). Clock gates are modelled
  by the latch of ``sg13g2_slgcp_1`` (open while the clock is low), and the
  registers behind them by the clock edges that the gates pass
  (``clk2fflogic``).
* The core reset pin is free and passes the design's reset synchronizer.
  Its output reaches the flip-flops one step after the edge that changes it,
  as in silicon, where it arrives after that edge's clock-to-output delay.
* Every flip-flop of both copies starts at zero, as in sign-off's own
  equivalence proofs of mutants. The induction step starts from any state
  that satisfies the assertions.
* The SRAM macro's read data is free in every step, but equal in both
  copies. That is sound because the miter also asserts that both copies'
  SRAM inputs are equal in every cycle.
* ``scan_enable`` and ``scan_mode`` are 0.
* Proofs use ``smtbmc`` with z3, except the two-clock bridge proof, which
  uses ``abc pdr``. The bounded runs that must first load a valid zone
  table and commit it (40 to 80 cycles) use ``smtbmc`` with Yices, because
  z3 and ``abc bmc3`` had not reached that depth after 10 minutes.
  ``shadow_clock_bad`` and ``slope_write_bad`` use Yices too, since z3 had
  not passed step 32 of ``shadow_clock_bad`` after 29 minutes.
  ``control_strobe_bad`` skips the assertion checks of its first 80 steps
  and ``line_clear_bad`` those of its first 120. ``strobe_rules_slope_valid_on``
  and the ``burst_rules`` bad runs narrow the inputs to one script (no
  line, 15 valid zone ends into bank 0 and a commit), ``line_clear_bad``
  uses the same script with lines allowed after the commit, and
  ``slope_write_bad`` narrows the tile pins to one burst, one strobe and
  one word, after Yices had spent 5 minutes on step 30 with free pins.
  Narrowed inputs and skipped steps can only hide a counterexample, never
  invent one, and all these runs must find one, so a property that Yices
  passed in error would fail the target rather than pass it.

Each miter also runs once on a mutant with an effect, where it must fail,
so that a miter that cannot fail would be seen: the slope fetch miters on
``slope_valid`` stuck at 1 (``address_valid_bad``, ``capture_valid_bad``),
the tile control miter on ``control_strobe`` without its reset
(``control_clear_bad``), the strobe miter on ``control_strobe`` stuck at 1
(``control_strobe_bad``), the bridge miter on the acknowledge
synchronizer's second stage without its reset (``acknowledge_bad``) and the
whole-tile miter on ``stage_s1_valid`` stuck at 1 (``tile_s1_valid_bad``).
Most of them fail at an assertion inside the boundary. ``tile_s1_valid_bad``
and ``acknowledge_bad`` run with the output assertions alone and fail at
the outputs, and so do the bad runs of the three later miters (see
*The slope write proofs* and *Outcomes*). ``control_strobe_bad`` fails at
step 80, at the assertion that
the two copies' strobes agree from the second cycle of an arming, because a
difference at the gain and apodization outputs would need a weighted line
after the arming, beyond the depth that the solver reaches.

The whole-tile proofs
~~~~~~~~~~~~~~~~~~~~~

The three valid pipeline survivors are proved on the whole tile at its
pins, with the tile pin rules of the specification assumed (a line starts
at phase 0, its phases follow 0, 1, 2, 3, 0 while valid stays high, and the
clock runs with every valid word). The lane multipliers made these proofs
undecided for up to 39 minutes, even with two equal copies, so the miter
cuts each lane's two arithmetic trees out of both copies and keeps
everything else:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Tree
     - Cut signals (free in every step)
     - Inputs they depend on
   * - Weight partial products and carry-save levels 1 to 4 (W0)
     - ``weight_row``, ``weight_sum_4``, ``weight_carry_4``, ``weight_low``
     - ``selected_gain``, ``selected_apodization``
   * - Booth rows and product carry-save levels 1 to 4 (S1)
     - ``product_sum_4``, ``product_carry_4``
     - ``stage_w1_weight``, ``stage_s0_sample``

The cut (``cutpoint`` in the SBY script) makes each signal a free value in
each copy, 48 in all. The miter then assumes, per lane and per cycle, that
where the two copies' tree inputs are equal their cut values are equal.
The trees of the design are pure functions of those inputs (the product tree
adds only constants), so every pair of runs of the design and the mutant is
also a pair of runs of the cut miter. Equal tile outputs proved for the cut
miter therefore hold for the real tile. The cut only loses facts (which
product a tree gives, and that it gives the same one in every cycle), so it
can make a proof fail but never pass wrongly. The boundary stays the tile
pins, ``sum_data`` and ``sum_valid``, and the tile has no other output, so
it covers every effect that the mutants can have at the engine ports. The
adders of W1, S2, S3 and S4, the accumulators and the control stay as
written. The run with the port assertions alone on ``stage_s1_valid``
stuck at 1 (``tile_s1_valid_bad``) fails at ``sum_valid``, so the cut tile
still shows a pipeline fault at its pins.

The bridge proof
~~~~~~~~~~~~~~~~

The acknowledge synchronizer proof is the one run with two clocks. The core
clock toggles in every solver step. The ring clock toggles at free steps,
but each of its phases lasts at least five steps, so a ring cycle spans at
least five core cycles (the specification has 5.5) and may be stretched
without limit, as the bench does. Each reset pin, once low, stays low until
the ring clock has risen four times (*Reset lengths*: four ring periods),
and may rise at any step after that. The mutant is the one drawn: the
patch takes the reset off the acknowledge synchronizer's first stage alone,
in a copy of the bridge, because ``tgc_sync`` also serves the request and
status synchronizers. The proof uses ``abc pdr``, which finds its own
invariants, so the miter asserts only the bridge outputs. The bad run
(``acknowledge_bad``) takes the reset off the second stage instead, the
survivor that the ``core_reset`` run now catches, and fails at
``bridge_busy`` after both resets in 89 steps.

The strobe rule check
~~~~~~~~~~~~~~~~~~~~~

The check ``strobe_rules`` takes ring transfers as the bridge's core half
delivers them, and assumes two things of it: a transfer's payload stays in
place while ``transfer_valid`` is low, and a transfer is followed by at
least two cycles without one (until release 2.0, one cycle). Both follow
from the bridge, which loads the payload only at the edge that raises
``transfer_valid`` for one cycle and needs a whole handshake across the
ring clock for the next transfer, but they are not proved here. Without
them a commit could be judged against a zone-table bit one or two cycles
stale, which the bridge never allows. From release 2.0 a zone write lands
one edge later, so the validity settles one edge later too, and the spacing
of two cycles would no longer cover it.

The slope write proofs
~~~~~~~~~~~~~~~~~~~~~~

Three survivors change when a shadow pair is written: slope words written
outside their own cycle or element, and element 7's shadow pair clocked on
the falling edge. They are proved on the tile control and the element bank
behind the root clock gate, the smallest boundary that holds the pairs and
accumulators. Whether their effect shows depends on what the top puts on
the slope pins, so these miters assume rules at the tile pins, and the check
``burst_rules`` proves the same rules, over the same monitors, on the units
that drive those pins: the sample input register, the line control and the
slope fetch of tile 0, as in ``strobe_rules``, which it contains together
with that check's two bridge assumptions. These three proofs therefore rest
on the bridge assumptions too, which are not proved.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Rule at the tile pins (out of core reset)
     - Assumed by
   * - ``zone_strobe`` is never high with ``slope_valid`` (proved by
       ``strobe_rules``)
     - ``input_valid``, ``shadow_write_15``, ``element_15_match``,
       ``shadow_clock``
   * - ``clock_enable`` is high with every ``slope_valid`` and in the cycle
       after it, which is the Tile interface's "during slope bursts" up to
       the last shadow write
     - the same four
   * - ``slope_data`` and ``slope_element`` hold while ``slope_valid`` is low
     - ``input_valid``, ``shadow_write_15``, ``element_15_match``
   * - at a zone strobe every element has had a ``slope_valid`` since the
       core reset, and the last one was element 15
     - ``input_valid``, ``shadow_write_15``, ``element_15_match``

The check runs on tile 0's slope fetch only. The rules should hold for
every tile, because a slope fetch's tile number selects only its ring
writes and the macro's read data is free in the check, but that is argued
and not run. The proof of ``burst_rules`` adds helper invariants that place every stage of
the read pipeline at its count from the last request and tie the cycles
after a request to arming or a weighted line (depth 6, 63 s). Three bounded
runs, guided like ``strobe_rules_slope_valid_on``, must each fail at the
rule that their patch breaks: the clock enable without its arming term
(``burst_rules_clock_no_arming``, step 77, 16 s), the slope element
loaded in every cycle (``burst_rules_element_ungated``, step 109, 34 s) and
a burst that starts at element 1 (``burst_rules_skips_first``, step 109,
37 s). On the release 2.0 RTL, where the script's transfers come every
third cycle, they fail at steps 107, 139 and 139, so these runs and
``strobe_rules_slope_valid_on`` now go to 160 steps instead of 124.

The falling-edge survivor needs half-cycle resolution. In ``shadow_clock``
each clock phase lasts two solver steps, so that the core reset, which the
synchronizer changes at a rising edge, reaches the element bank before the
next falling edge, as in silicon. With one step per phase the reset would
arrive together with the falling edge and let the inverted gate load a word
that the reset had already cancelled. The pin rules are proved with one
step per phase and assumed here with two. We take them to carry over,
since they speak of register outputs that change only at rising edges, but
that step is argued and not proved.

Each of the three later miters has a bad run with the output assertions
alone, and each fails at the gain or apodization outputs:
``line_clear_bad`` on a line control that clears the first word of every
line (step 129, 473 s, and step 131, 544 s, on the release 2.0 RTL, whose
zone writes land a cycle later), ``shadow_clock_bad`` on element 7's active pair
clocked on the falling edge, which steps the phase-3 element with the new
pair at a strobe (step 35, 89 s), and ``slope_write_bad`` on element 0
taking every slope word (step 47, 8 s).

Outcomes
~~~~~~~~

Times are wall clock of each run in one ``make -j1 mutant-proofs``, which
took 15 minutes 2 s in all. The runs of the last four survivors, and
``burst_rules`` with its bad runs, came later. Their times are from one
``make -j1 mutant-proofs`` of all 40 runs, which took 29 minutes 46 s in all.

.. list-table:: Survivors killed by a rule check
   :header-rows: 1
   :widths: 45 55

   * - Survivor as sign-off prints it (seed, level, number)
     - Rule and check
   * - ``rtl/tgc_line_control.v:85: u_line_control.start_weighted stuck at
       1 in '~start_weighted', in the logic of u_line_control.word_zero``
       (default draw engine 29, seed 2 engine 16)
     - *Geyserite-TGC engine specification*, Tile interface: the top holds
       ``zone_clear`` high with every word of a line weighted by zero. The
       mutant drops it on the first word of such a line. Check
       ``line_rules_word_zero`` finds that in 5 steps (1 s).
   * - ``rtl/tgc_line_control.v:97: u_line_control.tile_clock_enable stuck at
       1`` (default draw engine 101)
     - Tile interface: ``clock_enable`` is high from the cycle in which
       ``u_sample_in`` holds a valid word until 16 cycles after the last
       one, during arming and during slope bursts, and low otherwise, so the
       tile's clock stops between lines (the idle power requirement). Check
       ``line_rules_clock_enable_on`` breaks "low otherwise" in 4 steps
       (1 s).
   * - ``rtl/tgc_line_control.v:186: 'tail_count != 5'd0' stuck at 1, in the
       logic of u_line_control.tail_count`` (seed 3 engine 96)
     - The same rule. The enable stays high after the 16 cycles, and check
       ``line_rules_tail_endless`` finds it in 5 steps (1 s).
   * - ``rtl/tgc_line_control.v:187: bit 0 of 'tail_count - 5'd1' inverted in
       'tail_count <= tail_count - 5'd1;', in the logic of
       u_line_control.tail_count (Yosys's $mux, pin B, bit 0 of 5)``
       (seed 3 engine 107)
     - The same rule. The enable falls 8 cycles after the last word instead
       of 16, and check ``line_rules_tail_by_two`` finds it in 23 steps
       (13 s).
   * - ``rtl/tgc_slope_fetch.v:61: 'read_element == 4'd15' stuck at 0, in the
       logic of tile_column[2].u_slope_fetch.read_busy`` (seed 3 engine 92)
     - *Geyserite-TGC engine specification*, Slope loading: "A burst reads
       the 16 words of one zone from the active bank of every tile, one word
       a cycle", and Memories: "Between lines and bursts ``A_MEN`` is low".
       Check ``fetch_rules`` proves on the slope fetch, with every input
       free, that each macro's ``A_MEN`` is high only with ``A_WEN`` (a ring
       write) or for one of the 16 reads that follow a burst request
       (1 s). Ring writes are allowed at any time, since Memories
       lets the ring write a bank that is neither active nor pending, between
       lines too. The mutant keeps reading after the 16th word, and
       ``fetch_rules_read_endless`` finds the 17th read in 39 steps
       (1 s).
   * - ``rtl/tgc_slope_fetch.v:172: tile_column[0].u_slope_fetch.slope_valid
       stuck at 1`` (seed 2 engine 102)
     - Tile interface: the top "raises ``zone_strobe`` no earlier than the
       cycle after the last ``slope_valid`` of a burst at the tile's pins",
       and Slope loading: "The strobe of arming step 4 follows the last
       shadow write of zone 0 by at least one cycle". With the mutant the
       feeder keeps zone 0's last word on the pins with ``slope_valid``
       high, so element 15's zone-0 pair is written again in the strobe's
       cycle and in every cycle after it. Check ``strobe_rules`` proves on
       the sample input register, the line control and a slope fetch that
       ``zone_strobe`` and ``slope_valid`` are never high in the same cycle
       (51 s, with the bridge assumptions above).
       ``strobe_rules_slope_valid_on`` finds the mutant's strobe in the
       first arming after a commit, at step 109 (23 s), and at step 139
       (37 s) on the release 2.0 RTL with the wider spacing of transfers.
   * - ``rtl/tgc_reset_sync.v:20: u_core_reset_ring_sync.scan_mode stuck at 1
       as the condition of 'scan_mode ? reset_in_n : second_stage', in the
       logic of u_ring_reset_core_sync.reset_out_n`` (default draw engine 99)
       and ``rtl/tgc_reset_sync.v:20: u_core_reset_sync.scan_mode stuck at 1
       as the condition of 'scan_mode ? reset_in_n : second_stage', in the
       logic of u_core_reset_ring_sync.reset_out_n`` (seed 3 engine 10)
     - *Geyserite-TGC engine specification*, Clocks, resets and modes: "Each
       pin is synchronized into its own domain by a two-stage synchronizer,
       ``tgc_reset_sync``, which asserts and releases the domain's reset on
       clock edges, and which ``scan_mode`` bypasses. The same pin is also
       synchronized into the other domain, where it clears that domain's
       half of the ring bridge", and "Resets are taken synchronously because
       the SRAMs and the bridge must not see a reset change their inputs
       between clock edges". Check ``reset_rules`` proves that with
       ``scan_mode`` at 0 the synchronizer's output equals the pin as the
       last two rising clock edges sampled it (1 s). Both mutants
       pass the pin straight to a bridge half, and ``reset_rules_bypass``
       finds the output following the pin at once, in step 0
       (under 1 s).

The rule check ``line_rules`` proves both line control rules on the design
(1 s, with three helper invariants that tie the check's own line
and cycle counters to the line control's registers). Each mutant run uses
the rules alone, as an 80-step bounded check, so that only a rule can fail.
The check requires the enable with every line word, for 16 cycles after the
last one and while ``arming`` is set. It allows the enable beyond that only
within 22 cycles of a burst request, which is shorter than a burst's real
span, because the specification counts its 22 cycles from the burst's first
SRAM address. The check does not require the enable during bursts, since in
the design every burst lies inside a line, its tail or an arming, and the
line control alone cannot see a burst's end.

The strobe rule is checked as "never in the same cycle", which is what the
two quoted sentences give once every ``slope_valid`` at the pins is a word
of a burst, as Slope loading describes, and the next burst starts with the
strobe or after it. Its proof needs the helper invariants that place the
read sequencer and its pipeline behind the last request, tie arming's count
to its two requests, keep the active and pending zone tables valid, and
bound the cycles from the last request to the next boundary strobe of a
weighted line by the zone lengths (at least 8 samples).

.. list-table:: Survivors proved equivalent
   :header-rows: 1
   :widths: 45 55

   * - Survivor as sign-off prints it (seed, level, number)
     - Proof
   * - ``rtl/tgc_slope_fetch.v:68: tile_column[0].u_slope_fetch.address_valid
       is never reset`` (default draw engine 91)
     - ``address_valid``: the slope fetch of tile 0 with the reset
       synchronizer, every input free. Proved that its outputs and SRAM
       inputs are equal and that the register differs only while the core
       reset is held (depth 6, 1 s).
   * - ``rtl/tgc_slope_fetch.v:68: tile_column[1].u_slope_fetch.capture_valid
       is never reset`` (seed 3 engine 14)
     - ``capture_valid``: the slope fetch of tile 1 and a tile's element
       bank behind its root clock gate, every input free, including the
       clock enable and the element bank's control. The slope feeder and the
       tile's slope input register may differ only while their valid is low,
       and the gain and apodization outputs, the SRAM inputs and every pair
       and accumulator are equal (depth 6, 63 s).
   * - ``rtl/tgc_tile_control.v:62: u_control.control_clear is never reset``
       (default draw tile 3, seed 1 tile 92, and as
       ``tile_column[1].u_tile.u_control.control_clear`` seed 2 engine 91)
     - ``control_clear_lane0`` to ``control_clear_lane3``: the tile control
       and the element bank behind the root clock gate, every tile pin free.
       The drawn mutant takes the reset off one lane's copy of the clear, and
       sign-off's text does not say which, so all four are proved. A copy
       differs only while its lane's accumulators are zero and its selects
       are low, and everything the lanes read is equal (depth 6,
       33 s to 29 s).
   * - ``rtl/tgc_tile_control.v:72: u_control.control_strobe is never reset``
       (default draw tile 97)
     - ``control_strobe``: the line control behind the sample input
       register, with the tile control and element bank of one tile behind
       the root clock gate and the slope pins free. A strobe left from before
       a reset copies the shadow pairs into the active pairs at the first
       tile edge. Proved that the strobe and the active pairs differ only
       while the engine holds no patch or in the first 22 cycles of an
       arming, that no word steps an accumulator without a clear then, and
       that every accumulator, the gain and apodization outputs, the control
       word and the valid pipeline are equal (depth 6, 49 s).
       The arming strobe reaches the active pairs at count 22 and loads them
       again.
   * - ``rtl/tgc_tile_control.v:85: u_control.stage_s1_valid is never reset``
       (default draw tile 103), ``rtl/tgc_tile_control.v:72:
       u_control.control_valid is never reset`` (seed 1 tile 104, seed 2
       tile 98) and ``rtl/tgc_tile_control.v:85: u_control.stage_w1_valid is
       never reset`` (seed 1 tile 2, seed 2 tile 108)
     - ``tile_s1_valid``, ``tile_control_valid`` and ``tile_w1_valid``: the
       whole tile at its pins with the lane trees cut (see *The whole-tile
       proofs*). A valid left from before a reset sends one bubble down the
       pipeline with phase 0, since the phase registers are reset. It loads
       S4 as the first phase of a sample but never reaches S5, and the first
       word of the next line, which always has phase 0 and runs one stage
       behind it, reloads every register it touched. Proved with depth 3
       (79 s, 112 s and 107 s).
   * - ``rtl/tgc_sync.v:13: u_ring_bridge.u_acknowledge_sync.first_stage is
       never reset`` (seed 1 engine 10)
     - ``acknowledge_first``: the ring bridge with both clocks and all four
       reset synchronizers, both reset pins and every bridge input free (see
       *The bridge proof*). Either reset clears the core half's acknowledge
       within three core cycles and keeps it at zero, since the ring half's
       request is cleared too, so the stage has sampled that zero before the
       ring half is released. Proved that every bridge output is equal in
       both clock domains (4 s). With the reset pulse cut to one
       ring edge, against *Reset lengths*, the same miter finds a difference
       at ``bridge_busy`` in 56 steps (run by hand), so the proof rests on
       the specification's minimum length.

   * - ``rtl/tgc_element_bank.v:37: u_element_bank.slope_input_valid stuck at
       1`` (seed 1 tile 105, seed 2 tile 92)
     - ``input_valid``: the tile control and element bank behind the root
       clock gate, with the pin rules of *The slope write proofs* assumed.
       Every tile edge then writes the slope input register into its
       element's shadow pair. Between words the register holds the last word
       since the reset, which that element's pair already holds, and a strobe
       finds every element written since the reset. Proved that a shadow pair
       differs only while its element has had no word since the reset or its
       word waits in the input register, and that every active pair,
       accumulator and gain and apodization output is equal (depth 6,
       23 s).
   * - ``rtl/tgc_element_bank.v:57: u_element_bank.element[15].shadow_write
       stuck at 1`` (seed 1 tile 107) and ``rtl/tgc_element_bank.v:57:
       'slope_input_element == INDEX' stuck at 1, in the logic of
       u_element_bank.element[15].shadow_write`` (seed 1 tile 109)
     - ``shadow_write_15`` and ``element_15_match``: the same miter. Element
       15's shadow pair then also takes the other words (every tile edge, or
       every word). Proved that it differs only while a word waits in the
       input register or while the last word since the reset was not
       element 15's, which it is at every strobe, so every active pair,
       accumulator and output is equal (depth 6, 23 s and 26 s).
   * - ``rtl/tgc_clock_gate.v:10:
       tile_column[0].u_tile.lane_slice[0].u_lane.u_s1_gate.clock inverted at
       pin CLK of tile_column[0].u_tile.u_element_bank.element[7].u_shadow_gate.u_cell``
       (seed 3 engine 12)
     - ``shadow_clock``: the same boundary at half-cycle resolution, with the
       strobe rule and the clock rule assumed. Element 7's shadow pair loads
       the word at the falling edge, half a cycle before the design's. Proved
       that the pair differs only between those two edges, while the word
       stands in the input register, and never while a strobe is registered,
       so every active pair, accumulator and output is equal (depth 12 steps,
       3 cycles, 44 s).
   * - ``rtl/tgc_line_control.v:95: u_line_control.line_word stuck at 1 in
       'line_word & word_zero', in the logic of u_line_control.tile_zone_clear``
       (seed 1 engine 18)
     - ``line_clear``: the sample input register and two line controls,
       design and mutant, each driving its own tile control and element bank
       behind its own root clock gate, with every input free (ring transfers
       and slope pins too). The extra clear stands only between lines while
       the engine arms or holds no patch. Proved that every accumulator is
       zero then and that no word steps them in the edge where the extra
       clear acts, so every accumulator, pair and output and every other line
       control output is equal (depth 6, 35 s). The rule check
       still passes on this mutant (80 steps, 14 minutes, run by hand), since
       the specification does not say that ``zone_clear`` is low between
       lines.

No survivor now rests on reasoning alone, and none is left open by the
specification.

The two reset synchronizer survivors were once listed as left open by the
specification, because the
specification bounds the latencies through the bridge only from above. The
statement that the synchronizers assert and release on clock edges, and
that the bridge must not see a reset change between edges, does rule them
out, and ``reset_rules`` now checks it. The check covers the unit alone: it
says nothing about the engine ports, where the bench accepts both outcomes
of a transfer cut by a reset.

Release 1.1
~~~~~~~~~~~

The release 1.1 bench reads ``sum_clipped`` only through ``STATUS``, and no
port shows the core edge at which a ``STATUS`` write reaches the core. A
hand-made mutant of the flag, on which a clear wins over a set in the same
cycle, therefore survives the bench. The rule check ``sum_clipped_rules``
proves the rules of *Geyserite-TGC engine specification*, Clipped output
words, on the patched ``tgc_sum_output`` alone, behind the core reset
synchronizer, with ``tile_sum_data``, ``tile_sum_valid`` and
``clear_sum_clipped`` free in every step. Each rule speaks of the flag after
a core edge and is asserted in every solver step, so the flag must also
keep its value between edges:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Assertion
   * - A word with ``sum_out_valid`` high and any sum at ``0x8000`` or
       ``0x7fff`` sets the flag, even with ``clear_sum_clipped`` high in
       the same cycle
     - ``set_wins``
   * - Without such a word, ``clear_sum_clipped`` clears it
     - ``clear_acts``
   * - With neither, it holds
     - ``flag_holds``
   * - A clear flag stays clear unless such a word is in the register
     - ``only_clipped_sets``
   * - While ``core_reset_n`` is low it is 0, and it stays 0 until the
       first edge after the reset
     - ``reset_clears``, ``reset_leaves_clear``

The check reads ``sum_out_data`` and ``sum_out_valid`` as they stand at the
unit's outputs, because the specification states the rule on the word in
the output register. The collectors and the register take any 64-bit word
from the free tile pins, with ``sum_out_valid`` high at the second edge, so
no value is left out (this is read from the RTL, not proved), and the check
needs no second model of the collectors. It runs on ``smtbmc`` with z3,
since it covers a 64-bit word, and is proved by k-induction at depth 4
(1 s).

The bad case ``sum_clipped_rules_clear_wins`` runs the same assertions,
bounded to 24 steps, on a copy in which the clear wins. It fails at
``set_wins`` in step 9, on a word with ``0x8000`` in tile 2 and a clear in
the same cycle (under 1 s). ``make flag-proofs`` runs both, outside CI and
inside ``make signoff``, and fails when the proof does not pass or the bad
case does not fail. The times are from one ``make -j1 eco1-proofs`` at
release 1.1.

The check covers the unit alone. The line control's decode of
``clear_sum_clipped`` from a ``STATUS`` write with bit 13, the bridge's
delivery of that write, the status synchronizer and the station's bit
mapping are not in it, and rest on the bench.

Gate-level simulation
---------------------

`signoff` runs every run on the synthesized and on the final netlist of
each level, from three random start states and from all ones. The level's
own module comes from the netlist and the rest of the bench's design from
the RTL, so the engine's runs take the tiles as RTL and the tile's runs
judge the tile's netlists in place. All twelve runs pass on both netlists at
both levels (24 of 24 items each), and no netlist differs from the RTL.

Before the power-on reset started with the pins high, all twelve runs
failed from the first random start, mostly in the first cycle that the
bench judged (``sum_out_data changed to 811440e9f81d5a80 between words``).
A reset synchronizer that starts at zero never gives the asynchronously
reset registers a falling edge, so they kept their random start values.
That was the bench's fault, not the design's.

Top clock gate (release 1.2)
----------------------------

The testbench sees only the ports, and three wrong enables of the top clock
gate passed all twelve runs in the design review (RV-11): one without the
reset term, one with the transfer tail loaded with 1 and one without the
``feeder1_valid`` term. The rule of quiescence (*Top clock gate* in the
specification) is therefore checked by a lockstep simulation, ``make
check-lockstep`` (``scripts/lockstep/``). It builds two copies of the engine's
RTL in Verilator, one as it is and one with ``u_top_gate``'s enable held at
1, drives both from the same inputs and compares, at every falling edge of
``core_clk``, every register of both copies (751 registers from Yosys's
elaboration, 187 of them behind the gate with ``transfer_tail`` and
``top_busy``), all 64 tile pins, the SRAM pins other than the clock and the
engine's outputs. It fails whenever an SRAM has ``A_MEN`` high at an edge
that the gate stops, and it compares the eight SRAM arrays at the end.

========================================  ====  ==========  =========  =========  =======
Driver                                    Runs  Cycles      Stopped    Passed     Verdict
========================================  ====  ==========  =========  =========  =======
testbench programs, bench unchanged       12    268,771     137,426    131,345    PASS
random traffic, seeds 1 to 6              6     12,000,000  3,105,773  8,894,227  PASS
random traffic with frequent resets,      4     4,000,000   1,168,410  2,831,590  PASS
seeds 11 to 14
ring reset, then core reset, swept        1     189,268     163,476    25,792     PASS
across the bridge's take edge in 160
steps of 0.5 ns
========================================  ====  ==========  =========  =========  =======

The random driver sends lines with random gaps, cut lines, stray valid
words and line starts, ring writes of every kind including clears of bit
13, and resets of either domain or both. Per 2 million cycles it reached
about 2,750 lines, 83,000 frames, 450 swaps and 100 resets of each domain.
The figures are from the RTL of the 1.2 revision before its first landing,
and the same 23 runs passed in run S8.

``make check-lockstep-cases`` runs three bad cases, each of which must fail:
the transfer tail loaded with 1 (11,102 SRAM accesses at stopped edges in
100,000 random cycles), an enable without the take term (every transfer
lost at the line control), and an enable with ``transfer_valid`` in place
of the take, which only a ring reset at the take edge breaks (RV-10): the
sweep finds it at all 14 offsets that hit that edge, while the bench and
the bench's lockstep pass it.

The lockstep is a zero-delay, two-state simulation from an all-zero start,
so it says nothing about the enable's timing or unknown values, which
sign-off's clock-gating checks and the four-state reset simulation cover.
Scan is held off, resets are at least 160 ns long and the clocks have fixed
periods. The open copy is the 1.2 RTL with its gate held open, not the
released 1.1 RTL; equivalence with 1.1 at the ports rests on the bench.

The four-state reset simulation also reads ``STATUS`` after both resets
together, after a core reset alone and after a ring reset alone, and fails
unless bit 13 is a known 0 each time, and it requires
``top_clock_enable`` and ``top_clock`` to be known after reset. Its bad
cases set ``sum_clipped`` by reset and take the reset off
``transfer_tail``.

Release 1.4
-----------

Release 1.4 adds ``STATUS`` bit 7, ``no_patch_line``, and the metal
revision in ``ID`` bits [7:4] (*Geyserite-TGC engine specification*, Lines
without a patch). As for release 1.1, the 1.3 bench, model and cases stay as
they are. The 1.4 changes of bench and model are ``eco/tb.patch`` and
``eco/model.patch``, which ``make a1-sources`` applies with the RTL patch to
a copy in ``build/a1/src``. The patched generator writes its cases to
``tests/cases/a1/`` (``python3 build/a1/src/model/gen_cases.py``), and
``designs/tgc_engine_a1.json`` runs that bench on them.

The model sets the flag at every line start that the line control accepts
while no patch is active, clears it with a core reset or a ``STATUS`` write
with bit 7, and reads ``ID`` as ``0x0000_5410`` plus the station. Every
``STATUS`` read of the twelve 1.3 runs therefore expects bit 7, and a flag
clear now writes ``0x3F80``. The bench adds two checks of its own:

* Every ``ID`` read of the station must return ``0x0000_5410`` plus
  ``ring_station_id``.
* A monitor judges bit 7 of every ``STATUS`` read from the ports' timing.
  The program marks each line start that sets the flag or may set it. The
  flag is set at the core edge after the one that samples the start, and
  the synchronizer holds it from the second or third ring edge after that.
  Counting from the first ring edge after the set (r1), a read whose beat 2
  is sampled at r1 + 3 or later must show the flag, and one sampled at
  r1 + 1 or earlier must show it as it stood before the set. A clear must
  show from 7 ring cycles after its beat 3, and a core reset from 5 ring
  edges after it falls.

Sign-off takes at most twelve bench runs and 1.3 uses all twelve, so the
flag's own cases run at the end of ``core_reset`` (station 4), in the way
that the clip flag's checks of release 1.1 run at the end of
``saturation``. They follow that run's last core reset, which leaves the
engine without a patch, so they open with the flag's main case: lines after
a core reset and before the next commit. The engine runs without a patch
until that commit, after the first two sweeps, and again after each of the
later core resets. With them ``core_reset`` checks 542 sums and ends at
422 us of simulated time (0.7 s in Verilator).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - What it checks
   * - after the core reset, before the commit
     - A line start without valid and 40 valid words outside a line leave
       the flag clear. A line sets it, and it stays set through a second
       line, a clear of every other flag and writes of bit 7 to
       ``RING_STATUS``, to two unmapped aliases and to another station.
       ``0x0000_0080`` clears it.
   * - start inside a line
     - The ring clears the flag that the line's own start set, and a second
       start 60 samples into the line sets ``frame_error`` alone.
   * - read sweep
     - A start moved one core cycle a step across a read (27 steps). The
       read must show the flag, or must not, wherever the timing above
       decides it, and the read three ring cycles later must show it. In
       the steps where the synchronizer changes at the edge that samples
       beat 2, the bit leaves at beat 3 from ``read_data_low[7]``, which
       must still hold the old value (DR-13).
   * - clear sweep
     - A clear of bits 7 and 12 against a line start moved one core cycle a
       step (29 steps). Each line raises its start again in its second
       cycle, which sets ``frame_error``. The clear lands on the same core
       edge in every step, so the ``frame_error`` of one step must equal the
       ``no_patch_line`` of the next. A flag on which a clear wins over a
       set in the same cycle breaks that pairing.
   * - arming
     - The first commit swaps at once, and a line that starts while the
       engine arms sets ``arm_overlap`` alone. So does a line that starts
       one cycle after a line end.
   * - core reset alone
     - Lines at the first, second and third edge after a core reset. Only
       the third is taken, and only it sets the flag. ``ID`` is read after
       each.
   * - ring reset alone
     - With the flag set, the first read after the reset shows it, and with
       the flag clear it reads clear. ``ID`` is read after the reset.
   * - core reset at a start
     - Core resets falling 0 to 3 cycles after a line start, each after a
       line that set the flag. The flag reads clear afterwards.
   * - both resets
     - With the flag set, both resets together clear it. ``ID`` and
       ``RING_STATUS`` are read after them.
   * - commit sweep
     - A commit with no patch against a line start moved one core cycle a
       step (29 steps), each step after a core reset and a new zone table.
       A read during the line must find either the swap at once with
       ``arm_overlap`` or the commit waiting with ``no_patch_line``, a read
       after the line must agree, the outcome switches once, and the next
       line is weighted by the committed bank.
   * - host sequence
     - After a core reset alone a line sets the flag. The host writes the
       zone table again, commits and writes ``0x0000_0080``, and a weighted
       line leaves the flag clear.

The sweeps step a whole number of core cycles, as those of release 1.1 do,
and rest on the same 1 ps rounding of the core period. Which step meets the
critical cycle depends on the phase between the two clocks, and that phase
changed when the cases moved into ``core_reset``. We therefore bound a
probe into the bench outside the repository (not committed) and ran the
folded ``core_reset`` on the 1.4 RTL. Counting steps from 1, it found:

* read sweep: in steps 15 to 20 the synchronizer output changes between
  the ring edges that sample beat 2 and beat 3, so six reads take bit 7
  from the read register (DR-13);
* clear sweep: in step 10 the second start meets the clear of bit 12, and
  in step 11 the line start is decoded in the cycle of the clear of bit 7;
* commit sweep: in step 9 the commit is judged in the cycle of the line
  start.

In step 11 of the clear sweep and step 9 of the commit sweep the flag was
set at the next edge.

Results of the development run, at commit ``e0d1b5e`` with the 1.4 bench,
model and cases not yet committed. Sign-off ran as ``signoff run
signoff/tgc_engine_a1.toml --only lock,design,bench,coverage,mutants --out
build/signoff/a1_function -j 4`` and ended ``SIGNOFF PARTIAL``, since
``--only`` leaves the other checks out. Every check that it ran passed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Run
     - Result
   * - 1.4 bench and model patches on a copy of the 1.3 RTL, Verilator as
       sign-off builds the bench
     - all 12 runs fail. Each fails at its first ``ID`` read (``ID
       00005404, expected 00005414`` in ``core_reset``), and
       ``commit_rules`` and ``core_reset`` fail on bit 7 too (``STATUS
       00000014: bit 7 clear, but a line started without a patch``)
   * - the same on the 1.4 RTL
     - all 12 runs pass. In ``core_reset`` the monitor judged bit 7 in
       195 reads (51 set, 144 clear)
   * - sign-off lock, design, bench
     - pass, 12 of 12 runs, 3.8 s of simulation
   * - sign-off coverage
     - lines 100% (445 of 445), branches 99.4% (155 of 156, the
       ``scan_mode`` arm of ``tgc_reset_sync``)
   * - sign-off mutants, default draw
     - 29 of 30 caught (1 proved equivalent), control 17 of 20 (1 set aside)
   * - sign-off mutants, seeds 1, 2 and 3 (``--only mutants``)
     - 28, 29 and 26 of 30, control 20, 17 and 18 of 20
   * - sign-off gatesim (``--only gatesim``)
     - 12 runs pass on ``build/a1/synth.v`` and on the netlist of
       ``build/a1/final.odb``, each from three random starts and from all
       ones. That database was the one in the build folder at the time,
       made by the metal-only stage from the gate-level patch as it stood
       uncommitted

The default draw put no mutant in the 1.4 logic, and seed 2 put one there
(``u_line_control.no_patch_line is never reset``), which ``core_reset``
caught. The four survivors of the default draw are the mutants that 1.3's
default draw left (``start_weighted`` stuck at 1, ``tile_clock_enable``
stuck at 1, ``address_valid`` never reset and ``scan_mode`` stuck at 1 in
``tgc_reset_sync``), and *Mutants* answers them. The fold changed neither
them nor the figures of any draw. We ran their checks again on the 1.4 RTL
(``PROOF_RTL=build/a1/src/rtl`` with the proof targets of
``formal/mutants.mk``): ``line_rules``, ``reset_rules`` and
``address_valid`` pass, and ``line_rules_word_zero``,
``line_rules_clock_enable_on``, ``reset_rules_bypass`` and
``address_valid_bad`` fail as they must. The seeds drew three survivors
that *Mutants* does not list, all in the logic of the top clock gate:

* ``'transfer_tail > 2'd1' inverted`` (seed 2). The lockstep of the top
  clock gate, run by hand with the mutant as ``--patch`` on the 1.3 RTL,
  whose gate logic the 1.4 change leaves as it is, fails in all 14 runs
  (12 bench programs and two random runs of 300,000 cycles, ``A_MEN was
  high at the core edge that the top gate stopped``).
* ``u_line_control.transfer_tail is never reset`` (seed 3). The four-state
  reset simulation has this mutant as a bad case (not run here).
* ``u_line_control.top_clock_enable stuck at 1 at pin GATE of
  u_top_gate.u_cell`` (seed 3). It holds the gate open and changes only
  power, which the lockstep cannot see. The power check answers it: with
  the gate's enable held high on the routed A1 netlist
  (``tests/cases/idle_power_top_gate_open.sed``, ``make
  check-idle-power-a1-cases``), the engine draws 5.745 mW between lines
  against the limit of 4.3 mW, and the check fails (runs M2 and S14).

We also made 19 mutants of the 1.4 change by hand, each an edit of the
RTL copy outside the repository, and ran all 12 programs on each. Every one
but the last is caught.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Runs that fail
   * - every start sets the flag, or ``ID`` carries revision 0 or 2
     - all 12
   * - set by valid words outside a line
     - ``saturation``, ``core_reset``, ``both_resets``
   * - set by a start while arming as well
     - ``line_errors``, ``core_reset``
   * - not cleared by a core reset
     - ``core_reset``
   * - never cleared by a write of bit 7
     - ``commit_rules``, ``core_reset``
   * - bit 7 reads 0, or shows ``sum_clipped``
     - ``commit_rules``, ``core_reset``, and ``saturation`` for the second
   * - a clear wins over a set in the same cycle, a start inside a line
       sets it, every line word sets it, it is cleared by bit 8 or by any
       ``STATUS`` write, it is set one cycle late, a commit judged in the
       start's cycle keeps it clear or swaps at once, bit 7 is taken at
       beat 3 without the read register (DR-13)
     - ``core_reset``
   * - the status synchronizer is not cleared by a ring reset
     - none, and ``status_sync`` proves it equal at the ports

The last one cannot show at the ports, because the first read after a ring
reset comes after the synchronizer has sampled the flags again. The clear
sweep's mutant fails on the pairing of steps 10 and 11, the two commit
mutants in step 9 of the commit sweep, and the read register's in step 15
of the read sweep.

``status_sync`` proves that last mutant equal to the design, one boundary
wider than *The bridge proof*. Its miter holds the ring station and the
ring bridge as ``tgc_engine`` connects them, once as designed and once with
the mutant, whose patch replaces ``u_status_sync`` in a copy of the bridge
by two stages of 13 registers without a reset. Both copies share the four
reset synchronizers, the clocks and the reset lengths of the bridge proof,
and take the same free ring inputs, ``ring_station_id``, reset pins and
``core_status``. The miter asserts that ``ring_out_data``,
``ring_out_valid``, ``ring_out_start`` and the transfers into the core
domain (``transfer_valid``, ``transfer_take``, ``transfer_kind``,
``transfer_address`` and ``transfer_data``) are equal, which is everything
that the two units drive. One free ``core_status`` can serve both copies
because the core receives equal transfers in both and so returns equal
status. ``abc pdr`` proves it in 12 s. The mutant's synchronizer keeps
sampling while the ring reset is held, and the design's starts again from
zero, so the two agree from the second ring edge after the release. A read
takes its data at the third edge at the earliest, after a header and an
address beat. With the reset pins held low for one ring edge instead of
four, the proof still passes (run by hand), so it does not rest on *Reset
lengths*. Two runs must fail. ``status_sync_inside`` adds an assertion on
the two synchronizer outputs and fails there under the first ring reset
(step 15, 2 s), so the mutant does differ inside the miter.
``status_sync_bad`` runs the miter on a synchronizer of one stage, with its
reset, and fails at ``ring_out_data`` (9 s to 11 s). ``abc pdr`` does not
return the same trace each time, and in four runs that failure came at step
95, 135 or 145. ``make status-sync-proofs`` runs the three and checks at
which assertion each bad run fails.

In the clean run S14 sign-off's bench (12 of 12 runs), coverage, mutants
(29 of 30 and 17 of 20, the same survivors) and gatesim on the A1 netlist
passed at ``tgc_engine_a1``, and so did the rule check of the flag (``make
a1-proofs``), the four-state check on the 1.4 RTL, its synthesis and the
routed A1 netlist (``make check-xprop-a1``, ``check-xprop-a1-layout``), and
the lockstep of the top clock gate on the 1.4 RTL with the 1.4 bench (23 of
23 runs, ``make check-lockstep-a1``), each with its bad case failing. S14
did not run the other runs of ``make mutant-proofs``. The monitor takes
from the program which starts set the flag, and so rests on the model
there. The clear sweep assumes that ``frame_error`` is set one core edge
after its start word and keeps a set against a clear in the same cycle, as
the specification states for the sticky flags in general.

``make -j1 mutant-proofs`` ran afterwards on the main line's folded 1.4 RTL
at commit ``664b62c``, with all 43 runs of ``formal/mutants.mk``: the 40
of *Mutants* and the three of ``status_sync``. Every run gave its expected
verdict, 22 runs passing and the 21 that must fail failing, in 26 minutes
3 s in all. For this run the bridge miter was brought to the 1.4 bridge. It had
declared 11 status bits, so bits 11 and 12 were tied to 0 at its input and
cut from the compared output, and it had left ``transfer_take``, a bridge
output since release 1.2, unconnected. It now takes 13 bits and compares
``transfer_take`` too. ``acknowledge_bad`` failed at ``bridge_busy`` and
``transfer_lost_event`` in step 87, where *The bridge proof* gives 89.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Runs that must pass (wall clock)
     - Runs that must fail (wall clock)
   * - ``line_rules`` (1 s)
     - ``line_rules_word_zero``, ``line_rules_clock_enable_on``,
       ``line_rules_tail_endless`` (1 s each), ``line_rules_tail_by_two``
       (11 s)
   * - ``fetch_rules`` (1 s)
     - ``fetch_rules_read_endless`` (1 s)
   * - ``strobe_rules`` (30 s)
     - ``strobe_rules_slope_valid_on`` (24 s)
   * - ``reset_rules`` (under 1 s)
     - ``reset_rules_bypass`` (1 s)
   * - ``address_valid`` (1 s)
     - ``address_valid_bad`` (1 s)
   * - ``capture_valid`` (61 s)
     - ``capture_valid_bad`` (3 s)
   * - ``control_clear_lane0`` to ``control_clear_lane3`` (26 s, 27 s,
       28 s, 23 s)
     - ``control_clear_bad`` (2 s)
   * - ``control_strobe`` (39 s)
     - ``control_strobe_bad`` (110 s)
   * - ``acknowledge_first`` (4 s)
     - ``acknowledge_bad`` (4 s)
   * - ``tile_control_valid``, ``tile_w1_valid``, ``tile_s1_valid`` (99 s,
       86 s, 79 s)
     - ``tile_s1_valid_bad`` (106 s)
   * - ``line_clear`` (28 s)
     - ``line_clear_bad`` (416 s)
   * - ``burst_rules`` (40 s)
     - ``burst_rules_clock_no_arming``, ``burst_rules_element_ungated``,
       ``burst_rules_skips_first`` (15 s, 33 s, 34 s)
   * - ``shadow_clock`` (36 s)
     - ``shadow_clock_bad`` (78 s)
   * - ``input_valid``, ``shadow_write_15``, ``element_15_match`` (23 s,
       24 s, 25 s)
     - ``slope_write_bad`` (12 s)
   * - ``status_sync`` (12 s)
     - ``status_sync_inside``, ``status_sync_bad`` (2 s, 11 s)

Release 2.0 line control
------------------------

Release 2.0 changes two things in the line control for 160 MHz (*Patches*
and *Zone loads during a line* in the specification). A zone write is
judged in its own cycle and its entry is written one edge later from a
registered copy of its bank and entry, and the zone end is read through a
copy of the zone index one edge behind it. Neither may change what the
ports show, and the locked bench sees only the ports, so two rule checks in
``formal/`` look inside. ``make zone-write-proofs`` (``formal/zone_write.mk``)
runs them with their covers and bad cases, outside CI, and fails on an
unexpected verdict or when a bad case fails elsewhere than at its named
assertion.

Both take the line control alone on an open clock, with every input free
but the ring transfers, which come as the bridge's core half delivers them:
the payload loaded at the edge after a take, ``transfer_valid`` high for the
following cycle unless a ring reset cuts it, and takes at least three cycles
apart. These are the strobe rule check's assumptions and rest, as there, on
the bridge's handshake without a proof.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it shows
   * - ``zone_write_rules``
     - Reference tables are written as the specification judges each zone
       write, in its own cycle and on the state before a swap at its edge.
       Proved by k-induction (depth 8, 176 s): the design's tables equal
       the reference one edge later (``table_follows``), a commit is judged
       on the reference table's validity (``commit_sees_table``), a landing
       write never reaches the active or the pending bank
       (``landing_outside_patch``), and each write's entry and
       ``write_dropped`` are those of a write decoded in its own cycle, for
       a write in the cycle before a swap, in the swap's cycle, after it and
       away from swaps (``write_before_swap``, ``write_in_swap_cycle``,
       ``write_after_swap``, ``write_apart``).
   * - ``zone_write_cover``
     - A script (bank 0's table and commit, bank 1's table and commit
       waiting for a line end, a write to bank 0 a cycle before, in or after
       that line end) reaches all three swap cases with the write to the
       bank that the swap frees, at step 205 (141 s).
   * - ``zone_write_transfer_late``
     - A copy that takes the whole zone write a cycle late, judged on the
       state after the swap. It fails at ``write_in_swap_cycle`` and
       ``table_follows`` in step 205 (22 s): the write lands in the bank
       just freed and ``write_dropped`` stays clear.
   * - ``zone_boundary_rules``
     - In a weighted line the zone strobe comes with the phase-3 word of
       sample ``E[z] - 1`` for the current zone ``z`` of the active table,
       and with no other word (``strobe_at_zone_end``,
       ``strobe_only_at_phase_3``). The check counts the zone as the ends
       the line has passed, which equals the specification's count for a
       valid table. Proved by k-induction (depth 8, 74 s).
   * - ``zone_boundary_cover``
     - A script (a table with ends 8 and 16,400 to 16,512, a commit, a line
       of 17 samples) reaches a strobe at step 257 (242 s).
   * - ``zone_boundary_bit_14_low``
     - A copy whose zone end loses bit 14 strobes at sample 15 of that
       script and fails at ``strobe_at_zone_end`` in step 321 (32 s).

The last bad case is a survivor. Sign-off's default draw on an
intermediate version of the change, which read the zone end with an
indexed part-select, left ``u_line_control.zone_end[14] stuck at 0``. No
run of the bench kills it: the only zone end with bit 14 set is bank 1's
``E[7]`` in ``workload``, and its lines of 700 samples never leave zone 3.
The draw on the final RTL does not pick it, but the mutant exists there
too, and ``zone_boundary_bit_14_low`` kills it.

The checks say nothing about the top clock gate, whose enable must now pass
the landing edge and one more edge of the validity. The lockstep covers
that: ``make check-lockstep`` passed 23 of 23 runs on the release 2.0 RTL
with the three new registers among those compared behind the gate, and
``make check-lockstep-cases`` failed as it must.

On the release 2.0 RTL sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` passed at ``tgc_engine`` (12 of 12 runs, 30
of 30 and 17 of 20 caught), with the same three control survivors as on
release 1.4 (``address_valid`` never reset, ``scan_mode`` stuck at 1 in
``tgc_reset_sync`` and ``tile_clock_enable`` stuck at 1), which *Mutants*
answers. The bench ran at 137.5 MHz, since the 160 MHz configuration was
not yet in ``signoff/``. ``make mutant-proofs`` and ``make flag-proofs``
passed on the same RTL, and so did the four-state check on the RTL
(``scripts/xcheck/run_xcheck.sh rtl``) with its bad cases. The times of
this section are wall clock from one ``make -j4 mutant-proofs flag-proofs
zone-write-proofs`` of all 52 runs, which took 14 minutes.

Release 2.0
-----------

Release 2.0 runs the locked bench at both grades. The 137.5 MHz cases keep
their names and the 160 MHz cases, generated for 6.25 ns, carry the suffix
``_160`` (``designs/tgc_engine_160.json``). In the clean run S19 sign-off's
bench passed 12 of 12 runs at ``tgc_engine`` and at ``tgc_engine_160``, and
so did its gate-level runs on the routed netlist (24 of 24 items at each),
with coverage at 100% of lines (458) and 99.4% of branches (157 of 158)
and the mutants at 30 of 30 and 17 of 20. The three control survivors are
1.3's (``address_valid`` never reset, ``scan_mode`` stuck at 1,
``tile_clock_enable`` stuck at 1), each answered as in 1.3.
The latency was 13 cycles in every run at both periods.

``make check-sweeps`` binds a probe into the bench and counts, in the three
sweeps that place events in nanoseconds, at which core edge each reset or
commit lands against the transfer or line end it meets. It passes when
every offset of each window is hit at both grades (commit sweep -5 to 5,
reset sweeps -1 to 4); on the cases of release 1.4, which paced each step
by a core mark and so changed the clock phase from step to step, it misses
19 offsets and fails. S19 ran it with its bad case.

The lockstep of the top clock gate runs every bench program of both grades
(12 of 12 at each in S19), with the fixed random seeds and the take-edge
sweeps at 137.5 MHz. The four-state check ran on the RTL, the synthesized
netlists and S19's routed netlists.

Formal runs on the 2.0 RTL: the rule checks of the flags (``make
flag-proofs``) and of the status synchronizer (``make status-sync-proofs``)
and the zone table's rule checks (``make zone-write-proofs``, see
*Release 2.0 line control*) ran in S19, each good proof passing and each
bad copy failing; the full ``make mutant-proofs`` ran on the 2.0 RTL during
its development (52 runs with the zone checks, every verdict as expected)
and again on the sources of ``6ae9f42``, whose RTL, bench and proofs S19's
commit keeps unchanged, every verdict as expected; it is not part of
``make signoff`` and did not run in S19.

What is not checked
-------------------

* Scan. ``scan_enable`` and ``scan_mode`` are held at 0 and ``scan_in`` is
  idle. The chains are checked by the project's scan shift simulation.
* Reset pulses shorter than the specification's minimum of 160 ns, a
  ``ring_station_id`` that changes while the ring runs, and stopped clocks.
  The specification gives no outcome for them.
* The depth counter's hold at 65,535. It needs a line of 262,144 cycles
  (1.9 ms), more simulated time than all twelve runs together, and the
  mutant and gate-level checks repeat every run many times.
* Timing. The bench runs without delays on the RTL and on the synthesized
  netlist, with the kit's SRAM model. Unknown values are checked only where
  the bench tests for them, since Verilator has two states. The four-state
  reset simulation covers unknown control outputs after reset.
* Rules that the specification states for pins inside the engine, which
  the bench cannot reach. Seven of them are proved in ``formal/`` (see
  *Mutants*): the tile clock enable and the zone clear of zero-weighted
  lines on the line control, the SRAM enable on the slope fetch, the strobe
  after a burst's last word and the clock enable during slope bursts on the
  line control and slope fetch, the reset synchronizer's edges, and from
  release 1.1 the clip flag's set, clear and hold on the sum output.
* Latencies inside the bridge and the reset synchronizers, wherever the
  specification leaves the outcome open, as described above.
