#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_eco_clock.py  Clock nets rewired only where the change connects
# ------------------------------------------------------------------
#
# Reads the output of scripts/compare_clock_wires.py for the release and
# the ECO copy, and the nets that the ECO stage changed
# (reports/metal_eco_nets.txt). Fails when the comparison did not pass or
# when a clock net's wires changed that the change does not connect to.

import argparse
import re
import sys

LINE = re.compile(r"^clock_wires: (\S+)\s+rule (\S+) -> (\S+), wires (changed|same)$")
VERDICT = re.compile(r"^clock_wires: (PASS|FAIL), (\d+) clock nets in both \((\d+) in one only\); wires changed on (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", required=True)
    parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()
    try:
        touched = set()
        with open(arguments.nets) as handle:
            for line in handle:
                words = line.split()
                if words:
                    touched.add(words[1])
        with open(arguments.compare) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except (OSError, IndexError) as error:
        print("metal_eco_clock: FAIL, %s" % error)
        return 1

    changed = []
    verdict = None
    for line in lines:
        match = LINE.match(line)
        if match:
            if match.group(4) == "changed":
                changed.append(match.group(1))
            continue
        match = VERDICT.match(line)
        if match:
            verdict = match
            continue
        print("metal_eco_clock: FAIL, unparsed line %r" % line)
        return 1
    if verdict is None:
        print("metal_eco_clock: FAIL, %s has no verdict" % arguments.compare)
        return 1

    failures = []
    if verdict.group(1) != "PASS":
        failures.append("the comparison failed (a rule changed)")
    if verdict.group(3) != "0":
        failures.append("%s clock nets are in one database only" % verdict.group(3))
    if int(verdict.group(4)) != len(changed):
        failures.append("the comparison counts %s changed nets and lists %d" % (verdict.group(4), len(changed)))
    for name in changed:
        allowed = name in touched
        print("metal_eco_clock: %-60s wires changed, %s" % (name, "the change connects to it" if allowed
                                                             else "NOT CONNECTED BY THE CHANGE"))
        if not allowed:
            failures.append("clock net %s rewired" % name)
    for failure in failures:
        print("metal_eco_clock: %s" % failure)
    state = "FAIL" if failures else "PASS"
    print("metal_eco_clock: %s, %s clock nets compared, %d rewired, %d of them by the change"
          % (state, verdict.group(2), len(changed), sum(1 for name in changed if name in touched)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
