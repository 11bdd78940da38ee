#!/usr/bin/env python3
# Hortensia-IBT reference model

import argparse
import collections
import math
import sys

# Image and mask geometry
COLUMNS = 64
ROWS = 32
PIXELS = COLUMNS * ROWS
MASK_WORDS = 64
ROW_BITS = (1 << COLUMNS) - 1
PIXEL_MAX = 0xFFFF
COUNT_MAX = (1 << 18) - 1
STATUS_COUNT_MAX = 0xFFFF

# Rate triggers
WINDOW = 32
TRIM_LOW = 2
TRIM_HIGH = 4
SCALE_SHIFT = 12

# Timing
CLOCK_HZ = 120_000_000
SWEEP_STEPS = 256
SCAN_HOLD_CYCLES = 513
SHORT_INTERVAL_CYCLES = 7_680_000

# Register addresses
ID = 0x00
CONTROL = 0x01
ENERGY_WINDOW = 0x02
ENERGY_SPLIT = 0x03
BAND0_SIGNIFICANCE = 0x04
BAND1_SIGNIFICANCE = 0x05
RATE_SCALE0 = 0x06
MASK_ROW = 0x0A
MASK_DATA_HIGH = 0x0B
MASK_DATA_LOW = 0x0C
MASK_COMMAND = 0x0D
SNAPSHOT = 0x0F
MEMTEST_COMMAND = 0x14
MEMTEST_STATUS = 0x15
MEMTEST_FAIL = 0x16

# Memory test status of flight revision B, and its length in clk cycles
MEMTEST_BUSY = 1 << 0
MEMTEST_DONE = 1 << 1
MEMTEST_ABORTED = 1 << 2
MEMTEST_PASS = 1 << 3
MEMTEST_FAIL_SHIFT = 7
MEMTEST_CYCLES_SHIFT = 16
MEMORY_TEST_CYCLES = 18_441

# Identifier, changed by the flight database's metal revision A1, the compact derivative and revision B
ID_VALUE = 0x4942_5401
ID_VALUE_A1 = 0x4942_5402
ID_VALUE_COMPACT = 0x4942_5410
ID_VALUE_B = 0x4942_5403
ID_VALUE_SINGLE_PORT = 0x4942_5430

# Writable registers as (reset value, writable bits)
REGISTERS = {
    CONTROL: (0x00000000, 0x000000F1),
    ENERGY_WINDOW: (0x0FFF0000, 0x0FFF0FFF),
    ENERGY_SPLIT: (0x00000800, 0x00000FFF),
    BAND0_SIGNIFICANCE: (0x00508000, 0x00FFFFFF),
    BAND1_SIGNIFICANCE: (0x00508000, 0x00FFFFFF),
    RATE_SCALE0: (0x00001000, 0x0000FFFF),
    RATE_SCALE0 + 1: (0x00001000, 0x0000FFFF),
    RATE_SCALE0 + 2: (0x00001000, 0x0000FFFF),
    RATE_SCALE0 + 3: (0x00001000, 0x0000FFFF),
    MASK_ROW: (0x00000000, 0x0000003F),
    MASK_DATA_HIGH: (0x00000000, 0xFFFFFFFF),
    MASK_DATA_LOW: (0x00000000, 0xFFFFFFFF),
}

# Stimulus operations
OP_END = 0x00
OP_REGISTER = 0x01
OP_MASK_ROW = 0x02
OP_EVENT = 0x03
OP_TICK = 0x04
OP_WAIT = 0x05
OP_PRELOAD = 0x06
OP_MEMORY_TEST = 0x07

REPORT_KIND_IMAGE = 0b01
END_OF_REPORTS = 0xFFFF_FFFF_FFFF_FFFF

ScanResult = collections.namedtuple("ScanResult", "flagged overflow peak peak_x peak_y")


def encode_event(column, row, energy, fine_time=0):
    return (column << 26) | (row << 21) | (energy << 9) | fine_time


def decode_event(word):
    column = (word >> 26) & 0x3F
    row = (word >> 21) & 0x1F
    energy = (word >> 9) & 0xFFF
    return column, row, energy


def band_split(energy, energy_min, energy_max, energy_split):
    if energy < energy_min or energy > energy_max:
        return None
    return 1 if energy >= energy_split else 0


def rotate_row(word, column):
    # Bit x of the result is bit (x + column) mod 64 of the word
    return ((word >> column) | (word << (COLUMNS - column))) & ROW_BITS


def sweep(image, mask, band, column, row, saturate=False):
    """Back-project one event into image and tell whether an increment passed full scale."""
    full_scale = False
    for y in range(ROWS):
        bits = rotate_row(mask[32 * band + (y + row) % ROWS], column)
        base = COLUMNS * y
        while bits:
            lowest = bits & -bits
            bits ^= lowest
            index = base + lowest.bit_length() - 1
            if image[index] < PIXEL_MAX:
                image[index] += 1
                continue
            full_scale = True
            if not saturate:
                image[index] = 0
    return full_scale


def threshold(count, open_fraction, sigma):
    """T16, the threshold in units of 2^-16, from N, P and K."""
    M = count * open_fraction
    V = M * (65536 - open_fraction)
    S = math.isqrt(V)
    return M + sigma * S // 16


def scan_image(image, t16):
    limit = t16 >> 16
    overflow = limit >= PIXEL_MAX
    flagged = 0 if overflow else sum(1 for value in image if value > limit)

    # Take the first maximum, which has the lowest index 64*y + x
    peak = max(image)
    index = image.index(peak)
    return ScanResult(flagged, overflow, peak, index % COLUMNS, index // COLUMNS)


def trimmed_sum(window):
    ordered = sorted(window)
    return sum(ordered[TRIM_LOW:len(ordered) - TRIM_HIGH])


def report_word(interval, band, fired, scan, full_scale, events):
    return ((REPORT_KIND_IMAGE << 62)
            | (interval << 61)
            | (band << 60)
            | (int(fired) << 59)
            | (int(scan.overflow) << 58)
            | (scan.flagged << 46)
            | (scan.peak << 30)
            | (scan.peak_x << 24)
            | (scan.peak_y << 19)
            | (int(full_scale) << 18)
            | events)


def decode_report(word):
    return {
        "kind": word >> 62,
        "interval": (word >> 61) & 1,
        "band": (word >> 60) & 1,
        "fired": (word >> 59) & 1,
        "overflow": (word >> 58) & 1,
        "flagged": (word >> 46) & 0xFFF,
        "peak": (word >> 30) & 0xFFFF,
        "peak_x": (word >> 24) & 0x3F,
        "peak_y": (word >> 19) & 0x1F,
        "full_scale": (word >> 18) & 1,
        "events": word & COUNT_MAX,
    }


def sustained_events(interval_cycles):
    """Sweeps that fit into one short interval, with one boundary hold."""
    return (interval_cycles - SCAN_HOLD_CYCLES) / SWEEP_STEPS


class RateTrigger:

    def __init__(self, window_length=WINDOW, consecutive=False):
        self.window_length = window_length
        self.consecutive = consecutive
        self.window = collections.deque()
        self.last_exceeded = False

    @property
    def armed(self):
        return len(self.window) == self.window_length

    def disable(self):
        self.window.clear()
        self.last_exceeded = False

    def limit(self, scale):
        return (trimmed_sum(self.window) * scale) >> SCALE_SHIFT

    def close_bin(self, count, complete, enabled, scale):
        """End a bin and return the fired result for it."""
        compared = enabled and complete and self.armed
        exceeded = compared and count > self.limit(scale)

        # Fire on the second of two compared bins over the limit (second ECO)
        if self.consecutive:
            fired = exceeded and self.last_exceeded
            self.last_exceeded = exceeded
        else:
            fired = exceeded

        if enabled and complete:
            if len(self.window) == self.window_length:
                self.window.popleft()
            self.window.append(count)
        return fired


# Memory test: March C- twice, with a checkerboard and a solid background, on the bank macros at the lanes'
# word addresses and on the mask macro alongside. Each element is (order, value read, value written), with
# None for no read or no write, and 0 standing for the background word.
MARCH_ELEMENTS = (("down", None, 0), ("up", 0, 1), ("up", 1, 0), ("down", 0, 1), ("down", 1, 0), ("up", 0, None))
LANE_WORDS = 512
BANK_WORD_BITS = 32
MASK_WORD_BITS = 64
BANK_MACROS = 16
MASK_MACRO = 16
MEMTEST_MACROS = 17


def memory_test_cycles(single_port=False):
    """Test length from the edge that starts it to the edge that ends it.

    Elements of one command a word take one cycle a word, the others four. Idle cycles follow M0 (three in
    revision B, four in the single-port derivative, so that M1 starts in an even cycle). The last command of
    the second pass is compared three cycles later, at the end of the test.
    """
    idle_after_m0 = 4 if single_port else 3
    pass_cycles = idle_after_m0
    for _, read, write in MARCH_ELEMENTS:
        pass_cycles += LANE_WORDS * (1 if read is None or write is None else 4)
    return 2 * pass_cycles + 3


def background(word, solid, width, inversion_bit):
    """Background word: checkerboard of alternate bits, inverted where the given address bit is set."""
    if solid:
        return 0
    ones = (1 << width) - 1
    checker = ones // 3
    return checker ^ ones if word >> inversion_bit & 1 else checker


class MacroModel:
    """One single-port macro as the memory test sees it, with faults forced in it as the testbench forces
    them in its macro models. A fault is (kind, word, bit, other); word is the macro's own address.

    Kinds: stuck_at_0, stuck_at_1, alias (address other reaches the word), bit_neighbour (the bit reads as
    the bit above it), bit_one_neighbour (the bit reads one while the bit above holds one), word_neighbours
    (the bit reads as the same bit of both neighbouring words while they are equal), set_below and
    clear_below (a write of one, or zero, into the bit sets, or clears, the bit above it in the word below,
    until that word is written), write_driver (every write stores other in the bit) and write_recovery (the
    first read after a write returns the bit just written).
    """

    def __init__(self, words, faults=()):
        self.contents = [None] * words
        self.faults = list(faults)
        self.below = [0] * len(self.faults)
        self.above = [0] * len(self.faults)
        self.disturbed = [False] * len(self.faults)
        self.recovering = [None] * len(self.faults)

    def physical(self, word):
        for kind, target, _, other in self.faults:
            if kind == "alias" and word == other:
                return target
        return word

    def write(self, word, data):
        word = self.physical(word)
        for index, (kind, target, bit, other) in enumerate(self.faults):
            if kind == "write_driver":
                data = data & ~(1 << bit) | other << bit
        for index, (kind, target, bit, other) in enumerate(self.faults):
            value = data >> bit & 1
            if kind == "word_neighbours":
                if word == target - 1:
                    self.below[index] = value
                if word == target + 1:
                    self.above[index] = value
            elif kind in ("set_below", "clear_below"):
                if word == target and value == (kind == "set_below"):
                    self.disturbed[index] = True
                elif word == target - 1:
                    self.disturbed[index] = False
            elif kind == "write_recovery":
                self.recovering[index] = value
        self.contents[word] = data

    def read(self, word):
        word = self.physical(word)
        stored = self.contents[word]
        if stored is None:
            raise ValueError("the memory test read word %d before writing it" % word)
        data = stored
        for index, (kind, target, bit, other) in enumerate(self.faults):
            mask = 1 << bit
            if word == target:
                if kind == "stuck_at_0":
                    data &= ~mask
                elif kind == "stuck_at_1":
                    data |= mask
                elif kind == "bit_neighbour":
                    data = data & ~mask | (stored >> (bit + 1) & 1) << bit
                elif kind == "bit_one_neighbour":
                    data |= (stored >> (bit + 1) & 1) << bit
                elif kind == "word_neighbours" and self.below[index] == self.above[index]:
                    data = data & ~mask | self.below[index] << bit
            if word == target - 1 and self.disturbed[index]:
                if kind == "set_below":
                    data |= mask << 1
                elif kind == "clear_below":
                    data &= ~(mask << 1)
            if kind == "write_recovery" and self.recovering[index] is not None:
                data = data & ~mask | self.recovering[index] << bit
                self.recovering[index] = None
        return data


def run_memory_test(faults=None, checkerboard_bit=None, all_up=False, solid_where=None):
    """Run March C- on the single-port derivative's 17 macros and return (fail bits, macros).

    faults maps a macro (0 to 15, two a lane in MEMTEST_FAIL's order, 16 the mask macro) to its faults. Lane
    word w is word w / 2 of macro w mod 2 of its lane, and the checkerboard is inverted on bit 1 of w, each
    macro's own word parity. To show what a fault needs, checkerboard_bit replaces that bit, all_up runs
    every element up, and solid_where gives the lane words whose bit 1 has this value the solid background
    in both passes, as a lane whose checkerboard misses one value of bit 1 would. The mask macro keeps
    revision B's checkerboard on its own word parity, and takes its word m with the first of its eight bank
    words in element order. A macro fails when one of its compared reads returns a word other than the
    expected one.
    """
    faults = faults or {}
    inversion = 1 if checkerboard_bit is None else checkerboard_bit
    macros = [MacroModel(LANE_WORDS // 2, faults.get(macro, ())) for macro in range(BANK_MACROS)]
    macros.append(MacroModel(MASK_WORDS, faults.get(MASK_MACRO, ())))
    fail = 0
    for solid in (False, True):
        for order, read, write in MARCH_ELEMENTS:
            words = range(LANE_WORDS) if order == "up" or all_up else range(LANE_WORDS - 1, -1, -1)
            for step, lane_word in enumerate(words):
                lane_solid = solid or solid_where == lane_word >> 1 & 1
                targets = [(2 * lane + lane_word % 2, lane_word // 2,
                            background(lane_word, lane_solid, BANK_WORD_BITS, inversion), BANK_WORD_BITS)
                           for lane in range(BANK_MACROS // 2)]
                if step % 8 == 0:
                    mask_word = lane_word // 8
                    targets.append((MASK_MACRO, mask_word, background(mask_word, solid, MASK_WORD_BITS, 0),
                                    MASK_WORD_BITS))
                for macro, word, expected, width in targets:
                    ones = (1 << width) - 1
                    if read is not None and macros[macro].read(word) != expected ^ (ones if read else 0):
                        fail |= 1 << macro
                    if write is not None:
                        macros[macro].write(word, expected ^ (ones if write else 0))
    return fail, macros


def lane_fail_bits(fail):
    """MEMTEST_STATUS.FAIL of the single-port derivative: a lane's bit is set when either macro failed."""
    lanes = 0
    for lane in range(BANK_MACROS // 2):
        if fail >> 2 * lane & 3:
            lanes |= 1 << lane
    if fail >> MASK_MACRO & 1:
        lanes |= 1 << 8
    return lanes


class IbtModel:

    def __init__(self, window=WINDOW, saturate=False, consecutive=False, metal_a1=False, compact=False,
                 carry_short_preload=False, revision_b=False, single_port=False):
        # Refuse A1 on the derivative, which is built from the flight RTL and not from A1's masks
        if metal_a1 and compact:
            raise ValueError("the compact derivative does not carry metal revision A1")

        # Revision B is a stepping of the flight database, with neither A1's masks nor the derivative's layout
        if revision_b and (metal_a1 or compact or not (saturate and consecutive)):
            raise ValueError("revision B is the flight function with both ECOs, without A1 or the derivative")

        # The single-port derivative carries revision B's function
        if single_port and not revision_b:
            raise ValueError("the single-port derivative is revision B's function on single-port banks")
        self.saturate = saturate
        self.carry_short_preload = carry_short_preload
        self.revision_b = revision_b
        self.single_port = single_port
        self.identifier = (ID_VALUE_A1 if metal_a1 else ID_VALUE_COMPACT if compact
                           else ID_VALUE_SINGLE_PORT if single_port else ID_VALUE_B if revision_b else ID_VALUE)
        self.memory_test_running = False
        self.memtest_status = 0
        self.memtest_fail = 0
        self.macro_faults = {}
        self.macros = None
        self.registers = {address: reset for address, (reset, _) in REGISTERS.items()}
        self.mask = [0] * MASK_WORDS
        self.images = [[[0] * PIXELS for band in range(2)] for interval in range(2)]
        self.counts = [[0, 0], [0, 0]]
        self.full_scale = [[False, False], [False, False]]
        self.bin_complete = [False, False]
        self.triggers = [RateTrigger(window, consecutive) for i in range(4)]
        self.discarded = 0
        self.idle_dropped = 0
        self.boundaries = 0
        self.reports = []

    # Configuration fields
    @property
    def imaging(self):
        return bool(self.registers[CONTROL] & 1)

    def rate_enabled(self, trigger):
        return bool(self.registers[CONTROL] >> (4 + trigger) & 1)

    def energy_window(self):
        window = self.registers[ENERGY_WINDOW]
        split = self.registers[ENERGY_SPLIT]
        return window & 0xFFF, (window >> 16) & 0xFFF, split & 0xFFF

    def significance(self, band):
        value = self.registers[BAND0_SIGNIFICANCE + band]
        return value & 0xFFFF, (value >> 16) & 0xFF

    def rate_scale(self, trigger):
        return self.registers[RATE_SCALE0 + trigger]

    # Register ring
    def write_register(self, address, value):
        """Write one register as the ring does, and return False where the ring refuses it."""
        if address == MASK_COMMAND:
            return self.mask_command(value)
        if address == MEMTEST_COMMAND and self.revision_b:
            return self.memory_test_command(value)
        if address == SNAPSHOT:
            return True
        if address not in REGISTERS:
            return False

        previous = self.registers[CONTROL]
        self.registers[address] = value & REGISTERS[address][1]
        if address == CONTROL:
            self.control_changed(previous)
        return True

    def read_register(self, address):
        """Read ID, a writable register or, in revision B, the memory test's registers."""
        if address == ID:
            return self.identifier
        if self.revision_b and address == MEMTEST_STATUS:
            return self.memtest_status
        if self.revision_b and address == MEMTEST_COMMAND:
            return 0
        if self.single_port and address == MEMTEST_FAIL:
            return self.memtest_fail
        return self.registers[address]

    def control_changed(self, previous):
        # Mark the running bins incomplete when imaging stops
        if previous & 1 and not self.imaging:
            self.bin_complete = [False, False]

        # Empty the window of every trigger that was disabled
        for trigger in range(4):
            if previous >> (4 + trigger) & 1 and not self.rate_enabled(trigger):
                self.triggers[trigger].disable()

    def mask_command(self, command):
        if self.imaging or command not in (0b01, 0b10) or self.memory_test_running:
            return False
        row = self.registers[MASK_ROW]
        if command == 0b10:
            self.mask[row] = (self.registers[MASK_DATA_HIGH] << 32) | self.registers[MASK_DATA_LOW]
        else:
            self.registers[MASK_DATA_HIGH] = self.mask[row] >> 32
            self.registers[MASK_DATA_LOW] = self.mask[row] & 0xFFFFFFFF
        return True

    def write_mask_row(self, row, data):
        """Load one mask word through MASK_ROW, MASK_DATA_* and MASK_COMMAND."""
        accepted = self.write_register(MASK_ROW, row)
        accepted &= self.write_register(MASK_DATA_HIGH, data >> 32)
        accepted &= self.write_register(MASK_DATA_LOW, data & 0xFFFFFFFF)
        return accepted & self.write_register(MASK_COMMAND, 0b10)

    # Event path
    def event(self, word):
        """Take one event word and return its band, or None where it is dropped."""
        column, row, energy = decode_event(word)
        if not self.imaging or self.memory_test_running:
            self.idle_dropped = min(self.idle_dropped + 1, STATUS_COUNT_MAX)
            return None

        band = band_split(energy, *self.energy_window())
        if band is None:
            self.discarded = min(self.discarded + 1, STATUS_COUNT_MAX)
            return None

        for interval in range(2):
            self.counts[interval][band] = min(self.counts[interval][band] + 1, COUNT_MAX)
            if sweep(self.images[interval][band], self.mask, band, column, row, self.saturate):
                self.full_scale[interval][band] = True
        return band

    # Bank contents written behind the ports, for the full-scale cases
    def preload_word(self, interval, bank, address, word):
        """Set one bank word: the pixel pair x = 8g + 2*bank and x + 1 of row y.

        With carry_short_preload, a short word stands for events of the running short interval,
        so its pixels are added into the long image as well.
        """
        band, y, group = address >> 8 & 1, address >> 3 & 0x1F, address & 7
        index = COLUMNS * y + 8 * group + 2 * bank
        for pixel, value in ((index, word & PIXEL_MAX), (index + 1, word >> 16 & PIXEL_MAX)):
            self.images[interval][band][pixel] = value
            if interval == 0 and self.carry_short_preload:
                self.add_long(band, pixel, value)

    def add_long(self, band, pixel, value):
        # Pass full scale as that many single increments would
        total = self.images[1][band][pixel] + value
        if total > PIXEL_MAX:
            self.full_scale[1][band] = True
            total = PIXEL_MAX if self.saturate else total - PIXEL_MAX - 1
        self.images[1][band][pixel] = total

    # Memory test of revision B, on fault-free memories
    def memory_test_command(self, value):
        """Take a write to MEMTEST_COMMAND, and start the test where the ring accepts it."""
        if value & 0b11 != 0b01 or self.imaging or self.memtest_status & MEMTEST_BUSY or self.memory_test_running:
            return False
        self.memtest_status = MEMTEST_BUSY
        self.memtest_fail = 0
        self.start_memory_test()
        return True

    def start_memory_test(self):
        # Erase the images, which the test overwrites, and the counts and flags that describe them. Bins that
        # the test spans are incomplete.
        self.memory_test_running = True
        self.images = [[[0] * PIXELS for band in range(2)] for interval in range(2)]
        self.counts = [[0, 0], [0, 0]]
        self.full_scale = [[False, False], [False, False]]
        self.bin_complete = [False, False]

    def end_memory_test(self):
        """End the running test, which leaves every mask word at zero, and report its result.

        Revision B's test is reported passed. The single-port derivative's is run on its 17 macros, with the
        faults of macro_faults, and reports the macros that failed.
        """
        self.memory_test_running = False
        self.mask = [0] * MASK_WORDS
        if not self.single_port:
            self.memtest_status = MEMTEST_DONE | MEMTEST_PASS | MEMORY_TEST_CYCLES << MEMTEST_CYCLES_SHIFT
            return
        self.memtest_fail, self.macros = run_memory_test(self.macro_faults)
        self.memtest_status = (MEMTEST_DONE | (MEMTEST_PASS if self.memtest_fail == 0 else 0)
                               | lane_fail_bits(self.memtest_fail) << MEMTEST_FAIL_SHIFT
                               | memory_test_cycles(single_port=True) << MEMTEST_CYCLES_SHIFT)

    def memory_test(self):
        """Run a whole test, and return False where the ring refuses it."""
        if not self.write_register(MEMTEST_COMMAND, 0b01):
            return False
        self.end_memory_test()
        return True

    # Boundary scan
    def tick(self, long_boundary=False):
        """Process one boundary and return its report words in the order they leave."""
        ending = (0, 1) if long_boundary else (0,)
        self.boundaries = (self.boundaries + 1) & 0xFFFF

        words = {}
        for interval in ending:
            for band in range(2):
                words[interval, band] = self.close_image(interval, band)
            self.bin_complete[interval] = self.imaging and not self.memory_test_running

        # Send band 0 before band 1, short before long
        reports = [words[interval, band] for band in range(2) for interval in ending]
        self.reports.extend(reports)
        return reports

    def close_image(self, interval, band):
        count = self.counts[interval][band]
        open_fraction, sigma = self.significance(band)
        scan = scan_image(self.images[interval][band], threshold(count, open_fraction, sigma))

        trigger = 2 * interval + band
        fired = self.triggers[trigger].close_bin(count, self.bin_complete[interval],
                                                 self.rate_enabled(trigger),
                                                 self.rate_scale(trigger))
        word = report_word(interval, band, fired, scan, self.full_scale[interval][band], count)

        # Clear the image and its interval
        self.images[interval][band] = [0] * PIXELS
        self.counts[interval][band] = 0
        self.full_scale[interval][band] = False
        return word


def read_hex_words(path):
    words = []
    with open(path) as file:
        for line in file:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def format_operation(op, arg, data):
    return "%02X%06X%016X" % (op, arg, data)


def decode_operation(word):
    return word >> 88, (word >> 64) & 0xFFFFFF, word & ((1 << 64) - 1)


def run_stimulus(operations, model):
    """Apply decoded stimulus operations to model and return the report words."""
    for op, arg, data in operations:
        if op == OP_END:
            break
        if op == OP_REGISTER:
            model.write_register(arg & 0xFF, data & 0xFFFFFFFF)
        elif op == OP_MASK_ROW:
            model.write_mask_row(arg & 0x3F, data)
        elif op == OP_EVENT:
            model.event(data & 0xFFFFFFFF)
        elif op == OP_TICK:
            model.tick(bool(data & 1))
        elif op == OP_PRELOAD:
            model.preload_word(arg >> 12 & 1, arg >> 9 & 3, arg & 0x1FF, data & 0xFFFFFFFF)
        elif op == OP_MEMORY_TEST:
            if not model.memory_test():
                raise ValueError("memory test refused")
        elif op != OP_WAIT:
            raise ValueError("unknown stimulus operation %02X" % op)
    return list(model.reports)


def main():
    parser = argparse.ArgumentParser(description="Replay a stimulus file through the reference model.")
    parser.add_argument("stimulus")
    parser.add_argument("--window", type=int, default=WINDOW)
    parser.add_argument("--saturate", action="store_true", help="saturating pixels (first ECO)")
    parser.add_argument("--consecutive", action="store_true",
                        help="fire on two consecutive compared bins (second ECO)")
    parser.add_argument("--carry-short-preload", action="store_true",
                        help="add short preloads into the long image too (low-power derivative's cases)")
    parser.add_argument("--revision-b", action="store_true",
                        help="flight revision B with its memory test (implies --saturate --consecutive)")
    parser.add_argument("--single-port", action="store_true",
                        help="the single-port derivative, revision B's function on single-port banks (implies --revision-b)")
    parser.add_argument("--check", metavar="EXPECT", help="compare with an expected-report file")
    options = parser.parse_args()

    flight = options.revision_b or options.single_port
    model = IbtModel(options.window, options.saturate or flight, options.consecutive or flight,
                     carry_short_preload=options.carry_short_preload, revision_b=flight,
                     single_port=options.single_port)
    operations = [decode_operation(word) for word in read_hex_words(options.stimulus)]
    reports = run_stimulus(operations, model)

    # Print the reports field by field
    for word in reports:
        fields = decode_report(word)
        print("%016X  " % word + " ".join("%s=%d" % item for item in fields.items()))

    if options.check:
        expected = read_hex_words(options.check)
        if expected[-1:] == [END_OF_REPORTS]:
            expected.pop()
        if expected != reports:
            print("MISMATCH against %s" % options.check)
            return 1
        print("MATCH against %s, %d reports" % (options.check, len(reports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
