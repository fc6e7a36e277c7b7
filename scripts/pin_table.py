#!/usr/bin/env python3
"""Pin order of the slice abstract along its spine edge, and where it lands in each placed copy"""
import re
import sys
import textwrap

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        sys.exit(f"pin_table: no SIZE in {path}")
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\S+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1).lower()
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not shape:
            sys.exit(f"pin_table: pin {name} has no shape in {path}")
        layer, x0, y0, x1, y1 = shape.group(1), *map(float, shape.groups()[1:])
        pins.append({"name": name, "direction": direction, "layer": layer,
                     "x0": x0, "x1": x1, "y": (y0 + y1) / 2})
    if not pins:
        sys.exit(f"pin_table: no signal pin in {path}")
    return float(size.group(1)), float(size.group(2)), pins


def read_placements(path):
    units = None
    placements = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- (\S+) ibc_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if found:
                name, x, y, orientation = found.groups()
                placements[name] = (int(x) / units, int(y) / units, orientation)
            if line.startswith("END COMPONENTS"):
                break
    if len(placements) != 4:
        sys.exit(f"pin_table: found {len(placements)} slice copies in {path}, expected 4")
    return placements


def place(point, origin, orientation, width, height):
    x, y = point
    x0, y0 = origin
    return {
        "N": (x0 + x, y0 + y),
        "FN": (x0 + width - x, y0 + y),
        "S": (x0 + width - x, y0 + height - y),
        "FS": (x0 + x, y0 + height - y),
    }[orientation]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def runs(pins):
    """Consecutive pins of one bus with indices stepping by one, as one row"""
    groups = []
    for pin in pins:
        found = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        last = groups[-1] if groups else None
        if (last and index is not None and last["base"] == base and last["last"] is not None
                and abs(index - last["last"]) == 1 and last["step"] in (0, index - last["last"])):
            last["step"] = index - last["last"]
            last["last"] = index
            last["end"] = pin
            last["count"] += 1
        else:
            groups.append({"base": base, "first": index, "last": index, "step": 0,
                           "start": pin, "end": pin, "count": 1})
    return groups


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_table.py SLICE.lef TOP.def OUT.rst")
    width, height, pins = read_lef(sys.argv[1])
    placements = read_placements(sys.argv[2])

    edges = {pin["x0"] for pin in pins}
    if edges != {0.0}:
        sys.exit(f"pin_table: pins leave the west edge of the slice frame (x from {sorted(edges)[:3]})")
    pins.sort(key=lambda pin: pin["y"])
    layers = sorted({pin["layer"] for pin in pins})

    group_rows = []
    for group in runs(pins):
        name = group["base"]
        if group["first"] is not None:
            name = f"{group['base']}[{group['first']}]"
            if group["count"] > 1:
                name = f"{group['base']}[{group['first']}:{group['last']}]"
        group_rows.append([name, str(group["count"]), group["start"]["direction"],
                           f"{group['start']['y']:.3f}", f"{group['end']['y']:.3f}"])

    pin_rows = [[str(number), pin["name"], pin["direction"], pin["layer"],
                 f"{(pin['x0'] + pin['x1']) / 2:.3f}", f"{pin['y']:.3f}"]
                for number, pin in enumerate(pins, 1)]

    # Each copy: the spine-facing edge and the heights of the first and last pin in the top's frame
    copy_rows = []
    for name in sorted(placements):
        x0, y0, orientation = placements[name]
        first = place((0.0, pins[0]["y"]), (x0, y0), orientation, width, height)
        last = place((0.0, pins[-1]["y"]), (x0, y0), orientation, width, height)
        side = "west" if abs(first[0] - x0) < 1e-6 else "east"
        copy_rows.append([name, ORIENTATIONS[orientation], side, f"{first[0]:.3f}", f"{first[1]:.3f}",
                          f"{last[1]:.3f}", "south to north" if last[1] > first[1] else "north to south"])

    # Copies across the spine from each other
    heights = {row[0]: (row[4], row[5]) for row in copy_rows}
    pairs = [("u_slice_nw", "u_slice_ne"), ("u_slice_sw", "u_slice_se")]
    if all(heights[west] == heights[east] for west, east in pairs):
        facing = "Each copy faces its neighbour across the spine with every pin at the same height:"
    else:
        facing = "The copies across the spine from each other do not have their pins at the same heights:"

    text = [
        ".. Generated by scripts/pin_table.py (make pin-table) from the slice abstract",
        "   and the top's final DEF. Do not edit.",
        "",
        textwrap.fill(f"The slice is {width:.3f} um wide and {height:.3f} um high. Its {len(pins)} signal pins "
                      f"are on its west edge ({', '.join(layers)}), numbered from south to north in its own "
                      "frame. Offsets are the centre of each pin from the slice's south-west corner.", 78),
        "",
        table(["pins", "count", "direction", "first y (um)", "last y (um)"], group_rows),
        "",
        textwrap.fill(f"In the top, every copy turns this edge to the spine. Copies flipped about the x axis "
                      f"(MX, R180) run the order from north to south. {facing}", 78),
        "",
        table(["copy", "orientation", "pin edge", "edge x (um)", "first pin y (um)", "last pin y (um)",
               "order"], copy_rows),
        "",
        "Every pin, in order:",
        "",
        table(["n", "pin", "direction", "layer", "x (um)", "y (um)"], pin_rows),
        "",
    ]
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
