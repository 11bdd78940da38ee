#!/usr/bin/env python3
# Floorplan and scan targets of the placed design

import argparse
import os
import re
import sys
from collections import defaultdict

SUPPLY_USES = {"POWER", "GROUND"}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_PREFIX = "sg13g2_sdf"
RELEASED_BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK_MASTER = RELEASED_BANK
MASK_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
PIN_SIDES = [
    (r"evt_", "west"),
    (r"rpt_|bnd_", "east"),
    (r"ring_", "north"),
    (r"clk$|rst_n$|scan_|test_mode$", "south"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"  FAIL: {message}")
    return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+.*?(\w+\.mk)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), name.group(0)),
                                              match.group(2))
    return settings


def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + max(count_x - 1, 0) * step_x) / scale, y / scale))
    text = re.sub(r"^\s*(END \w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        header = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", statement)
        if header:
            section = header.group(1)
            statement = statement[header.end():].strip()
        if statement.startswith("END "):
            section = None
            continue
        if not statement.startswith("- ") or section is None:
            continue
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None
            design["components"][words[1]] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            design["pins"][words[1]] = {
                "layer": layer.group(1) if layer else None,
                "location": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "net": net.group(1) if net else None,
            }
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+) ", statement))
    return design


def unescape(name):
    return name.replace("\\", "")


def check_floorplan(design, sizes, settings, netlist):
    print("Checking utilization at the floorplan")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    site_width, row_height = sizes["CoreSite"] if "CoreSite" in sizes else (0.48, 3.78)
    core = (core[0], core[1], core[2] + site_width, core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for line in open(netlist):
        match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
        if match:
            width, height = sizes[match.group(1)]
            cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION_TARGET"])
    print(f"  synthesized cells and macros {cell_area:.0f} um2, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"utilization {utilization:.2f}% (target {target:.1f}%)")
    check(abs(utilization - target) <= 0.5, f"utilization {utilization:.2f}% is off the {target:.1f}% target")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check(1.3 <= aspect <= 1.5, f"core aspect {aspect:.2f} is not about 1.4")
    return core


def check_macros(design, sizes, settings, core):
    global BANK_MASTER
    BANK_MASTER = settings.get("BANK_MASTER", BANK_MASTER)
    if BANK_MASTER != RELEASED_BANK:
        return check_single_port_macros(design, sizes, settings, core)
    print("Checking macro places, orientations and keep-outs")
    orientations = {"N": "R0", "FS": "MX"}
    halo_x = float(settings["MACRO_HALO_X"])
    halo_y = float(settings["MACRO_HALO_Y"])
    center_x = (core[0] + core[2]) / 2
    boxes = []
    banks = {}
    for name, (master, location) in design["components"].items():
        if master not in (BANK_MASTER, MASK_MASTER):
            continue
        name = unescape(name)
        x, y, orient = location
        width, height = sizes[master]
        boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
        orient = orientations.get(orient, orient)
        if master == MASK_MASTER:
            check(orient == "R0", f"mask macro {name} is {orient}, not R0 with its pins down")
            check(x < center_x < x + width, f"mask macro {name} is not over the spine")
            continue
        match = re.search(r"u_lane_([sl])([0-3])", name)
        if not check(match is not None, f"bank {name} has no lane in its path"):
            continue
        lane, bank = match.group(1), int(match.group(2))
        column, slot = bank_slot(lane, bank, settings)
        banks[(column, slot)] = (x, y, width, height)
        expected = "R0" if slot in (0, 2) else "MX"
        check(orient == expected, f"bank {name} is {orient}, not {expected}")
        west = x + width < center_x
        check(west == (column == "west"), f"bank {name} is in the wrong column")
    check(len(banks) == 8, f"{len(banks)} banks found, not 8")
    for column in ("west", "east"):
        heights = [banks[(column, slot)][1] if (column, slot) in banks else None for slot in range(4)]
        if None not in heights:
            check(heights == sorted(heights, reverse=True), f"{column} column is not stacked slot 0 to 3 from the north")
    check_channels(design, sizes, banks)
    intruders = 0
    for name, (master, location) in design["components"].items():
        if master in (BANK_MASTER, MASK_MASTER) or location is None:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for box in boxes:
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells lie inside a macro keep-out")


# Column and slot of a bank, slot 0 the northmost. Unset, the short banks stand west and the long banks
# east, bank k in slot k. BANK_PAIRING=1 stacks short and long bank k in turn, pairs 0 and 1 west.
def bank_slot(lane, bank, settings):
    if settings.get("BANK_PAIRING") == "1":
        return ("west" if bank < 2 else "east"), 2 * (bank % 2) + (lane == "l")
    return ("west" if lane == "s" else "east"), bank


# Single-port banks: each lane's even macro above its channel facing down (R0), its odd macro below it
# facing up (MX) at the same x, short lanes west and long lanes east, lanes 0 and 1 in the upper channel
def check_single_port_macros(design, sizes, settings, core):
    print("Checking single-port macro places, orientations and keep-outs")
    orientations = {"N": "R0", "FS": "MX"}
    halo_x = float(settings["MACRO_HALO_X"])
    halo_y = float(settings["MACRO_HALO_Y"])
    center_x = (core[0] + core[2]) / 2
    boxes = []
    lanes = defaultdict(dict)
    for name, (master, location) in design["components"].items():
        if master not in (BANK_MASTER, MASK_MASTER):
            continue
        name = unescape(name)
        x, y, orient = location
        width, height = sizes[master]
        boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
        orient = orientations.get(orient, orient)
        if master == MASK_MASTER:
            check(orient == "R0", f"mask macro {name} is {orient}, not R0 with its pins down")
            check(x < center_x < x + width, f"mask macro {name} is not over the spine")
            continue
        match = re.search(r"u_lane_([sl])([0-3])\.u_bank\.u_sram_(even|odd)$", name)
        if not check(match is not None, f"bank macro {name} has no lane and word parity in its path"):
            continue
        interval, lane, word = match.group(1), int(match.group(2)), match.group(3)
        lanes[(interval, lane)][word] = (x, y, width, height)
        expected = "R0" if word == "even" else "MX"
        check(orient == expected, f"bank macro {name} is {orient}, not {expected}")
        west = x + width < center_x
        check(west == (interval == "s"), f"bank macro {name} is in the wrong column")
    check(sum(len(words) for words in lanes.values()) == 16,
          f"{sum(len(words) for words in lanes.values())} bank macros found, not 16")
    channel_bottom = {}
    for (interval, lane), words in sorted(lanes.items()):
        if len(words) != 2:
            check(False, f"lane {interval}{lane} has {len(words)} macros, not 2")
            continue
        even, odd = words["even"], words["odd"]
        check(abs(even[0] - odd[0]) < 0.01, f"lane {interval}{lane}: the even and odd macros do not stand at one x")
        check(odd[1] + odd[3] < even[1], f"lane {interval}{lane}: the odd macro is not below the even one")
        channel_bottom[(interval, lane)] = odd[1] + odd[3]
    for interval in "sl":
        if all((interval, lane) in channel_bottom for lane in range(4)):
            upper = [channel_bottom[(interval, lane)] for lane in (0, 1)]
            lower = [channel_bottom[(interval, lane)] for lane in (2, 3)]
            check(min(upper) > max(lower), f"{'short' if interval == 's' else 'long'} lanes 0 and 1 are not in the upper channel")
    check_lane_channels(design, sizes, lanes)
    intruders = 0
    for name, (master, location) in design["components"].items():
        if master in (BANK_MASTER, MASK_MASTER) or location is None:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for box in boxes:
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells lie inside a macro keep-out")


def check_lane_channels(design, sizes, lanes):
    limit = 60.0
    for (interval, lane), words in sorted(lanes.items()):
        if len(words) != 2:
            continue
        even, odd = words["even"], words["odd"]
        box = (odd[0], odd[1] + odd[3], odd[0] + odd[2], even[1])
        area = 0.0
        for master, location in design["components"].values():
            if location is None or master in (BANK_MASTER, MASK_MASTER):
                continue
            if box[0] <= location[0] < box[2] and box[1] <= location[1] < box[3]:
                area += sizes[master][0] * sizes[master][1]
        density = 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))
        print(f"  channel of lane {interval}{lane}: {box[3] - box[1]:.1f} um wide, cells at {density:.1f}%")
        check(density <= limit, f"channel of lane {interval}{lane} is {density:.1f}% full, over {limit:.0f}%")


def check_channels(design, sizes, banks):
    limit = 60.0
    for column in ("west", "east"):
        for name, upper, lower in (("A", 0, 1), ("B", 2, 3)):
            if (column, upper) not in banks or (column, lower) not in banks:
                continue
            x, top, width, _ = banks[(column, upper)]
            _, bottom, _, height = banks[(column, lower)]
            box = (x, bottom + height, x + width, top)
            area = 0.0
            for master, location in design["components"].values():
                if location is None or master in (BANK_MASTER, MASK_MASTER):
                    continue
                if box[0] <= location[0] < box[2] and box[1] <= location[1] < box[3]:
                    area += sizes[master][0] * sizes[master][1]
            density = 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))
            print(f"  channel {name}, {column} column: {box[3] - box[1]:.1f} um wide, cells at {density:.1f}%")
            check(density <= limit, f"channel {name} of the {column} column is {density:.1f}% full, over {limit:.0f}%")


def check_pins(design, settings, core):
    print("Checking pin sides and layers")
    die = design["die"]
    spine_half = float(settings["SPINE_WIDTH"]) / 2
    center_x = (core[0] + core[2]) / 2
    for name, pin in design["pins"].items():
        name = unescape(name)
        if pin["use"] in SUPPLY_USES:
            check(pin["layer"] == "TopMetal1", f"supply pin {name} is on {pin['layer']}, not TopMetal1")
            continue
        check(pin["location"] is not None, f"pin {name} is not placed")
        if pin["location"] is None:
            continue
        x, y = pin["location"]
        side = {x <= die[0] + 1: "west", x >= die[2] - 1: "east", y <= die[1] + 1: "south", y >= die[3] - 1: "north"}.get(True, "inside")
        base = re.sub(r"\[\d+\]$", "", name)
        expected = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, base)), None)
        check(side == expected, f"pin {name} is on the {side} edge, not {expected}")
        check(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")
        if base in ("clk", "rst_n"):
            check(abs(x - center_x) <= spine_half, f"pin {name} is not at the foot of the spine")


def check_layers(design, settings):
    print("Checking routing and supply layers")
    check(settings.get("MIN_ROUTING_LAYER") == "Metal2", "signals do not start at Metal2")
    check(settings.get("MAX_ROUTING_LAYER") == "Metal5", "signals do not end at Metal5")
    check("TopMetal2" not in design["special_layers"], "the power grid uses TopMetal2")
    check({"Metal5", "TopMetal1"} <= design["special_layers"], "the grid lacks Metal5 or TopMetal1 straps")


def check_chains(design, directions, settings):
    print("Checking scan chains")
    pins_of_net = design["nets"]
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for component, pin in pins:
            net_of_pin[(component, pin)] = net
    components = design["components"]

    def is_output(component, pin):
        return directions[components[component][0]].get(pin) == "OUTPUT"

    def single_input(component):
        inputs = [p for p, d in directions[components[component][0]].items() if d == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    clock_roots = {}

    def clock_root(net):
        if net in clock_roots:
            return clock_roots[net]
        clock_roots[net] = None
        root = None
        for component, pin in pins_of_net.get(net, []):
            if component == "PIN":
                root = unescape(pin)
            elif is_output(component, pin):
                master = components[component][0]
                source = "CLK" if master.startswith("sg13g2_slgcp") else single_input(component)
                if source and (component, source) in net_of_pin:
                    root = clock_root(net_of_pin[(component, source)])
        clock_roots[net] = root
        return root

    def next_links(net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in pins_of_net.get(net, []):
                if component == "PIN":
                    if unescape(pin).startswith("scan_out"):
                        found.append(("PIN", unescape(pin)))
                    continue
                master = components[component][0]
                if master.startswith(SCAN_PREFIX) and pin == "SCD":
                    found.append((component, pin))
                elif not is_output(component, pin) and single_input(component) == pin and master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                    outputs = [p for p, d in directions[master].items() if d == "OUTPUT"]
                    if (component, outputs[0]) in net_of_pin:
                        pending.append(net_of_pin[(component, outputs[0])])
        return found

    chain_count = int(settings["SCAN_CHAINS"])
    stitched = set()
    lengths = {}
    for chain in range(chain_count):
        start = design["pins"].get(f"scan_in[{chain}]") or design["pins"].get(f"scan_in\\[{chain}\\]")
        if not check(start is not None and start["net"], f"scan_in[{chain}] is not connected"):
            continue
        expected_clock = "ring_clk" if chain == chain_count - 1 else "clk"
        net = start["net"]
        order = []
        end = None
        while True:
            links = next_links(net)
            if not check(len(links) == 1, f"chain {chain} forks or stops after {len(order)} flip-flops"):
                break
            component, pin = links[0]
            if component == "PIN":
                end = pin
                break
            if not check(component not in stitched, f"chain {chain} runs into {unescape(component)} twice"):
                break
            stitched.add(component)
            order.append(component)
            root = clock_root(net_of_pin.get((component, "CLK")))
            check(root == expected_clock, f"chain {chain} holds {unescape(component)} on {root}, not {expected_clock}")
            net = net_of_pin.get((component, "Q"))
            if not check(net is not None, f"{unescape(component)} in chain {chain} has no output"):
                break
        check(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}, not scan_out[{chain}]")
        if order:
            check(not re.search(r"\.stage1(\[\d+\])?(\$|$)", unescape(order[-1])),
                  f"chain {chain} ends on the synchronizer first stage {unescape(order[-1])}")
        lengths[chain] = len(order)
        print(f"  chain {chain}: {len(order)} flip-flops on {expected_clock}")
    scan_flops = {name for name, (master, _) in components.items() if master.startswith(SCAN_PREFIX)}
    check(scan_flops == stitched, f"{len(scan_flops - stitched)} scan flip-flops are on no chain")
    core_lengths = [lengths[c] for c in range(chain_count - 1) if c in lengths]
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= 1, f"core chains are unbalanced: {core_lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--settings", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, directions = read_lef(args.lef)
    print(f"Reading {args.def_file}")
    design = read_def(args.def_file)
    core = check_floorplan(design, sizes, settings, args.netlist)
    check_macros(design, sizes, settings, core)
    check_pins(design, settings, core)
    check_layers(design, settings)
    check_chains(design, directions, settings)
    if failures:
        print(f"Floorplan and scan targets: FAIL ({len(failures)} faults)")
        return 1
    print("Floorplan and scan targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
