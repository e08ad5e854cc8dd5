#!/usr/bin/env python3
"""Hold the hand-off views to the routed design: the LEF abstract to the DEF, the timing models to the block's own timing."""
import argparse
import bisect
import csv
import pathlib
import re
import sys

# LEF and DEF coordinates are both written in nm steps, so a pin edge may move by one step
# in rounding and no more.
PIN_TOLERANCE_UM = 0.001


class Faults:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        print(f"FAIL  {text}")
        self.count += 1


# DEF

def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_handoff: the DEF has no {name} section")
    return [r.strip() for r in match.group(1).split(";") if r.strip().startswith("-")]


def transform(box, origin, orient):
    x1, y1, x2, y2 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
               "FS": lambda x, y: (x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
               "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    (ax, ay), (bx, by) = corners(x1, y1), corners(x2, y2)
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    for record in def_section(text, "PINS"):
        name = record.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        shapes = []
        # A pin may have several ports, each with its own shapes and placement.
        for port in re.split(r"\+ PORT", record)[1:] or [record]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                sys.exit(f"check_handoff: pin {name} of the DEF has no placement")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, tuple(v / units for v in transform([int(v) for v in box], origin, place.group(3)))))
        if not shapes:
            sys.exit(f"check_handoff: pin {name} of the DEF has no shapes")
        pins[name] = (direction.group(1) if direction else None, shapes)
    blockages = []
    for record in def_section(text, "BLOCKAGES"):
        layer = re.search(r"LAYER (\S+)", record)
        if layer and "PLACEMENT" not in record:
            box = [int(v) / units for v in re.findall(r"-?\d+", record.split("RECT", 1)[1])[:4]]
            blockages.append((layer.group(1), tuple(box)))
    return die, pins, blockages


# LEF

def read_lef(path, top):
    lines = pathlib.Path(path).read_text().splitlines()
    size = origin = None
    pins, obstructions = {}, {}
    pin = layer = None
    in_macro = in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = [None, []]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            if len(numbers) != 4 or "MASK" in words:
                sys.exit(f"check_handoff: unread LEF line {number}: {line.strip()}")
            box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin:
                pins[pin][1].append((layer, box))
            else:
                sys.exit(f"check_handoff: LEF line {number} is a shape outside a pin or OBS")
        elif words[0] == "POLYGON":
            sys.exit(f"check_handoff: LEF line {number} holds a polygon, which this check does not read")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            in_macro = False
    if size is None:
        sys.exit(f"check_handoff: the LEF has no MACRO {top} with a SIZE")
    return size, origin or (0.0, 0.0), pins, obstructions


def covered(box, rectangles):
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


def check_abstract(args, fault):
    die, def_pins, blockages = read_def(args.def_file)
    size, origin, lef_pins, obstructions = read_lef(args.lef, args.top)

    # Size, exactly
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (round(width, 4), round(height, 4)) or origin != (0.0, 0.0) or die[:2] != [0.0, 0.0]:
        fault(f"LEF size {size[0]} x {size[1]} at {origin}, DEF die {width:.4f} x {height:.4f} at ({die[0]}, {die[1]})")
    else:
        print(f"ok    size {size[0]} x {size[1]} um, as the DEF die")

    # Pins, layers and positions
    for name in sorted(set(def_pins) - set(lef_pins)):
        fault(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fault(f"pin {name} of the LEF is not in the DEF")
    worst, shapes = 0.0, 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction and lef_direction != def_direction:
            fault(f"pin {name} is {lef_direction} in the LEF and {def_direction} in the DEF")
        for layer, box in def_shapes:
            shapes += 1
            offsets = [max(abs(a - b) for a, b in zip(box, other)) for other_layer, other in lef_shapes if other_layer == layer]
            if not offsets:
                fault(f"pin {name} has no shape on {layer} in the LEF")
                continue
            offset = min(offsets)
            worst = max(worst, offset)
            if offset > PIN_TOLERANCE_UM:
                fault(f"pin {name} on {layer} is {offset:.3f} um from its DEF place "
                      f"({box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f})")
        if len(lef_shapes) != len(def_shapes):
            fault(f"pin {name} has {len(lef_shapes)} shapes in the LEF and {len(def_shapes)} in the DEF")
    if shapes:
        print(f"      {len(def_pins)} pins, {shapes} shapes compared, largest offset {worst * 1000:.1f} nm "
              f"(tolerance {PIN_TOLERANCE_UM * 1000:.0f} nm)")
    else:
        fault("no pin shapes compared")

    # Keep-out blockages
    if not blockages:
        fault("the DEF has no routing blockages, so the keep-out can't be checked")
    for layer, box in blockages:
        if covered(box, obstructions.get(layer, [])):
            print(f"ok    {layer} blockage {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} is obstructed in the LEF")
        else:
            fault(f"{layer} blockage {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} is not obstructed in the LEF")


# Liberty

def liberty_groups(path):
    """The library as nested (kind, name, attributes, groups) tuples."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[key] = value.strip('"')
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, arguments[0] if arguments else ""))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, []).append(arguments)
            else:
                sys.exit(f"check_handoff: unread Liberty text near '{key} {tokens[position]}' in {path}")
        sys.exit(f"check_handoff: {path} ends inside a group")

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 3 >= len(tokens):
        sys.exit(f"check_handoff: {path} has no library group")
    position += 5
    return group("library", tokens[position - 3].strip('"'))


def numbers(text):
    return [float(v) for v in text.replace('"', "").split(",") if v.strip()]


def lookup(table, templates, point, where):
    """The table's value at the point {variable: value}, by linear interpolation."""
    kind, template, attributes, _ = table
    values = [numbers(row) for row in attributes["values"][0]]
    if template == "scalar":
        return values[0][0]
    variables = templates[template]
    axes = []
    for index, variable in enumerate(variables, 1):
        key = f"index_{index}"
        axis = numbers(attributes[key][0][0]) if key in attributes else variables[variable]
        if variable not in point:
            sys.exit(f"check_handoff: {where}: no value given for {variable}")
        axes.append((axis, point[variable]))

    def weights(axis, value):
        if not axis[0] <= value <= axis[-1]:
            sys.exit(f"check_handoff: {where}: {value} lies outside the table's range {axis[0]} to {axis[-1]}")
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
        share = (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
        return [(upper - 1, 1 - share), (upper, share)]

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [r[0] for r in values]
        return sum(row[i] * w for i, w in weights(*axes[0]))
    return sum(values[i][j] * wi * wj for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


def model_figures(path, top, load):
    """{port: {check: (value, clock)}} from the model's worst arcs, with ideal input and clock slews."""
    library = liberty_groups(path)
    templates = {}
    for kind, name, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[name] = {attributes[f"variable_{i}"]: numbers(attributes[f"index_{i}"][0][0])
                               for i in (1, 2, 3) if f"variable_{i}" in attributes}
    cells = [g for g in library[3] if g[0] == "cell" and g[1] == top]
    if not cells:
        sys.exit(f"check_handoff: {path} has no cell {top}")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    figures = {}
    pins = [g for g in cells[0][3] if g[0] == "pin"]
    pins += [g for bus in cells[0][3] if bus[0] == "bus" for g in bus[3] if g[0] == "pin"]
    for kind, pin, attributes, timings in pins:
        checks, edges = {}, []
        for timing in (t for t in timings if t[0] == "timing"):
            timing_type = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin")
            where = f"{path}: {pin} {timing_type}"
            tables = [lookup(t, templates, point, where) for t in timing[3]
                      if t[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                continue
            if timing_type.startswith(("setup_", "hold_")):
                checks.setdefault(timing_type.split("_")[0], []).append((max(tables), clock))
            elif timing_type in ("rising_edge", "falling_edge"):
                edges.append((min(tables), max(tables), clock, "sdf_cond" in timing[2]))
        found = {check: max(values) for check, values in checks.items()}
        # The model keeps its early clock-to-output in the timing groups that have an sdf_cond.
        late = [(high, clock) for low, high, clock, early in edges if not early]
        early = [(low, clock) for low, high, clock, flagged in edges if flagged] or [(low, clock) for low, _, clock, _ in edges]
        if late:
            found["late"] = max(late)
        if early:
            found["early"] = min(early)
        if found:
            figures[pin] = found
    return figures


def check_timing(args, fault):
    async_ports = set(args.asynchronous)
    for corner, liberty, ports in args.corner:
        figures = model_figures(liberty, args.top, args.load)
        block = {}
        with open(ports) as channel:
            for row in csv.DictReader(channel):
                value = float(row["block_ps"]) if row["block_ps"] else None
                block.setdefault(row["port"], {})[row["check"]] = (value, row["clock"], row["endpoint"])
        if not block:
            fault(f"{corner}: no port timing in {ports}")
            continue
        worst = {}
        untimed = []
        for port in sorted(block):
            if port in async_ports:
                continue
            for check, (value, clock, endpoint) in sorted(block[port].items()):
                model = figures.get(port, {}).get(check)
                if value is None and model is None:
                    untimed.append(f"{port} {check}")
                    continue
                if value is None:
                    fault(f"{corner}: {port} has a {check} arc of {model[0]:.1f} ps in the model, and no path in the block")
                    continue
                if model is None:
                    fault(f"{corner}: {port} {check} is {value:.1f} ps in the block (to {endpoint}), and the model has no arc")
                    continue
                if model[1] != clock:
                    fault(f"{corner}: {port} {check} is related to {model[1]} in the model and to {clock} in the block")
                difference = model[0] - value
                limit = args.tolerance_ps
                if abs(difference) > limit:
                    fault(f"{corner}: {port} {check} is {model[0]:.1f} ps in the model and {value:.1f} ps in the block "
                          f"({difference:+.1f} ps, tolerance {limit:.1f} ps)")
                if check not in worst or abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port, model[0], value)
        for check in ("setup", "hold", "late", "early"):
            if check not in worst:
                fault(f"{corner}: no {check} figure compared")
                continue
            difference, port, model, value = worst[check]
            count = sum(1 for p in block if p not in async_ports and block[p].get(check, (None,))[0] is not None)
            print(f"      {corner} {check:5s} {count:3d} ports, largest difference {difference:+.2f} ps at {port} "
                  f"(model {model:.1f}, block {value:.1f})")
        print(f"note  {corner}: {len(untimed)} port checks untimed in both, not compared: {', '.join(untimed[:6])}"
              + (" ..." if len(untimed) > 6 else ""))
        for port in sorted(async_ports & set(block)):
            shown = ", ".join(f"{k} {v[0]:.1f}" for k, v in sorted(figures.get(port, {}).items())) or "no arc"
            print(f"note  {corner}: {port} not compared, bounded by a path delay from the pin (model: {shown})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "LIBERTY", "PORT_TIMING"),
                        help="a corner's timing model and the block's port timing from the same database")
    parser.add_argument("--load", type=float, required=True, help="output load of the SDC, in fF")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--asynchronous", nargs="*", default=[], help="ports bounded by a path delay, not compared")
    args = parser.parse_args()

    fault = Faults()
    check_abstract(args, fault)
    if not args.corner:
        fault("no corner given")
    check_timing(args, fault)
    if fault.count:
        print(f"check_handoff: {fault.count} faults")
        sys.exit(1)
    print("check_handoff: the views agree with the design")


if __name__ == "__main__":
    main()
