#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

MAX_SUPPORT = 18
SIGNATURE_BITS = 512


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = -1
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match:
                    cell = cells.setdefault(match.group(1), {'inputs': [], 'outputs': {}, 'seq': False})
                    cell_depth = depth
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if cell is not None and match:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch)\s*\(', text):
                    cell['seq'] = True
                if cell is not None and pin is not None:
                    match = re.match(r'direction\s*:\s*(\w+)', text)
                    if match:
                        if match.group(1) == 'input':
                            cell['inputs'].append(pin)
                        else:
                            cell['outputs'].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and pin_depth == depth - 1:
                        cell['outputs'][pin] = match.group(1)
                depth += text.count('{') - text.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Liberty functions become Python expressions over ints, with M as the all-ones mask.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(M^{primary()})'
        if token == '(':
            inner = expr_or()
            if take() != ')':
                raise ValueError(f'unbalanced function {text}')
            result = inner
        elif token in ('0', '1'):
            result = 'M' if token == '1' else '0'
        else:
            result = f'v[{token!r}]'
        while peek() == "'":
            take()
            result = f'(M^{result})'
        return result

    def expr_and():
        left = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            left = f'({left}&{primary()})'
        return left

    def expr_xor():
        left = expr_and()
        while peek() == '^':
            take()
            left = f'({left}^{expr_and()})'
        return left

    def expr_or():
        left = expr_xor()
        while peek() in ('+', '|'):
            take()
            left = f'({left}|{expr_xor()})'
        return left

    code = expr_or()
    if position != len(tokens):
        raise ValueError(f'unread function text {text}')
    return eval(f'lambda v, M: {code}')


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path, library):
    text = open(path).read()
    module = re.search(r'module\s+(\w+)\s*\((.*?)\);(.*?)endmodule', text, re.S)
    if not module:
        raise SystemExit(f'FAIL: no module in {path}')
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{index}]'] = kind
            else:
                ports[name] = kind
    if re.search(r'^\s*assign\s', body, re.M):
        raise SystemExit(f'FAIL: {path} has assign statements, which this reader does not follow')
    instances = {}
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ('input', 'output', 'wire', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', pins, re.S):
            if net.startswith('{'):
                bits = [clean(bit) for bit in net.strip('{} \n').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    return Netlist(ports, instances, library)


class Netlist:
    def __init__(self, ports, instances, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.leaf_of = {}
        self.loads = {}
        for port, kind in ports.items():
            if kind == 'input':
                self.leaf_of[port] = f'port:{port}'
        unknown = []
        for name, (master, pins) in instances.items():
            cell = library.get(master)
            if cell is not None and not cell['seq'] and not any(cell['outputs'].values()):
                cell = None
            for pin, net in pins.items():
                if cell is None:
                    unknown.append((name, pin, net))
                elif pin in cell['outputs']:
                    if cell['seq'] or cell['outputs'][pin] is None:
                        self.leaf_of[net] = f'{name}/{pin}'
                    else:
                        self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # Pins of black boxes drive the nets that nothing else drives.
        for name, pin, net in sorted(unknown):
            if net in self.driver or net in self.leaf_of or net in ports and ports[net] == 'input':
                self.loads.setdefault(net, []).append((name, pin))
            elif not re.match(r"^\d+'[bh][01]$", net):
                self.leaf_of.setdefault(net, f'{name}/{pin}')
        self.functions = {}

    def is_constant(self, net):
        return re.match(r"^\d+'[bh]([01])$", net)

    def cone_leaves(self, net, seen=None):
        seen = set() if seen is None else seen
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaf_of:
                leaves.add(self.leaf_of[current])
            elif self.is_constant(current):
                continue
            elif current in self.driver:
                name, _ = self.driver[current]
                master, pins = self.instances[name]
                for pin in self.library[master]['inputs']:
                    if pin in pins:
                        stack.append(pins[pin])
            else:
                raise SystemExit(f'FAIL: net {current} has no driver')
        return leaves

    def evaluate(self, net, values, mask, memo):
        if net in memo:
            return memo[net]
        if net in self.leaf_of:
            result = values[self.leaf_of[net]]
        elif self.is_constant(net):
            result = mask if self.is_constant(net).group(1) == '1' else 0
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.library[master]
            if master not in self.functions:
                self.functions[master] = {out: compile_function(text) for out, text in cell['outputs'].items() if text}
            inputs = {term: self.evaluate(pins[term], values, mask, memo) for term in cell['inputs'] if term in pins}
            result = self.functions[master][pin](inputs, mask) & mask
        memo[net] = result
        return result

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            for pin, net in pins.items():
                if cell is not None and cell['seq'] and pin in cell['inputs'] and pin != 'CLK':
                    points[f'{name}/{pin}'] = net
                elif (cell is None or not cell['outputs'] or all(v is None for v in cell['outputs'].values())) \
                        and (net in self.driver or net in self.leaf_of) and self.leaf_of.get(net) != f'{name}/{pin}':
                    points[f'{name}/{pin}'] = net
        for port, kind in self.ports.items():
            if kind == 'output':
                points[f'port:{port}'] = port
        return points


def leaf_values(names, bits, seed):
    values = {}
    for name in names:
        generator = random.Random(f'{seed}:{name}')
        values[name] = generator.getrandbits(bits)
    return values


def truth_table(netlist, net, support):
    size = 1 << len(support)
    mask = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(support):
        column = 0
        for row in range(size):
            if row >> index & 1:
                column |= 1 << row
        values[leaf] = column
    return netlist.evaluate(net, values, mask, {}), mask


def project_out(table, support, variable):
    index = support.index(variable)
    rest = support[:index] + support[index + 1:]
    result = 0
    for row in range(1 << len(rest)):
        lower = row & ((1 << index) - 1)
        upper = row >> index
        row0 = lower | (upper << (index + 1))
        row1 = row0 | (1 << index)
        bit = (table >> row0 & 1) | (table >> row1 & 1)
        result |= bit << row
    return result, rest


def reduce_interval(lower, upper, support):
    # Drops each variable on which some function between lower and upper need
    # not depend; returns the smallest such function over what is left.
    changed = True
    while changed:
        changed = False
        for variable in list(support):
            lower_p, rest = project_out(lower, support, variable)
            upper_n, _ = project_out(upper ^ ((1 << (1 << len(support))) - 1), support, variable)
            upper_p = upper_n ^ ((1 << (1 << len(rest))) - 1)
            if lower_p & ~upper_p == 0:
                lower, upper, support = lower_p, upper_p, rest
                changed = True
                break
    return lower, upper, support


def sanitize(leaf):
    return 'in_' + re.sub(r'\W', '_', leaf).strip('_')


def derive(args):
    library = read_liberty(args.lib)
    base = read_netlist(args.base, library)
    new = read_netlist(args.new, library)
    base_points = base.endpoints()
    new_points = new.endpoints()
    leaves = sorted(set(base.leaf_of.values()) | set(new.leaf_of.values()))
    mask = (1 << SIGNATURE_BITS) - 1
    values = leaf_values(leaves, SIGNATURE_BITS, 'a1')
    base_memo, new_memo = {}, {}
    added, changed, removed = [], [], []
    for point, net in sorted(new_points.items()):
        if point not in base_points:
            added.append(point)
            continue
        if new.evaluate(net, values, mask, new_memo) != base.evaluate(base_points[point], values, mask, base_memo):
            changed.append(point)
    removed = sorted(set(base_points) - set(new_points))
    print(f'patch: {len(new_points)} end points in the new netlist, {len(added)} new, {len(changed)} changed, '
          f'{len(removed)} gone')
    for point in removed:
        print(f'FAIL: end point {point} of the base is gone', file=sys.stderr)
    if removed:
        return 1

    new_registers = sorted({point.split('/')[0] for point in added})
    functions = []
    inputs = {}
    for point in added + changed:
        register, pin = point.split('/')
        net = new_points[point]
        support = sorted(new.cone_leaves(net))
        entry = {'point': point, 'register': register, 'pin': pin}
        if point in changed:
            base_support = sorted(base.cone_leaves(base_points[point]))
            support = sorted(set(support) | set(base_support))
        if len(support) > MAX_SUPPORT:
            print(f'FAIL: {point} depends on {len(support)} leaves, over {MAX_SUPPORT}', file=sys.stderr)
            return 1
        table, full = truth_table(new, net, support)
        if point in added:
            lower, upper = table, table
            entry['kind'] = 'new'
        else:
            old, _ = truth_table(base, base_points[point], support)
            options = []
            if old & ~table == 0:
                options.append(('or', table & ~old & full, table))
            if table & ~old == 0:
                options.append(('and', table, table | (~old & full)))
            options.append(('xor', table ^ old, table ^ old))
            best = None
            for kind, low, high in options:
                reduced = reduce_interval(low, high, list(support))
                if best is None or len(reduced[2]) < len(best[1][2]):
                    best = (kind, reduced)
            entry['kind'] = best[0]
            lower, upper = best[1][0], best[1][1]
            support = best[1][2]
            entry['old'] = point
        lower, upper, support = reduce_interval(lower, upper, list(support))
        entry['support'] = support
        entry['table'] = lower
        for leaf in support:
            inputs[leaf] = sanitize(leaf)
        if entry['kind'] != 'new':
            inputs['old:' + point] = f'in_old_{len(functions)}'
        functions.append(entry)
        print(f'patch: {point} ({entry["kind"]}) over {len(support)} leaves: {", ".join(support)}')

    # CLOCKS OF NEW REGISTERS
    clocks = {}
    for register in new_registers:
        master, pins = new.instances[register]
        clocks[register] = pins.get('CLK')
        print(f'patch: new register {register} ({master}) on {clocks[register]}')

    # PATCH MODULE
    lines = ['module a1_patch (']
    ports = [f'  input  logic {name}' for name in sorted(set(inputs.values()))]
    outputs = []
    for index, entry in enumerate(functions):
        entry['output'] = f'out_{index}'
        outputs.append(f'  output logic out_{index}')
    lines.append(',\n'.join(ports + outputs))
    lines.append(');')
    lines.append('')
    operators = {'or': '|', 'and': '&', 'xor': '^'}
    for entry in functions:
        size = 1 << len(entry['support'])
        index = '{' + ', '.join(inputs[leaf] for leaf in reversed(entry['support'])) + '}'
        lines.append(f'  // {entry["point"]} ({entry["kind"]})')
        if entry['support']:
            lines.append(f"  localparam logic [{size - 1}:0] TABLE_{entry['output']} = {size}'h{entry['table']:x};")
            term = f"TABLE_{entry['output']}[{index}]"
        else:
            term = f"1'b{entry['table'] & 1}"
        if entry['kind'] in operators:
            term = f"{inputs['old:' + entry['point']]} {operators[entry['kind']]} {term}"
        lines.append(f"  assign {entry['output']} = {term};")
        lines.append('')
    lines.append('endmodule')
    with open(args.module, 'w') as stream:
        stream.write('// Generated by eco/a1_patch.py derive from the base and revision netlists.\n')
        stream.write('\n'.join(lines) + '\n')
    with open(args.json, 'w') as stream:
        json.dump({'functions': functions, 'inputs': inputs, 'new_registers': new_registers,
                   'clocks': clocks}, stream, indent=1)
    return 0


# CELLS
# The mapped patch becomes a Tcl list for the layout stage: one entry a cell,
# {name kind {pin source ...}}, where a source is a leaf (inst/pin or
# port:name), a patch cell's output (cell:name), a new register (new:name), a
# tie (tie:0, tie:1), and one entry a register input to drive.
def cells(args):
    library = read_liberty(args.lib)
    patch = json.load(open(args.json))
    mapped = read_netlist(args.mapped, library)
    leaf_of_input = {name: leaf for leaf, name in patch['inputs'].items()}
    kinds = {'NAND2': 'nand2', 'NOR2': 'nor2', 'INV': 'inv', 'BUF': 'buf', 'AOI22': 'aoi22', 'OAI22': 'oai22',
             'XOR2': 'xor2'}
    output_of = {}
    for name, (master, pins) in mapped.instances.items():
        for pin in library[master]['outputs']:
            if pin in pins:
                output_of[pins[pin]] = name
    new_leaf = {}
    for register in patch['new_registers']:
        new_leaf[f'{register}/QN'] = register

    def source(net):
        constant = mapped.is_constant(net)
        if constant:
            return f'tie:{constant.group(1)}'
        if net in output_of:
            return f'cell:{output_of[net]}'
        leaf = leaf_of_input.get(net)
        if leaf is None:
            raise SystemExit(f'FAIL: mapped patch net {net} is neither an input nor a cell output')
        if leaf.startswith('old:'):
            return leaf
        if leaf in new_leaf:
            return f'new:{new_leaf[leaf]}'
        return leaf

    entries = []
    for name, (master, pins) in sorted(mapped.instances.items()):
        family = re.match(r'^([A-Z]+\d*)', master).group(1)
        if family not in kinds:
            raise SystemExit(f'FAIL: mapped patch uses {master}, which no spare group holds')
        connections = []
        for pin in library[master]['inputs']:
            connections += [pin, source(pins[pin])]
        entries.append(f'{{{name} {kinds[family]} {{{" ".join(connections)}}}}}')
    drives = []
    for entry in patch['functions']:
        port = entry['output']
        net = port
        drives.append(f'{{{entry["point"]} {entry["kind"]} {source(net)}}}')
    clocks = ' '.join(f'{{{register} {clock}}}' for register, clock in patch['clocks'].items())
    with open(args.tcl, 'w') as stream:
        stream.write('# Generated by eco/a1_patch.py cells from the mapped patch.\n')
        stream.write(f'set patch_cells {{\n  ' + '\n  '.join(entries) + '\n}\n')
        stream.write(f'set patch_drives {{\n  ' + '\n  '.join(drives) + '\n}\n')
        stream.write(f'set patch_registers {{{clocks}}}\n')
    print(f'patch: {len(entries)} cells, {len(drives)} register inputs, {len(patch["clocks"])} new registers')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('derive')
    first.add_argument('--base', required=True)
    first.add_argument('--new', required=True)
    first.add_argument('--lib', nargs='+', required=True)
    first.add_argument('--module', required=True)
    first.add_argument('--json', required=True)
    second = commands.add_parser('cells')
    second.add_argument('--json', required=True)
    second.add_argument('--mapped', required=True)
    second.add_argument('--lib', nargs='+', required=True)
    second.add_argument('--tcl', required=True)
    args = parser.parse_args()
    return derive(args) if args.command == 'derive' else cells(args)


if __name__ == '__main__':
    sys.exit(main())
