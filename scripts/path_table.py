#!/usr/bin/env python3
import re
import sys


def unit(name):
    match = re.match(r'(u_\w+)', name)
    return match.group(1) if match else ('port' if '.' not in name and '/' not in name else 'top')


def paths(report, scale):
    found = []
    current = {}
    for line in open(report):
        match = re.match(r'Startpoint: (\S+)', line)
        if match:
            current = {'start': match.group(1)}
            continue
        match = re.match(r'Endpoint: (\S+)', line)
        if match:
            current['end'] = match.group(1)
            continue
        match = re.search(r'(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', line)
        if match and 'end' in current:
            current['slack'] = float(match.group(1)) * scale
            found.append(current)
            current = {}
    return found


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ('ns', 'ps'):
        sys.exit('usage: path_table.py REPORT COUNT ns|ps')
    scale = 1000.0 if sys.argv[3] == 'ns' else 1.0
    rows = sorted(paths(sys.argv[1], scale), key=lambda path: path['slack'])[:int(sys.argv[2])]
    if not rows:
        sys.exit(f'path_table: no path in {sys.argv[1]}')
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Start\n     - End\n     - Units\n     - Slack (ps)')
    for row in rows:
        print(f"   * - ``{row['start']}``\n     - ``{row['end']}``\n"
              f"     - {unit(row['start'])} to {unit(row['end'])}\n     - {row['slack']:.1f}")


main()
