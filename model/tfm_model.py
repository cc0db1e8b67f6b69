# ------------------------------------------------------------------
# tfm_model.py
# Reference model of the interference mapper
# ------------------------------------------------------------------

CHANNELS = 8
MINISLOTS = 240
ROWS = 64
BURST_BEATS = 960
MASK_BEATS = 15
OVERFLOW_LABEL = 63
ID_BASE = 0x7F4D0000

# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

ID = 0x000
ENABLE = 0x001
LEVEL = 0x002
TRACK = 0x003
PERSIST = 0x004
SHAPE = 0x005
SELECT = 0x006
STATUS = 0x008
FRAMING_COUNT = 0x010
OVERFLOW_COUNT = 0x018
OVERRUN_COUNT = 0x020
SYMBOL_COUNT = 0x028
MASK_COUNT = 0x030

# address: (reset value, writable bits)
CONFIG_REGISTERS = {
    ENABLE:  (0x00000000, 0x000000FF),
    LEVEL:   (0x00405020, 0x01FFFFFF),
    TRACK:   (0x20034004, 0xFF07FFFF),
    PERSIST: (0x00000010, 0x000000FF),
    SHAPE:   (0x04081802, 0xFFFFFFFF),
    SELECT:  (0x00070002, 0x0007FFFF),
}

COUNTER_BASES = (FRAMING_COUNT, OVERFLOW_COUNT, OVERRUN_COUNT, MASK_COUNT)
COUNTER_MAX = 0xFFFF


class Undetermined(Exception):
    """A value that depends on pass timing, or on a rule the stimulus must avoid."""


# ------------------------------------------------------------------
# Rule changes
# ------------------------------------------------------------------

# A change breaks one rule on purpose. The case generator builds a case
# again with a change and requires its results to differ, which shows
# that the case depends on the rule.
STRONG_PLUS_4 = "strong threshold 4/64 higher"
DECAY_WITHOUT_BIT_2 = "peak hold compared with the decay less its bit 2"
FIRST_ROW_LOST = "row 0 of a full window read as empty"
COUNT_FLIP = "cell count bit 0 inverted when a label is written two cells after its last write"
OVERFLOW_ANY_UP = "overflow counted at a cell without a real left neighbor once all labels are used"
MERGE_LOST = "a merge leaves the merge table as it was"
OVERFLOW_UNDER_LOST = "a label-63 cell under a label-63 cell left out of the overflow map"
EMPTY_ROWS_READ = "rows without a symbol of the pass read from the bank"
LOWEST_DUE_FIRST = "an engine serves its lowest due channel first"
SCAN_KEEPS_STATE = "a scan shift followed by both resets leaves the registers as they were"
MASK_FINISHES = "a core reset lets the mask being sent finish"

CHANGES = (STRONG_PLUS_4, DECAY_WITHOUT_BIT_2, FIRST_ROW_LOST, COUNT_FLIP, OVERFLOW_ANY_UP,
           MERGE_LOST, OVERFLOW_UNDER_LOST, EMPTY_ROWS_READ, LOWEST_DUE_FIRST, SCAN_KEEPS_STATE,
           MASK_FINISHES)


def refresh_symbols(engines):
    return 2 if engines == 4 else 4


def channels_per_engine(engines):
    return -(-CHANNELS // engines)


def id_value(engines):
    return ID_BASE | (engines << 4) | refresh_symbols(engines)


# ------------------------------------------------------------------
# Power and codes
# ------------------------------------------------------------------

def log_code(value):
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    fraction = ((value << 4) >> exponent) & 15
    return 16 * exponent + fraction


def bin_values(scene_value):
    """I and Q of the 8 bins of one minislot, from its scene value."""
    amplitude = scene_value & 0xFF
    peak = (scene_value >> 8) & 0xFF
    high = max(amplitude, peak)
    bins = []
    for k in range(8):
        if k == 3:
            bins.append((64 * high, -32 * high))
        elif k % 2:
            bins.append((64 * amplitude, -32 * amplitude))
        else:
            bins.append((64 * amplitude, 32 * amplitude))
    return bins


def minislot_codes(scene_value):
    powers = [i * i + q * q for i, q in bin_values(scene_value)]
    return log_code(sum(powers)), log_code(max(powers))


_CODE_CACHE = {}


def cached_codes(scene_value):
    codes = _CODE_CACHE.get(scene_value)
    if codes is None:
        codes = minislot_codes(scene_value)
        _CODE_CACHE[scene_value] = codes
    return codes


# ------------------------------------------------------------------
# Statistics and levels
# ------------------------------------------------------------------

class Thresholds:
    def __init__(self, level, track, persist):
        self.elevated_delta = level & 0xFF
        self.strong_delta = (level >> 8) & 0xFF
        self.crest_delta = (level >> 16) & 0xFF
        self.floor_rise = track & 0xFF
        self.peak_decay = (track >> 8) & 0xFF
        self.mean_shift = ((track >> 16) & 7) or 1
        self.persist_delta = (track >> 24) & 0xFF
        self.persist_count = persist & 0xFF


def initial_stats(power_code, peak_code):
    x = 64 * power_code
    return (x, x, 64 * peak_code, 0)


def update_stats(stats, power_code, peak_code, thresholds, change=None):
    """Return the new statistics word and the level of the cell."""
    t = thresholds
    x = 64 * power_code
    k = 64 * peak_code
    floor, mean, peak, count = stats

    new_floor = min(x, min(floor + t.floor_rise, 0xFFFF))
    new_mean = mean + ((x - mean) >> t.mean_shift)
    new_mean = max(0, min(new_mean, 0xFFFF))
    strong = floor + 64 * t.strong_delta
    crest = peak + 64 * t.crest_delta
    if change == STRONG_PLUS_4:
        strong += 4
    if change == DECAY_WITHOUT_BIT_2:
        # 16-bit sums as in a datapath, because the wrap is what shows
        decayed = (peak - t.peak_decay) & 0xFFFF if peak > t.peak_decay & ~4 else 0
        crest &= 0xFFFF
    else:
        decayed = max(peak - t.peak_decay, 0)
    new_peak = max(k, decayed)
    if new_mean >= new_floor + 64 * t.persist_delta:
        new_count = min(count + 1, 255)
    else:
        new_count = 0

    if t.persist_count != 0 and new_count >= t.persist_count:
        level = 3
    elif x >= strong or k >= crest:
        level = 2
    elif x >= floor + 64 * t.elevated_delta:
        level = 1
    else:
        level = 0
    return (new_floor, new_mean, new_peak, new_count), level


# ------------------------------------------------------------------
# Labeling
# ------------------------------------------------------------------

class Labeling:
    """Regions of one window, independent of the number of new rows."""

    def __init__(self, regions, overflow_cells, overflowed, persist_columns, roots=None):
        self.regions = regions
        self.roots = roots
        self.overflow_cells = overflow_cells
        self.overflowed = overflowed
        self.persist_columns = persist_columns


def label_window(rows, strong_only, change=None):
    """Label a window of 64 rows of 240 levels in raster order."""
    parent = []
    features = []
    overflow_cells = []
    overflowed = False
    previous = [-1] * MINISLOTS

    def root(label):
        while parent[label] != label:
            label = parent[label]
        return label

    for r, row in enumerate(rows):
        current = [-1] * MINISLOTS
        for c in range(MINISLOTS):
            level = row[c]
            if level != 2 and (level != 1 or strong_only):
                continue

            left = current[c - 1] if c > 0 else -1
            if change == OVERFLOW_ANY_UP and len(parent) == OVERFLOW_LABEL:
                if left < 0 or left == OVERFLOW_LABEL:
                    overflowed = True

            neighbors = [current[c - 1]] if c > 0 else []
            if r > 0:
                neighbors.extend(previous[max(c - 1, 0):c + 2])
            roots = set()
            touches_overflow = False
            for label in neighbors:
                if label == OVERFLOW_LABEL:
                    touches_overflow = True
                elif label >= 0:
                    roots.add(root(label))

            if roots:
                if len(roots) > 2 and change != MERGE_LOST:
                    raise AssertionError("three roots meet at (%d, %d)" % (r, c))
                label = min(roots)
                for other in roots:
                    if other != label and change != MERGE_LOST:
                        parent[other] = label
            elif touches_overflow:
                label = OVERFLOW_LABEL
            elif len(parent) < OVERFLOW_LABEL:
                label = len(parent)
                parent.append(label)
                features.append([r, r, c, c, 0, 0])
            else:
                label = OVERFLOW_LABEL
                overflowed = True

            current[c] = label
            if label == OVERFLOW_LABEL:
                under = r > 0 and previous[c] == OVERFLOW_LABEL and not roots
                if not (change == OVERFLOW_UNDER_LOST and under):
                    overflow_cells.append((r, c))
            else:
                entry = features[label]
                entry[0] = min(entry[0], r)
                entry[1] = max(entry[1], r)
                entry[2] = min(entry[2], c)
                entry[3] = max(entry[3], c)
                # a label written two cells back and not one cell back
                # takes its entry from the older forwarded write
                if change == COUNT_FLIP and c >= 2 and current[c - 2] == label != current[c - 1]:
                    entry[4] ^= 1
                entry[4] += 1
                entry[5] += level == 2
        previous = current

    # readout, merged entries combined into their roots
    combined = {}
    for label in range(len(parent)):
        top = root(label)
        entry = features[label]
        if top not in combined:
            combined[top] = list(entry)
            continue
        region = combined[top]
        region[0] = min(region[0], entry[0])
        region[1] = max(region[1], entry[1])
        region[2] = min(region[2], entry[2])
        region[3] = max(region[3], entry[3])
        region[4] += entry[4]
        region[5] += entry[5]
    roots = sorted(combined)
    regions = [tuple(combined[top]) for top in roots]

    persist_columns = [c for c in range(MINISLOTS) if rows[-1][c] == 3]
    return Labeling(regions, overflow_cells, overflowed, persist_columns, roots)


# ------------------------------------------------------------------
# Classification and masks
# ------------------------------------------------------------------

class ClassRules:
    def __init__(self, shape, select, strong_only):
        self.impulse_max_rows = shape & 0xFF
        self.impulse_min_width = (shape >> 8) & 0xFF
        self.ingress_min_rows = (shape >> 16) & 0xFF
        self.ingress_max_width = (shape >> 24) & 0xFF
        self.min_cells = select & 0xFF
        self.min_strong = (select >> 8) & 0xFF
        self.erase_enable = (select >> 16) & 7
        self.strong_only = strong_only
        self.key = (shape, select, strong_only)


def region_code(region, new_rows, rules):
    row_min, row_max, col_min, col_max, cells, strong = region
    if cells < rules.min_cells or strong < rules.min_strong:
        return 0
    if row_max < ROWS - new_rows:
        return 0
    height = row_max - row_min + 1
    width = col_max - col_min + 1
    if height <= rules.impulse_max_rows and width >= rules.impulse_min_width:
        return 2
    if height >= rules.ingress_min_rows and width <= rules.ingress_max_width:
        return 1
    return 3


def paint_codes(labeling, new_rows, rules):
    codes = [0] * MINISLOTS
    for region in labeling.regions:
        code = region_code(region, new_rows, rules)
        if code:
            for c in range(region[2], region[3] + 1):
                codes[c] = max(codes[c], code)
    for c in labeling.persist_columns:
        codes[c] = max(codes[c], 1)
    for r, c in labeling.overflow_cells:
        if r >= ROWS - new_rows:
            codes[c] = 3
    return codes


def mask_beats(codes, number, erase_enable):
    beats = []
    for b in range(MASK_BEATS):
        word = ((number & 0xFFF) << 52) | (b << 48)
        for i in range(16):
            code = codes[16 * b + i]
            erase = 1 if code and (erase_enable >> (code - 1)) & 1 else 0
            word |= (code | (erase << 2)) << (3 * i)
        beats.append(word)
    return beats


# ------------------------------------------------------------------
# Channel state
# ------------------------------------------------------------------

class Channel:
    def __init__(self):
        self.segment = 0
        self.active = False
        self.bank = []
        self.stats = [None] * MINISLOTS
        self.counters = {base: 0 for base in COUNTER_BASES}
        self.clear(None)
        self.reset_counters()

    def clear(self, history):
        self.primed = False
        self.number = 0
        self.last = 0
        self.last_known = True
        self.history = history

    def reset_counters(self):
        for base in COUNTER_BASES:
            self.counters[base] = 0
        self.status = {"framing": 0, "overflow": 0, "overrun": 0}
        self.known = {OVERFLOW_COUNT: True, OVERRUN_COUNT: True,
                      MASK_COUNT: True, "overflow": True, "overrun": True}

    def count(self, base):
        self.counters[base] = min(self.counters[base] + 1, COUNTER_MAX)

    def forget_schedule(self):
        self.last_known = False
        for key in self.known:
            self.known[key] = False


class History:
    """Committed symbols of one channel in one enable segment."""

    def __init__(self, channel, segment, change=None, earlier=()):
        self.channel = channel
        self.segment = segment
        self.change = change
        self.symbols = []
        self.labelings = {}
        # levels in the bank from before the segment, newest last
        self.earlier = tuple(earlier)

    def window(self, number):
        # symbol numbers count from 0, so row r holds list entry number - 64 + r
        rows = []
        for r in range(ROWS):
            index = number - ROWS + r
            if index >= 0:
                rows.append(self.symbols[index][0])
            elif self.change == EMPTY_ROWS_READ and -index <= len(self.earlier):
                rows.append(self.earlier[index])
            else:
                rows.append(ZERO_ROW)
        return rows

    def labeling(self, number):
        if number not in self.labelings:
            rules = self.symbols[number - 1][1]
            rows = self.window(number)
            if self.change == FIRST_ROW_LOST and number >= ROWS:
                rows[0] = ZERO_ROW
            self.labelings[number] = label_window(rows, rules.strong_only, self.change)
        return self.labelings[number]

    def mask(self, number, new_rows):
        rules = self.symbols[number - 1][1]
        codes = paint_codes(self.labeling(number), new_rows, rules)
        return codes, mask_beats(codes, number, rules.erase_enable)


ZERO_ROW = (0,) * MINISLOTS


# ------------------------------------------------------------------
# Mapper
# ------------------------------------------------------------------

class Mapper:
    def __init__(self, engines=4, change=None):
        if engines not in (2, 3, 4):
            raise ValueError("ENGINES must be 2, 3 or 4")
        if change is not None and change not in CHANGES:
            raise ValueError("unknown rule change %r" % (change,))
        self.engines = engines
        self.change = change
        self.refresh = refresh_symbols(engines)
        self.share = channels_per_engine(engines)
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.histories = []
        self.manual = False
        self.late = set()
        self.cut = 0
        self.cut_beats = 0
        self.core_reset()

    # ---- resets -----------------------------------------------------

    def core_reset(self, sending=0):
        """Reset the core. sending is the number of beats of a mask that
        the profile manager has taken when the reset comes, 0 for none."""
        if 0 < sending < MASK_BEATS and self.change != MASK_FINISHES:
            self.cut += 1
            self.cut_beats = sending
        self.registers = {address: value for address, (value, _) in CONFIG_REGISTERS.items()}
        for channel in self.channels:
            channel.active = False
            channel.bank = []
            channel.clear(None)
            channel.reset_counters()
        self.served = [self._engine_channels(k)[-1] for k in range(self.engines)]
        self.discard = True
        self.quiet = True

    def scan(self):
        """Scan shift, which the testbench ends with both resets."""
        if self.change != SCAN_KEEPS_STATE:
            self.core_reset()

    def take_cut(self):
        """Masks cut since the last call and the beats of the last one."""
        value = (self.cut, self.cut_beats if self.cut else 0)
        self.cut = 0
        self.cut_beats = 0
        return value

    def drain(self):
        self.quiet = True

    # ---- configuration ----------------------------------------------

    def thresholds(self):
        return Thresholds(self.registers[LEVEL], self.registers[TRACK], self.registers[PERSIST])

    def class_rules(self):
        strong_only = (self.registers[LEVEL] >> 24) & 1
        return ClassRules(self.registers[SHAPE], self.registers[SELECT], strong_only)

    def enabled(self, c):
        return (self.registers[ENABLE] >> c) & 1

    # ---- register port ----------------------------------------------

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in CONFIG_REGISTERS:
            value = data & CONFIG_REGISTERS[address][1]
            if address == ENABLE:
                self._enable_write(value)
            if address in (SHAPE, SELECT, LEVEL):
                before = self.class_rules().key
                old = self.registers[address]
                self.registers[address] = value
                if self.class_rules().key != before and not self.quiet:
                    self.registers[address] = old
                    raise Undetermined("class rule written while a pass may be pending")
            self.registers[address] = value
        elif address == STATUS:
            for c, channel in enumerate(self.channels):
                if (data >> c) & 1:
                    channel.status["framing"] = 0
                for field, shift in (("overflow", 8), ("overrun", 16)):
                    if (data >> (shift + c)) & 1:
                        channel.status[field] = 0
                        if self.quiet:
                            channel.known[field] = True
        else:
            base, c = self._counter(address)
            if base is not None and base != SYMBOL_COUNT:
                channel = self.channels[c]
                channel.counters[base] = 0
                if base in channel.known and self.quiet:
                    channel.known[base] = True

    def _enable_write(self, value):
        old = self.registers[ENABLE]
        for c, channel in enumerate(self.channels):
            if (value >> c) & 1 and not (old >> c) & 1:
                channel.segment += 1
                if channel.active and (channel.number or channel.primed):
                    # Without a burst while disabled the clear at the next burst
                    # depends on how the enable change is detected.
                    raise Undetermined("channel %d enabled again without a burst while disabled" % c)

    def _counter(self, address):
        for base in COUNTER_BASES + (SYMBOL_COUNT,):
            if base <= address < base + CHANNELS:
                return base, address - base
        return None, None

    def read(self, address):
        if address == ID:
            return id_value(self.engines)
        if address in CONFIG_REGISTERS:
            return self.registers[address]
        if address == STATUS:
            value = 0
            for c, channel in enumerate(self.channels):
                for field, shift in (("framing", 0), ("overflow", 8), ("overrun", 16)):
                    if field != "framing" and not channel.known[field]:
                        raise Undetermined("STATUS %s bit of channel %d" % (field, c))
                    value |= channel.status[field] << (shift + c)
            return value
        base, c = self._counter(address)
        if base is None:
            return 0
        channel = self.channels[c]
        if base == SYMBOL_COUNT:
            if self.enabled(c) and not channel.active and channel.number:
                raise Undetermined("symbol count of channel %d before its clear" % c)
            return channel.number & 0xFFF
        if base in channel.known and not channel.known[base]:
            raise Undetermined("counter 0x%03X of channel %d" % (address, c))
        return channel.counters[base]

    # ---- bin link -----------------------------------------------------

    def burst(self, c, scene, variant=0, beat=0, other=0):
        """Apply one BURST command. Return (committed, discarded)."""
        if len(scene) != MINISLOTS:
            raise ValueError("a scene has 240 values")
        if variant == 1 and not 0 <= beat < BURST_BEATS - 1:
            raise ValueError("an early end needs beat J below 959")
        if variant == 2 and beat < 1:
            raise ValueError("a long burst needs at least one extra beat")
        if variant == 3 and not 1 <= beat < BURST_BEATS:
            raise ValueError("a channel change needs beat J from 1 to 959")
        if variant == 4 and not 0 <= beat < BURST_BEATS - 1:
            raise ValueError("a reset inside a burst needs beat J below 959")

        if variant == 4:
            # Beats before the reset are lost with the state that they changed,
            # and the remainder ends the discard that the reset starts.
            self.core_reset()
            self.discard = False
            return False, True
        if self.discard:
            self.discard = False
            return False, True

        channel = self.channels[c]
        if not self.enabled(c):
            channel.active = False
            return False, False
        if not channel.active:
            channel.active = True
            channel.clear(None)
        if channel.history is None:
            channel.history = History(c, channel.segment, self.change, channel.bank)
            self.histories.append(channel.history)

        if variant == 0:
            graded, error = MINISLOTS, False
        elif variant == 2:
            graded, error = MINISLOTS, True
        elif variant in (1, 3):
            graded, error = beat // 4, True
        else:
            raise ValueError("unknown burst variant %d" % variant)

        thresholds = self.thresholds()
        levels = [0] * MINISLOTS
        for m in range(graded):
            power_code, peak_code = cached_codes(scene[m])
            if channel.primed:
                channel.stats[m], levels[m] = update_stats(
                    channel.stats[m], power_code, peak_code, thresholds, self.change)
            else:
                channel.stats[m] = initial_stats(power_code, peak_code)

        if error:
            channel.count(FRAMING_COUNT)
            channel.status["framing"] = 1
        if graded == MINISLOTS:
            channel.primed = True
        if error:
            return False, False

        self._commit(c, tuple(levels))
        return True, False

    def _commit(self, c, levels):
        channel = self.channels[c]
        was_due = channel.last_known and channel.number - channel.last >= self.refresh
        channel.history.symbols.append((levels, self.class_rules()))
        channel.bank.append(levels)
        channel.number += 1
        self.quiet = False

        if self.manual:
            if not channel.last_known:
                raise Undetermined("manual schedule on channel %d with unknown passes" % c)
            if was_due and c not in self.late:
                raise Undetermined("channel %d committed again before its pass" % c)
        elif not channel.last_known or channel.number - channel.last >= self.refresh:
            channel.forget_schedule()

    # ---- passes -------------------------------------------------------

    def _engine_channels(self, engine):
        first = engine * self.share
        return list(range(first, min(first + self.share, CHANNELS)))

    def _due(self, c):
        channel = self.channels[c]
        return channel.active and channel.number - channel.last >= self.refresh

    def next_pass(self, engine):
        """Start the pass that an idle engine chooses among its due
        channels: the first in cyclic order after the one served last."""
        channels = self._engine_channels(engine)
        due = [c for c in channels if self._due(c)]
        if not due:
            raise Undetermined("no channel of engine %d is due" % engine)
        if self.change == LOWEST_DUE_FIRST:
            return due[0], self.pass_start(due[0])
        after = channels.index(self.served[engine]) + 1
        for c in channels[after:] + channels[:after]:
            if c in due:
                return c, self.pass_start(c)

    def pass_start(self, c):
        """Record a pass whose start the stimulus makes deterministic."""
        channel = self.channels[c]
        if not self.manual or not channel.last_known:
            raise Undetermined("pass of channel %d outside a manual schedule" % c)
        if channel.number - channel.last < self.refresh:
            raise Undetermined("channel %d is not due" % c)
        number = channel.number
        new_rows = min(number - channel.last, ROWS)
        if new_rows >= 2 * self.refresh:
            channel.count(OVERRUN_COUNT)
            channel.status["overrun"] = 1
        if channel.history.labeling(number).overflowed:
            channel.count(OVERFLOW_COUNT)
            channel.status["overflow"] = 1
        channel.count(MASK_COUNT)
        channel.last = number
        self.served[c // self.share] = c
        return number, new_rows

    # ---- expected masks -------------------------------------------------

    def expected(self):
        """Every mask that some pass timing can give, keyed by
        (channel, segment, number, new rows)."""
        masks = {}
        for history in self.histories:
            for number in range(self.refresh, len(history.symbols) + 1):
                for new_rows in range(self.refresh, min(number, ROWS) + 1):
                    key = (history.channel, history.segment, number, new_rows)
                    if key in masks:
                        raise AssertionError("duplicate key %r" % (key,))
                    masks[key] = history.mask(number, new_rows)
        return masks
