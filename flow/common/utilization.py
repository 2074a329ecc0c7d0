#!/usr/bin/env python3
import argparse
import os
import re
import sys

SWAPPED = {"W", "E", "FW", "FE"}
FILL = re.compile(r"^(FILLER|DECAP)")


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("%s: no such LEF" % path)
        master = site = None
        definitions = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "size": None, "pins": False}
                masters[words[1]] = master
            elif words[0] == "SITE" and len(words) > 1 and master is None:
                site = words[1]
            elif words[0] in ("PIN", "OBS") and master is not None:
                master["pins"] = True
            elif words[0] == "CLASS" and master is not None and not master["pins"]:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if master is not None and master["size"] is None:
                    master["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1:
                if site is not None and words[1] == site:
                    site = None
                elif master is not None and words[1] in masters and masters[words[1]] is master:
                    master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError("LEF macro %s has no size" % name)
    return masters, sites


# DEF
def def_section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path, masters, sites):
    if not os.path.isfile(path):
        raise InputError("%s: no such DEF" % path)
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not design:
        raise InputError("%s: no DESIGN or UNITS line" % path)
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, across, up, step_x, step_y = match.groups()
        if site not in sites:
            raise InputError("%s: row site %s is in no LEF" % (path, site))
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        across, up = int(across), int(up)
        right = x + (across - 1) * int(step_x) / scale + width
        top = y + (up - 1) * int(step_y) / scale + height
        rows.append((x, y, right, top))
    if not rows:
        raise InputError("%s: no rows" % path)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))

    section = def_section(text, "COMPONENTS")
    if not section:
        raise InputError("%s: no components" % path)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    obstacles = []
    for words in statements(section):
        name, master_name = words[0], words[1]
        if master_name not in masters:
            raise InputError("%s: component %s of %s, which no LEF gives" % (path, name, master_name))
        master = masters[master_name]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            if "PLACED" not in words and "FIXED" not in words:
                raise InputError("%s: macro %s is not placed" % (path, name))
            at = words.index("(")
            x, y = int(words[at + 1]) / scale, int(words[at + 2]) / scale
            orient = words[at + 4]
            if orient in SWAPPED:
                width, height = height, width
            obstacles.append((x, y, x + width, y + height))
            macro_area += width * height
        elif not master["class"].startswith("CORE SPACER") and not FILL.match(master_name):
            cell_area += width * height
            cells += 1

    for words in statements(def_section(text, "BLOCKAGES")):
        if words[0] != "PLACEMENT" or "+" in words and ("SOFT" in words or "PARTIAL" in words):
            continue
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        for index in range(0, len(numbers) - 3, 4):
            left, bottom, right, top = numbers[index:index + 4]
            obstacles.append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    taken = union_area([clip(box, core) for box in obstacles])
    if core_area - taken <= 0:
        raise InputError("%s: macros and blockages cover the whole core" % path)
    return {"design": design.group(1), "cells": cells, "cell_area": cell_area, "macro_area": macro_area,
            "core_area": core_area, "free_area": core_area - taken}


# AREA
def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area


def describe(figures):
    share = 100.0 * figures["cell_area"] / figures["free_area"]
    whole = 100.0 * (figures["cell_area"] + figures["macro_area"]) / figures["core_area"]
    text = ("%.1f%%: %d cells of %.1f um2 on %.1f um2 (core %.1f um2 less macros and blockages), "
            "cells and macros %.1f%% of the core" % (share, figures["cells"], figures["cell_area"],
                                                     figures["free_area"], figures["core_area"], whole))
    return share, text


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--max", type=float, required=True, help="highest utilization, in percent")
    parser.add_argument("--start", metavar="DEF", help="the floorplan's DEF, for the figure at the start")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
        figures = read_def(arguments.def_file, masters, sites)
        start = read_def(arguments.start, masters, sites) if arguments.start else None
    except (InputError, OSError, ValueError, IndexError) as error:
        print("FAIL: %s" % error)
        return 1

    share, text = describe(figures)
    print("utilization of %s: %s" % (figures["design"], text))
    if start:
        print("at the start: %s" % describe(start)[1])
    if share > arguments.max:
        print("FAIL: utilization %.1f%% over %.1f%%" % (share, arguments.max))
        return 1
    print("utilization: %.1f%% within %.1f%%" % (share, arguments.max))
    return 0


if __name__ == "__main__":
    sys.exit(main())
