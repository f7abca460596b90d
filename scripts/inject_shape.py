#!/usr/bin/env python3
# ------------------------------------------------------------------
# inject_shape.py  A copy of a GDS with one extra box in its top cell
# ------------------------------------------------------------------
#
# Makes the bad input of a layout check's failing case: the box is drawn on
# the given layer and datatype of the top cell, in um.

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", nargs=2, type=int, required=True, metavar=("LAYER", "DATATYPE"))
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.layer(*args.layer)
    top.shapes(layer).insert(db.DBox(*args.box))
    layout.write(args.out)
    print(f"inject_shape: {args.out}: box {args.box} um on {args.layer[0]}/{args.layer[1]} in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
