#!/usr/bin/env python3
# ------------------------------------------------------------------
# cases.py
# Test case generator of the mapper testbench
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tfm_model as tm

SEED = 4021

# ------------------------------------------------------------------
# Command words
# ------------------------------------------------------------------

OP_BURST = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_IDLE = 0x04
OP_CORE_RESET = 0x05
OP_REG_RESET = 0x06
OP_READY = 0x07
OP_DRAIN = 0x08
OP_EXPECT = 0x09
OP_PACE = 0x0A
OP_SWEEP = 0x0B
OP_SCAN = 0x0C
OP_CUT = 0x0D
OP_END = 0x0F

KEY_TAG = 0xE5
END_TAG = 0xFF

SWEEP_CORE = 0
SWEEP_SHELL = 1
SWEEP_BOTH = 2

CORE_RESET_MIN = 64
REG_RESET_MIN = 4

# A read takes about 90 core clocks from reg_req rising to reg_ack
# falling, four reg_clk cycles each way, so a sweep of 100 offsets puts a
# reset in each cycle of the whole four-phase transfer.
SWEEP_OFFSETS = 100
SCAN_WINDOW = 2048
DRAIN_LIMIT = 600000

# Rough core clock costs, used for the time estimate and the race schedule
REG_ACCESS_CLOCKS = 110
REG_CLOCK_RATIO = 10.63
PASS_CLOCKS = 15616
READOUT_CLOCKS = 3128
MASK_CLOCKS = 1000
DRAIN_MARGIN = 4000
QUIET_CLOCKS = 20000
RACE_LATENCY = 64

# Amplitude factors over a minislot's own noise base
ELEVATED = 3
STRONG = 8
STRIPE = 30
LOW = 0.25


# ------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------

class Scenery:
    """Noise floor of one channel and the shapes drawn over it."""

    def __init__(self, rnd, low=4, high=8, steady=()):
        self.rnd = rnd
        self.base = [rnd.randint(low, high) for _ in range(tm.MINISLOTS)]
        self.steady = set(steady)
        if low == high:
            self.steady = set(range(tm.MINISLOTS))

    def noise(self):
        scene = []
        for m, amplitude in enumerate(self.base):
            if m not in self.steady:
                amplitude += self.rnd.choice((0, 0, 1))
            scene.append(amplitude)
        return scene

    def scaled(self, m, factor):
        return max(1, min(255, round(self.base[m] * factor)))

    def paint(self, scene, columns, factor):
        for m in columns:
            scene[m] = self.scaled(m, factor)
        return scene

    def stripe(self, scene, columns):
        for m in columns:
            scene[m] = max(scene[m] & 0xFF, self.scaled(m, STRIPE))
        return scene

    def cells(self, scene, columns, factor=STRONG):
        return self.paint(scene, columns, factor)


def span(first, last):
    return range(first, last + 1)


# Flat minislots first, then minislots with a peak bin
SCENE_SEARCH = list(range(1, 256)) + [a | (p << 8) for p in range(2, 256) for a in range(1, p)]


def crafted(case, c, m, low, high):
    """Scene value that puts the power of minislot m of channel c between
    low and high (in 64ths of a code) above its floor, without a crest."""
    thresholds = case.model.thresholds()
    floor, _, peak, _ = case.model.channels[c].stats[m]
    for value in SCENE_SEARCH:
        power_code, peak_code = tm.cached_codes(value)
        if (low <= 64 * power_code - floor <= high
                and 64 * peak_code < peak + 64 * thresholds.crest_delta):
            return value
    raise AssertionError("%s: no scene value puts minislot %d of channel %d %d to %d above its floor"
                         % (case.name, m, c, low, high))


# ------------------------------------------------------------------
# Case writer
# ------------------------------------------------------------------

class Case:
    def __init__(self, name, engines, seed=SEED, change=None):
        self.name = name
        self.change = change
        self.model = tm.Mapper(engines, change)
        self.engines = engines
        self.refresh = self.model.refresh
        self.share = self.model.share
        self.rnd = random.Random("%s:%d" % (name, seed))
        self.words = []
        self.commands = 0
        self.bursts = 0
        self.time = 0
        self.pace_clocks = 0
        self.last_start = -(1 << 40)
        self.ready_low = False
        self.engine_free = [0] * engines
        self.forget_estimates()
        self.mask_done = 0
        self.drain_marks = [(None, 0)] * tm.CHANNELS
        self.guaranteed = [0] * tm.CHANNELS
        self.passes = [0] * tm.CHANNELS
        self.persistent = {c: set() for c in range(tm.CHANNELS)}
        self.targets = []
        self.stimulus = []
        self.reads = []

    def engine(self, c):
        return c // self.share

    # ---- words ------------------------------------------------------

    def emit(self, opcode, fields=0, data=()):
        self.words.append((opcode << 56) | fields)
        self.words.extend(data)
        self.commands += 1
        # expected values are results, not stimulus
        results = {OP_READ: 0xFFFFFFFF, OP_EXPECT: 0xFFFF0000, OP_CUT: 0xFFFF000F}
        self.stimulus.append((opcode, fields & ~results.get(opcode, 0), tuple(data)))

    def write(self, address, data):
        self.model.write(address, data)
        self.emit(OP_WRITE, (address << 32) | (data & 0xFFFFFFFF))
        self.time += REG_ACCESS_CLOCKS

    def read(self, address):
        value = self.model.read(address)
        self.reads.append(value)
        self.emit(OP_READ, (address << 32) | value)
        self.time += REG_ACCESS_CLOCKS
        return value

    def idle(self, clocks):
        self.emit(OP_IDLE, clocks)
        self.time += clocks

    def pace(self, clocks):
        self.emit(OP_PACE, clocks)
        self.pace_clocks = clocks

    def ready(self, percent, stretch=0, beats=0):
        self.emit(OP_READY, (stretch << 16) | (beats << 8) | percent)
        self.ready_low = percent < 100 or beats > 0

    def core_reset(self, clocks=CORE_RESET_MIN, sending=0):
        self.model.core_reset(sending)
        self.emit(OP_CORE_RESET, clocks)
        self.time += clocks + 8
        self.forget_estimates()

    def reg_reset(self, cycles=REG_RESET_MIN):
        self.emit(OP_REG_RESET, cycles)
        self.time += int(cycles * REG_CLOCK_RATIO) + 30

    def sweep(self, kind, offsets=SWEEP_OFFSETS):
        if kind != SWEEP_SHELL:
            self.model.core_reset()
            self.forget_estimates()
        expected = self.model.read(tm.ID)
        self.emit(OP_SWEEP, (kind << 48) | (offsets << 40) | expected)
        self.time += offsets * 400

    def scan(self, window=SCAN_WINDOW):
        self.model.scan()
        self.emit(OP_SCAN, window)
        self.time += int(2 * window * REG_CLOCK_RATIO) + CORE_RESET_MIN + 100
        self.forget_estimates()

    def drain(self, settle=3000):
        # The quiet time of a drain can count from a mask beat seen long
        # before, so idle first until every pending mask has left.
        if self.ready_low:
            raise ValueError("a drain needs mask_ready high")
        self.settle(settle)
        self.model.drain()
        self.emit(OP_DRAIN, DRAIN_LIMIT)
        self.time += QUIET_CLOCKS
        for c, channel in enumerate(self.model.channels):
            history, number = self.drain_marks[c]
            if channel.history is None:
                continue
            if history is not channel.history:
                number = 0
            due = 1 if channel.number - number >= self.refresh else 0
            self.guaranteed[c] += max(due, self.passes[c])
            self.passes[c] = 0
            self.drain_marks[c] = (channel.history, channel.number)

    def settle(self, least=0):
        """Idle until the estimated end of every pending mask."""
        self.idle(max(least, self.mask_done + DRAIN_MARGIN - self.time))
        for c, channel in enumerate(self.model.channels):
            if self.pending[c] is not None:
                self.estimated_last[c] = channel.number
                self.pending[c] = None

    def pass_start(self, c):
        self.model.pass_start(c)
        self.passes[c] += 1

    def next_pass(self, engine):
        c, _ = self.model.next_pass(engine)
        self.passes[c] += 1
        return c

    def expect(self, c, count=None, sustained=False):
        # A sustained run relies on the throughput goal: every pass starts
        # before its channel is due twice, so 2R symbols give one mask.
        if sustained:
            history, number = self.drain_marks[c]
            self.guaranteed[c] = max(self.guaranteed[c], number // (2 * self.refresh))
        count = self.guaranteed[c] if count is None else count
        if count > self.guaranteed[c]:
            raise ValueError("channel %d is not sure to give %d masks" % (c, count))
        self.emit(OP_EXPECT, (count << 16) | c)

    def expect_all(self, channels=range(tm.CHANNELS), sustained=False):
        for c in channels:
            if self.guaranteed[c] or sustained:
                self.expect(c, sustained=sustained)

    def expect_cut(self, restart=False):
        """Masks cut by core resets since the last CUT, as the bench counts
        them. A restart only starts the count again."""
        count, beats = self.model.take_cut()
        if restart:
            self.emit(OP_CUT, 1 << 32)
            return
        self.reads.append((count, beats))
        self.emit(OP_CUT, (count << 16) | beats)

    def end(self):
        self.emit(OP_END)

    # ---- bursts -------------------------------------------------------

    def burst(self, c, scene, variant=0, beat=0, other=0, idle=0, reset=CORE_RESET_MIN):
        committed, discarded = self.model.burst(c, scene, variant, beat, other)
        fields = ((discarded << 53) | (committed << 52) | (c << 48) | (variant << 40)
                  | (other << 36) | (beat << 16) | idle)
        data = [reset] if variant == 4 else []
        for w in range(60):
            word = 0
            for i in range(4):
                word |= (scene[4 * w + i] & 0xFFFF) << (16 * i)
            data.append(word)
        self.emit(OP_BURST, fields, data)
        self.bursts += 1

        beats = {0: 960, 1: beat + 1, 2: 960 + beat, 3: 960, 4: 960}[variant]
        start = self.time + idle
        if self.pace_clocks:
            start = max(start, self.last_start + self.pace_clocks)
        self.last_start = start
        self.time = start + beats + (reset + 8 if variant == 4 else 0)
        if variant == 4:
            self.forget_estimates()
        if committed:
            self.estimate_pass(c)
        return committed

    def opener(self):
        """One-beat burst that ends the discard after a core reset."""
        self.burst(0, [0] * tm.MINISLOTS, variant=1, beat=0)

    # ---- time estimate --------------------------------------------------

    def forget_estimates(self):
        self.estimated_last = [0] * tm.CHANNELS
        self.pending = [None] * tm.CHANNELS

    def estimate_pass(self, c):
        number = self.model.channels[c].number
        if self.pending[c] is not None:
            if self.time <= self.pending[c]:
                return
            self.estimated_last[c] = number - 1
            self.pending[c] = None
        if number - self.estimated_last[c] < self.refresh:
            return
        e = self.engine(c)
        start = max(self.time, self.engine_free[e])
        self.engine_free[e] = start + PASS_CLOCKS + READOUT_CLOCKS
        self.mask_done = max(self.mask_done, self.engine_free[e] + MASK_CLOCKS)
        if start > self.time:
            self.pending[c] = start
        else:
            self.estimated_last[c] = number

    # ---- configuration --------------------------------------------------

    def configure(self, enable, level=0x00405020, track=0x20034004, persist=0x10,
                  shape=0x04081802, select=0x00070002):
        self.write(tm.LEVEL, level)
        self.write(tm.TRACK, track)
        self.write(tm.PERSIST, persist)
        self.write(tm.SHAPE, shape)
        self.write(tm.SELECT, select)
        self.write(tm.ENABLE, enable)

    # ---- rule dependence --------------------------------------------------

    def depends(self, change, c=None, numbers=(), symbol=None, new_rows=None):
        """Results that must differ when the model runs with a rule change:
        every mask of channel c numbered in numbers, with symbol among its
        new rows when given and with exactly new_rows new rows when given,
        or else some register read."""
        segment = None if c is None else self.model.channels[c].segment
        self.targets.append((change, c, segment, tuple(numbers), symbol, new_rows))

    # ---- output ---------------------------------------------------------

    def check_levels(self):
        for history in self.model.histories:
            allowed = self.persistent[history.channel]
            for number, (levels, _) in enumerate(history.symbols, 1):
                stray = [m for m, level in enumerate(levels) if level == 3 and m not in allowed]
                if stray:
                    raise AssertionError("%s: channel %d symbol %d has level 3 at %s"
                                         % (self.name, history.channel, number, stray[:8]))

    def write_files(self, folder):
        self.check_levels()
        masks = self.model.expected()
        with open(os.path.join(folder, self.name + ".cmd"), "w") as out:
            for word in self.words:
                out.write("%016x\n" % word)
        with open(os.path.join(folder, self.name + ".exp"), "w") as out:
            for key in sorted(masks):
                c, segment, number, new_rows = key
                out.write("%016x\n" % ((KEY_TAG << 56) | (c << 48) | (segment << 32)
                                       | (number << 16) | new_rows))
                for beat in masks[key][1]:
                    out.write("%016x\n" % beat)
            out.write("%016x\n" % (END_TAG << 56))
        return masks

    def summary(self, masks):
        nonzero = 0
        classes = [0, 0, 0, 0]
        for codes, _ in masks.values():
            if any(codes):
                nonzero += 1
            for code in (1, 2, 3):
                if code in codes:
                    classes[code] += 1
        return ("%-12s %6d %6d %6d %6d %6d %6d %6d %9d"
                % (self.name, self.commands, self.bursts, len(masks), nonzero,
                   classes[1], classes[2], classes[3], self.time))


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def workload(case):
    rnd = case.rnd
    case.configure(enable=0xFF, persist=3)
    case.opener()
    sceneries = [Scenery(rnd) for _ in range(tm.CHANNELS)]

    stripes = {1: 60, 4: 200, 6: 130}
    for c, first in stripes.items():
        case.persistent[c] = set(span(first, first + 2))
    impulses = {}
    blobs = {}
    for c in range(tm.CHANNELS):
        start = rnd.randint(0, 60)
        width = rnd.randint(40, 100)
        rows = 2 if c in (0, 5) else 1
        symbol = 3 + c % 3
        impulses[c] = (range(symbol, symbol + rows), span(start, start + width - 1))
        first = rnd.randint(170, 200)
        symbol = 5 + c % 2 if c % 3 else 2
        blobs[c] = (range(symbol, symbol + 3), span(first, first + rnd.randint(15, 34)))

    case.pace(2780)
    for symbol in range(1, 9):
        for c in range(tm.CHANNELS):
            scenery = sceneries[c]
            scene = scenery.noise()
            if symbol in blobs[c][0]:
                scenery.paint(scene, blobs[c][1], ELEVATED)
            if symbol in impulses[c][0]:
                scenery.paint(scene, impulses[c][1], STRONG)
            if c in (3, 7) and symbol == 6:
                for m in span(100, 115):
                    scene[m] |= scenery.scaled(m, 5) << 8
            if c in stripes and symbol >= 2:
                scenery.stripe(scene, span(stripes[c], stripes[c] + 2))
            case.burst(c, scene)
    case.drain(settle=6000)
    case.expect_all(sustained=True)


def registers(case):
    engines = case.engines
    for address in (tm.ID, tm.ENABLE, tm.LEVEL, tm.TRACK, tm.PERSIST, tm.SHAPE, tm.SELECT,
                    tm.STATUS):
        case.read(address)
    for base in tm.COUNTER_BASES + (tm.SYMBOL_COUNT,):
        for c in range(tm.CHANNELS):
            case.read(base + c)

    # read and write masks
    patterns = [0xFFFFFFFF, 0x00000000, 0x55555555, 0xAAAAAAAA]
    patterns += [1 << bit for bit in range(32)]
    for address in (tm.ENABLE, tm.LEVEL, tm.TRACK, tm.PERSIST, tm.SHAPE, tm.SELECT):
        for pattern in patterns:
            case.write(address, pattern)
            case.read(address)
        case.write(address, tm.CONFIG_REGISTERS[address][0])
        case.read(address)

    # read-only registers
    case.write(tm.ID, 0xFFFFFFFF)
    case.read(tm.ID)
    for c in (0, 5):
        case.write(tm.SYMBOL_COUNT + c, 0xFFF)
        case.read(tm.SYMBOL_COUNT + c)

    # reserved range and unmapped addresses
    unmapped = (0x007, 0x009, 0x00F, 0x038, 0x03F, 0x100, 0x7FF, 0x800, 0x801, 0x87F, 0x8FE,
                0x8FF, 0x900, 0xA5A, 0xFFE, 0xFFF)
    for address in unmapped:
        case.read(address)
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in (tm.ENABLE, tm.LEVEL, tm.TRACK, tm.PERSIST, tm.SHAPE, tm.SELECT):
        case.read(address)

    # framing errors to clear
    case.write(tm.ENABLE, 0x09)
    case.opener()
    scenery = Scenery(case.rnd)
    case.burst(3, scenery.noise(), variant=1, beat=100)
    case.burst(0, scenery.noise(), variant=3, beat=200, other=1)
    case.burst(3, scenery.noise(), variant=1, beat=10)
    case.idle(500)
    case.read(tm.STATUS)
    case.read(tm.FRAMING_COUNT + 0)
    case.read(tm.FRAMING_COUNT + 3)
    case.write(tm.STATUS, 0)
    case.read(tm.STATUS)
    case.write(tm.STATUS, 0x08)
    case.read(tm.STATUS)
    case.write(tm.FRAMING_COUNT + 3, 0x1234)
    case.read(tm.FRAMING_COUNT + 3)
    case.read(tm.FRAMING_COUNT + 0)
    case.write(tm.FRAMING_COUNT + 0, 0)
    case.read(tm.FRAMING_COUNT + 0)
    case.burst(0, scenery.noise(), variant=1, beat=5)
    case.idle(500)
    case.read(tm.STATUS)
    case.write(tm.STATUS, 0xFFFFFFFF)
    case.read(tm.STATUS)
    case.read(tm.FRAMING_COUNT + 0)
    for base in (tm.OVERFLOW_COUNT, tm.OVERRUN_COUNT, tm.MASK_COUNT):
        for c in (0, 7):
            case.write(base + c, 0xFFFF)
            case.read(base + c)

    # identification
    case.read(tm.ID)
    if case.model.read(tm.ID) != tm.ID_BASE | (engines << 4) | case.refresh:
        raise AssertionError("identification value")

    # scan shift, which leaves both domains reset
    for address, (_, writable) in tm.CONFIG_REGISTERS.items():
        case.write(address, 0xA5A5A5A5 & writable)
    case.scan()
    for address in (tm.ID, tm.STATUS) + tuple(tm.CONFIG_REGISTERS):
        case.read(address)
    case.depends(tm.SCAN_KEEPS_STATE)


def round_of_bursts(case, sceneries, channels, symbol, shapes=None):
    for c in channels:
        scenery = sceneries[c]
        scene = scenery.noise()
        if shapes:
            shapes(c, symbol, scenery, scene)
        case.burst(c, scene)


def traffic_shapes(c, symbol, scenery, scene):
    if symbol % 4 == c % 4 and symbol > 1:
        first = 10 + 23 * (c % 6)
        scenery.paint(scene, span(first, first + 60), STRONG)
    if symbol % 4 == (c + 2) % 4 and symbol > 1:
        first = 190 + 4 * (c % 6)
        scenery.paint(scene, span(first, first + 20), ELEVATED)


def resets(case):
    rnd = case.rnd
    channels = range(4)
    enable = 0x0F
    sceneries = [Scenery(rnd) for _ in range(tm.CHANNELS)]

    # core reset inside a burst while passes run
    case.configure(enable=enable)
    case.opener()
    case.pace(1100)
    for symbol in range(1, 4):
        round_of_bursts(case, sceneries, channels, symbol, traffic_shapes)
    case.burst(1, sceneries[1].noise(), variant=4, beat=517, reset=CORE_RESET_MIN)
    for address in (tm.ENABLE, tm.ID, tm.LEVEL, tm.SYMBOL_COUNT + 0, tm.STATUS):
        case.read(address)

    # shell resets while masks are produced
    case.configure(enable=enable)
    for symbol in range(1, 7):
        round_of_bursts(case, sceneries, channels, symbol, traffic_shapes)
        if symbol in (3, 5):
            case.reg_reset(REG_RESET_MIN)
            case.read(tm.ENABLE)
            case.read(tm.LEVEL)
    case.idle(500)
    case.read(tm.SYMBOL_COUNT + 2)

    # core reset between bursts while passes run
    for symbol in range(7, 9):
        round_of_bursts(case, sceneries, channels, symbol, traffic_shapes)
    case.core_reset(CORE_RESET_MIN)
    for address in (tm.ENABLE, tm.ID, tm.TRACK, tm.SYMBOL_COUNT + 3, tm.MASK_COUNT + 0):
        case.read(address)

    # both resets from a random state
    def random_state():
        for address, (_, writable) in tm.CONFIG_REGISTERS.items():
            case.write(address, rnd.getrandbits(32) & writable)

    random_state()
    case.core_reset(CORE_RESET_MIN)
    case.reg_reset(REG_RESET_MIN)
    for address in (tm.ID, tm.ENABLE, tm.LEVEL, tm.SELECT):
        case.read(address)
    random_state()
    case.reg_reset(REG_RESET_MIN)
    case.core_reset(CORE_RESET_MIN)
    for address in (tm.ID, tm.TRACK, tm.SHAPE):
        case.read(address)

    # a reset in each cycle of a register transfer
    random_state()
    case.sweep(SWEEP_CORE)
    for address in tm.CONFIG_REGISTERS:
        case.read(address)
    random_state()
    case.sweep(SWEEP_SHELL)
    for address in tm.CONFIG_REGISTERS:
        case.read(address)
    case.sweep(SWEEP_BOTH)
    for address in tm.CONFIG_REGISTERS:
        case.read(address)

    # traffic after the resets
    case.configure(enable=enable)
    case.opener()
    for symbol in range(1, 5):
        round_of_bursts(case, sceneries, channels, symbol, traffic_shapes)
    case.idle(500)
    case.read(tm.SYMBOL_COUNT + 1)
    case.drain()
    case.expect_all()

    # core reset in the middle of a mask: the masks wait at beat 0, and the
    # reset comes after 7 beats of the first one have been taken. Earlier
    # resets may have cut a mask or not, so the count starts here.
    case.expect_cut(restart=True)
    case.ready(0)
    for symbol in range(5, 5 + case.refresh):
        round_of_bursts(case, sceneries, channels, symbol, traffic_shapes)
    case.idle(PASS_CLOCKS + READOUT_CLOCKS + MASK_CLOCKS)
    case.ready(0, beats=7)
    case.idle(200)
    case.core_reset(CORE_RESET_MIN, sending=7)
    case.ready(100)
    case.expect_cut()
    for address in (tm.ENABLE, tm.MASK_COUNT + 0, tm.STATUS):
        case.read(address)
    case.depends(tm.MASK_FINISHES)


def backpressure(case):
    rnd = case.rnd
    R = case.refresh
    first, second = 0, 1
    sceneries = [Scenery(rnd) for _ in range(tm.CHANNELS)]

    # overrun with a known schedule: the second channel is due twice
    # while the first one holds the engine
    case.configure(enable=(1 << first) | (1 << second))
    case.opener()
    case.model.manual = True
    case.model.late = {second}
    for symbol in range(1, R + 1):
        round_of_bursts(case, sceneries, [first], symbol, traffic_shapes)
    case.pass_start(first)
    for symbol in range(1, 2 * R + 1):
        round_of_bursts(case, sceneries, [second], symbol, traffic_shapes)
    case.pass_start(second)
    case.drain()
    for address in (tm.OVERRUN_COUNT + first, tm.OVERRUN_COUNT + second,
                    tm.MASK_COUNT + first, tm.MASK_COUNT + second, tm.STATUS):
        case.read(address)
    case.write(tm.STATUS, 1 << (16 + second))
    case.read(tm.STATUS)
    case.write(tm.OVERRUN_COUNT + second, 0)
    case.read(tm.OVERRUN_COUNT + second)

    # round robin: both channels of the last engine are due when its pass
    # ends, so the channel served last waits and is then due twice
    served = (case.engines - 1) * case.share
    waiting = served + 1
    case.write(tm.ENABLE, (1 << first) | (1 << second) | (1 << served) | (1 << waiting))
    case.model.late = {served}
    for symbol in range(1, R + 1):
        round_of_bursts(case, sceneries, [served], symbol, traffic_shapes)
    case.pass_start(served)
    started = case.time
    for symbol in range(1, R + 1):
        round_of_bursts(case, sceneries, [waiting, served], symbol, traffic_shapes)
    case.next_pass(case.engine(served))
    case.idle(started + PASS_CLOCKS + DRAIN_MARGIN - case.time)
    for symbol in range(R + 1, 2 * R + 1):
        round_of_bursts(case, sceneries, [served], symbol, traffic_shapes)
    case.pass_start(served)
    case.drain()
    for c in (served, waiting):
        case.read(tm.OVERRUN_COUNT + c)
        case.read(tm.MASK_COUNT + c)
    case.read(tm.STATUS)
    case.depends(tm.LOWEST_DUE_FIRST)
    case.model.manual = False
    case.model.late = set()

    # random and long stretches of mask_ready low, gaps on the bin link
    channels = range(6)
    case.write(tm.ENABLE, 0x3F)
    case.ready(25, 7000)
    for symbol in range(1, 7):
        for c in channels:
            scene = sceneries[c].noise()
            traffic_shapes(c, symbol, sceneries[c], scene)
            case.burst(c, scene, idle=rnd.randint(0, 400))
        if symbol % 2:
            case.idle(2500)
    case.ready(50, 0)
    for symbol in range(7, 11):
        for c in channels:
            scene = sceneries[c].noise()
            traffic_shapes(c, symbol, sceneries[c], scene)
            case.burst(c, scene, idle=rnd.randint(0, 200))
    case.ready(100, 0)
    case.drain(settle=20000)
    case.expect_all()


def framing(case):
    rnd = case.rnd
    R = case.refresh
    first = 0
    second = case.share
    disabled = 7
    steady = (tm.MINISLOTS - 1,)
    sceneries = {c: Scenery(rnd, steady=steady) for c in (first, second, disabled)}

    def normal(c, count):
        for _ in range(count):
            case.burst(c, sceneries[c].noise())

    def low(c, columns):
        scenery = sceneries[c]
        return scenery.paint(scenery.noise(), columns, LOW)

    case.configure(enable=(1 << first) | (1 << second))
    case.opener()
    case.model.manual = True

    normal(first, R)
    case.pass_start(first)

    # unprimed channel: an early end must leave it unprimed
    case.burst(second, low(second, span(0, 30)), variant=1, beat=100)
    case.burst(second, sceneries[second].noise(), variant=1, beat=0)
    normal(second, R)
    case.pass_start(second)

    # primed channel: minislots graded before the error keep their statistics
    case.burst(first, sceneries[first].noise(), variant=3, beat=480, other=disabled)
    case.burst(first, low(first, span(0, 120)), variant=1, beat=403)
    case.burst(first, sceneries[first].noise(), variant=2, beat=3)
    case.burst(first, low(first, span(150, 200)), variant=3, beat=1, other=second)
    normal(first, R)
    case.pass_start(first)

    # a disabled channel, with and without framing faults
    normal(disabled, 1)
    case.burst(disabled, sceneries[disabled].noise(), variant=1, beat=10)
    case.burst(disabled, sceneries[disabled].noise(), variant=2, beat=5)
    case.burst(disabled, sceneries[disabled].noise(), variant=3, beat=300, other=first)

    # grading boundaries at the first and the last minislot
    case.burst(second, low(second, span(200, 239)), variant=3, beat=959, other=disabled)
    case.burst(second, low(second, span(200, 239)), variant=1, beat=958)
    case.burst(second, low(second, span(0, 1)), variant=1, beat=4)
    case.burst(second, sceneries[second].noise(), variant=2, beat=1)
    normal(second, R)
    case.pass_start(second)

    case.drain()
    for c in (first, second, disabled):
        case.read(tm.FRAMING_COUNT + c)
        case.read(tm.SYMBOL_COUNT + c)
        case.read(tm.MASK_COUNT + c)
    case.read(tm.STATUS)
    case.write(tm.STATUS, 1 << first)
    case.read(tm.STATUS)
    case.write(tm.FRAMING_COUNT + first, 0)
    case.read(tm.FRAMING_COUNT + first)
    case.burst(first, sceneries[first].noise(), variant=1, beat=700)
    case.idle(300)
    case.read(tm.FRAMING_COUNT + first)
    case.read(tm.STATUS)
    case.expect_all()


def overflow(case):
    rnd = case.rnd
    R = case.refresh
    first = 0
    second = case.share
    third = min(2 * case.share, tm.CHANNELS - 1)
    joined = (1, third)
    sceneries = {c: Scenery(rnd) for c in (first, second) + joined}
    case.configure(enable=sum(1 << c for c in (first, second) + joined), select=0x00070001)
    case.opener()
    case.model.manual = True

    def symbol(c, columns=(), impulse=None):
        scenery = sceneries[c]
        scene = scenery.noise()
        scenery.cells(scene, columns)
        if impulse:
            scenery.paint(scene, impulse, STRONG)
        case.burst(c, scene)

    # first group: 63 regions in one pass, and more than 63 in one row
    for number in range(1, R + 1):
        newest = number == R
        symbol(first, range(0, 125, 2) if newest else ())
        symbol(second, range(0, 199, 2) if newest else ())
        for c in joined:
            symbol(c)
    for c in (first, second) + joined:
        case.pass_start(c)
    case.drain()

    # second group: overflow cells in new rows, cells touching both an
    # overflow region and a real region, and cells right below overflow cells
    symbol(first, (125, 127, 160, 200, 238))
    symbol(second, (170, 171), impulse=span(20, 140))
    symbol(first, (126, 180, 220))
    symbol(second)
    for _ in range(R - 2):
        symbol(first)
        symbol(second)
    case.pass_start(first)
    case.pass_start(second)

    # exactly 63 regions, then a row that joins them from below, from a
    # cell with no real left neighbor. Every label but 0 loses a merge, and
    # a single cell left apart would paint burst into the impulse.
    for number in range(1, R + 1):
        for c in joined:
            symbol(c, range(0, 125, 2) if number == R - 1 else span(0, 124) if number == R else ())
    for c in joined:
        case.pass_start(c)
    case.drain()

    # third group: nothing new, old regions and overflow cells stay unpainted
    for _ in range(R):
        symbol(first)
        symbol(second)
    case.pass_start(first)
    case.pass_start(second)
    case.drain()

    for c in (first, second) + joined:
        case.read(tm.OVERFLOW_COUNT + c)
        case.read(tm.MASK_COUNT + c)
    case.read(tm.STATUS)
    case.depends(tm.OVERFLOW_ANY_UP)
    for c in joined:
        case.depends(tm.MERGE_LOST, c, (2 * R,), new_rows=R)
    case.depends(tm.OVERFLOW_UNDER_LOST, second, (2 * R,), new_rows=R)
    case.write(tm.STATUS, 0xFFFF00)
    case.read(tm.STATUS)
    case.write(tm.OVERFLOW_COUNT + first, 1)
    case.read(tm.OVERFLOW_COUNT + first)
    case.read(tm.OVERFLOW_COUNT + second)
    case.expect_all()


def enable(case):
    rnd = case.rnd
    R = case.refresh
    target = 0
    other = 5
    both = (1 << target) | (1 << other)
    quiet = Scenery(rnd, low=3, high=3)
    loud = Scenery(rnd, low=10, high=10)
    neighbor = Scenery(rnd)

    def other_burst(symbol):
        scene = neighbor.noise()
        traffic_shapes(other, symbol, neighbor, scene)
        case.burst(other, scene)

    case.configure(enable=both)
    case.opener()
    case.pace(1100)

    # history with a low floor and more than 63 regions
    cells = {2: range(0, 70, 2), 3: range(80, 150, 2), 4: range(160, 230, 2)}
    for symbol in range(1, 7):
        scene = quiet.noise()
        if symbol in cells:
            quiet.cells(scene, cells[symbol])
        case.burst(target, scene)
        other_burst(symbol)
    case.drain()

    # disabled: its bursts are dropped, the neighbor keeps running
    case.write(tm.ENABLE, 1 << other)
    for symbol in range(7, 9):
        other_burst(symbol)
        case.burst(target, loud.paint(loud.noise(), span(0, 239), STRONG))
    case.drain()
    case.read(tm.SYMBOL_COUNT + target)

    # enabled again in mid-traffic
    for symbol in range(9, 11):
        other_burst(symbol)
    case.write(tm.ENABLE, both)
    for symbol in range(1, 3 * R + 1):
        scene = loud.noise()
        if symbol == 2:
            loud.paint(scene, span(20, 120), STRONG)
        if symbol in (3, 4, 5):
            loud.paint(scene, span(180, 205), ELEVATED)
        case.burst(target, scene)
        other_burst(10 + symbol)
    case.idle(500)
    case.read(tm.SYMBOL_COUNT + target)
    case.drain()
    case.expect_all()

    # A window that grows from pass to pass after an enable, over a bank
    # that still holds the symbols of the earlier enable. Those hold more
    # than 63 regions, which would use up the labels and turn the impulse
    # of the first pass into overflow if their rows were read, and the
    # stripe is ingress only with every row of the second pass.
    renewed = (2, 6)
    both_renewed = (1 << renewed[0]) | (1 << renewed[1])
    banked = {c: Scenery(rnd) for c in renewed}
    pattern = range(0, tm.MINISLOTS, 2)
    case.model.manual = True
    case.write(tm.SHAPE, 0x04001802 | (2 * R - 2) << 16)
    case.write(tm.ENABLE, both_renewed)
    for number in range(3):
        for c in renewed:
            scene = banked[c].noise()
            if number > 0:
                banked[c].cells(scene, pattern)
            case.burst(c, scene)
        if number + 1 == R:
            for c in renewed:
                case.pass_start(c)
    if R <= 3:
        case.drain()

    case.write(tm.ENABLE, 0)
    for c in renewed:
        case.burst(c, banked[c].noise(), variant=1, beat=0)
    case.write(tm.ENABLE, both_renewed)
    stripe = span(100, 103)
    impulse = span(150, 189)
    for number in range(2 * R):
        for c in renewed:
            scene = banked[c].noise()
            if number > 0:
                banked[c].cells(scene, stripe)
            if number == R - 1:
                banked[c].cells(scene, impulse)
            case.burst(c, scene)
        if number % R == R - 1:
            for c in renewed:
                case.pass_start(c)
    case.drain()
    for c in renewed:
        case.read(tm.OVERFLOW_COUNT + c)
        case.read(tm.MASK_COUNT + c)
        case.depends(tm.EMPTY_ROWS_READ, c, (R,))
    case.model.manual = False
    case.expect_all()


def commit_race(case):
    rnd = case.rnd
    R = case.refresh
    S = case.share
    engines = case.engines
    iterations = 8
    step = max(1, 256 // (iterations * engines))
    racers = [k * S for k in range(engines)]
    holders = [k * S + 1 for k in range(engines)]
    sceneries = {c: Scenery(rnd) for c in racers + holders}
    full = racers[0]
    stripe = span(200, 201)

    enable = 0
    for c in racers + holders:
        enable |= 1 << c
    case.configure(enable=enable, persist=0)
    case.opener()

    count = {c: 0 for c in racers}

    def racer_burst(c, idle=0, segment=None, impulse=None):
        count[c] += 1
        scenery = sceneries[c]
        scene = scenery.noise()
        if count[c] >= 2:
            scenery.paint(scene, stripe, ELEVATED)
        if segment is not None:
            scenery.paint(scene, span(segment, 199), ELEVATED)
        if impulse is not None:
            scenery.paint(scene, impulse, STRONG)
        case.burst(c, scene, idle=idle)

    # fill the window of one racer, so that a commit replaces its oldest row
    for _ in range(tm.ROWS):
        racer_burst(full)
    case.drain()

    index = 0
    for iteration in range(iterations):
        segment = 190 - 10 * iteration
        impulse = span(20 + 8 * iteration, 60 + 8 * iteration)
        pending = []

        def race_due(before):
            # race bursts go ahead of any burst that would delay them
            while pending and pending[0][0] < before:
                start, c = pending.pop(0)
                if start < case.time:
                    raise AssertionError("race burst of channel %d is late" % c)
                racer_burst(c, idle=start - case.time, segment=segment)

        for k in range(engines):
            holder, racer = holders[k], racers[k]
            for _ in range(R):
                race_due(case.time + 960)
                case.burst(holder, sceneries[holder].noise())
            holder_end = case.time
            for j in range(R):
                race_due(case.time + 960)
                racer_burst(racer, impulse=impulse if j == R - 1 else None)
            if case.time > holder_end + PASS_CLOCKS - 1000:
                raise AssertionError("racer %d is not due while its engine is busy" % racer)
            offset = -128 + step * index
            index += 1
            pending.append((holder_end + PASS_CLOCKS + RACE_LATENCY + offset - 960, racer))
            pending.sort()
        race_due(1 << 40)
        case.settle()
    case.drain()
    case.expect_all()


def readout(case):
    rnd = case.rnd
    R = case.refresh
    first, second = 0, 1
    sceneries = {c: Scenery(rnd) for c in (first, second)}
    many = range(0, 160, 4)
    few = (170, 190, 210)

    def group(c, columns):
        for number in range(1, R + 1):
            scene = sceneries[c].noise()
            if number == R:
                sceneries[c].cells(scene, columns)
            case.burst(c, scene)

    def renew(c, others):
        case.write(tm.ENABLE, others)
        case.burst(c, sceneries[c].noise(), variant=1, beat=0)
        case.write(tm.ENABLE, others | (1 << c))

    case.configure(enable=(1 << first) | (1 << second), select=0x00070001)
    case.opener()
    case.model.manual = True

    # many regions, then few on the other channel of the engine
    group(first, many)
    case.pass_start(first)
    group(second, few)
    case.pass_start(second)
    case.drain()

    # many regions, then few on the same channel
    renew(first, 1 << second)
    group(first, many)
    case.pass_start(first)
    case.drain()
    renew(first, 1 << second)
    group(first, few)
    case.pass_start(first)
    case.drain()

    # regions of exactly min_cells cells on two more engines. A label
    # written two cells after its last write takes the older forwarded
    # entry, and the lower row looks up labels inside row buffer words.
    case.write(tm.SELECT, 0x00070004)
    exact = (2, 6)
    case.write(tm.ENABLE, (1 << exact[0]) | (1 << exact[1]))
    for c in exact:
        sceneries[c] = Scenery(rnd)
    upper = (20, 21, 40, 61, 62)
    lower = (19, 21, 39, 41, 61, 62)

    # Two segments of the upper row joined by the lower row, once beside a
    # left neighbor (an impulse when merged, a burst part when not) and
    # once through the up row alone (min_cells reached only when merged)
    upper += tuple(span(100, 119)) + tuple(span(121, 140)) + (169, 170, 172, 173)
    lower += tuple(span(100, 140)) + (171,)
    for number, columns in enumerate(((), upper, lower, ())):
        for c in exact:
            scene = sceneries[c].noise()
            sceneries[c].cells(scene, columns)
            case.burst(c, scene)
        if number % R == R - 1:
            for c in exact:
                case.pass_start(c)
    case.drain()
    case.depends(tm.COUNT_FLIP, exact[0], range(3, 5), symbol=2)
    for c in exact:
        case.depends(tm.MERGE_LOST, c, range(3, 5), symbol=2)

    for c in (first, second) + exact:
        case.read(tm.MASK_COUNT + c)
        case.read(tm.OVERFLOW_COUNT + c)
    case.expect_all()


def stripes(case):
    rnd = case.rnd
    R = case.refresh
    first = 0
    second = case.share
    sceneries = {c: Scenery(rnd) for c in (first, second)}
    stripe = span(100, 102)
    case.persistent[first] = set(stripe)
    case.configure(enable=(1 << first) | (1 << second), persist=3)
    case.opener()
    case.pace(1100)

    def first_scene(symbol, impulse=None):
        scenery = sceneries[first]
        scene = scenery.noise()
        if symbol in (3, 4, 5):
            scenery.paint(scene, span(150, 169), ELEVATED)
        if impulse:
            scenery.paint(scene, impulse, STRONG)
        if symbol >= 2:
            scenery.stripe(scene, stripe)
        return scene

    def second_scene(columns=None):
        scenery = sceneries[second]
        scene = scenery.noise()
        if columns:
            scenery.paint(scene, columns, STRONG)
        return scene

    # stripe becomes persistent, an old region, impulses across the stripe
    symbols = max(10, 4 * R)
    crossing = {8: span(40, 180), 9: span(60, 98)}
    full_rows = {3: span(0, 239), 6: span(0, 239), 7: span(1, 239)}
    for symbol in range(1, symbols + 1):
        case.burst(first, first_scene(symbol, crossing.get(symbol)))
        case.burst(second, second_scene(full_rows.get(symbol)))
    case.drain()

    # cell counts of full-width rows decide the painting
    case.write(tm.SELECT, 0x0007F0F0)
    for columns in (span(0, 238), span(0, 239), span(1, 239)):
        for j in range(6):
            impulse = span(20, 80) if j == 0 and columns[0] == 0 else None
            case.burst(first, first_scene(symbols + 1, impulse))
            case.burst(second, second_scene(columns if j == 0 else None))
        case.drain()
    case.expect_all()

    # full window on two more engines, back to back: a stripe over all 64
    # rows, a power exactly on the strong threshold and a peak hold that
    # decays to just under the decay step
    window = (second + 1, min(2 * case.share, tm.CHANNELS - 1))
    column = 30
    exact, partner = 100, 101
    held, guard = 180, 181
    decay = 0xF6
    symbols = 70
    sceneries.update({c: Scenery(rnd, steady=range(tm.MINISLOTS)) for c in window})
    case.configure(enable=(1 << window[0]) | (1 << window[1]), level=0x00504020,
                   track=0x20030004 | decay << 8, persist=0, select=0x00070102)
    case.pace(0)

    # The hold of the held minislot decays from one peak to just under the
    # decay step and saturates at 0 on the next decay, where a second peak
    # takes over. Two symbols later neither the held minislot nor the guard
    # beside it, which has an earlier peak of its own, reaches a crest.
    peak = 64 * tm.cached_codes(1)[1]
    decays = (peak - 1) // decay
    if not decay & ~4 < peak - decays * decay < decay:
        raise AssertionError("%s: peak hold does not end inside the decay step" % case.name)
    rise = 3
    under = rise + decays + 1
    test = under + 2
    change = test + 3

    for number in range(symbols):
        if number == change:
            case.drain()
            case.write(tm.SHAPE, 0x04401802)
            case.write(tm.SELECT, 0x00070002)
        for c in window:
            scenery = sceneries[c]
            scene = scenery.noise()
            if number >= 1:
                scenery.paint(scene, (column,), ELEVATED)
            if number == 2:
                thresholds = case.model.thresholds()
                strong = 64 * thresholds.strong_delta
                scene[exact] = crafted(case, c, exact, strong, strong)
                scene[partner] = crafted(case, c, partner, 64 * thresholds.elevated_delta + 256,
                                         strong - 256)
            scene[held] = 1 if number in (rise, under, test) else 0
            scene[guard] = 1 if number in (under - 10, test) else 0
            case.burst(c, scene)
        if number == 2:
            case.write(tm.LEVEL, 0x0040FF20)
    case.drain()
    for c in window:
        case.read(tm.SYMBOL_COUNT + c)
        case.depends(tm.STRONG_PLUS_4, c, range(3, change + 1), symbol=2)
        case.depends(tm.DECAY_WITHOUT_BIT_2, c, range(test + 1, change + 1), symbol=test)
        case.depends(tm.FIRST_ROW_LOST, c, range(tm.ROWS + 1, symbols + 1))
    case.expect_all()


def last_cell(case):
    R = case.refresh
    first = 0
    wide = 1
    second = case.share
    sceneries = {c: Scenery(case.rnd) for c in (first, wide, second)}

    def group(c, columns):
        for j in range(R):
            scene = sceneries[c].noise()
            sceneries[c].cells(scene, columns.get(j, ()))
            case.burst(c, scene)
        case.pass_start(c)

    case.configure(enable=(1 << first) | (1 << wide) | (1 << second), persist=0,
                   shape=0x04041802)
    case.opener()
    case.model.manual = True

    # In the last pass of each engine a region reaches the last cell of the
    # window from the row above. The passes before it leave other regions
    # in the feature table, and the one right before allocates a number of
    # labels other than that region's label.

    # Engine 0: two regions, then a column at minislot 239 that steps to
    # minislot 238 in the newest row, which keeps its last cell background
    group(wide, {R - 1: tuple(span(20, 40)) + tuple(span(130, 200))})
    upper = {j: (239,) for j in range(1, R - 1)}
    upper[R - 1] = (238,)
    group(first, upper)

    # Engine 1: an empty pass, then an impulse with the first label
    group(second, {})
    group(second, {R - 2: tuple(span(10, 60)) + (238,), R - 1: (239,)})
    case.settle()

    # Engine 0: the column goes on into the last cell
    group(first, {j: (239,) for j in range(R)})
    case.drain()

    for c in (first, wide, second):
        case.read(tm.MASK_COUNT + c)
        case.read(tm.OVERRUN_COUNT + c)
    case.model.manual = False
    case.expect_all()


CASES = [
    ("workload", workload),
    ("registers", registers),
    ("resets", resets),
    ("backpressure", backpressure),
    ("framing", framing),
    ("overflow", overflow),
    ("enable", enable),
    ("commit_race", commit_race),
    ("readout", readout),
    ("stripes", stripes),
    ("last_cell", last_cell),
]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def check_dependence(name, build, engines, case, masks):
    for change in sorted({target[0] for target in case.targets}):
        other = Case(name, engines, change=change)
        build(other)
        other.end()
        if other.stimulus != case.stimulus:
            raise AssertionError("%s: the stimulus depends on the change (%s)" % (name, change))
        changed = other.model.expected()
        for kind, c, segment, numbers, symbol, new_rows in case.targets:
            if kind != change:
                continue
            if c is None:
                if other.reads == case.reads:
                    raise AssertionError("%s: no register read depends on the change (%s)"
                                         % (name, change))
                continue
            keys = [key for key in sorted(masks)
                    if key[:2] == (c, segment) and key[2] in numbers
                    and (symbol is None or key[2] - key[3] <= symbol < key[2])
                    and (new_rows is None or key[3] == new_rows)]
            same = [key for key in keys if key in changed and changed[key][1] == masks[key][1]]
            if not keys or same:
                raise AssertionError("%s: %d of %d masks of channel %d stay the same under the "
                                     "change (%s), first %r"
                                     % (name, len(same), len(keys), c, change, same[:1]))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the mapper testbench.")
    parser.add_argument("--engines", type=int, default=2, choices=(2, 3, 4))
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    print("%-12s %6s %6s %6s %6s %6s %6s %6s %9s" % (
        "case", "cmds", "bursts", "keys", "masks", "ingr", "impl", "burst", "clocks"))
    total = 0
    for name, build in CASES:
        if args.only and name not in args.only:
            continue
        case = Case(name, args.engines)
        build(case)
        case.end()
        masks = case.write_files(args.out)
        check_dependence(name, build, args.engines, case, masks)
        print(case.summary(masks))
        total += case.time
    print("estimated core clocks in all cases: %d" % total)


if __name__ == "__main__":
    main()
