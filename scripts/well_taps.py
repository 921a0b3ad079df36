#!/usr/bin/env python3
"""Well taps in a merged GDS: every n-well must overlap a tap cell.

Usage: well_taps.py GDS CELL [CELL ...]

Each named cell is read with everything placed inside it. Its n-well shapes (layer 1/0 of ASAP7)
are merged into wells, and each well must share area with the outline of at least one TAPCELL
instance placed anywhere below the cell. The sign-off's `lvs` check finds the taps of the level
that it runs on, and at the cluster it reported every n-well of the eight slices as untapped
(2,624, that is 8 x 328), whose taps lie inside the slice's layout; this check reads the merged
GDS itself.

Prints one line a cell and a verdict line 'well taps: PASS' or 'well taps: FAIL, ...'. A missing
file or cell, or a cell with no n-well or no tap cell, is a failure.
"""
import sys

import klayout.db as db

NWELL = (1, 0)


def check(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None, f"no cell {name}"
    wells = db.Region(cell.begin_shapes_rec(layout.layer(*NWELL))).merged()
    taps = db.Region()
    it = cell.begin_instances_rec()
    count = 0
    while not it.at_end():
        inst_cell = layout.cell(it.inst_cell().cell_index())
        if inst_cell.name.startswith("TAPCELL"):
            taps.insert(it.trans() * it.inst_trans() * inst_cell.bbox())
            count += 1
        it.next()
    if wells.count() == 0:
        return None, f"{name} has no n-well"
    if count == 0:
        return None, f"{name} has no tap cell"
    untapped = wells.not_overlapping(taps)
    line = f"{name}: {wells.count()} n-wells, {count} tap cells, {untapped.count()} n-wells without a tap"
    if untapped.count():
        dbu = layout.dbu
        first = [f"({p.bbox().center().x * dbu:.3f}, {p.bbox().center().y * dbu:.3f})" for p in list(untapped.each())[:5]]
        line += ", first at " + " ".join(first)
    return untapped.count(), line


def main(argv):
    if len(argv) < 3:
        print("well taps: FAIL, usage: well_taps.py GDS CELL [CELL ...]")
        return 1
    layout = db.Layout()
    try:
        layout.read(argv[1])
    except Exception as error:  # a file that cannot be read is a failure, not a pass
        print(f"well taps: FAIL, cannot read {argv[1]}: {error}")
        return 1
    failures = []
    for name in argv[2:]:
        untapped, line = check(layout, name)
        print(line)
        if untapped is None:
            failures.append(line)
        elif untapped:
            failures.append(f"{name}: {untapped} n-wells without a tap")
    if failures:
        print("well taps: FAIL, " + "; ".join(failures))
        return 1
    print(f"well taps: PASS, {argv[1]}, every n-well of {', '.join(argv[2:])} overlaps a tap cell")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
