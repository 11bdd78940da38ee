#!/usr/bin/env python3
# Spare gate clusters by region

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLUSTER_CELLS = {
    "inv_a": "sg13g2_inv_2",
    "inv_b": "sg13g2_inv_2",
    "nand_a": "sg13g2_nand2_1",
    "nand_b": "sg13g2_nand2_1",
    "nor_a": "sg13g2_nor2_1",
    "nor_b": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
    "tielo_b": "sg13g2_tielo",
}
TIE_NETS = {"tielo": "low", "tiehi": "high", "tielo_b": "low_b"}
TIE_ROLES = ["tielo", "tiehi", "tielo_b"]
FANOUT_LIMIT = 8
BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MASK_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
REGIONS = ["south", "ring", "mask-unit", "rate-trigger", "west", "spine", "east"]
MIN_CLUSTERS = 36
MIN_IN_REGION = {"ring": 4, "rate-trigger": 2}
ROTATED = {"E", "W", "FE", "FW"}

SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+)$")
TIE_NET_NAME = re.compile(r"spare_(\d\d)_(low|high|low_b)$")
REPO = Path(__file__).resolve().parents[1]


def read_lef(path, masters, sites):
    macro = pin = site = None
    skipping = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or skipping:
            skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "SITE" and macro is None:
            site = words[1]
        elif site and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
        elif site and words[0] == "END":
            site = None
        elif words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"size": None, "inputs": [], "outputs": []}
        elif macro and words[0] == "SIZE" and pin is None:
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
            direction = None
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "USE" and words[1] == "SIGNAL":
            if direction == "INPUT":
                masters[macro]["inputs"].append(pin)
            elif direction == "OUTPUT":
                masters[macro]["outputs"].append(pin)
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = pin = None


def read_halo(path):
    halo = {}
    for line in open(path):
        found = re.match(r"\s*export\s+MACRO_HALO_([XY])\s*\??=\s*([\d.]+)", line)
        if found:
            halo[found.group(1)] = float(found.group(2))
    return halo.get("X"), halo.get("Y")


def read_def(path):
    units = None
    rows = []
    components = {}
    nets = {}
    section = None
    statement = ""
    collecting = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    step = words.index("STEP") if "STEP" in words else None
                    steps = (int(words[step + 1]), int(words[step + 2])) if step else (0, 0)
                    rows.append([int(words[3]), int(words[4]), int(words[7]), int(words[9]), *steps, words[2]])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue

            # Join component statements that run over several lines
            if section == "components":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                components[words[1]] = (words[2], place)
                continue

            # Keep the net connections and skip the routing
            if stripped.startswith("- "):
                statement = stripped
                collecting = True
            elif collecting:
                statement += " " + stripped
            else:
                continue
            if "+" in statement.split() or statement.endswith(";"):
                collecting = False
                head = statement.split(" + ")[0].rstrip(" ;")
                words = head.split()
                name = words[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(words[0]) + len(name) + 2:])
                if name.startswith("spare_") or "spare_" in head:
                    nets[name] = pins
    return units, rows, components, nets


def box_text(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f})"


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def derive_floorplan(rows, sites, units, components, masters, halo_x, halo_y, faults):
    core = [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] / units + (row[2] - 1) * row[4] / units + sites[row[6]][0] for row in rows),
            max(row[1] / units + (row[3] - 1) * row[5] / units + sites[row[6]][1] for row in rows)]

    # Size the macros from their LEFs
    macros = []
    for name, (master, place) in sorted(components.items()):
        if master not in (BANK_MASTER, MASK_MASTER) or place is None:
            continue
        width, height = masters[master]["size"]
        if place[2] in ROTATED:
            width, height = height, width
        x, y = place[0] / units, place[1] / units
        macros.append((name, master, [x, y, x + width, y + height]))
    banks = [box for name, master, box in macros if master == BANK_MASTER]
    if len(banks) not in (8, 16) or not any(master == MASK_MASTER for _, master, _ in macros):
        faults.append(f"expected 8 or 16 banks and the mask macro, found {len(banks)} banks and "
                      f"{sum(master == MASK_MASTER for _, master, _ in macros)} mask macros, so no regions can be drawn")
        return core, macros, {}, {}

    # Merge the macros that stand side by side in one row of a column into one box
    if len(banks) == 16:
        centre_x = (core[0] + core[2]) / 2
        rows_by_key = defaultdict(list)
        for box in banks:
            rows_by_key[((box[0] + box[2]) / 2 < centre_x, round(box[1], 2))].append(box)
        banks = [[min(box[0] for box in row), min(box[1] for box in row), max(box[2] for box in row),
                  max(box[3] for box in row)] for row in rows_by_key.values()]

    # Find the columns, stack, spine and channels
    centre_x = (core[0] + core[2]) / 2
    columns = {"west": sorted((box for box in banks if (box[0] + box[2]) / 2 < centre_x), key=lambda box: box[1]),
               "east": sorted((box for box in banks if (box[0] + box[2]) / 2 >= centre_x), key=lambda box: box[1])}
    if len(columns["west"]) != 4 or len(columns["east"]) != 4:
        faults.append(f"expected two columns of four banks, found {len(columns['west'])} west and "
                      f"{len(columns['east'])} east, so no regions can be drawn")
        return core, macros, {}, {}
    extent = {side: (min(box[0] for box in stack), max(box[2] for box in stack)) for side, stack in columns.items()}
    stack_bottom = min(box[1] for box in banks) - halo_y
    stack_top = max(box[3] for box in banks) + halo_y
    spine_left = extent["west"][1] + halo_x
    spine_right = extent["east"][0] - halo_x
    channels = {}
    for side, stack in columns.items():
        left, right = extent[side][0] - halo_x, extent[side][1] + halo_x
        channels[f"channel B {side}"] = [left, stack[0][3], right, stack[1][1]]
        channels[f"channel A {side}"] = [left, stack[2][3], right, stack[3][1]]
    regions = {
        "south": [core[0], core[1], core[2], stack_bottom],
        "ring": [core[0], stack_top, spine_left, core[3]],
        "mask-unit": [spine_left, stack_top, spine_right, core[3]],
        "rate-trigger": [spine_right, stack_top, core[2], core[3]],
        "west": [core[0], stack_bottom, extent["west"][0] - halo_x, stack_top],
        "spine": [spine_left, stack_bottom, spine_right, stack_top],
        "east": [extent["east"][1] + halo_x, stack_bottom, core[2], stack_top],
    }
    return core, macros, regions, channels


def locate(x, y, core, macros, regions, channels, halo_x, halo_y):
    if not inside(core, x, y):
        return "outside the core"
    for name, box in channels.items():
        if inside(box, x, y):
            return name
    for name, master, box in macros:
        if inside([box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y], x, y):
            return f"halo of {name}"
    for name in REGIONS:
        if inside(regions[name], x, y):
            return name
    return "no region"


def master_list(counts):
    order = list(dict.fromkeys(CLUSTER_CELLS.values()))
    names = sorted(counts, key=lambda master: (order.index(master) if master in order else len(order), master))
    return ", ".join(f"{counts[master]} {master}" if counts[master] > 1 else master for master in names)


def write_table(path, clusters, def_path):
    lines = [
        f".. list-table:: Spare clusters in {def_path}",
        "   :header-rows: 1",
        "   :widths: 10 16 22 52",
        "",
        "   * - Cluster",
        "     - Region",
        "     - Location (um)",
        "     - Masters",
    ]
    for number, cluster in sorted(clusters.items()):
        masters = master_list(cluster["masters"])
        lines += [f"   * - {number}", f"     - {cluster['region']}",
                  f"     - {cluster['x']:.2f}, {cluster['y']:.2f}", f"     - {masters}"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    global BANK_MASTER
    parser = argparse.ArgumentParser(description="Count the spare gate clusters of a DEF by region and check them against the plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", help="write an RST list-table of the clusters here")
    parser.add_argument("--free-only", action="store_true", help="fail on spares already connected to design nets")
    parser.add_argument("--config", default=str(REPO / "flow" / "config.mk"), help="flow settings with the macro halo")
    parser.add_argument("--ties", type=int, choices=[2, 3], default=2, help="tie cells a cluster (default 2)")
    parser.add_argument("--regions", default=",".join(REGIONS),
                        help="regions that must hold a cluster, in a floorplan that has no room for the others (default all)")
    parser.add_argument("--bank-master", default=BANK_MASTER, help=f"bank macro (default {BANK_MASTER})")
    parser.add_argument("--fanout-limit", type=int, default=FANOUT_LIMIT,
                        help=f"most input pins on one tie net (default {FANOUT_LIMIT}, the Liberty fanout limit)")
    args = parser.parse_args()
    BANK_MASTER = args.bank_master
    roles = [role for role in CLUSTER_CELLS if role not in TIE_ROLES] + TIE_ROLES[:args.ties]
    print(f"Expecting clusters of {len(roles)} cells with {args.ties} tie cells, at most {args.fanout_limit} loads a tie net")

    # Read the LEFs and the macro halo
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        print("Spare clusters: FAIL (FLOW_HOME and PDK_ROOT must both be set)")
        return 1
    lefs = [Path(flow_home) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
            Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / f"{BANK_MASTER}.lef",
            Path(flow_home) / "platforms/ihp-sg13g2/lef" / f"{MASK_MASTER}.lef"]
    for path in lefs + [Path(args.config), Path(args.def_file)]:
        if not path.is_file():
            print(f"Spare clusters: FAIL (no file {path})")
            return 1
    masters = {}
    sites = {}
    for path in lefs:
        print(f"Reading LEF {path}")
        read_lef(path, masters, sites)
    halo_x, halo_y = read_halo(args.config)
    if halo_x is None or halo_y is None:
        print(f"Spare clusters: FAIL (no MACRO_HALO_X or MACRO_HALO_Y in {args.config})")
        return 1
    print(f"Macro halo from {args.config}: {halo_x:g} um in x, {halo_y:g} um in y")
    print(f"Reading DEF {args.def_file}")
    units, rows, components, nets = read_def(args.def_file)
    if not units or not rows or not components:
        print(f"Spare clusters: FAIL ({args.def_file} has no units, rows or components)")
        return 1
    unknown_sites = sorted({row[6] for row in rows} - set(sites))
    if unknown_sites:
        print(f"Spare clusters: FAIL (row site {', '.join(unknown_sites)} is not in the cell LEF)")
        return 1
    print(f"Read {len(components)} components, {len(rows)} rows and {len(nets)} nets that touch spares")
    faults = []

    # Derive the regions
    core, macros, regions, channels = derive_floorplan(rows, sites, units, components, masters, halo_x, halo_y, faults)
    print("Floorplan boxes (um, lower left to upper right):")
    print(f"  {'core':24} {box_text(core)}")
    for name, master, box in macros:
        print(f"  {name:24} {box_text(box)} {master}")
    for name, box in list(channels.items()) + list(regions.items()):
        print(f"  {name:24} {box_text(box)}")
    if not regions:
        for fault in faults:
            print(f"  FAIL: {fault}")
        print("Spare clusters: FAIL (no regions)")
        return 1

    # Group the spares by cluster
    clusters = defaultdict(lambda: {"cells": {}, "masters": Counter(), "used": [], "fanout": {}})
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        if "df" in master.lower():
            faults.append(f"{name} is a spare flip-flop ({master})")
            continue
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in roles:
            faults.append(f"{name} ({master}) is not one of the {len(roles)} cells of a cluster")
            continue
        number, role = found.groups()
        clusters[number]["cells"][role] = (name, master, place)
        clusters[number]["masters"][master] += 1
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    used = []
    for number, cluster in sorted(clusters.items()):
        missing = [f"spare_{number}_{role}" for role in roles if role not in cluster["cells"]]
        if missing:
            faults.append(f"cluster {number} lacks {', '.join(missing)}")
        centres = []
        for role, (name, master, place) in sorted(cluster["cells"].items()):
            if master != CLUSTER_CELLS[role]:
                faults.append(f"{name} is a {master}, not a {CLUSTER_CELLS[role]}")
            if place is None:
                faults.append(f"{name} is not placed")
                continue
            width, height = masters.get(master, {}).get("size") or (0.0, 0.0)
            if place[2] in ROTATED:
                width, height = height, width
            centres.append((place[0] / units + width / 2, place[1] / units + height / 2))
            info = masters.get(master)
            if info is None:
                faults.append(f"{name}: master {master} is not in the cell LEF")
                continue

            # Check that tie cells drive their own cluster's tie nets
            if role in TIE_NETS:
                own = f"spare_{number}_{TIE_NETS[role]}"
                for pin in info["outputs"]:
                    if pin_net.get((name, pin)) != own:
                        faults.append(f"{name} {pin} drives {pin_net.get((name, pin), 'no net')}, not {own}")
                loads = [f"{instance}/{pin}" for instance, pin in nets.get(own, []) if not instance.startswith("spare_")]
                if loads:
                    used.append((name, master, f"{own} also reaches {', '.join(loads)}"))
                    cluster["used"].append(role)
                continue

            # Count a gate as used once any input is on a design net
            inputs = {pin: pin_net.get((name, pin)) for pin in info["inputs"]}
            outputs = {pin: pin_net.get((name, pin)) for pin in info["outputs"]}
            design = [pin for pin, net in inputs.items() if net and not TIE_NET_NAME.match(net)]
            if design:
                wiring = ", ".join(f"{pin}={net or 'open'}" for pin, net in list(inputs.items()) + list(outputs.items()))
                used.append((name, master, wiring))
                cluster["used"].append(role)
                continue
            own_ties = [f"spare_{number}_{TIE_NETS[tie]}" for tie in TIE_ROLES[:args.ties]]
            for pin, net in inputs.items():
                if net not in own_ties:
                    faults.append(f"{name} input {pin} is on {net or 'no net'}, not on {' or '.join(own_ties)}")
            for pin, net in outputs.items():
                if net:
                    faults.append(f"free spare {name} output {pin} is connected to {net}")
        if centres:
            cluster["x"] = sum(x for x, _ in centres) / len(centres)
            cluster["y"] = sum(y for _, y in centres) / len(centres)
            cluster["region"] = locate(cluster["x"], cluster["y"], core, macros, regions, channels, halo_x, halo_y)
        else:
            cluster["x"] = cluster["y"] = float("nan")
            cluster["region"] = "unplaced"
        if cluster["region"] not in REGIONS:
            faults.append(f"cluster {number} at ({cluster['x']:.2f}, {cluster['y']:.2f}) is in {cluster['region']}, "
                          "not in a standard-cell region")

    # Count the loads of every tie net, all pins but the tie cell's output
    fanouts = []
    for net, pins in sorted(nets.items()):
        found = TIE_NET_NAME.match(net)
        if not found:
            continue
        loads = [(instance, pin) for instance, pin in pins
                 if pin not in masters.get(components.get(instance, ("", None))[0], {}).get("outputs", [])]
        fanouts.append((len(loads), net))
        if found.group(1) in clusters:
            clusters[found.group(1)]["fanout"][found.group(2)] = len(loads)
        else:
            faults.append(f"tie net {net} belongs to no cluster")

    # Print the clusters
    print(f"Clusters: {len(clusters)}")
    width = max([len(cluster["region"]) for cluster in clusters.values()] + [12])
    if clusters:
        print(f"  {'cluster':7} {'region':{width}} {'x um':>9} {'y um':>9} {'cells':>5} {'fanout':>6}  {'used':12} masters")
    for number, cluster in sorted(clusters.items()):
        fanout = max(cluster["fanout"].values(), default=0)
        print(f"  {number:7} {cluster['region']:{width}} {cluster['x']:9.2f} {cluster['y']:9.2f} "
              f"{sum(cluster['masters'].values()):5} {fanout:6}  {' '.join(cluster['used']) or '-':12} "
              f"{master_list(cluster['masters']).replace('sg13g2_', '')}")
    print(f"Used spares: {len(used)}")
    for name, master, wiring in used:
        print(f"  {name} ({master}): {wiring}")
        if args.free_only:
            faults.append(f"{name} is connected to design nets")

    # Count by master and region
    by_master = Counter()
    for cluster in clusters.values():
        by_master.update(cluster["masters"])
    print("Spare cells by master:")
    for master, count in sorted(by_master.items()):
        print(f"  {master:20} {count:5}")
    print(f"  {'total':20} {sum(by_master.values()):5}")
    by_region = Counter(cluster["region"] for cluster in clusters.values())
    print("Clusters by region:")
    for name in REGIONS + sorted(set(by_region) - set(REGIONS)):
        print(f"  {name:20} {by_region.get(name, 0):5}")

    # Check the largest tie-net fanout against the limit
    by_fanout = Counter(load_count for load_count, _ in fanouts)
    print("Tie nets by fanout: " + (", ".join(f"{count} with {load_count}" for load_count, count in sorted(by_fanout.items())) or "none"))
    largest = max(fanouts, default=(0, None))
    if largest[1]:
        print(f"Largest tie-net fanout: {largest[0]} ({largest[1]}), limit {args.fanout_limit}")
    over = [net for load_count, net in fanouts if load_count > args.fanout_limit]
    if over:
        faults.append(f"{len(over)} tie nets carry more than {args.fanout_limit} loads, at most {largest[0]} "
                      f"({', '.join(over[:4])}{', ...' if len(over) > 4 else ''})")

    # Check the minimums of the plan
    if len(clusters) < MIN_CLUSTERS:
        faults.append(f"{len(clusters)} clusters, fewer than {MIN_CLUSTERS}")
    wanted = args.regions.split(",")
    unknown = sorted(set(wanted) - set(REGIONS))
    if unknown:
        faults.append(f"--regions names unknown regions {', '.join(unknown)}")
    skipped = [name for name in REGIONS if name not in wanted]
    if skipped:
        print(f"Regions that need no cluster in this floorplan: {', '.join(skipped)}")
    for name in REGIONS:
        least = MIN_IN_REGION.get(name, 1) if name in wanted else 0
        if by_region.get(name, 0) < least:
            faults.append(f"{by_region.get(name, 0)} clusters in the {name} region, fewer than {least}")

    if args.table:
        write_table(args.table, clusters, args.def_file)
        print(f"Wrote the cluster table {args.table}")
    for fault in faults:
        print(f"  FAIL: {fault}")
    if faults:
        print(f"Spare clusters: FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''})")
        return 1
    print(f"Spare clusters: PASS ({len(clusters)} clusters, {sum(by_master.values())} cells, {len(used)} used spares, "
          f"largest tie-net fanout {largest[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
