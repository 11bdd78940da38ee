#!/usr/bin/env python3
# Clock tree insertion delay and skew

import argparse
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MAX_INSERTION_NS = 2.7
MAX_SKEW_NS = 0.6
MACRO_CLOCK_PINS = 17
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]


def measure(mode, corner, libraries, spef, args, work):
    arrivals = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ, LIB_FILES=libraries, LAYOUT_DB=args.db, MODE_SDC=f"constraints/{mode}.sdc",
                       SPEF=spef, RCX_RULES=args.rcx_rules, ARRIVALS=str(arrivals))
    with open(log, "w") as output:
        result = subprocess.run([str(ROOT / "tools" / "layout.sh"), str(ROOT / "scripts" / "clock_arrivals.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not arrivals.exists():
        return None, None, [], {}, {}
    misfits = [line.strip() for line in open(log) if "WARNING" in line and ("spef" in line or "parasitics" in line)]
    sinks = defaultdict(dict)
    captures = defaultdict(list)
    parents = {}
    arrivals_at = {}
    for line in open(arrivals):
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink":
            _, pin, master, clocks, arrival, wire = words
            sinks[clocks][pin] = (master, float(arrival))
            if float(wire) <= 0.0:
                misfits.append(f"no wire capacitance on the net of {pin}")
        elif words[0] == "edge":
            parents[words[1]] = words[2]
        elif words[0] == "node":
            _, name, above, arrival = words
            parents[name] = above
            arrivals_at[name] = float(arrival)
        elif words[0] == "capture":
            _, read_clock, _, arrival = words
            captures[read_clock].append(float(arrival))
    return sinks, captures, misfits, parents, arrivals_at


def derated_skew(pins, parents, arrivals_at):
    """Largest late-minus-early arrival between two sinks, common path pessimism removed"""
    children = defaultdict(list)
    for pin in pins:
        children[parents.get(pin, "")].append(pin)
    # Collect every driver above the sinks
    above = set()
    for pin in pins:
        node = parents.get(pin, "")
        while node and node not in above:
            above.add(node)
            node = parents.get(node, "")
    for node in above:
        children[parents.get(node, "")].append(node)
    spans = {}
    worst = (float("-inf"), "", "")

    def span(node):
        nonlocal worst
        if node in pins:
            arrival = pins[node][1]
            spans[node] = (arrival, node, arrival, node)
            return spans[node]
        parts = [span(child) for child in children.get(node, [])]
        parts = [part for part in parts if part is not None]
        if not parts:
            return None
        # Pair the latest sink of one branch with the earliest of another
        common = arrivals_at.get(node, 0.0) * (LATE_DERATE - EARLY_DERATE)
        if len(parts) > 1:
            by_latest = sorted(range(len(parts)), key=lambda k: -parts[k][0])
            for j, part in enumerate(parts):
                i = by_latest[0] if by_latest[0] != j else by_latest[1]
                skew = LATE_DERATE * parts[i][0] - EARLY_DERATE * part[2] - common
                if skew > worst[0]:
                    worst = (skew, parts[i][1], part[3])
        latest = max(parts, key=lambda part: part[0])
        earliest = min(parts, key=lambda part: part[2])
        spans[node] = (latest[0], latest[1], earliest[2], earliest[3])
        return spans[node]

    sys.setrecursionlimit(100000)
    for root in children.get("", []):
        span(root)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Measure clock insertion delay and skew on the final layout.")
    parser.add_argument("--db", required=True, help="final layout database")
    parser.add_argument("--spef", required=True, help="parasitics of the final layout, for every corner")
    parser.add_argument("--spef-dir", help="sign-off parasitics by corner, taken where newer than the database")
    parser.add_argument("--rcx-rules", required=True, help="extraction rules, used where there is no parasitics file")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES",
                        help="Liberty files of one corner, slow, typical or fast")
    parser.add_argument("--work", default="build/checks/clock_tree")
    args = parser.parse_args()

    libraries = dict(entry.split("=", 1) for entry in args.libs)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    # Prefer the sign-off extraction of each corner over the flow's single one
    parasitics = {corner: args.spef for corner in CORNERS}
    if args.spef_dir:
        for corner in CORNERS:
            found = sorted(Path(args.spef_dir).glob(f"{corner[:3]}*.spef"))
            if found and found[0].stat().st_mtime > Path(args.db).stat().st_mtime:
                parasitics[corner] = str(found[0])
    print(f"Measuring the clock tree of {args.db}")
    for corner in CORNERS:
        if Path(parasitics[corner]).exists():
            print(f"  {corner} corner parasitics: {parasitics[corner]}")
        else:
            print(f"  {corner} corner parasitics: extracted with {args.rcx_rules}, since {parasitics[corner]} is missing")
    print(f"Limits: insertion {MAX_INSERTION_NS} ns (latest sink, late-derated by {LATE_DERATE}), skew {MAX_SKEW_NS} ns "
          f"(late arrival by {LATE_DERATE} less early by {EARLY_DERATE}, common path pessimism removed)")
    print(f"{'mode':6} {'corner':8} {'clock':9} {'sinks':>6} {'macro':>6} {'earliest':>9} {'latest':>8} {'skew':>6} "
          f"{'insertion':>9} {'ocv_skew':>7}  latest sink")

    for mode in MODES:
        for corner in CORNERS:
            if corner not in libraries:
                faults.append(f"no Liberty files for the {corner} corner")
                continue
            sinks, captures, misfits, parents, arrivals_at = measure(mode, corner, libraries[corner], parasitics[corner], args, work)
            if sinks is None:
                faults.append(f"{mode} at {corner}: the timing session failed, see {work}/{mode}_{corner}.log")
                continue
            if misfits:
                faults.append(f"{mode} at {corner}: the parasitics do not fit the layout ({misfits[0]})")

            # Judge each clock over its registers and macro clock pins
            macro_pins = 0
            for clock, pins in sorted(sinks.items()):
                if clock == "" or "," in clock:
                    faults.append(f"{mode} at {corner}: {len(pins)} sinks are clocked by '{clock or 'nothing'}'")
                    continue
                macros = sum(1 for master, _ in pins.values() if master.startswith("RM_"))
                macro_pins += macros
                earliest = min(arrival for _, arrival in pins.values())
                latest_pin, (_, latest) = max(pins.items(), key=lambda item: item[1][1])
                skew = latest - earliest
                insertion = LATE_DERATE * latest
                derated, late_pin, early_pin = derated_skew(pins, parents, arrivals_at)
                if not late_pin:
                    faults.append(f"{mode} at {corner}: the tree of {clock} could not be traced")
                    continue
                print(f"{mode:6} {corner:8} {clock:9} {len(pins):6} {macros:6} {earliest:9.3f} {latest:8.3f} {skew:6.3f} "
                      f"{insertion:9.3f} {derated:7.3f}  {latest_pin}")
                print(f"{'':6} {'':8} {'':9} derated skew from {late_pin} (late) to {early_pin} (early)")
                if insertion > MAX_INSERTION_NS:
                    faults.append(f"{mode} at {corner}: {clock} reaches {latest_pin} after {insertion:.3f} ns late-derated")
                if derated > MAX_SKEW_NS:
                    faults.append(f"{mode} at {corner}: {clock} has {derated:.3f} ns of skew with derates")
            if macro_pins != MACRO_CLOCK_PINS:
                faults.append(f"{mode} at {corner}: {macro_pins} macro clock pins found, not {MACRO_CLOCK_PINS}")

            # Report how far each bank clock pin runs ahead of its capture flip-flops
            if mode == "func":
                all_pins = {pin: value for pins in sinks.values() for pin, value in pins.items()}
                for read_clock, arrivals in sorted(captures.items()):
                    pin_arrival = all_pins[read_clock][1]
                    advances = [arrival - pin_arrival for arrival in arrivals]
                    print(f"    {read_clock} at {pin_arrival:.3f} ns, ahead of {len(arrivals)} capture flip-flops by "
                          f"{min(advances):.3f} to {max(advances):.3f} ns (mean {sum(advances) / len(advances):.3f})")

    for fault in faults:
        print(f"  FAIL: {fault}")
    if faults:
        print(f"Clock tree: FAIL ({len(faults)} faults)")
        return 1
    print("Clock tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
