# ------------------------------------------------------------------
# drc_windows.py  Die windows drawn by sampled DRC runs
# ------------------------------------------------------------------
#
# Each folder is the --out of one `signoff run --only drc --seed N`. The
# command writes the layout of each drawn window to drc/windowK.gds; the
# window is the one whose box, enlarged by the clip margin, holds every cut
# of the clip (see window_index), then numbered row by row on the die's grid of windows.

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db


# Cut layers V1 to V8 of the ASAP7 GDS map
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
# The clip holds the shapes that touch its window enlarged by this margin
MARGIN_UM = 0.6


def window_index(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # A clip holds whole shapes that touch its window and margin, and the
    # shapes of the tap cell nearest to it, which can lie well outside; a tap
    # has no cut above V0. The cuts are smaller than the margin, so the window
    # is the one whose enlarged box holds every cut of the clip.
    box = db.DBox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer in CUT_LAYERS:
            region = db.Region(top.begin_shapes_rec(layer))
            if not region.is_empty():
                box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        raise SystemExit(f"drc_windows: FAIL, no cut to place {path}")
    pitch_x, pitch_y = width / columns, height / rows
    holding = []
    for row in range(rows):
        for column in range(columns):
            zone = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
            zone = zone.enlarged(MARGIN_UM + 0.05, MARGIN_UM + 0.05)
            if zone.contains(box.p1) and zone.contains(box.p2):
                holding.append(row * columns + column)
    if len(holding) != 1:
        raise SystemExit(f"drc_windows: FAIL, {len(holding)} windows hold the cuts of {path} ({box})")
    return holding[0]


def drc_result(folder):
    """The drc check of a finished sign-off run, from its report.json."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"drc_windows: FAIL, no report.json in {folder} (run not finished)")
    with open(path) as file:
        report = json.load(file)
    try:
        drc = report["checks"]["drc"]
        figures = drc["figures"]
        odb = next(value for name, value in report["inputs"].items() if name.endswith(".odb"))
        return (f"drc {drc['status']}, {figures['drc_violations']['value']} violations, "
                f"{figures['drc_stock_markers']['value']} stock markers, {drc['seconds']:.0f} s, odb sha256 {odb[:16]}")
    except (KeyError, StopIteration, TypeError) as error:
        raise SystemExit(f"drc_windows: FAIL, no drc result in {path} ({error!r})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--cover", action="store_true", help="print the fewest runs, greedily, that draw the union")
    parser.add_argument("--reports", action="store_true",
                        help="add each run's drc verdict, markers, time and database from its report.json")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    width, height = args.die
    columns, rows = args.grid

    drawn = {}
    for folder in args.folders:
        clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not clips:
            raise SystemExit(f"drc_windows: FAIL, no window clips in {folder}")
        windows = sorted(window_index(clip, width, height, columns, rows) for clip in clips)
        if len(set(windows)) != len(windows):
            raise SystemExit(f"drc_windows: FAIL, two clips of {folder} fall in one window: {windows}")
        drawn[folder] = windows
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(windows)} windows: {' '.join(map(str, windows))}")
        if args.reports:
            print(f"  {drc_result(folder)}")

    union = set().union(*map(set, drawn.values()))
    missing = sorted(set(range(columns * rows)) - union)
    print(f"drawn: {len(union)} of {columns * rows} windows over {len(drawn)} runs")
    print(f"never drawn: {len(missing)}: {' '.join(map(str, missing))}")

    if args.cover:
        covered = set()
        chosen = []
        while covered != union:
            folder = max(drawn, key=lambda name: len(set(drawn[name]) - covered))
            chosen.append(os.path.basename(folder.rstrip("/")))
            covered |= set(drawn[folder])
        print(f"cover: {len(chosen)} runs: {' '.join(chosen)}")


if __name__ == "__main__":
    sys.exit(main())
