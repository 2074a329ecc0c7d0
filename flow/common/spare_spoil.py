#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from spare_check import COVER_LIMIT, GATES, SPARE_MASTER, SPARE_NAME, InputError, read_def

FAULTS = ("untie", "drop", "far", "load", "clock", "strip", "garble", "cut", "none")
BLOCK_MASTER = re.compile(r"^(fakeram|fakeregfile|window_proc)")
PLACEMENT = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
DISTANCE = 200.0


class Spoil:
    def __init__(self):
        self.drop = set()
        self.move = {}
        self.unhook = set()
        self.hook = defaultdict(list)
        self.garble = False
        self.cut = False
        self.message = ""


def spares_of(design):
    found = {}
    for name, (master, x, y, orient) in design.cells.items():
        match = SPARE_NAME.match(name)
        family = SPARE_MASTER.match(master)
        if match and family:
            found[name] = (int(match.group(1)), family.group(1))
    return found


def connections(design, name):
    return sorted(design.pin_net.get(name, {}).items())


# FAULTS
def plan(design, fault):
    spoil = Spoil()
    spares = spares_of(design)
    if fault not in ("garble", "cut", "none") and not spares:
        raise InputError("%s has no spare to spoil" % design.path)
    ordered = sorted(spares)

    if fault == "untie":
        for name in ordered:
            if spares[name][1] in GATES:
                inputs = [(pin, net) for pin, net in connections(design, name) if pin != "Y"]
                if inputs:
                    pin, net = inputs[0]
                    spoil.unhook.add((name, pin))
                    spoil.message = "removed %s %s from net %s" % (name, pin, net)
                    return spoil
        raise InputError("no gate spare with a connected input")

    if fault == "drop":
        groups = sorted({group for group, family in spares.values() if family == "XOR2"})
        if not groups:
            raise InputError("no group with an XOR2")
        spoil.drop = {name for name, (group, family) in spares.items() if group == groups[0] and family == "XOR2"}
        spoil.unhook = {(name, pin) for name in spoil.drop for pin, _ in connections(design, name)}
        spoil.message = "removed %s from group %03d" % (", ".join(sorted(spoil.drop)), groups[0])
        return spoil

    if fault == "strip":
        spoil.drop = set(spares)
        spoil.unhook = {(name, pin) for name in spoil.drop for pin, _ in connections(design, name)}
        spoil.message = "removed all %d spares" % len(spoil.drop)
        return spoil

    if fault == "clock":
        for name in ordered:
            net = design.pin_net.get(name, {}).get("CLK")
            if spares[name][1] == "SDFH" and net:
                spoil.unhook.add((name, "CLK"))
                spoil.message = "removed %s CLK from net %s" % (name, net)
                return spoil
        raise InputError("no spare flop with a clock net")

    if fault == "load":
        spare_names = set(spares)
        target = None
        for net, members in design.nets.items():
            if (len(members) >= 2 and net not in design.supplies and design.net_use.get(net, "SIGNAL") == "SIGNAL"
                    and all(instance is not None and instance not in spare_names for instance, _ in members)):
                target = net
                break
        if target is None:
            raise InputError("no functional net to load")
        for name in ordered:
            if spares[name][1] in GATES:
                current = design.pin_net.get(name, {}).get("Y")
                if current is None or len(design.nets.get(current, ())) == 1:
                    if current:
                        spoil.unhook.add((name, "Y"))
                    spoil.hook[target].append((name, "Y"))
                    spoil.message = "connected %s Y to net %s" % (name, target)
                    return spoil
        raise InputError("no gate spare with an open output")

    if fault == "far":
        return plan_far(design, spares, spoil)

    spoil.garble = fault == "garble"
    spoil.cut = fault == "cut"
    spoil.message = {"garble": "put a line that no reader understands into NETS",
                     "cut": "stopped the copy halfway through NETS", "none": "copied unchanged"}[fault]
    return spoil


# The group moved is the one that most cells have alone within the limit,
# judged roughly from the cells' origins and the groups' centres, so that the
# move leaves cells uncovered.
def plan_far(design, spares, spoil):
    members = defaultdict(list)
    for name, (group, family) in spares.items():
        master, x, y, orient = design.cells[name]
        members[group].append((name, x, y))
    centres = {group: (sum(item[1] for item in items) / len(items), sum(item[2] for item in items) / len(items))
               for group, items in members.items()}
    alone = defaultdict(int)
    for name, (master, x, y, orient) in design.cells.items():
        if name in spares or x is None or BLOCK_MASTER.match(master):
            continue
        near = [group for group, (cx, cy) in centres.items() if abs(cx - x) + abs(cy - y) <= COVER_LIMIT]
        if len(near) == 1:
            alone[near[0]] += 1
    if not alone:
        raise InputError("no group covers a cell alone, so moving one would uncover nothing")
    group = max(sorted(alone), key=lambda item: alone[item])

    left, bottom, right, top = design.die
    cx, cy = centres[group]
    choices = [(DISTANCE, 0.0), (-DISTANCE, 0.0), (0.0, DISTANCE), (0.0, -DISTANCE)]
    inside = [(dx, dy) for dx, dy in choices if left <= cx + dx <= right and bottom <= cy + dy <= top]
    dx, dy = inside[0] if inside else ((DISTANCE, 0.0) if cx < (left + right) / 2 else (-DISTANCE, 0.0))
    for name, x, y in members[group]:
        spoil.move[name] = (round(dx * design.scale), round(dy * design.scale))
    spoil.message = "moved group %03d by (%.0f, %.0f) um%s; about %d cells had no other group within %.0f um" % (
        group, dx, dy, "" if inside else ", off the die", alone[group], COVER_LIMIT)
    return spoil


# WRITER
def write(source, target, design, spoil):
    pattern = None
    if spoil.unhook:
        names = sorted({instance for instance, _ in spoil.unhook})
        pattern = re.compile(r"\( (%s) (\S+) \) ?" % "|".join(re.escape(name) for name in names))
    section = None
    nets_seen = 0
    nets_total = len(design.nets)
    with open(source) as reader, open(target, "w") as writer:
        skipping = False
        for line in reader:
            words = line.split(None, 2)
            if section is None and words[:1] and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                if section == "COMPONENTS" and spoil.drop:
                    dropped = sum(name in design.cells for name in spoil.drop)
                    line = "COMPONENTS %d ;\n" % (int(words[1]) - dropped)
                writer.write(line)
                if section == "NETS" and spoil.garble:
                    writer.write("    ? this line was put here to be unreadable\n")
                continue
            if section and line.strip() == "END " + section:
                section = None
                writer.write(line)
                continue

            if section == "COMPONENTS":
                if skipping or (words[:1] == ["-"] and words[1] in spoil.drop):
                    skipping = not line.rstrip().endswith(";")
                    continue
                if words[:1] == ["-"] and words[1] in spoil.move:
                    dx, dy = spoil.move[words[1]]
                    line = PLACEMENT.sub(lambda match: "%s%d %d%s" % (
                        match.group(1), int(match.group(2)) + dx, int(match.group(3)) + dy, match.group(4)), line)
            elif section in ("NETS", "SPECIALNETS"):
                if pattern and "spare_g" in line:
                    line = pattern.sub(lambda match: "" if (match.group(1), match.group(2)) in spoil.unhook
                                       else match.group(0), line)
                if section == "NETS" and words[:1] == ["-"]:
                    nets_seen += 1
                    if spoil.cut and nets_seen > nets_total // 2:
                        return
                    added = spoil.hook.get(words[1])
                    if added:
                        extra = " ".join("( %s %s )" % item for item in added)
                        line = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + " " + extra, line, count=1)
            writer.write(line)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with one fault in its spare cells.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out_file", metavar="OUT.def")
    parser.add_argument("--fault", choices=FAULTS, required=True)
    arguments = parser.parse_args()
    try:
        design = read_def(arguments.def_file)
        spoil = plan(design, arguments.fault)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out_file)), exist_ok=True)
        write(arguments.def_file, arguments.out_file, design, spoil)
    except (InputError, OSError) as error:
        print("spare spoil: %s" % error)
        return 1
    print("spare spoil %s: %s" % (arguments.fault, spoil.message))
    return 0


if __name__ == "__main__":
    sys.exit(main())
