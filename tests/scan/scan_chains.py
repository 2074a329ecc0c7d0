#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[A-Z]+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*$", re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.cells = {}          # instance -> (cell, {pin: net})
        self.loads = {}          # net -> [(instance, pin)]
        self.drivers = {}        # net -> driving instance
        self.aliases = {}        # net -> net that drives it through an assign

    def add_cell(self, instance, cell, pins):
        self.cells[instance] = (cell, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((instance, pin))


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    modules = {}
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(clean(header.split("(")[0]))
        for statement in rest.split(";"):
            if not statement.strip():
                continue
            match = DECLARATION.match(statement)
            if match:
                direction, _, msb, lsb, names = match.groups()
                for name in names.split(","):
                    msb_value = int(msb) if msb is not None else None
                    lsb_value = int(lsb) if lsb is not None else None
                    module.ports[clean(name)] = (direction, msb_value, lsb_value)
                continue
            match = ASSIGN.match(statement)
            if match:
                module.aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            if re.match(r"^\s*(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, instance, connections = match.groups()
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    # A bus pin joined bit by bit, most significant bit first.
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            module.add_cell(clean(instance), clean(cell), pins)
        for lhs, rhs in module.aliases.items():
            module.loads.setdefault(rhs, []).append(("assign", lhs))
        modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions      # cell -> {chain: (flops, inversions, clock port)}
        self.out_ports = set()
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                self.out_ports.update(port_bits(name, msb, lsb))

    def next_stops(self, net):
        # Follows buffers, inverters and assigns from a net to the scan inputs and ports it reaches.
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.out_ports and current.startswith("scan_out["):
                stops.append(("port", current, inversions))
            for instance, pin in self.module.loads.get(current, []):
                if instance == "assign":
                    pending.append((pin, inversions))
                    continue
                cell, pins = self.module.cells[instance]
                if FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
                elif cell in self.partitions:
                    match = re.match(r"^scan_in\[(\d+)\]$", pin)
                    if match:
                        stops.append(("partition", (instance, int(match.group(1))), inversions))
        return stops

    def clock_of(self, instance):
        net = self.module.cells[instance][1].get("CLK")
        for _ in range(64):
            if net is None:
                return ""
            if net in self.module.ports:
                return net
            driver = self.module.drivers.get(net)
            if driver is None:
                return ""
            cell, pins = self.module.cells[driver]
            net = pins.get("CLK") if CLOCK_GATE.match(cell) else pins.get("A")
        return ""

    def trace(self, index):
        start = f"scan_in[{index}]"
        net = start
        flops = 0
        inversions = 0
        path = []
        clock = ""
        for _ in range(10 ** 6):
            stops = self.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {where}" for kind, where, _ in stops) or "nothing"
                raise SystemExit(f"scan_chains: chain {index} after {flops} flops: net {net} reaches {found}")
            kind, where, passed = stops[0]
            inversions += passed
            if kind == "port":
                if where != f"scan_out[{index}]":
                    raise SystemExit(f"scan_chains: chain {index} ends at {where}")
                return {"index": index, "flops": flops, "inversions": inversions,
                        "first": path[0] if path else "", "last": path[-1] if path else "",
                        "clock": clock}
            if kind == "flop":
                flops += 1
                inversions += 1
                path.append(where)
                clock = clock or self.clock_of(where)
                net = self.module.cells[where][1]["QN"]
            else:
                instance, chain = where
                cell = self.module.cells[instance][0]
                length, inverted, inner_clock = self.partitions[cell][chain]
                flops += length
                inversions += inverted
                clock = clock or self.module.cells[instance][1].get(inner_clock, "")
                path.append(f"{instance}/{chain}")
                net = self.module.cells[instance][1][f"scan_out[{chain}]"]
        raise SystemExit(f"scan_chains: chain {index} does not end")


def index_drivers(module):
    for instance, (cell, pins) in module.cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK", "Q"):
                module.drivers[net] = instance
    for lhs, rhs in module.aliases.items():
        if rhs in module.drivers and lhs not in module.drivers:
            module.drivers[lhs] = module.drivers[rhs]


def write_include(path, module, chains):
    lines = []
    for name, (direction, msb, lsb) in sorted(module.ports.items()):
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  logic {width}{name};")
    connections = ",\n".join(f"    .{name} ({name})" for name in sorted(module.ports))
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append(f"  localparam int Chains = {len(chains)};")
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inversions'] % 2}" for chain in chains)
    lines.append(f"  localparam int ChainFlops [Chains] = '{{{lengths}}};")
    lines.append(f"  localparam bit ChainInverts [Chains] = '{{{inverted}}};")
    inputs = [name for name, (direction, _, _) in sorted(module.ports.items())
              if direction == "input" and name not in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in")]
    lines.append("  task automatic hold_inputs();")
    for name in inputs:
        lines.append(f"    {name} = '0;")
    lines.append("  endtask")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the stitched scan chains of a placed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="CELL=CHAINS.json of a partition that the top instantiates")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    partitions = {}
    for item in args.partition:
        cell, _, path = item.partition("=")
        partitions[cell] = {chain["index"]: (chain["flops"], chain["inversions"], chain["clock"])
                            for chain in json.load(open(path))["chains"]}

    module = read_netlist(args.netlist).get(args.top)
    if module is None:
        raise SystemExit(f"scan_chains: no module {args.top} in {args.netlist}")
    index_drivers(module)
    direction, msb, lsb = module.ports["scan_in"]
    tracer = Tracer(module, partitions)
    chains = [tracer.trace(index) for index in range(min(msb, lsb), max(msb, lsb) + 1)]
    for chain in chains:
        print(f"scan_chains: {args.top} chain {chain['index']}: {chain['flops']} flops, "
              f"{chain['inversions']} inversions, clock {chain['clock'] or 'unknown'}, "
              f"from {chain['first']} to {chain['last']}")
    with open(args.json, "w") as f:
        json.dump({"top": args.top, "chains": chains}, f, indent=1)
    write_include(args.include, module, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
