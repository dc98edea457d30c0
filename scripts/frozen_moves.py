#!/usr/bin/env python3
"""List the cells that a revision moved or turned against its start layout.

Reads the two placement dumps that sign-off's frozen check writes (start.txt and
final.txt under its frozen folder) and prints, as a TOML list for [frozen] except,
every cell that stands in both with another location or orientation, by its name
without the DEF's escapes. Filler, decap and tap cells are left out, since the
revision places its fill again.

Usage: frozen_moves.py FROZEN_DIR
"""
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def placements(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "inst":
                continue
            if len(fields) != 4:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            name, master, place = fields[1].replace("\\", ""), fields[2], fields[3]
            if PHYSICAL.match(master):
                continue
            cells[name] = (master, place)
    return cells


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    start = placements(f"{sys.argv[1]}/start.txt")
    final = placements(f"{sys.argv[1]}/final.txt")
    if not start or not final:
        raise SystemExit("no cells read")
    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    largest = 0.0
    for name in moved:
        x0, y0 = (float(v) for v in start[name][1].split()[:2])
        x1, y1 = (float(v) for v in final[name][1].split()[:2])
        largest = max(largest, abs(x1 - x0) + abs(y1 - y0))
    print(f"# {len(moved)} cells moved, the furthest by {largest:.3f} um", file=sys.stderr)
    lines = []
    line = "except = ["
    for index, name in enumerate(moved):
        item = f'"{name}"' + (", " if index < len(moved) - 1 else "]")
        if len(line) + len(item) > 96:
            lines.append(line.rstrip())
            line = "  "
        line += item
    lines.append(line if moved else "except = []")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
