"""Writes the testbench programs and expected sums into tests/cases/."""

import argparse
import math
import os
import random

import tgc_model as m

# program opcodes, shared with tb/tgc_engine_tb.sv
END, IDLE, LINE, RAW, MARK, WAIT, RESET, WAIT_RESET, PHASE, CHECK, FIGURE, DRAIN, FRAME, WRITE, \
    READ = range(15)
CONFIG = 15

# LINE flags, sample sources and expectations
CONTINUE = 1
THROUGHPUT = 2
RANDOM, CONSTANT, CHECKERBOARD = 0, 1, 2
EXACT, ZERO, NONE, EITHER, EXACT_OR_ZERO = range(5)
NO_SLOT = 0xFF

# FIGURE codes
LOAD_START, LOAD_END, IDLE_START, IDLE_END = range(4)

# RESET masks and pins
CORE, RING, BOTH = 1, 2, 3

# FRAME beats
VALID = 1 << 17
START = 1 << 16
WRITE_OP, READ_OP = 1, 2

CORE_NS = 7.2727
RING_NS = 40.0
ALL = 0xFFFFFFFF


def header(operation, station):
    return (operation << 14) | station


def slope_address(bank, tile, word):
    return 1024 * bank + 256 * tile + word


def zone_address(bank, zone):
    return 0x8000 + 16 * bank + zone


class Case:
    """One testbench run: two programs, one for each clock domain, and its sums."""

    def __init__(self, name, station, seed, ring_phase_ps=13900, ring_period_ps=40000):
        self.name = name
        self.station = station
        self.rng = random.Random(seed)
        self.engine = m.Engine(station)
        self.core = []
        self.ring = []
        self.expected = []
        self.core_marks = 0
        self.ring_marks = 0
        self.slots = 0
        self.core_rises = 1
        self.ring_rises = 1
        self.core_ns = 0.0
        self.ring_ns = 0.0
        self.ring_period_ps = ring_period_ps
        self.ring_phase_ps = ring_phase_ps

    # program text

    def core_cmd(self, words, comment):
        self.core.append((words, comment))

    def ring_cmd(self, words, comment):
        self.ring.append((words, comment))

    def slot(self):
        self.slots += 1
        assert self.slots < 64
        return self.slots - 1

    # synchronization between the two programs

    def core_mark(self):
        self.core_marks += 1
        self.core_cmd([MARK, self.core_marks], "mark %d" % self.core_marks)
        return self.core_marks

    def ring_mark(self):
        self.ring_marks += 1
        self.ring_cmd([MARK, self.ring_marks], "mark %d" % self.ring_marks)
        return self.ring_marks

    def ring_waits(self, mark=None, idle=0):
        mark = self.core_mark() if mark is None else mark
        self.ring_cmd([WAIT, mark], "wait for core mark %d" % mark)
        if idle:
            self.ring_idle(idle)

    def core_waits(self, mark=None, idle=0):
        mark = self.ring_mark() if mark is None else mark
        self.core_cmd([WAIT, mark], "wait for ring mark %d" % mark)
        if idle:
            self.core_idle(idle)

    def quiet_status(self):
        self.status(line_active=False, arming=False)

    def settle(self, cycles=12):
        """Ring waits until the core has passed this point and its status is stable."""
        self.ring_waits(idle=cycles)

    # core port

    def core_idle(self, cycles):
        self.core_cmd([IDLE, cycles], "idle %d" % cycles)
        self.core_ns += cycles * CORE_NS

    def core_raw(self, valid, start, cycles):
        self.core_cmd([RAW, valid, start, cycles], "valid %d, line start %d, %d cycles"
                      % (valid, start, cycles))
        self.core_ns += cycles * CORE_NS

    def figure(self, code):
        names = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
        self.core_cmd([FIGURE, code], names[code])

    def samples(self, segments):
        words = []
        for count, source, value in segments:
            if source == RANDOM:
                words += m.random_words(value, 4 * count)
            elif source == CONSTANT:
                words += m.constant_words(value, 4 * count)
            else:
                words += m.checkerboard_words(value, 4 * count)
        return words

    def line(self, segments, weighting="active", alternative=None, overlap=False, cut=0,
             extra_starts=(), mark_at_start=False, throughput=False, slot=None, close=True,
             between=None, model=True):
        """One line on the sample port.

        segments is a list of (samples, source, value). weighting is "active"
        (from the engine state), "zero", "none" (ignored by the engine) or a
        bank; alternative is a second allowed weighting. extra_starts holds
        (segment, cycle) pairs that raise the line start inside the line.
        between maps a segment index to commands issued before it.
        """
        words = self.samples(segments)
        if weighting == "active":
            bank = self.engine.line_start(overlap=overlap)
        else:
            bank = None if weighting in ("zero", "none") else weighting
            if model:
                self.engine.line_active = weighting != "none"
        if weighting == "none":
            mode, first, second = NONE, 0, 0
        elif bank is None and alternative is None:
            mode, first, second = ZERO, 0, 0
        else:
            first = len(self.expected)
            self.expected += self.engine.expected_words(bank, words)
            second = 0
            mode = EXACT
            if alternative == "zero":
                mode = EXACT_OR_ZERO
            elif alternative is not None:
                second = len(self.expected)
                self.expected += self.engine.expected_words(alternative, words)
                mode = EITHER
        marker = 0
        if mark_at_start:
            self.core_marks += 1
            marker = self.core_marks
        offset = 0
        for index, (count, source, value) in enumerate(segments):
            if between and index in between:
                between[index]()
            flags = (CONTINUE if index else 0) | (THROUGHPUT if throughput else 0)
            extra = ALL
            for segment, cycle in extra_starts:
                if segment == index:
                    extra = cycle
            last = index == len(segments) - 1
            self.core_cmd([LINE, flags, count, source, value & ALL, mode,
                           first + offset if mode != NONE else 0,
                           second + offset if mode == EITHER else 0,
                           NO_SLOT if slot is None else slot, marker if index == 0 else 0,
                           extra, cut if last else 0],
                          "line%s: %d samples, %s %d, expect %s"
                          % (" continued" if index else "", count,
                             ["random", "constant", "checkerboard"][source], value,
                             ["exact", "zero", "none", "either", "exact or zero"][mode]))
            offset += count
            self.core_ns += (4 * count + (cut if last else 0)) * CORE_NS
        if close and model:
            self.line_end()
        return marker

    def line_end(self):
        if self.engine.line_active:
            self.engine.line_end()

    def drain(self):
        self.core_cmd([DRAIN], "wait until every expected sum is out")

    # ring port

    def ring_idle(self, cycles):
        self.ring_cmd([IDLE, cycles], "idle %d" % cycles)
        self.ring_ns += cycles * RING_NS

    def frame(self, beats, comment, expect=None, mask=ALL, alternative=None, slot=None):
        """Raw frame: beats are (valid, start, data)."""
        kind = 0 if expect is None else (2 if alternative is not None else 1)
        words = [FRAME, len(beats), kind, (expect or 0) & ALL, mask & ALL,
                 (alternative or 0) & ALL, NO_SLOT if slot is None else slot]
        for valid, start, data in beats:
            words.append((VALID if valid else 0) | (START if start else 0) | (data & 0xFFFF))
        self.ring_cmd(words, comment)
        self.ring_ns += len(beats) * RING_NS

    def write(self, address, data, station=None, apply=True):
        station = self.station if station is None else station
        result = ""
        if station == self.station and apply:
            result = self.engine.write(address, data)
        self.ring_cmd([WRITE, header(WRITE_OP, station), address, data & ALL],
                      "write %04x = %08x to station %d%s"
                      % (address, data & ALL, station, ", " + result if result else ""))
        self.ring_ns += 4 * RING_NS
        return result

    def read(self, address, expect=None, mask=ALL, alternative=None, slot=None, station=None,
             data=None):
        station = self.station if station is None else station
        if data is None:
            data = self.rng.getrandbits(32)
        if station != self.station:
            self.ring_cmd([READ, header(READ_OP, station), address, data, 0, 0, 0, 0, NO_SLOT],
                          "read %04x of station %d" % (address, station))
        else:
            if expect is None:
                expect = self.engine.read(address)
            kind = 2 if alternative is not None else 1
            self.ring_cmd([READ, header(READ_OP, station), address, data, kind, expect & ALL,
                           mask & ALL, (alternative or 0) & ALL,
                           NO_SLOT if slot is None else slot],
                          "read %04x, expect %08x mask %08x%s"
                          % (address, expect, mask & ALL,
                             "" if alternative is None else " or %08x" % alternative))
        self.ring_ns += 4 * RING_NS

    def status(self, line_active=None, arming=None, mask=ALL, alternative=None, slot=None):
        """STATUS read; line_active or arming None leaves that bit unchecked."""
        value = self.engine.status(arming=bool(arming))
        if arming is None:
            mask &= ~m.ARMING
        if line_active is None:
            mask &= ~m.LINE_ACTIVE
        elif not self.engine.core_in_reset:
            value = (value & ~m.LINE_ACTIVE) | (m.LINE_ACTIVE if line_active else 0)
        self.read(m.STATUS, value, mask, alternative, slot)

    def clear_status(self, bits=m.CORE_FLAGS):
        self.write(m.STATUS, bits | (self.rng.getrandbits(16) << 16))

    def clear_ring_status(self, bits=m.RING_FLAGS):
        self.write(m.RING_STATUS, bits)

    def commit(self, bank):
        return self.write(m.COMMIT, bank | (self.rng.getrandbits(15) << 17))

    # patches

    def random_pair(self, zone):
        gain = self.rng.randint(-6000, 20000) if zone % 3 != 2 else self.rng.randint(-30000, 8000)
        apod = self.rng.randint(-4000, 12000)
        return ((gain & 0xFFFF) << 16) | (apod & 0xFFFF)

    def write_words(self, bank, zones, pairs=None, tiles=range(m.TILES)):
        for zone in zones:
            for tile in tiles:
                for element in range(m.ELEMENTS):
                    word = 16 * zone + element
                    pair = self.random_pair(zone) if pairs is None else pairs(tile, zone, element)
                    self.write(slope_address(bank, tile, word), pair)

    def write_table(self, bank, ends):
        for zone, end in enumerate(ends):
            self.write(zone_address(bank, zone), end | (self.rng.getrandbits(16) << 16))

    def patch(self, bank, zones, ends, pairs=None):
        self.write_words(bank, zones, pairs)
        self.write_table(bank, ends)

    # resets

    def reset(self, thread, mask, offset_cycles=0, offset_ps=0, cycles=0, ps=0, random_ps=0):
        words = [RESET, mask, offset_cycles, offset_ps, cycles, ps, random_ps]
        comment = "%s reset after %d cycles + %d ps (+ up to %d ps), for %d cycles + %d ps" % (
            {CORE: "core", RING: "ring", BOTH: "core and ring"}[mask], offset_cycles, offset_ps,
            random_ps, cycles, ps)
        (self.core_cmd if thread == "core" else self.ring_cmd)(words, comment)
        if mask & CORE:
            self.core_rises += 1
        if mask & RING:
            self.ring_rises += 1

    def wait_reset(self, thread, pin, edge):
        count = self.core_rises if pin == CORE else self.ring_rises
        words = [WAIT_RESET, pin, count, edge]
        comment = "wait for %s reset %d to end, next drive sampled at edge %d" % (
            "core" if pin == CORE else "ring", count, edge)
        (self.core_cmd if thread == "core" else self.ring_cmd)(words, comment)

    def check(self, thread, first, first_mask, first_value, second, second_mask, second_value,
              comment):
        words = [CHECK, first, first_mask, first_value, second, second_mask, second_value]
        (self.core_cmd if thread == "core" else self.ring_cmd)(words, comment)

    # output

    def save(self, folder, command):
        watchdog_ns = int(1.3 * (self.core_ns + self.ring_ns)) + 50000
        config = [CONFIG, self.station, self.ring_period_ps, self.ring_phase_ps, watchdog_ns]
        self.core.insert(0, (config, "station %d, ring period %d ps, first ring edge at %d ps, "
                                     "watchdog %d ns" % tuple(config[1:])))
        self.core.append(([END], "end"))
        self.ring.append(([END], "end"))
        for suffix, program in (("core", self.core), ("ring", self.ring)):
            with open(os.path.join(folder, "%s.%s.hex" % (self.name, suffix)), "w") as out:
                out.write("// Generated by %s, do not edit\n" % command)
                for words, comment in program:
                    out.write(" ".join("%08x" % (word & ALL) for word in words))
                    out.write("  // %s\n" % comment)
        with open(os.path.join(folder, "%s.sums.hex" % self.name), "w") as out:
            out.write("// Generated by %s, do not edit\n" % command)
            for word in self.expected or [0]:
                out.write("%016x\n" % word)
        return watchdog_ns


# runs

SYNC = 5


def zone0_patch(case, bank, first_end, spacing=8):
    ends = [first_end + spacing * z for z in range(m.ZONE_ENDS)]
    case.patch(bank, [0], ends)
    return ends


def start_engine(case, bank=0, first_end=60):
    """Ring side after power-up: flags, a zone-0 patch and its commit."""
    case.read(m.ID)
    case.read(m.RING_STATUS)
    case.clear_ring_status()
    case.read(m.RING_STATUS)
    case.quiet_status()
    zone0_patch(case, bank, first_end)
    case.commit(bank)
    case.ring_idle(SYNC)
    case.status(line_active=False)


def workload(case):
    table = [41, 86, 131, 173, 206, 251, 297, 334, 381, 422, 463, 509, 556, 605, 652]
    case.read(m.ID)
    case.read(m.RING_STATUS)
    case.clear_ring_status()
    case.patch(0, range(m.ZONES), table)
    case.commit(0)
    case.ring_idle(SYNC)
    case.status(line_active=False)
    ready = case.ring_mark()

    # bank 1 is written while bank 0 weights lines
    # ends past the lines whose high bit, if lost, would put a zone end inside them
    second_table = [51, 102, 153] + [(1 << (10 + z)) + 611 + 10 * z for z in range(6)]
    second_table += [second_table[-1] + 8 * (z + 1) for z in range(6)]
    case.core_waits(ready, idle=100)
    started = case.line([(100, RANDOM, 101), (500, RANDOM, 102), (100, RANDOM, 103)],
                        throughput=True, mark_at_start=True,
                        between={1: lambda: case.figure(LOAD_START),
                                 2: lambda: case.figure(LOAD_END)})
    case.ring_waits(started)
    case.write_words(1, range(0, 2))
    case.core_idle(m.LINE_GAP)
    case.line([(700, RANDOM, 104)], throughput=True)
    line_done = case.core_mark()

    # idle window between lines, with the ring writing
    case.core_idle(100)
    case.figure(IDLE_START)
    case.core_idle(2800)
    case.figure(IDLE_END)
    idle_done = case.core_mark()
    case.core_idle(28)
    case.ring_waits(line_done)
    case.write_words(1, range(2, 4))
    case.write_table(1, second_table)
    for index in range(8):
        word = (17 * index) % 64
        case.write(slope_address(1, index % 4, word), case.engine.sram[1][index % 4][word])

    # commit of bank 1 while a line runs, swapped at its end
    case.ring_waits(idle_done)
    started = case.line([(700, RANDOM, 105)], throughput=True, mark_at_start=True, close=False)
    case.ring_waits(started, idle=2)
    case.commit(1)
    case.ring_idle(SYNC)
    case.status(line_active=True)
    case.line_end()
    case.core_idle(m.LINE_GAP)
    case.line([(700, RANDOM, 106)], throughput=True)
    case.core_idle(m.LINE_GAP + 17)
    case.line([(650, RANDOM, 107)], throughput=True)
    case.settle()
    case.quiet_status()
    case.read(m.RING_STATUS)


def saturation(case):
    # every element saturates, steps off each clamp by a slope whose low bits matter, and
    # saturates again, so that a clamp value off by one low bit shows in the weight
    table = [600, 608, 616, 624, 1144, 1152] + [1160 + 8 * z for z in range(9)]
    slopes = [(0x7FFF, 0x7FFF), (-0xFFF, -0xFF), (0, -0x8000), (0, 0xFF), (-0x8000, 0x7FFF),
              (0xFFF, 0)]

    def saturation_pair(tile, zone, element):
        gain, apod = slopes[zone]
        return ((gain & 0xFFFF) << 16) | (apod & 0xFFFF)

    case.read(m.ID)
    case.read(m.RING_STATUS)
    case.clear_ring_status()
    case.patch(0, range(len(slopes)), table, saturation_pair)
    case.commit(0)
    case.ring_idle(SYNC)
    case.status(line_active=False)
    ready = case.ring_mark()

    # full-scale samples at full weight, then large samples after each clamp
    case.core_waits(ready, idle=100)
    case.line([(512, RANDOM, 201), (16, CONSTANT, 2047), (8, CONSTANT, -2048),
               (4, CONSTANT, 512), (4, CONSTANT, 513), (4, CONSTANT, -512), (4, CONSTANT, -513),
               (4, CONSTANT, 2047), (4, CONSTANT, -2047), (40, RANDOM, 202),
               (24, CHECKERBOARD, 2047), (500, RANDOM, 203), (8, CONSTANT, 2047),
               (12, CONSTANT, -2048), (8, CHECKERBOARD, 2047)])
    case.core_idle(m.LINE_GAP)
    case.line([(20, RANDOM, 204)])
    case.settle()
    case.quiet_status()


def zones(case):
    minimum_table = [8 * (z + 1) for z in range(m.ZONE_ENDS)]
    case.read(m.ID)
    case.read(m.RING_STATUS)
    case.clear_ring_status()
    case.patch(1, range(9), minimum_table)
    case.commit(1)
    case.ring_idle(SYNC)
    case.status(line_active=False)
    ready = case.ring_mark()
    case.core_waits(ready, idle=100)

    # zone ends on the last sample and around it, each next line at the minimum gap
    for index, samples in enumerate([8, 16, 9, 17, 24, 25, 1, 2, 15, 7, 23, 24, 72, 64]):
        if index:
            case.core_idle(m.LINE_GAP)
        case.line([(samples, RANDOM, 210 + index)])
    case.settle()
    case.quiet_status()


def line_errors(case):
    start_engine(case, first_end=220)
    ready = case.ring_mark()
    case.core_waits(ready, idle=80)
    case.line([(20, RANDOM, 301)])

    def flag_and_clear(bits):
        case.settle()
        case.quiet_status()
        case.clear_status(bits)
        case.ring_idle(SYNC)
        case.quiet_status()
        case.core_waits(idle=m.LINE_GAP)

    # valid falls inside a sample
    for count, cut in ((10, 1), (12, 2), (7, 3), (0, 2)):
        case.core_idle(m.LINE_GAP)
        case.line([(count, RANDOM, 310 + cut)], cut=cut)
        case.engine.core_flags |= m.FRAME_ERROR
        flag_and_clear(m.FRAME_ERROR)
        case.line([(15, RANDOM, 320 + cut)])

    # line start inside a line
    case.core_idle(m.LINE_GAP)
    case.line([(10, RANDOM, 330), (12, RANDOM, 331), (10, RANDOM, 332)],
              extra_starts=[(1, 0), (2, 6)])
    case.engine.core_flags |= m.FRAME_ERROR
    flag_and_clear(m.FRAME_ERROR)

    # line start while the engine arms
    case.line([(20, RANDOM, 340)])
    case.core_idle(1)
    case.line([(12, RANDOM, 341)], overlap=True)
    case.core_idle(m.LINE_GAP)
    case.line([(20, RANDOM, 342)])
    flag_and_clear(m.ARM_OVERLAP)
    case.line([(20, RANDOM, 343)])
    case.core_idle(20)
    case.line([(12, RANDOM, 344)], overlap=True)
    case.core_idle(64)
    case.line([(20, RANDOM, 345)])
    flag_and_clear(m.ARM_OVERLAP)

    # line start without valid, and valid outside a line
    case.core_raw(0, 1, 1)
    case.core_raw(1, 0, 9)
    case.core_idle(5)
    case.core_raw(1, 0, 12)
    case.core_idle(m.LINE_GAP)
    case.line([(20, RANDOM, 350)])
    case.settle()
    case.quiet_status()
    case.core_waits(idle=m.LINE_GAP)

    # arming and line_active as the ring sees them
    case.line([(30, RANDOM, 360)])
    after = case.core_mark()
    case.ring_waits(after, idle=1)
    case.status(line_active=False, arming=True)
    case.core_idle(m.LINE_GAP)
    started = case.line([(200, RANDOM, 361)], mark_at_start=True, close=False)
    case.ring_waits(started, idle=6)
    case.status(line_active=True, arming=False)
    case.line_end()
    case.settle()
    case.quiet_status()


def commit_rules(case):
    first_table = [40 + 8 * z for z in range(m.ZONE_ENDS)]
    second_table = [40 + 8 * z for z in range(m.ZONE_ENDS)]
    case.read(m.ID)
    case.read(m.RING_STATUS)
    case.clear_ring_status()
    case.quiet_status()
    case.write_table(0, first_table)
    case.write_words(1, [0])
    ready = case.ring_mark()

    # Bank 0 is written while a line runs with no patch and passes every zone end of bank 0's
    # table. A zero-weighted line must start no slope reads, which would meet the writes.
    case.core_waits(ready, idle=20)
    started = case.line([(400, RANDOM, 400)], mark_at_start=True)
    case.ring_waits(started)
    case.write_words(0, [0])
    written = case.ring_mark()

    # commit with no patch while a line runs: swap at its end
    case.core_waits(written, idle=20)
    started = case.line([(100, RANDOM, 401)], mark_at_start=True, close=False)
    case.ring_waits(started)
    case.commit(0)
    case.ring_idle(SYNC)
    case.status(line_active=True, arming=False)
    case.commit(1)
    case.ring_idle(SYNC)
    case.status()
    case.line_end()
    case.settle()
    case.quiet_status()
    case.clear_status()
    case.core_waits(idle=40)
    case.line([(30, RANDOM, 402)])

    # ignored and rejected commits
    case.settle()
    case.commit(0)
    case.ring_idle(SYNC)
    case.quiet_status()
    case.clear_status()
    case.commit(1)
    case.ring_idle(SYNC)
    case.quiet_status()
    case.clear_status()
    case.write_table(1, second_table)
    broken = [[7] + second_table[1:]]
    for zone in range(1, m.ZONE_ENDS):
        table = list(second_table)
        table[zone] = table[zone - 1] + 7 if zone % 4 else table[zone - 1] - 8
        broken.append(table)
    for table in broken:
        for zone in range(m.ZONE_ENDS):
            if table[zone] != second_table[zone]:
                case.write(zone_address(1, zone), table[zone])
        case.commit(1)
        case.ring_idle(SYNC)
        case.quiet_status()
        case.clear_status()
        for zone in range(m.ZONE_ENDS):
            if table[zone] != second_table[zone]:
                case.write(zone_address(1, zone), second_table[zone])

    # writes that must do nothing: zone 15, aliases of COMMIT and STATUS
    case.commit(0)
    case.write(zone_address(1, 15), 0x0003)
    case.write(zone_address(0, 15), 0x0003)
    case.write(0xC020, 0xFFFFFFFF)
    case.write(0x8021, 0xFFFFFFFF)
    case.write(0xA030, 0xFFFFFFFF)
    case.write(0x8038, 0xFFFFFFFF)
    case.write(0x8032, 0xFFFFFFFF)
    case.write(m.STATUS, 0x003F)
    case.ring_idle(SYNC)
    case.quiet_status()
    case.clear_status()

    # commit of bank 1 waits for a line end; writes into both banks are dropped
    case.commit(1)
    case.ring_idle(SYNC)
    case.quiet_status()
    for address, data in ((slope_address(1, 2, 5), 0x12345678), (zone_address(1, 0), 20),
                          (slope_address(0, 3, 9), 0x7FFF7FFF), (zone_address(0, 0), 20)):
        case.write(address, data)
        case.ring_idle(SYNC)
        case.quiet_status()
        case.clear_status()
    case.commit(0)
    case.ring_idle(SYNC)
    case.quiet_status()
    case.clear_status()
    case.core_waits(idle=20)
    case.line([(30, RANDOM, 403)])
    case.core_idle(m.LINE_GAP)
    case.line([(36, RANDOM, 404)])

    # bank 0 is free again: aliased slope addresses, commit, swap
    case.settle()
    case.quiet_status()
    case.write(0x7800 | slope_address(0, 1, 7), 0x2000F000)
    case.write(0x0800 | slope_address(0, 3, 9), 0x3000E000)
    case.commit(0)
    case.ring_idle(SYNC)
    case.quiet_status()
    case.core_waits(idle=20)
    case.line([(30, RANDOM, 405)])
    case.core_idle(m.LINE_GAP)
    case.line([(30, RANDOM, 406)])
    case.settle()
    case.quiet_status()
    case.read(m.RING_STATUS)


def ring_frames(case):
    start_engine(case, first_end=60)
    ready = case.ring_mark()
    case.core_waits(ready, idle=80)
    for index in range(30):
        case.line([(40, RANDOM, 500 + index)])
        case.core_idle(m.LINE_GAP + 3 * index)
    station = case.station
    other = (station + 3) % 8

    # reads of every register and of unmapped addresses
    case.read(m.ID)
    for address in (0x8033, 0x803F, 0x8040, 0xFFFF, 0xC030, 0xB032, 0x8000, 0x8011, 0x0123,
                    0x7C05, 0x8131, 0x9031):
        case.read(address, 0)
    case.read(m.RING_STATUS)
    case.clear_ring_status(0)
    case.read(m.RING_STATUS)
    case.status()

    # frames for other stations pass untouched and act nowhere
    case.read(m.ID, station=other)
    case.read(m.STATUS, station=(station + 1) % 8, data=0xA5A55A5A)
    case.write(m.RING_STATUS, m.RING_FLAGS, station=other)
    case.write(m.COMMIT, 1, station=other)
    case.write(m.STATUS, m.CORE_FLAGS, station=(station + 7) % 8)
    case.ring_idle(6)
    case.read(m.RING_STATUS)
    case.status()

    # operations 0 and 3 are forwarded only
    for operation in (0, 3):
        case.frame([(1, 1, header(operation, station)), (1, 0, m.RING_STATUS), (1, 0, 0),
                    (1, 0, m.RING_FLAGS)], "operation %d frame" % operation)
    case.read(m.RING_STATUS)

    # unmarked beats outside frames are ignored
    case.frame([(1, 0, header(WRITE_OP, station)), (1, 0, m.RING_STATUS), (1, 0, 0),
                (1, 0, m.RING_FLAGS)], "unmarked beats that look like a write")
    case.write(m.RING_STATUS, 0)
    case.frame([(1, 0, m.RING_FLAGS), (1, 0, m.RING_STATUS)], "beats after a complete frame")
    case.read(m.RING_STATUS)

    # read and write in one stream are served in order
    case.read(m.RING_STATUS)
    case.clear_ring_status(m.RING_RESET_SEEN)
    case.read(m.RING_STATUS)

    # cut frames
    cuts = [
        [(1, 1, header(WRITE_OP, station)), (0, 0, 0)],
        [(1, 1, header(WRITE_OP, station)), (1, 0, m.COMMIT), (0, 0, 0)],
        [(1, 1, header(WRITE_OP, station)), (1, 0, m.COMMIT), (1, 0, 0), (0, 0, 1)],
        [(1, 1, header(READ_OP, station)), (0, 0, 0)],
        [(1, 1, header(READ_OP, station)), (1, 0, m.ID), (0, 0, 0)],
    ]
    for beats in cuts:
        case.frame(beats, "frame cut short")
        case.engine.ring_flags |= m.FRAME_CUT
        case.read(m.RING_STATUS)
        case.clear_ring_status(m.FRAME_CUT)
    for cut_at in (1, 2, 3):
        beats = [(1, 1, header(WRITE_OP, station)), (1, 0, m.COMMIT), (1, 0, 0), (1, 0, 1)]
        case.frame(beats[:cut_at], "frame cut by a new header after %d beats" % cut_at)
        case.engine.ring_flags |= m.FRAME_CUT
        case.read(m.ID)
        case.read(m.RING_STATUS)
        case.clear_ring_status(m.FRAME_CUT)
    case.frame([(1, 1, header(WRITE_OP, other)), (1, 0, m.COMMIT), (0, 0, 0)],
               "frame for another station cut short")
    case.frame([(1, 1, header(READ_OP, other)), (1, 0, m.ID), (1, 1, header(READ_OP, other)),
                (1, 0, m.ID), (1, 0, 0x1234), (1, 0, 0x5678)], "reads of another station")
    case.read(m.RING_STATUS)
    case.status()

    # back-to-back reads with gaps between some
    for index in range(6):
        case.read(m.ID)
        case.read(m.STATUS, mask=m.HAS_PATCH | m.ACTIVE_BANK | m.CORE_FLAGS,
                  expect=case.engine.status())
        if index % 2:
            case.ring_idle(index)
    case.settle()
    case.quiet_status()


def commit_sweep(case):
    case.read(m.ID)
    case.read(m.RING_STATUS)
    case.clear_ring_status()
    zone0_patch(case, 0, 40)
    zone0_patch(case, 1, 48)
    case.commit(0)
    case.ring_idle(SYNC)
    case.status(line_active=False)
    ready = case.ring_mark()
    case.core_waits(ready, idle=80)

    # offsets of the commit's last beat from the first line's end, in ns
    line_ns = 64 * CORE_NS
    points = list(range(-int(line_ns) - 40, -200, 40))
    points += [cycles * CORE_NS for cycles in range(-28, 8, 2)]
    points += list(range(80, int(m.LINE_GAP * CORE_NS) - 40, 80))

    active = 0
    for index, target in enumerate(points):
        new = 1 - active
        best = None
        for idle_core in range(6):
            for idle_ring in range(40):
                # the last beat is sampled 140 to 180 ns after the ring sees the mark
                landing = 40 * idle_ring + 160 - (idle_core + 64) * CORE_NS - CORE_NS / 2
                if best is None or abs(landing - target) < abs(best[0] - target):
                    best = (landing, idle_core, idle_ring)
        landing, idle_core, idle_ring = best
        if landing + 20 + 120 + 15 < 0:
            outcome = "new"
        elif landing - 20 - 15 > 0:
            outcome = "old"
        else:
            outcome = "either"

        mark = case.core_mark()
        case.core_idle(idle_core)
        case.line([(16, RANDOM, 600 + index)], weighting=active)
        case.core_idle(m.LINE_GAP)
        second = {"new": (new, None), "old": (active, None), "either": (new, active)}[outcome]
        case.line([(16, RANDOM, 700 + index)], weighting=second[0], alternative=second[1])
        case.core_idle(m.LINE_GAP)
        case.ring_waits(mark, idle=idle_ring)
        case.write(m.COMMIT, new, apply=False)
        case.ring_cmd([IDLE, 1], "commit lands %.0f ns from the line end: %s"
                      % (landing, outcome))
        case.ring_ns += RING_NS
        active = new
        case.engine.active_bank = new
    case.settle()
    case.quiet_status()


def core_reset(case):
    start_engine(case, first_end=140)
    zone0_patch(case, 1, 152)
    ready = case.ring_mark()
    case.core_waits(ready, idle=80)
    case.line([(30, RANDOM, 801)])
    case.core_idle(m.LINE_GAP)
    case.settle()
    case.commit(0)
    case.ring_idle(SYNC)
    case.status()
    case.commit(1)
    case.ring_idle(SYNC)
    case.status()

    # core reset in mid-line, with a commit pending, with ring traffic and line starts during it
    def cut_line():
        case.reset("core", CORE, cycles=165)
        case.core_mark()

    case.line([(100, RANDOM, 802), (30, RANDOM, 803)], between={1: cut_line}, close=False)
    case.engine.line_active = False
    case.engine.core_reset()
    case.engine.core_in_reset = True
    case.core_raw(1, 1, 1)
    case.core_raw(1, 0, 20)
    case.ring_waits(case.core_marks, idle=4)
    case.status()
    case.read(m.ID)
    case.write(zone_address(1, 0), 160)
    case.read(m.RING_STATUS)
    case.clear_ring_status(m.TRANSFER_LOST)
    case.engine.core_in_reset = False

    # line starts at the first, second and third edge after the reset
    for edge in (1, 2, 3):
        if edge > 1:
            case.core_idle(m.LINE_GAP)
            case.reset("core", CORE, cycles=23)
        case.wait_reset("core", CORE, edge)
        case.line([(20, RANDOM, 810 + edge)], weighting="none" if edge < 3 else "zero")
    case.core_idle(1)
    case.line([(20, RANDOM, 814)], weighting="zero")

    # a ring write that lands as a core reset ends
    case.core_idle(m.LINE_GAP)
    reset_issued = case.core_mark()
    case.reset("core", CORE, cycles=23)
    case.ring_waits(reset_issued)
    case.write(m.COMMIT, 1, apply=False)
    case.ring_idle(SYNC)
    first = case.slot()
    second = case.slot()
    case.read(m.STATUS, 0, ~(m.COMMIT_REJECTED | m.LINE_ACTIVE), slot=first)
    case.read(m.RING_STATUS, 0, ~m.TRANSFER_LOST, slot=second)
    case.check("ring", first, m.COMMIT_REJECTED, 0, second, m.TRANSFER_LOST, m.TRANSFER_LOST,
               "the commit was either judged or reported lost")
    case.clear_ring_status()
    case.clear_status()
    case.ring_idle(SYNC)

    # zero weight until the next commit; a cleared table is rejected
    case.status(line_active=None)
    case.commit(0)
    case.ring_idle(SYNC)
    case.status(line_active=None)
    case.clear_status()
    case.write_words(0, [0], tiles=(0, 1))
    case.write_table(0, [140 + 8 * z for z in range(m.ZONE_ENDS)])

    # the first commit after the reset lands in a running line and waits for its end
    case.core_waits()
    started = case.line([(120, RANDOM, 815)], mark_at_start=True, close=False)
    case.ring_waits(started, idle=2)
    case.commit(0)
    case.ring_idle(SYNC)
    case.status(line_active=True, arming=False)
    case.line_end()
    case.core_idle(m.LINE_GAP)
    case.line([(40, RANDOM, 816)])
    case.core_idle(m.LINE_GAP)
    case.line([(40, RANDOM, 817)])

    # core reset while the engine arms; no arming resumes after it
    case.core_idle(5)
    reset_issued = case.core_mark()
    case.reset("core", CORE, cycles=23)
    case.engine.core_reset()
    case.ring_waits(reset_issued)
    case.wait_reset("ring", CORE, 4)
    case.status(line_active=False, arming=False, mask=~m.CORE_IN_RESET)
    case.core_idle(200)
    case.settle()
    case.quiet_status()
    case.read(m.RING_STATUS)

    # Core resets with the bridge idle after one transfer, so that request and acknowledge
    # both stand at one. A reset that falls up to two core cycles before a ring edge
    # clears the ring half while the acknowledge synchronizer still holds the one, and
    # nothing may then read as busy or lost.
    case.clear_ring_status()
    for offset_ps in (5000, 12000, 16000, 19000):
        case.clear_status()
        case.ring_idle(SYNC)
        case.reset("ring", CORE, offset_ps=offset_ps, cycles=4)
        case.engine.core_reset()
        case.wait_reset("ring", CORE, 4)
        case.read(m.RING_STATUS)
        case.quiet_status()


def ring_reset(case):
    start_engine(case, first_end=700)
    zone0_patch(case, 1, 700)
    case.commit(0)
    case.ring_idle(SYNC)
    case.status(line_active=False)
    ready = case.ring_mark()
    case.core_waits(ready, idle=20)

    # lines run through every ring reset; bank 1 is committed during the first
    started = case.line([(700, RANDOM, 901)], mark_at_start=True, close=False)
    for index in range(4):
        case.core_idle(m.LINE_GAP + index)
        case.line([(300, RANDOM, 902 + index)], weighting=1, model=False)
    case.ring_waits(started, idle=2)
    case.commit(1)
    case.read(m.ID)

    # ring reset in mid-frame, beats during and after it; the reset clears frame_cut
    case.frame([(1, 1, header(WRITE_OP, case.station)), (1, 0, m.COMMIT), (0, 0, 0)],
               "frame cut short")
    case.engine.ring_flags |= m.FRAME_CUT
    case.read(m.RING_STATUS)
    case.reset("ring", RING, offset_ps=30000, ps=170000)
    case.read(m.ID, station=(case.station + 1) % 8)
    case.frame([(1, 1, header(READ_OP, case.station)), (1, 0, m.ID), (1, 0, 0), (1, 0, 0)],
               "read during the reset")
    case.engine.ring_reset()
    case.wait_reset("ring", RING, 1)
    case.frame([(1, 0, 0x8031), (1, 0, 0x0000), (1, 0, 0x0008), (1, 0, 0x4000 | case.station)],
               "unmarked beats after the reset")
    case.ring_idle(2)
    case.read(m.RING_STATUS)
    case.ring_idle(6)
    case.status()

    # frame headers at the first, second and third edge after the reset
    for edge in (1, 2, 3):
        case.reset("ring", RING, offset_ps=30000 + 7000 * edge, ps=170000 - 7000 * edge)
        case.ring_idle(6)
        case.engine.ring_reset()
        case.wait_reset("ring", RING, edge)
        case.write(m.RING_STATUS, m.RING_RESET_SEEN, apply=edge == 3)
        case.read(m.RING_STATUS)
        case.ring_idle(6)
    case.status()

    # the host repeats its commit after the reset
    case.commit(1)
    case.ring_idle(SYNC)
    case.status()
    case.line_end()
    case.settle()
    case.quiet_status()
    case.commit(1)
    case.ring_idle(SYNC)
    case.quiet_status()
    case.clear_status()
    case.ring_idle(SYNC)
    case.quiet_status()
    case.read(m.RING_STATUS)


def both_resets(case):
    start_engine(case, first_end=420)
    ready = case.ring_mark()
    case.core_waits(ready, idle=80)
    case.line([(100, RANDOM, 1001)])
    for round_index in range(3):
        case.core_idle(m.LINE_GAP)

        def random_reset():
            case.reset("core", BOTH, offset_ps=1000, ps=160000, random_ps=8000000)
            case.core_mark()

        case.line([(150, RANDOM, 1010 + round_index), (250, RANDOM, 1020 + round_index)],
                  between={1: random_reset}, close=False)
        case.engine.line_active = False
        case.engine.core_reset()
        case.engine.ring_reset()

        # the ring writes into the free bank until the reset hits
        case.ring_waits(case.core_marks)
        for index in range(60):
            case.write(slope_address(1, index % 4, index), case.rng.getrandbits(32), apply=False)
            case.engine.sram[1][index % 4][index] = None
        case.wait_reset("ring", RING, 4)
        case.ring_idle(4)
        case.read(m.RING_STATUS, m.RING_RESET_SEEN, ~m.TRANSFER_LOST)
        case.quiet_status()
        case.clear_ring_status()
        zone0_patch(case, 0, 420)
        case.commit(0)
        case.ring_idle(SYNC)
        case.status(line_active=False)
        case.core_waits(idle=80)
        case.line([(100, RANDOM, 1030 + round_index)])
    case.settle()
    case.quiet_status()
    case.read(m.RING_STATUS)


def reset_sweep_ring(case):
    start_engine(case, first_end=40)
    zone0_patch(case, 1, 48)
    ready = case.ring_mark()
    case.core_waits(ready, idle=80)
    case.line([(16, RANDOM, 1101)])
    case.core_idle(m.LINE_GAP)

    active = 0
    for index in range(42):
        new = 1 - active
        case.ring_waits()
        case.ring_cmd([PHASE, 1700 * (index % 5)], "stretch the ring clock")
        fall_ps = 2000 + 7300 * index
        length_ps = 40000 * math.ceil((fall_ps + 160000) / 40000) - fall_ps
        case.reset("ring", RING, offset_ps=fall_ps, ps=length_ps)
        case.write(m.COMMIT, new, apply=False)
        case.engine.ring_reset()
        case.wait_reset("ring", RING, 8)
        first = case.slot()
        second = case.slot()
        base = m.HAS_PATCH | (m.ACTIVE_BANK if active else 0)
        taken = base | m.COMMIT_PENDING | (m.PENDING_BANK if new else 0)
        case.read(m.STATUS, taken, ALL, alternative=base, slot=first)
        case.read(m.RING_STATUS, m.RING_RESET_SEEN)
        case.clear_ring_status()
        case.write(m.COMMIT, new, apply=False)
        case.ring_idle(SYNC)
        case.read(m.STATUS, taken | m.COMMIT_IGNORED, ALL, alternative=taken, slot=second)
        case.check("ring", first, m.COMMIT_PENDING, m.COMMIT_PENDING, second, m.COMMIT_IGNORED,
                   m.COMMIT_IGNORED, "a commit that got through makes the repeat ignored")
        case.check("ring", first, m.COMMIT_PENDING, 0, second, m.COMMIT_IGNORED, 0,
                   "a lost commit makes the repeat count")
        case.clear_status()
        case.ring_idle(SYNC)
        case.slots -= 2
        case.core_waits()
        case.line([(16, RANDOM, 1110 + index)], weighting=active)
        case.core_idle(m.LINE_GAP)
        active = new
        case.engine.active_bank = new
    case.line([(16, RANDOM, 1199)], weighting=active)
    case.settle()
    case.read(m.STATUS, m.HAS_PATCH | (m.ACTIVE_BANK if active else 0))


def reset_sweep_core(case):
    ends = [[40 + 8 * z for z in range(m.ZONE_ENDS)], [48 + 8 * z for z in range(m.ZONE_ENDS)]]
    start_engine(case, first_end=40)
    zone0_patch(case, 1, 48)
    ready = case.ring_mark()
    case.core_waits(ready, idle=80)
    case.line([(16, RANDOM, 1201)])

    def strong_pair():
        return (case.rng.randint(8000, 30000) << 16) | case.rng.randint(4000, 30000)

    # the swept word of each bank is written with a known value first
    swept = [(1, 5), (2, 9)]
    active = 0
    for index in range(30):
        free = 1 - active
        tile, word = swept[free]
        old = strong_pair()
        new = strong_pair()
        case.ring_waits()
        case.ring_cmd([PHASE, 2300 * (index % 3)], "stretch the ring clock")
        case.write(slope_address(free, tile, word), old)
        case.ring_idle(4)
        case.reset("ring", CORE, offset_ps=11000 * index, ps=160000)
        case.write(slope_address(free, tile, word), new, apply=False)
        case.engine.core_reset()
        case.wait_reset("ring", CORE, 4)
        lost = case.slot()
        outcome = case.slot()
        case.read(m.RING_STATUS, 0, ~m.TRANSFER_LOST, slot=lost)
        case.clear_ring_status()
        case.quiet_status()

        # the reset cleared every zone end, so a table missing one is rejected
        missing = (index // 2) % m.ZONE_ENDS
        for zone, end in enumerate(ends[free]):
            if zone != missing:
                case.write(zone_address(free, zone), end)
        case.commit(free)
        case.ring_idle(SYNC)
        case.quiet_status()
        case.clear_status()
        case.write(zone_address(free, missing), ends[free][missing])
        case.commit(free)
        case.ring_idle(8)
        case.quiet_status()
        case.core_waits(idle=80)

        words = case.samples([(16, RANDOM, 1210 + index)])
        case.engine.sram[free][tile][word] = new
        with_new = len(case.expected)
        case.expected += case.engine.expected_words(free, words)
        case.engine.sram[free][tile][word] = old
        with_old = len(case.expected)
        case.expected += case.engine.expected_words(free, words)
        assert case.expected[with_new:with_old] != case.expected[with_old:]
        case.core_cmd([LINE, 0, 16, RANDOM, 1210 + index, EITHER, with_new, with_old, outcome, 0,
                       ALL, 0], "line: 16 samples, swept word new or old")
        case.core_ns += 64 * CORE_NS
        case.drain()
        case.check("core", outcome, 3, 2, lost, m.TRANSFER_LOST, m.TRANSFER_LOST,
                   "a write that was lost is reported")
        case.core_idle(m.LINE_GAP)
        case.slots -= 2
        active = free
        case.engine.sram[free][tile][word] = None
    case.settle()
    case.quiet_status()


RUNS = [
    ("workload", workload, 3),
    ("zones", zones, 1),
    ("saturation", saturation, 3),
    ("line_errors", line_errors, 7),
    ("commit_rules", commit_rules, 2),
    ("ring_frames", ring_frames, 6),
    ("commit_sweep", commit_sweep, 5),
    ("core_reset", core_reset, 4),
    ("ring_reset", ring_reset, 0),
    ("both_resets", both_resets, 5),
    ("reset_sweep_ring", reset_sweep_ring, 2),
    ("reset_sweep_core", reset_sweep_core, 1),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for index, (name, build, station) in enumerate(RUNS):
        if args.only and name not in args.only:
            continue
        case = Case(name, station, seed=1000 + index, ring_phase_ps=12900 + 1300 * index)
        build(case)
        watchdog = case.save(args.out, "python3 model/gen_cases.py")
        print("%-18s %6d sums  core %8.1f us  ring %8.1f us  watchdog %d us"
              % (name, len(case.expected), case.core_ns / 1000, case.ring_ns / 1000,
                 watchdog // 1000))


if __name__ == "__main__":
    main()
