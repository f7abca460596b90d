#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py  Static IR drop picture from the sign-off voltages
# ------------------------------------------------------------------

"""Draws the drop on VDD (left) and VSS (right) from the sign-off run's
ir/NET.voltage.csv files, one pixel per square micron, blue at no drop and
red at the worst drop of either rail."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_drop(path, supply, ground):
    points = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = supply - volts if not ground else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no voltages in {path}")
    return np.array(points)


def grid(points, width, height):
    worst = np.zeros((height, width))
    columns = np.clip(points[:, 0].astype(int), 0, width - 1)
    rows = np.clip(height - 1 - points[:, 1].astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), points[:, 2])
    return worst


# Blue, cyan, green, yellow, red
STOPS = np.array([[0, 0, 160], [0, 160, 220], [0, 190, 60], [240, 220, 0], [220, 0, 0]], dtype=float)


def colour(values, top):
    scaled = np.clip(values / top, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(STOPS) - 2)
    weight = (scaled - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--scale", type=int, default=3, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vdd = read_drop(f"{args.ir}/VDD.voltage.csv", args.volts, ground=False)
    vss = read_drop(f"{args.ir}/VSS.voltage.csv", args.volts, ground=True)
    width = int(max(vdd[:, 0].max(), vss[:, 0].max())) + 2
    height = int(max(vdd[:, 1].max(), vss[:, 1].max())) + 2
    top = max(vdd[:, 2].max(), vss[:, 2].max())

    panels = [colour(grid(points, width, height), top) for points in (vdd, vss)]
    gap = np.full((height, 4, 3), 255, dtype=np.uint8)
    picture = np.concatenate([panels[0], gap, panels[1]], axis=1)
    picture = picture.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, picture)

    for name, points in (("VDD", vdd), ("VSS", vss)):
        print(f"ir_map: {name} worst drop {1000 * points[:, 2].max():.2f} mV "
              f"({100 * points[:, 2].max() / args.volts:.2f}%)")
    print(f"ir_map: red is {1000 * top:.2f} mV, wrote {args.out}")


if __name__ == "__main__":
    main()
