#!/usr/bin/env python3
"""Hold comparison of the flow and sign-off"""

import argparse
import os
import pathlib
import subprocess
import sys


def worst_holds(timing_dir, count):
    rows = []
    for mode_dir in sorted(pathlib.Path(timing_dir).iterdir()):
        for corner_dir in sorted(mode_dir.iterdir()):
            table = corner_dir / "sta.tsv"
            if not table.exists():
                sys.exit(f"hold-compare: missing {table}")
            paths = []
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "slack" and fields[1] == "min":
                    paths.append((float(fields[4]), fields[5], fields[6], fields[2]))
            if not paths:
                sys.exit(f"hold-compare: no hold rows in {table}")
            paths.sort()
            for slack, endpoint, startpoint, check in paths[:count]:
                rows.append((mode_dir.name, corner_dir.name, startpoint, endpoint, check, slack))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off timing folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.020)
    args = parser.parse_args()

    # Collect the worst endpoints of every mode and corner
    rows = worst_holds(args.timing, args.count)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    endpoints = sorted({row[3] for row in rows})
    (work / "endpoints.txt").write_text("".join(f"{{{name}}}\n" for name in endpoints))
    print(f"hold-compare: {len(rows)} sign-off paths, {len(endpoints)} endpoints")

    # Time the same endpoints in the flow's own constraints, one corner a session
    flow = {}
    for role in ("slow", "fast"):
        table = work / f"flow_hold_{role}.txt"
        environment = dict(os.environ, ENDPOINTS=str(work / "endpoints.txt"), HOLD_TABLE=str(table),
                           LIB_FILES=os.environ[f"{role.upper()}_LIB_FILES"],
                           SPEF=os.environ.get(f"{role.upper()}_SPEF", os.environ["SPEF"]))
        with open(work / f"flow_hold_{role}.log", "w") as log:
            result = subprocess.run(["tools/layout.sh", "scripts/hold_endpoints.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not table.exists():
            sys.exit(f"hold-compare: flow timing at {role} failed, see {work / f'flow_hold_{role}.log'}")
        for line in table.read_text().splitlines():
            name, value = line.rsplit(" ", 1)
            flow.setdefault(name.strip("{}"), {})[role] = value

    # Compare each path's endpoint slack at the matching corner
    worst_gap = 0.0
    unmatched = 0
    lines = []
    for mode, corner, startpoint, endpoint, check, slack in rows:
        role = "slow" if corner.startswith("slow") else "fast" if corner.startswith("fast") else None
        value = flow.get(endpoint, {}).get(role) if role else None
        if value is None or value in ("none", "missing"):
            gap = ""
            if role:
                unmatched += 1
        else:
            gap = float(value) - slack
            worst_gap = max(worst_gap, abs(gap))
            gap = f"{gap:+.3f}"
        lines.append(f"{startpoint}\t{endpoint}\t{mode}\t{corner}\t{value if value else '-'}\t{slack:.3f}\t{gap}")
    (work / "hold_compare.tsv").write_text("startpoint\tendpoint\tmode\tcorner\tflow_ns\tsignoff_ns\tgap_ns\n" + "\n".join(lines) + "\n")
    print(f"hold-compare: table in {work / 'hold_compare.tsv'}")
    print(f"hold-compare: largest gap {worst_gap:.3f} ns at slow and fast, {unmatched} endpoints unmatched")
    if unmatched or worst_gap > args.tolerance:
        print(f"hold-compare: FAIL, the flow and sign-off differ by more than {args.tolerance:.3f} ns or an endpoint is missing")
        return 1
    print("hold-compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
