#!/usr/bin/env python3
# ------------------------------------------------------------------
# parent_summary.py  Parent timing by the views against flat timing
# ------------------------------------------------------------------

import argparse
import os
import sys

# Hold the block must keep at every corner, at least, beyond its uncertainty
HOLD_FLOOR_PS = 5.0

PORT_GROUPS = ("stream_in", "stream_out", "ahb_in", "ahb_out")
CHECKS = ("setup", "hold")
TAGS = {"slow": "SS", "fast": "FF"}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise ValueError("unparsed line in %s: %r" % (path, line.rstrip()))
            figures[words[0]] = None if words[1] == "none" else float(words[1])
    return figures


def figure(figures, name, path, problems):
    value = figures.get(name)
    if value is None:
        problems.append("%s has no %s" % (os.path.basename(path), name))
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--views", help="folder of the view runs, if not that of the flat runs")
    parser.add_argument("--block", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    problems = []
    summaries = []
    for corner in arguments.corners:
        tag = TAGS.get(corner, corner)
        folders = {"view": arguments.views or arguments.runs, "flat": arguments.runs}
        paths = {kind: os.path.join(folders[kind], "%s_%s.txt" % (kind, corner)) for kind in folders}
        paths["block"] = os.path.join(arguments.block, "block_func_%s.txt" % corner)
        runs = {}
        for kind, path in paths.items():
            try:
                runs[kind] = read_figures(path)
            except (OSError, ValueError) as error:
                problems.append("%s run at %s: %s" % (kind, tag, error))
        if len(runs) != len(paths):
            continue

        lines = ["Parent timing at %s, func mode" % tag, "",
                 "Port paths run between the parent's registers and the block's. Each is timed",
                 "with the block's Liberty view and flat, with the block's netlist and parasitics.",
                 "Flat timing passes where no setup or hold slack is negative. The view's",
                 "difference is reported and not judged, since port paths are signed off flat.", "",
                 "%-12s %-6s %10s %10s %10s  %s" % ("Group", "Check", "View", "Flat", "Flat-view", "Verdict")]
        differences = []
        for group in PORT_GROUPS:
            for check in CHECKS:
                name = "%s_%s" % (group, check)
                view = figure(runs["view"], name, paths["view"], problems)
                flat = figure(runs["flat"], name, paths["flat"], problems)
                if view is None or flat is None:
                    lines.append("%-12s %-6s %10s %10s %10s  FAIL" % (group, check, view, flat, "-"))
                    continue
                difference = flat - view
                differences.append(difference)
                verdict = []
                if flat < 0:
                    verdict.append("violated")
                    problems.append("%s %s %s violated flat (%.3f ps)" % (tag, group, check, flat))
                lines.append("%-12s %-6s %10.3f %10.3f %+10.3f  %s"
                             % (group, check, view, flat, difference, ", ".join(verdict) or "ok"))

        lines += ["", "Inside the block, flat against the block alone under its own SDC:", "",
                  "%-12s %-6s %10s %10s %10s  %s" % ("Paths", "Check", "Alone", "Flat", "Flat-alone", "Verdict")]
        internal = {}
        for check in CHECKS:
            alone = figure(runs["block"], "%s_internal" % check, paths["block"], problems)
            flat = figure(runs["flat"], "internal_%s" % check, paths["flat"], problems)
            internal[check] = (alone, flat)
            if alone is None or flat is None:
                lines.append("%-12s %-6s %10s %10s %10s  FAIL" % ("internal", check, alone, flat, "-"))
                continue
            verdict = "ok"
            if flat < 0:
                verdict = "violated"
                problems.append("%s internal %s violated flat (%.3f ps)" % (tag, check, flat))
            lines.append("%-12s %-6s %10.3f %10.3f %+10.3f  %s" % ("internal", check, alone, flat, flat - alone, verdict))

        # The block's hold margin must cover what flat timing takes from its
        # internal paths, and never be under the floor
        hold_alone, hold_flat = internal["hold"]
        block_hold = figure(runs["block"], "hold", paths["block"], problems)
        if hold_alone is not None and hold_flat is not None and block_hold is not None:
            required = max(HOLD_FLOOR_PS, hold_alone - hold_flat)
            verdict = "ok"
            if block_hold < required:
                verdict = "under"
                problems.append("%s block hold %.3f ps under the required %.1f ps" % (tag, block_hold, required))
            lines += ["", "Block hold alone %.3f ps, required %.1f ps (floor %.1f, flat-alone %+.3f): %s"
                      % (block_hold, required, HOLD_FLOOR_PS, hold_flat - hold_alone, verdict)]
            if differences:
                summaries.append("%s block hold %.1f ps (required %.1f), internal hold %.1f ps flat, %.1f alone, "
                                 "port paths flat-view %+.1f to %+.1f ps"
                                 % (tag, block_hold, required, hold_flat, hold_alone, min(differences), max(differences)))

        lines += ["", "Path reports follow, the view's first.", ""]
        for kind in ("view", "flat"):
            report = os.path.join(folders[kind], "%s_%s.rpt" % (kind, corner))
            try:
                with open(report) as handle:
                    lines.append(handle.read())
            except OSError as error:
                problems.append("%s report at %s: %s" % (kind, tag, error))

        with open(os.path.join(arguments.reports, "parent_timing_%s.rpt" % corner), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    verdict = "FAIL" if problems else "PASS"
    summary = "parent_timing: %s, %s" % (verdict, "; ".join(summaries) or "no figures")
    with open(os.path.join(arguments.reports, "parent_timing.txt"), "w") as handle:
        handle.write(summary + "\n")
    for problem in problems:
        print("parent_timing: FAIL, " + problem)
    print(summary)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
