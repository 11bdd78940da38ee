#!/usr/bin/env python3
# Model vectors of flight revision B

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ibt_model as ibt
from gen_cases import IMAGING, random_mask, significance
from gen_eco_cases import EcoCase, pixel_of, report_of
from ibt_model import CONTROL, OP_MEMORY_TEST

GENERATOR = "model/gen_flight_b_cases.py"
LEVEL = 2
ENERGIES = ((0, 2047), (2048, 4095))

# Testbench cost of a memory test: the test itself, the command, the polls and the final status read
MEMORY_TEST_WAIT = ibt.MEMORY_TEST_CYCLES + 600


def flight_b_model():
    return ibt.IbtModel(saturate=True, consecutive=True, revision_b=True)


class KeptCountsModel(ibt.IbtModel):
    """Revision B without the fix of DR-29: the test erases the images but keeps their event counts."""

    def start_memory_test(self):
        counts = [list(row) for row in self.counts]
        super().start_memory_test()
        self.counts = counts


class KeptFlagsModel(ibt.IbtModel):
    """Revision B with the full-scale flags kept over a memory test, which erases the images."""

    def start_memory_test(self):
        flags = [list(row) for row in self.full_scale]
        super().start_memory_test()
        self.full_scale = flags


class FlightBCase(EcoCase):
    """A flight-level case that can run the memory test between its operations."""

    def __init__(self, name, seed):
        super().__init__(name, seed, LEVEL)
        self.model = flight_b_model()

    def memory_test(self):
        # Stop imaging, then run the test once every sweep and scan is done
        self.register(CONTROL, 0)
        self.settle()
        self.emit(OP_MEMORY_TEST, 0, 0)
        assert self.model.memory_test(), "refused memory test in case " + self.name
        self.now += MEMORY_TEST_WAIT
        self.sequencer_free = self.now

    def write(self, folder, purpose):
        header = ["// Hortensia-IBT model vectors, case %s: %s" % (self.name, purpose),
                  "// Written by %s (seed %d). Regenerate, do not edit." % (GENERATOR, self.seed)]
        with open(os.path.join(folder, self.name + ".stim"), "w") as file:
            file.write("\n".join(header + self.lines) + "\n")
        self.write_expect(folder, header)


def offer(case, band_zero, band_one, source, source_events):
    """Events of both bands in random order, source_events of band 0 from the source pixel."""
    kinds = ["source"] * source_events + ["band0"] * band_zero + ["band1"] * band_one
    case.rng.shuffle(kinds)
    for kind in kinds:
        wait = case.rng.randrange(300)
        if kind == "source":
            case.source_event(0, source[0], source[1], case.rng.randint(*ENERGIES[0]), wait)
        else:
            case.random_event(int(kind == "band1"), ENERGIES, wait)


def case_memtest():
    case = FlightBCase("memtest", 31)
    rows = random_mask(case.rng)
    source = (21, 6)
    case.mask(rows)
    case.configure(IMAGING, significances=(significance(0x8000, 0x30), significance(0x8000, 0x30)))

    # Short interval 1, then the first part of short interval 2, which the test erases
    offer(case, 8, 6, source, 12)
    first = case.tick()
    offer(case, 10, 8, source, 16)
    case.memory_test()

    # Load the mask again, since the test leaves zeros in it, and image the second part
    case.mask(rows)
    case.register(CONTROL, IMAGING)
    offer(case, 10, 8, source, 20)
    after = case.tick(long_boundary=True)

    # Every report after the test counts the events swept after it alone, and finds the source
    for fields in (report_of(after, 0, 0), report_of(after, 1, 0)):
        assert fields["events"] == 30 and fields["flagged"] > 0, fields
        assert (fields["peak_x"], fields["peak_y"]) == source, fields
    for fields in (report_of(after, 0, 1), report_of(after, 1, 1)):
        assert fields["events"] == 8, fields
    assert report_of(first, 0, 0)["flagged"] > 0

    # Normal imaging goes on
    offer(case, 6, 6, source, 0)
    case.tick()
    return case, "images and counts erased by a memory test between two parts of an interval (DR-29)"


def case_fullscale_memtest():
    case = FlightBCase("fullscale_memtest", 32)
    rows = random_mask(case.rng)
    case.mask(rows)
    case.configure(IMAGING)

    # One word of each band as (bank, address), its low pixel at 65,535 in both the short and the long bank
    places = ((1, 8 * 5 + 3), (2, 256 + 8 * 20 + 6))
    pixels = [pixel_of(*place)[0] for place in places]

    def fill_to_full_scale():
        # Preload both images of both bands, then sweep increments into the full pixels
        for interval in range(2):
            for bank, address in places:
                case.preload(interval, bank, address, 1000, 65_535)
        for band in range(2):
            for count in range(2):
                case.covering_event(band, [pixels[band]], [], case.rng.randint(*ENERGIES[band]),
                                    case.rng.randrange(200))
            for count in range(3):
                case.random_event(band, ENERGIES, case.rng.randrange(200))

    # Control interval without a test: all four images report full scale
    fill_to_full_scale()
    control = case.tick(long_boundary=True)
    for interval in range(2):
        for band in range(2):
            fields = report_of(control, interval, band)
            assert fields["full_scale"] == 1 and fields["peak"] == 65_535, fields
            assert (fields["peak_x"], fields["peak_y"]) == pixels[band], fields

    # The same again, with the flags set when the memory test starts
    fill_to_full_scale()
    assert case.model.full_scale == [[True, True], [True, True]]
    case.memory_test()

    # Reload the mask and image a short interval, then a long boundary
    case.mask(rows)
    case.register(CONTROL, IMAGING)
    offer(case, 4, 4, pixels[0], 0)
    short = case.tick()
    offer(case, 4, 4, pixels[0], 0)
    after = case.tick(long_boundary=True)

    # Every report after the test is clear of full scale and counts its own events alone
    for fields in (report_of(short, 0, 0), report_of(short, 0, 1), report_of(after, 0, 0), report_of(after, 0, 1)):
        assert fields["full_scale"] == 0 and fields["events"] == 4 and fields["peak"] < 8, fields
    for band in range(2):
        fields = report_of(after, 1, band)
        assert fields["full_scale"] == 0 and fields["events"] == 8 and fields["peak"] < 12, fields
    return case, "full-scale flags set in all four images when a memory test starts, and clear after it"


# Each case with the faulty model whose reports it must not match
CASES = ((case_memtest, KeptCountsModel), (case_fullscale_memtest, KeptFlagsModel))


def replay(case, model):
    operations = [ibt.decode_operation(int(line, 16)) for line in case.lines]
    return ibt.run_stimulus(operations, model)


def main():
    parser = argparse.ArgumentParser(description="Write the model vectors of flight revision B.")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)

    for build, faulty in CASES:
        case, purpose = build()
        length = case.finish()

        # Check that the case tells the faulty model from revision B
        faulty_reports = replay(case, faulty(saturate=True, consecutive=True, revision_b=True))
        assert faulty_reports != case.model.reports, "case %s does not tell revision B from %s" % (case.name, faulty.__name__)
        case.write(options.output, purpose)
        print("case %-17s %4d events %3d boundaries %3d reports  about %7d clk cycles"
              % (case.name, case.events, case.ticks, len(case.model.reports), length))
    return 0


if __name__ == "__main__":
    sys.exit(main())
