#!/usr/bin/env python3
"""Compares the port arcs of two timing models written by make handoff (one revision against another).

usage: scripts/model_compare.py BASE.lib OTHER.lib

For each pin and arc (related pin, timing type, table) it takes the first value of each table, which is the
arc at the smallest slew and load, and prints per port group (the pin name without its bit index) the largest
change from BASE to OTHER, with the pin where it occurs. Pins or arcs that only one model has are listed. A file
that has no pin or no arc fails the script.
"""
import re
import sys
from collections import defaultdict


def arcs(path):
    text = open(path).read()
    result = {}
    # pin("name") { ... } blocks at the cell level; arcs are timing() groups inside them
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = pin_match.group(1)
        depth = 1
        index = pin_match.end()
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        body = text[pin_match.end():index]
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            for table in re.finditer(r'(\w+)\s*\([^)]*\)\s*\{\s*(?:index_1[^;]*;\s*)?(?:index_2[^;]*;\s*)?values\("([^"]+)"', group):
                key = (name, related.group(1) if related else '', kind.group(1) if kind else '', table.group(1))
                result[key] = float(table.group(2).split(',')[0])
    if not result:
        sys.exit(f'model_compare: no arc in {path}')
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, other = arcs(sys.argv[1]), arcs(sys.argv[2])
    worst = defaultdict(lambda: (0.0, ''))
    for key in sorted(set(base) & set(other)):
        change = other[key] - base[key]
        group = re.sub(r'\[\d+\]$', '', key[0]) + ' ' + key[2]
        if abs(change) >= abs(worst[group][0]):
            worst[group] = (change, f'{key[0]} {key[3]}')
    print(f'model_compare: {sys.argv[2]} against {sys.argv[1]}, {len(base)} and {len(other)} table values')
    for group in sorted(worst):
        change, where = worst[group]
        print(f'  {group:40s} largest change {change * 1000:+8.1f} ps  ({where})')
    for key in sorted(set(base) ^ set(other)):
        print(f'  only in {"the base" if key in base else "the other"}: {" ".join(key)}')


if __name__ == '__main__':
    main()
