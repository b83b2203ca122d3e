Geyserite-TGC verification
==========================

The engine is verified at its ports by one self-checking testbench,
``tgc_engine_tb``, which `signoff` runs at both levels. The tile has no bench
of its own: the tile level takes the same bench and judges the tile in place
as ``dut.tile_column[0].u_tile``. This document describes the bench, its
twelve runs, the figures they print, the mutants that survive and why, and
what the bench leaves unchecked.

Testbench
---------

The bench drives and watches the ports only. What it expects comes from a
bit-exact reference model of the engine, written from *Geyserite-TGC engine
specification* and *Geyserite-TGC interface*. The model holds the
arithmetic (weights, products, rounding, saturation, accumulator steps and
zones) and the engine's state as the ring sees it (patch state, commit rules,
sticky flags, ``STATUS`` and ``RING_STATUS``). A Python generator uses it to
write each run as three files in ``tests/cases/``: a program for the core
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
       steps of 40 ns and of two core cycles near the line end (DR-9).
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
     - A core reset swept in 11 ns steps over a slope write (30 points),
       with ring clock stretches. The write either takes effect or is
       reported in ``transfer_lost`` (DR-8).
   * - ``reset_sweep_ring``
     - A ring reset swept in 7.3 ns steps over a commit (42 points), with
       ring clock stretches. A commit that got through makes the host's
       repeat ignored, and a lost one lets it count (DR-8, R2-4).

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

The survivors below stay. For each, we worked through the RTL for an input
sequence that changes a port, with the ports in every cycle and within the
inputs that the specification allows. None exists for the first group, and
for the second the only change lies where the specification leaves the
outcome open.

.. list-table:: Survivors with no effect at the ports
   :header-rows: 1
   :widths: 45 55

   * - Survivor as sign-off prints it (seed, level, number)
     - Why no port changes
   * - ``rtl/tgc_line_control.v:85: u_line_control.start_weighted stuck at
       1 in '~start_weighted', in the logic of u_line_control.word_zero``
       (default draw engine 29, seed 2 engine 16)
     - The first word of a zero-weighted line steps the phase-0 elements
       instead of clearing them. Its own weight is read before the step,
       and the next word of the line, or the line end, clears every
       accumulator at the following edge, before any weight reads the step.
   * - ``rtl/tgc_line_control.v:95: u_line_control.line_word stuck at 1 in
       'line_word & word_zero', in the logic of u_line_control.tile_zone_clear``
       (seed 1 engine 18)
     - The clear then also stands between lines while the engine arms or
       holds no patch. Every accumulator is zero then, from the line end's
       clear or the reset, and a weighted line starts only after arming has
       ended, when the extra clear has gone.
   * - ``rtl/tgc_sync.v:13: u_ring_bridge.u_acknowledge_sync.first_stage is
       never reset`` (seed 1 engine 10)
     - Either reset clears the core half's acknowledge within three core
       cycles and keeps it at zero, since the ring half's request is cleared
       too. The stage has sampled that zero long before the ring half is
       released, and the stage after it is held in reset until then.
   * - ``rtl/tgc_slope_fetch.v:68: tile_column[0].u_slope_fetch.address_valid
       is never reset`` (default draw engine 91)
     - The synchronized core reset is low for at least one core edge, at
       which the register reloads ``read_busy``, which the reset has
       cleared, while the next stage is held in reset. Only a reset pulse
       between two edges in scan mode, which the functional bench holds at
       0, could leave it set.
   * - ``rtl/tgc_slope_fetch.v:68: tile_column[1].u_slope_fetch.capture_valid
       is never reset`` (seed 3 engine 14)
     - The same as above one stage later: at the edge inside the reset it
       can load the slope feeder, but ``slope_valid`` is held in reset, and
       the feeder is always reloaded in the edge that sets ``slope_valid``.
   * - ``rtl/tgc_line_control.v:97: u_line_control.tile_clock_enable stuck at
       1`` (default draw engine 101)
     - The root clock gate only saves power. When the enable is low, every
       valid, clear, strobe and slope write in the tile is low and every data
       register behind them is gated by a valid, so extra tile clock edges
       change nothing that is used.
   * - ``rtl/tgc_line_control.v:186: 'tail_count != 5'd0' stuck at 1, in the
       logic of u_line_control.tail_count`` (seed 3 engine 96)
     - The tail counter wraps instead of stopping, which only adds tile clock
       edges, as above.
   * - ``rtl/tgc_line_control.v:187: bit 0 of 'tail_count - 5'd1' inverted in
       'tail_count <= tail_count - 5'd1;', in the logic of
       u_line_control.tail_count (Yosys's $mux, pin B, bit 0 of 5)``
       (seed 3 engine 107)
     - The counter steps by two, so the tile clock runs 9 edges after the
       last word of a line instead of 17. The last phase-3 word loads S5 at
       its eighth edge and drops ``sum_valid`` at its ninth, and the line
       end's clear acts at the third, so nothing is left undone.
   * - ``rtl/tgc_slope_fetch.v:172: tile_column[0].u_slope_fetch.slope_valid
       stuck at 1`` (seed 2 engine 102) and
       ``rtl/tgc_element_bank.v:37: u_element_bank.slope_input_valid stuck at
       1`` (seed 1 tile 105, seed 2 tile 92)
     - Between bursts the slope feeder and the tile's slope input register
       hold the last pair written, so each extra shadow write repeats a value
       that its shadow pair already holds. A pair left by a reset is
       overwritten by the zone-0 burst of the arming that must come before
       any weighted line.
   * - ``rtl/tgc_element_bank.v:57: u_element_bank.element[15].shadow_write
       stuck at 1`` (seed 1 tile 107) and ``rtl/tgc_element_bank.v:57:
       'slope_input_element == INDEX' stuck at 1, in the logic of
       u_element_bank.element[15].shadow_write`` (seed 1 tile 109)
     - Element 15's shadow pair then also takes the other elements' words.
       Element 15 is the last word of every burst, the slope input register
       holds it between bursts, and every strobe comes after a burst has
       ended, so at each strobe the pair holds its own word.
   * - ``rtl/tgc_slope_fetch.v:61: 'read_element == 4'd15' stuck at 0, in the
       logic of tile_column[2].u_slope_fetch.read_busy`` (seed 3 engine 92)
     - The sequencer keeps re-reading the zone it was last asked for, so
       every extra shadow write repeats that zone's pair, which the shadow
       already holds, until the next request restarts it. A core reset
       stops it. The ring never writes the bank being read.
   * - ``rtl/tgc_clock_gate.v:10:
       tile_column[0].u_tile.lane_slice[0].u_lane.u_s1_gate.clock inverted at
       pin CLK of tile_column[0].u_tile.u_element_bank.element[7].u_shadow_gate.u_cell``
       (seed 3 engine 12)
     - Element 7's shadow pair loads the same data half a cycle early. That
       shows only if a zone strobe met a shadow write of element 7 in the
       same edge. The arming strobe follows the last zone-0 write, and a
       burst ends 22 cycles after a boundary strobe while a valid zone lasts
       at least 32, so they never meet.
   * - ``rtl/tgc_tile_control.v:62: u_control.control_clear is never reset``
       (default draw tile 3, seed 1 tile 92, and as
       ``tile_column[1].u_tile.u_control.control_clear`` seed 2 engine 91)
     - A clear left from before a reset acts at the first tile edge after
       it, on accumulators that the reset has already cleared.
   * - ``rtl/tgc_tile_control.v:72: u_control.control_strobe is never reset``
       (default draw tile 97)
     - A strobe left from before a reset copies the shadow pairs into the
       active pairs at the first tile edge after it. After a reset the
       engine holds no patch, so every weighted line comes after an arming,
       whose strobe loads the active pairs again, and zero-weighted lines
       clear the accumulators at every word.
   * - ``rtl/tgc_tile_control.v:85: u_control.stage_s1_valid is never reset``
       (default draw tile 103), ``rtl/tgc_tile_control.v:72:
       u_control.control_valid is never reset`` (seed 1 tile 104, seed 2
       tile 98) and ``rtl/tgc_tile_control.v:85: u_control.stage_w1_valid is
       never reset`` (seed 1 tile 2, seed 2 tile 108)
     - A valid left from before a reset sends one bubble down the pipeline
       with phase 0, since the phase registers are reset. It loads S4 as
       the first phase of a sample but never reaches S5, and the first word
       of the next line, which always has phase 0 and runs one stage behind
       it, reloads every register it touched.

Six of these were also built by hand as mutants of every instance, not
only the drawn one: the first word's clear, the clear between lines, the
clock enable stuck at one, the tail counter stepping by two, the endless
read and ``slope_valid`` stuck at one. All twelve runs pass on each from
all-ones and random starts. That agrees with the reasoning above but does
not prove it.

.. list-table:: Survivors whose only effect is left open by the specification
   :header-rows: 1
   :widths: 45 55

   * - Survivor as sign-off prints it (seed, level, number)
     - Why the bench cannot tell
   * - ``rtl/tgc_reset_sync.v:20: u_core_reset_ring_sync.scan_mode stuck at 1
       as the condition of 'scan_mode ? reset_in_n : second_stage', in the
       logic of u_ring_reset_core_sync.reset_out_n`` (default draw engine 99)
     - The ring reset reaches the core half of the bridge without its
       synchronizer. The core half is cleared as ``ring_rst_n`` falls, up to
       three core cycles early, so a transfer whose request reaches the core
       in those cycles is lost instead of performed. Its release comes two
       core cycles early while the ring half is still cleared, which shows
       nowhere. The interface (*Where requests meet*) lets a transfer cut by
       a ring reset take effect or not, and the ``reset_sweep_ring`` run,
       which crosses this window, accepts both.
   * - ``rtl/tgc_reset_sync.v:20: u_core_reset_ring_sync.scan_mode stuck at 1
       as the condition of 'scan_mode ? reset_in_n : second_stage', in the
       logic of u_core_reset_ring_sync.reset_out_n`` (seed 3 engine 10)
     - The core reset reaches the ring half without its synchronizer, so
       ``core_in_reset`` rises and falls with ``core_rst_n`` rather than up to
       three ring cycles later. In those cycles ``STATUS`` and the bridge's
       busy bit read differently, and a write that lands within two ring
       cycles after the pin rises is performed instead of dropped with
       ``transfer_lost``. The specification bounds these latencies only from
       above, and the ``core_reset`` run accepts either outcome of a write at
       the end of a core reset.

Both bypasses are needed in scan mode, and the bench holds ``scan_mode`` at
0, so it checks neither the bypass nor that the synchronizers are there. A
missing synchronizer is left to the crossings check of sign-off.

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
* Latencies inside the bridge and the reset synchronizers, wherever the
  specification leaves the outcome open, as described above.
