#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_eco_xor.py  XOR of the ECO GDS against the release GDS
# ------------------------------------------------------------------
#
# A metal-only change may differ from the release on M1 to M7 and V1 to
# V6 alone. Every other layer of either GDS must XOR to nothing: the base
# layers below M1, the supply layers M8, M9, V7 and V8, and any layer
# that the kit's map does not name.

import argparse
import sys

import klayout.db as db

# Layer numbers of the kit's map
ECO_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
              50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7"}
BASE_LAYERS = {1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active",
               12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT",
               98: "LVT", 110: "SRAMVT"}
SUPPLY_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}
OTHER_LAYERS = {99: "SRAMDRC", 100: "boundary", 101: "text", 235: "die area"}

# Drawn by every row cell or by the grid, so a release GDS without them
# was streamed without its cells or supplies
REQUIRED = [(1, 0), (2, 0), (7, 0), (11, 0), (17, 0), (18, 0), (80, 0), (90, 0)]


def layer_name(number, datatype):
    for group, names in (("base", BASE_LAYERS), ("supply", SUPPLY_LAYERS), ("wiring", ECO_LAYERS),
                         ("other", OTHER_LAYERS)):
        if number in names:
            return group, "%s %d/%d" % (names[number], number, datatype)
    return "other", "%d/%d" % (number, datatype)


def region(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.release, arguments.eco):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print("metal_eco_xor: FAIL, %s: %s" % (path, error))
            return 1
        if layout.top_cell() is None:
            print("metal_eco_xor: FAIL, %s has no single top cell" % path)
            return 1
        layouts.append(layout)
    release, eco = layouts
    if release.dbu != eco.dbu:
        print("metal_eco_xor: FAIL, database units %g and %g" % (release.dbu, eco.dbu))
        return 1

    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    failures = 0
    for number, datatype in REQUIRED:
        if region(release, number, datatype).is_empty():
            print("metal_eco_xor: release has no shape on %s" % layer_name(number, datatype)[1])
            failures += 1

    checked = 0
    for number, datatype in sorted(layers):
        group, name = layer_name(number, datatype)
        before = region(release, number, datatype)
        after = region(eco, number, datatype)
        difference = before ^ after
        area = difference.area() * release.dbu * release.dbu
        if group == "wiring":
            print("metal_eco_xor: %-7s %-16s %9d shapes  xor %6d shapes %10.4f um2 (may change)"
                  % (group, name, after.count(), difference.count(), area))
            continue
        checked += 1
        state = "equal" if difference.is_empty() else "DIFFERS"
        print("metal_eco_xor: %-7s %-16s %9d shapes  xor %6d shapes %10.4f um2 %s"
              % (group, name, after.count(), difference.count(), area, state))
        if not difference.is_empty():
            failures += 1
            box = difference.bbox()
            print("metal_eco_xor:   first difference within (%.3f %.3f) (%.3f %.3f) um"
                  % (box.left * release.dbu, box.bottom * release.dbu, box.right * release.dbu,
                     box.top * release.dbu))

    verdict = "FAIL" if failures or not checked else "PASS"
    print("metal_eco_xor: %s, %d layers below M1, of the supply or unnamed compared, %d failures"
          % (verdict, checked, failures))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
