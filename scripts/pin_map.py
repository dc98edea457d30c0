#!/usr/bin/env python3
# Pin map of the routed levels

import argparse
import collections
import re
import sys
import textwrap

EDGE_ORDER = ["south", "north", "east", "west"]
BEGIN = ".. begin pin map of {}"
END = ".. end pin map of {}"

# DEF orientation of a pin shape, as a map of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def progress(text):
    print("pin_map: " + text, file=sys.stderr, flush=True)


def fail(text):
    print("pin_map: FAIL " + text, file=sys.stderr)
    sys.exit(1)


def top_group(name):
    bit = re.search(r"\[(\d+)\]$", name)
    base = re.sub(r"\[\d+\]$", "", name)
    if base in ("scan_in", "scan_out"):
        low = int(bit.group(1)) // 8 * 8
        return "``scan_in[{0}:{1}]``, ``scan_out[{0}:{1}]``".format(low + 7, low)
    for prefix in ("mat0_", "mat1_", "mat2_", "mat3_", "rhs_", "sol_", "ahb_"):
        if base.startswith(prefix):
            return "``{}*``".format(prefix)
    return "``{}``".format(base)


def lane_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in ("mat_", "xb_rd_req_", "xb_rd_rsp_", "xb_wr_", "ctl_", "sts_"):
        if base.startswith(prefix):
            return "``{}*``".format(prefix)
    return "``{}``".format(base)


def read_def(path):
    # Read the units, the die and the PINS section, and stop there
    units = 1000.0
    die = None
    records = []
    in_pins = False
    record = ""
    try:
        source = open(path)
    except OSError as error:
        fail("cannot read {}: {}".format(path, error.strerror))
    with source:
        for line in source:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                records.append(record)
                break
            if line.lstrip().startswith("- ") and record:
                records.append(record)
                record = ""
            record += line
    if not in_pins or die is None:
        fail("{} has no DIEAREA or no PINS section".format(path))

    # Turn each pin record into shapes in um
    pins = []
    for text in records:
        header = re.match(r"\s*- (\S+) .*?\+ USE (\w+)", text, re.S)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not header or not place:
            continue
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        orient = ORIENTATIONS.get(place.group(3))
        if orient is None:
            fail("pin {} has orientation {}".format(header.group(1), place.group(3)))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            corners = [orient(int(x1), int(y1)), orient(int(x2), int(y2))]
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            shapes.append((layer, min(xs) / units, min(ys) / units,
                           max(xs) / units, max(ys) / units))
        pins.append((header.group(1), header.group(2), shapes))
    return die, pins


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read {}: {}".format(path, error.strerror))
    body = re.search(r"^MACRO {0}\n(.*?)^END {0}".format(re.escape(macro)), text, re.S | re.M)
    if not body:
        fail("{} has no macro {}".format(path, macro))
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body.group(1))
    die = [0.0, 0.0, float(size.group(1)), float(size.group(2))]

    # Collect each pin's rectangles by layer
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+) ;", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer,) + tuple(float(value) for value in found.groups()))
        pins.append((match.group(1), use.group(1) if use else "SIGNAL", shapes))
    return die, pins


def edge_of(die, shape):
    _, x1, y1, x2, y2 = shape
    gaps = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    return min(gaps, key=gaps.get)


def along(edge, shape):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2


def common_step(places):
    steps = collections.Counter(round(b - a, 3) for a, b in zip(places, places[1:]))
    if not steps:
        return ""
    step, count = steps.most_common(1)[0]
    return "{:.3f}".format(step) if 2 * count >= len(places) - 1 else "spread"


def signal_rows(die, pins, group_of):
    # Group the pins by port group, edge and layer
    rows = collections.defaultdict(list)
    sizes = collections.defaultdict(set)
    for name, use, shapes in pins:
        if use not in ("SIGNAL", "CLOCK") or not shapes:
            continue
        shape = shapes[0]
        edge = edge_of(die, shape)
        rows[(group_of(name), edge, shape[0])].append(along(edge, shape))
        wide = shape[3] - shape[1]
        tall = shape[4] - shape[2]
        size = (wide, tall) if edge in ("south", "north") else (tall, wide)
        sizes[(shape[0], edge in ("south", "north"))].add(tuple(round(value, 3) for value in size))

    # Give each group its span and pitch, edge by edge from the west or south end
    table = []
    for (group, edge, layer), places in rows.items():
        places.sort()
        pitch = common_step(places)
        last = "{:.3f}".format(places[-1]) if len(places) > 1 else ""
        table.append((EDGE_ORDER.index(edge), places[0],
                      [group, str(len(places)), edge, layer, "{:.3f}".format(places[0]), last, pitch]))
    table.sort(key=lambda row: (row[0], row[1]))
    return [row[2] for row in table], sizes


def supply_lines(die, pins, layer):
    rows = []
    for name, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue

        # Take the shapes that cross more than half the die as straps
        across = "vertical"
        index = 1
        straps = [shape for shape in shapes
                  if shape[0] == layer and shape[4] - shape[2] > (die[3] - die[1]) / 2]
        if not straps:
            across = "horizontal"
            index = 2
            straps = [shape for shape in shapes
                      if shape[0] == layer and shape[3] - shape[1] > (die[2] - die[0]) / 2]
        if not straps:
            continue
        straps.sort(key=lambda shape: shape[index])
        starts = [shape[index] for shape in straps]
        width = straps[0][index + 2] - straps[0][index]
        first = (straps[0][index] + straps[0][index + 2]) / 2
        last = (straps[-1][index] + straps[-1][index + 2]) / 2
        if across == "vertical":
            extent = "y {:.3f} to {:.3f}".format(min(s[2] for s in straps), max(s[4] for s in straps))
        else:
            extent = "x {:.3f} to {:.3f}".format(min(s[1] for s in straps), max(s[3] for s in straps))
        rows.append(["``{}``".format(name), layer, across, str(len(straps)), "{:.3f}".format(width),
                     common_step(starts), "{:.3f}".format(first), "{:.3f}".format(last), extent])
    if not rows:
        return []
    header = ["pin", "layer", "straps", "count", "width", "pitch", "first centre", "last centre",
              "extent"]
    return ["", "Supply pins, in um:", ""] + rst_table(header, rows)


def prose(text):
    return textwrap.wrap(text, width=79, break_long_words=False, break_on_hyphens=False) + [""]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def size_lines(sizes):
    rows = []
    for (layer, vertical_edge), found in sorted(sizes.items()):
        for wide, deep in sorted(found):
            edges = "south and north" if vertical_edge else "east and west"
            rows.append([layer, edges, "{:.3f}".format(wide), "{:.3f}".format(deep)])
    return rst_table(["layer", "edges", "width along the edge", "depth"], rows)


def mirrored_pairs(pins):
    places = {}
    for name, use, shapes in pins:
        if name.startswith("mrb_") and shapes:
            places[name] = (shapes[0][0], round((shapes[0][2] + shapes[0][4]) / 2, 3))
    inputs = [name for name in places if name.startswith("mrb_in_")]
    same = sum(1 for name in inputs if places.get(name.replace("mrb_in_", "mrb_out_")) == places[name])
    return same, len(inputs)


def top_block(args):
    progress("reading the pins of {}".format(args.def_file))
    die, pins = read_def(args.def_file)
    rows, sizes = signal_rows(die, pins, top_group)
    if not rows:
        fail("{} has no signal pins".format(args.def_file))
    progress("{} pins in {} rows, die {:.3f} x {:.3f} um".format(
        len(pins), len(rows), die[2] - die[0], die[3] - die[1]))
    lines = prose(
        "This table is generated by ``scripts/pin_map.py`` from {} (``{}``). Positions are pin "
        "centres in um, x along the south and north edges and y along the east and west edges. "
        "The pitch is the most common step between neighbouring pins of a row, or spread where "
        "no step covers half of them.".format(args.layout, args.def_file))
    lines += rst_table(["ports", "pins", "edge", "layer", "from", "to", "pitch"], rows)
    lines += ["", "Pin shapes, in um:", ""] + size_lines(sizes)
    same, total = mirrored_pairs(pins)
    if total:
        lines += [""] + prose("{} of {} ``mrb_out_*`` pins lie at the height and on the layer of "
                              "the ``mrb_in_*`` pin of the same bit.".format(same, total))[:-1]
    return lines + supply_lines(die, pins, args.supply_layer)


def lane_block(args):
    progress("reading the pins of {} in {}".format(args.macro, args.lef))
    die, pins = read_lef(args.lef, args.macro)
    rows, _ = signal_rows(die, pins, lane_group)
    if not rows:
        fail("{} has no signal pins".format(args.lef))
    progress("{} pins in {} rows, macro {:.3f} x {:.3f} um".format(
        len(pins), len(rows), die[2], die[3]))
    lines = prose(
        "This table is generated by ``scripts/pin_map.py`` from the lane abstract of {} (``{}``), "
        "in the R0 view of the lane, with positions and pitch as above.".format(args.layout, args.lef))
    lines += rst_table(["ports", "pins", "edge", "layer", "from", "to", "pitch"], rows)
    return lines + supply_lines(die, pins, args.lane_supply_layer)


def replace_block(text, design, lines):
    begin = BEGIN.format(design)
    end = END.format(design)
    pattern = re.compile(r"^{}\n.*?^{}$".format(re.escape(begin), re.escape(end)), re.S | re.M)
    if not pattern.search(text):
        fail("no '{}' and '{}' lines to replace".format(begin, end))
    block = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda match: block, text)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the pins of the routed top and lane.")
    parser.add_argument("--def", dest="def_file", help="routed DEF of neap_trsv")
    parser.add_argument("--lef", help="abstract LEF of the lane")
    parser.add_argument("--macro", default="trsv_lane")
    parser.add_argument("--layout", required=True, help="name of the layout, as the document gives it")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--lane-supply-layer", default="M6")
    parser.add_argument("--update", help="document whose pin map blocks are replaced")
    args = parser.parse_args()
    if not args.def_file and not args.lef:
        fail("give --def, --lef or both")

    # Build the tables
    blocks = {}
    if args.def_file:
        blocks["neap_trsv"] = top_block(args)
    if args.lef:
        blocks[args.macro] = lane_block(args)

    # Print them, or write them into the document
    if not args.update:
        for design, lines in blocks.items():
            print("\n".join([BEGIN.format(design), ""] + lines + ["", END.format(design)]))
        return
    try:
        text = open(args.update).read()
    except OSError as error:
        fail("cannot read {}: {}".format(args.update, error.strerror))
    for design, lines in blocks.items():
        text = replace_block(text, design, lines)
    with open(args.update, "w") as sink:
        sink.write(text)
    progress("pin map of {} written into {}".format(", ".join(blocks), args.update))


if __name__ == "__main__":
    main()
