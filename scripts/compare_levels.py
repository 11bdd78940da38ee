#!/usr/bin/env python3
# Figures of several levels side by side

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/compare_levels.py"
MAKE_TARGET = "compact-figures"
MODES = ["func", "shift"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
CLOCKS = ["clk", "ring_clk"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NOT_RUN = "not run"

CLOCK_ROW = re.compile(r"^(func|shift)\s+(slow|typical|fast)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+"
                       r"(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+$")
CLOCK_VERDICT = re.compile(r"^Clock tree: (PASS|FAIL.*)$")
CLOCK_LAYOUT = re.compile(r"^Measuring the clock tree of (\S+)")
SCAN_SUMMARY = re.compile(r"^Scan enable: (\d+) loads \((\d+) inverted\) through (\d+) cells, "
                          r"deepest load at level (\d+)$")
SCAN_ORIGIN = re.compile(r"^\s+(\w+)\s+(\d+)\s+([\d.]+)$")
SCAN_REPAIRS = re.compile(r"^\s+cells from repairs: (\d+)$")
SCAN_VERDICT = re.compile(r"^Scan enable: (network within its limits|(\d+) failures)$")


class InputError(Exception):
    pass


def progress(text):
    print(f"compare levels: {text}", flush=True)


def kit_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2"
    sram = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    files = {
        "platform": platform,
        "tech_lef": platform / "lef" / "sg13g2_tech.lef",
        "cell_lefs": [platform / "lef" / "sg13g2_stdcell.lef",
                      sram / "lef" / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
                      platform / "lef" / "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"],
        "slow_libs": [platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                      sram / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
                      platform / "lib" / "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"],
    }
    for path in [files["tech_lef"]] + files["cell_lefs"] + files["slow_libs"]:
        if not path.is_file():
            raise InputError(f"kit file {path} not found (FLOW_HOME={flow_home}, PDK_ROOT={pdk_root})")
    return files


def run_tool(command, what, environment=None):
    result = subprocess.run([str(item) for item in command], cwd=ROOT, capture_output=True, text=True,
                            env=environment)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-8:])
        raise InputError(f"{what} failed (exit {result.returncode}):\n{tail}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value, digits=0, sign=False):
    return f"{value:+,.{digits}f}" if sign else f"{value:,.{digits}f}"


class Level:
    def __init__(self, label, def_path, report_path, check_dir, allow_missing):
        self.label = label
        self.def_path = def_path
        self.report_path = report_path
        self.check_dir = check_dir
        self.allow_missing = allow_missing
        self.notes = []
        for path, what in ((def_path, "layout DEF"), (report_path, "sign-off report")):
            if not os.path.isfile(path):
                raise InputError(f"{label}: {what} {path} not found")
        if not os.path.isdir(check_dir) and not allow_missing:
            raise InputError(f"{label}: check folder {check_dir} not found")

    # Read the sign-off report and tie it to the DEF
    def read_report(self):
        try:
            with open(self.report_path) as text:
                report = json.load(text)
        except (OSError, json.JSONDecodeError) as error:
            raise InputError(f"{self.label}: cannot read {self.report_path}: {error}")
        for key, kind in (("name", str), ("verdict", str), ("figures", dict), ("not_run", list), ("inputs", dict)):
            if not isinstance(report.get(key), kind):
                raise InputError(f"{self.label}: {self.report_path} has no '{key}' {kind.__name__}")
        self.report_name = report["name"]
        self.verdict = report["verdict"]
        self.figures = report["figures"]
        self.not_run = report["not_run"]

        # An ECO level's report also reads the level before it, so take the DEF beside the GDS
        def folder(key):
            return os.path.dirname(os.path.realpath(ROOT / key))

        named = {key: value for key, value in report["inputs"].items() if key.endswith(".def")}
        if len(named) > 1:
            beside = {folder(key) for key in report["inputs"] if key.endswith(".gds")}
            named = {key: value for key, value in named.items() if folder(key) in beside}
            if len(named) != 1:
                raise InputError(f"{self.label}: cannot tell the level's own DEF among the inputs of "
                                 f"{self.report_path}")
        if named:
            key, digest = next(iter(named.items()))
            if os.path.realpath(ROOT / key) != os.path.realpath(self.def_path):
                raise InputError(f"{self.label}: {self.report_path} is the sign-off of {key}, not of {self.def_path}")
            if digest != sha256(self.def_path):
                raise InputError(f"{self.label}: {self.report_path} was made on another version of {self.def_path} "
                                 f"(its digest differs), so sign-off must run again")
        elif self.allow_missing and self.not_run:
            self.notes.append("its sign-off run left out the layout checks, so the report names no DEF "
                              "and is not tied to this layout by digest")
        else:
            raise InputError(f"{self.label}: {self.report_path} names no DEF, so it cannot be tied to "
                             f"{self.def_path}")

    def figure(self, key, digits=0, sign=False):
        value = self.figures.get(key)
        if value is None:
            if self.allow_missing and self.not_run:
                return NOT_RUN
            partial = " (a partial run; --allow-missing prints 'not run')" if self.not_run else ""
            raise InputError(f"{self.label}: {self.report_path} has no figure {key}{partial}")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{self.label}: figure {key} of {self.report_path} is not a number ({value!r})")
        return number(value, digits, sign)

    def outline(self, width_key, height_key):
        width = self.figure(width_key, 2)
        height = self.figure(height_key, 2)
        if NOT_RUN in (width, height):
            return NOT_RUN
        return f"{width} x {height}"

    # Read insertion and skew from the clock tree check's log
    def read_clock_tree(self):
        log = Path(self.check_dir) / "clock-tree.log"
        self.clock_log = str(log)
        self.clock = None
        if not log.is_file():
            if self.allow_missing:
                self.notes.append(f"the clock tree check has not run ({log} not found)")
                return
            raise InputError(f"{self.label}: clock tree check log {log} not found")
        if log.stat().st_mtime < os.path.getmtime(self.def_path):
            raise InputError(f"{self.label}: {log} is older than {self.def_path}, so the check must run again")

        rows = {}
        verdict = None
        self.clock_layout = None
        failures = []
        for line in open(log, errors="replace"):
            line = line.rstrip("\n")
            found = CLOCK_ROW.match(line)
            if found:
                mode, corner, clock = found.group(1, 2, 3)
                rows[(mode, corner, clock)] = (float(found.group(9)), float(found.group(10)))
            elif CLOCK_VERDICT.match(line):
                verdict = CLOCK_VERDICT.match(line).group(1)
            elif CLOCK_LAYOUT.match(line):
                layout = CLOCK_LAYOUT.match(line).group(1)
                inside = os.path.commonpath([os.path.abspath(layout), str(ROOT)]) == str(ROOT)
                self.clock_layout = os.path.relpath(layout, ROOT) if inside else layout
            elif line.strip().startswith("FAIL:"):
                failures.append(line.strip())
        if verdict is None or self.clock_layout is None:
            raise InputError(f"{self.label}: {log} lacks the check's layout or verdict")
        missing = [f"{mode} {corner} {clock}" for mode in MODES for corner, _ in CORNERS for clock in CLOCKS
                   if (mode, corner, clock) not in rows]
        if missing:
            detail = f"; {failures[0]}" if failures else ""
            raise InputError(f"{self.label}: {log} has no figures for {', '.join(missing)}{detail}")
        self.clock_verdict = verdict

        # Keep the worse mode of each clock and corner
        self.clock = {}
        for corner, _ in CORNERS:
            for clock in CLOCKS:
                pairs = [rows[(mode, corner, clock)] for mode in MODES]
                self.clock[(corner, clock)] = (max(pair[0] for pair in pairs), max(pair[1] for pair in pairs))

    def clock_figure(self, corner, clock, index):
        if self.clock is None:
            return NOT_RUN
        return number(self.clock[(corner, clock)][index], 3)

    def read_hold_cells(self):
        progress(f"{self.label}: counting hold cells in {self.def_path}")
        command = [sys.executable, ROOT / "scripts" / "hold_cells.py", os.path.abspath(self.def_path), "--json"]
        output = run_tool(command, f"{self.label}: scripts/hold_cells.py")
        try:
            self.hold = json.loads(output)["table"]
        except (json.JSONDecodeError, KeyError) as error:
            raise InputError(f"{self.label}: unreadable output of scripts/hold_cells.py ({error})")
        for group, kinds in self.hold.items():
            for kind in ("buffer", "delay cell, hold", "delay cell, other"):
                if not isinstance(kinds.get(kind), int):
                    raise InputError(f"{self.label}: scripts/hold_cells.py gives no '{kind}' count for '{group}'")
        if "total" not in self.hold:
            raise InputError(f"{self.label}: scripts/hold_cells.py gives no total")

    def read_regions(self, kit, work):
        progress(f"{self.label}: placement density by region in {self.def_path}")
        table = Path(work) / f"regions_{id(self)}.json"
        run_tool([sys.executable, ROOT / "scripts" / "region_density.py", "--def", os.path.abspath(self.def_path),
                  "--lef"] + kit["cell_lefs"] + ["--json", table], f"{self.label}: scripts/region_density.py")
        if not table.is_file():
            raise InputError(f"{self.label}: scripts/region_density.py wrote no table")
        with open(table) as text:
            report = json.load(text)
        self.die_um = report.pop("die_um", None)
        self.core_um = report.pop("core_um", None)
        if not self.die_um or not self.core_um:
            raise InputError(f"{self.label}: scripts/region_density.py gives no die or core outline")

        # The script lists "other" only when some cells fall outside every region
        self.outside = report.pop("other", {"cells": 0, "cell_area_um2": 0})
        self.regions = report
        for region, figures in report.items():
            for key in ("free_um2", "cells", "cell_area_um2", "density"):
                if key not in figures:
                    raise InputError(f"{self.label}: scripts/region_density.py gives no {key} for {region}")

    def read_scan_enable(self, kit):
        script = ROOT / "scripts" / "scan_enable_net.tcl"
        if not script.is_file():
            raise InputError(f"{script} not found")
        progress(f"{self.label}: walking the scan_en network of {self.def_path}")
        environment = dict(os.environ,
                           LAYOUT_DEF=os.path.abspath(self.def_path),
                           LEF_FILES=" ".join(str(path) for path in [kit["tech_lef"]] + kit["cell_lefs"]),
                           LIB_FILES=" ".join(str(path) for path in kit["slow_libs"]),
                           PLATFORM_DIR=str(kit["platform"]))
        environment.pop("LAYOUT_DB", None)
        environment.pop("SPEF", None)
        environment.pop("SCAN_NET_MAX_REPAIR", None)
        result = subprocess.run([str(ROOT / "tools" / "layout.sh"), str(script)], cwd=ROOT, env=environment,
                                capture_output=True, text=True)
        summary = repairs = verdict = None
        origins = {}
        for line in result.stdout.splitlines():
            if SCAN_SUMMARY.match(line):
                summary = [int(value) for value in SCAN_SUMMARY.match(line).groups()]
            elif SCAN_REPAIRS.match(line):
                repairs = int(SCAN_REPAIRS.match(line).group(1))
            elif SCAN_VERDICT.match(line):
                failed = SCAN_VERDICT.match(line).group(2)
                verdict = int(failed) if failed else 0
            elif summary and repairs is None and SCAN_ORIGIN.match(line):
                origin, cells, area = SCAN_ORIGIN.match(line).groups()
                origins[origin] = (int(cells), float(area))

        # A limit failure still reports the network, any other exit does not
        if summary is None or repairs is None or verdict is None or not origins or \
                (result.returncode != 0 and not verdict):
            tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-8:])
            raise InputError(f"{self.label}: scripts/scan_enable_net.tcl gave no network figures "
                             f"(exit {result.returncode}):\n{tail}")
        loads, inverted, cells, deepest = summary
        if sum(count for count, _ in origins.values()) != cells:
            raise InputError(f"{self.label}: scan_en cells by origin do not add up to {cells}")
        self.scan = {
            "cells": cells,
            "area": sum(area for _, area in origins.values()),
            "plan": origins.get("plan", (0, 0.0))[0],
            "repairs": repairs,
            "levels": deepest,
            "loads": loads,
            "inverted": inverted,
            "limit_failures": verdict,
        }


def rst_table(title, levels, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :stub-columns: 1", ""]
    lines.append("   * - Figure")
    lines += [f"     - {level.label}" for level in levels]
    for label, cells in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {cell}" for cell in cells]
    return "\n".join(lines) + "\n"


def build_tables(levels):
    tables = []

    def row(label, read):
        return (label, [read(level) for level in levels])

    # Outline and area
    rows = [
        row("Die area, sign-off (um2)", lambda level: level.figure("die_area_um2")),
        row("Die, width x height, sign-off (um)", lambda level: level.outline("die_width_um", "die_height_um")),
        row("Die in the DEF (um)", lambda level: f"{level.die_um[0]:,.2f} x {level.die_um[1]:,.2f}"),
        row("Core area, sign-off (um2)", lambda level: level.figure("core_area_um2")),
        row("Core, width x height, sign-off (um)", lambda level: level.outline("core_width_um", "core_height_um")),
        row("Core rows in the DEF (um)", lambda level: f"{level.core_um[0]:,.2f} x {level.core_um[1]:,.2f}"),
        row("Standard-cell area, sign-off (um2)", lambda level: level.figure("cell_area_um2")),
        row("Standard-cell area over the regions, DEF (um2)",
            lambda level: number(sum(region["cell_area_um2"] for region in level.regions.values())
                                 + level.outside["cell_area_um2"])),
        row("Macro area, sign-off (um2)", lambda level: level.figure("macro_area_um2")),
        row("Utilization, sign-off (%)", lambda level: level.figure("utilisation_pct", 2)),
    ]
    tables.append(("Outline and area", rows))

    # Hold cells by endpoint group
    groups = list(levels[0].hold)
    for level in levels[1:]:
        if list(level.hold) != groups:
            raise InputError(f"{level.label}: scripts/hold_cells.py gives other endpoint groups than for "
                             f"{levels[0].label}")
    rows = [row(group[0].upper() + group[1:], lambda level, group=group: number(level.hold[group]["buffer"]))
            for group in groups]
    tables.append(("Hold buffers by endpoint group", rows))
    rows = [row(group[0].upper() + group[1:], lambda level, group=group: number(level.hold[group]["delay cell, hold"]
                                                                       + level.hold[group]["delay cell, other"]))
            for group in groups]
    rows.append(row("Of the total, named by other steps than hold repair",
                    lambda level: number(level.hold["total"]["delay cell, other"])))
    tables.append(("Delay cells by endpoint group", rows))

    # Scan enable network
    rows = [
        row("Loads (inverted)", lambda level: f"{level.scan['loads']:,} ({level.scan['inverted']})"),
        row("Buffers and inverters", lambda level: number(level.scan["cells"])),
        row("Of those, placed by the tree plan", lambda level: number(level.scan["plan"])),
        row("Of those, added by repairs", lambda level: number(level.scan["repairs"])),
        row("Cell area (um2)", lambda level: number(level.scan["area"])),
        row("Buffer levels, port to deepest load", lambda level: str(level.scan["levels"])),
        row("Limit failures, slow corner, wires estimated from placement",
            lambda level: str(level.scan["limit_failures"])),
    ]
    tables.append(("Network of ``scan_en``", rows))

    # Clock tree
    rows = []
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            rows.append(row(f"``{clock}`` insertion, late-derated, {corner} (ns)",
                            lambda level, corner=corner, clock=clock: level.clock_figure(corner, clock, 0)))
        for corner, _ in CORNERS:
            rows.append(row(f"``{clock}`` skew with derates, {corner} (ns)",
                            lambda level, corner=corner, clock=clock: level.clock_figure(corner, clock, 1)))
    rows.append(row("Clock tree check", lambda level: level.clock_verdict if level.clock else NOT_RUN))
    rows.append(row("Latest clock arrival, sign-off ``clock_latency_ns`` (ns)",
                    lambda level: level.figure("clock_latency_ns", 3)))
    rows.append(row("Clock skew, sign-off ``clock_skew_ns`` (ns)", lambda level: level.figure("clock_skew_ns", 3)))
    tables.append(("Clock insertion and skew, worse of the two modes", rows))

    # Slack
    rows = []
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner, suffix in CORNERS:
                rows.append(row(f"{kind.capitalize()}, {mode}, {corner} (ns)",
                                lambda level, key=f"{kind}_slack_{mode}_{suffix}_ns": level.figure(key, 3, True)))
        rows.append(row(f"{kind.capitalize()}, worst (ns)",
                        lambda level, key=f"{kind}_slack_ns": level.figure(key, 3, True)))
    tables.append(("Slack with extracted parasitics and derates", rows))

    # Power
    rows = [
        row("Total (mW)", lambda level: level.figure("power_mw", 2)),
        row("Clock network (mW)", lambda level: level.figure("clock_power_mw", 2)),
        row("Macros (mW)", lambda level: level.figure("macro_power_mw", 2)),
    ]
    tables.append(("Power, typical corner, workload activity", rows))

    # Wire length
    rows = [row(layer, lambda level, layer=layer: level.figure(f"wire_length_{layer}_um")) for layer in LAYERS]
    rows.append(row("All layers", lambda level: level.figure("wire_length_um")))
    rows.append(row("Vias", lambda level: level.figure("vias")))
    tables.append(("Routed wire length (um)", rows))

    # Density by region
    regions = list(levels[0].regions)
    for level in levels[1:]:
        if sorted(level.regions) != sorted(regions):
            raise InputError(f"{level.label}: scripts/region_density.py gives other regions than for "
                             f"{levels[0].label}")
    rows = [row(f"``{region}``", lambda level, region=region: f"{100 * level.regions[region]['density']:.1f}%")
            for region in regions]
    tables.append(("Placement density by region", rows))
    rows = [row(f"``{region}``", lambda level, region=region: f"{level.regions[region]['cell_area_um2']:,} of "
                                                     f"{level.regions[region]['free_um2']:,}")
            for region in regions]
    rows.append(row("Outside every region", lambda level: number(level.outside["cell_area_um2"])))
    tables.append(("Cell area and free area by region (um2)", rows))
    return tables


def write_figures(path, levels, tables):
    lines = [f".. Generated by {SCRIPT} (make {MAKE_TARGET}). Do not edit.", "",
             "The figures below were read from these inputs:", ""]
    for level in levels:
        clock = "no clock tree check"
        if level.clock:
            clock = f"clock tree check ``{level.clock_log}`` (measured on ``{level.clock_layout}``)"
        lines.append(f"* {level.label}: layout ``{level.def_path}``, sign-off report ``{level.report_path}`` "
                     f"of ``{level.report_name}`` (verdict {level.verdict}), {clock}.")
        for note in level.notes:
            lines.append(f"  Note that {note}.")
    lines += ["", "Hold cells were counted by ``scripts/hold_cells.py``, the placement density by "
              "``scripts/region_density.py`` and the ``scan_en`` network by ``scripts/scan_enable_net.tcl``, "
              "each on the level's DEF."]
    if any(cell == NOT_RUN for _, rows in tables for _, cells in rows for cell in cells):
        lines.append("A figure reads \"not run\" where the level's sign-off run or clock tree check left it out.")
    lines.append("")
    text = "\n".join(lines) + "\n" + "\n".join(rst_table(title, levels, rows) for title, rows in tables)

    temporary = f"{path}.tmp"
    with open(temporary, "w") as out:
        out.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the figures of two or more levels side by side as a "
                                                 "reStructuredText file.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("LABEL", "DEF", "REPORT_JSON", "CHECK_DIR"),
                        help="one level: its column label, final DEF, sign-off report.json and check folder")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--allow-missing", action="store_true",
                        help="print 'not run' for figures that a partial sign-off run or a missing clock tree "
                             "check lacks, instead of failing")
    args = parser.parse_args()

    try:
        if len(args.level) < 2:
            raise InputError("give two or more levels")
        labels = [entry[0] for entry in args.level]
        if len(set(labels)) != len(labels):
            raise InputError(f"level labels must differ ({', '.join(labels)})")
        out_dir = os.path.dirname(os.path.abspath(args.out))
        if not os.path.isdir(out_dir):
            raise InputError(f"folder {out_dir} of the output not found")
        kit = kit_files()
        levels = [Level(*entry, args.allow_missing) for entry in args.level]
        with tempfile.TemporaryDirectory(prefix="compare_levels_") as work:
            for level in levels:
                progress(f"{level.label}: reading {level.report_path}")
                level.read_report()
                level.read_clock_tree()
                level.read_hold_cells()
                level.read_regions(kit, work)
                level.read_scan_enable(kit)
        tables = build_tables(levels)
        write_figures(args.out, levels, tables)
    except (InputError, OSError) as error:
        print(f"compare levels: FAIL: {error}", file=sys.stderr)
        return 1
    progress(f"wrote {args.out} ({len(levels)} levels, {len(tables)} tables)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
