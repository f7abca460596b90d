#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_clock_wires.py  Clock nets whose wires or rule a stage changed
# ------------------------------------------------------------------
#
# Reads two files of scripts/clock_wires.tcl, before and after a stage, and
# prints the clock nets whose wires or non-default rule differ, with their
# rules. With --fail-on-rule it fails when a net's rule changed.

import argparse
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                raise ValueError("unparsed line in %s: %r" % (path, line.rstrip()))
            nets[words[0]] = (words[1], words[3])
    if not nets:
        raise ValueError("%s names no clock net" % path)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--label", default="clock_wires")
    parser.add_argument("--fail-on-rule", action="store_true")
    arguments = parser.parse_args()
    try:
        before, after = read(arguments.before), read(arguments.after)
    except (OSError, ValueError) as error:
        print("%s: FAIL, %s" % (arguments.label, error))
        return 1
    common = sorted(set(before) & set(after))
    wires = [name for name in common if before[name][1] != after[name][1]]
    rules = [name for name in common if before[name][0] != after[name][0]]
    for name in sorted(set(wires) | set(rules)):
        print("%s: %-60s rule %s -> %s, wires %s" % (arguments.label, name, before[name][0], after[name][0],
                                                     "changed" if name in wires else "same"))
    only = len(set(before) ^ set(after))
    with_rule = sum(1 for name in wires if after[name][0] != "default")
    verdict = "FAIL" if (rules and arguments.fail_on_rule) else "PASS"
    print("%s: %s, %d clock nets in both (%d in one only); wires changed on %d (%d of them with a "
          "non-default rule); rule changed on %d" % (arguments.label, verdict, len(common), only, len(wires),
                                                     with_rule, len(rules)))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
