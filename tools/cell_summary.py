#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def vt_of(cell):
    for suffix, name in VT_SUFFIX.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def read_usage(path, boxes):
    cells = {}
    blocks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[2] in ("cells", "ports", "bits"):
            continue
        if fields[2] in boxes:
            blocks[fields[2]] = int(fields[0])
        else:
            cells[fields[2]] = (int(fields[0]), float(fields[1]))
    return cells, blocks


def read_instances(path):
    instances = []
    current = None
    for line in open(path):
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), match.group(2), {})
            continue
        match = CONNECTION.match(line)
        if match:
            current[2][match.group(1)] = match.group(2).strip()
        if line.strip().endswith(");"):
            instances.append(current)
            current = None
    return instances


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [bit.strip() for bit in connection.strip("{} ").split(",")]
    sized = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", connection)
    if sized:
        return ["const"] * int(sized.group(1))
    return [connection]


def macro_inputs(instances, macros, outputs):
    tied = {"const"}
    for cell, _, pins in instances:
        if TIE.match(cell):
            tied.update(pins.values())
    grown = True
    while grown:
        grown = False
        for cell, _, pins in instances:
            if BUFFER.match(cell) and pins.get("A") in tied and pins.get("Y") not in tied:
                tied.add(pins["Y"])
                grown = True
    drivers = {}
    for cell, _, pins in instances:
        for pin, connection in pins.items():
            if pin in OUTPUT_PINS:
                drivers[connection] = (cell, pins)

    def from_flop(net):
        cell, pins = drivers.get(net, ("", {}))
        if re.match(r"^(INV|BUF)", cell):
            cell, pins = drivers.get(pins.get("A"), ("", {}))
        return bool(FLOP.match(cell))

    counts = defaultdict(lambda: [0, 0, 0])
    for cell, _, pins in instances:
        if cell not in macros:
            continue
        for pin, connection in pins.items():
            if pin in outputs.get(cell, ()) or pin.endswith("clk"):
                continue
            for bit in bits(connection):
                if bit in tied or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", bit):
                    counts[cell][0] += 1
                else:
                    counts[cell][1] += 1
                    counts[cell][2] += from_flop(bit)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("usage")
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro cell and its output pins, as NAME:PIN,PIN")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--buffers_per_input", type=int, default=5)
    args = parser.parse_args()

    outputs = {}
    for entry in args.macro:
        name, _, pins = entry.partition(":")
        outputs[name] = set(pins.split(",")) if pins else set()

    cells, blocks = read_usage(args.usage, set(args.blackbox))
    total = sum(count for count, _ in cells.values())
    area = sum(cell_area for _, cell_area in cells.values())
    kinds = Counter()
    vts = Counter()
    for cell, (count, _) in cells.items():
        if cell in outputs:
            kinds["macros"] += count
            continue
        if FLOP.match(cell):
            kinds["flops"] += count
        elif LATCH.match(cell):
            kinds["latches"] += count
        elif cell.startswith("ICG"):
            kinds["clock gates"] += count
        elif BUFFER.match(cell):
            kinds["buffers"] += count
        elif TIE.match(cell):
            kinds["ties"] += count
        vts[vt_of(cell) or "other"] += count
    macro_area = sum(cells[name][1] for name in outputs if name in cells)
    standard = total - kinds["macros"]

    out = sys.stdout
    out.write(f"cells {total} (standard cells {standard}, macros {kinds['macros']})\n")
    for name, count in sorted(blocks.items()):
        out.write(f"black boxes {name} {count}, not counted\n")
    for kind in ("flops", "latches", "clock gates", "buffers", "ties"):
        out.write(f"{kind} {kinds[kind]}\n")
    for vt in ("LVT", "SLVT", "RVT", "SRAM", "other"):
        if vts[vt]:
            out.write(f"{vt} {vts[vt]} ({100.0 * vts[vt] / standard:.1f}% of standard cells)\n")
    out.write(f"area {area:.1f} um2 (standard cells {area - macro_area:.1f}, macros {macro_area:.1f})\n")

    instances = read_instances(args.netlist)
    counts = macro_inputs(instances, set(outputs), outputs)
    driven = sum(live for _, live, _ in counts.values())
    for name in sorted(counts):
        constant, live, flopped = counts[name]
        out.write(f"{name} input pins: {live} driven ({flopped} straight from a flop), {constant} tied\n")
    out.write(f"hold buffers at macro inputs, worst case: {driven * args.buffers_per_input}"
              f" ({args.buffers_per_input} for each of {driven} driven pins)\n")


if __name__ == "__main__":
    main()
