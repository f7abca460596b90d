#!/usr/bin/env python3
# ------------------------------------------------------------------
# throughput.py  Frame rate of the workload runs against their step
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

CLOCK_MHZ = 1066.7
FRAME_VECTORS_M = 4.608
FRAME_RATE_MIN = 30.0

STEPS = {
    "workload": "1/4",
    "workload_half": "1/2",
    "workload_pixel": "1",
}

FIGURE = re.compile(r"^FIGURE vector_cycles ([0-9.]+)$")
STAGES = re.compile(r"^activity stages stage 1 ([0-9.]+), stage 2 ([0-9.]+), stage 3 ([0-9.]+) cycles per vector")
SHARE = r"(-?\d+) \((-?[0-9.]+)%\)"
WINDOW = re.compile(rf"^activity window (\d+) cycles: issue {SHARE}, refill stalls {SHARE}, "
                    rf"tile fills {SHARE}, other {SHARE}$")


def read_log(path):
    """Cycles per vector and the window shares of one run, or a reason it has none."""
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        return None, f"bench verdict {verdicts or 'missing'}"
    figures = [FIGURE.match(line) for line in lines if line.startswith("FIGURE vector_cycles")]
    windows = [WINDOW.match(line) for line in lines if line.startswith("activity window")]
    stages = [STAGES.match(line) for line in lines if line.startswith("activity stages")]
    if len(figures) != 1 or not figures[0]:
        return None, "no single readable FIGURE vector_cycles line"
    if len(windows) != 1 or not windows[0]:
        return None, "no single readable activity window line"
    if len(stages) != 1 or not stages[0]:
        return None, "no single readable activity stages line"
    cycles = float(figures[0].group(1))
    refill, fills = float(windows[0].group(5)), float(windows[0].group(7))
    return (cycles, refill, fills, tuple(float(value) for value in stages[0].groups())), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    rows, failed = [], False
    for path in arguments.logs:
        name = os.path.splitext(os.path.basename(path))[0]
        if not os.path.exists(path):
            print(f"throughput: FAIL {name}: no log at {path}")
            failed = True
            continue
        result, reason = read_log(path)
        if reason:
            print(f"throughput: FAIL {name}: {reason}")
            failed = True
            continue
        cycles, refill, fills, stages = result
        rate = CLOCK_MHZ / (FRAME_VECTORS_M * cycles)
        rows.append((name, STEPS.get(name, "?"), cycles, stages, rate, refill, fills))

    if rows:
        print(f"{'Case':16s} {'Step (px)':>9s} {'Cycles/vector':>13s} {'Stage 1':>7s} {'Stage 2':>7s} "
              f"{'Stage 3':>7s} {'640x480 fps':>11s} {'Refill stalls':>13s} {'Tile fills':>10s}")
        for name, step, cycles, stages, rate, refill, fills in rows:
            mark = "" if rate >= FRAME_RATE_MIN else "  below 30 fps"
            print(f"{name:16s} {step:>9s} {cycles:13.2f} {stages[0]:7.2f} {stages[1]:7.2f} {stages[2]:7.2f} "
                  f"{rate:11.1f} {refill:12.1f}% {fills:9.1f}%{mark}")
    if failed:
        sys.exit(1)
    print(f"throughput: {len(rows)} runs measured")


if __name__ == "__main__":
    main()
