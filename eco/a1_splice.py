#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace('\\', '')


# DEF NETS
# Each entry runs from its "- name" line to the line that ends with ";".
def read_sections(path):
    head, nets, tail = [], [], []
    section = head
    entry = None
    count_line = None
    with open(path) as stream:
        for line in stream:
            if section is head and re.match(r'^NETS \d+ ;', line):
                count_line = line
                section = nets
                continue
            if section is nets and line.startswith('END NETS'):
                section = tail
            if section is nets:
                if line.lstrip().startswith('- '):
                    entry = [line]
                    nets.append(entry)
                elif entry is not None:
                    entry.append(line)
                else:
                    raise SystemExit(f'FAIL: {path}: text ahead of the first net: {line.strip()}')
                continue
            section.append(line)
    if count_line is None or section is not tail:
        raise SystemExit(f'FAIL: {path}: no complete NETS section')
    return head, count_line, nets, tail


def net_name(entry):
    return plain(entry[0].split()[1])


def wiring(entry):
    text = ''.join(entry)
    cut = text.find('+ ROUTED')
    return text[cut:] if cut >= 0 else ''


def layers_of(entry):
    text = wiring(entry)
    metals = set(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', text))
    vias = set()
    for via in re.findall(r'\)\s+(VIA\w+|\w*[Vv]ia\w*)', text):
        match = re.match(r'VIA(\d)(\d)', via)
        vias.add(f'V{match.group(1)}' if match else via)
    return metals | vias


def splice(args):
    changed = {plain(line.strip()) for line in open(args.changed) if line.strip() and not line.startswith('#')}
    head, count_line, base_nets, tail = read_sections(args.base)
    _, _, routed_nets, _ = read_sections(args.routed)
    routed = {net_name(entry): entry for entry in routed_nets}
    missing = [name for name in changed if name not in routed]
    if missing:
        print(f'FAIL: changed nets missing from the routed patch: {", ".join(sorted(missing)[:10])}', file=sys.stderr)
        return 1
    base_names = set()
    out_nets = []
    for entry in base_nets:
        name = net_name(entry)
        base_names.add(name)
        out_nets.append(routed[name] if name in changed else entry)
    added = [routed[name] for name in sorted(changed - base_names)]
    out_nets += added
    with open(args.out, 'w') as stream:
        stream.writelines(head)
        stream.write(f'NETS {len(out_nets)} ;\n')
        for entry in out_nets:
            stream.writelines(entry)
        stream.writelines(tail)
    print(f'splice: {len(changed)} nets from the routed patch, {len(added)} of them new, '
          f'{len(base_nets) - len(changed & base_names)} nets kept as they were')
    return 0


# COMPARE
# Every net's wiring against the tapeout database: which nets differ, whether
# any clock net is among them, and on which layers the differing nets have
# shapes before or after.
def compare(args):
    _, _, base_nets, _ = read_sections(args.base)
    _, _, new_nets, _ = read_sections(args.revision)
    base = {net_name(entry): entry for entry in base_nets}
    new = {net_name(entry): entry for entry in new_nets}
    differing = []
    for name in sorted(set(base) | set(new)):
        before = base.get(name)
        after = new.get(name)
        if before is None or after is None or ''.join(before) != ''.join(after):
            differing.append(name)
    clock_nets = [name for name, entry in base.items() if '+ USE CLOCK' in ''.join(entry)]
    clock_changed = [name for name in clock_nets if name in differing]
    layers = {}
    for name in differing:
        for entry in (base.get(name), new.get(name)):
            if entry is None:
                continue
            for layer in layers_of(entry):
                layers.setdefault(layer, set()).add(name)
    rerouted = [name for name in differing if name in base and name in new and wiring(base[name]) != wiring(new[name])]
    lines = [
        f'nets compared             {len(set(base) | set(new))}',
        f'nets that differ          {len(differing)}',
        f'  new nets                {len([n for n in differing if n not in base])}',
        f'  rerouted nets           {len(rerouted)}',
        f'clock nets                {len(clock_nets)}',
        f'clock nets that differ    {len(clock_changed)}',
        'layers with shapes of differing nets:',
    ]
    for layer in sorted(layers, key=lambda text: (text[0], int(re.sub(r'\D', '', text) or 0))):
        lines.append(f'  {layer:<6} {len(layers[layer])} nets')
    lines.append('differing nets:')
    lines += [f'  {name}' for name in differing]
    report = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as stream:
        stream.write(report)
    print('\n'.join(lines[:7 + len(layers)]))
    for name in clock_changed:
        print(f'FAIL: clock net {name} differs from the tapeout database')
    if not clock_nets:
        print('FAIL: no clock net found in the tapeout database')
    if clock_changed or not clock_nets:
        return 1
    print('compare: every clock net is wired as in the tapeout database')
    return 0


# SPOIL
# A copy of a DEF whose first clock net has its first wire moved by one
# database unit, for the comparison's failing input.
def spoil(args):
    head, count_line, nets, tail = read_sections(args.source)
    for entry in nets:
        text = ''.join(entry)
        if '+ USE CLOCK' in text and '+ ROUTED' in text:
            moved = re.sub(r'(\+ ROUTED \S+ (?:TAPER )?\( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 1),
                           text, count=1)
            if moved == text:
                raise SystemExit(f'FAIL: no wire of {net_name(entry)} could be moved')
            entry[:] = [moved]
            print(f'spoil: moved the first wire of clock net {net_name(entry)}')
            break
    else:
        raise SystemExit('FAIL: no routed clock net to spoil')
    with open(args.out, 'w') as stream:
        stream.writelines(head)
        stream.write(count_line)
        for entry in nets:
            stream.writelines(entry)
        stream.writelines(tail)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('splice')
    first.add_argument('base')
    first.add_argument('routed')
    first.add_argument('changed')
    first.add_argument('out')
    second = commands.add_parser('compare')
    second.add_argument('base')
    second.add_argument('revision')
    second.add_argument('report')
    third = commands.add_parser('spoil')
    third.add_argument('source')
    third.add_argument('out')
    args = parser.parse_args()
    return {'splice': splice, 'compare': compare, 'spoil': spoil}[args.command](args)


if __name__ == '__main__':
    sys.exit(main())
