#!/usr/bin/env python3
# Hand-off views check

import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
failures = []


def report(check, problems, summary):
    if problems:
        failures.append(check)
        print(f"FAIL {check}: {len(problems)} problems")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
    else:
        print(f"PASS {check}: {summary}")


def need(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL missing input {path}")
    return Path(path)


# DEF

def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    die = None
    pins = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                break
        text = []
        for line in lines:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None or dbu != 1000:
        raise SystemExit(f"FAIL {path}: no DIEAREA, or units other than 1000 per micron")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = pins.setdefault(name, {"direction": None, "use": None, "shapes": []})
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(n) for n in words[index + 3:index + 9] if re.fullmatch(r"-?\d+", n)]
                pending.append((words[index + 1], numbers))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = transform(orient, x1, y1)
                    bx, by = transform(orient, x2, y2)
                    pin["shapes"].append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
                pending = []
                index += 6
                continue
            index += 1
        if pending:
            raise SystemExit(f"FAIL {path}: pin {name} has shapes without a placement")
    return die, pins


# LEF

def read_lef(path, top):
    macro = None
    pins = {}
    pin = None
    layer = None
    size = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise SystemExit(f"FAIL {path}: origin other than 0 0")
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(n) * 1000) for n in words[1:5])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "VIA"):
                raise SystemExit(f"FAIL {path}: pin shape {words[0]} is not read by this check")
    if size is None:
        raise SystemExit(f"FAIL {path}: no macro {top} with a SIZE")
    return size, pins


def check_lef(lef_path, def_path, top):
    print(f"Checking {lef_path.name} against {def_path.name}")
    die, def_pins = read_def(def_path)
    size, lef_pins = read_lef(lef_path, top)
    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0, 0) or size != (width, height):
        problems.append(f"size {size[0] / 1000} by {size[1] / 1000} um, die {die}")
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            problems.append(f"pin {name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                problems.append(f"pin {name} {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            moved = sorted(set(lef_pin["shapes"]) ^ set(def_pin["shapes"]))[:2]
            problems.append(f"pin {name} shapes differ: {moved}")
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    report("lef", problems, f"{len(def_pins)} pins and {shapes} shapes equal, size {size[0] / 1000} by {size[1] / 1000} um")
    return def_pins


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]\'$]+|[(){};:,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        word = match.group()
        yield word[1:-1] if word.startswith('"') else word


def parse_group(stream, kind, arguments):
    group = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
    for word in stream:
        if word == "}":
            return group
        following = next(stream)
        if following == ":":
            value = next(stream)
            terminator = stream.peek()
            if terminator == ";":
                next(stream)
            group["attrs"][word] = value
        elif following == "(":
            values = []
            for value in stream:
                if value == ")":
                    break
                if value != ",":
                    values.append(value)
            after = next(stream)
            if after == "{":
                group["groups"].append(parse_group(stream, word, values))
            elif after == ";":
                group["attrs"][word] = values
            else:
                raise ValueError(f"{word} ({values}) ends with {after}")
        else:
            raise ValueError(f"unexpected {word} {following}")
    raise ValueError("file ends inside a group")


class Peekable:
    def __init__(self, iterator):
        self.iterator, self.held = iterator, []

    def __iter__(self):
        return self

    def __next__(self):
        return self.held.pop() if self.held else next(self.iterator)

    def peek(self):
        if not self.held:
            self.held.append(next(self.iterator))
        return self.held[-1]


def read_liberty(path):
    stream = Peekable(tokens(Path(path).read_text()))
    kind, opening = next(stream), next(stream)
    arguments = []
    for word in stream:
        if word == ")":
            break
        arguments.append(word)
    if kind != "library" or opening != "(" or next(stream) != "{":
        raise SystemExit(f"FAIL {path}: not a Liberty library")
    return parse_group(stream, kind, arguments)


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def liberty_cell(library, top):
    cells = [cell for cell in children(library, "cell") if cell["args"] == [top]]
    if len(cells) != 1:
        raise SystemExit(f"FAIL: library {library['args']} has no single cell {top}")
    return cells[0]


def liberty_ports(library, top):
    cell = liberty_cell(library, top)
    types = {group["args"][0]: group["attrs"] for group in children(library, "type")}
    bits, buses = {}, {}
    for pin in children(cell, "pin"):
        bits[pin["args"][0]] = pin["attrs"].get("direction")
    for bus in children(cell, "bus"):
        name = bus["args"][0]
        kind = types.get(bus["attrs"].get("bus_type"), {})
        buses[name] = (int(kind.get("bit_from", -1)), int(kind.get("bit_to", -1)))
        for pin in children(bus, "pin"):
            bits[pin["args"][0]] = pin["attrs"].get("direction", bus["attrs"].get("direction"))
    supplies = {pin["args"][0] for pin in children(cell, "pg_pin")}
    return bits, buses, supplies


# Netlist

def read_netlist(path, top):
    text = Path(path).read_text()
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        raise SystemExit(f"FAIL {path}: no module {top}")
    body = text[start:text.index("endmodule", start)]
    identifier = r"(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
    ports, buses, wires = {}, {}, set()
    for kind, low, high, name in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?" + identifier + r"\s*;", body, re.M):
        name = name.strip().lstrip("\\")
        names = [name] if not low else [f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1)]
        if low:
            buses[name] = (int(low), int(high))
        for bit in names:
            wires.add(bit)
            if kind != "wire":
                ports[bit] = kind
    connections = {}
    statements = body.split(";")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+" + identifier + r"\s*\((.*)\)\s*$", re.S)
    for statement in statements:
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            if re.match(r"\s*assign\b", statement):
                raise SystemExit(f"FAIL {path}: assign statements are not read by this check")
            continue
        name = match.group(2).strip().lstrip("\\")
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^{}]*\}|\\\S+ |[^()\s]*)\s*\)", match.group(3)):
            if net.startswith("{"):
                # Concatenations list a bus pin's bits from the highest down to 0
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    connections[(name, f"{pin}[{len(bits) - 1 - position}]")] = bit
            elif net:
                connections[(name, pin)] = net.strip().lstrip("\\")
    return ports, buses, wires, connections


def check_liberty(libraries, netlist_ports, netlist_buses, def_pins, top):
    for corner, path in libraries.items():
        print(f"Checking {path.name} against the ports")
        bits, buses, supplies = liberty_ports(read_liberty(path), top)
        problems = []
        for name in sorted(set(bits) | set(netlist_ports)):
            if name not in netlist_ports or name not in bits:
                problems.append(f"port {name} only in the {'netlist' if name in netlist_ports else 'Liberty'}")
            elif bits[name] != netlist_ports[name]:
                problems.append(f"port {name} is {bits[name]} in the Liberty, {netlist_ports[name]} in the netlist")
            elif def_pins.get(name, {}).get("direction", "").lower() != bits[name]:
                problems.append(f"port {name} is {bits[name]} in the Liberty, not so in the DEF")
        for name in sorted(set(buses) | set(netlist_buses)):
            if buses.get(name) != netlist_buses.get(name):
                problems.append(f"bus {name} is {buses.get(name)} in the Liberty, {netlist_buses.get(name)} in the netlist")
        power = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
        if supplies != power:
            problems.append(f"supply pins {sorted(supplies)} in the Liberty, {sorted(power)} in the DEF")
        report(f"liberty {corner}", problems, f"{len(bits)} pins, {len(buses)} buses and supplies {', '.join(sorted(supplies))} equal")


# SPEF

def spef_body_digest(path):
    digest = hashlib.sha256()
    unit = None
    with open(path, "rb") as lines:
        for line in lines:
            if line.startswith(b"*C_UNIT"):
                unit = line.split()
            elif not line.startswith(b"*DATE"):
                digest.update(line)
    return unit, digest.hexdigest()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def check_spef(path, wires, ports, connections):
    print(f"Checking every net of {path.name} against the netlist")
    names, nets, problems = {}, {}, []
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*PORTS":
                section = None
            elif words[0] == "*D_NET":
                net = unescape(names.get(words[1], words[1]))
                nets[net] = float(words[2])
                if net not in wires:
                    problems.append(f"net {net} is not in the netlist")
            elif words[0] == "*CONN":
                section = "conn"
            elif words[0] in ("*CAP", "*RES", "*END"):
                section = None
            elif section == "map" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "conn" and words[0] in ("*I", "*P"):
                pin = unescape(names.get(words[1], words[1]) if ":" not in words[1] else
                               ":".join(names.get(part, part) for part in words[1].rsplit(":", 1)))
                if words[0] == "*P":
                    if pin not in ports or pin != net:
                        problems.append(f"net {net} names port {pin}, which the netlist does not connect to it")
                else:
                    instance, name = pin.rsplit(":", 1)
                    if connections.get((instance, name)) != net:
                        problems.append(f"net {net} names {instance}/{name}, which the netlist connects to "
                                        f"{connections.get((instance, name))}")
    used = {}
    for (instance, pin), net in connections.items():
        used[net] = used.get(net, 0) + 1
    for port in ports:
        used[port] = used.get(port, 0) + 1
    missing = sorted(net for net, count in used.items() if count > 1 and net not in nets)
    problems += [f"net {net} has {used[net]} connections in the netlist and none in the SPEF" for net in missing]
    unrouted = sorted(net for net, count in used.items() if count == 1 and net not in nets)
    report(f"spef {path.name}", problems,
           f"{len(nets)} nets and their connections found in the netlist, {sum(nets.values()):.3f} pF before "
           f"scaling; {len(unrouted)} netlist nets with one connection have no wire ({', '.join(unrouted[:4])})")


def check_spef_corners(spefs, scales, wires, ports, connections):
    digests = {}
    problems = []
    for corner, path in spefs.items():
        unit, digest = spef_body_digest(path)
        digests[corner] = digest
        if unit is None or float(unit[1]) != float(scales[corner]) or unit[2] != b"PF":
            problems.append(f"{path.name} has C_UNIT {unit}, expected {scales[corner]} PF")
    if len(set(digests.values())) != 1:
        problems.append("the corners' SPEF files differ in more than C_UNIT and DATE")
    report("spef corners", problems, ", ".join(f"{corner} C_UNIT {scales[corner]} PF" for corner in spefs)
           + ", bodies equal")
    check_spef(next(iter(spefs.values())), wires, ports, connections)


# Timing

def table_lookup(table, template, slew, load):
    axes = dict(template["attrs"])
    axes.update(table["attrs"])
    values = [[float(v) for v in row.split(",")] for row in table["attrs"]["values"]]
    index = {}
    for number in ("1", "2"):
        variable = template["attrs"].get(f"variable_{number}")
        if variable is None:
            continue
        index[variable] = [float(v) for v in axes[f"index_{number}"][0].split(",")]
    variables = [template["attrs"].get("variable_1"), template["attrs"].get("variable_2")]
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}

    def weights(axis, x):
        position = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        low, high = axis[position], axis[position + 1]
        return position, (x - low) / (high - low)

    if variables[1] is None:
        i, t = weights(index[variables[0]], point[variables[0]])
        row = values[0]
        return row[i] + t * (row[i + 1] - row[i])
    i, t = weights(index[variables[0]], point[variables[0]])
    j, u = weights(index[variables[1]], point[variables[1]])
    low = values[i][j] + u * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + u * (values[i + 1][j + 1] - values[i + 1][j])
    return low + t * (high - low)


def liberty_clock_to_output(path, top):
    library = read_liberty(path)
    templates = {group["args"][0]: group for group in children(library, "lu_table_template")}
    cell = liberty_cell(library, top)
    pins = children(cell, "pin") + [pin for bus in children(cell, "bus") for pin in children(bus, "pin")]
    arcs, capacitance = {}, {}
    for pin in pins:
        capacitance[pin["args"][0]] = float(pin["attrs"].get("capacitance", 0))
        for timing in children(pin, "timing"):
            if timing["attrs"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            side = "min" if "sdf_cond" in timing["attrs"] else "max"
            for edge in ("rise", "fall"):
                for table in children(timing, f"cell_{edge}"):
                    arcs[(pin["args"][0], timing["attrs"]["related_pin"], side, edge)] = (table, templates[table["args"][0]])
    return arcs, capacitance


def time_ports(corner, args, libraries, spef, work):
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"ports_{args.mode}_{corner}.tsv"
    log = work / f"ports_{args.mode}_{corner}.log"
    environment = dict(os.environ, VIEW_LIB_FILES=libraries, VIEW_LEFS=args.lefs, VIEW_NETLIST=str(args.views / f"{args.top}.v"),
                       VIEW_SPEF=str(spef), VIEW_MODE_SDC=args.mode_sdc, VIEW_PORT_TIMING=str(out), DESIGN_NAME=args.top)
    out.unlink(missing_ok=True)
    print(f"Timing the ports at the {corner} corner in {args.mode} mode (log {log})")
    with open(log, "w") as output:
        status = subprocess.run([args.openroad, "-threads", "2", "-no_splash", "-exit", str(SCRIPT_DIR / "time_views.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
    if status != 0 or not out.is_file():
        raise SystemExit(f"FAIL timing session at {corner} ended with {status}; see {log}")
    timing = {tag: ({}, {}, {}) for tag in ("derated", "plain")}
    for line in out.read_text().splitlines():
        words = line.split("\t")
        if words[0] not in timing or len(words) < 4:
            raise SystemExit(f"FAIL {out}: unread line {line}")
        sources, loads, arrivals = timing[words[0]]
        if words[1] == "source":
            sources[(words[2], words[4])] = (words[3], float(words[5]), float(words[6]))
        elif words[1] == "load":
            loads[words[2]] = float(words[3])
        elif words[1] == "arrival":
            arrivals[(words[2], words[3], words[4], words[5])] = (float(words[6]), float(words[7]))
        else:
            raise SystemExit(f"FAIL {out}: unread line {line}")
    return timing


def signoff_slacks(folder):
    table = need(folder / "sta.tsv")
    slacks = {}
    for line in open(table):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and words[2] in ("output setup", "output hold"):
            key = (words[5], words[1])
            slacks[key] = min(slacks.get(key, float("inf")), float(words[4]))
    return slacks


def check_timing(corner, args, libraries, spef, liberty):
    timing = time_ports(corner, args, libraries, spef, args.work)
    arcs, capacitance = liberty_clock_to_output(liberty, args.top)
    folders = sorted((args.signoff / "timing" / args.mode).glob(f"{corner[:3]}*"))
    if len(folders) != 1:
        raise SystemExit(f"FAIL no single sign-off timing folder for {corner} under {args.signoff / 'timing' / args.mode}")
    slacks = signoff_slacks(folders[0])
    problems = []

    # Compare the session's slack at each output with sign-off's, so that the session is known to be sign-off's
    session = {}
    for (port, clock, side, edge), (arrival, slack) in timing["derated"][2].items():
        session[(port, side)] = min(session.get((port, side), float("inf")), slack)
    worst_slack = 0.0
    for key, slack in sorted(session.items()):
        if key not in slacks:
            problems.append(f"{key[0]} {key[1]}: not in sign-off's {folders[0] / 'sta.tsv'}")
            continue
        difference = (slack - slacks[key]) * 1000
        worst_slack = max(worst_slack, abs(difference))
        if abs(difference) > args.session_ps:
            problems.append(f"{key[0]} {key[1]}: session slack {slack:.4f} ns, sign-off {slacks[key]:.4f} ns")
    problems += [f"{port} {side}: timed by sign-off, not by the session" for port, side in sorted(set(slacks) - set(session))]

    # Compare each clock-to-output arc with the same session's arrival from the clock pin, derates left out
    sources, loads, arrivals = timing["plain"]
    derated_sources, _, derated_arrivals = timing["derated"]
    worst_model, compared, ratios = 0.0, 0, []
    for (port, clock, side, edge), (arrival, slack) in sorted(arrivals.items()):
        pin, source_slew, source_arrival = sources[(clock, side)]
        arc = arcs.get((port, pin, side, edge))
        if arc is None:
            problems.append(f"{port}: no {side} {edge} arc from {pin} in {liberty.name}")
            continue
        # Load the arc with the pin's own capacitance too, which stands for the wire inside the block
        model = table_lookup(*arc, source_slew, loads[port] + capacitance[port])
        measured = arrival - source_arrival
        derated = derated_arrivals[(port, clock, side, edge)][0] - derated_sources[(clock, side)][2]
        ratios.append((side, derated / measured))
        difference = (model - measured) * 1000
        compared += 1
        worst_model = max(worst_model, abs(difference))
        if abs(difference) > args.tolerance_ps:
            problems.append(f"{port} {side} {edge}: Liberty {model:.4f} ns, session {measured:.4f} ns "
                            f"from the {pin} pin ({difference:+.1f} ps)")
    if not compared:
        problems.append("no clock-to-output was compared")
    late = [ratio for side, ratio in ratios if side == "max"] or [0]
    early = [ratio for side, ratio in ratios if side == "min"] or [0]
    report(f"timing {corner}", problems,
           f"{compared} clock-to-output arcs within {worst_model:.1f} ps of the session (tolerance "
           f"{args.tolerance_ps} ps); {len(session)} port slacks within {worst_slack:.2f} ps of sign-off's "
           f"{folders[0].name} (tolerance {args.session_ps} ps); sign-off's derates scale the arcs by "
           f"{min(late):.3f} to {max(late):.3f} late and {min(early):.3f} to {max(early):.3f} early")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the layout and sign-off's timing")
    parser.add_argument("--views", type=Path, required=True, help="folder that make views wrote")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="DEF of the same layout")
    parser.add_argument("--top", default="hortensia_ibt")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the same layout")
    parser.add_argument("--libs", action="append", default=[], help="CORNER=LIBERTY FILES, for slow and fast")
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--scale", action="append", default=[], help="CORNER=capacitance scale of its SPEF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--mode-sdc", default="constraints/func.sdc")
    parser.add_argument("--tolerance-ps", type=float, default=15.0)
    parser.add_argument("--session-ps", type=float, default=1.0)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    scales = dict(item.split("=", 1) for item in args.scale)
    corners = list(scales)
    libraries = {corner: need(args.views / f"{args.top}_{corner}.lib") for corner in corners}
    spefs = {corner: need(args.views / f"{args.top}_{corner}.spef") for corner in corners}
    netlist = need(args.views / f"{args.top}.v")
    print(f"Reading {netlist}")
    ports, buses, wires, connections = read_netlist(netlist, args.top)

    def_pins = check_lef(need(args.views / f"{args.top}.lef"), need(args.def_path), args.top)
    check_liberty(libraries, ports, buses, def_pins, args.top)
    check_spef_corners(spefs, scales, wires, ports, connections)
    for item in args.libs:
        corner, files = item.split("=", 1)
        check_timing(corner, args, files, spefs[corner], libraries[corner])

    if failures:
        print(f"Views check FAILED: {', '.join(failures)}")
        return 1
    print("Views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
