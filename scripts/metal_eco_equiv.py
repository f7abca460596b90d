#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_eco_equiv.py  Verdict of signoff's equiv on an ECO copy
# ------------------------------------------------------------------
#
# Reads report.json of 'signoff run --only equiv' and passes only when
# the check and every one of its items passed.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", default="metal_eco_equiv")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        check = report["checks"]["equiv"]
        status = check["status"]
        items = check.get("items", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("%s: FAIL, no equiv result in %s (%s)" % (arguments.label, arguments.report, error))
        return 1

    for item in items:
        print("%s: %-8s %-5s %s" % (arguments.label, item.get("name"), item.get("status"), item.get("text", "")))
    for note in check.get("notes", []):
        print("%s: note: %s" % (arguments.label, note))
    failed = [item.get("name") for item in items if item.get("status") != "pass"]
    if status != "pass" or failed or not items:
        print("%s: FAIL, equiv %s (%s), verdict %s" % (arguments.label, status, ", ".join(map(str, failed))
                                                      or "no item failed", report.get("verdict")))
        return 1
    print("%s: PASS, equiv passed %d items in %.0f s" % (arguments.label, len(items), check.get("seconds", 0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
