#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws covered, over one or more runs.

Each run's drc folder holds one windowN.gds per drawn window. Prints the windows of each run and of all
runs together:
    $PYTHON_EXE scripts/drc_windows.py build/signoff/ibc_top/drc out/seed1/drc ...
"""
import glob
import os
import sys

import klayout.db as db


def windows(folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    boxes = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc_windows: {path} has no top cell")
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
        boxes.add(tuple(key))
    return boxes


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        found = windows(folder)
        print(f"drc_windows: {folder}: {len(found)} windows")
        union |= found
    print(f"drc_windows: all runs together: {len(union)} distinct windows")


if __name__ == "__main__":
    main()
