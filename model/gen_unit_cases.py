#!/usr/bin/env python3
# Threshold unit bench vectors

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ibt_model as ibt

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "model/gen_unit_cases.py"

HALF = 32768
NEAR_ONE = 65535
SIGMA_3 = 48
SIGMA_5 = 80
SIGMA_MAX = 255
END_FLAGS = 0xFF


def range_edge(open_fraction, sigma):
    """Largest count whose threshold stays inside the 16-bit pixel range."""
    low, high = 0, ibt.COUNT_MAX
    while low < high:
        middle = (low + high + 1) // 2
        if ibt.threshold(middle, open_fraction, sigma) >> 16 < ibt.PIXEL_MAX:
            low = middle
        else:
            high = middle - 1
    return low


def build_cases():
    edge = range_edge(HALF, SIGMA_5)
    dr2_count = 131_072
    saturating_pulses = ibt.COUNT_MAX + 9

    # Each step: (name, restart, pulses per band, (P, K) per band)
    return [
        ("DR-8 N 800, k 3 in both bands", True, (800, 800), ((HALF, SIGMA_3), (HALF, SIGMA_3))),
        ("DR-8 k 3 to 5 in band 0, p 0.5 to 0.25 in band 1", False, (0, 0),
         ((HALF, SIGMA_5), (16384, SIGMA_5))),
        ("range edge %d in band 0, one above in band 1" % edge, True, (edge, edge + 1),
         ((HALF, SIGMA_5), (HALF, SIGMA_5))),
        ("DR-2 N 131072 in band 0", False, (dr2_count - edge, 0), ((HALF, SIGMA_5), (HALF, SIGMA_5))),
        ("p 0 in band 0, p near 1 in band 1", False, (0, 0), ((0, SIGMA_5), (NEAR_ONE, SIGMA_5))),
        ("saturated count in band 0, full count in band 1", True, (saturating_pulses, ibt.COUNT_MAX),
         ((HALF, SIGMA_5), (HALF, SIGMA_5))),
        ("saturated count, p near 1 and largest k", False, (0, 0),
         ((NEAR_ONE, SIGMA_MAX), (NEAR_ONE, SIGMA_MAX))),
        ("one event after a restart, p 0.5, k 5", True, (1, 0), ((HALF, SIGMA_5), (HALF, SIGMA_5))),
    ]


def case_lines(cases):
    counts = [0, 0]
    lines = []
    for name, restart, pulses, settings in cases:
        if restart:
            counts = [0, 0]
        counts = [min(counts[band] + pulses[band], ibt.COUNT_MAX) for band in range(2)]

        # Thresholds 0 and 1 are the short images, 2 and 3 the long ones, band i % 2
        expected = [ibt.threshold(counts[i % 2], *settings[i % 2]) for i in range(4)]
        fields = "%02x%06x%06x" % (int(restart), pulses[0], pulses[1])
        fields += "".join("%04x%02x" % setting for setting in settings)
        fields += "".join("%010x" % value for value in expected)
        lines.append("// %s: N %d and %d, T %s" % (name, counts[0], counts[1],
                                                     ", ".join("%.3f" % (value / 65536) for value in expected)))
        lines.append(fields)
    lines.append("%02x" % END_FLAGS + "0" * (len(lines[-1]) - 2))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the threshold unit bench vectors.")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases", "threshold.hex"))
    arguments = parser.parse_args()

    # Record layout, most significant first
    header = [
        "// Threshold unit cases",
        "// Written by %s" % GENERATOR,
        "// {restart 8, pulses band 0 24, pulses band 1 24, P0 16, K0 8, P1 16, K1 8, T16 of threshold 0 to 3, 40 each}",
    ]
    lines = header + case_lines(build_cases())
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % os.path.relpath(arguments.output, REPOSITORY))


if __name__ == "__main__":
    main()
