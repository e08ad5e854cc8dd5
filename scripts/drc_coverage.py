#!/usr/bin/env python3
"""The windows that sign-off's DRC runs covered, together, and every marker they found.

Sign-off's drc check runs the kit's deck on a draw of the die's 10 um windows, a GDS clip
for each (drc/windowN.gds in its run folder), and writes every marker to
drc/violations.txt. Each run folder given here is read for its clips, its markers and its
report.json, where the check's verdict and the markers of rules that stock blocks break too
stand. A window is known by its clip's shapes (the bounding box of each layer), so the same
window drawn by two runs of one layout counts once; its place on a grid of 18 by 28
windows is read from the layers that run furthest across the clip. Run with a Python that has the klayout module.
With --wires DEF NETS, the grid places that hold a wire of the listed nets (a metal-only
change's) are listed too, each with whether a run covered it.
"""
import re
import argparse
import collections
import json
import pathlib
import sys

import klayout.db as kdb


def window_key(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            boxes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise SystemExit(f"FAIL {path} holds no shapes")
    # A clip keeps whole the shapes that reach into it, so the layer that runs furthest
    # north-south gives the window's columns, and the one that runs furthest east-west its rows.
    dbu = layout.dbu
    tall = max(boxes, key=lambda b: b[5] - b[3])
    wide = max(boxes, key=lambda b: b[4] - b[2])
    return tuple(sorted(boxes)), ((tall[2] + tall[4]) / 2 * dbu, (wide[3] + wide[5]) / 2 * dbu)


def wire_places(def_path, nets_path, die, grid):
    """Grid places crossed by the routed wires of the listed nets."""
    names = {n.strip().replace("\\", "") for n in pathlib.Path(nets_path).read_text().splitlines() if n.strip()}
    text = pathlib.Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    columns, rows = grid
    width, height = die[0] / columns, die[1] / rows
    places = set()
    for record in body.split(";"):
        record = record.strip()
        if not record.startswith("-") or record.split()[1].replace("\\", "") not in names:
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units) if last \
                    else (int(x) / units, int(y) / units)
                start = last or point
                steps = max(1, int(max(abs(point[0] - start[0]), abs(point[1] - start[1])) / 1.0))
                for step in range(steps + 1):
                    px = start[0] + (point[0] - start[0]) * step / steps
                    py = start[1] + (point[1] - start[1]) * step / steps
                    places.add((min(columns - 1, int(px / width)), min(rows - 1, int(py / height))))
                last = point
    if not places:
        raise SystemExit(f"FAIL no wire of the nets in {nets_path} found in {def_path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with report.json and drc/")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=(18, 28), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--wires", nargs=2, metavar=("DEF", "NETS"), help="a routed DEF and a file of net names")
    args = parser.parse_args()

    windows = {}
    places = {}
    failures = 0
    stock = collections.Counter()
    judged = collections.Counter()
    for run in args.runs:
        run = pathlib.Path(run)
        report = run / "report.json"
        if not report.exists():
            print(f"FAIL {run} has no report.json")
            failures += 1
            continue
        check = json.loads(report.read_text())["checks"].get("drc")
        if not check:
            print(f"FAIL {run}: report.json has no drc check")
            failures += 1
            continue
        clips = sorted((run / "drc").glob("window*.gds"))
        if not clips:
            print(f"FAIL {run} has no window clips")
            failures += 1
            continue
        keys = set()
        for clip in clips:
            key, centre = window_key(clip)
            keys.add(key)
            places[key] = centre
        new = len(keys - set(windows))
        for key in keys:
            windows.setdefault(key, []).append(run.name)
        markers = collections.Counter()
        violations = run / "drc" / "violations.txt"
        if violations.exists():
            for line in violations.read_text().splitlines():
                if line.split():
                    markers[line.split()[0]] += 1
        failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
        figures = check.get("figures", {})
        judged_count = figures.get("drc_violations", {}).get("value")
        notes = "; ".join(n for n in check.get("notes", []) if "windows" in n)
        print(f"{run.name}: drc {check['status']}, {len(clips)} windows ({new} not in the runs before), "
              f"{judged_count} judged markers, {sum(markers.values())} markers in all; {notes}")
        for item in failed:
            print(f"  failed item: {item}")
            judged[item] += 1
        if check["status"] != "pass":
            failures += 1
        stock.update(markers)

    columns, rows = args.grid
    cells = set()
    for key, (x, y) in places.items():
        cells.add((min(columns - 1, int(x / (args.die[0] / columns))), min(rows - 1, int(y / (args.die[1] / rows)))))
    print(f"union: {len(windows)} distinct windows of {columns * rows} ({100 * len(windows) / (columns * rows):.1f}%), "
          f"at {len(cells)} grid places")
    print("markers of all runs, by rule (those of rules that stock blocks break too are not judged):")
    for rule, count in sorted(stock.items(), key=lambda item: -item[1]):
        print(f"  {rule:24} {count:7}")
    for row in range(rows - 1, -1, -1):
        print("  " + "".join("#" if (column, row) in cells else "." for column in range(columns)))
    if args.wires:
        wired = wire_places(args.wires[0], args.wires[1], args.die, args.grid)
        covered = sorted(place for place in wired if place in cells)
        print(f"windows with the listed nets' wires: {len(wired)}, of which {len(covered)} covered "
              f"({100 * len(covered) / max(1, len(wired)):.0f}%)")
        for place in sorted(wired):
            x0, y0 = place[0] * args.die[0] / columns, place[1] * args.die[1] / rows
            print(f"  window column {place[0]:2} row {place[1]:2} ({x0:6.1f}, {y0:6.1f} um): "
                  f"{'covered' if place in cells else 'not covered'}")
    if failures:
        print(f"drc_coverage: FAIL, {failures} runs failed or could not be read")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
