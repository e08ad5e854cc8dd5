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


# Geometry
# Rectangles are compared in nm, the step of both files, so that edges meet exactly.

def nm(box):
    return tuple(round(v * 1000) for v in box)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def holes(area, rectangles):
    """The parts of the area that no rectangle covers, as rectangles merged along x."""
    x1, y1, x2, y2 = area
    near = sorted((r for r in rectangles if overlap(r, area)), key=lambda r: r[0])
    xs = sorted({x1, x2} | {v for r in near for v in (r[0], r[2]) if x1 < v < x2})
    found, runs, active, position = [], {}, [], 0
    for left, right in zip(xs, xs[1:]):
        while position < len(near) and near[position][0] <= left:
            active.append(near[position])
            position += 1
        active = [r for r in active if r[2] > left]
        gaps, y = [], y1
        for bottom, top in sorted((r[1], r[3]) for r in active if r[2] >= right):
            if bottom > y:
                gaps.append((y, min(bottom, y2)))
            y = max(y, top)
            if y >= y2:
                break
        if y < y2:
            gaps.append((y, y2))
        following = {gap: runs.pop(gap, left) for gap in gaps}
        found += [(start, gap[0], left, gap[1]) for gap, start in runs.items()]
        runs = following
    found += [(start, gap[0], x2, gap[1]) for gap, start in runs.items()]
    return sorted(found, key=lambda h: (h[1], h[0]))


def microns(box):
    return " ".join(f"{v / 1000:.3f}" for v in box)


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


SPECIAL_ROUTE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER) |NEW )(\S+) (\d+)(?: \+ SHAPE \S+)?"
                           r"((?: \( [-\d*]+ [-\d*]+ \))+)(?: \S+)?(?: ;)?")


def special_wires(text, units):
    """The special nets' path segments as (net, layer, box in um)."""
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        return []
    wires, net = [], None
    for line in match.group(1).splitlines():
        line = line.strip()
        route = SPECIAL_ROUTE.fullmatch(line)
        if line.startswith("- "):
            net = line.split()[1]
        elif route:
            layer, width = route.group(1), int(route.group(2))
            points, previous = [], (None, None)
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", route.group(3)):
                previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                points.append(previous)
            # Special wiring ends flush with its end points.
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax != bx and ay != by:
                    sys.exit(f"check_handoff: unread special wire of {net}, not straight: {line}")
                grow_x = width / 2 if ax == bx else 0
                grow_y = width / 2 if ay == by else 0
                box = (min(ax, bx) - grow_x, min(ay, by) - grow_y, max(ax, bx) + grow_x, max(ay, by) + grow_y)
                wires.append((net, layer, tuple(v / units for v in box)))
        elif not (line in (";", "") or line.startswith("+ USE ")):
            sys.exit(f"check_handoff: unread line in the DEF's special nets: {line}")
    return wires


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    for record in def_section(text, "PINS"):
        name = record.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        use = re.search(r"\+ USE (\S+)", record)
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
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    blockages = []
    for record in def_section(text, "BLOCKAGES"):
        layer = re.search(r"LAYER (\S+)", record)
        if layer and "PLACEMENT" not in record:
            box = [int(v) / units for v in re.findall(r"-?\d+", record.split("RECT", 1)[1])[:4]]
            blockages.append((layer.group(1), tuple(box)))
    return die, pins, blockages, special_wires(text, units)


# LEF

def lef_tokens(path):
    """Words, quoted strings and semicolons of a LEF file, with their line numbers, comments left out."""
    text = pathlib.Path(path).read_text()
    tokens, line, last = [], 1, 0
    for match in re.finditer(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text):
        line += text.count("\n", last, match.start())
        last = match.start()
        if not match.group().startswith("#"):
            tokens.append((match.group(), line))
    return tokens


def read_technology(path):
    """Type, plain spacings and parallel run length spacing table of every layer."""
    tokens = lef_tokens(path)
    words = [t[0] for t in tokens]
    layers = {}

    def unread(index, what):
        sys.exit(f"check_handoff: unread {what} at line {tokens[index][1]} of {path}: {' '.join(words[index:index + 6])}")

    def block_end(index, name):
        for end in range(index, len(words) - 1):
            if words[end] == "END" and words[end + 1] == name:
                return end + 2
        unread(index, f"block {name} without an END")

    def statement_end(index):
        return words.index(";", index) + 1 if ";" in words[index:] else unread(index, "statement")

    index = 0
    while index < len(words):
        word = words[index]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                    "MANUFACTURINGGRID", "NOWIREEXTENSIONATPIN", "FIXEDMASK"):
            index = statement_end(index)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = block_end(index, word)
        elif word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            index = block_end(index + 2, words[index + 1])
        elif word == "END" and words[index + 1:index + 2] == ["LIBRARY"]:
            break
        elif word == "LAYER":
            name = words[index + 1]
            layer = layers.setdefault(name, {"type": None, "spacing": [], "table": None})
            index += 2
            while words[index:index + 2] != ["END", name]:
                end = statement_end(index)
                statement = words[index:end - 1]
                if statement[0] == "TYPE":
                    layer["type"] = statement[1]
                elif statement[0] == "SPACING" and re.fullmatch(r"[\d.]+", statement[1]):
                    layer["spacing"].append(float(statement[1]))
                elif statement[0] == "SPACINGTABLE":
                    if statement[1] != "PARALLELRUNLENGTH" or "WIDTH" not in statement:
                        unread(index, f"spacing table of {name}")
                    first = statement.index("WIDTH")
                    lengths = [float(v) for v in statement[2:first]]
                    rows = " ".join(statement[first:]).split("WIDTH")[1:]
                    table = [[float(v) for v in row.split()] for row in rows]
                    if any(len(row) != len(lengths) + 1 for row in table):
                        unread(index, f"spacing table of {name}")
                    layer["table"] = (lengths, table)
                index = end
            index += 2
        else:
            unread(index, "statement")
    if not layers:
        sys.exit(f"check_handoff: {path} has no layers")
    return layers


def clearance(layer, length):
    """The spacing of a wide obstruction to a shape of this run length: the widest row of the table."""
    values = list(layer["spacing"])
    if layer["table"]:
        lengths, rows = layer["table"]
        column = max(i for i, value in enumerate(lengths) if value <= length or i == 0)
        values.append(rows[-1][1 + column])
    if not values:
        sys.exit("check_handoff: a pin's layer has no spacing in the technology LEF")
    return max(values)


def read_lef(path, top):
    """Size, origin, pins and obstructions of the macro. Any line outside this small grammar stops the check."""
    size = origin = None
    pins, obstructions, layers = {}, {}, set()
    context, pin, layer = "library", None, None
    number_pattern = r"-?\d+(?:\.\d+)?"
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        form = " ".join("N" if re.fullmatch(number_pattern, w) else w for w in words)
        key = (context, words[0])
        if key in (("library", "VERSION"), ("library", "BUSBITCHARS"), ("library", "DIVIDERCHAR")):
            pass
        elif key == ("library", "UNITS") and len(words) == 1:
            context = "units"
        elif key == ("units", "DATABASE") and form == "DATABASE MICRONS N ;":
            pass
        elif key == ("units", "END") and words[1:] == ["UNITS"]:
            context = "library"
        elif key == ("library", "MACRO") and len(words) == 2:
            if words[1] != top:
                sys.exit(f"check_handoff: LEF line {number} opens macro {words[1]}, and only {top} is expected")
            context = "macro"
        elif key == ("library", "END") and words[1:] == ["LIBRARY"]:
            context = "done"
        elif key in (("macro", "FOREIGN"), ("macro", "CLASS"), ("macro", "SYMMETRY")):
            pass
        elif key == ("macro", "SIZE") and form == "SIZE N BY N ;":
            size = (float(words[1]), float(words[3]))
        elif key == ("macro", "ORIGIN") and form == "ORIGIN N N ;":
            origin = (float(words[1]), float(words[2]))
        elif key == ("macro", "PIN") and len(words) == 2:
            context, pin, layer = "pin", words[1], None
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif key == ("macro", "OBS") and len(words) == 1:
            context, layer = "obs", None
        elif key == ("macro", "END") and words[1:] == [top]:
            context = "library"
        elif key in (("pin", "DIRECTION"), ("pin", "USE")) and len(words) == 3:
            pins[pin][words[0].lower()] = words[1]
        elif key == ("pin", "SHAPE") and len(words) == 3:
            pass
        elif key == ("pin", "PORT") and len(words) == 1:
            context = "port"
        elif key == ("pin", "END") and words[1:] == [pin]:
            context, pin = "macro", None
        elif context in ("port", "obs") and words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
            layers.add(layer)
        elif context in ("port", "obs") and form == "RECT N N N N ;" and layer:
            numbers = [float(w) for w in words[1:5]]
            box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if context == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                pins[pin]["shapes"].append((layer, box))
        elif context in ("port", "obs") and words == ["END"]:
            context = "pin" if context == "port" else "macro"
        else:
            sys.exit(f"check_handoff: unread LEF line {number}: {line.strip()}")
    if size is None:
        sys.exit(f"check_handoff: the LEF has no MACRO {top} with a SIZE")
    if context != "done":
        sys.exit(f"check_handoff: the LEF ends inside {context}, without END LIBRARY")
    return size, origin or (0.0, 0.0), pins, obstructions, layers


def opening(box, reach, die):
    """The pin grown by its clearance and carried on to the nearest die edge, inside the die."""
    x1, y1, x2, y2 = box
    gaps = [x1 - die[0], y1 - die[1], die[2] - x2, die[3] - y2]
    grown = [x1 - reach, y1 - reach, x2 + reach, y2 + reach]
    edge = gaps.index(min(gaps))
    grown[edge] = die[edge]
    return (max(grown[0], die[0]), max(grown[1], die[1]), min(grown[2], die[2]), min(grown[3], die[3]))


def check_abstract(args, fault):
    die, def_pins, blockages, wires = read_def(args.def_file)
    size, origin, lef_pins, obstructions, lef_layers = read_lef(args.lef, args.top)
    technology = read_technology(args.tech_lef)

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
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        for field in ("direction", "use"):
            if def_pin[field] and lef_pin[field] != def_pin[field]:
                fault(f"pin {name} has {field} {lef_pin[field]} in the LEF and {def_pin[field]} in the DEF")
        for layer, box in def_pin["shapes"]:
            shapes += 1
            offsets = [max(abs(a - b) for a, b in zip(box, other)) for other_layer, other in lef_pin["shapes"] if other_layer == layer]
            if not offsets:
                fault(f"pin {name} has no shape on {layer} in the LEF")
                continue
            offset = min(offsets)
            worst = max(worst, offset)
            if offset > PIN_TOLERANCE_UM:
                fault(f"pin {name} on {layer} is {offset:.3f} um from its DEF place "
                      f"({box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f})")
        if len(lef_pin["shapes"]) != len(def_pin["shapes"]):
            fault(f"pin {name} has {len(lef_pin['shapes'])} shapes in the LEF and {len(def_pin['shapes'])} in the DEF")
    if shapes:
        print(f"      {len(def_pins)} pins, {shapes} shapes compared, largest offset {worst * 1000:.1f} nm "
              f"(tolerance {PIN_TOLERANCE_UM * 1000:.0f} nm)")
    else:
        fault("no pin shapes compared")

    # Layers of the technology
    allowed = {name for name, layer in technology.items() if layer["type"] in ("ROUTING", "CUT")}
    strangers = sorted(lef_layers - allowed)
    for name in strangers:
        kind = technology[name]["type"] if name in technology else "unknown"
        fault(f"layer {name} ({kind}) is in the LEF, and only the technology's routing and cut layers may be")
    if not strangers:
        print(f"ok    the LEF uses only routing and cut layers: {', '.join(sorted(lef_layers))}")

    # Signal layers, obstructed whole but for the pins
    routing = [name for name, layer in technology.items() if layer["type"] == "ROUTING"]
    if args.top_signal_layer not in routing or args.supply_layer not in routing:
        sys.exit(f"check_handoff: {args.top_signal_layer} or {args.supply_layer} is not a routing layer of {args.tech_lef}")
    signal_layers = routing[:routing.index(args.top_signal_layer) + 1]
    die_nm = nm(die)
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for layer in signal_layers:
        pins = [(name, nm(box)) for name, pin in signal_pins.items() for shape_layer, box in pin["shapes"]
                if shape_layer == layer]
        blocked = [nm(box) for box in obstructions.get(layer, [])]
        reaches, allowed_area = set(), []
        for name, box in pins:
            reach = round(clearance(technology[layer], max(box[2] - box[0], box[3] - box[1]) / 1000) * 1000)
            reaches.add(reach)
            grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
            allowed_area += [box, opening(box, reach, die_nm)]
            for obstruction in blocked:
                if overlap(obstruction, box):
                    fault(f"obstruction {microns(obstruction)} on {layer} overlaps pin {name}")
                elif overlap(obstruction, grown):
                    fault(f"obstruction {microns(obstruction)} on {layer} is within {reach / 1000:.3f} um of pin {name}")
        open_parts = holes(die_nm, blocked + allowed_area)
        for hole in open_parts[:5]:
            fault(f"{layer} is open at {microns(hole)}, with no obstruction, signal pin or pin opening over it")
        if len(open_parts) > 5:
            fault(f"{layer} has {len(open_parts) - 5} more open places")
        if not open_parts:
            spacing = ", ".join(f"{r / 1000:.3f}" for r in sorted(reaches))
            print(f"ok    {layer} obstructed over the die in {len(blocked)} rectangle{'s' if len(blocked) != 1 else ''}"
                  + (f", open only at {len(pins)} signal pins, {spacing} um around each and on to the die edge" if pins else ""))

    # Supply pins and straps
    supply = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supply:
        fault("the LEF has no supply pins")
    for name, pin in sorted(supply.items()):
        for layer in sorted({shape_layer for shape_layer, _ in pin["shapes"]} - {args.supply_layer}):
            fault(f"supply pin {name} has shapes on {layer}, and supply pins belong on {args.supply_layer} only")
    upper = set(routing[routing.index(args.top_signal_layer) + 1:])
    straps = [(net, layer, box) for net, layer, box in wires if layer in upper]
    if not straps:
        fault(f"the DEF has no special wiring above {args.top_signal_layer}, so the straps can't be checked")
    covering = {}
    for pin in supply.values():
        for layer, box in pin["shapes"]:
            covering.setdefault(layer, []).append(nm(box))
    for layer, boxes in obstructions.items():
        covering.setdefault(layer, []).extend(nm(box) for box in boxes)
    missed = 0
    for net, layer, box in straps:
        if holes(nm(box), covering.get(layer, [])):
            missed += 1
            fault(f"{layer} strap of {net} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} is not obstructed in the LEF")
    if straps and not missed:
        counts = ", ".join(f"{sum(1 for s in straps if s[1] == layer)} on {layer}" for layer in sorted(upper)
                           if any(s[1] == layer for s in straps))
        print(f"ok    straps above {args.top_signal_layer} ({counts}) lie under the LEF's obstructions or supply pins")

    # Keep-out blockages
    if not blockages:
        fault("the DEF has no routing blockages, so the keep-out can't be checked")
    for layer, box in blockages:
        if holes(nm(box), [nm(r) for r in obstructions.get(layer, [])]):
            fault(f"{layer} blockage {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} is not obstructed in the LEF")
        else:
            print(f"ok    {layer} blockage {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} is obstructed in the LEF")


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


def pin_point(point, attributes, table):
    """The point at which a pin's table is read. A timer counts an output pin's own capacitance
    into the load it drives, as the model's index does, so the SDC's load alone would read
    the table short by that much."""
    if attributes.get("direction") != "output" or table not in ("cell_rise", "cell_fall"):
        return point
    edge = table.split("_")[1]
    capacitance = attributes.get(f"{edge}_capacitance", attributes.get("capacitance", "0"))
    try:
        capacitance = float(capacitance)
    except ValueError:
        sys.exit(f"check_handoff: unread capacitance '{capacitance}' on an output pin")
    return dict(point, total_output_net_capacitance=point["total_output_net_capacitance"] + capacitance)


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
            tables = [lookup(t, templates, pin_point(point, attributes, t[0]), where) for t in timing[3]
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
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for its layers and spacing")
    parser.add_argument("--top-signal-layer", required=True, help="signals are routed up to this layer")
    parser.add_argument("--supply-layer", required=True, help="the layer of the supply pins")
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
