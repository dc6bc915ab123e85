#!/usr/bin/env python3
"""Cells and power of the clock tree, from a sign-off run's per-instance power table (power/instances.tsv).

usage: scripts/clock_tree_power.py SIGNOFF_DIR

The tree's cells are those that the tree stage names clock_* (trunk, branches, repeaters, splits, taps, SRAM pin
buffers and gate buffers, and its delay cells clock_delay*), the post-route skew step's delay cells
(clock_skew*), the clock gates (sdlclkp) and the clock mux. A cell's power includes the switching of the net it drives, so the figure counts the registers' clock pins
as load. The table holds sign-off's workload, so the figure is that workload's. A missing or unreadable table,
or one with no tree cell, fails the script.
"""
import collections
import csv
import pathlib
import re
import sys


def kind(name, cell):
    base = cell.replace("sky130_fd_sc_hd__", "")
    if "dlclkp" in base:
        return "clock gates"
    if name == "u_clock_mux.u_mux":
        return "clock mux"
    if name.startswith("clock_skew"):
        return "skew step"
    if name.startswith("clock_delay"):
        return "tree delays"
    if name.startswith("clock_"):
        return "buffers"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    table = pathlib.Path(sys.argv[1]) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"clock_tree_power: no {table}")
    count = collections.Counter()
    power = collections.Counter()
    cells = collections.Counter()
    total = 0.0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"])
            total += watts
            group = kind(row["instance"], row["cell"])
            if group is None:
                continue
            count[group] += 1
            power[group] += watts
            if group in ("buffers", "tree delays", "skew step"):
                cells[re.sub(r"^sky130_fd_sc_hd__", "", row["cell"])] += 1
    if not count:
        sys.exit(f"clock_tree_power: no clock tree cell in {table}")
    print(f"clock tree of {sys.argv[1]} (sign-off's workload)")
    for group in ("clock mux", "clock gates", "buffers", "tree delays", "skew step"):
        print(f"  {group:12s} {count[group]:5d} cells  {power[group] * 1e3:7.2f} mW")
    tree = sum(power.values())
    print(f"  {'tree':12s} {sum(count.values()):5d} cells  {tree * 1e3:7.2f} mW of {total * 1e3:.2f} mW "
          f"({100 * tree / total:.1f}%)")
    print("  by cell: " + ", ".join(f"{cell} {n}" for cell, n in sorted(cells.items())))


if __name__ == "__main__":
    main()
