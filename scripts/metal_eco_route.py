#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_eco_route.py  Router violations, opens and held wires of an ECO
# ------------------------------------------------------------------
#
# Fails on any marker in the router's report, on a rerouted net that is
# not in one piece with all its pins (scripts/metal_eco_opens.tcl), and on
# any difference between the two DEFs outside the nets that the change
# touches: components, pins, supply wiring, and every other net's
# connections and wires.

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Statements of each section, by name."""
    sections = {name: {} for name in SECTIONS}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    sections["UNITS"] = int(words[3])
                if words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";":
                    current = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current:
                if statement:
                    raise ValueError("%s: unfinished statement in %s" % (path, current))
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] != "-" or len(statement) < 2:
                    raise ValueError("%s: unparsed statement in %s: %s" % (path, current, " ".join(statement[:6])))
                sections[current][statement[1]] = " ".join(statement)
                statement = []
    if current is not None:
        raise ValueError("%s ends inside %s" % (path, current))
    for name in SECTIONS + ("UNITS",):
        if not sections.get(name):
            raise ValueError("%s has no %s" % (path, name))
    return sections


def wire_lengths(statement, units):
    """Wire length in um by layer, and the via count, of a NETS statement."""
    lengths = {}
    vias = 0
    words = statement.split()
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            end = words.index(")", index)
            point = words[index + 1:end]
            x = last[0] if point[0] == "*" else int(point[0])
            y = last[1] if point[1] == "*" else int(point[1])
            if last is not None and point[:1] != ["RECT"]:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word.startswith("VIA") or word.startswith("via"):
            vias += 1
        index += 1
    return lengths, vias


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in ("routed", "unloaded", "removed"):
                raise ValueError("unparsed line in %s: %r" % (path, line.rstrip()))
            nets[words[1]] = words[0]
    if not nets:
        raise ValueError("%s names no net" % path)
    return nets


def read_opens(path):
    opens = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1] == "missing":
                opens[words[0]] = None
            elif len(words) == 4:
                opens[words[0]] = tuple(int(word) for word in words[1:])
            elif words:
                raise ValueError("unparsed line in %s: %r" % (path, line.rstrip()))
    return opens


def marker_count(path):
    with open(path) as handle:
        return len(re.findall(r"^\s*violation type", handle.read(), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--opens", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--shown", type=int, default=20)
    arguments = parser.parse_args()
    try:
        markers = marker_count(arguments.drc)
        nets = read_nets(arguments.nets)
        opens = read_opens(arguments.opens)
        release = read_def(arguments.release_def)
        eco = read_def(arguments.eco_def)
    except (OSError, ValueError) as error:
        print("metal_eco_route: FAIL, %s" % error)
        return 1

    failures = []
    if markers:
        failures.append("%d router violations in %s" % (markers, arguments.drc))

    # Rerouted nets in one piece
    routed = sorted(name for name, kind in nets.items() if kind == "routed")
    for name in routed:
        if name not in opens:
            failures.append("net %s has no connectivity line" % name)
        elif opens[name] is None:
            failures.append("net %s is missing from the database" % name)
        else:
            pins, pieces, islands = opens[name]
            lengths, vias = wire_lengths(eco["NETS"].get(name, ""), eco["UNITS"])
            layers = ", ".join("%s %.2f um" % (layer, lengths[layer]) for layer in sorted(lengths) if lengths[layer])
            print("metal_eco_route: net %s: %d pins in %d piece%s, %d loose wire pieces; %s; %d vias"
                  % (name, pins, pieces, "" if pieces == 1 else "s", islands, layers or "no wire", vias))
            if pieces != 1 or islands:
                failures.append("net %s is open: %d pins in %d pieces, %d loose wire pieces"
                                % (name, pins, pieces, islands))

    # Nets left without a load keep no wire
    for name, kind in sorted(nets.items()):
        if kind == "unloaded" and name in eco["NETS"] and "+ ROUTED" in eco["NETS"][name]:
            failures.append("net %s has no load but keeps a wire" % name)
        if kind == "removed" and name in eco["NETS"]:
            failures.append("net %s was to be removed" % name)

    # Everything else as released
    for section in SECTIONS:
        before, after = release[section], eco[section]
        changed = []
        for name in sorted(set(before) | set(after)):
            if section == "NETS" and name in nets:
                continue
            if before.get(name) != after.get(name):
                state = "added" if name not in before else "removed" if name not in after else "changed"
                changed.append("%s %s" % (name, state))
        if changed:
            failures.append("%d %s statements differ outside the change: %s"
                            % (len(changed), section, ", ".join(changed[:arguments.shown])))
        print("metal_eco_route: %-11s %6d in the release, %6d in the copy, %d differ outside the change"
              % (section, len(before), len(after), len(changed)))

    for failure in failures:
        print("metal_eco_route: %s" % failure)
    verdict = "FAIL" if failures else "PASS"
    print("metal_eco_route: %s, %d router violations, %d nets rerouted, %d open, %d other nets with other wires"
          % (verdict, markers, len(routed),
             sum(1 for name in routed if opens.get(name) is None or opens[name][1:] != (1, 0)),
             sum(1 for name in set(release["NETS"]) | set(eco["NETS"])
                 if name not in nets and release["NETS"].get(name) != eco["NETS"].get(name))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
