#!/usr/bin/env python3
# Model vector generator

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ibt_model as ibt
from ibt_model import (CONTROL, ENERGY_WINDOW, ENERGY_SPLIT, BAND0_SIGNIFICANCE, RATE_SCALE0,
                       OP_END, OP_REGISTER, OP_MASK_ROW, OP_EVENT, OP_TICK, OP_WAIT)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "model/gen_cases.py"

# Testbench timing, in clk cycles
TAKE_LATENCY = 24
WRITE_BACK = 3
REGISTER_SETTLE = 200
QUEUE_LIMIT = 30
TICK_AFTER_EVENT = 700
TICK_AFTER_SWEEPS = 300
WRITE_AFTER_SWEEPS = 64
WRITE_AFTER_TICK = 700
SCAN_SLACK = 40

# Typical costs of the testbench's own steps, for the length estimate only
STARTUP_CYCLES = 600
REGISTER_CYCLES = 350
MASK_ROW_CYCLES = 265
LAST_REPORT_CYCLES = 560

IMAGING = 0x01


def rate_enable(*triggers):
    return sum(1 << (4 + trigger) for trigger in triggers)


def significance(open_fraction, sigma):
    return (sigma << 16) | open_fraction


def random_mask(rng):
    return [rng.getrandbits(64) for word in range(ibt.MASK_WORDS)]


class CaseBuilder:
    """Write one case's stimulus and drive the model with it.

    The builder keeps a lower bound of the testbench's time and an upper bound of the
    sequencer's, and pads waits so that every event before a tick is swept in the interval
    that the tick ends and every register write lands on an idle sequencer.
    """

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = ibt.IbtModel()
        self.lines = []
        self.events = 0
        self.ticks = 0
        self.now = 0
        self.extra_cycles = STARTUP_CYCLES
        self.sequencer_free = -ibt.SWEEP_STEPS
        self.sweep_starts = collections.deque()
        self.last_event = -TICK_AFTER_EVENT
        self.last_tick = -WRITE_AFTER_TICK

    def emit(self, op, arg, data):
        self.lines.append(ibt.format_operation(op, arg, data))

    def wait(self, cycles):
        if cycles > 0:
            self.emit(OP_WAIT, cycles, 0)
            self.now += cycles

    def settle(self):
        # Wait for the sequencer and the last scan before touching the configuration
        self.wait(max(self.sequencer_free + WRITE_AFTER_SWEEPS - self.now,
                      self.last_tick + WRITE_AFTER_TICK - self.now))

    def register(self, address, value):
        self.settle()
        self.emit(OP_REGISTER, address, value)
        assert self.model.write_register(address, value), "refused write in case " + self.name
        self.now += REGISTER_SETTLE
        self.extra_cycles += REGISTER_CYCLES - REGISTER_SETTLE

    def mask(self, rows):
        self.register(CONTROL, 0)
        for address, row in enumerate(rows):
            self.emit(OP_MASK_ROW, address, row)
            assert self.model.write_mask_row(address, row)
            self.extra_cycles += MASK_ROW_CYCLES

    def configure(self, control, energy_window=0x0FFF0000, energy_split=0x800,
                  significances=(0x00508000, 0x00508000), scales=(0x1000,) * 4):
        self.register(ENERGY_WINDOW, energy_window)
        self.register(ENERGY_SPLIT, energy_split)
        for band in range(2):
            self.register(BAND0_SIGNIFICANCE + band, significances[band])
        for trigger in range(4):
            self.register(RATE_SCALE0 + trigger, scales[trigger])
        self.register(CONTROL, control)

    def event(self, column, row, energy, wait=0):
        # Hold the event back while the queue would pass its limit
        offered = self.now + wait
        while self.sweep_starts and self.sweep_starts[0] <= offered:
            self.sweep_starts.popleft()
        if len(self.sweep_starts) >= QUEUE_LIMIT:
            offered = self.sweep_starts[-QUEUE_LIMIT]
            wait = offered - self.now

        word = ibt.encode_event(column, row, energy, self.rng.getrandbits(9))
        self.emit(OP_EVENT, wait, word)
        band = self.model.event(word)
        self.events += 1
        self.now = offered
        self.last_event = offered

        # Track when the sequencer takes and finishes the event
        start = max(offered + TAKE_LATENCY, self.sequencer_free)
        self.sweep_starts.append(start)
        if band is None:
            self.sequencer_free = start + 1
        else:
            self.sequencer_free = start + ibt.SWEEP_STEPS + WRITE_BACK
        return band

    def tick(self, long_boundary=False, wait=0):
        wait = max(wait,
                   self.last_event + TICK_AFTER_EVENT - self.now,
                   self.sequencer_free + TICK_AFTER_SWEEPS - self.now)
        self.emit(OP_TICK, wait, int(long_boundary))
        self.now += wait + 1
        self.last_tick = self.now
        self.sequencer_free = self.now + ibt.SCAN_HOLD_CYCLES + SCAN_SLACK
        self.ticks += 1
        return self.model.tick(long_boundary)

    def finish(self):
        self.emit(OP_END, 0, 0)
        return self.now + self.extra_cycles + LAST_REPORT_CYCLES

    def write(self, folder, purpose):
        header = ["// Hortensia-IBT model vectors, case %s: %s" % (self.name, purpose),
                  "// Written by %s (seed %d). Regenerate, do not edit." % (GENERATOR, self.seed)]
        with open(os.path.join(folder, self.name + ".stim"), "w") as file:
            file.write("\n".join(header + self.lines) + "\n")
        expect = ["%016X" % word for word in self.model.reports] + ["%016X" % ibt.END_OF_REPORTS]
        with open(os.path.join(folder, self.name + ".expect"), "w") as file:
            file.write("\n".join(header + expect) + "\n")

    # Event helpers
    def random_event(self, band, energies, wait):
        low, high = energies[band]
        column = self.rng.randrange(ibt.COLUMNS)
        row = self.rng.randrange(ibt.ROWS)
        return self.event(column, row, self.rng.randint(low, high), wait)

    def source_event(self, band, sky_x, sky_y, energy, wait):
        # Pick a detector position whose mask element is open for the source pixel
        while True:
            column = self.rng.randrange(ibt.COLUMNS)
            row = self.rng.randrange(ibt.ROWS)
            word = self.model.mask[32 * band + (sky_y + row) % ibt.ROWS]
            if word >> ((sky_x + column) % ibt.COLUMNS) & 1:
                return self.event(column, row, energy, wait)


def case_basic():
    case = CaseBuilder("basic", 1)
    case.mask(random_mask(case.rng))
    energies = ((64, 2047), (2048, 4000))
    case.configure(rate_enable(0, 1, 2, 3),
                   energy_window=(4000 << 16) | 64, energy_split=2048,
                   significances=(significance(0x8000, 0x30), significance(0x8000, 0x28)))

    # Drop two events before imaging starts
    for count in range(2):
        case.random_event(count % 2, energies, case.rng.randrange(50))
    case.register(CONTROL, IMAGING | rate_enable(0, 1, 2, 3))

    # Offer events of both bands and a few outside the window, across four boundaries
    for boundary in range(4):
        for count in range(case.rng.randint(8, 12)):
            wait = case.rng.randrange(320)
            if case.rng.randrange(8) == 0:
                energy = case.rng.choice((case.rng.randrange(64), case.rng.randint(4001, 4095)))
                case.event(case.rng.randrange(64), case.rng.randrange(32), energy, wait)
            else:
                case.random_event(case.rng.randrange(2), energies, wait)
        case.tick(long_boundary=boundary == 3)
    return case, "random mask, both bands, three short boundaries and a long one"


def case_window():
    case = CaseBuilder("window", 2)
    case.mask(random_mask(case.rng))
    case.configure(IMAGING, energy_window=(3000 << 16) | 100, energy_split=1500)

    # Step through window settings and offer events at each edge
    settings = [
        (100, 3000, 1500, (99, 100, 1499, 1500, 3000, 3001, 0, 4095)),
        (0, 4095, 1, (0, 1, 2048, 4095)),
        (2000, 2000, 2000, (1999, 2000, 2001)),
        (10, 20, 21, (9, 10, 20, 21, 22)),
        (30, 20, 25, (20, 25, 30)),
    ]
    for number, (energy_min, energy_max, energy_split, energies) in enumerate(settings):
        if number:
            case.register(ENERGY_WINDOW, (energy_max << 16) | energy_min)
            case.register(ENERGY_SPLIT, energy_split)
        for repeat in range(2):
            for energy in energies:
                column = case.rng.randrange(ibt.COLUMNS)
                row = case.rng.randrange(ibt.ROWS)
                case.event(column, row, energy, case.rng.randrange(300))
        case.tick(long_boundary=number == len(settings) - 1)
    return case, "events at the energy window and split edges, discards"


def case_significance():
    case = CaseBuilder("significance", 3)
    case.mask(random_mask(case.rng))
    energies = ((0, 2047), (2048, 4095))
    source_x, source_y = 37, 11
    case.configure(IMAGING, significances=(significance(0x8000, 0x30), significance(0x8000, 0x20)))

    # Mix a point source in band 0 with a flat background in both bands
    kinds = ["source"] * 40 + ["band0"] * 40 + ["band1"] * 64
    case.rng.shuffle(kinds)
    for kind in kinds:
        wait = case.rng.randrange(300)
        if kind == "source":
            case.source_event(0, source_x, source_y, case.rng.randint(*energies[0]), wait)
        else:
            case.random_event(int(kind == "band1"), energies, wait)

    # Change k and p of the quiet band 1 before the tick (DR-8). Use N = 64 in
    # place of the finding's N = 800, because 800 sweeps alone take about
    # 205,000 cycles, and a step in k and p that moves the flagged count.
    require_new_flags(case, 0, 1, significance(0x7800, 0x30))
    case.register(BAND0_SIGNIFICANCE + 1, significance(0x7800, 0x30))
    require_source_peak(case.tick(), source_x, source_y)

    # Repeat with band 0 quiet at the end and band 1 still busy
    kinds = ["source"] * 24 + ["band0"] * 24
    case.rng.shuffle(kinds)
    for kind in kinds:
        wait = case.rng.randrange(300)
        if kind == "source":
            case.source_event(0, source_x, source_y, case.rng.randint(*energies[0]), wait)
        else:
            case.random_event(0, energies, wait)
    require_new_flags(case, 1, 0, significance(0x7000, 0x28))
    case.register(BAND0_SIGNIFICANCE, significance(0x7000, 0x28))
    for count in range(48):
        case.random_event(1, energies, case.rng.randrange(300))
    require_source_peak(case.tick(long_boundary=True), source_x, source_y)
    return case, "point source on a flat background, k and p changed in a quiet band"


def require_source_peak(reports, source_x, source_y):
    for word in reports:
        report = ibt.decode_report(word)
        if report["band"] == 0:
            assert (report["peak_x"], report["peak_y"]) == (source_x, source_y), report
            assert report["flagged"] > 0, report


def require_new_flags(case, interval, band, new_value):
    """Check that the new setting changes the flagged count of the coming report."""
    model = case.model
    image = model.images[interval][band]
    count = model.counts[interval][band]
    old = ibt.scan_image(image, ibt.threshold(count, *model.significance(band)))
    new = ibt.scan_image(image, ibt.threshold(count, new_value & 0xFFFF, new_value >> 16))
    assert old.flagged != new.flagged and min(old.flagged, new.flagged) > 0, \
        "case %s: flagged %d before and %d after the change" % (case.name, old.flagged, new.flagged)


def rate_decisions(counts, complete, scale, empty_before=None):
    trigger = ibt.RateTrigger()
    fired = []
    for number, (count, whole) in enumerate(zip(counts, complete), start=1):
        if number == empty_before:
            trigger.disable()
        fired.append(trigger.close_bin(count, whole, True, scale))
    return fired


def rate_limit(counts, complete, scale):
    trigger = ibt.RateTrigger()
    for count, whole in zip(counts, complete):
        trigger.close_bin(count, whole, True, scale)
    return trigger.limit(scale)


def case_rate():
    case = CaseBuilder("rate", 4)
    case.mask(random_mask(case.rng))
    energies = ((0, 2047), (2048, 4095))
    triggers = rate_enable(0, 1, 2)

    # Plan the bin counts of both bands. Bin 1 starts before imaging, and
    # imaging pauses from the fourth-last bin into the third-last. The
    # fourth-last bin is busy and the third-last empty, and bins 3 and 4 are
    # high, so that comparing or inserting the pause would each change a
    # decision.
    bins = ibt.WINDOW + 6
    pause = bins - 3
    band0 = [case.rng.randint(2, 5) for number in range(bins)]
    band1 = [case.rng.randint(2, 4) for number in range(bins)]
    band0[2:4] = [5, 5]
    band0[bins - 4:bins] = [9, 0, None, 9]
    band1[bins - 4:bins] = [1, 1, 3, 8]
    complete = [number not in (1, pause, pause + 1) for number in range(1, bins + 1)]
    unfixed = [number != 1 for number in range(1, bins + 1)]

    # Pick the lowest SCALE at which the second-last bin sits exactly at the
    # limit and the pause, were it compared and inserted, would fire on the
    # fourth-last and second-last bins
    for scale in range(256, 2048):
        limit = rate_limit(band0[:bins - 2], complete, scale)
        if limit != rate_limit(band0[:bins - 2], unfixed, scale) + 1:
            continue
        band0[bins - 2] = limit
        fired = rate_decisions(band0, complete, scale)
        faulty = rate_decisions(band0, unfixed, scale)
        if fired.count(True) == 1 and fired[bins - 1] and faulty[bins - 4] and faulty[bins - 2]:
            break
    else:
        raise AssertionError("case rate: no SCALE separates the pause")

    # Check that trigger 1 would fire on the last bin but for its window emptied in bin 12
    assert not any(rate_decisions(band1, complete, scale, empty_before=12))
    assert rate_decisions(band1, complete, scale)[bins - 1]

    case.configure(0, scales=(scale, scale, 0x1000, 0x1000))
    fired = []
    for number in range(1, bins + 1):
        if number == 1:
            case.register(CONTROL, IMAGING | triggers)

        # Disable and enable trigger 1 within bin 12, which empties its window
        if number == 12:
            case.register(CONTROL, IMAGING | rate_enable(0, 2))
            case.register(CONTROL, IMAGING | triggers)

        # Enable imaging again in the bin after the pause, after dropping three events
        if number == pause + 1:
            for count in range(3):
                case.random_event(count % 2, energies, case.rng.randrange(100))
            case.register(CONTROL, IMAGING | triggers)

        bands = [0] * band0[number - 1] + [1] * band1[number - 1]
        case.rng.shuffle(bands)
        for band in bands:
            case.random_event(band, energies, case.rng.randrange(40))

        # Stop imaging in the paused bin after its events and drop one more
        if number == pause:
            case.register(CONTROL, triggers)
            case.random_event(0, energies, case.rng.randrange(100))

        for word in case.tick(long_boundary=number == bins):
            report = ibt.decode_report(word)
            if report["fired"]:
                fired.append((number, report["interval"], report["band"]))

    # Check that only trigger 0 fires, on the last bin
    assert fired == [(bins, 0, 0)], fired
    return case, "rate triggers through warm-up, a pause of imaging and a firing bin"


CASES = (case_basic, case_window, case_significance, case_rate)


def main():
    parser = argparse.ArgumentParser(description="Write the model vectors of tests/cases.")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)

    for build in CASES:
        case, purpose = build()
        length = case.finish()
        case.write(options.output, purpose)
        print("case %-12s %4d events %3d boundaries %3d reports  about %7d clk cycles"
              % (case.name, case.events, case.ticks, len(case.model.reports), length))
    return 0


if __name__ == "__main__":
    sys.exit(main())
