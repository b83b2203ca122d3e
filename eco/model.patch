--- a/model/tgc_model.py
+++ b/model/tgc_model.py
@@ -32,7 +32,9 @@
 COMMIT_IGNORED = 1 << 10
 COMMIT_REJECTED = 1 << 11
 FRAME_ERROR = 1 << 12
-CORE_FLAGS = ARM_OVERLAP | WRITE_DROPPED | COMMIT_IGNORED | COMMIT_REJECTED | FRAME_ERROR
+SUM_CLIPPED = 1 << 13
+CORE_FLAGS = (ARM_OVERLAP | WRITE_DROPPED | COMMIT_IGNORED | COMMIT_REJECTED | FRAME_ERROR
+              | SUM_CLIPPED)
 
 # RING_STATUS bits
 BRIDGE_BUSY = 1 << 0
@@ -111,6 +113,11 @@
     return word
 
 
+def clipped(word):
+    """An output word with a sum at -32768 or 32767 in any tile."""
+    return any(((word >> (16 * tile)) & 0xFFFF) in (0x7FFF, 0x8000) for tile in range(TILES))
+
+
 # sample sources shared with the testbench
 
 def xorshift32(state):
@@ -190,7 +197,13 @@
 # engine state at the level of transfers and lines
 
 class Engine:
-    """Patch state, commit rules and registers, applied in the order of events."""
+    """Patch state, commit rules and registers, applied in the order of events.
+
+    Output words reach the engine's state later than the transfers do, so
+    clipped words are held as words in flight, each with the ordering point
+    (tag) after which the ring may count on them. A flag that the ring cannot
+    know is left unknown (clip_unknown).
+    """
 
     def __init__(self, station):
         self.station = station
@@ -208,6 +221,8 @@
         self.pending_bank = 0
         self.core_flags = 0
         self.line_active = False
+        self.clip_unknown = False
+        self.clips_in_flight = []
 
     def ring_reset(self):
         self.ring_flags = RING_RESET_SEEN
@@ -271,6 +286,11 @@
             return self.commit(data & 1)
         if address == STATUS:
             self.core_flags &= ~(data & CORE_FLAGS)
+            if data & SUM_CLIPPED:
+                self.clip_unknown = False
+
+                # a word still in flight may come before or after the clear
+                self.clips_in_flight = [[False, tag] for _, tag in self.clips_in_flight]
             return "status"
         return "none"
 
@@ -310,6 +330,32 @@
         if self.commit_pending:
             self.swap()
 
+    # sum_clipped
+
+    def words_out(self, certain, tag):
+        """Clipped words leave, surely or only in one of the allowed weightings."""
+        self.clips_in_flight.append([certain, tag])
+
+    def words_seen(self, tag):
+        """The ring now sees every word in flight from before tag."""
+        for certain, word_tag in self.clips_in_flight:
+            if word_tag >= tag:
+                continue
+            if certain:
+                self.core_flags |= SUM_CLIPPED
+                self.clip_unknown = False
+            elif not self.core_flags & SUM_CLIPPED:
+                self.clip_unknown = True
+        self.clips_in_flight = [entry for entry in self.clips_in_flight if entry[1] >= tag]
+
+    def clip_known(self):
+        """STATUS bit 13 as a read sees it now: True, False or None (either)."""
+        if self.core_flags & SUM_CLIPPED:
+            return True
+        if self.clip_unknown or self.clips_in_flight:
+            return None
+        return False
+
     def expected_words(self, bank, phase_words):
         if bank is None:
             return [0] * (len(phase_words) // 4)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,8 +2,9 @@
 
 import sys
 
-from tgc_model import (APOD_MAX, GAIN_MAX, Engine, constant_words, line_words, output, pack_bus,
-                       product, random_words, step, table_valid, tile_line, weight, zone_of)
+from tgc_model import (APOD_MAX, GAIN_MAX, STATUS, SUM_CLIPPED, Engine, clipped, constant_words,
+                       line_words, output, pack_bus, pack_sums, product, random_words, step,
+                       table_valid, tile_line, weight, zone_of)
 
 failures = []
 
@@ -104,6 +105,27 @@
 check("write into free bank", engine.write(0x7C05, 5), "slope")
 check("aliased slope address", engine.sram[1][0][5], 5)
 
+# clipped output words
+check("word at 32767", clipped(pack_sums([32767, 0, 0, 0])), True)
+check("word at -32768 in tile 3", clipped(pack_sums([0, 0, 0, -32768])), True)
+check("words one below full scale", clipped(pack_sums([32766, -32767, 32766, -32767])), False)
+check("exact full scale without saturation", output(2097119), 32767)
+engine = Engine(0)
+engine.words_out(True, 1)
+check("clip not yet seen", engine.clip_known(), None)
+engine.words_seen(2)
+check("clip seen", engine.clip_known(), True)
+engine.write(STATUS, 0x1F00)
+check("other flags cleared", engine.clip_known(), True)
+engine.write(STATUS, SUM_CLIPPED)
+check("clip cleared", engine.clip_known(), False)
+engine.words_out(True, 3)
+engine.write(STATUS, SUM_CLIPPED)
+engine.words_seen(4)
+check("clip and clear in either order", engine.clip_known(), None)
+engine.core_reset()
+check("core reset clears clip", engine.clip_known(), False)
+
 if failures:
     for failure in failures:
         print("FAIL", failure)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,4 @@
-"""Writes the testbench programs and expected sums into tests/cases/."""
+"""Writes the testbench programs and expected sums into tests/cases/eco1/."""
 
 import argparse
 import math
@@ -34,6 +34,14 @@
 RING_NS = 40.0
 ALL = 0xFFFFFFFF
 
+COMMAND = "python3 build/eco1/src/model/gen_cases.py (model/gen_cases.py with eco/model.patch)"
+
+# Ring cycles of idle after waiting for a core mark, before a STATUS read
+# counts on the clipped words ahead of the mark. The last of them sets
+# sum_clipped 11 core cycles after the mark, a read shows it from the fourth
+# ring edge after that, and beat 2 comes two ring cycles after the header.
+WORDS_SEEN_IDLE = 4
+
 
 def header(operation, station):
     return (operation << 14) | station
@@ -98,6 +106,8 @@
         self.ring_cmd([WAIT, mark], "wait for core mark %d" % mark)
         if idle:
             self.ring_idle(idle)
+        if idle >= WORDS_SEEN_IDLE:
+            self.engine.words_seen(mark)
 
     def core_waits(self, mark=None, idle=0):
         mark = self.ring_mark() if mark is None else mark
@@ -150,6 +160,7 @@
         between maps a segment index to commands issued before it.
         """
         words = self.samples(segments)
+        first_words = second_words = None
         if weighting == "active":
             bank = self.engine.line_start(overlap=overlap)
         else:
@@ -162,14 +173,17 @@
             mode, first, second = ZERO, 0, 0
         else:
             first = len(self.expected)
-            self.expected += self.engine.expected_words(bank, words)
+            first_words = self.engine.expected_words(bank, words)
+            self.expected += first_words
             second = 0
             mode = EXACT
             if alternative == "zero":
                 mode = EXACT_OR_ZERO
+                second_words = [0] * len(first_words)
             elif alternative is not None:
                 second = len(self.expected)
-                self.expected += self.engine.expected_words(alternative, words)
+                second_words = self.engine.expected_words(alternative, words)
+                self.expected += second_words
                 mode = EITHER
         marker = 0
         if mark_at_start:
@@ -194,6 +208,9 @@
                           % (" continued" if index else "", count,
                              ["random", "constant", "checkerboard"][source], value,
                              ["exact", "zero", "none", "either", "exact or zero"][mode]))
+            if first_words is not None:
+                self.words_out(first_words[offset:offset + count],
+                               (second_words or first_words)[offset:offset + count])
             offset += count
             self.core_ns += (4 * count + (cut if last else 0)) * CORE_NS
         if close and model:
@@ -204,6 +221,13 @@
         if self.engine.line_active:
             self.engine.line_end()
 
+    def words_out(self, first_words, second_words):
+        """Clipped words of one segment; core marks from here on come after them."""
+        first = any(m.clipped(word) for word in first_words)
+        second = any(m.clipped(word) for word in second_words)
+        if first or second:
+            self.engine.words_out(first and second, self.core_marks)
+
     def drain(self):
         self.core_cmd([DRAIN], "wait until every expected sum is out")
 
@@ -235,7 +259,8 @@
         return result
 
     def read(self, address, expect=None, mask=ALL, alternative=None, slot=None, station=None,
-             data=None):
+             data=None, clip="model"):
+        """A read; STATUS bit 13 comes from the model unless clip is "given"."""
         station = self.station if station is None else station
         if data is None:
             data = self.rng.getrandbits(32)
@@ -245,6 +270,15 @@
         else:
             if expect is None:
                 expect = self.engine.read(address)
+            if address == m.STATUS and clip == "model" and not self.engine.core_in_reset:
+                known = self.engine.clip_known()
+                if known is None:
+                    mask &= ~m.SUM_CLIPPED
+                else:
+                    bit = m.SUM_CLIPPED if known else 0
+                    expect = (expect & ~m.SUM_CLIPPED) | bit
+                    if alternative is not None:
+                        alternative = (alternative & ~m.SUM_CLIPPED) | bit
             kind = 2 if alternative is not None else 1
             self.ring_cmd([READ, header(READ_OP, station), address, data, kind, expect & ALL,
                            mask & ALL, (alternative or 0) & ALL,
@@ -458,6 +492,385 @@
     case.quiet_status()
 
 
+# release 1.1: sum_clipped
+
+CLIP_DEPTH = 140
+CLIP_SPACING = 32
+CLIP_SEED = 1400001
+
+# The testbench counts time in picoseconds, so its half core period is rounded.
+CORE_PS = 2 * round(CORE_NS * 500)
+
+
+def whole_core_cycles(ring_cycles):
+    """Stretch in ps that makes ring_cycles last a whole number of core cycles."""
+    length = ring_cycles * round(RING_NS * 1000)
+    return -length % CORE_PS
+
+
+def stepped_idle(case, cycles, step_cycles):
+    """Idle that ends a step of the sweeps on the same phase of the core clock."""
+    case.ring_idle(cycles - 2)
+    case.ring_cmd([PHASE, whole_core_cycles(step_cycles)], "stretch the ring clock")
+    case.ring_idle(2)
+
+
+def weights_by_depth(case, bank, depths):
+    """Weights of every element of every tile (tile, element) at depths 0 .. depths - 1."""
+    ends = case.engine.ends[bank]
+    gain = [[0] * m.ELEMENTS for _ in range(m.TILES)]
+    apod = [[0] * m.ELEMENTS for _ in range(m.TILES)]
+    table = []
+    for depth in range(depths):
+        table.append([[m.weight(gain[tile][element], apod[tile][element])
+                       for element in range(m.ELEMENTS)] for tile in range(m.TILES)])
+        zone = m.zone_of(ends, depth)
+        for tile in range(m.TILES):
+            for element in range(m.ELEMENTS):
+                pair = case.engine.sram[bank][tile][16 * zone + element]
+                gain[tile][element], apod[tile][element] = m.step(gain[tile][element],
+                                                                  apod[tile][element], pair)
+    return table
+
+
+def element_samples(period):
+    return [[m.element_sample(period, tile, element) for element in range(m.ELEMENTS)]
+            for tile in range(m.TILES)]
+
+
+def clip_candidates(source):
+    """Sample values (or seeds) to try for a checked word, with their samples."""
+    if source == CONSTANT:
+        values = [value for magnitude in range(1, 2049) for value in (magnitude, -magnitude)
+                  if value != 2048]
+        return [(value, element_samples(m.constant_words(value, 4))) for value in values]
+    return [(seed, element_samples(m.random_words(seed, 4)))
+            for seed in range(CLIP_SEED, CLIP_SEED + 4000)]
+
+
+def unclamped(total):
+    return (total + 32) >> 6
+
+
+def clip_events():
+    """Checked words: a name, the sample source, a test on the four raw tile sums, and
+    whether the word sets sum_clipped."""
+    def only(tile, sign):
+        def test(totals):
+            for index, total in enumerate(totals):
+                value = unclamped(total)
+                if index == tile and not (value > 32767 if sign > 0 else value < -32768):
+                    return False
+                if index != tile and not -32768 < value < 32767:
+                    return False
+            return True
+        return test
+
+    def every(value):
+        return lambda totals: all(unclamped(total) == value for total in totals)
+
+    events = [
+        ("32766 in every tile", CONSTANT, every(32766), False),
+        ("-32767 in every tile", CONSTANT, every(-32767), False),
+        ("32767 in every tile, not saturated", CONSTANT, every(32767), True),
+        ("-32768 in every tile, not saturated", CONSTANT, every(-32768), True),
+    ]
+    for sign in (1, -1):
+        for tile in range(m.TILES):
+            events.append(("tile %d alone saturated %s" % (tile, "high" if sign > 0 else "low"),
+                           RANDOM, only(tile, sign), True))
+    return events
+
+
+def find_word(weights, candidates, test):
+    """First candidate whose sample period passes test at these weights."""
+    for value, samples in candidates:
+        totals = [sum(m.product(samples[tile][element], weights[tile][element])
+                      for element in range(m.ELEMENTS)) for tile in range(m.TILES)]
+        if test(totals):
+            return value
+    return None
+
+
+def clipped_word_line(case, mark, idle_core):
+    """A line with one saturated word, idle_core core cycles after a ring mark."""
+    case.core_waits(mark, idle=idle_core)
+    case.line([(CLIP_DEPTH, CONSTANT, 0), (1, CONSTANT, 2047), (2, CONSTANT, 0)])
+
+
+def checked_words_line(case, weights, candidates, events, first_depth, last_depth):
+    """One line with a checked word for each event, from first_depth on.
+
+    Each checked word is followed by a read, a clear of bit 13 and a read,
+    all done before the next checked word leaves.
+    """
+    bank = case.engine.active_bank
+    placed = []
+    depth = first_depth
+    for name, source, test, sets in events:
+        while True:
+            assert depth <= last_depth, "no depth left for " + name
+            value = find_word(weights[depth], candidates[source], test)
+            if value is not None:
+                break
+            depth += 1
+        placed.append((depth, source, value, sets))
+        depth += CLIP_SPACING
+
+    def check_word():
+        case.ring_waits(case.core_mark(), idle=WORDS_SEEN_IDLE)
+        case.status(line_active=True, arming=False)
+        case.write(m.STATUS, m.SUM_CLIPPED)
+        case.ring_idle(SYNC)
+        case.status(line_active=True, arming=False)
+
+    segments = []
+    between = {}
+    depth = 0
+    for word_depth, source, value, _ in placed:
+        segments.append((word_depth - depth, CONSTANT, 0))
+        segments.append((1, source, value))
+        between[len(segments)] = check_word
+        depth = word_depth + 1
+    segments.append((CLIP_SPACING, CONSTANT, 0))
+    expected = case.engine.expected_words(bank, case.samples(segments))
+    assert [depth for depth, word in enumerate(expected) if m.clipped(word)] == \
+        [depth for depth, _, _, sets in placed if sets]
+    case.core_waits(idle=m.LINE_GAP)
+    case.line(segments, between=between)
+    case.settle()
+    case.quiet_status()
+
+
+def clipping(case):
+    """sum_clipped on the saturation patch, whose zone 0 ramps every weight to full scale."""
+    bank = case.engine.active_bank
+    table = list(case.engine.ends[bank])
+    weights = weights_by_depth(case, bank, table[0])
+    unchecked = ~(m.LINE_ACTIVE | m.ARMING)
+
+    # write-one-to-clear of every other bit, and of bit 13 alone
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(10, RANDOM, 1301)], cut=2)
+    case.engine.core_flags |= m.FRAME_ERROR
+    case.settle()
+    case.quiet_status()
+    case.clear_status(0xFFFF & ~m.SUM_CLIPPED)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(7, RANDOM, 1302)], cut=3)
+    case.engine.core_flags |= m.FRAME_ERROR
+    case.settle()
+    case.quiet_status()
+    case.write(m.STATUS, m.SUM_CLIPPED)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+    case.clear_status()
+    case.ring_idle(SYNC)
+    case.quiet_status()
+
+    # words at and one below full scale, and each tile saturating alone
+    candidates = {source: clip_candidates(source) for source in (CONSTANT, RANDOM)}
+    events = clip_events()
+    checked_words_line(case, weights, candidates, events[:4], CLIP_DEPTH, table[0] - 8)
+    checked_words_line(case, weights, candidates, events[4:], 330, table[0] - 8)
+
+    # a clipped word held on the port after its line, while bit 13 is cleared
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(CLIP_DEPTH, CONSTANT, 0), (1, CONSTANT, -2048)])
+    case.ring_waits(case.core_mark(), idle=WORDS_SEEN_IDLE)
+    case.status(line_active=None, arming=None)
+    case.write(m.STATUS, m.SUM_CLIPPED)
+    case.ring_idle(SYNC)
+    case.status(line_active=None, arming=None)
+    case.ring_idle(40)
+    case.quiet_status()
+
+    # writes with bit 13 set that must not clear the flag: other registers of
+    # the core, STATUS aliases, RING_STATUS and STATUS of another station
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(CLIP_DEPTH, CONSTANT, 0), (1, CONSTANT, 2047), (2, CONSTANT, 0)])
+    case.settle()
+    case.quiet_status()
+    free = 1 - bank
+    case.write(zone_address(free, 0), m.SUM_CLIPPED)
+    case.write(slope_address(free, 0, 0), m.SUM_CLIPPED)
+    case.write(m.COMMIT, m.SUM_CLIPPED | bank)
+    case.write(0xA030, m.SUM_CLIPPED)
+    case.write(0x8038, m.SUM_CLIPPED)
+    case.write(m.RING_STATUS, m.SUM_CLIPPED)
+    case.write(m.STATUS, m.SUM_CLIPPED, station=(case.station + 1) % 8)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+    case.clear_status()
+    case.ring_idle(SYNC)
+    case.quiet_status()
+
+    # clear and clipped word in the same core cycle
+    # The ring does not wait in this sweep and each step lasts a whole number
+    # of core cycles, so the clear lands on the same core edge after each
+    # ring mark while the word comes one core cycle later at each step. Words
+    # loaded before the clear's beat 3 are cleared, words more than three
+    # ring cycles after it stay set, and between them the outcome switches
+    # once, from clear to set. One step has the word loaded at the edge where
+    # the clear lands, but the ports do not show which.
+    step_ring = 130
+    write_idle = 102
+    beat3 = RING_NS * write_idle + 140
+    read_beat2 = beat3 + RING_NS * (SYNC + 3)
+    line_status = case.engine.status() & unchecked & ~m.SUM_CLIPPED
+    core_ns = CORE_PS / 1000
+    outcomes = []
+    for idle_core in range(3, 27):
+        earliest = (idle_core + 4 * CLIP_DEPTH + 13.5) * core_ns
+        latest = earliest + core_ns
+        if latest < beat3 - 1:
+            outcome = 0
+        elif earliest > beat3 + 3 * RING_NS + 1:
+            outcome = 1
+        else:
+            outcome = None
+        assert latest + core_ns + 4 * RING_NS < read_beat2
+        mark = case.ring_mark()
+        case.ring_idle(write_idle)
+        case.write(m.STATUS, m.SUM_CLIPPED, apply=False)
+        case.ring_idle(SYNC)
+        slot = case.slot()
+        case.read(m.STATUS, line_status | (m.SUM_CLIPPED if outcome else 0), unchecked,
+                  alternative=None if outcome is not None else line_status | m.SUM_CLIPPED,
+                  slot=slot, clip="given")
+        stepped_idle(case, step_ring - write_idle - 8 - SYNC, step_ring)
+        clipped_word_line(case, mark, idle_core)
+        outcomes.append((slot, outcome))
+    assert outcomes[0][1] == 0 and outcomes[-1][1] == 1
+    for (earlier, _), (later, _) in zip(outcomes, outcomes[1:]):
+        case.check("ring", earlier, m.SUM_CLIPPED, m.SUM_CLIPPED, later, m.SUM_CLIPPED,
+                   m.SUM_CLIPPED, "a word later against the clear is not cleared either")
+    case.slots -= len(outcomes)
+    case.settle()
+    case.quiet_status()
+    case.write(m.STATUS, m.SUM_CLIPPED)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+
+    # reads while the flag sets
+    # The same stepping moves the word across a read's beat 2. Reads before
+    # the set show the flag clear, reads from the fourth ring edge after it
+    # show it set, and between them the outcome switches once.
+    step_ring = 136
+    read_idle = 107
+    read_beat2 = RING_NS * read_idle + 100
+    outcomes = []
+    for idle_core in range(2, 31):
+        earliest = (idle_core + 4 * CLIP_DEPTH + 14.5) * core_ns
+        latest = earliest + core_ns
+        if latest + 4 * RING_NS < read_beat2 - 1:
+            outcome = 1
+        elif earliest > read_beat2 + 1:
+            outcome = 0
+        else:
+            outcome = None
+        assert latest + 4 * RING_NS < read_beat2 + 7 * RING_NS
+        mark = case.ring_mark()
+        case.ring_idle(read_idle)
+        slot = case.slot()
+        case.read(m.STATUS, line_status | (m.SUM_CLIPPED if outcome else 0), unchecked,
+                  alternative=None if outcome is not None else line_status | m.SUM_CLIPPED,
+                  slot=slot, clip="given")
+        case.ring_idle(3)
+        case.read(m.STATUS, line_status | m.SUM_CLIPPED, unchecked, clip="given")
+        clipped_word_line(case, mark, idle_core)
+        case.write(m.STATUS, m.SUM_CLIPPED)
+        case.ring_idle(SYNC)
+        case.read(m.STATUS, line_status, unchecked, clip="given")
+        stepped_idle(case, step_ring - read_idle - 19 - SYNC, step_ring)
+        outcomes.append((slot, outcome))
+    assert outcomes[0][1] == 1 and outcomes[-1][1] == 0
+    for (earlier, _), (later, _) in zip(outcomes, outcomes[1:]):
+        case.check("ring", later, m.SUM_CLIPPED, m.SUM_CLIPPED, earlier, m.SUM_CLIPPED,
+                   m.SUM_CLIPPED, "a read that saw a later word set sees an earlier one set")
+    case.slots -= len(outcomes)
+    case.settle()
+    case.write(m.STATUS, m.SUM_CLIPPED)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+
+    # reads while the flag clears
+    # A read placed right after the clear samples beat 2 three ring cycles
+    # after the clear's beat 3, and the clear shows from seven on.
+    outcomes = []
+    for gap in range(5):
+        case.core_waits(idle=m.LINE_GAP)
+        case.line([(CLIP_DEPTH, CONSTANT, 0), (1, CONSTANT, 2047), (2, CONSTANT, 0)])
+        case.ring_waits(case.core_mark(), idle=WORDS_SEEN_IDLE)
+        case.status(line_active=None, arming=None)
+        case.write(m.STATUS, m.SUM_CLIPPED)
+        case.ring_idle(gap)
+        slot = case.slot()
+        outcome = 0 if 3 + gap >= 7 else None
+        case.read(m.STATUS, line_status, unchecked,
+                  alternative=None if outcome is not None else line_status | m.SUM_CLIPPED,
+                  slot=slot, clip="given")
+        case.ring_idle(SYNC)
+        case.status(line_active=None, arming=None)
+        outcomes.append(slot)
+    for earlier, later in zip(outcomes, outcomes[1:]):
+        case.check("ring", earlier, m.SUM_CLIPPED, 0, later, m.SUM_CLIPPED, 0,
+                   "a read that saw the clear is followed by reads that see it")
+    case.slots -= len(outcomes)
+
+    # ring resets with the flag set and with it clear; the first read shows it
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(CLIP_DEPTH, CONSTANT, 0), (4, CONSTANT, -2048), (4, CONSTANT, 0)])
+    case.settle()
+    case.quiet_status()
+    for _ in range(2):
+        case.reset("ring", RING, offset_ps=9000, ps=170000)
+        case.engine.ring_reset()
+        case.wait_reset("ring", RING, 3)
+        case.quiet_status()
+        case.read(m.RING_STATUS)
+        case.clear_ring_status()
+        case.write(m.STATUS, m.SUM_CLIPPED)
+        case.ring_idle(SYNC)
+        case.quiet_status()
+
+    # core resets in mid-line, one core cycle apart against the stream of
+    # clipped words, so that one takes hold in the cycle of a set
+    def check_word_set():
+        case.ring_waits(case.core_mark(), idle=WORDS_SEEN_IDLE)
+        case.status(line_active=True, arming=False)
+
+    for offset in range(4):
+        def core_reset_now(offset=offset):
+            case.reset("core", CORE, offset_cycles=offset, offset_ps=1000, cycles=23)
+            case.core_mark()
+
+        case.core_waits(idle=m.LINE_GAP)
+        case.line([(CLIP_DEPTH, CONSTANT, 0), (4, CONSTANT, 2047), (36, CONSTANT, 2047),
+                   (24, CONSTANT, 2047)], between={2: check_word_set, 3: core_reset_now},
+                  close=False)
+        case.engine.line_active = False
+        case.engine.core_reset()
+        case.ring_waits(case.core_marks)
+        case.wait_reset("ring", CORE, 4)
+        case.ring_idle(WORDS_SEEN_IDLE)
+        case.quiet_status()
+        case.write_table(bank, table)
+        case.commit(bank)
+        case.ring_idle(SYNC)
+        case.status(line_active=False)
+    case.settle()
+    case.quiet_status()
+    case.read(m.RING_STATUS)
+
+
+def saturation_and_clipping(case):
+    saturation(case)
+    clipping(case)
+
+
 def zones(case):
     minimum_table = [8 * (z + 1) for z in range(m.ZONE_ENDS)]
     case.read(m.ID)
@@ -1133,7 +1546,7 @@
 RUNS = [
     ("workload", workload, 3),
     ("zones", zones, 1),
-    ("saturation", saturation, 3),
+    ("saturation", saturation_and_clipping, 3),
     ("line_errors", line_errors, 7),
     ("commit_rules", commit_rules, 2),
     ("ring_frames", ring_frames, 6),
@@ -1148,8 +1561,7 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
-                                                      "cases"))
+    parser.add_argument("--out", default=os.path.join("tests", "cases", "eco1"))
     parser.add_argument("--only", nargs="*")
     args = parser.parse_args()
     os.makedirs(args.out, exist_ok=True)
@@ -1158,7 +1570,7 @@
             continue
         case = Case(name, station, seed=1000 + index, ring_phase_ps=12900 + 1300 * index)
         build(case)
-        watchdog = case.save(args.out, "python3 model/gen_cases.py")
+        watchdog = case.save(args.out, COMMAND)
         print("%-18s %6d sums  core %8.1f us  ring %8.1f us  watchdog %d us"
               % (name, len(case.expected), case.core_ns / 1000, case.ring_ns / 1000,
                  watchdog // 1000))
