#!/usr/bin/env python3
"""Which of the die's DRC windows a sign-off run checked, and whether they hold the given cells.

The sign-off command checks a top on a sample of its 10 um windows (a fifth of them, drawn by its
seed) and leaves one clipped GDS per checked window in its drc folder. This script finds each checked
window from its GDS (the layers whose extent is a window's, with the halo that the clip keeps), places each named cell of the DEF in the window grid, and reports which of the cells' windows
were checked. It exits 1 when a file is missing or unreadable, or when --require-all is given and a
cell's window was not checked.

Usage: drc_windows.py --drc DIR --def FILE --cells FILE [--require-all] [--die W,H]
--cells is the ECO report (eco.rpt): the lines after 'used N' (spare cells) or 'added N' name the cells.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the cells' places")
parser.add_argument("--cells", required=True, help="ECO report with the used or added cells")
parser.add_argument("--require-all", action="store_true")
args = parser.parse_args()

for path in (args.drc, args.def_file, args.cells):
    if not os.path.exists(path):
        fail(f"no {path}")

# CELLS
names = []
with open(args.cells) as report:
    section = None
    for line in report:
        # A section header is an unindented word, with a count or alone ('left' has none).
        match = re.match(r"^(\w+)( \d+)?$", line.strip())
        if match and not line.startswith(" "):
            section = match.group(1)
            continue
        if section in ("added", "used") and line.startswith("  "):
            names.append(line.split()[0])
if not names:
    fail(f"no used or added cells in {args.cells}")

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    fail(f"no units or die area in {args.def_file}")
scale = float(units.group(1))
width = (int(die.group(3)) - int(die.group(1))) / scale
height = (int(die.group(4)) - int(die.group(2))) / scale
columns = math.ceil(width / WINDOW_UM - 1e-9)
rows = math.ceil(height / WINDOW_UM - 1e-9)
step_x, step_y = width / columns, height / rows

places = {}
wanted = set(names)
for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    name = match.group(1).replace("\\", "")
    if name in wanted:
        places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
missing = [name for name in names if name.replace("\\", "") not in places]
if missing:
    fail(f"{len(missing)} cells not placed in the DEF, the first {missing[0]}")


def window_of(x, y):
    return (min(columns - 1, int(x / step_x)), min(rows - 1, int(y / step_y)))


cell_windows = {}
for name, (x, y) in places.items():
    cell_windows.setdefault(window_of(x, y), []).append(name)

# CHECKED WINDOWS
checked = set()
files = sorted(glob.glob(os.path.join(args.drc, "window*.gds")))
if not files:
    fail(f"no window GDS in {args.drc}")
for path in files:
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    # Wires and rails that cross the window are kept whole along their length, so each axis is read
    # from the layers whose extent on that axis is a window's (with the clip's halo); the median of
    # their centres gives the window.
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() <= 1.4 * WINDOW_UM:
            xs.append(box.center().x)
        if box.height() <= 1.4 * WINDOW_UM:
            ys.append(box.center().y)
    if not xs or not ys:
        fail(f"{path} has no layer with a window's extent")
    checked.add(window_of(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]))

covered = sorted(window for window in cell_windows if window in checked)
uncovered = sorted(window for window in cell_windows if window not in checked)
print(f"drc_windows: grid {columns} x {rows} of {step_x:.2f} x {step_y:.2f} um, {len(checked)} windows checked "
      f"({len(files)} files)")
print(f"drc_windows: {len(places)} cells in {len(cell_windows)} windows, {len(covered)} of them checked")
for window in sorted(cell_windows):
    x, y = window
    state = "checked" if window in checked else "not checked"
    print(f"  window ({x}, {y}) at x {x * step_x:.1f}-{(x + 1) * step_x:.1f} um, y {y * step_y:.1f}-{(y + 1) * step_y:.1f} um: "
          f"{len(cell_windows[window])} cells, {state}")
if args.require_all and uncovered:
    print(f"drc_windows: FAIL, {len(uncovered)} windows with cells were not checked")
    sys.exit(1)
