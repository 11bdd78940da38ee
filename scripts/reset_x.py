#!/usr/bin/env python3
# Control outputs after reset, on the RTL and a netlist

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_FILES = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def simulate(name, design_files, work, cycles):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    files = [str(path) for path in KIT_FILES] + [str(Path(path).resolve()) for path in design_files]
    files.append(str(ROOT / "scripts" / "reset_x_tb.sv"))
    file_list.write_text("+define+FUNCTIONAL\n" + "\n".join(files) + "\n")
    log = work / "simulation.log"
    print(f"Simulating the {name}, log in {log}")
    result = subprocess.run([str(ROOT / "tools" / "simulate.sh"), "reset_x_tb", str(file_list), f"+cycles={cycles}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("reset", "unknown"))]
    for line in lines:
        print(f"  {line}")
    passed = result.returncode == 0 and "reset: PASS" in lines
    print(f"  {name}: {'pass' if passed else f'FAIL (exit {result.returncode})'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--cycles", type=int, default=4000)
    args = parser.parse_args()

    # Take the RTL as the design description lists it
    design = json.load(open(args.design))
    rtl_files = [ROOT / path for path in design["files"]]

    work = Path(args.work)
    results = [
        simulate("RTL", rtl_files, work / "rtl", args.cycles),
        simulate(f"netlist {args.netlist}", [args.netlist], work / "netlist", args.cycles),
    ]

    if not all(results):
        print(f"Control outputs after reset: FAIL ({results.count(False)} of 2 simulations)")
        return 1
    print("Control outputs after reset: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
