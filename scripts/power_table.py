#!/usr/bin/env python3
"""Power by group from sign-off's power reports, for the run records.

Each --level gives a label, the sign-off report.json and the power/instances.tsv of one run. The table
splits the macros by bank kind (short banks, long banks, mask macro) from the instance list, a lane's two
single-port macros counted together as its bank, and takes the
clock network, sequential and combinational figures from the report. A missing figure, a missing bank or
an instance list whose macro total differs from the report's macro figure stops the script.
"""

import argparse
import csv
import json
import re
import sys

BANK = re.compile(r"^u_lane_([sl])([0-3])\.u_bank\.u_sram(?:_even|_odd)?$")
MASK = re.compile(r"^u_mask\.u_ram\.u_sram$")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "leakage_power_mw")


def read_level(label, report_path, instances_path):
    with open(report_path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SystemExit("%s: %s has no %s" % (label, report_path, ", ".join(missing)))
    banks = {}
    mask = None
    macros = 0.0
    with open(instances_path) as file:
        rows = csv.DictReader(file, delimiter="\t")
        for row in rows:
            total_mw = float(row["total_w"]) * 1e3
            if row["cell"].startswith("RM_IHPSG13_"):
                macros += total_mw
            match = BANK.match(row["instance"])
            if match:
                lane = match.group(1).upper() + match.group(2)
                banks[lane] = banks.get(lane, 0.0) + total_mw
            elif MASK.match(row["instance"]):
                mask = total_mw
    expected = ["%s%d" % (kind, k) for kind in "SL" for k in range(4)]
    if sorted(banks) != sorted(expected) or mask is None:
        raise SystemExit("%s: %s lacks banks %s or the mask macro" % (
            label, instances_path, sorted(set(expected) - set(banks))))
    if abs(macros - figures["macro_power_mw"]) > 0.01 * max(1.0, figures["macro_power_mw"]):
        raise SystemExit("%s: macros in %s add to %.3f mW, the report gives %.3f mW" % (
            label, instances_path, macros, figures["macro_power_mw"]))
    return {"label": label, "figures": figures, "banks": banks, "mask": mask, "macros": macros}


def write_table(levels, out):
    rows = [
        ("Total", lambda l: l["figures"]["power_mw"]),
        ("Short banks S0 to S3", lambda l: sum(l["banks"]["S%d" % k] for k in range(4))),
        ("Long banks L0 to L3", lambda l: sum(l["banks"]["L%d" % k] for k in range(4))),
        ("Mask macro", lambda l: l["mask"]),
        ("Clock network", lambda l: l["figures"]["clock_power_mw"]),
        ("Sequential", lambda l: l["figures"]["sequential_power_mw"]),
        ("Combinational", lambda l: l["figures"]["combinational_power_mw"]),
        ("Leakage (in the groups above)", lambda l: l["figures"]["leakage_power_mw"]),
    ]
    rows += [("Bank %s%d" % (kind, k), (lambda name: lambda l: l["banks"][name])("%s%d" % (kind, k)))
             for kind in "SL" for k in range(4)]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - mW"]
    lines += ["     - %s" % level["label"] for level in levels]
    for name, value in rows:
        lines.append("   * - %s" % name)
        lines += ["     - %.2f" % value(level) for level in levels]
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LABEL", "REPORT_JSON", "INSTANCES_TSV"))
    parser.add_argument("--out", type=argparse.FileType("w"), default=sys.stdout)
    options = parser.parse_args()
    levels = [read_level(*level) for level in options.level]
    write_table(levels, options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
