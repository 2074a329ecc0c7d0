#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
NEEDED_SYMMETRY = {"N": set(), "S": {"X", "Y"}, "FN": {"Y"}, "FS": {"X"},
                   "W": {"R90"}, "E": {"R90"}, "FW": {"R90", "X"}, "FE": {"R90", "Y"}}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


# TCL SETTINGS
def tcl_words(text):
    words, word, depth, index = [], "", 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            word += text[index:index + 2]
            index += 2
            continue
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif word == "":
                words.append("")
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
        index += 1
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings, command, depth = {}, "", 0
    for line in open(path):
        if depth == 0 and line.lstrip().startswith("#"):
            continue
        command += line
        depth += line.count("{") - line.count("}")
        if depth:
            continue
        words = tcl_words(command.split(";#")[0])
        command = ""
        if len(words) == 3 and words[0] == "set":
            settings[words[1]] = words[2]
    return settings


# LEF
def read_lef(path, macros, layers):
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "LAYER" and macro is None and pin is None and len(words) == 2:
            layers.setdefault(words[1], len(layers))
        elif key == "MACRO":
            macro = {"name": words[1], "class": "", "size": (0.0, 0.0),
                     "symmetry": set(), "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "SYMMETRY":
            macro["symmetry"] = set(word for word in words[1:] if word != ";")
        elif key == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL"}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] == macro["name"]:
                macro = None


# DEF
def def_sections(path):
    text = open(path).read()
    header, _, _ = text.partition("COMPONENTS")
    sections = {"HEADER": header}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    return sections


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            found.append((words[index + 1], words[index + 2]))
    return found


class Layout:
    def __init__(self, path):
        sections = def_sections(path)
        header = sections["HEADER"]
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
        die = [float(value) / self.units for value in
               re.search(r"DIEAREA ([^;]*);", header).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.tracks = defaultdict(list)
        for match in re.finditer(r"^TRACKS Y ([-\d]+) DO (\d+) STEP (\d+) LAYER (\S+)", header, re.M):
            start, count, step, layer = match.groups()
            self.tracks[layer] += [(int(start) + k * int(step)) / self.units for k in range(int(count))]
        self.components = {}
        for words in statements(sections["COMPONENTS"]):
            status, location, orientation = "UNPLACED", (0.0, 0.0), "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    location = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                    orientation = words[index + 5]
            self.components[words[0]] = {"master": words[1], "status": status,
                                         "location": location, "orientation": orientation}
        self.pins = {}
        for words in statements(sections["PINS"]):
            pin = {"net": words[0], "direction": "", "use": "SIGNAL", "shapes": []}
            port = []
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    corners = points(words[index + 2:index + 10])[:2]
                    port.append((words[index + 1], [float(value) / self.units for corner in corners for value in corner]))
                elif word in ("PLACED", "FIXED", "COVER") and port:
                    x, y = float(words[index + 2]) / self.units, float(words[index + 3]) / self.units
                    for layer, box in port:
                        pin["shapes"].append((layer, oriented_box(box, words[index + 5], x, y)))
                    port = []
            self.pins[words[0]] = pin
        self.blockages = []
        for words in statements(sections["BLOCKAGES"]):
            if words[0] == "LAYER":
                corners = points(words)
                box = [float(value) / self.units for corner in corners[:2] for value in corner]
                self.blockages.append((words[1], box))
        self.special_layers = set()
        for words in statements(sections["SPECIALNETS"]):
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    self.special_layers.add(words[index + 1])
        self.net_layers = set()
        self.nets = {}
        self.connections = defaultdict(list)
        for words in statements(sections["NETS"]):
            name = words[0]
            members = []
            index = 1
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = members
            for member in members:
                self.connections[member].append(name)
            for position, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    self.net_layers.add(words[position + 1])


def oriented_box(box, orientation, x, y):
    x1, y1, x2, y2 = box
    if orientation == "S":
        x1, y1, x2, y2 = -x2, -y2, -x1, -y1
    elif orientation == "W":
        x1, y1, x2, y2 = -y2, x1, -y1, x2
    elif orientation == "E":
        x1, y1, x2, y2 = y1, -x2, y2, -x1
    elif orientation == "FN":
        x1, x2 = -x2, -x1
    elif orientation == "FS":
        y1, y2 = -y2, -y1
    return (x + x1, y + y1, x + x2, y + y2)


class Checker:
    def __init__(self, level, layout, settings, macros, layers):
        self.level = level
        self.layout = layout
        self.settings = settings
        self.macros = macros
        self.layers = layers
        self.failures = []
        self.checks = 0

    def expect(self, ok, message):
        self.checks += 1
        if not ok:
            self.failures.append(message)
            print("FAIL: " + message)
        return ok

    def master(self, name):
        return self.macros[self.layout.components[name]["master"]]

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.macros[component["master"]]["size"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    def core(self):
        margin = float(self.settings["core_margin"])
        x1, y1, x2, y2 = self.layout.die
        return (x1 + margin, y1 + margin, x2 - margin, y2 - margin)

    # UTILIZATION
    def check_utilization(self):
        if "utilization" not in self.settings:
            return
        x1, y1, x2, y2 = self.core()
        area = 0.0
        for name, component in self.layout.components.items():
            macro = self.macros[component["master"]]
            if macro["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")) or \
                    component["master"].startswith(("FILLER", "DECAP")):
                continue
            width, height = macro["size"]
            area += width * height
        share = 100.0 * area / ((x2 - x1) * (y2 - y1))
        target = float(self.settings["utilization"])
        growth = float(self.settings.get("utilization_growth", "0"))
        print("utilization: %.1f%% of the core (start %.0f%%)" % (share, target))
        self.expect(target - 1.5 <= share <= target + growth,
                    "utilization %.1f%% outside %.1f to %.1f%%" % (share, target - 1.5, target + growth))

    # MACROS
    def check_macros(self, placed):
        blocks = [name for name, component in self.layout.components.items()
                  if self.macros[component["master"]]["class"].startswith("BLOCK")]
        halo = float(self.settings["macro_halo"])
        allowed = set(ORIENTATIONS[word] for word in tcl_words(self.settings["macro_orientations"]))
        core = self.core()
        eps = 1e-3
        for name in blocks:
            component = self.layout.components[name]
            macro = self.master(name)
            x1, y1, x2, y2 = self.box(name)
            self.expect(component["status"] in ("FIXED", "PLACED"), "macro %s is not placed" % name)
            self.expect(x1 >= core[0] - eps and y1 >= core[1] - eps and x2 <= core[2] + eps and y2 <= core[3] + eps,
                        "macro %s lies outside the core" % name)
            orientation = component["orientation"]
            self.expect(orientation in allowed, "macro %s has orientation %s" % (name, orientation))
            self.expect(NEEDED_SYMMETRY[orientation] <= macro["symmetry"],
                        "macro %s: orientation %s not allowed by its LEF" % (name, orientation))
        for index, first in enumerate(blocks):
            a = self.box(first)
            for second in blocks[index + 1:]:
                b = self.box(second)
                self.expect(not overlaps(a, b, eps), "macros %s and %s overlap" % (first, second))
        if not placed:
            return
        keep_outs = [(name, grow(self.box(name), halo - eps)) for name in blocks]
        crowded = defaultdict(int)
        for name, component in self.layout.components.items():
            macro = self.macros[component["master"]]
            if not macro["class"].startswith("CORE"):
                continue
            box = self.box(name)
            for block, keep_out in keep_outs:
                if overlaps(box, keep_out, eps):
                    crowded[block] += 1
        for block in blocks:
            self.expect(crowded[block] == 0, "%d cells inside the %.2f um keep-out of %s" % (crowded[block], halo, block))
        print("macros: %d, orientations %s, keep-out %.2f um" %
              (len(blocks), sorted(set(self.layout.components[name]["orientation"] for name in blocks)), halo))

    # PINS
    def side_of(self, box):
        x1, y1, x2, y2 = self.layout.die
        eps = 1e-3
        sides = []
        if abs(box[0] - x1) < eps:
            sides.append("west")
        if abs(box[2] - x2) < eps:
            sides.append("east")
        if abs(box[1] - y1) < eps:
            sides.append("south")
        if abs(box[3] - y2) < eps:
            sides.append("north")
        return sides

    def check_pins(self):
        sides = {}
        pairs = tcl_words(self.settings["pin_sides"])
        for side, prefixes in zip(pairs[0::2], pairs[1::2]):
            for prefix in tcl_words(prefixes):
                sides[prefix] = side
        layer_pairs = tcl_words(self.settings["pin_layers"])
        side_layers = {side: set(tcl_words(names)) for side, names in zip(layer_pairs[0::2], layer_pairs[1::2])}
        top = self.layers[self.settings["top_layer"]]
        counts = defaultdict(int)
        for name, pin in self.layout.pins.items():
            if not self.expect(pin["shapes"], "pin %s is not placed" % name):
                continue
            if pin["use"] in ("POWER", "GROUND"):
                for layer, _ in pin["shapes"]:
                    self.expect(layer == self.settings["top_layer"], "supply pin %s on %s" % (name, layer))
                continue
            matches = [prefix for prefix in sides if name.startswith(prefix)]
            if not self.expect(matches, "pin %s has no side in the settings" % name):
                continue
            side = sides[max(matches, key=len)]
            for layer, box in pin["shapes"]:
                found = self.side_of(box)
                self.expect(side in found, "pin %s on the %s edge, not %s" % (name, "/".join(found) or "inside", side))
                self.expect(layer in side_layers[side], "pin %s on layer %s" % (name, layer))
                self.expect(self.layers.get(layer, 99) <= top, "pin %s above %s" % (name, self.settings["top_layer"]))
            counts[side] += 1
        print("pins: " + ", ".join("%s %d" % item for item in sorted(counts.items())))
        mirrored = tcl_words(self.settings.get("mirrored_pins", ""))
        matched = 0
        for west, east in zip(mirrored[0::2], mirrored[1::2]):
            for name, pin in self.layout.pins.items():
                if not name.startswith(west) or not pin["shapes"]:
                    continue
                partner = east + name[len(west):]
                other = self.layout.pins.get(partner)
                if not self.expect(other is not None and other["shapes"], "pin %s has no partner %s" % (name, partner)):
                    continue
                layer, box = pin["shapes"][0]
                other_layer, other_box = other["shapes"][0]
                self.expect(layer == other_layer and abs((box[1] + box[3]) - (other_box[1] + other_box[3])) < 2e-3,
                            "pin %s (%s, y %.3f) does not face %s (%s, y %.3f)" %
                            (partner, other_layer, (other_box[1] + other_box[3]) / 2, name, layer, (box[1] + box[3]) / 2))
                matched += 1
        if mirrored:
            print("pins: %d east pins at the height of their west partners" % matched)

    # ROUTING LAYERS
    def check_layers(self):
        top_name = self.settings["top_layer"]
        top = self.layers[top_name]
        for layer in sorted(self.layout.special_layers | self.layout.net_layers):
            self.expect(self.layers.get(layer, 99) <= top, "wires on %s, above %s" % (layer, top_name))
        for layer, _ in self.layout.blockages:
            self.expect(layer in self.layers, "blockage on unknown layer %s" % layer)
        if "spine_layer" in self.settings and "spine_share" in self.settings:
            layer = self.settings["spine_layer"]
            tracks = self.layout.tracks[layer]
            bands = [box for name, box in self.layout.blockages if name == layer]
            x1, _, x2, _ = self.layout.die
            kept = sum(1 for y in tracks if any(b[1] <= y <= b[3] and b[0] <= x1 + 1e-3 and b[2] >= x2 - 1e-3
                                                for b in bands))
            share = kept / max(len(tracks), 1)
            wanted = float(self.settings["spine_share"])
            print("spine: %d of %d %s tracks kept (%.1f%%)" % (kept, len(tracks), layer, 100 * share))
            self.expect(abs(share - wanted) < 0.02, "spine keeps %.1f%% of %s, not %.1f%%" % (100 * share, layer, 100 * wanted))
        print("layers: wires on %s, top %s" % (" ".join(sorted(self.layout.special_layers | self.layout.net_layers,
                                                               key=lambda name: self.layers.get(name, 99))), top_name))

    # SCAN
    def pin_direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.layout.pins[pin]["direction"] == "INPUT" else "INPUT"
        return self.master(component)["pins"].get(pin, {}).get("direction", "INPUT")

    def net_of(self, component, pin):
        nets = self.layout.connections.get((component, pin), [])
        return nets[0] if nets else None

    def driver(self, net):
        for component, pin in self.layout.nets.get(net, []):
            if self.pin_direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def source_port(self, net, through):
        for _ in range(64):
            found = self.driver(net) if net else None
            if found is None:
                return None
            component, pin = found
            if component == "PIN":
                return pin
            master = self.layout.components[component]["master"]
            if CLOCK_GATE.match(master) and "gates" in through:
                net = self.net_of(component, "CLK")
            elif PASS_THROUGH.match(master):
                net = self.net_of(component, "A")
            else:
                return None
        return None

    def next_scan_flop(self, net, seen):
        loads = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.layout.nets.get(current, []):
                if component == "PIN":
                    loads.append(("PIN", pin))
                    continue
                master = self.layout.components[component]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    loads.append((component, pin))
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = self.net_of(component, "Y")
                    if out:
                        pending.append(out)
        return loads

    def check_scan(self, placed):
        flops = [name for name, component in self.layout.components.items() if FLOP.match(component["master"])]
        plain = [name for name in flops if not SCAN_FLOP.match(self.layout.components[name]["master"])]
        self.expect(not plain, "%d flops are not scan flops (%s)" % (len(plain), " ".join(plain[:3])))
        if not placed:
            print("scan: %d scan flops, chains not stitched yet" % len(flops))
            return
        scan_enable = self.settings["scan_enable"]
        enables = defaultdict(int)
        for name in flops:
            enables[self.source_port(self.net_of(name, "SE"), "buffers")] += 1
        self.expect(set(enables) == {scan_enable},
                    "scan enable pins driven from %s" % ", ".join("%s (%d)" % item for item in enables.items()))
        sync_first_stage = self.settings["sync_first_stage"].replace("*", ".*")
        visited = {}
        for chain in tcl_words(self.settings["scan_chains"]):
            index, clock = tcl_words(chain)
            port_in, port_out = "scan_in[%s]" % index, "scan_out[%s]" % index
            if not self.expect(port_in in self.layout.pins, "no port %s" % port_in):
                continue
            net = self.layout.pins[port_in]["net"]
            members, ended = [], False
            while net is not None:
                loads = self.next_scan_flop(net, set())
                flops_here = [load for load in loads if load[0] != "PIN"]
                if ("PIN", port_out) in loads and not flops_here:
                    ended = True
                    break
                if not self.expect(len(flops_here) == 1, "chain %s: %d scan inputs on net %s" % (index, len(flops_here), net)):
                    break
                flop = flops_here[0][0]
                if not self.expect(flop not in visited, "chain %s: %s is already in chain %s" % (index, flop, visited.get(flop))):
                    break
                visited[flop] = index
                members.append(flop)
                net = self.net_of(flop, "QN")
            self.expect(ended, "chain %s does not reach %s" % (index, port_out))
            clocks = defaultdict(int)
            for flop in members:
                clocks[self.source_port(self.net_of(flop, "CLK"), "gates")] += 1
            self.expect(set(clocks) == {clock}, "chain %s mixes clocks: %s" %
                        (index, ", ".join("%s (%d)" % item for item in clocks.items())))
            if members:
                self.expect(not re.fullmatch(sync_first_stage, members[-1]),
                            "chain %s ends on the synchronizer stage %s" % (index, members[-1]))
            print("scan: chain %s on %s, %d flops" % (index, clock, len(members)))
        missing = [name for name in flops if name not in visited]
        self.expect(not missing, "%d flops are in no chain (%s)" % (len(missing), " ".join(missing[:3])))

    # SHAPE
    def check_shape(self):
        x1, y1, x2, y2 = self.layout.die
        width, height = x2 - x1, y2 - y1
        if self.level == "window_proc":
            ratio = height / width
            self.expect(1.2 <= ratio <= 1.4, "die %.2f x %.2f um is %.2f:1 tall, not about 1.3:1" % (width, height, ratio))
            print("shape: %.2f x %.2f um, %.2f:1 tall" % (width, height, ratio))
            return
        ratio = width / height
        self.expect(3.6 <= ratio <= 4.4, "die %.2f x %.2f um is a row of %.2f:1, not about 4:1" % (width, height, ratio))
        partitions = sorted((self.box(name) for name, component in self.layout.components.items()
                             if component["master"] == "window_proc"), key=lambda box: box[0])
        self.expect(len(partitions) == 4, "%d partitions placed, not 4" % len(partitions))
        channels = [right[0] - left[2] for left, right in zip(partitions, partitions[1:])]
        for channel in channels:
            self.expect(0 < channel <= 10.0, "channel of %.2f um between partitions" % channel)
        inputs = [self.box(name) for name, component in self.layout.components.items()
                  if component["master"] == "fakeregfile_128x64"]
        columns = defaultdict(list)
        for box in inputs:
            columns[round(box[0], 2)].append(box)
        heights = sorted((len(boxes) for boxes in columns.values()), reverse=True)
        self.expect(heights == [3, 2], "input macros in columns of %s, not 3 and 2" % heights)
        tallest = max((max(b[3] for b in boxes) - min(b[1] for b in boxes) for boxes in columns.values()), default=0)
        macro_east = max((box[2] for box in inputs), default=x1)
        capture = [self.box(name) for name in self.layout.components
                   if "u_input.u_capture" in name and FLOP.match(self.layout.components[name]["master"])]
        self.expect(len(capture) > 0, "no capture register found")
        middle = (y1 + y2) / 2
        stray = [box for box in capture if box[0] < macro_east or box[1] < middle or box[2] > partitions[0][0]]
        self.expect(not stray, "%d of %d capture registers outside the input stage's north-east corner" % (len(stray), len(capture)))
        print("shape: %.2f x %.2f um, a row of %.2f:1, channels %s um" %
              (width, height, ratio, ", ".join("%.2f" % channel for channel in channels)))
        print("input stage: macro columns of %s, %.1f um tall, %d capture registers in its north-east corner" %
              (heights, tallest, len(capture)))

    def run(self):
        placed = all(component["status"] != "UNPLACED" for component in self.layout.components.values())
        print("%s: %d components, %s" % (self.level, len(self.layout.components), "placed" if placed else "not placed"))
        self.check_shape()
        self.check_utilization()
        self.check_macros(placed)
        self.check_pins()
        self.check_layers()
        self.check_scan(placed)
        print("%d passed, %d failed" % (self.checks - len(self.failures), len(self.failures)))
        return not self.failures


def overlaps(a, b, eps):
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def main():
    parser = argparse.ArgumentParser(description="Holds a floorplan or placed DEF to the floorplan and scan targets of its level.")
    parser.add_argument("level", help="window_proc or forestay_fec")
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="default: flow/LEVEL/settings.tcl")
    args = parser.parse_args()
    settings = read_settings(args.settings or os.path.join("flow", args.level, "settings.tcl"))
    if "FLOW_HOME" not in os.environ:
        sys.exit("check_floorplan: FLOW_HOME must name the flow scripts' folder, which holds the ASAP7 platform")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("R", "L", "SL")]
    for macro in tcl_words(settings["macro_masters"]) + tcl_words(settings.get("block_lefs", "")):
        lefs.append(macro if os.path.exists(macro) else os.path.join(platform, macro + ".lef"))
    macros, layers = {}, {}
    for lef in lefs:
        read_lef(lef, macros, layers)
    layers = {name: index for index, name in enumerate(name for name in layers if re.fullmatch(r"M\d+", name))}
    layout = Layout(args.def_file)
    checker = Checker(args.level, layout, settings, macros, layers)
    sys.exit(0 if checker.run() else 1)


if __name__ == "__main__":
    main()
