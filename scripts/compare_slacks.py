#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_slacks.py  Hand-off SDC slacks against the block's own
# ------------------------------------------------------------------

import argparse
import sys

FIGURES = ("setup", "setup_inputs", "setup_outputs", "setup_internal",
           "hold", "hold_inputs", "hold_outputs", "hold_internal")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise ValueError("unparsed line in %s: %r" % (path, line.rstrip()))
            figures[words[0]] = None if words[1] == "none" else float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--label", default="check_sdc")
    parser.add_argument("--figures", nargs="+", default=list(FIGURES), choices=FIGURES,
                        help="the figures compared, all by default")
    parser.add_argument("pairs", nargs="+", help="NAME=BLOCK_FIGURES:HANDOFF_FIGURES")
    arguments = parser.parse_args()

    problems = []
    worst = 0.0
    for pair in arguments.pairs:
        name, _, paths = pair.partition("=")
        reference_path, _, candidate_path = paths.partition(":")
        try:
            reference = read_figures(reference_path)
            candidate = read_figures(candidate_path)
        except (OSError, ValueError) as error:
            print("%s: FAIL, %s" % (arguments.label, error))
            return 1
        for figure in arguments.figures:
            if figure not in reference or figure not in candidate:
                problems.append("%s %s is missing" % (name, figure))
                continue
            own, handed = reference[figure], candidate[figure]
            if figure in ("setup", "hold") and (own is None or handed is None):
                problems.append("%s %s has no path" % (name, figure))
                continue
            if own is None or handed is None:
                if own is not handed:
                    problems.append("%s %s is timed under one SDC only" % (name, figure))
                print("%s: %-6s %-12s %-15s %10s %10s" % (arguments.label, *name.split("_"), figure,
                                                          own, handed))
                continue
            difference = handed - own
            worst = max(worst, abs(difference))
            verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
            print("%s: %-6s %-12s %-15s %10.3f %10.3f %+8.3f %s" % (arguments.label, *name.split("_"), figure,
                                                                    own, handed, difference, verdict))
            if verdict != "ok":
                problems.append("%s %s differs by %+.3f ps" % (name, figure, difference))

    if problems:
        print("%s: FAIL, %s" % (arguments.label, "; ".join(problems)))
        return 1
    what = ("the hand-off SDC gives the block's own slacks" if arguments.figures == list(FIGURES)
            else "%s agree" % ", ".join(arguments.figures))
    print("%s: PASS, %s within %.1f ps at %s (largest difference %.3f ps)"
          % (arguments.label, what, arguments.tolerance, ", ".join(pair.partition("=")[0] for pair in arguments.pairs),
             worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
