#!/usr/bin/env python3
"""Add the keep-out's routing blockages to a LEF abstract where its obstructions leave them out."""
import argparse
import pathlib
import re
import sys


def obstructions(lines):
    """Rectangles of the OBS section by layer, and the index of its END line."""
    shapes, layer, inside, end = {}, None, False, None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
        elif inside and words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif inside and words[0] == "RECT":
            numbers = [float(w) for w in re.findall(r"-?\d+(?:\.\d+)?", line)]
            if len(numbers) != 4:
                sys.exit(f"abstract_keepout: unread obstruction line {index + 1}: {line.strip()}")
            x1, y1, x2, y2 = numbers
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif inside and words[0] == "END":
            end = index
            inside = False
        elif inside:
            sys.exit(f"abstract_keepout: unread obstruction line {index + 1}: {line.strip()}")
    return shapes, end


def covered(box, rectangles):
    """True where the union of the rectangles covers the box."""
    x1, y1, x2, y2 = box
    near = [r for r in rectangles if r[0] < x2 and r[2] > x1 and r[1] < y2 and r[3] > y1]
    xs = sorted({x1, x2} | {v for r in near for v in (r[0], r[2]) if x1 < v < x2})
    ys = sorted({y1, y2} | {v for r in near for v in (r[1], r[3]) if y1 < v < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in near):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("blockages", help="lines of LAYER X1 Y1 X2 Y2 in um, from the database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = pathlib.Path(args.abstract).read_text().splitlines()
    shapes, end = obstructions(lines)
    wanted = []
    for line in pathlib.Path(args.blockages).read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            sys.exit(f"abstract_keepout: unread blockage line: {line}")
        wanted.append((words[0], tuple(float(w) for w in words[1:])))
    if not wanted:
        sys.exit("abstract_keepout: no keep-out blockages given")

    missing = [(layer, box) for layer, box in wanted if not covered(box, shapes.get(layer, []))]
    for layer, box in wanted:
        state = "added" if (layer, box) in missing else "already obstructed"
        print(f"abstract_keepout: {layer} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} {state}")

    # New layers go at the end of OBS, or into a new OBS ahead of the macro's END.
    if missing:
        added = []
        for layer, box in missing:
            added += [f"    LAYER {layer} ;", "      RECT {:.4f} {:.4f} {:.4f} {:.4f} ;".format(*box)]
        if end is None:
            macro_end = max(i for i, line in enumerate(lines) if re.match(r"\s*END\s+\S+\s*$", line)
                            and not re.match(r"\s*END\s+LIBRARY", line))
            lines[macro_end:macro_end] = ["  OBS"] + added + ["  END"]
        else:
            lines[end:end] = added
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
