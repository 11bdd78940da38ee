#!/usr/bin/env python3
# Reference model checks

import filecmp
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import traceback

MODEL = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL)

import ibt_model as ibt
import gen_cases
import gen_eco_cases
from ibt_model import CONTROL, ENERGY_WINDOW, ENERGY_SPLIT, BAND0_SIGNIFICANCE, RATE_SCALE0

REPOSITORY = os.path.dirname(MODEL)
CASES = os.path.join(REPOSITORY, "tests", "cases")
CASE_NAMES = ("basic", "window", "significance", "rate")

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print("  PASS " + name)
    else:
        failed += 1
        print("  FAIL %s %s" % (name, detail))


def pixel(x, y):
    return ibt.COLUMNS * y + x


def report_fields(reports, interval, band):
    for word in reports:
        fields = ibt.decode_report(word)
        if (fields["interval"], fields["band"]) == (interval, band):
            return fields
    raise LookupError("no report for interval %d band %d" % (interval, band))


def imaging_model(**options):
    model = ibt.IbtModel(**options)
    model.write_register(CONTROL, 0x01)
    return model


def test_threshold_dr8():
    # Review DR-8: N = 800, p = 0.5, T = 442.4 at k = 3 and 470.7 at k = 5
    low = ibt.threshold(800, 32768, 3 * 16)
    high = ibt.threshold(800, 32768, 5 * 16)
    check("T at k = 3 is 442.4", abs(low / 65536 - 442.4) < 0.05, low / 65536)
    check("T at k = 5 is 470.7", abs(high / 65536 - 470.7) < 0.05, high / 65536)

    # M = 800 * 32768 = 26,214,400 and S = floor(65536 * sqrt(200)) = 926,819
    check("T16 at k = 3 is M + 3 S", low == 26_214_400 + 3 * 926_819, low)
    check("T16 at k = 5 is M + 5 S", high == 26_214_400 + 5 * 926_819, high)


def test_quiet_band_dr8():
    # Pixels 443 to 470 are flagged at k = 3 but not once k is 5
    for sigma, expected in ((3 * 16, 3), (5 * 16, 1)):
        model = imaging_model()
        model.counts[0][1] = 800
        for x, value in enumerate((442, 443, 470, 471)):
            model.images[0][1][pixel(x, 0)] = value
        model.write_register(BAND0_SIGNIFICANCE + 1, (3 * 16 << 16) | 32768)
        model.write_register(BAND0_SIGNIFICANCE + 1, (sigma << 16) | 32768)
        fields = report_fields(model.tick(), 0, 1)
        check("k = %d in the quiet band flags %d" % (sigma // 16, expected),
              fields["flagged"] == expected and fields["events"] == 800, fields)


def test_overflow_dr2():
    # Review DR-2: p = 0.5, N = 131,072 gives T = 66,441
    check("T at N = 131,072 is 66,441", ibt.threshold(131_072, 32768, 80) >> 16 == 66_441)

    # T = 65,534.86 at N = 129,272 and 65,535.36 at N = 129,273 (k = 5)
    for count, overflow, flagged in ((131_072, 1, 0), (129_273, 1, 0), (129_272, 0, 2)):
        model = imaging_model()
        model.counts[1][0] = count
        model.images[1][0][pixel(3, 4)] = 65_535
        model.images[1][0][pixel(9, 4)] = 65_535
        model.images[1][0][pixel(5, 6)] = 65_534
        fields = report_fields(model.tick(long_boundary=True), 1, 0)
        check("N = %d: overflow %d, %d flagged" % (count, overflow, flagged),
              (fields["overflow"], fields["flagged"], fields["peak"], fields["events"])
              == (overflow, flagged, 65_535, count), fields)


def run_bins(model, bins, seed):
    """Run bins of (band 0 count, band 1 count, pause) and return trigger 0's decisions.

    A pause of "stop" clears the imaging enable after the bin's events, and "start" sets
    it before them, after dropping two events.
    """
    rng = random.Random(seed)
    decisions = []
    for band0, band1, pause in bins:
        if pause == "start":
            model.event(ibt.encode_event(1, 2, 100))
            model.event(ibt.encode_event(3, 4, 3000))
            model.write_register(CONTROL, 0x71)
        for band, energy in ((0, 1000), (1, 3000)):
            for count in range((band0, band1)[band]):
                model.event(ibt.encode_event(rng.randrange(64), rng.randrange(32), energy))
        if pause == "stop":
            model.write_register(CONTROL, 0x70)
        decisions.append(report_fields(model.tick(), 0, 0)["fired"])
    return decisions


class UnfixedModel(ibt.IbtModel):
    """A model without the fix of review DR-1: every bin counts as complete."""

    def control_changed(self, previous):
        super().control_changed(previous)
        self.bin_complete = [True, True]


def test_pause_dr1():
    # Build a warm-up, two paused bins, and later bins that straddle the limit
    rng = random.Random(11)
    warm_up = [(rng.randint(3, 5), 2, None) for number in range(25)]
    later = [(4, 2, None), (9, 2, None), (5, 2, None), (8, 2, None), (3, 2, None), (12, 2, None)]
    pause = [(12, 2, "stop"), (0, 2, "start")]
    scale = 400

    runs = {}
    for name, model_class, bins in (("paused", ibt.IbtModel, warm_up + later[:2] + pause + later[2:]),
                                    ("plain", ibt.IbtModel, warm_up + later),
                                    ("unfixed", UnfixedModel, warm_up + later[:2] + pause + later[2:])):
        model = model_class(window=24)
        model.write_register(RATE_SCALE0, scale)
        model.write_register(CONTROL, 0x71)
        runs[name] = run_bins(model, bins, seed=12)

    paused = runs["paused"][:27] + runs["paused"][29:]
    check("paused bins are not compared", runs["paused"][27:29] == [0, 0], runs["paused"][25:])
    check("the pause changes no later decision", paused == runs["plain"],
          (paused[25:], runs["plain"][25:]))
    check("later bins fire and stay quiet", 0 in runs["plain"][25:] and 1 in runs["plain"][25:],
          runs["plain"][25:])
    check("a model without the fix fires on the pause", runs["unfixed"] != runs["paused"],
          runs["unfixed"][25:])


def test_rate_arithmetic():
    # Work at a window of 24, where the review's figures stand
    # Counts 1 to 24 lose 1, 2 and 21 to 24, leaving 3 + 4 + ... + 20 = 207
    window = list(range(24, 0, -1))
    check("trimmed sum of 1 to 24 is 207", ibt.trimmed_sum(window) == 207)

    for scale, count, fired in ((4096, 207, False), (4096, 208, True), (2048, 103, False),
                                (2048, 104, True)):
        trigger = ibt.RateTrigger(window_length=24)
        warm_up = [trigger.close_bin(value, True, True, scale) for value in window]
        result = trigger.close_bin(count, True, True, scale)
        check("SCALE %d, count %d fires %s" % (scale, count, fired),
              result == fired and not any(warm_up), (warm_up, result))

    # Arm after WINDOW complete bins only, and empty the window on disable
    trigger = ibt.RateTrigger(window_length=24)
    early = [trigger.close_bin(10 ** 5, True, True, 4096) for number in range(24)]
    check("not armed before 24 complete bins", not any(early))
    trigger.close_bin(7, False, True, 4096)
    check("an incomplete bin is not inserted", list(trigger.window) == [10 ** 5] * 24)
    trigger.disable()
    check("disable empties the window",
          not trigger.armed and not trigger.close_bin(10 ** 6, True, True, 4096))

    trigger = ibt.RateTrigger(window_length=16)
    decisions = [trigger.close_bin(10, True, True, 4096) for number in range(16)]
    check("WINDOW 16 arms after 16 bins",
          not any(decisions) and trigger.close_bin(10 * 10 + 1, True, True, 4096))

    # Bin counts saturate at 18 bits
    model = imaging_model()
    model.counts[0][0] = ibt.COUNT_MAX
    model.event(ibt.encode_event(0, 0, 0))
    check("event count saturates at 262,143", model.counts[0][0] == ibt.COUNT_MAX
          and model.counts[1][0] == 1)


def test_consecutive_eco2():
    # Arm on 24 bins of 10, so the limit is (180 * 228) >> 12 = 10
    sequence = [(11, True), (11, True), (11, True), (9, True), (11, True), (11, False),
                (11, True), (11, True)]
    expected = {False: [True, True, True, False, True, False, True, True],
                True: [False, True, True, False, False, False, False, True]}
    for consecutive in (False, True):
        trigger = ibt.RateTrigger(window_length=24, consecutive=consecutive)
        for number in range(24):
            trigger.close_bin(10, True, True, 228)
        decisions = [trigger.close_bin(count, complete, True, 228) for count, complete in sequence]
        check("%s fires %s" % ("second ECO" if consecutive else "default", expected[consecutive]),
              decisions == expected[consecutive], decisions)

    # A bin over the limit, a disable, a new warm-up and one bin over the limit
    trigger = ibt.RateTrigger(window_length=24, consecutive=True)
    for number in range(24):
        trigger.close_bin(10, True, True, 228)
    first = trigger.close_bin(11, True, True, 228)
    trigger.disable()
    warm_up = [trigger.close_bin(10, True, True, 228) for number in range(24)]
    decisions = [first] + warm_up + [trigger.close_bin(11, True, True, 228), trigger.close_bin(11, True, True, 228)]
    check("a re-armed trigger needs two new bins over the limit",
          not any(decisions[:-1]) and decisions[-1], decisions)

    # A bin of a disabled trigger is not compared and breaks the pair
    trigger = ibt.RateTrigger(window_length=24, consecutive=True)
    for number in range(24):
        trigger.close_bin(10, True, True, 228)
    decisions = [trigger.close_bin(11, True, True, 228), trigger.close_bin(11, True, False, 228),
                 trigger.close_bin(11, True, True, 228), trigger.close_bin(11, True, True, 228)]
    check("a bin closed while disabled breaks the pair", decisions == [False, False, False, True], decisions)

    # The same through the registers: a pause of imaging inside one bin
    model = ibt.IbtModel(window=16, consecutive=True)
    # Bins of 2 give a trimmed sum of 20, so the limit is (20 * 491) >> 12 = 2
    model.write_register(RATE_SCALE0, 491)
    model.write_register(CONTROL, 0x11)
    decisions = []
    for number in range(16 + 1 + 5):
        count = 4 if number > 16 else 2
        for event in range(count):
            model.event(ibt.encode_event(0, 0, 1000))
        if number == 18:
            model.write_register(CONTROL, 0x10)
            model.write_register(CONTROL, 0x11)
        decisions.append(report_fields(model.tick(), 0, 0)["fired"])
    check("over, paused, over does not fire, the next over does", decisions[17:] == [0, 0, 0, 1, 1],
          decisions[17:])

    model = ibt.IbtModel(consecutive=True)
    check("the model passes the second ECO option on",
          all(trigger.consecutive for trigger in model.triggers))


def test_sustained_rate():
    # Review DR-9: (7,680,000 - 513) / 256 = 29,997.996 events an interval
    events = ibt.sustained_events(ibt.SHORT_INTERVAL_CYCLES)
    check("capacity is 29,997.996 events an interval", abs(events - 29_997.996) < 0.001, events)
    rate = events * ibt.CLOCK_HZ / ibt.SHORT_INTERVAL_CYCLES
    check("sustained rate is 468,719 events/s", round(rate) == 468_719, rate)
    check("rate between boundaries is 468,750 events/s",
          ibt.CLOCK_HZ / ibt.SWEEP_STEPS == 468_750)


def test_tie_rule():
    image = [0] * ibt.PIXELS
    check("an image of zeros peaks at (0, 0)", ibt.scan_image(image, 0)[2:] == (0, 0, 0))

    image[pixel(63, 0)] = 7
    image[pixel(0, 1)] = 7
    check("index 63 wins over 64", ibt.scan_image(image, 0)[2:] == (7, 63, 0))

    image = [0] * ibt.PIXELS
    image[pixel(5, 3)] = 9
    image[pixel(5, 2)] = 9
    image[pixel(40, 2)] = 9
    model = imaging_model()
    model.images[0][0] = image
    fields = report_fields(model.tick(), 0, 0)
    check("the lowest index is reported", (fields["peak"], fields["peak_x"], fields["peak_y"])
          == (9, 5, 2), fields)


def test_report_word():
    # Hand-assembled words
    scan = ibt.ScanResult(flagged=5, overflow=False, peak=300, peak_x=10, peak_y=3)
    check("long band 0 fired word", ibt.report_word(1, 0, True, scan, False, 100)
          == 0x6801_404B_0A18_0064)
    scan = ibt.ScanResult(flagged=0, overflow=True, peak=65_535, peak_x=63, peak_y=31)
    check("short band 1 overflow word", ibt.report_word(0, 1, False, scan, True, ibt.COUNT_MAX)
          == 0x5400_3FFF_FFFF_FFFF)

    # Send short and long reports of band 0 before those of band 1
    model = imaging_model()
    order = [(fields["interval"], fields["band"])
             for fields in map(ibt.decode_report, model.tick(long_boundary=True))]
    check("long boundary report order", order == [(0, 0), (1, 0), (0, 1), (1, 1)], order)


def test_sweep_geometry():
    # One open element at band 0 row 5 column 10, event at column 20 row 7
    for band in range(2):
        model = imaging_model()
        model.mask[32 * band + 5] = 1 << 10
        energy = 3000 if band else 1000
        model.event(ibt.encode_event(20, 7, energy, 0x1FF))
        image = model.images[0][band]
        check("band %d element lands on (54, 30)" % band,
              image[pixel(54, 30)] == 1 and sum(image) == 1 and model.images[1][band] == image)

    # Every open element of the band's 32 rows meets one pixel
    rng = random.Random(5)
    model = imaging_model()
    model.mask = [rng.getrandbits(64) for word in range(ibt.MASK_WORDS)]
    model.event(ibt.encode_event(41, 19, 3000))
    ones = sum(bin(word).count("1") for word in model.mask[32:])
    check("a sweep adds every open element once", sum(model.images[0][1]) == ones)


def test_energy_window():
    model = imaging_model()
    model.write_register(ENERGY_WINDOW, (3000 << 16) | 100)
    model.write_register(ENERGY_SPLIT, 1500)
    bands = [model.event(ibt.encode_event(0, 0, energy)) for energy in
             (99, 100, 1499, 1500, 3000, 3001)]
    check("window and split edges", bands == [None, 0, 0, 1, 1, None], bands)
    check("two events discarded", model.discarded == 2)

    model.write_register(CONTROL, 0)
    model.event(ibt.encode_event(0, 0, 1000))
    check("an event while imaging is off is dropped",
          model.idle_dropped == 1 and model.counts[0] == [2, 2])


def test_full_scale_eco1():
    for saturate, value in ((False, 0), (True, 65_535)):
        model = imaging_model(saturate=saturate)
        model.mask[0] = 1
        model.images[0][0][0] = 65_535
        model.event(ibt.encode_event(0, 0, 0))
        image = model.images[0][0]
        reports = model.tick(long_boundary=True)
        short, long = report_fields(reports, 0, 0), report_fields(reports, 1, 0)
        check("%s pixel ends at %d with full_scale" % ("saturating" if saturate else "wrapping", value),
              image[0] == value and short["full_scale"] == 1 and long["full_scale"] == 0,
              (image[0], short, long))

    # Hold a high half of band 1 and a low half of band 0 at full scale, in both intervals
    model = imaging_model(saturate=True)
    model.mask[32 + 20] = 1 << 53
    model.mask[7] = 1 << 26
    model.preload_word(1, 2, 256 + 8 * 20 + 6, 0xFFFF_FFFF)
    model.preload_word(0, 1, 8 * 7 + 3, 0x0000_FFFE)
    check("a preloaded word lands on its pixel pair",
          model.images[1][1][pixel(52, 20)] == 65_535 and model.images[1][1][pixel(53, 20)] == 65_535
          and model.images[0][0][pixel(26, 7)] == 65_534 and model.images[0][0][pixel(27, 7)] == 0)
    for count in range(3):
        model.event(ibt.encode_event(0, 0, 3000))
        model.event(ibt.encode_event(0, 0, 1000))
    held = (model.images[1][1][pixel(53, 20)], model.images[1][1][pixel(52, 20)],
            model.images[0][0][pixel(26, 7)], model.images[1][0][pixel(26, 7)])
    check("held halves stay at 65,535, the others count on", held == (65_535, 65_535, 65_535, 3), held)
    reports = model.tick(long_boundary=True)
    flags = [report_fields(reports, interval, band)["full_scale"] for interval in range(2) for band in range(2)]
    check("full_scale set for the short band 0 and long band 1 images only", flags == [1, 0, 0, 1], flags)
    peak = report_fields(reports, 1, 1)
    check("the lower index of two held pixels is the peak", (peak["peak"], peak["peak_x"], peak["peak_y"])
          == (65_535, 52, 20), peak)

    # Reaching 65,535 exactly loses nothing, and the next interval starts clear
    model.preload_word(0, 1, 8 * 7 + 3, 0x0000_FFFE)
    model.event(ibt.encode_event(0, 0, 1000))
    fields = report_fields(model.tick(), 0, 0)
    check("an increment onto 65,535 sets no full_scale", (fields["full_scale"], fields["peak"]) == (0, 65_535),
          fields)
    model.event(ibt.encode_event(0, 0, 1000))
    fields = [ibt.decode_report(word) for word in model.tick(long_boundary=True)]
    check("full_scale and the pixels are cleared by the scan",
          all(field["full_scale"] == 0 and field["peak"] <= 2 for field in fields), fields)

    # Replay the preload operation
    operations = [(ibt.OP_PRELOAD, 1 << 12 | 3 << 9 | 256 + 8 * 31 + 7, 0x1234_5678), (ibt.OP_END, 0, 0)]
    model = ibt.IbtModel()
    ibt.run_stimulus(operations, model)
    check("the preload operation writes pixels 62 and 63 of row 31 in long band 1",
          model.images[1][1][pixel(62, 31)] == 0x5678 and model.images[1][1][pixel(63, 31)] == 0x1234)


def test_cases_replay():
    for name in CASE_NAMES:
        stimulus = os.path.join(CASES, name + ".stim")
        expect = os.path.join(CASES, name + ".expect")
        with open(stimulus) as file:
            lines = file.read().splitlines()
        header = [line for line in lines if line.startswith("//")]
        words = [line for line in lines if not line.startswith("//")]
        check("%s.stim holds 96-bit words and names its generator" % name,
              all(len(line) == 24 and int(line, 16) >= 0 for line in words)
              and any("model/gen_cases.py" in line for line in header)
              and words[-1] == "0" * 24)

        reports = ibt.run_stimulus(map(ibt.decode_operation, map(lambda w: int(w, 16), words)),
                                   ibt.IbtModel())
        expected = ibt.read_hex_words(expect)
        reports.append(ibt.END_OF_REPORTS)
        differ = [line for line, (a, b) in enumerate(zip(reports, expected)) if a != b]
        check("%s replays to its expected reports" % name,
              expected == reports, "(%d against %d words, first difference at word %s)"
              % (len(reports), len(expected), differ[:1]))


def replay(name, model, keep=lambda op, arg, data, index: True):
    operations = list(map(ibt.decode_operation, ibt.read_hex_words(os.path.join(CASES, name + ".stim"))))
    kept = [operation for index, operation in enumerate(operations) if keep(*operation, index)]
    return ibt.run_stimulus(kept, model)


def test_case_sensitivity():
    expected = ibt.read_hex_words(os.path.join(CASES, "rate.expect"))[:-1]
    unfixed = [ibt.decode_report(word)["fired"] for word in replay("rate", UnfixedModel())]
    correct = [ibt.decode_report(word)["fired"] for word in expected]
    check("rate case catches a model without the fix of DR-1",
          unfixed != correct and unfixed.count(1) > correct.count(1))

    # Keep trigger 1 enabled through bin 12
    def keep_trigger(op, arg, data, index):
        return not (op == ibt.OP_REGISTER and arg == CONTROL and data & 0x01 and not data & 0x20)
    reports = replay("rate", ibt.IbtModel(), keep_trigger)
    check("rate case shows that disabling trigger 1 emptied its window",
          ibt.decode_report(reports[-2])["fired"] == 1 and ibt.decode_report(expected[-2])["fired"] == 0)

    # Drop the significance changes made after the first event
    operations = list(map(ibt.decode_operation,
                          ibt.read_hex_words(os.path.join(CASES, "significance.stim"))))
    first_event = next(index for index, operation in enumerate(operations)
                       if operation[0] == ibt.OP_EVENT)

    def keep_significance(op, arg, data, index):
        return not (op == ibt.OP_REGISTER and arg in (4, 5) and index > first_event)
    expected = ibt.read_hex_words(os.path.join(CASES, "significance.expect"))[:-1]
    reports = replay("significance", ibt.IbtModel(), keep_significance)
    changed = [ibt.decode_report(a)["flagged"] != ibt.decode_report(b)["flagged"]
               for a, b in zip(reports, expected)]
    check("significance case depends on the late k and p changes", changed[1] and changed[2], changed)


def test_eco_cases():
    with tempfile.TemporaryDirectory() as folder:
        for level in (1, 2):
            output = os.path.join(folder, "level%d" % level)
            subprocess.run([sys.executable, os.path.join(MODEL, "gen_eco_cases.py"), "--level", str(level),
                            "--output", output], check=True, stdout=subprocess.DEVNULL)
            for name in sorted(os.listdir(output)):
                if not name.endswith(".expect"):
                    continue
                case = name[:-len(".expect")]
                stimulus = os.path.join(output if os.path.exists(os.path.join(output, case + ".stim"))
                                        else CASES, case + ".stim")
                operations = list(map(ibt.decode_operation, ibt.read_hex_words(stimulus)))
                expected = ibt.read_hex_words(os.path.join(output, name))[:-1]
                own = ibt.run_stimulus(operations, ibt.IbtModel(saturate=True, consecutive=level == 2))

                # Turn off the change that the case is written for
                saturating = case == "fullscale"
                other = ibt.run_stimulus(operations, ibt.IbtModel(saturate=not saturating,
                                                                  consecutive=level == 2 and saturating))
                check("level %d case %s replays to its reports, and not without its ECO" % (level, case),
                      own == expected and other != expected)
        names = sorted(os.listdir(os.path.join(folder, "level2")))
        check("level 2 writes the consecutive case and the changed rate case",
              names == ["consecutive.expect", "consecutive.stim", "rate.expect"], names)

        # Apply the test patches to a copy of the cases, one level after the other
        patched = os.path.join(folder, "patched")
        shutil.copytree(os.path.join(REPOSITORY, "tests"), os.path.join(patched, "tests"))
        shutil.copytree(os.path.join(REPOSITORY, "tb"), os.path.join(patched, "tb"))
        for level, name in ((1, "eco1_tests.patch"), (2, "eco2_tests.patch")):
            with open(os.path.join(REPOSITORY, "eco", name)) as patch:
                applied = subprocess.run(["patch", "-p1", "-s", "-d", patched], stdin=patch,
                                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            check("eco/%s applies" % name, applied.returncode == 0, applied.stdout)
            output = os.path.join(folder, "level%d" % level)
            names = sorted(os.listdir(output))
            _, mismatch, errors = filecmp.cmpfiles(output, os.path.join(patched, "tests", "cases"), names,
                                                   shallow=False)
            check("the level %d cases in eco/%s equal the regenerated ones" % (level, name),
                  not mismatch and not errors, mismatch + errors)


def identifier_of(path):
    """The ID_VALUE localparam of an RTL or bench file."""
    with open(path) as file:
        values = re.findall(r"ID_VALUE = 32'h([0-9A-Fa-f_]+);", file.read())
    return int(values[0].replace("_", ""), 16) if len(values) == 1 else None


def test_identifier_a1():
    # ID of each level, with A1 on the flight database only
    flight = {"saturate": True, "consecutive": True}
    levels = (("engineering model", {}, 0x4942_5401), ("first ECO", {"saturate": True}, 0x4942_5401),
              ("flight", flight, 0x4942_5401), ("flight A1", dict(flight, metal_a1=True), 0x4942_5402))
    for name, options, value in levels:
        model = ibt.IbtModel(**options)
        refused = not model.write_register(ibt.ID, 0)
        check("%s reads ID 0x%08X and refuses a write" % (name, value),
              model.read_register(ibt.ID) == value and refused, "0x%08X" % model.read_register(ibt.ID))

    # Replay every case on the flight level with and without A1
    for name in CASE_NAMES:
        stimulus = os.path.join(CASES, name + ".stim")
        operations = list(map(ibt.decode_operation, ibt.read_hex_words(stimulus)))
        before = ibt.run_stimulus(operations, ibt.IbtModel(**flight))
        after = ibt.run_stimulus(operations, ibt.IbtModel(metal_a1=True, **flight))
        check("A1 leaves the reports of case %s unchanged" % name, before == after)

    # Apply the patches of both ECOs, then those of A1, to a copy of the RTL and bench
    with tempfile.TemporaryDirectory() as folder:
        for part in ("rtl", "tb", "tests"):
            shutil.copytree(os.path.join(REPOSITORY, part), os.path.join(folder, part))
        files = (os.path.join(folder, "rtl", "ibt_regs.sv"), os.path.join(folder, "tb", "ibt_tb_pkg.sv"))
        metal_a1 = ibt.IbtModel(metal_a1=True, **flight).identifier
        stages = (("flight", ("eco1_rtl.patch", "eco2_rtl.patch", "eco1_tests.patch", "eco2_tests.patch"),
                   0x4942_5401),
                  ("flight A1", ("a1_rtl.patch", "a1_tests.patch"), metal_a1))
        for name, patches, value in stages:
            for patch_name in patches:
                with open(os.path.join(REPOSITORY, "eco", patch_name)) as patch:
                    applied = subprocess.run(["patch", "-p1", "-s", "-d", folder], stdin=patch,
                                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                check("eco/%s applies" % patch_name, applied.returncode == 0, applied.stdout)
            found = [identifier_of(path) for path in files]
            check("%s RTL and bench hold ID 0x%08X" % (name, value), found == [value, value],
                  ["0x%08X" % number if number is not None else None for number in found])

    # Check that each A1 patch changes exactly one line
    for patch_name in ("a1_rtl.patch", "a1_tests.patch"):
        with open(os.path.join(REPOSITORY, "eco", patch_name)) as patch:
            lines = patch.read().splitlines()
        removed = [line for line in lines if line.startswith("-") and not line.startswith("---")]
        added = [line for line in lines if line.startswith("+") and not line.startswith("+++")]
        check("eco/%s changes only the ID_VALUE line" % patch_name,
              len(removed) == len(added) == 1 and "ID_VALUE" in removed[0] and "ID_VALUE" in added[0],
              removed + added)


def apply_patch(folder, patch_name):
    with open(os.path.join(REPOSITORY, "eco", patch_name)) as patch:
        applied = subprocess.run(["patch", "-p1", "-s", "-d", folder], stdin=patch,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    check("eco/%s applies" % patch_name, applied.returncode == 0, applied.stdout)


def test_identifier_compact():
    # ID of the derivative, which has the flight function and not A1's revision
    flight = {"saturate": True, "consecutive": True}
    model = ibt.IbtModel(compact=True, **flight)
    refused = not model.write_register(ibt.ID, 0)
    check("compact derivative reads ID 0x49425410 and refuses a write",
          model.read_register(ibt.ID) == 0x4942_5410 and refused, "0x%08X" % model.read_register(ibt.ID))
    try:
        ibt.IbtModel(metal_a1=True, compact=True, **flight)
        combined = True
    except ValueError:
        combined = False
    check("compact derivative refuses metal revision A1", not combined)

    # Apply both ECOs' patches, then the derivative's, to a copy of the RTL, bench and cases
    with tempfile.TemporaryDirectory() as folder:
        for part in ("rtl", "tb", "tests"):
            shutil.copytree(os.path.join(REPOSITORY, part), os.path.join(folder, part))
        for patch_name in ("eco1_rtl.patch", "eco2_rtl.patch", "compact_rtl.patch",
                           "eco1_tests.patch", "eco2_tests.patch", "compact_tests.patch"):
            apply_patch(folder, patch_name)
        files = (os.path.join(folder, "rtl", "ibt_regs.sv"), os.path.join(folder, "tb", "ibt_tb_pkg.sv"))
        found = [identifier_of(path) for path in files]
        check("compact RTL and bench hold ID 0x%08X" % model.identifier,
              found == [model.identifier, model.identifier],
              ["0x%08X" % number if number is not None else None for number in found])

        # Replay the flight level's cases on the derivative
        cases = os.path.join(folder, "tests", "cases")
        names = sorted(name[:-len(".expect")] for name in os.listdir(cases) if name.endswith(".expect"))
        check("the flight level has the consecutive and full-scale cases",
              "consecutive" in names and "fullscale" in names, names)
        for name in names:
            stimulus = os.path.join(cases, name + ".stim")
            operations = list(map(ibt.decode_operation, ibt.read_hex_words(stimulus)))
            expected = ibt.read_hex_words(os.path.join(cases, name + ".expect"))[:-1]
            reports = ibt.run_stimulus(operations, ibt.IbtModel(compact=True, **flight))
            check("compact derivative replays flight case %s to its reports" % name, reports == expected)

    # Check that each derivative patch changes exactly one line
    for patch_name in ("compact_rtl.patch", "compact_tests.patch"):
        with open(os.path.join(REPOSITORY, "eco", patch_name)) as patch:
            lines = patch.read().splitlines()
        removed = [line for line in lines if line.startswith("-") and not line.startswith("---")]
        added = [line for line in lines if line.startswith("+") and not line.startswith("+++")]
        check("eco/%s changes only the ID_VALUE line" % patch_name,
              len(removed) == len(added) == 1 and "ID_VALUE" in removed[0] and "ID_VALUE" in added[0],
              removed + added)


def test_carried_preload_low_power():
    # A short word carried into the long image, with the option off by default
    flight = {"saturate": True, "consecutive": True}
    check("short preloads stay out of the long image by default", not ibt.IbtModel().carry_short_preload)
    for carry, expected in ((False, (0, 5)), (True, (65_534, 1005))):
        model = imaging_model(carry_short_preload=carry, **flight)
        model.preload_word(1, 1, 8 * 5 + 3, 0x0005_0000)
        model.preload_word(0, 1, 8 * 5 + 3, 0x03E8_FFFE)
        pair = (model.images[1][0][pixel(26, 5)], model.images[1][0][pixel(27, 5)])
        check("carry %s leaves long pixels %s" % (carry, expected),
              pair == expected and model.images[0][0][pixel(26, 5)] == 65_534, pair)

    # Saturate or wrap a carried sum as single increments would, and flag only a sum past 65,535
    for saturate, high in ((True, 65_535), (False, 2)):
        model = imaging_model(saturate=saturate, carry_short_preload=True)
        model.preload_word(1, 2, 256 + 8 * 20 + 6, 0x0003_0001)
        model.preload_word(0, 2, 256 + 8 * 20 + 6, 0xFFFF_FFFE)
        pair = (model.images[1][1][pixel(52, 20)], model.images[1][1][pixel(53, 20)])
        reports = model.tick(long_boundary=True)
        check("%s carried sums end at %s with the long full_scale" % ("saturating" if saturate else "wrapping",
                                                                       (65_535, high)),
              pair == (65_535, high) and report_fields(reports, 1, 1)["full_scale"] == 1
              and report_fields(reports, 0, 1)["full_scale"] == 0, (pair, reports))
    model = imaging_model(carry_short_preload=True, **flight)
    model.preload_word(0, 0, 8 * 2, 0xFFFF_FFFF)
    reports = model.tick(long_boundary=True)
    check("a carried sum of exactly 65,535 sets no full_scale",
          [ibt.decode_report(word)["full_scale"] for word in reports] == [0, 0, 0, 0]
          and report_fields(reports, 1, 0)["peak"] == 65_535, reports)

    # Released cases: the vector cases are unchanged, the locked full-scale case is not
    released = [build() for build in gen_cases.CASES]
    released += [gen_eco_cases.case_fullscale(1), gen_eco_cases.case_consecutive(2)]
    for case, purpose in released:
        name = case.name
        operations = [ibt.decode_operation(int(line, 16)) for line in case.lines]
        same = (ibt.run_stimulus(operations, ibt.IbtModel(carry_short_preload=True, **flight))
                == ibt.run_stimulus(operations, ibt.IbtModel(**flight)))
        check("carried preloads %s the reports of case %s" % ("keep" if name != "fullscale" else "change", name),
              same == (name != "fullscale"))

    # Generate the derivative's case, and replay it with and without the option
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "cases")
        generated = subprocess.run([sys.executable, os.path.join(MODEL, "gen_low_power_cases.py"), "--output", output],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        check("gen_low_power_cases.py runs", generated.returncode == 0, generated.stdout)
        names = sorted(os.listdir(output)) if os.path.isdir(output) else []
        check("the derivative's generator writes fullscale_lp only",
              names == ["fullscale_lp.expect", "fullscale_lp.stim"], names)
        if names:
            with open(os.path.join(output, "fullscale_lp.stim")) as file:
                lines = file.read().splitlines()
            header = [line for line in lines if line.startswith("//")]
            check("fullscale_lp.stim has one header line naming its generator",
                  len(header) == 1 and "model/gen_low_power_cases.py" in header[0] and lines[0] == header[0], header)
            operations = list(map(ibt.decode_operation,
                                  ibt.read_hex_words(os.path.join(output, "fullscale_lp.stim"))))
            expected = ibt.read_hex_words(os.path.join(output, "fullscale_lp.expect"))[:-1]
            own = ibt.run_stimulus(operations, ibt.IbtModel(carry_short_preload=True, **flight))
            other = ibt.run_stimulus(operations, ibt.IbtModel(**flight))
            check("fullscale_lp replays to its reports, and not without carried preloads",
                  own == expected and other != expected)

        # Apply the bench patches in the derivative's order to a copy of the bench and cases
        patched = os.path.join(folder, "patched")
        for part in ("tb", "tests"):
            shutil.copytree(os.path.join(REPOSITORY, part), os.path.join(patched, part))
        for patch_name in ("eco1_tests.patch", "eco2_tests.patch", "low_power_tests.patch",
                           "low_power_fullscale.patch"):
            if patch_name != "low_power_tests.patch" or os.path.exists(os.path.join(REPOSITORY, "eco", patch_name)):
                apply_patch(patched, patch_name)
        with open(os.path.join(patched, "tb", "ibt_tb_tests.sv")) as file:
            check("the patched bench runs case fullscale_lp", 'run_vector_case("fullscale_lp")' in file.read())


def flight_b(**options):
    return ibt.IbtModel(saturate=True, consecutive=True, revision_b=True, **options)


def test_memory_test_registers_b():
    # ID and the two registers of revision B, which the released levels leave undefined
    model = flight_b()
    check("revision B reads ID 0x49425403 and MEMTEST_STATUS 0 after reset",
          model.read_register(ibt.ID) == 0x4942_5403 and model.read_register(ibt.MEMTEST_STATUS) == 0)
    for options in ({"metal_a1": True}, {"compact": True}, {"saturate": False}):
        arguments = dict({"saturate": True, "consecutive": True, "revision_b": True}, **options)
        try:
            ibt.IbtModel(**arguments)
            refused = False
        except ValueError:
            refused = True
        check("revision B refuses %s" % options, refused)
    released = ibt.IbtModel(saturate=True, consecutive=True)
    check("the flight database refuses a write to MEMTEST_COMMAND, an undefined address",
          not released.write_register(ibt.MEMTEST_COMMAND, 1) and not released.memory_test_running)

    # Refusals: other values of bits 1:0, IMAGING set, a test busy
    for value in (0, 2, 3, 0xFFFF_FFFC):
        check("MEMTEST_COMMAND 0x%X is refused" % value, not model.write_register(ibt.MEMTEST_COMMAND, value))
    model.write_register(CONTROL, 0x01)
    check("MEMTEST_COMMAND is refused with IMAGING set", not model.write_register(ibt.MEMTEST_COMMAND, 1))
    model.write_register(CONTROL, 0x00)
    check("MEMTEST_COMMAND 0xFFFFFFFD starts a test, bits 31:2 ignored",
          model.write_register(ibt.MEMTEST_COMMAND, 0xFFFF_FFFD)
          and model.read_register(ibt.MEMTEST_STATUS) == ibt.MEMTEST_BUSY and model.memory_test_running)
    check("a second MEMTEST_COMMAND and a MASK_COMMAND are refused during the test",
          not model.write_register(ibt.MEMTEST_COMMAND, 1) and not model.write_mask_row(3, 0x1234))
    check("MEMTEST_COMMAND reads zero", model.read_register(ibt.MEMTEST_COMMAND) == 0)
    model.end_memory_test()
    status = model.read_register(ibt.MEMTEST_STATUS)
    check("the test ends DONE and PASS with FAIL 0 and CYCLES 18441",
          status == ibt.MEMTEST_DONE | ibt.MEMTEST_PASS | 18_441 << 16, "0x%08X" % status)
    check("a test after a test is accepted and clears the result at once",
          model.write_register(ibt.MEMTEST_COMMAND, 1) and model.read_register(ibt.MEMTEST_STATUS) == 1)
    model.end_memory_test()


def test_memory_test_outcome_b():
    # The test erases images, counts and full-scale flags, and leaves the mask at zero
    model = flight_b()
    rng = random.Random(5)
    for row in range(ibt.MASK_WORDS):
        model.write_mask_row(row, rng.getrandbits(64))
    model.write_register(CONTROL, 0x01)
    model.preload_word(0, 1, 8 * 5 + 3, 0xFFFF_FFFF)
    for count in range(6):
        model.event(ibt.encode_event(rng.randrange(64), rng.randrange(32), 26 + 8 * count, 0))
    before = (model.discarded, model.idle_dropped, model.boundaries)
    model.write_register(CONTROL, 0x00)
    check("a test is accepted with imaging stopped", model.memory_test())
    check("the test clears the counts, the full-scale flags and the images, and zeroes the mask",
          model.counts == [[0, 0], [0, 0]] and model.full_scale == [[False, False], [False, False]]
          and not any(any(any(image) for image in interval) for interval in model.images)
          and model.mask == [0] * ibt.MASK_WORDS)
    check("the test keeps DISCARDED, IDLE_DROPPED and BOUNDARIES",
          (model.discarded, model.idle_dropped, model.boundaries) == before)

    # Events during the test are dropped even with IMAGING set meanwhile, and a tick gets blank reports
    model.write_register(CONTROL, 0x31)
    model.triggers[0].window.extend([0] * ibt.WINDOW)
    model.write_register(CONTROL, 0x30)
    model.write_register(ibt.MEMTEST_COMMAND, 1)
    model.write_register(CONTROL, 0x31)
    idle = model.idle_dropped
    bands = [model.event(ibt.encode_event(column, 3, 100 + 40 * column, 0)) for column in range(60)]
    check("events during the test are dropped as IDLE_DROPPED with IMAGING set",
          bands == [None] * 60 and model.idle_dropped == idle + 60)
    reports = model.tick(long_boundary=True)
    blank = [ibt.report_word(interval, band, False, ibt.ScanResult(0, False, 0, 0, 0), False, 0)
             for band in range(2) for interval in range(2)]
    check("a long tick during the test gives four blank reports", reports == blank, reports)

    # The bins that span the test are neither compared nor inserted, and the next whole bin is
    model.end_memory_test()
    model.event(ibt.encode_event(4, 4, 100, 0))
    reports = model.tick()
    check("imaging resumes at the end of the test, in a bin that is not compared or inserted",
          ibt.decode_report(reports[0])["events"] == 1 and list(model.triggers[0].window) == [0] * ibt.WINDOW)
    for count in range(2):
        model.event(ibt.encode_event(4, 4, 100, 0))
    model.tick()
    check("the next whole bin is compared over the kept window and inserted",
          model.triggers[0].window[-1] == 2 and model.triggers[0].last_exceeded)

    # DR-29: 5,120 events before the test and 5,120 after, p = 0.5 and k = 5
    model = flight_b()
    model.write_register(CONTROL, 0x01)
    model.counts[1][0] = 5_120
    model.write_register(CONTROL, 0x00)
    model.memory_test()
    model.write_register(CONTROL, 0x01)
    model.counts[1][0] += 5_120
    t16 = ibt.threshold(model.counts[1][0], 0x8000, 0x50)
    check("DR-29: the long threshold after the test counts 5,120 events, T = %d" % (t16 >> 16),
          model.counts[1][0] == 5_120 and t16 >> 16 == 2_738 and ibt.threshold(10_240, 0x8000, 0x50) >> 16 == 5_372)


def test_flight_b_cases():
    import gen_flight_b_cases

    # Revision B without a test replays every released flight case to the same reports
    names = ("basic", "window", "significance", "rate")
    for name in names:
        operations = list(map(ibt.decode_operation, ibt.read_hex_words(os.path.join(CASES, name + ".stim"))))
        same = (ibt.run_stimulus(operations, flight_b())
                == ibt.run_stimulus(operations, ibt.IbtModel(saturate=True, consecutive=True)))
        check("revision B replays case %s as the flight database" % name, same)

    # Generate the memtest case, and replay it with and without the counts cleared by the test
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "cases")
        generated = subprocess.run([sys.executable, os.path.join(MODEL, "gen_flight_b_cases.py"), "--output", output],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        check("gen_flight_b_cases.py runs", generated.returncode == 0, generated.stdout)
        names = sorted(os.listdir(output)) if os.path.isdir(output) else []
        check("the generator writes the memtest and fullscale_memtest cases",
              names == ["fullscale_memtest.expect", "fullscale_memtest.stim", "memtest.expect", "memtest.stim"],
              names)
        if not names:
            return
        stimulus = os.path.join(output, "memtest.stim")
        operations = list(map(ibt.decode_operation, ibt.read_hex_words(stimulus)))
        expected = ibt.read_hex_words(os.path.join(output, "memtest.expect"))[:-1]
        kept = gen_flight_b_cases.KeptCountsModel(saturate=True, consecutive=True, revision_b=True)
        check("memtest replays to its reports, and not with the counts kept over the test",
              ibt.run_stimulus(operations, flight_b()) == expected and ibt.run_stimulus(operations, kept) != expected)
        check("memtest holds one memory test",
              [operation[0] for operation in operations].count(ibt.OP_MEMORY_TEST) == 1)
        try:
            ibt.run_stimulus(operations, ibt.IbtModel(saturate=True, consecutive=True))
            replayed = True
        except ValueError:
            replayed = False
        check("the flight database's model refuses the memtest case", not replayed)

        # Replay fullscale_memtest with and without the full-scale flags cleared by the test
        operations = list(map(ibt.decode_operation,
                              ibt.read_hex_words(os.path.join(output, "fullscale_memtest.stim"))))
        expected = ibt.read_hex_words(os.path.join(output, "fullscale_memtest.expect"))[:-1]
        kept = gen_flight_b_cases.KeptFlagsModel(saturate=True, consecutive=True, revision_b=True)
        check("fullscale_memtest replays to its reports, and not with the full-scale flags kept over the test",
              ibt.run_stimulus(operations, flight_b()) == expected and ibt.run_stimulus(operations, kept) != expected)
        test = [operation[0] for operation in operations].index(ibt.OP_MEMORY_TEST)
        model = flight_b()
        ibt.run_stimulus(operations[:test], model)
        check("fullscale_memtest holds one memory test, started with all four full-scale flags set",
              [operation[0] for operation in operations].count(ibt.OP_MEMORY_TEST) == 1
              and model.full_scale == [[True, True], [True, True]], model.full_scale)
        flags = [ibt.decode_report(word)["full_scale"] for word in expected]
        check("fullscale_memtest reports full scale in all four images before the test and in none after it",
              flags[:4] == [1] * 4 and flags[4:] == [0] * (len(flags) - 4), flags)

        # Apply the bench patches in revision B's order, and compare the patched case with the generated one
        patch = os.path.join(REPOSITORY, "eco", "flight_b_tests.patch")
        if not os.path.exists(patch):
            check("eco/flight_b_tests.patch exists", False)
            return
        patched = os.path.join(folder, "patched")
        for part in ("tb", "tests"):
            shutil.copytree(os.path.join(REPOSITORY, part), os.path.join(patched, part))
        for patch_name in ("eco1_tests.patch", "eco2_tests.patch", "flight_b_tests.patch"):
            apply_patch(patched, patch_name)
        _, mismatch, errors = filecmp.cmpfiles(output, os.path.join(patched, "tests", "cases"), names, shallow=False)
        check("the patched bench's memtest and fullscale_memtest cases equal the generated ones",
              not mismatch and not errors, mismatch + errors)
        with open(os.path.join(patched, "tb", "vector_cases.txt")) as file:
            check("the patched bench replays memtest among its vector cases", "memtest" in file.read().split())
        with open(os.path.join(patched, "tb", "ibt_tb_tests.sv")) as file:
            check("the patched bench runs case fullscale_memtest",
                  'run_vector_case("fullscale_memtest")' in file.read())
        found = identifier_of(os.path.join(patched, "tb", "ibt_tb_pkg.sv"))
        check("the patched bench holds ID 0x49425403", found == 0x4942_5403, found)


def single_port(**options):
    return ibt.IbtModel(saturate=True, consecutive=True, revision_b=True, single_port=True, **options)


# Faults of the single-port derivative's two fault runs, as the testbench forces them: macro 2 * lane + odd
# for lanes S0 to S3 and L0 to L3, macro 16 for the mask macro, words in the macro's own addresses
SINGLE_PORT_FAULTS = (
    {0: [("stuck_at_0", 18, 5, 0)], 3: [("word_neighbours", 75, 10, 0)], 4: [("alias", 38, 0, 166)],
     7: [("set_below", 200, 3, 0)], 8: [("bit_neighbour", 100, 12, 0)], 11: [("write_driver", 0, 7, 1)],
     12: [("stuck_at_1", 150, 30, 0)], 15: [("write_recovery", 0, 9, 0)], 16: [("word_neighbours", 41, 44, 0)]},
    {1: [("stuck_at_1", 2, 0, 0)], 2: [("word_neighbours", 130, 21, 0)], 5: [("clear_below", 205, 5, 0)],
     6: [("write_driver", 0, 22, 0)], 9: [("alias", 200, 0, 201)], 10: [("bit_one_neighbour", 201, 29, 0)],
     13: [("stuck_at_0", 255, 31, 0)], 14: [("set_below", 1, 0, 0)]})
SINGLE_PORT_FAIL = (0x1_9999, 0x0_6666)

# Memory tests of other runs with one fault of a kind in every macro, as (kind, words, bits) by macro: bits
# that read as the bit above them in the ticks-during-test run, stuck-at-1 bits in the commands-during-test
# run and stuck-at-0 bits in the ring-resets-during-test run
SINGLE_PORT_EVERY_MACRO = (
    ("bit_neighbour", (12, 77, 140, 203, 26, 91, 154, 217, 33, 98, 161, 224, 47, 110, 175, 238, 22),
     (2, 9, 16, 23, 30, 5, 12, 19, 27, 6, 13, 20, 25, 0, 17, 28, 40)),
    ("stuck_at_1", (5, 66, 131, 200, 17, 82, 149, 250, 40, 101, 170, 233, 60, 121, 188, 245, 57),
     (2, 3, 6, 9, 10, 13, 14, 17, 21, 18, 25, 22, 31, 26, 29, 28, 13)),
    ("stuck_at_0", (250, 190, 120, 61, 3, 140, 77, 210, 25, 160, 95, 230, 45, 175, 110, 255, 6),
     (0, 1, 4, 7, 8, 11, 12, 15, 19, 16, 23, 20, 27, 24, 29, 30, 62)))


def test_memory_test_single_port():
    # Registers: ID, MEMTEST_FAIL at 0x16 read-only and zero after reset
    model = single_port()
    check("the single-port derivative reads ID 0x49425430 and MEMTEST_FAIL 0 after reset",
          model.read_register(ibt.ID) == 0x4942_5430 and model.read_register(ibt.MEMTEST_FAIL) == 0)
    check("a write to MEMTEST_FAIL is refused", not model.write_register(ibt.MEMTEST_FAIL, 0x1FFFF))
    try:
        ibt.IbtModel(saturate=True, consecutive=True, single_port=True)
        refused = False
    except ValueError:
        refused = True
    check("the single-port derivative without revision B's function is refused", refused)

    # Length: M0 followed by four idle cycles instead of revision B's three
    check("the test takes 18,443 cycles, and revision B's schedule gives its 18,441",
          ibt.memory_test_cycles(single_port=True) == 18_443
          and ibt.memory_test_cycles(single_port=False) == ibt.MEMORY_TEST_CYCLES == 18_441)

    # Fault-free memories: the test passes and leaves every word of the 17 macros zero
    check("MEMTEST_COMMAND starts a test", model.write_register(ibt.MEMTEST_COMMAND, 1) and model.memory_test_running)
    model.end_memory_test()
    status = model.read_register(ibt.MEMTEST_STATUS)
    check("a fault-free test ends DONE and PASS with FAIL 0 and CYCLES 18443",
          status == ibt.MEMTEST_DONE | ibt.MEMTEST_PASS | 18_443 << 16 and model.read_register(ibt.MEMTEST_FAIL) == 0,
          "0x%08X" % status)
    check("a fault-free test leaves all 17 macros zero",
          len(model.macros) == 17 and all(word == 0 for macro in model.macros for word in macro.contents))
    check("a test after a test clears MEMTEST_FAIL at once",
          model.write_register(ibt.MEMTEST_COMMAND, 1) and model.read_register(ibt.MEMTEST_FAIL) == 0)
    model.end_memory_test()

    # The bench's two fault runs, over disjoint macros, with the two macros of every lane in different runs
    check("the two fault runs take disjoint macros, and each lane's macros in different runs",
          not set(SINGLE_PORT_FAULTS[0]) & set(SINGLE_PORT_FAULTS[1])
          and all((2 * lane in SINGLE_PORT_FAULTS[0]) != (2 * lane + 1 in SINGLE_PORT_FAULTS[0]) for lane in range(8))
          and set(SINGLE_PORT_FAULTS[0]) | set(SINGLE_PORT_FAULTS[1]) == set(range(17)))
    for run, faults in enumerate(SINGLE_PORT_FAULTS):
        model = single_port()
        model.macro_faults = faults
        model.write_register(ibt.MEMTEST_COMMAND, 1)
        model.end_memory_test()
        fail = model.read_register(ibt.MEMTEST_FAIL)
        status = model.read_register(ibt.MEMTEST_STATUS)
        check("fault run %d sets MEMTEST_FAIL 0x%05X" % (run + 1, SINGLE_PORT_FAIL[run]),
              fail == SINGLE_PORT_FAIL[run], "0x%05X" % fail)
        check("fault run %d sets the lane bits of MEMTEST_STATUS.FAIL and clears PASS" % (run + 1),
              status == ibt.MEMTEST_DONE | ibt.lane_fail_bits(fail) << 7 | 18_443 << 16
              and ibt.lane_fail_bits(fail) == (0x1FF if run == 0 else 0xFF), "0x%08X" % status)
        for macro, macro_faults in faults.items():
            alone, _ = ibt.run_memory_test({macro: macro_faults})
            check("fault %s in macro %d sets its own bit alone" % (macro_faults[0][0], macro), alone == 1 << macro,
                  "0x%05X" % alone)

    # The neighbour-word faults need the checkerboard on the macro's own word parity (review DR-35), and
    # the faults in the word below need a down element
    for run, faults in enumerate(SINGLE_PORT_FAULTS):
        for macro, macro_faults in faults.items():
            kind = macro_faults[0][0]
            if macro < 16 and kind == "word_neighbours":
                escaped, _ = ibt.run_memory_test({macro: macro_faults}, checkerboard_bit=0)
                check("neighbour-word fault in macro %d escapes a checkerboard inverted on bit 0 of the lane word"
                      % macro, escaped == 0)
            if kind in ("set_below", "clear_below"):
                escaped, _ = ibt.run_memory_test({macro: macro_faults}, all_up=True)
                check("%s fault in macro %d escapes when every element runs up" % (kind, macro), escaped == 0)

    # One fault in every macro sets all 17 bits, each fault its own bit alone
    for kind, words, bits in SINGLE_PORT_EVERY_MACRO:
        faults = {macro: [(kind, words[macro], bits[macro], 0)] for macro in range(ibt.MEMTEST_MACROS)}
        fail, _ = ibt.run_memory_test(faults)
        check("%s in every macro sets MEMTEST_FAIL 0x1FFFF" % kind, fail == 0x1_FFFF, "0x%05X" % fail)
        for macro in range(ibt.MEMTEST_MACROS):
            alone, _ = ibt.run_memory_test({macro: faults[macro]})
            check("%s in macro %d sets its own bit alone" % (kind, macro), alone == 1 << macro, "0x%05X" % alone)

    # Each lane holds a bit reading as its upper neighbour at a word of each value of lane address bit 1,
    # and each escapes when the words of its value keep a solid background in the checkerboard pass
    kind, words, bits = SINGLE_PORT_EVERY_MACRO[0]
    check("every lane has a bit-neighbour fault at words of both values of lane address bit 1",
          all({words[2 * lane] & 1, words[2 * lane + 1] & 1} == {0, 1} for lane in range(8)))
    for macro in range(ibt.BANK_MACROS):
        fault = {macro: [(kind, words[macro], bits[macro], 0)]}
        found = [ibt.run_memory_test(fault, solid_where=value)[0] for value in (0, 1)]
        check("bit-neighbour fault in macro %d escapes only where its words lose the checkerboard" % macro,
              found[words[macro] & 1] == 0 and found[1 - (words[macro] & 1)] == 1 << macro)

    # The stuck bits of a polarity sit at 16 different positions, an even and an odd one in every lane
    for kind, words, bits in SINGLE_PORT_EVERY_MACRO[1:]:
        check("%s bits at 16 positions, an even and an odd one in every lane" % kind,
              len(set(bits[:16])) == 16 and all({bits[2 * lane] % 2, bits[2 * lane + 1] % 2} == {0, 1}
                                                for lane in range(8)))

    # Revision B's cases replay on the derivative's model as on revision B's
    names = ("basic", "window", "significance", "rate")
    for name in names:
        operations = list(map(ibt.decode_operation, ibt.read_hex_words(os.path.join(CASES, name + ".stim"))))
        check("the single-port derivative replays case %s as revision B" % name,
              ibt.run_stimulus(operations, single_port()) == ibt.run_stimulus(operations, flight_b()))
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "cases")
        subprocess.run([sys.executable, os.path.join(MODEL, "gen_flight_b_cases.py"), "--output", output],
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        stimulus = os.path.join(output, "memtest.stim")
        if not os.path.exists(stimulus):
            check("gen_flight_b_cases.py writes the memtest case", False)
            return
        operations = list(map(ibt.decode_operation, ibt.read_hex_words(stimulus)))
        expected = ibt.read_hex_words(os.path.join(output, "memtest.expect"))[:-1]
        check("the single-port derivative replays revision B's memtest case to its reports",
              ibt.run_stimulus(operations, single_port()) == expected)


def test_cases_reproducible():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--output", folder],
                       check=True, stdout=subprocess.DEVNULL)
        names = sorted(os.listdir(folder))
        committed = sorted(name for name in os.listdir(CASES) if name.endswith((".stim", ".expect")))
        check("generator writes the committed file set", names == committed, (names, committed))
        _, mismatch, errors = filecmp.cmpfiles(folder, CASES, names, shallow=False)
        check("regenerated cases equal the committed ones", not mismatch and not errors,
              mismatch + errors)


TESTS = (test_threshold_dr8, test_quiet_band_dr8, test_overflow_dr2, test_pause_dr1,
         test_rate_arithmetic, test_consecutive_eco2, test_sustained_rate, test_tie_rule,
         test_report_word, test_sweep_geometry, test_energy_window, test_full_scale_eco1,
         test_cases_replay, test_case_sensitivity, test_eco_cases, test_identifier_a1,
         test_identifier_compact, test_carried_preload_low_power, test_memory_test_registers_b,
         test_memory_test_outcome_b, test_flight_b_cases, test_memory_test_single_port, test_cases_reproducible)


def main():
    global failed
    for test in TESTS:
        print(test.__name__)
        try:
            test()
        except Exception:
            failed += 1
            print("  FAIL %s raised" % test.__name__)
            traceback.print_exc(file=sys.stdout)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
