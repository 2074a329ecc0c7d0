#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)_?(\d+)$")
SPARE_MASTER = re.compile(r"^(NAND2|NOR2|INV|BUF|AOI22|OAI22|XOR2|SDFH|TIELO|TIEHI)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")
KINDS = {"NAND2": "nand2", "NOR2": "nor2", "INV": "inv", "BUF": "buf", "AOI22": "aoi22", "OAI22": "oai22",
         "XOR2": "xor2", "SDFH": "dff", "TIELO": "tielo", "TIEHI": "tiehi"}
FAMILIES = tuple(KINDS)
GROUP_NEEDS = (("NAND2", 2), ("NOR2", 2), ("INV", 2), ("BUF", 1), ("AOI22", 1), ("OAI22", 1), ("XOR2", 1),
               ("SDFH", 2))
GATES = ("NAND2", "NOR2", "INV", "BUF", "AOI22", "OAI22", "XOR2")
TIES = ("TIELO", "TIEHI")
PHYSICAL_NAME = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")
BLOCK_CLASSES = ("BLOCK", "RING", "PAD", "COVER")
SWAPPED = {"E", "W", "FE", "FW"}
NET_ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_ROUTING = NET_ROUTING | {"SHIELD", "POLYGON", "RECT", "VIA"}
SUPPLY_NAMES = re.compile(r"^(VDD|VSS|VCC|GND)$")
COVER_LIMIT = 50.0
TRACE_DEPTH = 64
CLOCK_MHZ = {"clk": 1000.0, "ring_clk": 100.0}


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("%s: no such LEF" % path)
        master = pin = None
        definitions = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif master is None:
                    if key == "PROPERTYDEFINITIONS":
                        definitions = True
                    elif key == "MACRO" and len(words) > 1:
                        master = {"name": words[1], "class": "", "size": None, "pins": {}}
                        masters[words[1]] = master
                elif pin is not None:
                    if key == "DIRECTION" and len(words) > 1:
                        pin["direction"] = words[1]
                    elif key == "USE" and len(words) > 1:
                        pin["use"] = words[1]
                    elif key == "END" and words[1:2] == [pin["name"]]:
                        pin = None
                elif key == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif key == "CLASS":
                    master["class"] = " ".join(words[1:])
                elif key == "SIZE" and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [master["name"]]:
                    master = None
    return masters


def signal_pins(master, direction):
    return [pin["name"] for pin in master["pins"].values()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# DEF
class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.scale = None
        self.die = None
        self.components = 0
        self.cells = {}                 # name: [master, x, y, orient], fillers, decaps and taps left out
        self.physical = Counter()       # master: count of the left-out cells
        self.nets = {}                  # name: [(instance or None for a port, pin)]
        self.net_use = {}
        self.pin_net = defaultdict(dict)
        self.ports = {}                 # name: (net, direction)
        self.supplies = set()
        self.supply_pins = {}
        self.masters_used = set()
        self.sections = set()


def def_words(text):
    words = text.split()
    if words[-1] != ";" and words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
        words.append(";")
    return words


def read_def(path):
    if not os.path.isfile(path):
        raise InputError("%s: no such DEF" % path)
    design = Design(path)
    with open(path) as stream:
        ended = read_sections(enumerate(stream, 1), design)
    if "COMPONENTS" not in design.sections or "NETS" not in design.sections:
        raise InputError("%s: no COMPONENTS or no NETS section" % path)
    if design.name is None or design.scale is None or design.die is None:
        raise InputError("%s: no DESIGN, UNITS or DIEAREA line" % path)
    if not ended:
        raise InputError("%s: no END DESIGN, so the file may be cut short" % path)
    scale = design.scale
    design.die = tuple(value / scale for value in design.die)
    for cell in design.cells.values():
        if cell[1] is not None:
            cell[1] /= scale
            cell[2] /= scale
    return design


def read_sections(lines, design):
    path = design.path
    skipping = None
    ended = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if skipping:
            if key == "END" and words[1:2] == [skipping]:
                skipping = None
            continue
        if key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise InputError("%s line %d: cannot read the %s header" % (path, number, key))
            reader = {"COMPONENTS": read_components, "PINS": read_pins,
                      "SPECIALNETS": read_special_nets, "NETS": read_nets}[key]
            count = reader(lines, design)
            if count != int(words[1]):
                raise InputError("%s: %s declares %s, %d read" % (path, key, words[1], count))
            design.sections.add(key)
        elif key == "DESIGN" and len(words) >= 2:
            design.name = words[1]
        elif key == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                raise InputError("%s line %d: cannot read the units" % (path, number))
            design.scale = float(words[3])
        elif key == "DIEAREA":
            values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(values) < 4 or len(values) % 2:
                raise InputError("%s line %d: cannot read the die area" % (path, number))
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "END" and words[1:2] == ["DESIGN"]:
            ended = True
        elif key == "PROPERTYDEFINITIONS" or (len(words) == 3 and words[1].isdigit() and words[2] == ";"):
            skipping = key
    if skipping:
        raise InputError("%s: %s has no END" % (path, skipping))
    return ended


def read_components(lines, design):
    path = design.path
    statement = []
    count = 0
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text == "END COMPONENTS":
            if statement:
                raise InputError("%s line %d: COMPONENTS ends inside a statement" % (path, number))
            return count
        words = def_words(text)
        if not statement and words[0] != "-":
            raise InputError("%s line %d: cannot read in COMPONENTS: %s" % (path, number, text[:80]))
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement.count(";") != 1 or len(statement) < 4:
            raise InputError("%s line %d: cannot read in COMPONENTS: %s" % (path, number, text[:80]))
        add_component(design, statement, number)
        count += 1
        statement = []
    raise InputError("%s: COMPONENTS has no END" % path)


def add_component(design, words, number):
    name, master = words[1], words[2]
    design.components += 1
    design.masters_used.add(master)
    if PHYSICAL_NAME.match(master):
        design.physical[master] += 1
        return
    x = y = orient = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            try:
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise ValueError
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            except (IndexError, ValueError):
                raise InputError("%s line %d: cannot read the placement of %s" % (design.path, number, name))
            break
    design.cells[name] = [master, x, y, orient]


def read_pins(lines, design):
    path = design.path
    statement = []
    count = 0
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text == "END PINS":
            if statement:
                raise InputError("%s line %d: PINS ends inside a statement" % (path, number))
            return count
        words = def_words(text)
        if not statement and words[0] != "-":
            raise InputError("%s line %d: cannot read in PINS: %s" % (path, number, text[:80]))
        statement.extend(words)
        if statement[-1] != ";":
            continue
        name = statement[1]
        net, direction = name, "INPUT"
        for at, word in enumerate(statement[:-1]):
            if word == "+" and statement[at + 1] == "NET":
                net = statement[at + 2]
            elif word == "+" and statement[at + 1] == "DIRECTION":
                direction = statement[at + 2]
        design.ports[name] = (net, direction)
        count += 1
        statement = []
    raise InputError("%s: PINS has no END" % path)


def read_nets(lines, design):
    return read_net_section(lines, design, "NETS", NET_ROUTING)


def read_special_nets(lines, design):
    return read_net_section(lines, design, "SPECIALNETS", SPECIAL_ROUTING)


def read_net_section(lines, design, section, routing):
    path = design.path
    special = section == "SPECIALNETS"
    end = "END " + section
    net = phase = None
    connections = None
    count = 0
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if phase == "route":
            if text.startswith("NEW ") or text[0] == "+":
                if text[-1] == ";":
                    net = phase = None
                continue
            raise InputError("%s line %d: cannot read in %s: %s" % (path, number, section, text[:80]))
        if net is None:
            if text == end:
                return count
            if text[0] != "-":
                raise InputError("%s line %d: cannot read in %s: %s" % (path, number, section, text[:80]))
            words = def_words(text)
            if len(words) < 2:
                raise InputError("%s line %d: cannot read in %s: %s" % (path, number, section, text[:80]))
            net = words[1]
            phase = "connect"
            count += 1
            connections = []
            if special:
                design.net_use.setdefault(net, "")
            else:
                design.nets[net] = connections
            words = words[2:]
        else:
            if text[0] not in "(+;":
                raise InputError("%s line %d: cannot read in %s: %s" % (path, number, section, text[:80]))
            words = def_words(text)
        at = 0
        while at < len(words):
            word = words[at]
            if word == ";":
                if at != len(words) - 1:
                    raise InputError("%s line %d: cannot read in %s: %s" % (path, number, section, text[:80]))
                net = phase = None
                break
            if phase == "connect" and word == "(":
                try:
                    close = words.index(")", at)
                except ValueError:
                    raise InputError("%s line %d: cannot read a connection in %s: %s"
                                     % (path, number, section, text[:80]))
                if close < at + 3:
                    raise InputError("%s line %d: cannot read a connection in %s: %s"
                                     % (path, number, section, text[:80]))
                instance, pin = words[at + 1], words[at + 2]
                if special:
                    if instance not in ("*", "PIN"):
                        design.supply_pins[(instance, pin)] = net
                elif instance == "PIN":
                    connections.append((None, pin))
                else:
                    connections.append((instance, pin))
                    pins = design.pin_net[instance]
                    if pin in pins:
                        raise InputError("%s line %d: %s %s is on nets %s and %s"
                                         % (path, number, instance, pin, pins[pin], net))
                    pins[pin] = net
                at = close + 1
                continue
            if word == "+":
                keyword = words[at + 1] if at + 1 < len(words) else ""
                if keyword in routing:
                    phase = "route"
                    if words[-1] == ";":
                        net = phase = None
                    break
                phase = "properties"
                if keyword == "USE" and at + 2 < len(words):
                    design.net_use[net] = words[at + 2]
                at += 2
                continue
            if phase == "properties":
                at += 1
                continue
            raise InputError("%s line %d: cannot read in %s: %s" % (path, number, section, text[:80]))
    raise InputError("%s: %s has no END" % (path, section))


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        for net, use in design.net_use.items():
            if use in ("POWER", "GROUND") or (use == "" and SUPPLY_NAMES.match(net)):
                design.supplies.add(net)

    def master(self, instance):
        cell = self.design.cells.get(instance)
        return self.masters.get(cell[0]) if cell else None

    def pin(self, instance, pin):
        master = self.master(instance)
        return master["pins"].get(pin) if master else None

    def family(self, instance):
        cell = self.design.cells.get(instance)
        match = SPARE_MASTER.match(cell[0]) if cell else None
        return match.group(1) if match else None

    def is_flop(self, instance):
        master = self.master(instance)
        return bool(master) and not master["class"].startswith(BLOCK_CLASSES) and any(
            pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in master["pins"].values())

    def is_block(self, instance):
        master = self.master(instance)
        return bool(master) and master["class"].startswith(BLOCK_CLASSES)

    def net_of(self, instance, pin):
        net = self.design.pin_net.get(instance, {}).get(pin)
        return net if net is not None else self.design.supply_pins.get((instance, pin))

    def drivers(self, net):
        found = []
        for instance, pin in self.design.nets.get(net, ()):
            if instance is None:
                if self.design.ports.get(pin, (None, "INPUT"))[1] in ("INPUT", "INOUT"):
                    found.append((None, pin))
            else:
                info = self.pin(instance, pin)
                if info and info["direction"] in ("OUTPUT", "INOUT"):
                    found.append((instance, pin))
        return found

    def loads(self, net, besides=None):
        found = []
        for instance, pin in self.design.nets.get(net, ()):
            if (instance, pin) == besides:
                continue
            if instance is None:
                if self.design.ports.get(pin, (None, "OUTPUT"))[1] in ("OUTPUT", "INOUT"):
                    found.append((None, pin))
            else:
                info = self.pin(instance, pin)
                if not info or info["direction"] != "OUTPUT":
                    found.append((instance, pin))
        return found

    def describe(self, instance, pin):
        if instance is None:
            return "port %s" % pin
        cell = self.design.cells.get(instance)
        return "%s %s (%s)" % (instance, pin, cell[0] if cell else "?")

    def tie(self, net):
        if net is None:
            return None, "no net"
        if net in self.design.supplies:
            return "supply %s" % net, None
        drivers = self.drivers(net)
        if not drivers:
            return None, "net %s has no driver" % net
        ties = [instance for instance, pin in drivers if self.is_tie(instance)]
        others = [driver for driver in drivers if not self.is_tie(driver[0])]
        if ties and not others:
            return "%s %s" % (self.design.cells[ties[0]][0].split("x")[0], ties[0]), None
        return None, "net %s is driven by %s" % (net, ", ".join(self.describe(*driver) for driver in others[:3]))

    def is_tie(self, instance):
        master = self.master(instance) if instance else None
        return bool(master) and (master["class"] in ("CORE TIEHIGH", "CORE TIELOW") or
                                 self.family(instance) in TIES)

    def repeater_input(self, instance, clock=False):
        master = self.master(instance)
        if not master or master["class"].startswith(BLOCK_CLASSES):
            return None
        inputs = signal_pins(master, "INPUT")
        outputs = signal_pins(master, "OUTPUT")
        if len(outputs) != 1:
            return None
        if len(inputs) == 1:
            return inputs[0]
        clocks = [name for name in inputs if master["pins"][name]["use"] == "CLOCK"]
        if clock and len(clocks) == 1 and outputs[0] not in ("Q", "QN"):
            return clocks[0]
        return None

    # Follows a net back through buffers, inverters and delay cells (and clock
    # gates when clock is set) to the first driver that is none of these.
    def trace_back(self, net, clock=False):
        seen = set()
        for _ in range(TRACE_DEPTH):
            if net is None:
                return None, None, "no net"
            if net in seen:
                return None, None, "a loop at net %s" % net
            seen.add(net)
            if net in self.design.supplies:
                return None, None, "supply %s" % net
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, None, "net %s with %d drivers" % (net, len(drivers))
            instance, pin = drivers[0]
            through = self.repeater_input(instance, clock) if instance else None
            if through is None:
                return instance, pin, net
            net = self.net_of(instance, through)
        return None, None, "more than %d stages" % TRACE_DEPTH

    # Follows a net forward through buffers, inverters and delay cells and
    # returns the first scan input or scan output that it reaches.
    def trace_forward(self, net, source):
        queue, seen = [net], set()
        while queue and len(seen) < 4 * TRACE_DEPTH:
            net = queue.pop(0)
            if net is None or net in seen or net in self.design.supplies:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance is None:
                    if pin.startswith("scan_out"):
                        return "port %s" % pin
                    continue
                if instance == source:
                    continue
                if pin == "SI" and self.is_flop(instance):
                    return "%s SI" % instance
                if pin.startswith("scan_in") and self.is_block(instance):
                    return "%s %s" % (instance, pin)
                if self.repeater_input(instance) == pin:
                    master = self.master(instance)
                    queue.append(self.net_of(instance, signal_pins(master, "OUTPUT")[0]))
        return None


# SPARES
class Spare:
    def __init__(self, name, group, master, family, x, y):
        self.name = name
        self.group = group
        self.master = master
        self.family = family
        self.x = x
        self.y = y
        self.used = False
        self.pins = []                  # (pin, direction, net, rule, verdict, detail)
        self.clock_net = None
        self.clock_port = None


class Check:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.netlist = Netlist(design, masters)
        self.faults = []
        self.notes = []
        self.estimate_lines = []
        self.spares = {}
        self.groups = defaultdict(list)

    def fail(self, text):
        self.faults.append(text)

    def centre(self, name):
        master, x, y, orient = self.design.cells[name]
        width, height = self.masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        return x + width / 2, y + height / 2

    # MASTERS
    def check_masters(self):
        missing = sorted(master for master in self.design.masters_used
                         if master not in self.masters or self.masters[master]["size"] is None)
        if missing:
            raise InputError("no LEF macro with a size for %d masters: %s"
                             % (len(missing), ", ".join(missing[:8])))
        for master in self.design.physical:
            if self.masters[master]["class"].startswith(BLOCK_CLASSES):
                raise InputError("%s is named as a filler but is a block" % master)
        for instance, pins in self.design.pin_net.items():
            cell = self.design.cells.get(instance)
            if cell is None:
                raise InputError("net %s connects %s, which is no component here" % (next(iter(pins.values())),
                                                                                    instance))
            known = self.masters[cell[0]]["pins"]
            for pin, net in pins.items():
                if pin not in known:
                    raise InputError("net %s connects %s %s, a pin that %s lacks" % (net, instance, pin, cell[0]))

    # CLASSIFICATION
    def classify(self):
        self.logic = []
        self.blocks = []
        self.physical = Counter(self.design.physical)
        for name, (master_name, x, y, orient) in self.design.cells.items():
            master = self.masters[master_name]
            if master["class"].startswith(BLOCK_CLASSES):
                self.blocks.append(name)
                continue
            if master["class"].startswith(PHYSICAL_CLASSES):
                self.physical[master_name] += 1
                continue
            match = SPARE_NAME.match(name)
            if not match:
                if name.startswith("spare_") or re.search(r"[./]spare_g\d", name):
                    self.fail("%s looks like a spare but is not named spare_g<N>_<kind><k> at the top level" % name)
                self.logic.append(name)
                continue
            family_match = SPARE_MASTER.match(master_name)
            if not family_match:
                self.fail("%s is a %s, which is no spare master" % (name, master_name))
                continue
            family = family_match.group(1)
            kind = KINDS[family]
            rest = name[len("spare_g%s_" % match.group(1)):]
            if not re.fullmatch(r"%s_?\d+" % kind, rest):
                self.fail("%s is named as a %s but is a %s" % (name, match.group(2), master_name))
            if x is None:
                self.fail("%s is not placed" % name)
                continue
            group = int(match.group(1))
            cx, cy = self.centre(name)
            spare = Spare(name, group, master_name, family, cx, cy)
            self.spares[name] = spare
            self.groups[group].append(spare)
            left, bottom, right, top = self.design.die
            if not (left <= cx <= right and bottom <= cy <= top):
                self.fail("%s at (%.2f, %.2f) lies outside the die" % (name, cx, cy))

    # GROUPS
    def check_groups(self):
        if not self.spares:
            self.fail("no spare cell in %s (no component named spare_g<N>_<kind><k> on a spare master)"
                      % self.design.path)
            return
        for group, members in sorted(self.groups.items()):
            counts = Counter(spare.family for spare in members)
            for family, needed in GROUP_NEEDS:
                if counts[family] < needed:
                    self.fail("group %03d has %d %s, needs %d" % (group, counts[family], family, needed))

    # USED SPARES
    def mark_used(self, path):
        if path is None:
            return
        if not os.path.isfile(path):
            raise InputError("%s: no such list of used spares" % path)
        with open(path) as stream:
            names = [line.split("#", 1)[0].strip() for line in stream]
        for name in filter(None, names):
            if name in self.spares:
                self.spares[name].used = True
            else:
                self.fail("%s in %s is not a spare in %s" % (name, path, self.design.path))

    # PIN RULES
    def check_pins(self):
        netlist = self.netlist
        for name in sorted(self.spares):
            spare = self.spares[name]
            master = self.masters[spare.master]
            for pin in sorted(master["pins"]):
                info = master["pins"][pin]
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.net_of(name, pin)
                rule, verdict, detail = self.pin_rule(spare, pin, info, net)
                spare.pins.append((pin, info["direction"], net, rule, verdict, detail))
                if verdict == "fail":
                    self.fail("%s %s is not %s: %s" % (name, pin, rule, detail))
                if spare.family in TIES and net:
                    functional = [load for load in netlist.loads(net, (name, pin)) if load[0] not in self.spares]
                    if functional:
                        self.notes.append("%s %s also ties %d pins of the level's own logic, such as %s" % (
                            name, pin, len(functional), netlist.describe(*functional[0])))
            if spare.used and spare.family in GATES and self.looks_unused(spare):
                self.notes.append("%s is listed as used, but its inputs are still tied and its output open" % name)

    def looks_unused(self, spare):
        for pin, direction, net, rule, verdict, detail in spare.pins:
            if direction == "INPUT" and self.netlist.tie(net)[0] is None:
                return False
            if direction == "OUTPUT" and len(self.design.nets.get(net, ())) > 1:
                return False
        return True

    def pin_rule(self, spare, pin, info, net):
        netlist = self.netlist
        name = spare.name
        if spare.family in TIES:
            return "a tie output", "pass", "drives %d pins" % len(netlist.loads(net, (name, pin))) if net else "open"
        flop = spare.family == "SDFH"
        if info["direction"] == "INPUT":
            if flop and (info["use"] == "CLOCK" or pin == "CLK"):
                return self.clock_rule(spare, net)
            if flop and pin == "SE":
                start, start_pin, reached = netlist.trace_back(net)
                if start is None and start_pin == "scan_en":
                    return "on the scan enable", "pass", "from port scan_en"
                return "on the scan enable", "fail", "traces to %s, not port scan_en" % self.reached(
                    start, start_pin, reached)
            if flop and pin == "SI":
                start, start_pin, reached = netlist.trace_back(net)
                if start is None and start_pin is not None and start_pin.startswith("scan_in"):
                    return "in a scan chain", "pass", "from port %s" % start_pin
                if start == name:
                    return "in a scan chain", "fail", "driven by its own %s" % start_pin
                if start is not None and start_pin in ("Q", "QN") and netlist.is_flop(start):
                    return "in a scan chain", "pass", "from %s %s" % (start, start_pin)
                if start is not None and start_pin.startswith("scan_out") and netlist.is_block(start):
                    return "in a scan chain", "pass", "from %s %s" % (start, start_pin)
                return "in a scan chain", "fail", "traces to %s, no flop output or scan_in port" % self.reached(
                    start, start_pin, reached)
            level, problem = netlist.tie(net)
            if spare.used:
                return "tied", "used", level or problem
            if level:
                return "tied", "pass", level
            return "tied", "fail", problem
        if info["direction"] == "OUTPUT":
            if flop:
                reached = netlist.trace_forward(net, name) if net else None
                if reached:
                    return "in a scan chain", "pass", "to %s" % reached
                return "in a scan chain", "fail", ("no net" if net is None else
                                                   "net %s reaches no flop SI and no scan_out port" % net)
            if net is None:
                return "open", "used" if spare.used else "pass", "no net"
            if net in self.design.supplies:
                return "open", "used" if spare.used else "fail", "on supply %s" % net
            others = [connection for connection in self.design.nets.get(net, ())
                      if connection != (name, pin)]
            if spare.used:
                return "open", "used", "net %s with %d other pins" % (net, len(others))
            if not others:
                return "open", "pass", "net %s alone" % net
            return "open", "fail", "net %s has %d other pins (%s)" % (
                net, len(others), ", ".join(netlist.describe(*other) for other in others[:3]))
        return "known", "fail", "pin of direction %r" % info["direction"]

    def clock_rule(self, spare, net):
        netlist = self.netlist
        if net is None:
            return "on a driven clock net", "fail", "no net"
        if net in self.design.supplies:
            return "on a driven clock net", "fail", "supply %s" % net
        drivers = netlist.drivers(net)
        if not drivers:
            return "on a driven clock net", "fail", "net %s has no driver" % net
        for instance, pin in drivers:
            if netlist.is_tie(instance):
                return "on a driven clock net", "fail", "net %s is tied by %s" % (net, instance)
        start, start_pin, reached = netlist.trace_back(net, clock=True)
        spare.clock_net = net
        spare.clock_port = start_pin if start is None and start_pin else None
        use = self.design.net_use.get(net, "SIGNAL")
        return "on a driven clock net", "pass", "net %s (USE %s) from %s" % (
            net, use, "port %s" % spare.clock_port if spare.clock_port else self.reached(start, start_pin, reached))

    def reached(self, instance, pin, stop):
        if instance is None and pin is None:
            return stop
        return self.netlist.describe(instance, pin)

    # COVERAGE
    def check_coverage(self):
        self.worst = None
        self.measured = 0
        if not self.spares:
            return
        size = COVER_LIMIT
        buckets = defaultdict(list)
        members = []
        for spare in self.spares.values():
            entry = (spare.x, spare.y, spare)
            members.append(entry)
            buckets[(int(spare.x // size), int(spare.y // size))].append(entry)
        far = []
        worst = None
        for name in self.logic:
            if self.design.cells[name][1] is None:
                self.fail("%s is not placed, so its coverage cannot be measured" % name)
                continue
            x, y = self.centre(name)
            column, row = int(x // size), int(y // size)
            best, nearest = None, None
            for across in (column - 1, column, column + 1):
                for up in (row - 1, row, row + 1):
                    for sx, sy, spare in buckets.get((across, up), ()):
                        distance = abs(sx - x) + abs(sy - y)
                        if best is None or distance < best:
                            best, nearest = distance, spare
            # A member outside the nine buckets is over the limit away, so the
            # whole list is searched only for a cell with none near.
            if best is None or best > COVER_LIMIT:
                for sx, sy, spare in members:
                    distance = abs(sx - x) + abs(sy - y)
                    if best is None or distance < best:
                        best, nearest = distance, spare
            self.measured += 1
            if worst is None or best > worst[0]:
                worst = (best, name, x, y, nearest)
            if best > COVER_LIMIT:
                far.append((best, name, x, y, nearest))
        self.worst = worst
        self.far = far
        if far:
            far.sort(key=lambda item: -item[0])
            for distance, name, x, y, nearest in far[:10]:
                self.fail("%s (%s) at (%.2f, %.2f) is %.2f um from the nearest spare group (g%03d), over %.0f um"
                          % (name, self.design.cells[name][0], x, y, distance, nearest.group, COVER_LIMIT))
            self.fail("%d cells beyond %.0f um of every spare group" % (len(far), COVER_LIMIT))

    # FIGURES
    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def figures(self):
        level_cells = len(self.logic) + len(self.spares)
        level_area = sum(self.area(self.design.cells[name][0]) for name in self.logic)
        spare_area = sum(self.area(spare.master) for spare in self.spares.values())
        return level_cells, level_area + spare_area, spare_area


# LIBERTY
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL_OPEN = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
BRACE = re.compile(r"[{}]")
GROUP_OPEN = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*\"?(.*?)\"?\s*;$")
COMPOUND = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


def liberty_statements(text):
    return [line.strip() for line in text.replace("\\\n", " ").splitlines()]


def closing_brace(text, start, path):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise InputError("%s: unbalanced braces" % path)


# The libraries are read whole, one at a time, and only the header and the
# wanted cells are parsed, because the AO and OA libraries hold some 20 MB each.
def read_liberty(paths, wanted):
    libraries, cells = [], {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("%s: no such Liberty file" % path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = COMMENT.sub(" ", stream.read())
        library = {"path": path, "templates": {}, "name": None}
        first = CELL_OPEN.search(text)
        parse_liberty(liberty_statements(text[:first.start() if first else len(text)]), [], library, cells, wanted)
        if library["name"] is None:
            raise InputError("%s: no library group" % path)
        for match in CELL_OPEN.finditer(text):
            if match.group(1) not in wanted or match.group(1) in cells:
                continue
            end = closing_brace(text, match.end() - 1, path)
            statements = liberty_statements(text[match.start():end])
            parse_liberty(statements, [("library", library["name"])], library, cells, wanted)
        libraries.append(library)
    return libraries, cells


def parse_liberty(statements, stack, library, cells, wanted):
    path = library["path"]
    cell = pin = power = table = None
    for text in statements:
        if not text:
            continue
        if text == "}":
            if not stack:
                raise InputError("%s: unbalanced braces" % path)
            kind = stack.pop()[0]
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            elif kind in ("internal_power", "leakage_power"):
                power = None
            elif kind in ("rise_power", "fall_power", "power_lut_template", "lu_table_template"):
                table = None
            continue
        opening = GROUP_OPEN.match(text)
        if opening:
            kind, name = opening.groups()
            stack.append((kind, name))
            depth = len(stack)
            if depth == 1 and kind == "library":
                library["name"] = name
            elif depth == 2 and kind in ("power_lut_template", "lu_table_template"):
                table = library["templates"].setdefault(name, {})
            elif depth == 2 and kind == "cell" and name in wanted and name not in cells:
                cell = {"library": library, "leakage": [], "cell_leakage": None, "pins": {}}
                cells[name] = cell
            elif cell is not None and depth == 3 and kind == "leakage_power":
                power = {"value": None, "when": None, "pg": None}
                cell["leakage"].append(power)
            elif cell is not None and depth == 3 and kind == "pin":
                pin = cell["pins"].setdefault(name, {"clock": False, "power": []})
            elif pin is not None and depth == 4 and kind == "internal_power":
                power = {"when": None, "pg": None, "rise_power": None, "fall_power": None}
                pin["power"].append(power)
            elif power is not None and depth == 5 and kind in ("rise_power", "fall_power"):
                table = {"template": name}
                power[kind] = table
            continue
        if text.endswith("{"):
            raise InputError("%s: cannot read %s" % (path, text[:60]))
        depth = len(stack)
        simple = SIMPLE.match(text)
        if simple:
            key, value = simple.groups()
            if depth == 1 and key in ("leakage_power_unit", "voltage_unit", "nom_voltage", "nom_temperature"):
                library[key] = value
            elif depth == 2 and table is not None and key.startswith("variable_"):
                table[key] = value
            elif cell is not None and depth == 2 and key == "cell_leakage_power":
                cell["cell_leakage"] = float(value)
            elif cell is not None and depth == 3 and power is not None and key in ("value", "when", "related_pg_pin"):
                power[{"value": "value", "when": "when", "related_pg_pin": "pg"}[key]] = (
                    float(value) if key == "value" else value)
            elif pin is not None and depth == 3 and key == "clock":
                pin["clock"] = value == "true"
            elif power is not None and depth == 4 and key in ("when", "related_pg_pin"):
                power["when" if key == "when" else "pg"] = value
            continue
        compound = COMPOUND.match(text)
        if compound:
            key, value = compound.groups()
            if depth == 1 and key == "capacitive_load_unit":
                library[key] = value
            elif depth == 2 and table is not None and key.startswith("index_"):
                table[key] = numbers(value)
            elif table is not None and depth == 5 and key.startswith("index_"):
                table[key] = numbers(value)
            elif table is not None and depth == 5 and key == "values":
                table[key] = rows(value)


def numbers(text):
    return [float(word) for word in re.split(r"[\s,\"]+", text) if word]


def rows(text):
    return [numbers(part) for part in re.findall(r"\"([^\"]*)\"", text)]


def interpolate(axis, values, point):
    if len(axis) < 2:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            span = axis[index + 1] - axis[index]
            share = (point - axis[index]) / span if span else 0.0
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def table_value(table, templates, slew, load):
    values = table.get("values")
    if not values:
        return None
    template = templates.get(table["template"], {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [table.get("index_1", template.get("index_1")), table.get("index_2", template.get("index_2"))]

    def point(variable):
        return load if variable and "capacitance" in variable else slew

    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    if len(values) == 1:
        return interpolate(axes[0], values[0], point(variables[0]))
    column = [interpolate(axes[1], row, point(variables[1])) for row in values]
    return interpolate(axes[0], column, point(variables[0]))


UNIT = re.compile(r"^([0-9.]+)\s*([a-zA-Z]*)$")
PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "a": 1e-18}


def unit(text, base):
    match = UNIT.match(text.replace('"', "").strip())
    if not match or not match.group(2).lower().endswith(base.lower()):
        raise InputError("cannot read the unit %r" % text)
    prefix = match.group(2)[:-len(base)]
    if prefix not in PREFIX:
        raise InputError("cannot read the unit %r" % text)
    return float(match.group(1)) * PREFIX[prefix]


def capacitance_unit(library):
    parts = library.get("capacitive_load_unit", "").replace('"', "").split(",")
    if len(parts) != 2:
        raise InputError("%s: cannot read capacitive_load_unit" % library["path"])
    return float(parts[0]) * unit("1" + parts[1].strip(), "F")


def estimates(check, paths, slew, load):
    wanted = {spare.master for spare in check.spares.values()}
    libraries, cells = read_liberty(paths, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise InputError("no Liberty cell for %s" % ", ".join(missing))
    corners = set()
    for library in libraries:
        corner = re.search(r"_(TT|SS|FF)_", library["name"] or "")
        corners.add((corner.group(1) if corner else "?", library.get("nom_voltage"), library.get("nom_temperature")))
    if len(corners) != 1:
        raise InputError("the Liberty files are of more than one corner: %s" % sorted(corners))
    lines = []
    leakage = 0.0
    sources = Counter()
    for spare in check.spares.values():
        cell = cells[spare.master]
        scale = unit(cell["library"]["leakage_power_unit"], "W")
        if cell["cell_leakage"] is not None:
            value, source = cell["cell_leakage"], "cell_leakage_power"
        else:
            plain = [group["value"] for group in cell["leakage"]
                     if group["when"] is None and group["value"] is not None and group["pg"] in (None, "VDD")]
            states = [group["value"] for group in cell["leakage"]
                      if group["when"] is not None and group["value"] is not None and group["pg"] in (None, "VDD")]
            if plain:
                value, source = sum(plain), "leakage_power without a when condition"
            elif states:
                value, source = sum(states) / len(states), "mean of the when states of leakage_power"
            else:
                raise InputError("no leakage for %s" % spare.master)
        leakage += value * scale
        sources[source] += 1
    corner, voltage, temperature = corners.pop()
    sources_used = sorted({os.path.basename(cells[master]["library"]["path"]) for master in wanted})
    lines.append("Liberty estimates at corner %s (%s V, %s C), from %s"
                 % (corner, voltage, temperature, ", ".join(sources_used)))
    lines.append("spare leakage: %.2f nW for %d cells (%s)" % (
        leakage * 1e9, len(check.spares), ", ".join("%s for %d" % item for item in sorted(sources.items()))))

    clock_power = defaultdict(float)
    flops = Counter()
    axes = set()
    for spare in sorted(check.spares.values(), key=lambda item: item.name):
        if spare.family != "SDFH":
            continue
        cell = cells[spare.master]
        library = cell["library"]
        clock_pins = [name for name, pin in cell["pins"].items() if pin["clock"]]
        if len(clock_pins) != 1:
            raise InputError("%s has %d clock pins in its Liberty" % (spare.master, len(clock_pins)))
        groups = [group for group in cell["pins"][clock_pins[0]]["power"] if group["pg"] in (None, "VDD")]
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            values = [table_value(group[edge], library["templates"], slew, load)
                      for group in groups if group[edge] is not None]
            values = [value for value in values if value is not None]
            if not values:
                raise InputError("%s has no %s table on its clock pin" % (spare.master, edge))
            energy += sum(values) / len(values)
            for group in groups:
                if group[edge] is not None:
                    template = library["templates"].get(group[edge]["template"], {})
                    axes.update(value for key, value in template.items() if key.startswith("variable_"))
        joules = energy * capacitance_unit(library) * unit(library.get("voltage_unit", "1V"), "V") ** 2
        if spare.clock_net is None:
            continue
        port = spare.clock_port or spare.clock_net
        megahertz = CLOCK_MHZ.get(port)
        if megahertz is None:
            check.notes.append("%s: no frequency for clock %s, left out of the clock-pin power" % (spare.name, port))
            continue
        clock_power[port] += joules * megahertz * 1e6
        flops[port] += 1
    axis_text = "input transition %.0f ps" % slew
    if any("capacitance" in axis for axis in axes):
        axis_text += ", output load %.2f fF" % load
    for port in sorted(clock_power):
        lines.append("clock-pin internal power of the %d spare flops on %s at %.0f MHz: %.3f uW"
                     % (flops[port], port, CLOCK_MHZ[port], clock_power[port] * 1e6))
    if clock_power:
        lines.append("  (CLK rise plus fall energy at %s, the mean over the VDD tables' when states)" % axis_text)
    return lines


# REPORT
def report(check, arguments):
    design = check.design
    lines = ["spare cells of %s in %s" % (design.name, design.path)]
    level_cells, level_area, spare_area = check.figures()
    physical = sum(check.physical.values())
    lines.append("components: %d, of which %d fillers, decaps and taps, %d blocks and %d level cells"
                 % (design.components, physical, len(check.blocks), level_cells))
    lines.append("The level cells are every component except FILLER*, DECAP* and TAPCELL* masters (and any LEF "
                 "class CORE SPACER or CORE WELLTAP) and blocks (LEF class BLOCK, such as the fakeram and "
                 "fakeregfile macros and the partitions). Tie cells and the spares are counted.")
    lines.append("")
    lines.append("groups: %d" % len(check.groups))
    if check.spares:
        lines.append("")
        lines.append("%-6s %6s %10s  %s" % ("type", "cells", "area um2", "masters"))
        for family in FAMILIES:
            members = [spare for spare in check.spares.values() if spare.family == family]
            if not members:
                continue
            masters = Counter(spare.master for spare in members)
            area = sum(check.area(spare.master) for spare in members)
            lines.append("%-6s %6d %10.3f  %s" % (family, len(members), area,
                                                  ", ".join("%s %d" % item for item in sorted(masters.items()))))
        lines.append("%-6s %6d %10.3f" % ("total", len(check.spares), spare_area))
        lines.append("share of the level cells: %.2f%% by count (%d of %d), %.2f%% by area (%.2f of %.2f um2)"
                     % (100.0 * len(check.spares) / level_cells, len(check.spares), level_cells,
                        100.0 * spare_area / level_area, spare_area, level_area))
        lines.append("")
        lines.append("%-6s %5s %5s %16s %16s" % ("group", "cells", "flops", "centre um", "span um"))
        for group, members in sorted(check.groups.items()):
            xs = [spare.x for spare in members]
            ys = [spare.y for spare in members]
            lines.append("g%03d   %5d %5d %16s %16s" % (
                group, len(members), sum(spare.family == "SDFH" for spare in members),
                "(%.1f, %.1f)" % (sum(xs) / len(xs), sum(ys) / len(ys)),
                "%.1f x %.1f" % (max(xs) - min(xs), max(ys) - min(ys))))

        flops = sorted((spare for spare in check.spares.values() if spare.family == "SDFH"), key=lambda s: s.name)
        if flops:
            lines.append("")
            lines.append("%-26s %-22s %-34s %s" % ("spare flop", "master", "clock net", "clock port"))
            for spare in flops:
                lines.append("%-26s %-22s %-34s %s" % (spare.name, spare.master, spare.clock_net or "-",
                                                       spare.clock_port or spare.clock_net or "-"))

        used = sorted((spare for spare in check.spares.values() if spare.used), key=lambda s: s.name)
        if arguments.used:
            lines.append("")
            lines.append("used spares (from %s): %d, exempt from the tied and open rules" % (arguments.used, len(used)))
            for spare in used:
                lines.append("  %s (%s)" % (spare.name, spare.master))
                for pin, direction, net, rule, verdict, detail in spare.pins:
                    lines.append("    %-4s %-6s %-30s %s" % (pin, direction.lower(), net or "-", detail))

    lines.append("")
    if check.worst:
        distance, name, x, y, nearest = check.worst
        lines.append("coverage: %d cells measured (the level cells less the spares), worst %.2f um: %s (%s) at "
                     "(%.2f, %.2f), nearest group g%03d; limit %.0f um" % (
                         check.measured, distance, name, design.cells[name][0], x, y, nearest.group, COVER_LIMIT))
    else:
        lines.append("coverage: not measured")
    if check.estimate_lines:
        lines.append("")
        lines.extend(check.estimate_lines)
    for note in check.notes:
        lines.append("note: %s" % note)
    return lines


def write_csv(check, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "instance", "master", "type", "x_um", "y_um", "used", "pin", "direction", "net",
                         "rule", "verdict", "detail"])
        for name in sorted(check.spares):
            spare = check.spares[name]
            for pin, direction, net, rule, verdict, detail in spare.pins:
                writer.writerow(["g%03d" % spare.group, name, spare.master, spare.family, "%.3f" % spare.x,
                                 "%.3f" % spare.y, "yes" if spare.used else "no", pin, direction, net or "",
                                 rule, verdict, detail])


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--used", metavar="FILE", help="spares that a metal-only change used, one a line")
    parser.add_argument("--lib", nargs="+", help="Liberty files of one corner, for the estimates")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock transition for the estimates, ps")
    parser.add_argument("--clock-load", type=float, default=1.0, help="load for any two-axis clock table, fF")
    parser.add_argument("--report", metavar="OUT.rpt")
    parser.add_argument("--csv", metavar="OUT.csv", help="one row a spare pin")
    arguments = parser.parse_args()

    lines, problems = [], []
    check = None
    errors = (InputError, OSError, ValueError, IndexError, KeyError, EOFError)
    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        check = Check(design, masters)
        check.check_masters()
        check.classify()
        check.check_groups()
        check.mark_used(arguments.used)
        check.check_pins()
        check.check_coverage()
        if arguments.lib and check.spares:
            try:
                check.estimate_lines = estimates(check, arguments.lib, arguments.clock_slew, arguments.clock_load)
            except errors as error:
                problems.append("cannot estimate: %s" % error)
        lines = report(check, arguments)
    except errors as error:
        problems.append("cannot check: %s" % error)
    faults = (check.faults if check else []) + problems
    lines.extend("FAIL: %s" % fault for fault in faults)
    lines.append("spare check: %s" % ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as stream:
            stream.write(text)
    if arguments.csv and check is not None and check.spares:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
        write_csv(check, arguments.csv)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
