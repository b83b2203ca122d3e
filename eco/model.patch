--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,4 @@
-"""Writes the testbench programs and expected sums into tests/cases/eco1/."""
+"""Writes the testbench programs and expected sums into tests/cases/a1/."""
 
 import argparse
 import math
@@ -13,8 +13,12 @@
 CONFIG = 15
 
 # LINE flags, sample sources and expectations
+# SETS_FLAG marks a line whose start sets no_patch_line, MAY_SET one whose
+# start may set it, so that the testbench can judge STATUS bit 7 by itself.
 CONTINUE = 1
 THROUGHPUT = 2
+SETS_FLAG = 4
+MAY_SET = 8
 RANDOM, CONSTANT, CHECKERBOARD = 0, 1, 2
 EXACT, ZERO, NONE, EITHER, EXACT_OR_ZERO = range(5)
 NO_SLOT = 0xFF
@@ -34,7 +38,7 @@
 RING_NS = 40.0
 ALL = 0xFFFFFFFF
 
-COMMAND = "python3 model/gen_cases.py"
+COMMAND = "python3 build/a1/src/model/gen_cases.py (model/gen_cases.py with eco/model.patch)"
 
 # Ring cycles of idle after waiting for a core mark, before a STATUS read
 # counts on the clipped words ahead of the mark. The last of them sets
@@ -150,23 +154,30 @@
 
     def line(self, segments, weighting="active", alternative=None, overlap=False, cut=0,
              extra_starts=(), mark_at_start=False, throughput=False, slot=None, close=True,
-             between=None, model=True):
+             between=None, model=True, no_patch=None):
         """One line on the sample port.
 
         segments is a list of (samples, source, value). weighting is "active"
         (from the engine state), "zero", "none" (ignored by the engine) or a
         bank; alternative is a second allowed weighting. extra_starts holds
         (segment, cycle) pairs that raise the line start inside the line.
-        between maps a segment index to commands issued before it.
+        between maps a segment index to commands issued before it. no_patch
+        says whether the start sets no_patch_line (True, False or "maybe");
+        by default the engine state decides.
         """
         words = self.samples(segments)
         first_words = second_words = None
+        if no_patch is None:
+            no_patch = model and weighting != "none" and not self.engine.has_patch
+        tag = MAY_SET if no_patch == "maybe" else SETS_FLAG if no_patch else 0
         if weighting == "active":
             bank = self.engine.line_start(overlap=overlap)
         else:
             bank = None if weighting in ("zero", "none") else weighting
-            if model:
-                self.engine.line_active = weighting != "none"
+            if model and weighting == "none":
+                self.engine.line_active = False
+            elif model:
+                self.engine.line_start()
         if weighting == "none":
             mode, first, second = NONE, 0, 0
         elif bank is None and alternative is None:
@@ -193,7 +204,7 @@
         for index, (count, source, value) in enumerate(segments):
             if between and index in between:
                 between[index]()
-            flags = (CONTINUE if index else 0) | (THROUGHPUT if throughput else 0)
+            flags = (CONTINUE if index else tag) | (THROUGHPUT if throughput else 0)
             extra = ALL
             for segment, cycle in extra_starts:
                 if segment == index:
@@ -1324,6 +1335,10 @@
         case.read(m.RING_STATUS)
         case.quiet_status()
 
+    # Sign-off takes at most twelve bench runs, so the release 1.4 cases of
+    # no_patch_line run here, after the last core reset and before any commit.
+    lines_without_patch(case)
+
 
 def ring_reset(case):
     start_engine(case, first_end=700)
@@ -1543,6 +1558,397 @@
     case.quiet_status()
 
 
+# release 1.4: no_patch_line
+
+NPL_FIRST_END = 60
+
+
+def no_patch_read_sweep(case, seed):
+    """Reads while the flag sets, the set moved a core cycle a step across beat 2.
+
+    A start sets the flag 1.5 to 2.5 core cycles after the core sees the
+    ring mark and idles. A read shows it when the third ring edge after the
+    set comes before beat 2, and shows the old value when the second one
+    comes at beat 2 or later. In the steps where that second edge is beat 2
+    itself, the synchronizer changes between beat 2 and beat 3, and only the
+    read register keeps the old value. The next read must show the set.
+    """
+    step_ring = 40
+    read_idle = 3
+    read_beat2 = RING_NS * read_idle + 100
+    core_ns = CORE_PS / 1000
+    unchecked = ~(m.LINE_ACTIVE | m.ARMING)
+    base = case.engine.status() & unchecked & ~m.NO_PATCH_LINE
+    outcomes = []
+    at_beat2 = 0
+    for idle_core in range(4, 31):
+        earliest = (idle_core + 1.5) * core_ns
+        latest = earliest + core_ns
+        if latest < read_beat2 - 3 * RING_NS - 1:
+            outcome = 1
+        elif earliest > read_beat2 - 2 * RING_NS + 1:
+            outcome = 0
+            at_beat2 += latest < read_beat2 - RING_NS - 1
+        else:
+            outcome = None
+        assert latest < read_beat2 + 7 * RING_NS - 3 * RING_NS - 1
+        mark = case.ring_mark()
+        case.ring_idle(read_idle)
+        slot = case.slot()
+        case.read(m.STATUS, base | (m.NO_PATCH_LINE if outcome else 0), unchecked,
+                  alternative=None if outcome is not None else base | m.NO_PATCH_LINE,
+                  slot=slot, clip="given")
+        case.ring_idle(3)
+        case.read(m.STATUS, base | m.NO_PATCH_LINE, unchecked, clip="given")
+        case.core_waits(mark, idle=idle_core)
+        case.line([(2, RANDOM, seed + idle_core)])
+        case.clear_status(m.NO_PATCH_LINE)
+        case.ring_idle(SYNC)
+        case.read(m.STATUS, base, unchecked, clip="given")
+        stepped_idle(case, step_ring - read_idle - 19 - SYNC, step_ring)
+        outcomes.append((slot, outcome))
+    assert outcomes[0][1] == 1 and outcomes[-1][1] == 0 and at_beat2 >= 3
+    for (earlier, _), (later, _) in zip(outcomes, outcomes[1:]):
+        case.check("ring", later, m.NO_PATCH_LINE, m.NO_PATCH_LINE, earlier, m.NO_PATCH_LINE,
+                   m.NO_PATCH_LINE, "a read that saw a later start sees an earlier one")
+    case.slots -= len(outcomes)
+
+
+def no_patch_clear_sweep(case, seed):
+    """A clear of bits 7 and 12, with the start of a line moved a core cycle a step.
+
+    Each line also raises its start again one cycle later, inside the line,
+    which sets frame_error. The clear lands on the same core edge in every
+    step, so the frame_error of a step shows what no_patch_line shows one
+    step later: both flags keep a set that meets the clear in one cycle, so
+    they switch from cleared to set one step apart.
+    """
+    step_ring = 48
+    write_idle = 2
+    read_gap = 5
+    beat3 = RING_NS * write_idle + 140
+    read_beat2 = beat3 + 120 + RING_NS * read_gap
+    core_ns = CORE_PS / 1000
+    both = m.NO_PATCH_LINE | m.FRAME_ERROR
+    unchecked = ~(m.LINE_ACTIVE | m.ARMING)
+    base = case.engine.status() & unchecked & ~both
+
+    def outcome(set_ns):
+        if set_ns + core_ns < beat3 - 1:
+            return 0
+        if set_ns > beat3 + 3 * RING_NS + 1:
+            return 1
+        return None
+
+    outcomes = []
+    for idle_core in range(22, 51):
+        earliest = (idle_core + 1.5) * core_ns
+        flags = {m.NO_PATCH_LINE: outcome(earliest), m.FRAME_ERROR: outcome(earliest + core_ns)}
+        assert earliest + 2 * core_ns < read_beat2 - 3 * RING_NS - 1
+        assert read_beat2 >= beat3 + 7 * RING_NS
+        expect = base
+        mask = unchecked
+        for bit, value in flags.items():
+            if value is None:
+                mask &= ~bit
+            elif value:
+                expect |= bit
+        mark = case.ring_mark()
+        case.ring_idle(write_idle)
+        case.write(m.STATUS, both, apply=False)
+        case.ring_idle(read_gap)
+        slot = case.slot()
+        case.read(m.STATUS, expect, mask, slot=slot, clip="given")
+        case.core_waits(mark, idle=idle_core)
+        case.line([(2, RANDOM, seed + idle_core)], extra_starts=[(0, 1)])
+        case.engine.core_flags |= m.FRAME_ERROR
+        case.clear_status(both)
+        case.ring_idle(SYNC)
+        case.read(m.STATUS, base, unchecked, clip="given")
+        stepped_idle(case, step_ring - write_idle - 16 - read_gap - SYNC, step_ring)
+        outcomes.append((slot, flags))
+    assert set(outcomes[0][1].values()) == {0} and set(outcomes[-1][1].values()) == {1}
+    for (earlier, _), (later, _) in zip(outcomes, outcomes[1:]):
+        case.check("ring", earlier, m.NO_PATCH_LINE, m.NO_PATCH_LINE, later, m.NO_PATCH_LINE,
+                   m.NO_PATCH_LINE, "a later start is not cleared either")
+        case.check("ring", earlier, m.FRAME_ERROR, m.FRAME_ERROR, later, m.NO_PATCH_LINE,
+                   m.NO_PATCH_LINE, "a start in the cycle of a surviving frame_error survives")
+        case.check("ring", earlier, m.FRAME_ERROR, 0, later, m.NO_PATCH_LINE, 0,
+                   "a start in the cycle of a cleared frame_error is cleared")
+    case.slots -= len(outcomes)
+
+
+def commit_at_start_sweep(case, seed):
+    """A commit with no patch, with the start of a line moved a core cycle a step.
+
+    Each step begins with a core reset and the zone table written again. A
+    commit judged before the start's cycle swaps at once, and the line starts
+    while the engine arms (arm_overlap). A commit judged in that cycle or
+    later finds the line running and waits for its end, and the line sets
+    no_patch_line. Both lines are weighted by zero, and the next line by the
+    committed bank. A read during the line must find one state or the other.
+    """
+    bank = 0
+    ends = [NPL_FIRST_END + 8 * z for z in range(m.ZONE_ENDS)]
+    step_ring = 160
+    write_idle = 2
+    during_gap = 12
+    after_gap = 28
+    beat3 = RING_NS * write_idle + 140
+    during_beat2 = beat3 + 120 + RING_NS * during_gap
+    after_beat2 = during_beat2 + 160 + RING_NS * after_gap
+    core_ns = CORE_PS / 1000
+    line_samples = 40
+    swapped = m.HAS_PATCH | (m.ACTIVE_BANK if bank else 0)
+    waiting = m.COMMIT_PENDING | (m.PENDING_BANK if bank else 0)
+    during = [swapped | m.LINE_ACTIVE | m.ARM_OVERLAP, waiting | m.LINE_ACTIVE | m.NO_PATCH_LINE]
+    after = [swapped | m.ARM_OVERLAP, swapped | m.NO_PATCH_LINE]
+    outcomes = []
+    idles = range(24, 53)
+    for index, idle_core in enumerate(idles):
+        sampled = (idle_core + 0.5) * core_ns
+        if sampled + core_ns < beat3 - 1:
+            outcome = 1
+        elif sampled > beat3 + 3 * RING_NS + 2 * core_ns + 1:
+            outcome = 0
+        else:
+            outcome = None
+        assert during_beat2 > sampled + 2 * core_ns + 3 * RING_NS + 1
+        assert during_beat2 < (idles[0] + 4 * line_samples) * core_ns - RING_NS
+        assert after_beat2 > (idles[-1] + 1 + 4 * line_samples + 45) * core_ns + 3 * RING_NS + 1
+
+        case.reset("ring", CORE, offset_ps=9000, cycles=4)
+        case.engine.core_reset()
+        case.wait_reset("ring", CORE, 4)
+        case.quiet_status()
+        if index % 10 == 0:
+            case.read(m.ID)
+        case.write_table(bank, ends)
+        mark = case.ring_mark()
+        case.ring_idle(write_idle)
+        case.write(m.COMMIT, bank | (case.rng.getrandbits(15) << 17), apply=False)
+        case.ring_idle(during_gap)
+        first = case.slot()
+        second = case.slot()
+        case.read(m.STATUS, during[outcome or 0], ~m.ARMING,
+                  alternative=during[1] if outcome is None else None, slot=first, clip="given")
+        case.ring_idle(after_gap)
+        case.read(m.STATUS, after[outcome or 0], ~(m.LINE_ACTIVE | m.ARMING),
+                  alternative=after[1] if outcome is None else None, slot=second, clip="given")
+        # the reset and its wait take 7 ring cycles, and 19 or 20 frames follow
+        frames = m.ZONE_ENDS + 4 + (index % 10 == 0)
+        stepped_idle(case, step_ring - 7 - 4 * frames - write_idle - during_gap - after_gap,
+                     step_ring)
+
+        case.core_waits(mark, idle=idle_core)
+        case.line([(line_samples, RANDOM, seed + idle_core)], weighting="zero", model=False,
+                  no_patch="maybe")
+        case.engine.pending_bank = bank
+        case.engine.swap()
+        case.core_idle(m.LINE_GAP)
+        case.line([(8, RANDOM, seed + 100 + idle_core)], weighting=bank)
+        outcomes.append((first, second, outcome))
+    assert outcomes[0][2] == 1 and outcomes[-1][2] == 0
+    for first, second, _ in outcomes:
+        case.check("ring", first, m.NO_PATCH_LINE, m.NO_PATCH_LINE, second, m.NO_PATCH_LINE,
+                   m.NO_PATCH_LINE, "a line that ran before the swap keeps its flag")
+        case.check("ring", first, m.NO_PATCH_LINE, 0, second, m.NO_PATCH_LINE, 0,
+                   "a line that started while arming set no no_patch_line")
+    for (earlier, _, _), (later, _, _) in zip(outcomes, outcomes[1:]):
+        case.check("ring", later, m.NO_PATCH_LINE, m.NO_PATCH_LINE, earlier, m.NO_PATCH_LINE,
+                   m.NO_PATCH_LINE, "a commit that waited for a later start waits for an earlier one")
+    case.slots -= 2 * len(outcomes)
+
+
+def lines_without_patch(case):
+    """no_patch_line after a core reset, around line starts, commits and resets, and ID."""
+    case.read(m.ID)
+    case.read(m.RING_STATUS)
+    case.clear_ring_status()
+    case.read(m.RING_STATUS)
+    case.quiet_status()
+    ready = case.ring_mark()
+    case.core_waits(ready, idle=20)
+
+    # a line start without valid and valid words outside a line set nothing
+    case.core_raw(0, 1, 4)
+    case.core_idle(3)
+    case.core_raw(1, 0, 40)
+    case.settle()
+    case.quiet_status()
+
+    # lines before the first commit after the reset set the flag, and it stays set
+    case.core_waits(idle=m.LINE_GAP)
+    started = case.line([(30, RANDOM, 1401)], mark_at_start=True, close=False)
+    case.ring_waits(started, idle=SYNC)
+    case.status(line_active=True, arming=False)
+    case.line_end()
+    case.settle()
+    case.quiet_status()
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(20, RANDOM, 1402)])
+    case.settle()
+    case.quiet_status()
+
+    # clears of the other flags and writes with bit 7 elsewhere leave it
+    case.clear_status(m.CORE_FLAGS & ~m.NO_PATCH_LINE)
+    case.write(m.RING_STATUS, m.NO_PATCH_LINE)
+    case.write(0xA030, m.NO_PATCH_LINE)
+    case.write(0x8038, m.NO_PATCH_LINE)
+    case.write(m.STATUS, m.NO_PATCH_LINE, station=(case.station + 1) % 8)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+    case.clear_status(m.NO_PATCH_LINE)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+
+    # A start inside a line sets frame_error alone. The line's own start sets
+    # no_patch_line, which the ring clears before the second start, 60
+    # samples (1.75 us) into the line.
+    case.core_waits(idle=m.LINE_GAP)
+    started = case.line([(60, RANDOM, 1403), (60, RANDOM, 1404)], extra_starts=[(1, 0)],
+                        mark_at_start=True, close=False)
+    case.ring_waits(started, idle=2)
+    case.status(line_active=True, arming=False)
+    case.clear_status(m.NO_PATCH_LINE)
+    case.ring_idle(SYNC)
+    case.status(line_active=True, arming=False)
+    case.ring_idle(30)
+    case.engine.core_flags |= m.FRAME_ERROR
+    case.status(line_active=True, arming=False)
+    case.line_end()
+    case.settle()
+    case.quiet_status()
+    case.clear_status(m.FRAME_ERROR)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+
+    # sweeps of a start against a read and against a clear
+    case.settle()
+    no_patch_read_sweep(case, 1410)
+    case.settle()
+    case.quiet_status()
+    no_patch_clear_sweep(case, 1440)
+    case.settle()
+    case.quiet_status()
+
+    # the first commit swaps at once, and a line that starts while the
+    # engine arms sets arm_overlap alone; so does one after a line end
+    zone0_patch(case, 0, NPL_FIRST_END)
+    case.commit(0)
+    armed = case.ring_mark()
+    case.core_waits(armed, idle=24)
+    case.line([(12, RANDOM, 1480)], overlap=True)
+    case.settle()
+    case.quiet_status()
+    case.clear_status(m.ARM_OVERLAP)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(20, RANDOM, 1481)])
+    case.core_idle(1)
+    case.line([(12, RANDOM, 1482)], overlap=True)
+    case.core_idle(m.LINE_GAP)
+    case.line([(20, RANDOM, 1483)])
+    case.settle()
+    case.quiet_status()
+    case.clear_status(m.ARM_OVERLAP)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+
+    # core resets alone, each followed by a line at the first, second or
+    # third edge after it; only the third is taken, and it sets the flag
+    for edge in (1, 2, 3):
+        case.core_waits(idle=m.LINE_GAP)
+        case.reset("core", CORE, cycles=23)
+        case.engine.core_reset()
+        case.wait_reset("core", CORE, edge)
+        case.line([(20, RANDOM, 1490 + edge)], weighting="none" if edge < 3 else "zero")
+        case.settle()
+        case.quiet_status()
+        case.read(m.ID)
+
+    # A ring reset leaves the flag set and the first read shows it. A core
+    # reset clears it. A ring reset with the flag clear shows it clear.
+    case.reset("ring", RING, offset_ps=9000, ps=170000)
+    case.engine.ring_reset()
+    case.wait_reset("ring", RING, 3)
+    case.quiet_status()
+    case.read(m.ID)
+    case.read(m.RING_STATUS)
+    case.clear_ring_status()
+    case.reset("ring", CORE, offset_ps=9000, cycles=4)
+    case.engine.core_reset()
+    case.wait_reset("ring", CORE, 4)
+    case.quiet_status()
+    case.read(m.ID)
+    case.read(m.RING_STATUS)
+    case.reset("ring", RING, offset_ps=21000, ps=170000)
+    case.engine.ring_reset()
+    case.wait_reset("ring", RING, 3)
+    case.quiet_status()
+    case.read(m.RING_STATUS)
+    case.clear_ring_status()
+
+    # core resets that fall within four core cycles of a start: the reset
+    # wins, and the flag that the line before set is cleared as well
+    for offset in range(4):
+        case.core_waits(idle=m.LINE_GAP)
+        case.line([(10, RANDOM, 1500 + offset)])
+        case.settle()
+        case.quiet_status()
+        case.core_waits(idle=m.LINE_GAP)
+        case.reset("core", CORE, offset_cycles=offset, offset_ps=1000, cycles=23)
+        case.line([(20, RANDOM, 1510 + offset)], weighting="zero", no_patch="maybe", close=False)
+        case.engine.core_reset()
+        case.settle()
+        case.quiet_status()
+
+    # both resets together, with the flag set
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(10, RANDOM, 1520)])
+    case.settle()
+    case.quiet_status()
+    case.reset("ring", BOTH, offset_ps=9000, ps=170000)
+    case.engine.core_reset()
+    case.engine.ring_reset()
+    case.wait_reset("ring", RING, 4)
+    case.ring_idle(4)
+    case.read(m.ID)
+    case.read(m.RING_STATUS)
+    case.quiet_status()
+    case.clear_ring_status()
+    case.read(m.RING_STATUS)
+
+    # a commit judged around the cycle of a line start, with no patch active
+    case.settle()
+    commit_at_start_sweep(case, 1530)
+
+    # the host after a core reset alone: it sees the flag, writes the zone
+    # table again (the slope words stay), commits, and clears the flag
+    case.settle()
+    case.reset("ring", CORE, offset_ps=9000, cycles=4)
+    case.engine.core_reset()
+    case.wait_reset("ring", CORE, 4)
+    case.quiet_status()
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(30, RANDOM, 1600)])
+    case.settle()
+    case.quiet_status()
+    case.write_table(0, [NPL_FIRST_END + 8 * z for z in range(m.ZONE_ENDS)])
+    case.commit(0)
+    case.ring_idle(SYNC)
+    case.status(line_active=False)
+    case.write(m.STATUS, m.NO_PATCH_LINE)
+    case.ring_idle(SYNC)
+    case.quiet_status()
+    case.core_waits(idle=m.LINE_GAP)
+    case.line([(30, RANDOM, 1601)])
+    case.settle()
+    case.quiet_status()
+    case.read(m.RING_STATUS)
+
+
 RUNS = [
     ("workload", workload, 3),
     ("zones", zones, 1),
@@ -1561,7 +1967,7 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--out", default=os.path.join("tests", "cases", "eco1"))
+    parser.add_argument("--out", default=os.path.join("tests", "cases", "a1"))
     parser.add_argument("--only", nargs="*")
     args = parser.parse_args()
     os.makedirs(args.out, exist_ok=True)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,9 +2,10 @@
 
 import sys
 
-from tgc_model import (APOD_MAX, GAIN_MAX, STATUS, SUM_CLIPPED, Engine, clipped, constant_words,
-                       line_words, output, pack_bus, pack_sums, product, random_words, step,
-                       table_valid, tile_line, weight, zone_of)
+from tgc_model import (APOD_MAX, ARM_OVERLAP, GAIN_MAX, HAS_PATCH, ID, LINE_ACTIVE, NO_PATCH_LINE,
+                       STATUS, SUM_CLIPPED, Engine, clipped, constant_words, line_words, output,
+                       pack_bus, pack_sums, product, random_words, step, table_valid, tile_line,
+                       weight, zone_of)
 
 failures = []
 
@@ -126,6 +127,33 @@
 engine.core_reset()
 check("core reset clears clip", engine.clip_known(), False)
 
+# lines without a patch and the revision in ID
+engine = Engine(5)
+check("ID of revision A1", engine.read(ID), 0x5415)
+check("no flag at power-up", engine.status() & NO_PATCH_LINE, 0)
+check("line without a patch is unweighted", engine.line_start(), None)
+check("line without a patch sets the flag", engine.status() & NO_PATCH_LINE, NO_PATCH_LINE)
+engine.ends[0] = [8 * (z + 1) for z in range(15)]
+check("commit in a line without a patch", engine.commit(0), "pending")
+engine.write(STATUS, 0x3F00)
+check("other clears leave the flag", engine.status(), NO_PATCH_LINE | LINE_ACTIVE | 0x4)
+engine.ring_reset()
+check("ring reset leaves the flag", engine.status() & NO_PATCH_LINE, NO_PATCH_LINE)
+engine.line_end()
+engine.write(STATUS, NO_PATCH_LINE)
+check("write of bit 7 clears the flag", engine.status(), HAS_PATCH)
+check("line with a patch", engine.line_start(), 0)
+engine.line_end()
+check("line start while arming", engine.line_start(overlap=True), None)
+check("arming sets arm_overlap alone", engine.status(), HAS_PATCH | LINE_ACTIVE | ARM_OVERLAP)
+engine.line_end()
+engine.core_reset()
+engine.line_start()
+engine.line_end()
+check("line after a core reset", engine.status(), NO_PATCH_LINE)
+engine.core_reset()
+check("core reset clears the flag", engine.status(), 0)
+
 if failures:
     for failure in failures:
         print("FAIL", failure)
--- a/model/tgc_model.py
+++ b/model/tgc_model.py
@@ -27,14 +27,19 @@
 LINE_ACTIVE = 1 << 4
 ARMING = 1 << 5
 CORE_IN_RESET = 1 << 6
+NO_PATCH_LINE = 1 << 7
 ARM_OVERLAP = 1 << 8
 WRITE_DROPPED = 1 << 9
 COMMIT_IGNORED = 1 << 10
 COMMIT_REJECTED = 1 << 11
 FRAME_ERROR = 1 << 12
 SUM_CLIPPED = 1 << 13
-CORE_FLAGS = (ARM_OVERLAP | WRITE_DROPPED | COMMIT_IGNORED | COMMIT_REJECTED | FRAME_ERROR
-              | SUM_CLIPPED)
+CORE_FLAGS = (NO_PATCH_LINE | ARM_OVERLAP | WRITE_DROPPED | COMMIT_IGNORED | COMMIT_REJECTED
+              | FRAME_ERROR | SUM_CLIPPED)
+
+# ID: fixed bits, the metal revision in bits [7:4] and the station
+ID_BASE = 0x5400
+METAL_REVISION = 1
 
 # RING_STATUS bits
 BRIDGE_BUSY = 1 << 0
@@ -313,12 +318,18 @@
         if address == RING_STATUS:
             return self.ring_flags
         if address == ID:
-            return 0x5400 + self.station
+            return ID_BASE + 16 * METAL_REVISION + self.station
         return 0
 
     def line_start(self, overlap=False):
-        """Weighting of a line that starts now: a bank, or None for zero."""
+        """Weighting of a line that starts now: a bank, or None for zero.
+
+        Arming needs a patch, so a start while arming never sets
+        no_patch_line, and a start without a patch never sets arm_overlap.
+        """
         self.line_active = True
+        if not self.has_patch:
+            self.core_flags |= NO_PATCH_LINE
         if overlap:
             if self.has_patch:
                 self.core_flags |= ARM_OVERLAP
