#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_report.py  Distance from logic cells to spare groups
# ------------------------------------------------------------------

import argparse
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np

REACH_UM = 15.0


def read_map(path):
    core = None
    logic = []
    macros = []
    groups = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "core" and len(fields) == 5:
                core = [float(value) for value in fields[1:]]
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            kind, master = fields[0], fields[1]
            box = [float(value) for value in fields[2:]]
            if kind == "logic":
                logic.append(box)
            elif kind == "macro":
                macros.append(box)
            elif kind.startswith("spare_g"):
                groups[kind].append((master, box))
            else:
                raise ValueError(f"{path}:{number}: unknown kind {kind}")
    if core is None:
        raise ValueError(f"{path}: no core line")
    return core, np.array(logic), macros, groups


def centres(boxes):
    boxes = np.asarray(boxes)
    return np.column_stack(((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, core, logic, macros, group_centres, distance, histogram):
    # Map at 4 pixels a micron on the left, histogram on the right
    scale = 4
    x0, y0, x1, y1 = core
    map_width = int((x1 - x0) * scale) + 1
    map_height = int((y1 - y0) * scale) + 1
    chart_width = 320
    pixels = np.full((map_height, map_width + chart_width, 3), 255, dtype=np.uint8)

    def to_pixel(x, y):
        return int((x - x0) * scale), map_height - 1 - int((y - y0) * scale)

    for box in macros:
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        pixels[max(top, 0):bottom + 1, max(left, 0):right + 1] = (150, 170, 220)

    # Logic cells shaded by their distance to a group: grey near, orange past 10 um, red past 15
    for (x, y), reach in zip(centres(logic), distance):
        column, row = to_pixel(x, y)
        if 0 <= row < map_height and 0 <= column < map_width:
            colour = (190, 190, 190) if reach <= 10 else (240, 160, 60) if reach <= REACH_UM else (220, 0, 0)
            pixels[row, column] = colour

    for x, y in group_centres:
        column, row = to_pixel(x, y)
        pixels[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = (0, 110, 0)

    # Histogram bars, one per micron, 0 to 20 um, with a tick every 5 um
    base = map_height - 20
    peak = max(histogram) or 1
    bar = 12
    for index, count in enumerate(histogram[:20]):
        left = map_width + 30 + index * (bar + 2)
        top = base - int(count / peak * (base - 30))
        pixels[top:base, left:left + bar] = (80, 80, 80) if index < REACH_UM else (220, 0, 0)
    pixels[base:base + 2, map_width + 30:map_width + 30 + 20 * (bar + 2)] = (0, 0, 0)
    for tick in range(0, 21, 5):
        left = map_width + 30 + tick * (bar + 2)
        pixels[base:base + 8, left:left + 2] = (0, 0, 0)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--drop-every", type=int, default=0,
                        help="leave out every Nth group (the check's failing case)")
    args = parser.parse_args()

    core, logic, macros, groups = read_map(args.map)
    if len(logic) == 0 or not groups:
        print(f"spare_report: FAIL {args.map}: {len(logic)} logic cells, {len(groups)} spare groups")
        return 1
    names = sorted(groups)
    if args.drop_every:
        names = [name for index, name in enumerate(names) if index % args.drop_every]
    group_centres = np.array([centres([box for _, box in groups[name]]).mean(axis=0) for name in names])
    cells = centres(logic)
    distance = np.min(np.abs(cells[:, None, 0] - group_centres[None, :, 0])
                      + np.abs(cells[:, None, 1] - group_centres[None, :, 1]), axis=1)
    bins = np.arange(0, max(21.0, np.ceil(distance.max()) + 1))
    histogram = np.histogram(distance, bins=bins)[0].tolist()

    spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name in names for _, box in groups[name])
    logic_area = float(np.sum((logic[:, 2] - logic[:, 0]) * (logic[:, 3] - logic[:, 1])))
    spread = max(float(np.max(np.abs(centres([box for _, box in groups[name]]) - centre).sum(axis=1)))
                 for name, centre in zip(names, group_centres))
    over = int(np.sum(distance > REACH_UM))

    with open(args.report, "w") as handle:
        handle.write(f"groups              {len(names)}\n")
        handle.write(f"spare cells         {sum(len(groups[name]) for name in names)}\n")
        handle.write(f"spare area          {spare_area:.1f} um2 ({100 * spare_area / logic_area:.2f}% of {logic_area:.1f} um2 of logic)\n")
        handle.write(f"logic cells         {len(logic)}\n")
        handle.write(f"distance mean       {distance.mean():.2f} um\n")
        handle.write(f"distance 99th pct   {np.percentile(distance, 99):.2f} um\n")
        handle.write(f"distance max        {distance.max():.2f} um\n")
        handle.write(f"cells over {REACH_UM:.0f} um     {over}\n")
        handle.write(f"group spread max    {spread:.2f} um (cell centre to group centre)\n")
        handle.write("histogram (um, cells)\n")
        for low, count in zip(bins[:-1], histogram):
            handle.write(f"  {low:4.0f} to {low + 1:4.0f}  {count:6d}\n")
    if args.picture:
        draw(args.picture, core, logic, macros, group_centres, distance, histogram)

    verdict = "PASS" if over == 0 else "FAIL"
    print(f"spare_report: {verdict} {len(names)} groups, {len(logic)} logic cells, "
          f"max {distance.max():.2f} um, {over} over {REACH_UM:.0f} um")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
