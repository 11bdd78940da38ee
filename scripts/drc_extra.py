#!/usr/bin/env python3
# Extra DRC rules in parallel groups

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

KIT_DECK = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
            / "drc" / "rule_decks" / "sg13g2_maximal.drc")

# The latch-up rules grow ties or contacts in 0.1 um or 0.21 um steps over the whole chip, so each
# gets a process of its own. The longest groups are listed first, since they start first.
#
# Run LU.c1 tiled on four threads. Its abutted substrate ties merge along every VSS rail into one
# strip across the core (up to 18,656 vertices), and each N+ Activ beside a rail is tested against
# the whole strip. In deep or flat mode that step did not end in over two hours. Tiles cut the strips,
# and the 20 um tile border covers the rule's 6 um growth.
#
# Run the metal group flat. In deep mode M2.c1 marks two Via1 of the two-port SRAM's row decoder
# (RM_IHPSG13_2P_ROWDEC7) whose Metal2 is short on one side only, which the rule allows, and flat
# mode gives no marker there.
GROUPS = [
    ("latchup_c1", r"LU\.c1$", "tiled", 4),
    ("latchup_a", r"LU\.a$", None, None),
    ("latchup_d", r"LU\.d$", None, None),
    ("latchup_d1", r"LU\.d1$", None, None),
    ("implant", r"(pSD|nSDB|EXTB|Sal)\.", None, None),
    ("metal", r"M[1-5]\.[a-z]", "flat", None),
    ("latchup_c", r"LU\.c$", None, None),
    ("active", r"(Act|TGO|Gat)\.", None, None),
    ("contact", r"(Cnt|CntB)\.", None, None),
    ("well", r"(NW|PWB|NBL|NBLB|nmosi)\.", None, None),
    ("device", r"(npn\w*|Rsil|Rppd|Rhi|Sdiod|MIM)\.", None, None),
    ("slit", r"Slt\.", None, None),
    ("pad_seal", r"(Pad\w*|Seal|LBE)\.", None, None),
    ("via", r"V[1-4]\.", None, None),
    ("filler", r"(AFil|GFil|M[1-5]Fil|TM[12]Fil)\.", None, None),
]
TILES = "tiles(500.um)\ntile_borders(20.um)\n"

NAME = re.compile(r"\b[A-Za-z_]\w*\b")
STRING = re.compile(r'"(?:[^"\\]|\\.)*"')
OUTPUT = re.compile(r'output\("([^"]+)"')
RULE_LINE = re.compile(r"^Rule (\S+): (\d+) error")

# Log every step with its time and memory, unbuffered, so that a group that is stopped still shows
# how far it came.
VERBOSE = "$stdout.sync = true\n$stderr.sync = true\nverbose(true)\n"


class DeckError(Exception):
    pass


def names_in(text):
    return set(NAME.findall(STRING.sub('""', text)))


def read_deck(path):
    lines = path.read_text().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.startswith("$start_time")), None)
    first = next((i for i, line in enumerate(lines) if re.match(r"\s*-> ", line)), None)
    if start is None or first is None or first < start:
        raise DeckError(f"{path}: no layer section or no rule blocks found")

    # Derived layers, one assignment a line
    statements = []
    for number, line in enumerate(lines[start + 1:first], start + 2):
        if not line.strip():
            continue
        match = re.match(r"([A-Za-z_]\w*) = ", line)
        if not match:
            raise DeckError(f"{path}:{number}: not a layer assignment")
        statements.append((match.group(1), line))

    # Rule blocks, each with its switch
    blocks = []
    trailer = []
    condition = None
    block = None
    for number, line in enumerate(lines[first:], first + 1):
        if block is not None:
            block.append(line)
            if re.match(r"\s*end\.\(\)", line):
                text = "".join(block)
                blocks.append({"condition": condition, "text": text, "rules": OUTPUT.findall(text)})
                block = None
            continue
        if re.match(r"\s*-> ", line):
            if trailer:
                raise DeckError(f"{path}:{number}: rule block after the closing lines")
            block = [line]
        elif re.match(r"if \$\w+\s*$", line):
            condition = line.split()[1]
        elif line.strip() == "end" and condition:
            condition = None
        elif line.strip():
            trailer.append(line)
    if block is not None or condition is not None:
        raise DeckError(f"{path}: unterminated block at the end")
    return lines[:start + 1], statements, blocks, trailer


def needed_statements(statements, blocks):
    defined = {name for name, _ in statements}
    needed = set()
    for block in blocks:
        needed |= names_in(block["text"]) & defined
    for name, line in reversed(statements):
        if name in needed:
            needed |= names_in(line.split("=", 1)[1]) & defined
    return [line for name, line in statements if name in needed]


def split_deck(deck, deck_dir, only):
    header, statements, blocks, trailer = read_deck(deck)
    members = {name: [] for name, _, _, _ in GROUPS}
    members["other"] = []
    settings = {name: (mode, threads) for name, _, mode, threads in GROUPS}
    for block in blocks:
        if not block["rules"]:
            raise DeckError(f"{deck}: rule block without output:\n{block['text']}")
        first = block["rules"][0]
        group = next((name for name, pattern, _, _ in GROUPS if re.match(pattern, first)), "other")
        members[group].append(block)

    groups = []
    for name, group_blocks in members.items():
        if not group_blocks or (only and name not in only):
            continue
        body = needed_statements(statements, group_blocks)
        for block in group_blocks:
            if block["condition"]:
                body.append(f"if {block['condition']}\n{block['text']}end\n")
            else:
                body.append(block["text"])
        mode, threads = settings.get(name, (None, None))
        path = deck_dir / f"{name}.drc"
        setup = [VERBOSE, TILES] if mode == "tiled" else [VERBOSE]
        path.write_text("".join(header + setup + body + ["\n"] + trailer))
        rules = list(dict.fromkeys(rule for block in group_blocks for rule in block["rules"]))
        groups.append({"name": name, "deck": path, "rules": rules, "mode": mode, "threads": threads,
                       "layers": len(body) - len(group_blocks)})
    unknown = set(only or []) - {group["name"] for group in groups}
    if unknown:
        raise DeckError(f"no such group: {', '.join(sorted(unknown))}")
    return groups


ORIENTATIONS = {
    "r0": lambda x, y: (x, y), "r90": lambda x, y: (-y, x), "r180": lambda x, y: (-x, -y),
    "r270": lambda x, y: (y, -x), "m0": lambda x, y: (x, -y), "m45": lambda x, y: (y, x),
    "m90": lambda x, y: (-x, y), "m135": lambda x, y: (-y, -x),
}


def to_top(cells, cell, x, y):
    # A marker in a cell carries one example instance path, which is followed up to the top.
    for _ in range(20):
        reference = cells.get(cell)
        if not reference:
            break
        cell, trans = reference
        words = trans.split()
        x, y = ORIENTATIONS[words[0]](x, y)
        scale = float(words[1][1:]) if len(words) > 2 else 1.0
        dx, dy = (float(value) for value in words[-1].split(","))
        x, y = x * scale + dx, y * scale + dy
    return x, y


def read_markers(report):
    root = ET.parse(report).getroot()
    categories = [element.findtext("name", "").strip("'")
                  for element in root.find("categories").iter("category")]
    counts = dict.fromkeys(categories, 0)

    # Example instance of each cell with markers
    cells = {}
    for cell in root.find("cells"):
        reference = cell.find("references/ref")
        if reference is not None:
            cells[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))

    # Markers by rule, with a few places on the top cell
    examples = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        examples.setdefault(rule, [])
        if len(examples[rule]) >= 3:
            continue
        value = item.findtext("values/value", "")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
        cell = item.findtext("cell", "").strip()
        place = ""
        if len(numbers) >= 2:
            xs, ys = numbers[0::2], numbers[1::2]
            x, y = to_top(cells, cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            place = f"at ({x:.3f}, {y:.3f}) on the top cell, "
        examples[rule].append(f"{place}in {cell}: {value}")
    return counts, examples


def reported_in_log(path):
    counts = {}
    if path.exists():
        for line in path.read_text(errors="replace").splitlines():
            match = RULE_LINE.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    return counts


def judge(group):
    report = group["report"]
    group["counts"], group["examples"] = {}, {}
    group["partial"] = reported_in_log(group["stdout"])
    if group["state"] != "ran":
        return
    if group["returncode"] != 0:
        group["state"] = f"crashed (exit {group['returncode']})"
        return
    if not report.exists():
        group["state"] = "crashed (no report)"
        return
    try:
        counts, examples = read_markers(report)
    except ET.ParseError as error:
        group["state"] = f"crashed (report unreadable: {error})"
        return
    missing = [rule for rule in group["rules"] if rule not in counts]
    if missing:
        group["state"] = f"crashed (rules missing from report: {' '.join(missing)})"
        return
    group["state"] = "finished"
    group["counts"], group["examples"] = counts, examples


def write_summary(groups, out, settings):
    lines = [f"Extra DRC rules of {settings}",
             "Markers are counted as the reports list them, in deep mode once a cell.", ""]
    lines.append(f"{'group':<12} {'mode':<5} {'threads':>7} {'rules':>5} {'layers':>6} {'state':<22} "
                 f"{'minutes':>8} {'peak GB':>8} {'markers':>8}")
    for group in groups:
        markers = sum(group["counts"].values()) if group["state"] == "finished" else "-"
        minutes = f"{group['wall'] / 60:.1f}" if group.get("wall") is not None else "-"
        memory = f"{group['peak_kb'] / 1048576:.2f}" if group.get("peak_kb") else "-"
        lines.append(f"{group['name']:<12} {group['mode']:<5} {group['threads']:>7} {len(group['rules']):>5} "
                     f"{group['layers']:>6} {group['state']:<22} {minutes:>8} {memory:>8} {markers:>8}")
    lines.append("")

    for group in groups:
        if group["state"] == "finished":
            lines.append(f"{group['name']}: {len(group['rules'])} rules checked, "
                         f"{sum(group['counts'].values())} markers")
            for rule in group["rules"]:
                lines.append(f"  {rule:<20} {group['counts'][rule]:>8}")
                for example in group["examples"].get(rule, []):
                    lines.append(f"      {example}")
        else:
            lines.append(f"{group['name']}: NOT FINISHED ({group['state']}), "
                         f"rules: {' '.join(group['rules'])}")
            if group["partial"]:
                lines.append("  reported before it stopped (not a result of the group):")
                for rule, count in group["partial"].items():
                    lines.append(f"  {rule:<20} {count:>8}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Run the kit's extra DRC rules split into groups.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cores", type=int, default=6)
    parser.add_argument("--limit-minutes", type=float, default=150.0)
    parser.add_argument("--mode", choices=["deep", "flat"], default="deep")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--groups", nargs="*", help="run only these groups")
    parser.add_argument("--deck", type=Path, default=KIT_DECK)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    # Check inputs
    for path in (args.gds, args.deck):
        if not path.is_file():
            print(f"error: {path} not found", file=sys.stderr)
            return 2
    if not shutil.which(args.klayout) or not shutil.which("taskset"):
        print(f"error: {args.klayout} or taskset not found", file=sys.stderr)
        return 2
    available = sorted(os.sched_getaffinity(0))
    if not 1 <= args.cores <= len(available):
        print(f"error: --cores must be 1 to {len(available)}", file=sys.stderr)
        return 2
    cpus = ",".join(str(cpu) for cpu in available[-args.cores:])

    # Split the kit's deck into group decks
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    deck_dir = args.out / "decks"
    deck_dir.mkdir(exist_ok=True)
    try:
        groups = split_deck(args.deck, deck_dir, args.groups)
    except DeckError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    for group in groups:
        group["mode"] = group["mode"] or args.mode
        group["threads"] = min(group["threads"] or args.threads, args.cores)
    gds = args.gds.resolve()
    settings = (f"{gds} ({args.top}), {args.mode} mode and {args.threads} thread(s) unless the group "
                f"sets its own, {args.cores} cores ({cpus}), limit {args.limit_minutes:g} min a group")
    print(f"drc_extra: {settings}", flush=True)
    print(f"drc_extra: {sum(len(group['rules']) for group in groups)} rules in {len(groups)} groups, "
          f"decks in {deck_dir}", flush=True)

    # Stop cleanly on a signal, so that the summary still tells what ran
    stopping = []
    signal.signal(signal.SIGTERM, lambda number, frame: stopping.append(number))
    signal.signal(signal.SIGINT, lambda number, frame: stopping.append(number))

    # Run the groups side by side
    pending = list(groups)
    running = []
    for group in groups:
        group.update(state="not started", wall=None, peak_kb=None, returncode=None,
                     report=args.out / f"{group['name']}.lyrdb", stdout=args.out / f"{group['name']}.out")
        group["report"].unlink(missing_ok=True)
    limit = args.limit_minutes * 60
    while pending or running:
        while (pending and not stopping
               and sum(other["threads"] for other in running) + pending[0]["threads"] <= args.cores):
            group = pending.pop(0)
            command = ["taskset", "-c", cpus, args.klayout, "-b", "-r", str(group["deck"]),
                       "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                       "-rd", f"report={group['report']}", "-rd", f"log={args.out / group['name']}.log",
                       "-rd", f"threads={group['threads']}",
                       "-rd", f"run_mode={'flat' if group['mode'] == 'tiled' else group['mode']}",
                       "-rd", "no_recommended=false"]
            with open(group["stdout"], "w") as stdout:
                group["process"] = subprocess.Popen(command, stdout=stdout, stderr=subprocess.STDOUT,
                                                    start_new_session=True)
            group["start"] = time.monotonic()
            group["state"] = "running"
            running.append(group)
            print(f"drc_extra: {time.strftime('%H:%M:%S')} start {group['name']} "
                  f"({len(group['rules'])} rules, {group['layers']} layers, {group['mode']}, "
                  f"{group['threads']} thread(s))", flush=True)

        time.sleep(5)
        for group in list(running):
            pid, status, usage = os.wait4(group["process"].pid, os.WNOHANG)
            elapsed = time.monotonic() - group["start"]
            if pid:
                group["returncode"] = os.waitstatus_to_exitcode(status)
                group["process"].returncode = group["returncode"]
                group.update(state="ran", wall=elapsed, peak_kb=usage.ru_maxrss)
            elif elapsed > limit or stopping:
                os.killpg(group["process"].pid, signal.SIGTERM)
                try:
                    group["process"].wait(30)
                except subprocess.TimeoutExpired:
                    os.killpg(group["process"].pid, signal.SIGKILL)
                    group["process"].wait()
                group.update(state="timed out" if elapsed > limit else "stopped", wall=elapsed)
            else:
                continue
            running.remove(group)
            judge(group)
            print(f"drc_extra: {time.strftime('%H:%M:%S')} {group['name']} {group['state']} after "
                  f"{elapsed / 60:.1f} min", flush=True)
        if stopping and not running:
            break

    # Summarize from the reports
    for group in pending:
        judge(group)
    print(write_summary(groups, args.out, settings), end="")
    if any(group["state"] != "finished" for group in groups):
        print("drc_extra: FAIL, not every group finished", flush=True)
        return 2
    if any(sum(group["counts"].values()) for group in groups):
        print("drc_extra: FAIL, markers found", flush=True)
        return 1
    print("drc_extra: PASS, every group finished without markers", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
