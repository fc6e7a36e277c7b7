#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws covered, over one or more runs.

Each run's drc folder holds one windowN.gds per drawn window. Prints the windows of each run and of all
runs together:
    $PYTHON_EXE scripts/drc_windows.py build/signoff/ibc_top/drc out/seed1/drc ...
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

DIE_LAYER = (235, 0)
CELL_OUTLINE_LAYER = 100
WINDOW_UM = 10.0
MARGIN_UM = 0.6
# Some shapes of a tap cell reach 22 nm past its outline. The allowance stays
# below one site (54 nm), so that no second cell fits inside it.
OUTLINE_ALLOWANCE_UM = 0.027


class Fault(Exception):
    pass


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"drc_windows: {path} has no top cell")
    return layout, top


def window_key(layout, top, path):
    # A window is named by the boxes of all its layers, which are the
    # same in every run that draws it and differ between windows.
    key = []
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        key.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not key:
        sys.exit(f"drc_windows: {path} is empty")
    return tuple(key)


def window_shapes(layout, top, path):
    """The die box, and every other shape's box as a row (left, bottom, right, top, layer) in database units.

    In the top the slices' outlines are on the die layer too, inside the die."""
    die, rows = db.Box(), []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            die += top.bbox_per_layer(index)
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            rows.append((box.left, box.bottom, box.right, box.top, info.layer))
    if die.empty():
        raise Fault(f"{path} has no die outline on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    return die, np.array(rows, dtype=np.int64).reshape(-1, 5)


def window_files(folder):
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    return sorted(files, key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or -1))


class Grid:
    def __init__(self, die, dbu, columns, rows):
        self.die, self.dbu, self.columns, self.rows = die, dbu, columns, rows
        width, height = die.width() * dbu, die.height() * dbu
        expected = (math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM))
        if expected != (columns, rows):
            raise Fault(f"the die of {width:.3f} x {height:.3f} um has {expected[0]} x {expected[1]} windows of "
                        f"{WINDOW_UM:g} um, not {columns} x {rows}")

        # The deck splits the die evenly, so a window is a little under 10 um
        # on a side.
        outline = die.to_dtype(dbu)
        self.xs = np.linspace(outline.left, outline.right, columns + 1)
        self.ys = np.linspace(outline.bottom, outline.top, rows + 1)

    def window(self, column, row):
        return db.DBox(self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def zone(self, column, row):
        """The window with its margin, rounded to the database grid as the deck rounds it."""
        return self.window(column, row).enlarged(MARGIN_UM).to_itype(self.dbu)

    def describe(self, column, row):
        box = self.window(column, row)
        return f"column {column} row {row} ({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f})"


def outside(boxes, zone):
    """Rows of boxes that neither overlap nor touch zone."""
    return ~((boxes[:, 2] >= zone.left) & (boxes[:, 0] <= zone.right) & (boxes[:, 3] >= zone.bottom) & (boxes[:, 1] <= zone.top))


def place(path, grid, boxes):
    """The one grid place whose zone accounts for every shape of the window.

    The deck writes out whole every shape that touches the zone, and then the
    tap cell nearest to the zone's centre, wherever that tap lies. So at the
    true place every shape touches the zone except at most that one tap,
    while a wrong place leaves out a strip of the window's content."""
    allowance = round(OUTLINE_ALLOWANCE_UM / grid.dbu)
    outlines = np.unique(boxes[boxes[:, 4] == CELL_OUTLINE_LAYER][:, :4], axis=0)
    fits = []
    for column in range(grid.columns):
        for row in range(grid.rows):
            zone = grid.zone(column, row)
            if len(outlines) and np.count_nonzero(outside(outlines, zone)) > 1:
                continue
            left_out = boxes[outside(boxes, zone)]
            if len(left_out):
                left, bottom = left_out[:, 0].min(), left_out[:, 1].min()
                right, top = left_out[:, 2].max(), left_out[:, 3].max()
                cells = (outlines[:, 0] - allowance <= left) & (outlines[:, 2] + allowance >= right) \
                    & (outlines[:, 1] - allowance <= bottom) & (outlines[:, 3] + allowance >= top)
                if not cells.any():
                    continue
            fits.append((column, row))
    if not fits:
        raise Fault(f"{path} fits no place of the {grid.columns} x {grid.rows} grid")
    if len(fits) > 1:
        raise Fault(f"{path} fits {len(fits)} places: " + ", ".join(grid.describe(*each) for each in fits[:4]))
    return fits[0]


def spans(numbers):
    """Runs of consecutive numbers as [first, last]."""
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return runs


def grid_or_exit(die, dbu, columns, rows):
    try:
        return Grid(die, dbu, columns, rows)
    except Fault as fault:
        sys.exit(f"drc_windows: ERROR {fault}")


class Placer:
    def __init__(self, columns, rows):
        self.columns, self.rows = columns, rows
        self.grid, self.first = None, None
        self.lines, self.faults = [], []
        self.taken = {}
        self.seen = {}

    def start_run(self):
        self.seen = {}

    def add(self, layout, top, path, key):
        try:
            die, boxes = window_shapes(layout, top, path)
            if self.grid is None:
                self.grid, self.first = grid_or_exit(die, layout.dbu, self.columns, self.rows), path
            elif die != self.grid.die:
                raise Fault(f"{path} has the die {die}, {self.first} has {self.grid.die}")
            at = place(path, self.grid, boxes)
        except Fault as fault:
            self.faults.append(str(fault))
            return
        where = self.grid.describe(*at)
        self.lines.append(f"drc_windows: {path}: {where}")
        if at in self.seen:
            self.faults.append(f"{path} and {self.seen[at]} of one run lie on one place, {where}")
        self.seen[at] = path
        if at in self.taken and self.taken[at][1] != key:
            self.faults.append(f"{path} and {self.taken[at][0]} lie on one place, {where}, but differ; the runs are not of one layout")
        self.taken.setdefault(at, (path, key))

    def report(self):
        for line in self.lines:
            print(line)
        for fault in self.faults[:20]:
            print(f"drc_windows: ERROR {fault}", file=sys.stderr)
        if len(self.faults) > 20:
            print(f"drc_windows: ERROR and {len(self.faults) - 20} more", file=sys.stderr)
        if self.faults:
            sys.exit(f"drc_windows: the windows do not fit the {self.columns} x {self.rows} grid as one layout; see the errors above")

        grid, total = self.grid, self.columns * self.rows
        print(f"drc_windows: windows of {grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um; "
              f"{len(self.taken)} of {total} places drawn, {total - len(self.taken)} never drawn")
        for row in range(self.rows):
            missing = [column for column in range(self.columns) if (column, row) not in self.taken]
            if not missing:
                continue
            parts = []
            for first, last in spans(missing):
                name = f"{first}" if first == last else f"{first}-{last}"
                parts.append(f"{name} (x {grid.xs[first]:.3f} to {grid.xs[last + 1]:.3f})")
            print(f"drc_windows: never drawn in row {row} (y {grid.ys[row]:.3f} to {grid.ys[row + 1]:.3f}): columns " + ", ".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--grid", help="also place each window on the die's grid of COLUMNSxROWS windows (35x27 for ibc_top, "
                        "15x13 for ibc_slice) and list the places that no run drew; the runs must be of one layout")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    options = parser.parse_args()
    placer = None
    if options.grid is not None:
        sizes = re.fullmatch(r"(\d+)x(\d+)", options.grid)
        if not sizes:
            parser.error(f"--grid {options.grid} is not COLUMNSxROWS")
        placer = Placer(int(sizes.group(1)), int(sizes.group(2)))

    union = set()
    for folder in options.folders:
        found = set()
        if placer:
            placer.start_run()
        for path in window_files(folder):
            layout, top = read(path)
            key = window_key(layout, top, path)
            found.add(key)
            if placer:
                placer.add(layout, top, path, key)
        print(f"drc_windows: {folder}: {len(found)} windows")
        union |= found
    print(f"drc_windows: all runs together: {len(union)} distinct windows")

    if placer:
        placer.report()


if __name__ == "__main__":
    main()
