#!/usr/bin/env python3
# Top metal layers of the final GDS

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
FORBIDDEN = "TopMetal2"
INSIDE_DIE = ["Metal5", "TopMetal1"]


def read_layer_numbers(path):
    numbers = defaultdict(set)
    for line in open(path):
        words = line.split()
        if len(words) < 4 or line.startswith("#") or not words[-2].isdigit():
            continue
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        numbers[name].add(int(words[-2]))
    return numbers


def read_die(path):
    text = open(path).read(1_000_000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    return [float(value) / units for value in corners]


def shapes_outside(layout, cell, layer, die, limit=5):
    found = []
    iterator = cell.begin_shapes_rec(layer)
    while not iterator.at_end() and len(found) < limit:
        box = iterator.shape().dbbox().transformed(iterator.dtrans())
        if not box.inside(die):
            found.append((iterator.cell().name, box))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the top metal layers of a GDS against the die.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die")
    parser.add_argument("--top", default="hortensia_ibt")
    args = parser.parse_args()
    faults = []
    for path in (args.gds, args.def_file):
        if not Path(path).exists():
            print(f"Top metal layers: FAIL (no file {path})")
            return 1

    # Take the layer numbers from the kit's map
    numbers = read_layer_numbers(LAYER_MAP)
    for name in [FORBIDDEN] + INSIDE_DIE:
        if not numbers.get(name):
            print(f"Top metal layers: FAIL ({name} is not in {LAYER_MAP})")
            return 1
        print(f"{name}: GDS layer {', '.join(str(number) for number in sorted(numbers[name]))} in {LAYER_MAP.name}")

    # Read the layout and its die
    print(f"Reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"Top metal layers: FAIL (no cell {args.top} in {args.gds})")
        return 1
    die = kdb.DBox(*read_die(args.def_file))
    print(f"die from {args.def_file}: {die}")

    # Look for any shape on the forbidden layer, in every cell and datatype
    forbidden_layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers[FORBIDDEN]:
            continue
        forbidden_layers += 1
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        print(f"{FORBIDDEN} {info.layer}/{info.datatype}: {count} shapes")
        if count:
            faults.append(f"{count} shapes on {FORBIDDEN} ({info.layer}/{info.datatype})")
    if forbidden_layers == 0:
        print(f"{FORBIDDEN}: no layer in the GDS, so no shape")

    # Hold the bounding box of each grid layer to the die
    for name in INSIDE_DIE:
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers[name]]
        if not indexes:
            faults.append(f"no shape on {name}")
        for index in indexes:
            info = layout.get_info(index)
            extent = top.dbbox(index)
            if extent.empty():
                continue
            state = "inside the die" if extent.inside(die) else "OUTSIDE the die"
            print(f"{name} {info.layer}/{info.datatype}: shapes span {extent}, {state}")
            if not extent.inside(die):
                for cell_name, box in shapes_outside(layout, top, index, die):
                    print(f"    {box} in {cell_name}")
                faults.append(f"shapes on {name} ({info.layer}/{info.datatype}) reach outside the die")

    for fault in faults:
        print(f"  FAIL: {fault}")
    if faults:
        print(f"Top metal layers: FAIL ({len(faults)} faults)")
        return 1
    print("Top metal layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
