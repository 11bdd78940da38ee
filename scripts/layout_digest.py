#!/usr/bin/env python3
# Digest of a layout's cells, wires and vias

import argparse
import hashlib
import sys
from pathlib import Path

BUCKETS = 256
BUCKETED = ("COMPONENTS", "NETS")
REQUIRED = ("COMPONENTS", "SPECIALNETS", "NETS")
MODULUS = 1 << 256

# The header is left out: the writer's comment line, the design name, units, die area, rows and tracks
HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
          "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}

# The DEF writer starts each further line of a statement with one of these
CONTINUATIONS = {"+", "(", "NEW", ";"}


class DefError(Exception):
    pass


def is_number(word):
    return word.lstrip("-").isdigit()


def check_parentheses(tokens, line):
    depth = 0
    for word in tokens:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        if depth not in (0, 1):
            raise DefError(f"line {line}: unbalanced parentheses")
    if depth:
        raise DefError(f"line {line}: unbalanced parentheses")


def check_segment(segment, line):
    if not segment or segment[0] in ("(", ")") or is_number(segment[0]):
        raise DefError(f"line {line}: a wiring segment does not start with a layer")
    index = 1
    while index < len(segment):
        if segment[index] != "(":
            index += 1
            continue
        close = segment.index(")", index)
        inside = segment[index + 1:close]
        is_rect = segment[index - 1] == "RECT"
        if is_rect and (len(inside) != 4 or not all(map(is_number, inside))):
            raise DefError(f"line {line}: a RECT does not have four coordinates")
        if not is_rect and (len(inside) not in (2, 3) or not all(is_number(word) or word == "*" for word in inside)):
            raise DefError(f"line {line}: a wiring point is not ( x y [extension] )")
        index = close + 1


def read_wiring(body, index, line):
    segments = []
    segment = []
    while index < len(body):
        word = body[index]
        if word == "+":
            if index + 2 < len(body) and body[index + 1] in SEGMENT_OPTIONS:
                segment += body[index:index + 3]
                index += 3
                continue
            break
        if word == "NEW":
            segments.append(segment)
            segment = []
        else:
            segment.append(word)
        index += 1
    segments.append(segment)
    for part in segments:
        check_segment(part, line)
    return index, segments


def split_net(tokens, line):
    body = tokens[2:-1]
    connections = []
    index = 0
    while index < len(body) and body[index] == "(":
        close = body.index(")", index)
        connections.append(" ".join(body[index + 1:close]))
        index = close + 1
    options = []
    wirings = []
    while index < len(body):
        if body[index] != "+" or index + 1 == len(body):
            raise DefError(f"line {line}: net {tokens[1]} has '{body[index]}' where an option should start")
        keyword = body[index + 1]
        if keyword in WIRING:
            kind = keyword
            index += 2
            if keyword == "SHIELD":
                kind = f"SHIELD {body[index]}"
                index += 1
            index, segments = read_wiring(body, index, line)
            wirings.append((kind, segments))
            continue
        end = index + 1
        while end < len(body) and body[end] != "+":
            end += 1
        options.append(" ".join(body[index + 1:end]))
        index = end
    return sorted(connections), options, wirings


def bucket(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest()[:4], "big") % BUCKETS


class Section:
    def __init__(self, name, declared):
        self.name = name
        self.declared = declared
        self.statements = 0
        self.groups = {}
        self.members = {}

    def add(self, key, record, member):
        value = int.from_bytes(hashlib.sha256(record.encode()).digest(), "big")
        group = self.groups.setdefault(key, [0, 0])
        group[0] += 1
        group[1] = (group[1] + value) % MODULUS
        names = self.members.setdefault(key, [])
        if len(names) < 3 and member not in names:
            names.append(member)

    def statement(self, tokens, line):
        check_parentheses(tokens, line)
        if len(tokens) < 3:
            raise DefError(f"line {line}: a statement of {self.name} has no name")
        name = tokens[1]
        self.statements += 1
        if self.name == "COMPONENTS":
            self.component(tokens, line)
        elif self.name == "NETS":
            connections, options, wirings = split_net(tokens, line)
            wires = [f"{kind} {' '.join(segment)}" for kind, segments in wirings for segment in segments]
            self.add(bucket(name), " | ".join([name] + connections + options + sorted(wires)), name)
        elif self.name == "SPECIALNETS":
            connections, options, wirings = split_net(tokens, line)
            self.add(f"{name} net", " | ".join([name] + connections + options), name)
            for kind, segments in wirings:
                for segment in segments:
                    self.add(f"{name} {segment[0]}", f"{kind} {' '.join(segment)}", name)
        else:
            self.add("all", " ".join(tokens), name)

    def component(self, tokens, line):
        placed = [index for index, word in enumerate(tokens) if word in PLACEMENTS and tokens[index - 1] == "+"]
        unplaced = [index for index, word in enumerate(tokens) if word == "UNPLACED" and tokens[index - 1] == "+"]
        if len(placed) + len(unplaced) != 1:
            raise DefError(f"line {line}: component {tokens[1]} has no single placement")
        if placed:
            index = placed[0]
            location = tokens[index + 1:index + 6]
            if (len(location) != 5 or location[0] != "(" or location[3] != ")" or not is_number(location[1])
                    or not is_number(location[2]) or location[4] not in ORIENTATIONS):
                raise DefError(f"line {line}: component {tokens[1]} has no location and orientation")
        self.add(bucket(tokens[1]), " ".join(tokens[1:-1]), tokens[1])

    def lines(self):
        keys = sorted(self.groups, key=lambda key: (isinstance(key, str), key))
        return [f"{key} {self.groups[key][0]} {self.groups[key][1]:064x}" for key in keys]

    def sha256(self):
        return hashlib.sha256("\n".join(self.lines()).encode()).hexdigest()


def read_def(path):
    sections = {}
    section = None
    statement = []
    start = 0
    in_properties = False
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise DefError(f"line {number}: text after END DESIGN")

            # Skip the header, then open each section
            if section is None:
                if in_properties:
                    in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words == ["END", "DESIGN"]:
                    ended = True
                elif words[0] == "PROPERTYDEFINITIONS" and not sections:
                    in_properties = True
                elif words[0] in HEADER and not sections:
                    pass
                elif words[0] in SECTIONS and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    if words[0] in sections:
                        raise DefError(f"line {number}: a second {words[0]} section")
                    section = Section(words[0], int(words[1]))
                else:
                    raise DefError(f"line {number}: unexpected '{line.strip()[:60]}'")
                continue

            # Close the section once every statement is read
            if words[0] == "END" and not statement:
                if words[1:] != [section.name]:
                    raise DefError(f"line {number}: '{line.strip()[:60]}' inside {section.name}")
                if section.statements != section.declared:
                    raise DefError(f"{section.name} declares {section.declared} statements and holds {section.statements}")
                sections[section.name] = section
                section = None
                continue

            # Join statements that run over several lines
            if not statement:
                if words[0] != "-":
                    raise DefError(f"line {number}: '{line.strip()[:60]}' does not start a statement of {section.name}")
                start = number
            elif words[0] not in CONTINUATIONS:
                raise DefError(f"line {number}: '{line.strip()[:60]}' does not continue the statement of line {start}")
            statement += words
            if statement[-1].endswith(";"):
                if statement[-1] != ";":
                    statement[-1:] = [statement[-1][:-1], ";"]
                section.statement(statement, start)
                statement = []
    if section is not None:
        raise DefError(f"the DEF ends inside {section.name}, after {section.statements} of {section.declared} statements")
    if not ended:
        raise DefError("the DEF ends without END DESIGN")
    for name in REQUIRED:
        if name not in sections or not sections[name].statements:
            raise DefError(f"no {name} or an empty one")
    return sections


def write_digest(path, name, sections):
    lines = [
        f"# Layout digest of {name}, generated by scripts/layout_digest.py (make layout-digests). Do not edit it.",
        "# It covers every statement of the DEF after its header. A section line gives the statement count and",
        "# the SHA-256 over its groups. Components and nets are grouped into buckets by a hash of their name,",
        "# special nets into the net's own statement and its wiring on each layer. A bucket or group line gives",
        "# the records in it and the first 16 hex digits of the sum of their SHA-256.",
        f"buckets {BUCKETS}",
    ]
    lines += [f"section {section.name} {section.statements} {section.sha256()}" for section in sections.values()]
    for section in sections.values():
        kind = "bucket" if section.name in BUCKETED else "group"
        if section.name in BUCKETED or section.name == "SPECIALNETS":
            lines += [f"{kind} {section.name} {line[:-48]}" for line in section.lines()]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_digest(path):
    digest = {"sections": {}, "groups": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "buckets" and len(words) == 2 and words[1].isdigit():
            digest["buckets"] = int(words[1])
        elif words[0] == "section" and len(words) == 4 and words[2].isdigit() and len(words[3]) == 64:
            digest["sections"][words[1]] = (int(words[2]), words[3])
        elif words[0] in ("bucket", "group") and len(words) >= 5 and words[-2].isdigit() and len(words[-1]) == 16:
            key = int(words[2]) if words[0] == "bucket" else " ".join(words[2:-2])
            digest["groups"].setdefault(words[1], {})[key] = (int(words[-2]), words[-1])
        else:
            raise ValueError(f"unexpected line '{line.strip()[:60]}'")
    if digest.get("buckets") != BUCKETS:
        raise ValueError(f"no 'buckets {BUCKETS}' line")
    for name in REQUIRED:
        if name not in digest["sections"] or name not in digest["groups"]:
            raise ValueError(f"no {name} lines")
    return digest


def compare(digest, sections):
    summary = []
    for name in sorted(set(digest["sections"]) - set(sections)):
        summary.append(f"{name}: missing from the database")
    for name in sorted(set(sections) - set(digest["sections"])):
        summary.append(f"{name}: not in the digest")
    for name, section in sections.items():
        if name not in digest["sections"]:
            continue
        count, sha = digest["sections"][name]
        if (count, sha) == (section.statements, section.sha256()):
            continue
        print(f"  {name}: {count} statements in the digest, {section.statements} in the database")
        if name not in digest["groups"]:
            summary.append(f"{name}: differs")
            continue
        old = digest["groups"][name]
        new = {key: (records, f"{value:064x}"[:16]) for key, (records, value) in section.groups.items()}
        changed = sorted((key for key in set(old) | set(new) if old.get(key) != new.get(key)),
                         key=lambda key: (isinstance(key, str), key))
        for key in changed[:12]:
            before = old.get(key, (0, ""))[0]
            after = new.get(key, (0, ""))[0]
            if name in BUCKETED:
                members = section.members.get(key, [])
                held = ", holds " + ", ".join(members) + (" and others" if after > len(members) else "") if members else ""
                print(f"    bucket {key}: {before} records in the digest, {after} in the database{held}")
            else:
                print(f"    {key}: {before} records in the digest, {after} in the database")
        if len(changed) > 12:
            print(f"    ... and {len(changed) - 12} more")
        if not changed:
            summary.append(f"{name}: differs")
        elif name in BUCKETED:
            summary.append(f"{name}: {len(changed)} of {BUCKETS} buckets differ")
        else:
            shown = ", ".join(str(key) for key in changed[:4]) + (", ..." if len(changed) > 4 else "")
            summary.append(f"{name}: {len(changed)} of {len(set(old) | set(new))} groups differ ({shown})")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write or check a digest of the cells, wires and vias of a DEF.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="digest to write")
    parser.add_argument("--digest", help="digest to check against")
    parser.add_argument("--name", default="the database", help="level that the DEF holds, for the messages")
    parser.add_argument("--quiet", action="store_true", help="print the result line and the differences only")
    args = parser.parse_args()
    target = args.out if args.action == "write" else args.digest
    if not target:
        parser.error("write needs --out and check needs --digest")

    def progress(text):
        if not args.quiet:
            print(text, flush=True)

    # Read the DEF
    progress(f"Reading DEF {args.def_file}")
    try:
        sections = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError, DefError) as error:
        print(f"layout digest: {args.name} cannot be read from {args.def_file} ({error})")
        return 1
    progress("Read " + ", ".join(f"{name} {section.statements}" for name, section in sections.items()))

    if args.action == "write":
        write_digest(args.out, args.name, sections)
        print(f"layout digest: wrote {args.out} for {args.name}")
        return 0

    # Compare with the digest
    progress(f"Reading digest {args.digest}")
    try:
        digest = read_digest(args.digest)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"layout digest: {args.digest} cannot be read as a layout digest ({error})")
        return 1
    summary = compare(digest, sections)
    if summary:
        print(f"layout digest: {args.name} does not match {args.digest} ({'; '.join(summary)})")
        return 1
    print(f"layout digest: {args.name} matches {args.digest} ({sections['COMPONENTS'].statements} components, "
          f"{sections['NETS'].statements} nets, {sections['SPECIALNETS'].statements} special nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
