#!/usr/bin/env python3
"""Hold a placed or routed DEF and the layout settings to the floorplan and scan targets."""
import argparse
import collections
import math
import pathlib
import re
import sys
import types

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = {"A": "Y", "D": "Q"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_library(lef_files):
    """Sizes and classes of the masters, layers of the vias and the routing layers."""
    library = types.SimpleNamespace(sizes={}, kinds={}, physical=set(), vias={}, metals=set())
    for path in lef_files:
        block = master = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = words[1]
                block = ("MACRO", master)
            elif block is None and words[0] in ("VIA", "LAYER") and len(words) >= 2 and ";" not in words:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    library.vias[words[1]] = set()
            elif block and words[0] == "END" and len(words) >= 2 and words[1] == block[1]:
                block = None
            elif block and block[0] == "VIA" and words[0] == "LAYER" and len(words) >= 2:
                library.vias[block[1]].add(words[1])
            elif block and block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                library.metals.add(block[1])
            elif master and len(words) >= 4 and words[0] == "SIZE":
                library.sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                library.kinds[master] = words[1]
                # Fillers, decaps and taps
                if words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                    library.physical.add(master)
    return library


class Def:
    def __init__(self, path, library):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            x, y = int(x) / self.units, int(y) / self.units
            self.rows.append((x, y, x + int(count) * int(step) / self.units))
        self.components = {}
        for record in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)
            else:
                words = record.split()
                self.components[words[1]] = (words[2], None, None, None)
        self.pins = {}
        for record in self.section(text, "PINS"):
            name = record.split()[1]
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            if placed and "+ SPECIAL" not in record:
                self.pins[name] = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units)
        self.blockages = []
        for record in self.section(text, "BLOCKAGES"):
            layer = re.search(r"LAYER (\S+)", record)
            box = [int(v) / self.units for v in re.findall(r"-?\d+", record.split("RECT", 1)[1])[:4]]
            self.blockages.append(("placement" if "PLACEMENT" in record else layer.group(1), box))
        self.nets = {}
        self.net_of = {}
        for record in self.section(text, "NETS"):
            name = record.split()[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+", 1)[0])
            self.nets[name] = pins
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name
        self.vias = {}
        for record in self.section(text, "VIAS"):
            words = record.split()
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(words[index + 1])
            self.vias[words[1]] = layers
        self.routing = []
        self.unread = collections.Counter()
        for section in ("SPECIALNETS", "NETS"):
            for record in self.section(text, section):
                name = record.split(None, 2)[1]
                shapes, unread = wiring(record.split(), section == "SPECIALNETS", self.vias, library)
                self.unread.update(unread)
                for layer, box in shapes:
                    self.routing.append((section, name, layer, [v / self.units for v in box]))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [r.strip() for r in match.group(1).split(";") if r.strip().startswith("-")]


def wiring(words, special, def_vias, library):
    """Shapes of one net's routing as (layer, box) in DEF units, and what could not be read."""
    shapes, unread = [], []
    layer, half, last, virtual, after_via = None, 0, None, False, False
    count = len(words)
    index = 0

    # A wire counts as its centre line, widened by half the width that a special net gives.
    def begin(position):
        nonlocal layer, half, last, virtual
        layer, half, last, virtual = words[position], 0, None, False
        position += 1
        if special and position < count and words[position].lstrip("-").isdigit():
            half = int(words[position]) / 2
            position += 1
        return position

    while index < count:
        word = words[index]
        via = after_via
        after_via = False
        if word == "+":
            key = words[index + 1] if index + 1 < count else ""
            if key in ROUTE_STARTS:
                index = begin(index + (3 if key == "SHIELD" else 2))
            elif key in ("SHAPE", "STYLE", "MASK") and layer:
                index += 3
            elif key in ("RECT", "POLYGON") and index + 2 < count:
                stop = next((i for i in range(index + 3, count) if words[i] in ("+", "NEW")), count)
                numbers = [int(w) for w in words[index + 3:stop] if w.lstrip("-").isdigit()]
                if len(numbers) < 4:
                    unread.append(key)
                else:
                    shapes.append((words[index + 2], (min(numbers[0::2]), min(numbers[1::2]),
                                                      max(numbers[0::2]), max(numbers[1::2]))))
                layer = None
                index = stop
            else:
                layer = None
                index += 2
        elif layer is None:
            index += 1
        elif word == "NEW":
            index = begin(index + 1)
        elif word == "(":
            x, y = words[index + 1:index + 3]
            if last is None and "*" in (x, y):
                unread.append("( * )")
                return shapes, unread
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and not virtual:
                shapes.append((layer, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                       max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
            last, virtual = point, False
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT" and last is not None:
            dx1, dy1, dx2, dy2 = (int(w) for w in words[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER" or (via and word in ORIENTATIONS):
            index += 1
        else:
            # A via is a point on each of its layers, and a regular net's wire goes on
            # from it on the via's other metal.
            layers = def_vias.get(word, library.vias.get(word))
            if layers is None or last is None:
                unread.append(word)
            else:
                for via_layer in layers:
                    shapes.append((via_layer, (last[0], last[1], last[0], last[1])))
                others = [name for name in layers if name in library.metals and name != layer]
                if len(others) == 1:
                    layer = others[0]
                after_via = True
            index += 1
    return shapes, unread


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def trace_chain(design, kinds, start_net, end_pin):
    """Follow a chain from a scan input net to the scan output, through buffers and latches."""
    flops = []
    net = start_net
    seen = set()
    while net not in seen:
        seen.add(net)
        if ("PIN", end_pin) in design.nets.get(net, []):
            return flops, True
        frontier, following = [net], None
        visited = set()
        while frontier and following is None:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if ("PIN", end_pin) in design.nets.get(current, []):
                return flops, True
            for inst, pin in design.nets.get(current, []):
                master = design.components.get(inst, ("",))[0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    following = inst
                    break
                if pin in PASS_THROUGH and master.startswith(("BUF", "INV", "CKINV", "HB", "DLL")):
                    output = design.net_of.get((inst, PASS_THROUGH[pin]))
                    if output:
                        frontier.append(output)
        if following is None:
            return flops, False
        flops.append(following)
        net = design.net_of.get((following, "QN"))
        if net is None:
            return flops, False
    return flops, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed design")
    parser.add_argument("--start", help="DEF of the first floorplan, for the starting utilization")
    parser.add_argument("--frozen", help="DEF of the frozen layout, whose die, macros, rows, blockages and pins must stay")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    library = read_library(args.lef)
    sizes, kinds = library.sizes, library.kinds
    design = Def(args.def_file, library)
    faults = []
    units = design.units

    def fault(text):
        faults.append(text)
        print("FAIL  " + text)

    def good(text):
        print("ok    " + text)

    margin = float(settings["core_margin"])
    die = design.die
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["macro_halo"])
    keepout = float(settings["keepout_size"])
    keepout_box = [core[2] - keepout, core[3] - keepout, core[2], core[3]]

    # Aspect ratio of the die, which the SoC places
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_height / die_width
    if abs(aspect - float(settings["aspect_ratio"])) > 0.001:
        fault(f"die aspect ratio {aspect:.4f}, planned {settings['aspect_ratio']}")
    else:
        good(f"die {die_width:.3f} x {die_height:.3f} um, aspect ratio {aspect:.4f}")

    # Frozen outline
    if "frozen_die_width" in settings:
        frozen = (float(settings["frozen_die_width"]), float(settings["frozen_die_height"]))
        if max(abs(a - b) for a, b in zip((die_width, die_height), frozen)) > 1e-3:
            fault(f"die {die_width:.3f} x {die_height:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
        else:
            good(f"die on the frozen outline, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # Macros: orientation and grid
    macro_area = halo_area = 0.0
    macros = 0
    for name, (master, x, y, orient) in design.components.items():
        if kinds.get(master) != "BLOCK":
            continue
        macros += 1
        width, height = sizes[master]
        macro_area += width * height
        halo_area += (width + 2 * halo) * (height + 2 * halo) - width * height
        turned = ORIENTATIONS.get(orient, orient)
        if turned not in settings["allowed_orientations"].split():
            fault(f"macro {name} is in {turned}")
        if x is None or x % (units // 1000) or y % (units // 1000):
            fault(f"macro {name} is unplaced or off the manufacturing grid")
    good(f"{macros} macros checked for orientation and grid")

    # Utilization of the area left by macros, halos and keep-out
    free_area = core_area - macro_area - halo_area - keepout * keepout

    def cell_area(components):
        return sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values()
                   if kinds.get(m) != "BLOCK" and not m.startswith("TAPCELL") and m not in library.physical)

    placed_share = cell_area(design.components) / free_area
    good(f"placed cells fill {100 * placed_share:.1f}% of the free area")
    if args.start:
        start_share = cell_area(Def(args.start, library).components) / free_area
        target = float(settings["utilization"])
        if abs(start_share - target) > 0.02:
            fault(f"starting utilization {100 * start_share:.1f}%, target {100 * target:.0f}%")
        else:
            good(f"starting utilization {100 * start_share:.1f}% of the free area")

    # Keep-out: no cells, no rows, blockages on M1 to M4 and for placement
    inside = []
    for name, (master, x, y, orient) in design.components.items():
        if x is None or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = [x / units, y / units, x / units + width, y / units + height]
        if overlaps(box, keepout_box):
            inside.append(name)
    if inside:
        fault(f"{len(inside)} instances in the keep-out, such as {inside[0]}")
    rows = [r for r in design.rows if overlaps([r[0], r[1], r[2], r[1] + float(settings["row_height"])], keepout_box)]
    if rows:
        fault(f"{len(rows)} rows reach into the keep-out")
    blocked = {kind for kind, box in design.blockages
               if box[0] <= keepout_box[0] + 1e-3 and box[1] <= keepout_box[1] + 1e-3
               and box[2] >= keepout_box[2] - 1e-3 and box[3] >= keepout_box[3] - 1e-3}
    for kind in ["placement"] + settings["keepout_blocked_layers"].split():
        if kind not in blocked:
            fault(f"keep-out has no {kind} blockage")
    low_layers = set(settings["keepout_blocked_layers"].split())
    wired = {}
    for section, net, layer, box in design.routing:
        if layer in low_layers and overlaps([box[0], box[1], box[2] + 1e-3, box[3] + 1e-3], keepout_box):
            wired.setdefault(net, layer)
    if wired:
        net, layer = next(iter(wired.items()))
        fault(f"{len(wired)} nets have wiring on {'/'.join(sorted(low_layers))} in the keep-out, such as {net} on {layer}")
    if not inside and not rows:
        good(f"keep-out {keepout_box} holds no cells or rows")
    if design.routing and not wired:
        good(f"no wiring on {'/'.join(sorted(low_layers))} in the keep-out, of {len(design.routing)} shapes")

    # Pin sides
    sides = collections.Counter()
    for name, (x, y) in design.pins.items():
        edge = min((abs(y - die[3]), "north"), (abs(y - die[1]), "south"),
                   (abs(x - die[0]), "west"), (abs(x - die[2]), "east"))[1]
        if name.startswith("eng_"):
            wanted = "north"
            if x > keepout_box[0]:
                fault(f"pin {name} lies in the keep-out's span")
        elif name.startswith(("axi_", "hinv_")):
            wanted = "south"
        else:
            wanted = "west"
        if edge != wanted:
            fault(f"pin {name} is on the {edge} edge, planned {wanted}")
        sides[edge] += 1
    good("pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # Scan chains
    chains = int(settings["scan_chains"])
    lengths = []
    for chain in range(chains):
        start = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, complete = trace_chain(design, kinds, start, f"scan_out[{chain}]") if start else ([], False)
        if not complete:
            fault(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] ({len(flops)} flops traced)")
        lengths.append(len(flops))
    scan_flops = sum(1 for m, *_ in design.components.values() if SCAN_FLOP.match(m))
    if sum(lengths) != scan_flops:
        fault(f"chains hold {sum(lengths)} of {scan_flops} scan flops")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > float(settings["scan_balance"]):
            fault(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
        else:
            good(f"{chains} chains of {min(lengths)} to {max(lengths)} flops, within {100 * spread:.2f}%")

    # Routing layers
    top = settings["top_signal_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if int(highest[1:]) > int(top[1:]) or int(top[1:]) > 7:
            fault(f"{key} {settings[key]} reach above M7")
    if design.unread:
        item, _ = design.unread.most_common(1)[0]
        fault(f"{sum(design.unread.values())} routing items could not be read, such as {item}")
    signal_high = sorted({net for section, net, layer, box in design.routing
                          if section == "NETS" and layer in ("M8", "M9")})
    if signal_high:
        fault(f"{len(signal_high)} signal nets wired on M8 or M9, such as {signal_high[0]}")
    else:
        good(f"signals on M1 to {top}")

    # Against the frozen layout
    if args.frozen:
        frozen = Def(args.frozen, library)
        if frozen.die != design.die:
            fault(f"die {design.die} differs from the frozen {frozen.die}")
        frozen_macros = {name: record for name, record in frozen.components.items() if kinds.get(record[0]) == "BLOCK"}
        macros = {name: record for name, record in design.components.items() if kinds.get(record[0]) == "BLOCK"}
        changed = sorted(name for name in frozen_macros.keys() | macros.keys()
                         if frozen_macros.get(name) != macros.get(name))
        for name in changed:
            fault(f"macro {name} is {macros.get(name)}, frozen {frozen_macros.get(name)}")
        if sorted(frozen.rows) != sorted(design.rows):
            fault(f"{len(set(frozen.rows) ^ set(design.rows))} rows differ from the frozen layout")
        if sorted(map(str, frozen.blockages)) != sorted(map(str, design.blockages)):
            fault(f"blockages differ from the frozen layout ({len(design.blockages)} against {len(frozen.blockages)})")
        moved = sorted(name for name in frozen.pins.keys() | design.pins.keys() if frozen.pins.get(name) != design.pins.get(name))
        if moved:
            fault(f"{len(moved)} pins differ from the frozen layout, such as {moved[0]}")
        if (not changed and sorted(frozen.rows) == sorted(design.rows) and not moved
                and sorted(map(str, frozen.blockages)) == sorted(map(str, design.blockages))):
            good(f"die, {len(macros)} macros, {len(design.rows)} rows, {len(design.blockages)} blockages and "
                 f"{len(design.pins)} pins as frozen")

    print(f"{len(faults)} failed" if faults else "floorplan and scan targets met")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
