#!/usr/bin/env python3
# Model vectors of the functional ECOs

import argparse
import filecmp
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ibt_model as ibt
import gen_cases
from gen_cases import CaseBuilder, IMAGING, rate_enable, random_mask
from ibt_model import CONTROL, OP_PRELOAD

GENERATOR = "model/gen_eco_cases.py"
CASES = os.path.join(gen_cases.REPOSITORY, "tests", "cases")


class EcoCase(CaseBuilder):
    """A case whose expected reports come from the model of one ECO level."""

    def __init__(self, name, seed, level):
        super().__init__(name, seed)
        self.level = level
        self.model = ibt.IbtModel(saturate=level >= 1, consecutive=level >= 2)

    def preload(self, interval, bank, address, high, low):
        # Write only into an idle bank, after the last scan has cleared it
        self.settle()
        word = high << 16 | low
        self.emit(OP_PRELOAD, interval << 12 | bank << 9 | address, word)
        self.model.preload_word(interval, bank, address, word)

    def covering_event(self, band, hits, misses, energy, wait):
        """Offer an event whose sweep adds one to every pixel in hits and none in misses."""
        for attempt in range(100_000):
            column = self.rng.randrange(ibt.COLUMNS)
            row = self.rng.randrange(ibt.ROWS)
            if (all(self.opens(band, column, row, pixel) for pixel in hits)
                    and not any(self.opens(band, column, row, pixel) for pixel in misses)):
                return self.event(column, row, energy, wait)
        raise AssertionError("case %s: no detector position meets %s and misses %s" % (self.name, hits, misses))

    def opens(self, band, column, row, pixel):
        x, y = pixel
        return self.model.mask[32 * band + (y + row) % ibt.ROWS] >> ((x + column) % ibt.COLUMNS) & 1

    def write(self, folder, purpose):
        header = ["// Hortensia-IBT model vectors, case %s: %s" % (self.name, purpose),
                  "// Written by %s --level %d (seed %d). Regenerate, do not edit."
                  % (GENERATOR, self.level, self.seed)]
        with open(os.path.join(folder, self.name + ".stim"), "w") as file:
            file.write("\n".join(header + self.lines) + "\n")
        self.write_expect(folder, header)

    def write_expect(self, folder, header):
        expect = ["%016X" % word for word in self.model.reports] + ["%016X" % ibt.END_OF_REPORTS]
        with open(os.path.join(folder, self.name + ".expect"), "w") as file:
            file.write("\n".join(header + expect) + "\n")


def pixel_of(bank, address):
    """Low pixel (x, y) of a bank word, and its band."""
    return (8 * (address & 7) + 2 * bank, address >> 3 & 0x1F), address >> 8 & 1


def report_of(reports, interval, band):
    for word in reports:
        fields = ibt.decode_report(word)
        if (fields["interval"], fields["band"]) == (interval, band):
            return fields
    raise LookupError("no report for interval %d band %d" % (interval, band))


def case_fullscale(level):
    case = EcoCase("fullscale", 21, level)
    case.mask(random_mask(case.rng))
    case.configure(IMAGING)
    energies = ((0, 2047), (2048, 4095))

    # Words near full scale: (interval, bank, address, high, low)
    short_low = (0, 1, 8 * 5 + 3, 1000, 65_534)
    short_exact = (0, 0, 256 + 8 * 12 + 1, 65_535, 65_534)
    long_both = (1, 2, 256 + 8 * 20 + 6, 65_535, 65_535)
    long_untouched = (1, 0, 8 * 30 + 7, 0, 65_535)
    short_high = (0, 3, 8 * 9 + 0, 65_535, 20)
    for word in (short_low, short_exact, long_both, long_untouched):
        case.preload(*word)
    (low_a, _), (exact_low, _), (both_low, _), (untouched, _) = (
        pixel_of(*word[1:3]) for word in (short_low, short_exact, long_both, long_untouched))
    exact_high = (exact_low[0] + 1, exact_low[1])
    both_high = (both_low[0] + 1, both_low[1])

    # Short interval 1: band 0 passes full scale in a low half, band 1 reaches it exactly
    for count in range(4):
        case.covering_event(0, [low_a], [untouched], case.rng.randint(*energies[0]), case.rng.randrange(200))
    case.covering_event(1, [exact_low, both_high], [exact_high], case.rng.randint(*energies[1]),
                        case.rng.randrange(200))
    for count in range(2):
        case.covering_event(1, [], [exact_low, exact_high], case.rng.randint(*energies[1]),
                            case.rng.randrange(200))
    reports = case.tick()
    assert (report_of(reports, 0, 0)["full_scale"], report_of(reports, 0, 0)["peak"]) == (1, 65_535)
    assert report_of(reports, 0, 1)["full_scale"] == 0
    assert report_of(reports, 0, 1)["peak"] == 65_535 and report_of(reports, 0, 1)["peak_x"] == exact_low[0]

    # Short interval 2: band 0 passes full scale in a high half, long band 1 in both halves
    case.preload(*short_high)
    high_b = (pixel_of(*short_high[1:3])[0][0] + 1, pixel_of(*short_high[1:3])[0][1])
    for count in range(3):
        case.covering_event(0, [high_b], [untouched], case.rng.randint(*energies[0]), case.rng.randrange(200))
    for count in range(2):
        case.covering_event(1, [both_low, both_high], [], case.rng.randint(*energies[1]),
                            case.rng.randrange(200))
    reports = case.tick(long_boundary=True)
    expected = {(0, 0): 1, (1, 0): 0, (0, 1): 0, (1, 1): 1}
    for (interval, band), full_scale in expected.items():
        assert report_of(reports, interval, band)["full_scale"] == full_scale, (interval, band)
    assert report_of(reports, 1, 0)["peak"] == 65_535
    assert (report_of(reports, 1, 0)["peak_x"], report_of(reports, 1, 0)["peak_y"]) == untouched

    # Interval 3: every image starts from zero again
    for band in range(2):
        for count in range(3):
            case.random_event(band, energies, case.rng.randrange(200))
    reports = case.tick(long_boundary=True)
    for word in reports:
        fields = ibt.decode_report(word)
        assert fields["full_scale"] == 0 and fields["peak"] <= 3, fields
    return case, "bank words preloaded near full scale, increments held at 65,535 and reported"


def case_consecutive(level):
    case = EcoCase("consecutive", 22, level)
    case.mask(random_mask(case.rng))
    energies = ((0, 2047), (2048, 4095))
    triggers = rate_enable(0, 1, 2, 3)
    scale = 300

    # Every boundary is long, so that all four triggers close a bin at each tick
    first_compared = ibt.WINDOW + 2
    normal = lambda: case.rng.randint(2, 3)
    high = 7
    # The paused bin and the last bin before the re-armed trigger compares are high too, but neither is
    # compared, so neither may count as the first of a pair
    band0 = {first_compared + offset: count for offset, count in
             enumerate((high, None, high, high, None, high, high, high, high))}
    band1 = {first_compared: high, first_compared + 1: high, first_compared + 3: high}
    pause = first_compared + 6
    rearm = first_compared + 4
    rearmed = rearm + ibt.WINDOW + 1
    band1[rearmed - 1] = high
    band1[rearmed] = high
    band1[rearmed + 1] = high
    bins = rearmed + 1

    case.configure(0, scales=(scale,) * 4)
    fired = []
    for number in range(1, bins + 1):
        if number == 1:
            case.register(CONTROL, IMAGING | triggers)

        # Disable and enable triggers 1 and 3 within the bin, which empties their windows
        if number == rearm:
            case.register(CONTROL, IMAGING | rate_enable(0, 2))
            case.register(CONTROL, IMAGING | triggers)

        counts = (band0.get(number) or normal(), band1.get(number) or normal())
        bands = [0] * counts[0] + [1] * counts[1]
        case.rng.shuffle(bands)
        for band in bands:
            case.random_event(band, energies, case.rng.randrange(40))

        # Pause imaging within one bin, so that it is neither compared nor inserted
        if number == pause:
            case.register(CONTROL, triggers)
            case.random_event(0, energies, case.rng.randrange(100))
            case.register(CONTROL, IMAGING | triggers)

        for word in case.tick(long_boundary=True):
            report = ibt.decode_report(word)
            if report["fired"]:
                fired.append((number, report["interval"], report["band"]))

    # Check the decisions of the level
    if level >= 2:
        firing = [(first_compared + 3, 0), (first_compared + 8, 0), (first_compared + 1, 1), (rearmed + 1, 1)]
    else:
        firing = ([(first_compared + offset, 0) for offset in (0, 2, 3, 5, 7, 8)]
                  + [(first_compared + offset, 1) for offset in (0, 1, 3)] + [(rearmed, 1), (rearmed + 1, 1)])
    expected = sorted((number, interval, band) for number, band in firing for interval in range(2))
    assert sorted(fired) == expected, (sorted(fired), expected)
    return case, "rate triggers on two consecutive compared bins, a lone bin, a paused bin and a re-armed trigger"


def write_level(level, folder):
    """Write the new case of a level, and the expected reports of older cases that it changes."""
    os.makedirs(folder, exist_ok=True)
    case, purpose = NEW_CASES[level - 1](level)
    length = case.finish()
    case.write(folder, purpose)
    print("case %-12s %4d events %3d boundaries %3d reports  about %7d clk cycles"
          % (case.name, case.events, case.ticks, len(case.model.reports), length))

    older = [build() for build in gen_cases.CASES]
    older += [build(earlier) for earlier, build in enumerate(NEW_CASES[:level - 1], start=1)]
    for case, purpose in older:
        operations = [ibt.decode_operation(int(line, 16)) for line in case.lines]
        before = ibt.run_stimulus(operations, ibt.IbtModel(saturate=level > 1, consecutive=level > 2))
        eco = EcoCase(case.name, case.seed, level)
        ibt.run_stimulus(operations, eco.model)
        if eco.model.reports != before:
            header = ["// Hortensia-IBT model vectors, case %s: %s" % (case.name, purpose),
                      "// Expected reports written by %s --level %d from the case's stimulus. "
                      "Regenerate, do not edit." % (GENERATOR, level)]
            eco.write_expect(folder, header)
            print("case %-12s expected reports change at level %d" % (case.name, level))
    return 0


NEW_CASES = (case_fullscale, case_consecutive)


def main():
    parser = argparse.ArgumentParser(description="Write the model vectors of the functional ECOs.")
    parser.add_argument("--level", type=int, choices=(1, 2), required=True,
                        help="1: saturating pixels, 2: also two consecutive bins")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    return write_level(options.level, options.output)


if __name__ == "__main__":
    sys.exit(main())
