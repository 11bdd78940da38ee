#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_FILES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CHAINS = 8
RING_CHAIN = 7
SCAN_CELLS = ("sg13g2_sdfrbp", "sg13g2_sdfbbp")
PASS_THROUGH = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")


def read_cell_outputs(models):
    outputs = {}
    module = None
    for line in open(models):
        words = line.replace(",", " ").replace(";", " ").split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            outputs[module] = set()
        elif words[0] == "output" and module:
            outputs[module].update(words[1:])
    return outputs


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
    return instances


def build_connectivity(instances, outputs):
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


def trace_clock(net, instances, driver, cache):
    seen = []
    while net not in cache:
        seen.append(net)
        if net not in driver:
            cache[net] = net if net in ("clk", "ring_clk") else None
            break
        name, _ = driver[net]
        master, pins = instances[name]
        if master.startswith("sg13g2_slgcp"):
            net = pins["CLK"]
        elif master.startswith(PASS_THROUGH):
            net = pins["A"]
        else:
            cache[net] = None
            break
    for visited in seen:
        cache[visited] = cache[net]
    return cache[net]


def next_links(net, instances, loads):
    # Follow buffers, delay cells and inverters to the next scan input or scan output
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if master.startswith(SCAN_CELLS) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif master.startswith(PASS_THROUGH) and pin == "A":
                output = pins.get("X") or pins.get("Y")
                if output:
                    pending.append((output, inverted ^ master.startswith("sg13g2_inv")))
    return found


def trace_chains(instances, outputs):
    driver, loads = build_connectivity(instances, outputs)
    clock_cache = {}
    chains = []
    stitched = set()
    faults = []
    for chain in range(CHAINS):
        expected_clock = "ring_clk" if chain == RING_CHAIN else "clk"
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        ok = True
        while True:
            links = next_links(net, instances, loads)
            if len(links) != 1:
                faults.append(f"chain {chain} has {len(links)} successors after {length} flip-flops (net {net})")
                ok = False
                break
            kind, name, flip = links[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {name}")
                    ok = False
                break
            if name in stitched:
                faults.append(f"chain {chain} reaches {name} a second time")
                ok = False
                break
            stitched.add(name)
            length += 1
            master, pins = instances[name]
            clock = trace_clock(pins.get("CLK"), instances, driver, clock_cache)
            if clock != expected_clock:
                faults.append(f"chain {chain} holds {name} on {clock}, not {expected_clock}")
                ok = False
            if pins.get("Q"):
                net = pins["Q"]
            else:
                net = pins["Q_N"]
                inverted ^= 1
        if ok and length == 0:
            faults.append(f"chain {chain} holds no flip-flop")
            ok = False
        chains.append((length if ok else 0, inverted))
        state = "ok" if ok else "BROKEN"
        print(f"  chain {chain}: {length} flip-flops on {expected_clock}, {'inverting' if inverted else 'not inverting'}, {state}")
    unstitched = [name for name, (master, _) in instances.items() if master.startswith(SCAN_CELLS) and name not in stitched]
    if unstitched:
        faults.append(f"{len(unstitched)} scan flip-flops are on no chain, such as {unstitched[0]}")
    return chains, faults


def write_chain_package(path, chains):
    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    path.write_text(
        "package scan_chains;\n"
        f"  localparam int CHAINS = {CHAINS};\n"
        f"  localparam int LENGTH[{CHAINS}] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED[{CHAINS}] = '{{{inversions}}};\n"
        "endpackage\n"
    )


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cell_models = CELL_MODELS / "sg13g2_stdcell.v"

    # Trace the chains from scan_in to scan_out
    if not Path(args.netlist).exists():
        print(f"Scan shift: FAIL (no netlist {args.netlist})")
        return 1
    print(f"Tracing the scan chains of {args.netlist}")
    instances = read_netlist(args.netlist)
    chains, faults = trace_chains(instances, read_cell_outputs(cell_models))
    for fault in faults:
        print(f"  FAIL: {fault}")

    # Shift the patterns through every chain that traced
    package = work / "scan_chains.sv"
    write_chain_package(package, chains)
    files = [str(CELL_MODELS / "sg13g2_udp.v"), str(cell_models)]
    files += [str(SRAM_MODELS / name) for name in SRAM_FILES]
    files += [str(Path(args.netlist).resolve()), str(package.resolve()), str(ROOT / "scripts" / "scan_shift_tb.sv")]
    file_list = work / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n" + "\n".join(files) + "\n")
    log = work / "simulation.log"
    print(f"Simulating {sum(length for length, _ in chains)} scan flip-flops, log in {log}")
    with open(log, "w") as output:
        simulation = subprocess.run([str(ROOT / "tools" / "simulate.sh"), "scan_shift_tb", str(file_list), f"+seed={args.seed}"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output.write(simulation.stdout)
    results = [line for line in simulation.stdout.splitlines() if line.startswith(("chain", "shift"))]
    for line in results:
        print(f"  {line}")
    if simulation.returncode != 0 or not any(line.startswith("shift: PASS") for line in results):
        faults.append(f"the simulation failed (exit {simulation.returncode}), see {log}")

    if faults:
        print(f"Scan shift: FAIL ({len(faults)} faults)")
        return 1
    print("Scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
