"""Windows of the die that signoff's drc draws covered, and the markers they found.

Usage: drc_windows.py [--focus WINDOWS] DIE_WIDTH_UM DIE_HEIGHT_UM SIGNOFF_OUT...
Each SIGNOFF_OUT is the --out folder of one signoff run with its drc check. WINDOWS, from
scripts/net_windows.tcl, lists windows as "column row" lines; the draws' cover of those is counted apart.
"""
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0


def window_cells(drc_dir, width, height):
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    cells = set()
    windows = sorted(drc_dir.glob("window*.gds"))
    if not windows:
        raise SystemExit(f"no window layouts in {drc_dir}")
    for path in windows:
        layout = kdb.Layout()
        layout.read(str(path))
        # A window's layout holds every shape that reaches into it, whole, and one tap cell, so the
        # window is found from the median of its small shapes (vias and short wires).
        xs, ys = [], []
        for layer in layout.layer_indexes():
            shapes = layout.top_cell().begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                if box.width() < 1 and box.height() < 1:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
                shapes.next()
        if not xs:
            raise SystemExit(f"{path}: no small shapes to place the window by")
        x, y = statistics.median(xs), statistics.median(ys)
        cells.add((min(columns - 1, int(x / width * columns)), min(lines - 1, int(y / height * lines))))
    return len(windows), cells, columns * lines


def drc_result(out):
    report = json.loads((out / "report.json").read_text())
    check = report["checks"].get("drc")
    if check is None:
        raise SystemExit(f"{out}: no drc check in report.json")
    figure = check["figures"].get("drc_violations")
    if figure is None:
        raise SystemExit(f"{out}: no drc_violations figure")
    return check["status"], figure["value"]


def main():
    arguments = sys.argv[1:]
    focus = None
    if arguments[:1] == ["--focus"]:
        focus = set()
        for line in Path(arguments[1]).read_text().splitlines():
            column, row = line.split()
            focus.add((int(column), int(row)))
        if not focus:
            raise SystemExit(f"{arguments[1]}: no windows")
        arguments = arguments[2:]
    width, height = float(arguments[0]), float(arguments[1])
    covered = set()
    for name in arguments[2:]:
        out = Path(name)
        count, cells, total = window_cells(out / "drc", width, height)
        status, violations = drc_result(out)
        covered |= cells
        print(f"{out}: {status}, {violations} violations, {count} windows, {len(covered)} distinct so far")
    print(f"DRC WINDOWS: {len(covered)} of {total} windows covered by {len(arguments) - 2} draws")
    if focus is not None:
        print(f"FOCUS WINDOWS: {len(covered & focus)} of {len(focus)} listed windows covered; not covered: "
              + " ".join(f"{c},{r}" for c, r in sorted(focus - covered)))


main()
