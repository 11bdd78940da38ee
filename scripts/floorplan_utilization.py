#!/usr/bin/env python3
# Utilization at the floorplan

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGET_PCT = 46.0
TOLERANCE_PCT = 1.0


def read_areas(database):
    environment = dict(os.environ, LAYOUT_DB=str(database))
    result = subprocess.run([str(ROOT / "tools" / "layout.sh"), str(ROOT / "scripts" / "floorplan_areas.tcl")],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    areas = {}
    for line in result.stdout.splitlines():
        if line.startswith("area: "):
            words = line.split()
            areas[words[1]] = [float(word) for word in words[2:]]
    if result.returncode != 0 or len(areas) != 4:
        print(result.stdout[-2000:])
        return None
    return areas


def outline(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    return width, height, width * height, width / height if height else 0.0


def main():
    parser = argparse.ArgumentParser(description="Measure utilization at the floorplan and the die and core outlines.")
    parser.add_argument("--results", required=True, help="layout flow results folder")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="the level's starting utilization in percent")
    args = parser.parse_args()
    results = Path(args.results)
    faults = []

    # Take the cells as the floorplan received them, before scan, tree and repair
    print(f"Reading the netlist database {results / '1_synth.odb'}")
    netlist = read_areas(results / "1_synth.odb")
    print(f"Reading the floorplan database {results / '2_1_floorplan.odb'}")
    floorplan = read_areas(results / "2_1_floorplan.odb")
    if netlist is None or floorplan is None:
        print("Utilization at the floorplan: FAIL (a database could not be read)")
        return 1

    # Print the outlines
    print(f"{'outline':8} {'width um':>9} {'height um':>10} {'area um2':>12} {'aspect':>7}")
    for name in ("die", "core"):
        width, height, area, aspect = outline(floorplan[name])
        print(f"{name:8} {width:9.2f} {height:10.2f} {area:12.0f} {aspect:7.3f}")
    core_area = outline(floorplan["core"])[2]
    if core_area <= 0:
        faults.append("the floorplan has no core area")
        core_area = float("nan")

    # Compare the synthesized cells and macros with the core
    cells, cell_area = netlist["cells"]
    macros, macro_area = netlist["macros"]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"cells before scan and repair: {cells:.0f} cells, {cell_area:.0f} um2")
    print(f"macros: {macros:.0f}, {macro_area:.0f} um2")
    print(f"utilization at the floorplan: {utilization:.2f}% (target {args.target:.1f}% +/- {TOLERANCE_PCT:.0f})")
    swapped_cells, swapped_area = floorplan["cells"]
    swapped = 100.0 * (swapped_area + floorplan["macros"][1]) / core_area
    print(f"after the scan swap and the floorplan's tie and repair steps: {swapped_cells:.0f} cells, {swapped_area:.0f} um2, "
          f"{swapped:.2f}%")
    if floorplan["macros"][1] != macro_area:
        faults.append("the floorplan's macros differ from the netlist's")
    if not abs(utilization - args.target) <= TOLERANCE_PCT:
        faults.append(f"utilization {utilization:.2f}% is off the {args.target:.1f}% target")

    for fault in faults:
        print(f"  FAIL: {fault}")
    if faults:
        print(f"Utilization at the floorplan: FAIL ({len(faults)} faults)")
        return 1
    print("Utilization at the floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
