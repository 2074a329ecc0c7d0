#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


# The worst setup paths of a timing report, each with its hold cells (the
# kit's HB delay cells and the repair's hold buffers on the data path) and
# the threshold voltage of the flops at its ends.
def paths_of(text):
    for block in re.split(r'(?=^Startpoint: )', text, flags=re.M):
        if not block.startswith('Startpoint: '):
            continue
        start = re.search(r'^Startpoint: (\S+)', block, re.M).group(1)
        end = re.search(r'^Endpoint: (\S+)', block, re.M).group(1)
        slack = re.search(r'^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)', block, re.M)
        if slack is None:
            raise SystemExit(f'FAIL: path {start} -> {end} has no slack')
        data = re.split(r'^\s+[\d.]+\s+data arrival time\s*$', block, maxsplit=1, flags=re.M)[0]
        cells = re.findall(r'[\^v] (\S+)/\w+ \((\w+)\)', data)
        launched = False
        steps = []
        for instance, master in cells:
            if instance.split('/')[-1] == start.split('/')[-1] or instance == start:
                launched = True
            if launched:
                steps.append((instance, master))
        hold_cells = [instance for instance, master in steps
                      if master.startswith('HB') or re.search(r'(^|[/.])(link_hold|end_hold|route_hold|wire_hold|hold)\d*_', instance)]
        flops = [master for instance, master in cells if master.startswith(('SDF', 'DFF'))]
        yield {'start': start, 'end': end, 'slack': float(slack.group(1)), 'hold': hold_cells,
               'flops': flops, 'cells': len(steps)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', help='a setup report with full paths')
    parser.add_argument('--count', type=int, default=5)
    parser.add_argument('--unit', choices=('ns', 'ps'), default='ns', help='the time unit of the report')
    args = parser.parse_args()
    paths = sorted(paths_of(pathlib.Path(args.report).read_text()), key=lambda path: path['slack'])
    if not paths:
        raise SystemExit(f'FAIL: {args.report} holds no path')
    scale = 1000 if args.unit == 'ns' else 1
    for path in paths[:args.count]:
        vts = ', '.join(sorted({re.sub(r'.*_ASAP7_75t_', '', flop) for flop in path['flops']})) or '-'
        print(f'{path["slack"] * scale:+7.1f} ps  {path["start"]} -> {path["end"]}')
        print(f'           {path["cells"]} cells, hold cells {len(path["hold"])}'
              f'{" (" + ", ".join(path["hold"]) + ")" if path["hold"] else ""}, flop Vt {vts}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
