#!/usr/bin/env python3
# ------------------------------------------------------------------
# parent_summary.py  Parent timing by the views against flat timing
# ------------------------------------------------------------------

import argparse
import os
import sys

# Hold the block must keep at every corner, at least, beyond its uncertainty
HOLD_FLOOR_PS = 5.0
# The views against flat timing, on every port: never more slack than flat
# (rounding allowed), and never more than the pessimism bar less
OPTIMISM_PS = 0.5
PESSIMISM_PS = 20.0
# A stated edge is met where the view puts each clock pin this close under
# it, as a parent's timer reads the pin
LIMIT_BAND_PS = 1.0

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


def read_ports(path):
    """{port: (setup, hold)}, None where the port has no such path."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise ValueError("unparsed line in %s: %r" % (path, line.rstrip()))
            ports[words[0]] = tuple(None if word == "none" else float(word) for word in words[1:])
    if not ports:
        raise ValueError("%s names no port" % path)
    return ports


def group_of(port):
    if port.startswith("ahb_"):
        return "ahb_out" if port.split("[")[0] in ("ahb_readyout", "ahb_rdata", "ahb_resp") else "ahb_in"
    return "stream_out" if port.split("[")[0] in ("task_tready", "fill_tready", "cost_tdata", "cost_tlast",
                                                  "cost_tvalid") else "stream_in"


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
    parser.add_argument("--edges", nargs="+", required=True, help="clock edges at the block's clock pins")
    parser.add_argument("--limit", nargs="*", default=[], metavar="EDGE=PS",
                        help="an edge's stated transition, which its view runs must reach")
    arguments = parser.parse_args()

    problems = []
    summaries = []
    global port_summary
    port_summary = {}
    pin_edges = {}
    try:
        limits = {edge: float(value) for edge, value in (item.split("=") for item in arguments.limit)}
    except ValueError:
        limits = None
    if limits is None or not set(limits) <= set(arguments.edges):
        print("parent_timing: FAIL, --limit %s names no edge of --edges" % " ".join(arguments.limit))
        return 1
    for corner in arguments.corners:
        for edge in arguments.edges:
            tag = "%s %s" % (TAGS.get(corner, corner), edge)
            folders = {"view": arguments.views or arguments.runs, "flat": arguments.runs}
            paths = {kind: os.path.join(folders[kind], "%s_%s_%s.txt" % (kind, corner, edge)) for kind in folders}
            paths["block"] = os.path.join(arguments.block, "block_func_%s.txt" % corner)
            runs = {}
            for kind, path in paths.items():
                try:
                    runs[kind] = read_figures(path)
                except (OSError, ValueError) as error:
                    problems.append("%s run at %s: %s" % (kind, tag, error))
            if len(runs) != len(paths):
                continue

            lines = ["Parent timing at %s, the %s clock edge, func mode" % (TAGS.get(corner, corner), edge), "",
                     "Port paths run between the parent's registers and the block's. Each is timed",
                     "with the block's Liberty view and flat, with the block's netlist and parasitics.",
                     "Flat timing passes where no setup or hold slack is negative. The view passes",
                     "where, on every port, its slack is no greater than flat's (0.5 ps allowed for",
                     "rounding) and no more than 20 ps less.", ""]

            # Clock edge at the block's pins
            limit = limits.get(edge)
            lines += ["Late transition at the clock pins, from the parent's clock buffer%s:"
                      % (", at most %.1f ps and at least %.1f ps by the view" % (limit, limit - LIMIT_BAND_PS)
                         if limit else ""), "",
                      "%-6s %10s %10s  %s" % ("Pin", "View", "Flat", "Verdict")]
            for clock in ("clk", "hclk"):
                name = "transition_%s" % clock
                view = figure(runs["view"], name, paths["view"], problems)
                flat = figure(runs["flat"], name, paths["flat"], problems)
                if view is None or flat is None:
                    lines.append("%-6s %10s %10s  FAIL" % (clock, view, flat))
                    continue
                verdict = "ok"
                if limit and not limit - LIMIT_BAND_PS <= view <= limit:
                    verdict = "FAIL"
                    problems.append("%s transition at %s %.3f ps by the view, not within %.1f ps under the limit %.1f ps"
                                    % (tag, clock, view, LIMIT_BAND_PS, limit))
                lines.append("%-6s %10.3f %10.3f  %s" % (clock, view, flat, verdict))
                pin_edges.setdefault(tag, []).append("%s %.1f ps" % (clock, view))

            lines += ["", "Worst paths of each group:", "",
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

            # Every port alone, the view against flat
            lines += ["", "Every port, the view against flat (view-flat: at most %+.1f ps, at least %+.1f ps):"
                      % (OPTIMISM_PS, -PESSIMISM_PS), "",
                      "%-12s %-6s %6s %12s %12s  %s" % ("Group", "Check", "Ports", "Optimism", "Pessimism", "Verdict")]
            port_runs = {}
            for kind in ("view", "flat"):
                path = os.path.join(folders[kind], "%s_%s_%s_ports.txt" % (kind, corner, edge))
                try:
                    port_runs[kind] = read_ports(path)
                except (OSError, ValueError) as error:
                    problems.append("%s ports at %s: %s" % (kind, tag, error))
            if len(port_runs) == 2:
                view_ports, flat_ports = port_runs["view"], port_runs["flat"]
                if set(view_ports) != set(flat_ports):
                    problems.append("%s view and flat runs time different ports" % tag)
                stats = {}
                misses = []
                for port in sorted(set(view_ports) & set(flat_ports)):
                    for position, check in enumerate(CHECKS):
                        view, flat = view_ports[port][position], flat_ports[port][position]
                        entry = stats.setdefault((group_of(port), check), {"ports": 0, "high": None, "low": None,
                                                                            "high_port": "", "low_port": "",
                                                                            "fail": False})
                        if view is None and flat is None:
                            continue
                        if view is None or flat is None:
                            entry["fail"] = True
                            misses.append("%s %s %s has a path only %s" % (tag, port, check,
                                                                           "flat" if view is None else "in the view"))
                            continue
                        difference = view - flat
                        entry["ports"] += 1
                        if entry["high"] is None or difference > entry["high"]:
                            entry["high"], entry["high_port"] = difference, port
                        if entry["low"] is None or difference < entry["low"]:
                            entry["low"], entry["low_port"] = difference, port
                        if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
                            entry["fail"] = True
                        if difference > OPTIMISM_PS:
                            misses.append("%s %s %s view %.3f ps, flat %.3f ps: optimistic by %.3f ps"
                                          % (tag, port, check, view, flat, difference))
                        elif difference < -PESSIMISM_PS:
                            misses.append("%s %s %s view %.3f ps, flat %.3f ps: pessimistic by %.3f ps"
                                          % (tag, port, check, view, flat, -difference))
                for group in PORT_GROUPS:
                    for check in CHECKS:
                        entry = stats.get((group, check))
                        if not entry or not entry["ports"]:
                            lines.append("%-12s %-6s %6d %12s %12s  %s" % (group, check, 0, "-", "-", "no path"))
                            continue
                        lines.append("%-12s %-6s %6d %+8.3f ps %+8.3f ps  %s   (%s; %s)"
                                     % (group, check, entry["ports"], entry["high"], entry["low"], "FAIL" if entry["fail"] else "ok",
                                        entry["high_port"], entry["low_port"]))
                        port_summary.setdefault(tag, []).append((group, check, entry["high"], entry["low"]))
                if misses:
                    lines += [""] + ["  " + item for item in misses]
                    problems += misses[:20]
                    if len(misses) > 20:
                        problems.append("%s %d more port misses" % (tag, len(misses) - 20))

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
                    ports = port_summary.get(tag, [])
                    summaries.append("%s (%s) block hold %.1f ps (required %.1f), internal hold %.1f ps flat, "
                                     "%.1f alone, every port view-flat %s to %s ps"
                                     % (tag, ", ".join(pin_edges.get(tag, [])), block_hold, required, hold_flat, hold_alone,
                                        "%+.1f" % min(low for _, _, _, low in ports) if ports else "-",
                                        "%+.1f" % max(high for _, _, high, _ in ports) if ports else "-"))

            lines += ["", "Path reports follow, the view's first.", ""]
            for kind in ("view", "flat"):
                report = os.path.join(folders[kind], "%s_%s_%s.rpt" % (kind, corner, edge))
                try:
                    with open(report) as handle:
                        lines.append(handle.read())
                except OSError as error:
                    problems.append("%s report at %s: %s" % (kind, tag, error))

            with open(os.path.join(arguments.reports, "parent_timing_%s_%s.rpt" % (corner, edge)), "w") as handle:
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
