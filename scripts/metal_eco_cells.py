#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_eco_cells.py  Instances of the ECO copy against the release
# ------------------------------------------------------------------

import argparse
import sys


def read(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                raise ValueError("unparsed line in %s: %r" % (path, line.rstrip()))
            cells[words[0]] = tuple(words[1:])
    if not cells:
        raise ValueError("%s names no instance" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--shown", type=int, default=20)
    arguments = parser.parse_args()
    try:
        release, eco = read(arguments.release), read(arguments.eco)
    except (OSError, ValueError) as error:
        print("metal_eco_cells: FAIL, %s" % error)
        return 1

    fields = ("master", "x", "y", "orientation")
    differences = []
    for name in sorted(set(release) - set(eco)):
        differences.append("%s removed" % name)
    for name in sorted(set(eco) - set(release)):
        differences.append("%s added (%s)" % (name, eco[name][0]))
    for name in sorted(set(release) & set(eco)):
        for field, before, after in zip(fields, release[name], eco[name]):
            if before != after:
                differences.append("%s %s %s -> %s" % (name, field, before, after))

    for line in differences[:arguments.shown]:
        print("metal_eco_cells: %s" % line)
    if len(differences) > arguments.shown:
        print("metal_eco_cells: and %d more" % (len(differences) - arguments.shown))
    fill = sum(1 for master, *_ in release.values() if master.startswith(("FILLER", "DECAP", "TAPCELL")))
    verdict = "FAIL" if differences else "PASS"
    print("metal_eco_cells: %s, %d instances in the release (%d fill and tap), %d in the copy, %d differences"
          % (verdict, len(release), fill, len(eco), len(differences)))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
