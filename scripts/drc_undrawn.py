#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_undrawn.py  The whole kit deck on the windows that no DRC seed draws
# ------------------------------------------------------------------
#
# The sign-off DRC check draws a sample of the die's 10 um windows, weighted
# by the signal wires in each, and some windows are drawn by no seed (the
# "never drawn" line of runs/signoff_15/drc_windows.txt, written by
# scripts/drc_windows.py). This check stands in for the sign-off there: it
# clips those windows out of the GDS, each enlarged by a margin, flattens
# them into one cell, runs the platform's KLayout deck (drc/asap7.lydrc,
# read where it lies) with every section on that cell, and keeps the
# markers that touch a window itself (markers that lie wholly in the margin
# can come from the cut edges).
#
# It fails on any marker in a rule that the sign-off's drc runs did not
# count as broken by stock blocks too. Those rules are read from the runs
# given with --stock (their --out folders): where a run's drc check passed,
# every marker in its drc/violations.txt lies in a rule that the check
# counted and did not judge. A marker in such a rule is counted and
# printed, not judged.
#
# The macros have no layout in the GDS, and the sign-off's drc takes them
# as their LEF pins. With --macro-pins (written by scripts/macro_pins.tcl)
# the check draws those pins into the GDS before clipping, as the command
# does; without it, a via pad over a macro pin stands alone.

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

RULE = re.compile(r"^[A-Z][A-Za-z0-9_.\-]+$")


def undrawn_windows(path):
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("never drawn:"):
            fields = line.split(":")
            if len(fields) != 3:
                raise SystemExit(f"drc_undrawn: FAIL, unparsed line in {path}: {line}")
            windows = [int(word) for word in fields[2].split()]
            if len(windows) != int(fields[1]):
                raise SystemExit(f"drc_undrawn: FAIL, {fields[1]} windows announced, {len(windows)} listed")
            return windows
    raise SystemExit(f"drc_undrawn: FAIL, no 'never drawn:' line in {path}")


def stock_rules(folders):
    """Rules of the markers in sign-off drc runs whose drc check passed.

    Such a check allows no marker in a rule that stock blocks keep, so every
    rule in its drc/violations.txt is one that it counted and did not judge.
    """
    rules = set()
    for folder in folders:
        folder = pathlib.Path(folder)
        report = json.loads((folder / "report.json").read_text())
        status = report.get("checks", {}).get("drc", {}).get("status")
        if status != "pass":
            raise SystemExit(f"drc_undrawn: FAIL, the drc check of {folder} did not pass ({status})")
        found = set()
        for line in (folder / "drc" / "violations.txt").read_text().splitlines():
            fields = line.split()
            if len(fields) != 5 or not RULE.match(fields[0]):
                raise SystemExit(f"drc_undrawn: FAIL, unparsed line in {folder}/drc/violations.txt: {line}")
            [float(value) for value in fields[1:]]
            found.add(fields[0])
        if not found:
            raise SystemExit(f"drc_undrawn: FAIL, no marker read from {folder}/drc/violations.txt")
        rules |= found
    return rules


def rule_name(category, descriptions):
    """The rule of a marker database category.

    The kit deck names a few rules by two adjacent strings with no comma
    between them (for example LIG.LISD.S.6 and S.7), so their category is
    the name twice and then the description: keep the name once. It outputs
    M1.S.2 under a blank name, with the rule's name at the head of its
    description: take it from there.
    """
    name = category.strip("'")
    if not name.strip():
        name = descriptions.get(name, "")
    words = name.split()
    if not words or not RULE.match(words[0]):
        raise SystemExit(f"drc_undrawn: FAIL, unparsed rule category {category!r}")
    name = words[0]
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def deck_text(kit_deck, threads):
    root = ET.parse(kit_deck).getroot()
    text = root.findtext("text")
    if not text:
        raise SystemExit(f"drc_undrawn: FAIL, no deck text in {kit_deck}")
    lines = text.splitlines()
    out = [re.sub(r"^threads\(\d+\)", f"threads({threads})", line) for line in lines]
    if not any(line.startswith(f"threads({threads})") for line in out):
        raise SystemExit("drc_undrawn: FAIL, no threads() line in the kit deck")
    sections = [line.split(None, 1)[1].strip() for line in lines if re.match(r"^###\s+\S", line)
                and not line.startswith("####")]
    return "\n".join(out) + "\n", sections


def abstract_only(values, pin_edges, dbu):
    """True where the marker is made of edges only, each on a pin's boundary"""
    if pin_edges.is_empty():
        return False
    edges = []
    for value in values:
        kind, _, text = value.partition(":")
        if kind.strip() not in ("edge", "edge-pair"):
            return False
        for part in text.split("/"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", part)]
            if len(numbers) != 4:
                return False
            edges.append(db.DEdge(*numbers).to_itype(dbu))
    if not edges:
        return False
    return all(not db.Edges(edge).inside(pin_edges).is_empty() for edge in edges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--windows", required=True, help="drc_windows.txt with its 'never drawn:' line")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--margin", type=float, default=1.0, help="um added round each window")
    parser.add_argument("--stock", nargs="+", required=True, help="--out folders of sign-off runs with a passed drc check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--macro-pins", help="GDSLAYER x1 y1 x2 y2 (um) a line, from scripts/macro_pins.tcl")
    args = parser.parse_args()

    kit_deck = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/drc/asap7.lydrc"
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [kit_deck, pathlib.Path(args.gds), pathlib.Path(args.windows)] + \
            [pathlib.Path(p) / name for p in args.stock for name in ("report.json", "drc/violations.txt")]:
        if not path.is_file():
            raise SystemExit(f"drc_undrawn: FAIL, missing {path}")
    windows = undrawn_windows(args.windows)
    stock = stock_rules(args.stock)
    width, height = args.die
    columns, rows = args.grid
    pitch_x, pitch_y = width / columns, height / rows

    # Clip the windows, each with its margin, into one top cell
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    pin_count = 0
    pin_region = db.Region()
    if args.macro_pins:
        for number, line in enumerate(pathlib.Path(args.macro_pins).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"drc_undrawn: FAIL, {args.macro_pins}:{number}: unparsed line: {line}")
            index = layout.layer(int(fields[0]), 0)
            box = db.DBox(*[float(v) for v in fields[1:]]).to_itype(layout.dbu)
            top.shapes(index).insert(box)
            pin_region.insert(box)
            pin_count += 1
        if pin_count == 0:
            raise SystemExit(f"drc_undrawn: FAIL, no pin shapes in {args.macro_pins}")
    boxes = {}
    for window in windows:
        row, column = divmod(window, columns)
        if row >= rows:
            raise SystemExit(f"drc_undrawn: FAIL, window {window} is off the {columns} x {rows} grid")
        boxes[window] = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
    clips = layout.multi_clip(top.cell_index(),
                              [boxes[w].enlarged(args.margin, args.margin).to_itype(layout.dbu) for w in windows])
    holder = layout.create_cell("UNDRAWN_WINDOWS")
    for clip in clips:
        holder.insert(db.CellInstArray(clip, db.Trans()))
    # Flat, so that the deck reports every marker in the holder's own
    # coordinates: in a hierarchy it reports a marker in the cell that holds
    # it, clipped cells' cut edges included
    holder.flatten(True)
    options = db.SaveLayoutOptions()
    options.select_cell(holder.cell_index())
    clipped = out / "undrawn_windows.gds"
    layout.write(str(clipped), options)

    text, sections = deck_text(kit_deck, args.threads)
    deck = out / "asap7_all_sections.drc"
    deck.write_text(text)
    report = out / "markers.lyrdb"
    report.unlink(missing_ok=True)
    with open(out / "klayout.log", "w") as log:
        done = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clipped}",
                               "-rd", f"report_file={report}"], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not report.is_file():
        raise SystemExit(f"drc_undrawn: FAIL, klayout ended with {done.returncode}; see {out / 'klayout.log'}")

    # Markers that touch a window (not only its margin)
    database = ET.parse(report).getroot()
    rules = [category.findtext("name") for category in database.iter("category") if category.findtext("name")]
    descriptions = {category.findtext("name"): category.findtext("description") or ""
                    for category in database.iter("category") if category.findtext("name") is not None}
    # A marker whose every edge lies on the boundary of the macros' pin
    # shapes is one between two shapes of a macro's LEF abstract (a pin
    # 24 nm from the end of a supply stripe in the kit's fakeram LEF):
    # the command, which draws the same pins, passes windows with them
    pin_edges = pin_region.merged().edges()
    abstract = collections.Counter()
    inside = collections.Counter()
    by_window = collections.defaultdict(collections.Counter)
    margin_only = 0
    for item in database.iter("item"):
        category = item.findtext("category")
        values = [value.text or "" for value in item.iter("value")]
        if category is None or not values:
            raise SystemExit("drc_undrawn: FAIL, a marker without a rule or a shape in the marker database")
        rule = rule_name(category, descriptions)
        if item.findtext("cell") != holder.name:
            raise SystemExit(f"drc_undrawn: FAIL, a marker of {rule} in cell {item.findtext('cell')}, not in {holder.name}")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", " ".join(values))]
        if len(numbers) < 2:
            raise SystemExit(f"drc_undrawn: FAIL, unparsed marker shape {values}")
        xs, ys = numbers[0::2], numbers[1::2]
        bbox = db.DBox(min(xs), min(ys), max(xs), max(ys))
        hit = [w for w in windows if boxes[w].touches(bbox)]
        if not hit:
            margin_only += 1
            continue
        if abstract_only(values, pin_edges, layout.dbu):
            abstract[rule] += 1
            continue
        inside[rule] += 1
        for window in hit:
            by_window[window][rule] += 1
    judged = {rule: count for rule, count in inside.items() if rule not in stock}

    lines = [f"# Generated by scripts/drc_undrawn.py from {args.gds}, {args.windows} and the kit deck"
             f" {kit_deck}; do not edit",
             f"# windows: {len(windows)} ({' '.join(map(str, windows))}), each enlarged by {args.margin} um;"
             f" every section of the deck ({len(sections)}): {' '.join(s.replace(' ', '') for s in sections)}",
             f"# macros drawn as their LEF pins: {pin_count} shapes from {args.macro_pins}" if args.macro_pins
             else "# macros not drawn (no --macro-pins)",
             f"# {len(rules)} rules; stock rules from {len(args.stock)} sign-off drc runs: {' '.join(sorted(stock))}",
             f"markers in the windows {sum(inside.values())}; in the margins only {margin_only}"]
    lines += [f"rule {rule} {count} {'stock' if rule in stock else 'JUDGED'}" for rule, count in sorted(inside.items())]
    lines += [f"rule {rule} {count} between macro pins only, not judged" for rule, count in sorted(abstract.items())]
    lines += [f"window {w} " + (" ".join(f"{r}:{c}" for r, c in sorted(by_window[w].items())) or "0")
              for w in windows]
    verdict = ("drc_undrawn: PASS, no marker in a rule outside the stock rules" if not judged else
               f"drc_undrawn: FAIL, {sum(judged.values())} markers in rules that the sign-off judges: "
               + " ".join(f"{r}:{c}" for r, c in sorted(judged.items())))
    lines.append(verdict)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if judged else 0


if __name__ == "__main__":
    sys.exit(main())
