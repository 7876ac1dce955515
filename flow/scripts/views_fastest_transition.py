"""Fastest transition that a tile built from the kit's cells can present at a pin.

Usage: python3 flow/scripts/views_fastest_transition.py PLATFORM_DIR

For each corner, reads the RVT and LVT buffer and inverter libraries of the
platform copy that the flow uses (SLVT removed) and prints the smallest
output transition of any cell at the first point of its own tables (the
fastest input transition and the smallest load of its table), with the
cell. The lower end of the timing models' input transition range in
flow/scripts/views_range.tcl must lie under the smallest of these. Fails
on a library that cannot be read or that has no transition table.
"""

import gzip
import re
import sys
from pathlib import Path

TABLE = re.compile(
    r'(rise|fall)_transition \((\w+)\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);'
    r'\s*values \(\s*\\?\s*"([^"]*)"')
CELL = re.compile(r'\n  cell \((\w+)\)(.*?)(?=\n  cell \(|\Z)', re.S)


def fastest(path):
    opener = gzip.open if path.suffix == '.gz' else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    found = []
    for cell in CELL.finditer(text):
        for table in TABLE.finditer(cell.group(2)):
            first = float(table.group(5).split(',')[0])
            found.append((first, cell.group(1), table.group(1), table.group(4).split(',')[0].strip()))
    if not found:
        sys.exit(f'FAIL: no transition table in {path}')
    return min(found)


def main():
    if len(sys.argv) != 2:
        sys.exit('FAIL: usage: python3 views_fastest_transition.py PLATFORM_DIR')
    folder = Path(sys.argv[1]) / 'lib' / 'NLDM'
    for corner in ('FF', 'TT', 'SS'):
        results = []
        for vt in ('RVT', 'LVT'):
            paths = sorted(folder.glob(f'asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_*.lib*'))
            if len(paths) != 1:
                sys.exit(f'FAIL: {len(paths)} INVBUF {vt} {corner} libraries in {folder}')
            results.append(fastest(paths[0]))
        value, cell, edge, load = min(results)
        print(f'{corner}: {value:.2f} ps, {cell} {edge} at 5 ps input and {load} fF')


if __name__ == '__main__':
    main()
