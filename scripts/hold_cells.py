#!/usr/bin/env python3
# Hold cells by endpoint group

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")
PASS_MASTER = re.compile(r"sg13g2_(buf|dlygate|inv)")
IGNORED_MASTER = re.compile(r"sg13g2_(antenna|fill|decap|tie)")
KINDS = ["buffer", "delay cell, hold", "delay cell, other"]
GROUP_NAMES = [
    "scan data",
    "flip-flop data",
    "flip-flop set and reset",
    "scan enable",
    "SRAM input",
    "output port",
    "several groups",
    "other",
]
SEQUENTIAL_PINS = {
    "SCD": "scan data",
    "D": "flip-flop data",
    "RESET_B": "flip-flop set and reset",
    "SET_B": "flip-flop set and reset",
    "SCE": "scan enable",
}


class InputError(Exception):
    pass


def open_text(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path!r} not found")
    return open(path, errors="replace")


# Read pin directions and macro classes from LEF
def read_lef(path, masters):
    macro = pin = None
    with open_text(path, "LEF") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"block": False, "pins": {}}
            elif macro and words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = len(words) > 1 and words[1] == "BLOCK"
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[macro]["pins"][pin] = "INPUT"
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = pin = None


# Read which standard cells hold state from Liberty
def read_sequential(path):
    sequential = set()
    cell = None
    with open_text(path, "Liberty") as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            elif cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell\s*:", line):
                sequential.add(cell)
    if not sequential:
        raise InputError(f"Liberty {path!r} holds no sequential cell")
    return sequential


# Read components, ports and net connections from DEF
def read_def(path):
    instances = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    seen = set()

    def finish(statement):
        text = " ".join(statement)
        if section == "COMPONENTS":
            words = text.split()
            if len(words) < 3:
                raise InputError(f"{path}: unparsable component {text[:80]!r}")
            instances[words[1]] = words[2]
        elif section == "PINS":
            words = text.split()
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
            net = re.search(r"\+\s*NET\s+(\S+)", text)
            ports[words[1]] = (direction.group(1) if direction else "INPUT", net.group(1) if net else None)
        elif section == "NETS":
            words = text.split()
            head = text.split("+")[0]
            nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    with open_text(path, "DEF") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    finish(statement)
                section = None
                statement = []
                continue
            if words[0] == "-":
                if statement:
                    finish(statement)
                statement = [line.strip()]
            elif statement:
                if section == "NETS" and words[0] in ("+", "NEW"):
                    if statement[-1] != "+":
                        statement.append("+")
                    continue
                if section != "NETS" or statement[-1] != "+":
                    statement.append(line.strip())
    missing = {"COMPONENTS", "PINS", "NETS"} - seen
    if missing or section is not None:
        raise InputError(f"{path}: DEF lacks a complete {', '.join(sorted(missing or {section}))} section")
    if not instances or not nets:
        raise InputError(f"{path}: DEF holds no components or no nets")
    return instances, ports, nets


def kind_of(name, master):
    if DELAY_MASTER.match(master):
        return "delay cell, hold" if HOLD_NAME.match(name) else "delay cell, other"
    if HOLD_NAME.match(name):
        if not re.match(r"sg13g2_buf_", master):
            raise InputError(f"hold cell {name} is a {master}, neither a buffer nor a delay cell")
        return "buffer"
    return None


def build_graph(instances, ports, nets, masters):
    output_net = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                direction = ports.get(pin, ("INPUT", None))[0]
                if direction == "OUTPUT":
                    loads[net].append(("PIN", pin))
                continue
            master = instances.get(inst)
            if master is None:
                raise InputError(f"net {net} names unknown instance {inst}")
            if master not in masters:
                raise InputError(f"no LEF view of {master} ({inst})")
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise InputError(f"{master} has no pin {pin} ({inst})")
            if direction == "OUTPUT":
                output_net[(inst, pin)] = net
            elif direction == "INPUT":
                loads[net].append((inst, pin))
    outputs = defaultdict(list)
    for (inst, pin), net in output_net.items():
        outputs[inst].append(net)
    return outputs, loads


# Follow a cell forward through buffers, delay cells, inverters and logic to its endpoints
def endpoints(start, instances, masters, sequential, outputs, loads):
    found = set()
    through_logic = False
    visited = {start}
    frontier = [start]
    while frontier:
        inst = frontier.pop()
        for net in outputs.get(inst, []):
            for load, pin in loads.get(net, []):
                if load == "PIN":
                    found.add(("output port", pin))
                    continue
                master = instances[load]
                if IGNORED_MASTER.match(master):
                    continue
                if masters[master]["block"]:
                    found.add(("SRAM input", f"{load}/{pin}"))
                elif master in sequential:
                    found.add((SEQUENTIAL_PINS.get(pin, "other"), f"{load}/{pin}"))
                elif load not in visited:
                    if not PASS_MASTER.match(master):
                        through_logic = True
                    visited.add(load)
                    frontier.append(load)
    return found, through_logic


def classify(path, masters, sequential, exclude):
    instances, ports, nets = read_def(path)
    outputs, loads = build_graph(instances, ports, nets, masters)
    cells = []
    for name, master in instances.items():
        kind = kind_of(name, master)
        if kind is None or name in exclude:
            continue
        found, through_logic = endpoints(name, instances, masters, sequential, outputs, loads)
        groups = sorted({group for group, _ in found})
        if len(groups) == 1:
            group = groups[0]
        elif len(groups) > 1:
            group = "several groups"
        else:
            group = "other"
        cells.append({
            "name": name,
            "master": master,
            "kind": kind,
            "group": group,
            "groups": groups,
            "through_logic": through_logic,
            "endpoints": sorted(pin for _, pin in found),
        })
    return instances, cells


def hold_names(path):
    instances, _, _ = read_def(path)
    return {name for name, master in instances.items() if kind_of(name, master)}


def table(cells):
    counts = Counter((cell["group"], cell["kind"]) for cell in cells)
    rows = []
    for group in GROUP_NAMES:
        row = [counts[(group, kind)] for kind in KINDS]
        rows.append([group] + row + [sum(row)])
    totals = [sum(counts[(group, kind)] for group in GROUP_NAMES) for kind in KINDS]
    rows.append(["total"] + totals + [sum(totals)])
    return rows


def format_table(rows):
    header = ["Endpoint group", "Buffers (hold*)", "Delay cells (hold*)", "Delay cells (other names)", "All"]
    text = [[str(item) if not isinstance(item, int) else f"{item:,}" for item in row] for row in rows]
    widths = [max(len(line[column]) for line in text + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for line in text:
        lines.append("  ".join(item.ljust(w) if column == 0 else item.rjust(w)
                               for column, (item, w) in enumerate(zip(line, widths))))
    lines.append(rule)
    return "\n".join(lines)


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    return [
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
        os.path.join(platform, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
    ]


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib")


def main():
    parser = argparse.ArgumentParser(description="Count hold repair cells by the endpoint group that they delay.")
    parser.add_argument("def_file", help="routed (or any) DEF of the block")
    parser.add_argument("--lef", nargs="+", default=None, help="LEF files with every master of the DEF")
    parser.add_argument("--liberty", default=None, help="standard cell Liberty, to tell sequential cells")
    parser.add_argument("--since", default=None,
                        help="DEF of an earlier stage; count only hold cells whose names it does not hold")
    parser.add_argument("--json", action="store_true", help="print the counts and every cell as JSON")
    parser.add_argument("--cells", default=None, help="write one line a hold cell (TSV) to this file")
    args = parser.parse_args()

    try:
        masters = {}
        for lef in args.lef or default_lefs():
            read_lef(lef, masters)
        sequential = read_sequential(args.liberty or default_liberty())
        exclude = set()
        if args.since:
            print(f"reading {args.since}", file=sys.stderr)
            exclude = hold_names(args.since)
        print(f"reading {args.def_file}", file=sys.stderr)
        instances, cells = classify(args.def_file, masters, sequential, exclude)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"hold_cells: {error}", file=sys.stderr)
        return 1

    # Check that every hold cell of the DEF landed in exactly one group
    expected = sum(1 for name, master in instances.items() if kind_of(name, master) and name not in exclude)
    rows = table(cells)
    if rows[-1][-1] != expected or len({cell["name"] for cell in cells}) != expected:
        print(f"hold_cells: {expected} hold cells in the DEF but {rows[-1][-1]} counted", file=sys.stderr)
        return 1
    if expected == 0 and not args.since:
        print(f"hold_cells: no hold cell in {args.def_file}", file=sys.stderr)
        return 1

    if args.cells:
        with open(args.cells, "w") as out:
            for cell in cells:
                out.write("\t".join([cell["name"], cell["master"], cell["kind"], cell["group"],
                                     "logic" if cell["through_logic"] else "direct",
                                     " ".join(cell["endpoints"])]) + "\n")

    several = Counter(" + ".join(cell["groups"]) for cell in cells if cell["group"] == "several groups")
    through_logic = Counter(cell["group"] for cell in cells if cell["through_logic"])
    if args.json:
        json.dump({
            "def": args.def_file,
            "since": args.since,
            "kinds": KINDS,
            "table": {row[0]: dict(zip(KINDS + ["all"], row[1:])) for row in rows},
            "several_groups": dict(several),
            "through_logic": dict(through_logic),
        }, sys.stdout, indent=1)
        print()
        return 0

    print(f"Hold cells of {args.def_file}" + (f", not in {args.since}" if args.since else ""))
    print()
    print(format_table(rows))
    if several:
        print()
        print("Cells whose endpoints fall in several groups:")
        for combination, count in several.most_common():
            print(f"  {count:5d}  {combination}")
    if through_logic:
        print()
        print("Cells that reach their endpoints through logic gates, by group:")
        for group in GROUP_NAMES:
            if through_logic[group]:
                print(f"  {through_logic[group]:5d}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
