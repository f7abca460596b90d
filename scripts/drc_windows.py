# ------------------------------------------------------------------
# drc_windows.py  Die windows drawn by sampled DRC runs
# ------------------------------------------------------------------
#
# Each folder is the --out of one `signoff run --only drc --seed N`. The
# command writes the layout of each drawn window to drc/windowK.gds; the
# window is found from the extents of the clip's populous layers (see
# window_index), then numbered row by row on the die's grid of windows.

import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as db


def window_index(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # A clip holds whole shapes that touch its window, so a layer's extent
    # overshoots the window where a long shape crosses its edge, and a few
    # cells can lie apart from the rest. The median of the centres of the
    # populous layers' extents falls inside the window.
    centres = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.count() < 20 or region.bbox() == top.bbox():
            continue
        box = region.bbox()
        centres.append(((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu))
    if len(centres) < 3:
        raise SystemExit(f"drc_windows: FAIL, too few layers to place {path}")
    x = statistics.median(centre[0] for centre in centres)
    y = statistics.median(centre[1] for centre in centres)
    return int(y // (height / rows)) * columns + int(x // (width / columns))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--cover", action="store_true", help="print the fewest runs, greedily, that draw the union")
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
