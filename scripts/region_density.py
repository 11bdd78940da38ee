#!/usr/bin/env python3
# Placement density by floorplan region

import argparse
import json
import re
import sys
from collections import defaultdict

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def fail(message):
    print(f"region density: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    units = None
    die = None
    core_rows = []
    cells = []
    in_components = False
    pending = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                core_rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
                break
            elif in_components:
                text = line.strip()
                if text.startswith("- "):
                    pending = text
                elif pending is not None:
                    pending += " " + text
                if pending is not None and pending.endswith(";"):
                    words = pending.split()
                    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", pending)
                    if not match:
                        fail(f"component without a place: {words[1]}")
                    cells.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
                    pending = None
    if units is None or die is None or not cells:
        fail(f"{path} has no units, die area or components")
    return units, die, core_rows, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", nargs=2, type=float, default=[10.0, 5.0])
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, rows, cells = read_def(args.def_path)
    if not rows:
        fail("no rows in the DEF")

    # Core from the rows
    row_height = None
    core = [min(row[0] for row in rows), min(row[1] for row in rows), 0, 0]
    for name, master, x, y, orient in cells:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    core[2] = max(row[0] + row[2] for row in rows)
    row_height = int(3.78 * units)
    core[3] = max(row[1] for row in rows) + row_height
    to_um = 1.0 / units

    # Find the banks and the mask macro
    banks = {"west": [], "east": []}
    macros = []
    centre_x = (core[0] + core[2]) / 2
    for name, master, x, y, orient in cells:
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            box = (x, y, x + round(width * units), y + round(height * units))
            macros.append(box)
            if master == BANK:
                banks["west" if box[2] < centre_x else "east"].append(box)
    for side in banks:
        if len(banks[side]) != 4:
            fail(f"the {side} column holds {len(banks[side])} banks, not 4")
        banks[side].sort(key=lambda box: box[1])
    halo_x = round(args.halo[0] * units)
    halo_y = round(args.halo[1] * units)
    stack_bottom = banks["west"][0][1] - halo_y
    stack_top = banks["west"][-1][3] + halo_y
    west_left = min(box[0] for box in banks["west"])
    west_right = max(box[2] for box in banks["west"])
    east_left = min(box[0] for box in banks["east"])
    east_right = max(box[2] for box in banks["east"])
    spine_left = west_right + halo_x
    spine_right = east_left - halo_x

    # Name the regions as the spare step does, with the bank channels apart
    regions = {
        "south": (core[0], core[1], core[2], stack_bottom),
        "ring": (core[0], stack_top, spine_left, core[3]),
        "mask_unit": (spine_left, stack_top, spine_right, core[3]),
        "rate_trigger": (spine_right, stack_top, core[2], core[3]),
        "west": (core[0], stack_bottom, west_left - halo_x, stack_top),
        "east": (east_right + halo_x, stack_bottom, core[2], stack_top),
        "spine": (spine_left, stack_bottom, spine_right, stack_top),
    }
    for side, (left, right) in (("west", (west_left, west_right)), ("east", (east_left, east_right))):
        column = banks[side]
        for label, lower, upper in (("B", 0, 1), ("A", 2, 3)):
            regions[f"channel_{label}_{side}"] = (left - halo_x, column[lower][3], right + halo_x, column[upper][1])

    def overlap(a, b):
        width = min(a[2], b[2]) - max(a[0], b[0])
        height = min(a[3], b[3]) - max(a[1], b[1])
        return max(0, width) * max(0, height)

    # Sum the cell area whose centre falls in each region, fill cells aside
    area = defaultdict(float)
    count = defaultdict(int)
    unplaced = 0
    for name, master, x, y, orient in cells:
        if master.startswith("RM_IHPSG13") or "fill" in master:
            continue
        width, height = sizes[master]
        cx = x + width * units / 2
        cy = y + height * units / 2
        for region, box in regions.items():
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                area[region] += width * height
                count[region] += 1
                break
        else:
            unplaced += 1
            area["other"] += width * height
            count["other"] += 1

    # Report free area and density per region
    report = {}
    print(f"{'region':<16} {'area um2':>11} {'free um2':>11} {'cells':>7} {'cell um2':>10} {'density':>8}")
    for region, box in regions.items():
        total = (box[2] - box[0]) * (box[3] - box[1]) * to_um * to_um
        blocked = sum(overlap(box, (m[0] - halo_x, m[1] - halo_y, m[2] + halo_x, m[3] + halo_y)) for m in macros)
        free = total - blocked * to_um * to_um
        density = area[region] / free if free > 0 else 0.0
        report[region] = {"area_um2": round(total), "free_um2": round(free), "cells": count[region],
                          "cell_area_um2": round(area[region]), "density": round(density, 4)}
        print(f"{region:<16} {total:11.0f} {free:11.0f} {count[region]:7d} {area[region]:10.0f} {100 * density:7.1f}%")
    if unplaced:
        print(f"{'other':<16} {'':>11} {'':>11} {count['other']:7d} {area['other']:10.0f}")
        report["other"] = {"cells": count["other"], "cell_area_um2": round(area["other"])}
    core_um = ((core[2] - core[0]) * to_um, (core[3] - core[1]) * to_um)
    die_um = ((die[2] - die[0]) * to_um, (die[3] - die[1]) * to_um)
    print(f"core {core_um[0]:.2f} x {core_um[1]:.2f} um, die {die_um[0]:.2f} x {die_um[1]:.2f} um "
          f"({die_um[0] * die_um[1]:.0f} um2)")
    report["core_um"] = core_um
    report["die_um"] = die_um
    if args.json:
        with open(args.json, "w") as out:
            json.dump(report, out, indent=1)


if __name__ == "__main__":
    main()
