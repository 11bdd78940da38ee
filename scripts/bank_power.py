#!/usr/bin/env python3
"""Clock-edge power of the image banks, priced with the joint state of each port's enables.

Sign-off's power prices each bank clock edge by the Liberty condition of its port's MEN, WEN and REN,
taking the probability of a condition as the product of the pins' own probabilities. Where two enables
of a port hang on one net, as in a bank wrapper that drives MEN and REN from one select, that product
squares the access rate. This script prices the clock pins again from the same activity, with pins on
one net taken together, and gives the power total with that share of each bank corrected.

It reads the run folder of sign-off's power (report.json, activity/activity.tcl, power/instances.tsv),
the routed netlist for the enable nets of each bank, and the Liberty of the bank at the corner that the
power run used. With --exclusive-selects, a port whose MEN is the OR of a write select and a read select
that are never high together (the single-port banks) is priced as idle, writing or reading, after the
activity shows P(MEN) = P(WEN) + P(REN). It stops on a missing file, bank, pin or condition. Exit 1: corrected total above
--limit-mw.
"""

import argparse
import itertools
import json
import re
import sys
import tomllib

BANK_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ENABLES = ("MEN", "WEN", "REN")


def fail(message):
    print("bank_power: " + message, file=sys.stderr)
    sys.exit(2)


def liberty_edges(path, ports):
    """Rise energy (pJ) of each clock pin by its when-condition."""
    text = open(path).read()
    edges = {}
    for port in ports:
        match = re.search(r"pin\(%s_CLK\)\s*\{" % port, text)
        if not match:
            fail("%s has no pin %s_CLK" % (path, port))
        depth, end = 1, match.end()
        while depth:
            end += 1
            depth += {"{": 1, "}": -1}.get(text[end - 1], 0)
        body = text[match.end():end]
        table = {}
        for when, energy in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\)',
                                       body):
            literals = {}
            for term in when.split("&"):
                term = term.strip()
                literals[term.lstrip("!").strip()] = not term.startswith("!")
            table[tuple(literals.get("%s_%s" % (port, name)) for name in ENABLES)] = float(energy)
        if len(table) != 8 or any(None in key for key in table):
            fail("%s: pin %s_CLK does not give all eight enable conditions" % (path, port))
        edges[port] = table
    return edges


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("%s holds no activity" % path)
    return activity


def bank_nets(path, cell):
    """Source net of the enables and clocks of each bank instance in the netlist, traced back through
    buffers and delay cells, since hold repair gives two enables of one select buffers of their own."""
    text = open(path).read()
    banks = {}
    for match in re.finditer(r"%s\s+\\?(\S+)\s*\((.*?)\);" % cell, text, re.S):
        pins = dict(re.findall(r"\.([AB]_(?:MEN|WEN|REN|CLK))\(([^)]*)\)", match.group(2)))
        banks[match.group(1)] = {pin: net.strip() for pin, net in pins.items()}
    source = {}
    for match in re.finditer(r"(sg13g2_(?:buf|dlygate)\w*)\s+\\?\S+\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(A|X)\(([^)]*)\)", match.group(2)))
        if "A" in pins and "X" in pins:
            source[pins["X"].strip()] = pins["A"].strip()
    for pins in banks.values():
        for pin, net in pins.items():
            steps = 0
            while net in source and steps < 100:
                net, steps = source[net], steps + 1
            pins[pin] = net
    return banks


def clock_power(port, pins, nets, activity, table, joint, exclusive=False):
    """Power (mW) of one clock pin over the eight conditions."""
    rate = activity[pins["CLK"]][0] / 2.0
    probability = {name: activity[pins[name]][1] for name in ENABLES}
    total = 0.0
    for values in itertools.product((False, True), repeat=3):
        if joint and exclusive:
            # MEN is the OR of a write select (WEN) and a read select (REN) that are never high together,
            # so a cycle is idle, a write or a read
            chance = {(False, False, False): 1.0 - probability["WEN"] - probability["REN"],
                      (True, True, False): probability["WEN"],
                      (True, False, True): probability["REN"]}.get(values, 0.0)
        elif joint:
            chance = 1.0
            groups = {}
            for name, value in zip(ENABLES, values):
                groups.setdefault(nets[name], []).append((name, value))
            for members in groups.values():
                wanted = {value for name, value in members}
                if len(wanted) > 1:
                    chance = 0.0
                    break
                p = probability[members[0][0]]
                chance *= p if wanted.pop() else 1.0 - p
        else:
            chance = 1.0
            for name, value in zip(ENABLES, values):
                chance *= probability[name] if value else 1.0 - probability[name]
        total += chance * table[values] * 1e-12 * rate * 1e3
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True, help="sign-off's run folder of the power check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", default=BANK_CELL, help="bank macro (default %(default)s)")
    parser.add_argument("--banks", type=int, default=8, help="bank macros in the design (default %(default)s)")
    parser.add_argument("--ports", default="AB", help="ports of the bank macro (default %(default)s)")
    parser.add_argument("--exclusive-selects", action="store_true",
                        help="each port's MEN is the OR of its WEN and REN, which are never high together; "
                             "checked on the activity as P(MEN) = P(WEN) + P(REN) within --tolerance")
    parser.add_argument("--tolerance", type=float, default=0.002)
    limit = parser.add_mutually_exclusive_group(required=True)
    limit.add_argument("--limit-mw", type=float)
    limit.add_argument("--limits", help="limits file whose power_mw goal gives the limit")
    limit.add_argument("--no-limit", action="store_true", help="report the repricing and judge nothing")
    options = parser.parse_args()
    if options.limits:
        goals = [goal for goal in tomllib.load(open(options.limits, "rb")).get("goal", [])
                 if goal.get("figure") == "power_mw" and "max" in goal]
        if len(goals) != 1:
            fail("%s gives %d power_mw goals with a max, not one" % (options.limits, len(goals)))
        options.limit_mw = float(goals[0]["max"])

    report = json.load(open(options.run + "/report.json"))
    total = report.get("figures", {}).get("power_mw")
    if not isinstance(total, (int, float)):
        fail("%s/report.json has no power_mw" % options.run)
    activity = read_activity(options.run + "/activity/activity.tcl")
    internal = {}
    for line in open(options.run + "/power/instances.tsv"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] == options.cell:
            internal[fields[0]] = float(fields[2]) * 1e3
    edges = liberty_edges(options.liberty, options.ports)
    netlist = bank_nets(options.netlist, options.cell)
    if sorted(netlist) != sorted(internal) or len(internal) != options.banks:
        fail("banks in the netlist %s and in the power list %s differ" % (sorted(netlist), sorted(internal)))

    print("%-26s %10s %10s %10s %10s" % ("bank", "internal", "as priced", "joint", "corrected"))
    correction = 0.0
    for bank in sorted(internal):
        priced = joint = 0.0
        for port in options.ports:
            pins = {name: "%s.%s_%s" % (bank, port, name) for name in ENABLES + ("CLK",)}
            missing = [pin for pin in pins.values() if pin not in activity]
            if missing:
                fail("no activity for %s" % ", ".join(missing))
            nets = {name: netlist[bank].get("%s_%s" % (port, name)) for name in ENABLES}
            if None in nets.values():
                fail("%s: the netlist leaves an enable of port %s unconnected" % (bank, port))
            if options.exclusive_selects:
                men, wen, ren = (activity[pins[name]][1] for name in ENABLES)
                if abs(men - wen - ren) > options.tolerance:
                    fail("%s port %s: P(MEN) %.4f is not P(WEN) + P(REN) = %.4f, so the selects are not exclusive"
                         % (bank, port, men, wen + ren))
            priced += clock_power(port, pins, nets, activity, edges[port], joint=False)
            joint += clock_power(port, pins, nets, activity, edges[port], joint=True,
                                 exclusive=options.exclusive_selects)
        if priced > internal[bank] * 1.01 + 1e-6:
            fail("%s: the clock pins priced alone (%.4f mW) exceed the bank's internal power (%.4f mW)"
                 % (bank, priced, internal[bank]))
        correction += joint - priced
        print("%-26s %10.4f %10.4f %10.4f %10.4f" % (bank, internal[bank], priced, joint,
                                                    internal[bank] - priced + joint))
    corrected = total + correction
    if options.no_limit:
        print("sign-off power_mw %.3f, bank clock edges %+.3f mW, corrected %.3f mW, not judged"
              % (total, correction, corrected))
        return 0
    print("sign-off power_mw %.3f, bank clock edges %+.3f mW, corrected %.3f mW, limit %.1f mW"
          % (total, correction, corrected, options.limit_mw))
    if corrected > options.limit_mw:
        print("bank_power: FAIL, corrected total above the limit")
        return 1
    print("bank_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
