#!/usr/bin/env python3
# Model vectors of the low-power derivative

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ibt_model as ibt
import gen_cases
import gen_eco_cases
from gen_cases import IMAGING, random_mask
from gen_eco_cases import EcoCase, pixel_of, report_of

GENERATOR = "model/gen_low_power_cases.py"
LEVEL = 2
ENERGIES = ((0, 2047), (2048, 4095))


def flight_model(carry_short_preload=False):
    return ibt.IbtModel(saturate=True, consecutive=True, carry_short_preload=carry_short_preload)


class LowPowerCase(EcoCase):
    """A flight-level case whose preloads are states that the derivative's banks can hold.

    A short word stands for events of the running short interval, so the model carries it into
    the long image, where the derivative finds it in the boundary sum.
    """

    def __init__(self, name, seed):
        super().__init__(name, seed, LEVEL)
        self.model = flight_model(carry_short_preload=True)

    def preload(self, interval, bank, address, high, low):
        (x, y), band = pixel_of(bank, address)
        pixels = (ibt.COLUMNS * y + x, ibt.COLUMNS * y + x + 1)

        # Refuse a long word under a short count, which the long bank would hold as the difference
        if interval == 1:
            assert not any(self.model.images[0][band][pixel] for pixel in pixels), \
                "case %s: long preload at (%d, %d) over a short count" % (self.name, x, y)

        # Refuse a carry past full scale, which the bench's model cannot flag
        flags = [list(row) for row in self.model.full_scale]
        super().preload(interval, bank, address, high, low)
        assert self.model.full_scale == flags, \
            "case %s: preload at (%d, %d) passes full scale" % (self.name, x, y)

    def offer(self, band, count, hits=(), misses=()):
        for number in range(count):
            self.covering_event(band, list(hits), list(misses), self.rng.randint(*ENERGIES[band]),
                                self.rng.randrange(200))

    def write(self, folder, purpose):
        header = ["// Hortensia-IBT model vectors, case %s: %s. Written by %s (seed %d). Regenerate, do not edit."
                  % (self.name, purpose, GENERATOR, self.seed)]
        with open(os.path.join(folder, self.name + ".stim"), "w") as file:
            file.write("\n".join(header + self.lines) + "\n")
        self.write_expect(folder, header)


def high_of(pixel):
    return (pixel[0] + 1, pixel[1])


def case_fullscale_lp():
    case = LowPowerCase("fullscale_lp", 23)
    case.mask(random_mask(case.rng))
    case.configure(IMAGING)

    # Words near full scale: (interval, bank, address, high, low)
    untouched = (1, 0, 8 * 1 + 2, 0, 65_535)
    low_long = (1, 1, 8 * 5 + 3, 0, 1)
    low_short = (0, 1, 8 * 5 + 3, 1000, 65_534)
    both_long = (1, 2, 256 + 8 * 20 + 6, 65_000, 65_000)
    both_short = (0, 2, 256 + 8 * 20 + 6, 535, 535)
    exact_short = (0, 0, 256 + 8 * 12 + 1, 65_535, 65_534)
    high_long = (1, 3, 8 * 9 + 0, 1, 0)
    high_short = (0, 3, 8 * 9 + 0, 65_534, 20)
    (held, _), (low_a, _), (both_a, _), (exact_a, _), (high_a, _) = (
        pixel_of(*word[1:3]) for word in (untouched, low_long, both_long, exact_short, high_long))
    both_b, exact_b, high_b = high_of(both_a), high_of(exact_a), high_of(high_a)

    # Short interval 1: band 0 passes full scale in a low half over a long word of 1
    for word in (untouched, low_long, both_long, low_short):
        case.preload(*word)
    case.offer(0, 4, hits=[low_a], misses=[held])
    case.offer(1, 2, misses=[both_a, both_b])
    reports = case.tick()
    short = report_of(reports, 0, 0)
    assert (short["full_scale"], short["peak"], short["peak_x"], short["peak_y"]) == (1, 65_535) + low_a, short
    assert report_of(reports, 0, 1)["full_scale"] == 0
    assert case.model.full_scale[1] == [True, False], "the long sum of boundary 1 must carry in band 0 only"

    # Short interval 2: long band 1 passes in both halves through the long boundary's sum
    case.preload(*both_short)
    case.offer(1, 2, hits=[both_a, both_b])
    case.offer(0, 2, misses=[held, low_a])
    reports = case.tick(long_boundary=True)
    expected = {(0, 0): 0, (0, 1): 0, (1, 0): 1, (1, 1): 1}
    for (interval, band), full_scale in expected.items():
        assert report_of(reports, interval, band)["full_scale"] == full_scale, (interval, band)
    long0, long1 = report_of(reports, 1, 0), report_of(reports, 1, 1)
    assert (long0["peak"], long0["peak_x"], long0["peak_y"], long0["flagged"]) == (65_535,) + held + (3,), long0
    assert (long1["peak"], long1["peak_x"], long1["peak_y"], long1["flagged"]) == (65_535,) + both_a + (2,), long1

    # Short interval 3: band 1 reaches 65,535 exactly, over a long word of 0
    case.preload(*exact_short)
    case.offer(1, 1, hits=[exact_a], misses=[exact_b])
    case.offer(1, 2, misses=[exact_a, exact_b])
    case.offer(0, 2, misses=[high_a, high_b])
    reports = case.tick()
    short = report_of(reports, 0, 1)
    assert (short["full_scale"], short["peak"], short["peak_x"], short["peak_y"], short["flagged"]) \
        == (0, 65_535) + exact_a + (2,), short
    assert case.model.full_scale[1] == [False, False], "no long sum of boundary 3 may carry"

    # Short interval 4: band 0 passes in a high half over a long word of 1, found by the long boundary
    for word in (high_long, high_short):
        case.preload(*word)
    case.offer(0, 3, hits=[high_b])
    case.offer(1, 2, misses=[exact_a, exact_b])
    reports = case.tick(long_boundary=True)
    expected = {(0, 0): 1, (0, 1): 0, (1, 0): 1, (1, 1): 0}
    for (interval, band), full_scale in expected.items():
        assert report_of(reports, interval, band)["full_scale"] == full_scale, (interval, band)
    for interval in range(2):
        fields = report_of(reports, interval, 0)
        assert (fields["peak"], fields["peak_x"], fields["peak_y"]) == (65_535,) + high_b, fields
    long1 = report_of(reports, 1, 1)
    assert (long1["peak"], long1["peak_x"], long1["peak_y"], long1["flagged"]) == (65_535,) + exact_a + (2,), long1

    # Intervals 5 and 6: every image starts from zero again
    for long_boundary in (False, True):
        for band in range(2):
            for count in range(3):
                case.random_event(band, ENERGIES, case.rng.randrange(200))
        for word in case.tick(long_boundary=long_boundary):
            fields = ibt.decode_report(word)
            assert fields["full_scale"] == 0 and 0 < fields["peak"] <= 6 and fields["flagged"] == 0, fields
    return case, "short preloads carried into the long image, full scale passed through the boundary sums"


def older_cases():
    """The flight level's vector cases, which have no preloads."""
    return [build() for build in gen_cases.CASES] + [gen_eco_cases.case_consecutive(LEVEL)]


def replay(case, carry_short_preload):
    operations = [ibt.decode_operation(int(line, 16)) for line in case.lines]
    return ibt.run_stimulus(operations, flight_model(carry_short_preload))


def main():
    parser = argparse.ArgumentParser(description="Write the model vectors of the low-power derivative.")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)

    # Write the new case
    case, purpose = case_fullscale_lp()
    length = case.finish()
    case.write(options.output, purpose)
    print("case %-12s %4d events %3d boundaries %3d reports  about %7d clk cycles"
          % (case.name, case.events, case.ticks, len(case.model.reports), length))

    # Rewrite the expected reports of an older case that carried preloads change
    changed = []
    for older, purpose in older_cases():
        reports = replay(older, True)
        if reports != replay(older, False):
            rewritten = EcoCase(older.name, older.seed, LEVEL)
            rewritten.model = flight_model(carry_short_preload=True)
            rewritten.model.reports = reports
            rewritten.write_expect(options.output, ["// Hortensia-IBT model vectors, case %s: %s. Expected reports "
                                                    "written by %s. Regenerate, do not edit."
                                                    % (older.name, purpose, GENERATOR)])
            changed.append(older.name)
        print("case %-12s expected reports %s" % (older.name, "rewritten" if older.name in changed else "unchanged"))
    assert not changed, "carried preloads change the flight cases %s" % ", ".join(changed)

    # Name the locked case that the derivative cannot replay
    locked, _ = gen_eco_cases.case_fullscale(1)
    if replay(locked, True) != replay(locked, False):
        print("case %-12s expected reports change with carried preloads, left as released" % locked.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
