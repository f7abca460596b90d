#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_liberty.py  Liberty views of the block from its model and arcs
# ------------------------------------------------------------------
#
# Inputs, both written by flow/views.tcl for one corner:
#   --model  the frame of write_timing_model: library header, bus types,
#            pins and their capacitances, the clock pins' clock tree paths
#   --arcs   the arcs that views.tcl measured with the SDC's derates:
#            setup and hold of each input against the clock pin's
#            transition and its own, late and early clock-to-output of each
#            output against the clock pin's transition and its load, and
#            each clock pin's transitions, early and late
# Outputs:
#   --out      the view: check arcs and the late clock-to-output arcs
#   --min-out  the minimum-delay view: the same check arcs and the early
#              clock-to-output arcs, read by the parent for hold
# Every data arc of the model is replaced; a model arc without a measured
# one, or a measured arc without a model arc, stops the script.

import argparse
import re
import sys

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
CONSTRAINT_TEMPLATE = "view_check_%s"
LOAD_TEMPLATE = "view_delay_%s"
# The clock edge of each arc: setup and the early delay are timed against
# the early clock, hold and the late delay against the late one
CLOCK_SIDES = {"setup": "early", "hold": "late", "late": "late", "late_slew": "late",
               "early": "early", "early_slew": "early"}


def read_arcs(path):
    """{kind: {(pin, clock, rf): [values]}}, and the table indexes: the
    clock transitions by clock and side, the transitions and the loads."""
    arcs = {}
    index = {"clock_transitions": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("transitions", "loads"):
                index[words[0]] = [float(word) for word in words[1:]]
                continue
            if words[0] == "clock_transitions" and len(words) > 3 and words[2] in ("late", "early"):
                index["clock_transitions"][(words[1], words[2])] = [float(word) for word in words[3:]]
                continue
            if words[0] == "min_cap" and len(words) == 4:
                arcs.setdefault("min_cap", {})[words[1]] = float(words[3])
                continue
            if words[0] == "clock_cap" and len(words) == 4:
                arcs.setdefault("clock_cap", {})[words[1]] = (float(words[2]), float(words[3]))
                continue
            if words[0] not in ("setup", "hold", "late", "early", "late_slew", "early_slew") or len(words) < 5:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line.rstrip()))
            kind, pin, clock, rf = words[:4]
            arcs.setdefault(kind, {})[(pin, clock, rf)] = [float(word) for word in words[4:]]
    for name in ("transitions", "loads"):
        if name not in index:
            raise ValueError("%s: no %s line" % (path, name))
    # Each arc holds one row of the second index for each clock transition
    for kind, table_arcs in arcs.items():
        if kind in ("min_cap", "clock_cap"):
            continue
        second = index["transitions" if kind in ("setup", "hold") else "loads"]
        for (pin, clock, rf), values in table_arcs.items():
            rows = index["clock_transitions"].get((clock, CLOCK_SIDES[kind]))
            if rows is None:
                raise ValueError("%s: no %s clock transitions of %s" % (path, CLOCK_SIDES[kind], clock))
            if len(values) != len(rows) * len(second):
                raise ValueError("%s: %s %s %s %s has %d values" % (path, kind, pin, clock, rf, len(values)))
    return arcs, index


def numbers(values):
    return ", ".join("%.3f" % value for value in values)


def table(name, template, rows, columns, values, indent):
    """A two-index table: a row of the columns' index for each row index."""
    pad = " " * indent
    width = len(columns)
    lines = ['"%s"' % numbers(values[start:start + width]) for start in range(0, len(values), width)]
    separator = ", \\\n%s         " % pad
    return ["%s%s(%s) {" % (pad, name, template),
            '%s  index_1("%s");' % (pad, numbers(rows)),
            '%s  index_2("%s");' % (pad, numbers(columns)),
            "%s  values(%s);" % (pad, separator.join(lines)),
            "%s}" % pad]


def check_groups(pin, clock, arcs, index, indent):
    lines = []
    pad = " " * indent
    for kind in ("hold", "setup"):
        tables = []
        for rf in ("rise", "fall"):
            values = arcs.get(kind, {}).get((pin, clock, rf))
            if values is not None:
                tables += table("%s_constraint" % rf, CONSTRAINT_TEMPLATE % clock,
                                index["clock_transitions"][(clock, CLOCK_SIDES[kind])], index["transitions"],
                                values, indent + 2)
        if tables:
            lines += ["%stiming() {" % pad,
                      '%s  related_pin : "%s";' % (pad, clock),
                      "%s  timing_type : %s;" % (pad, CHECK_TYPES[kind])] + tables + ["%s}" % pad]
    return lines


def delay_group(pin, clock, kind, arcs, index, indent):
    pad = " " * indent
    tables = []
    for rf in ("rise", "fall"):
        delays = arcs.get(kind, {}).get((pin, clock, rf))
        slews = arcs.get(kind + "_slew", {}).get((pin, clock, rf))
        if delays is None:
            continue
        if slews is None:
            raise ValueError("%s %s %s has delays and no transitions" % (kind, pin, rf))
        rows = index["clock_transitions"][(clock, CLOCK_SIDES[kind])]
        tables += table("cell_%s" % rf, LOAD_TEMPLATE % clock, rows, index["loads"], delays, indent + 2)
        tables += table("%s_transition" % rf, LOAD_TEMPLATE % clock, rows, index["loads"], slews, indent + 2)
    if not tables:
        return []
    return ["%stiming() {" % pad,
            '%s  related_pin : "%s";' % (pad, clock),
            "%s  timing_type : rising_edge;" % pad] + tables + ["%s}" % pad]


def write_view(model_lines, arcs, index, corner, library, delay_kind, heading):
    """The model with its data arcs replaced by the measured ones."""
    minimum = delay_kind == "early"
    # Data inputs: the pins with measured check arcs
    data_inputs = {pin for kind in ("setup", "hold") for pin, _, _ in arcs.get(kind, {})}
    used = set()
    out = []
    pin = None
    direction = None
    pin_depth = None
    depth = 0
    skipping = None
    group = []
    clocks = {}
    clock_pins = set()
    templates = False
    for line in model_lines:
        opens = line.count("{")
        closes = line.count("}")
        if skipping is not None:
            group.append(line)
            depth += opens - closes
            if depth == skipping:
                text = "\n".join(group)
                related = re.search(r'related_pin : "([^"]+)"', text)
                kind = re.search(r"timing_type : (\w+)", text)
                if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                    out += group
                elif not related or not kind:
                    raise ValueError("timing group of %s without a related pin or type" % pin)
                else:
                    clocks.setdefault(pin, set()).add(related.group(1))
                skipping = None
                group = []
            continue
        if re.match(r"\s*library \(", line):
            out.append("library (%s) {" % library)
            depth += opens - closes
            continue
        match = re.match(r'(\s*)pin\("([^"]+)"\) \{', line)
        if match:
            pin = match.group(2)
            pin_depth = depth
            direction = None
        match = re.match(r"\s*direction : (\w+);", line)
        if match and pin is not None:
            direction = match.group(1)
        if re.match(r"\s*clock : true;", line) and pin is not None:
            clock_pins.add(pin)
        if re.match(r"\s*timing\(\) \{", line):
            skipping = depth
            group = [line]
            depth += opens - closes
            continue
        # Outputs have no capacitance of their own: the arcs drive the block's
        # own wire and are indexed by the load outside the pin. In the
        # minimum-delay view a data input has the effective capacitance of its
        # net (wire and gates at the low end of the gates' capacitance ranges)
        # for the SDC's driving cell, as flow/views.tcl measures it: the
        # model's whole net, at the high end, would give the parent a later
        # edge at the pin than flat timing does, and more hold than there is.
        match = re.match(r"(\s*)capacitance : [-0-9.]+;", line)
        if match and pin is not None and direction == "output":
            out.append("%scapacitance : 0.0000;" % match.group(1))
            continue
        if match and pin is not None and minimum and pin in data_inputs:
            if pin not in arcs.get("min_cap", {}):
                raise ValueError("%s has no minimum capacitance" % pin)
            out.append("%scapacitance : %.4f;" % (match.group(1), arcs["min_cap"][pin]))
            continue
        # A clock pin has the whole of its net in the view and only the near
        # end of the net's pi model in the minimum-delay view. Flat timing
        # puts the parent's clock driver on an effective capacitance between
        # the two, so the driver's delay comes out no shorter than flat in
        # the late analysis and no longer in the early one. Both views carry
        # the largest clock transition of the tables as the pin's limit.
        if match and pin in arcs.get("clock_cap", {}):
            out.append("%scapacitance : %.4f;" % (match.group(1), arcs["clock_cap"][pin][0 if minimum else 1]))
            out.append("%smax_transition : %.3f;" % (match.group(1), max(index["clock_transitions"][(pin, "late")])))
            used.add(("clock_cap", pin))
            continue
        if pin is not None and depth + opens - closes == pin_depth and closes:
            indent = len(line) - len(line.lstrip()) + 2
            for clock in sorted(clocks.get(pin, ())):
                if direction == "input":
                    groups = check_groups(pin, clock, arcs, index, indent)
                    for kind in ("setup", "hold"):
                        for rf in ("rise", "fall"):
                            if (pin, clock, rf) in arcs.get(kind, {}):
                                used.add((kind, pin, clock, rf))
                else:
                    groups = delay_group(pin, clock, delay_kind, arcs, index, indent)
                    for rf in ("rise", "fall"):
                        if (pin, clock, rf) in arcs.get(delay_kind, {}):
                            used.add((delay_kind, pin, clock, rf))
                if not groups:
                    raise ValueError("%s has a model arc to %s and no measured one" % (pin, clock))
                out += groups
            pin = None
        if re.match(r"\s*lu_table_template\(template_1\) \{", line) and not templates:
            templates = True
            # One pair a clock, each table giving its own edges
            for clock, side in sorted(index["clock_transitions"]):
                if side != "late":
                    continue
                rows = index["clock_transitions"][(clock, side)]
                out += ["  lu_table_template(%s) {" % (CONSTRAINT_TEMPLATE % clock),
                        "    variable_1 : related_pin_transition;",
                        "    variable_2 : constrained_pin_transition;",
                        '    index_1("%s");' % numbers(rows),
                        '    index_2("%s");' % numbers(index["transitions"]),
                        "  }",
                        "  lu_table_template(%s) {" % (LOAD_TEMPLATE % clock),
                        "    variable_1 : input_net_transition;",
                        "    variable_2 : total_output_net_capacitance;",
                        '    index_1("%s");' % numbers(rows),
                        '    index_2("%s");' % numbers(index["loads"]),
                        "  }"]
        out.append(line)
        depth += opens - closes
    measured = {(kind, *key) for kind in ("setup", "hold", delay_kind) for key in arcs.get(kind, {})}
    measured |= {("clock_cap", name) for name in arcs.get("clock_cap", {})}
    unused = sorted(measured - used)
    if unused:
        raise ValueError("measured arcs with no model arc: %s" % ", ".join(" ".join(item) for item in unused[:5]))
    if not templates:
        raise ValueError("the model has no template_1 to place the view's templates beside")
    missing = clock_pins - set(arcs.get("clock_cap", {}))
    if missing:
        raise ValueError("clock pins without a measured capacitance: %s" % ", ".join(sorted(missing)))
    if out and out[0].startswith("/*"):
        out = out[1:]
    return [heading] + out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--corner", required=True, help="SS, FF or TT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.model) as handle:
            model_lines = handle.read().split("\n")
        arcs, index = read_arcs(arguments.arcs)
        base = "nacrite_%s" % arguments.corner.lower()
        source = "from the model and arcs of flow/views.tcl"
        views = {
            arguments.out: write_view(model_lines, arcs, index, arguments.corner, base, "late",
                                      "/* Generated by flow/views.tcl and flow/view_liberty.py (make views) %s, "
                                      "%s corner, func mode: check arcs and late clock-to-output; do not edit */"
                                      % (source, arguments.corner)),
            arguments.min_out: write_view(model_lines, arcs, index, arguments.corner, base + "_min", "early",
                                          "/* Generated by flow/views.tcl and flow/view_liberty.py (make views) %s, "
                                          "%s corner, func mode: check arcs and early clock-to-output, the minimum-delay "
                                          "view; do not edit */" % (source, arguments.corner)),
        }
    except (OSError, ValueError, KeyError) as error:
        print("view_liberty: FAIL, %s" % error)
        return 1
    for path, lines in views.items():
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    print("view_liberty: wrote %s and %s" % (arguments.out, arguments.min_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
