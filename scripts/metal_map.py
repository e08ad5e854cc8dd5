#!/usr/bin/env python3
"""Map the change's logic onto the spare cells of a routed design.

Reads the synthesized logic (a flat netlist of spare masters, with the ports of
eco/engine_block/metal_logic.sv), the points where its ports meet the design and the routed
DEF. Each gate of the logic takes a spare instance of its own master, and each register bit
a spare flop. Cells are first put where their nets pull them, with the design's pins held,
and then matched to the nearest free spare of their master, the cells with the farthest
spares first, in a few rounds. Nets longer than --repeat um get a spare buffer on the way
(two for twice that). Writes the plan that flow/metal.tcl carries out: one line a cell
(cell, master, spare) and one a net (its pins, and the design's net or pin it starts from).
"""
import argparse
import collections
import math
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
# Kinds that can stand in for a kind, with the pins that take each of its inputs: a spare
# gate with inputs tied together does the work of a smaller one.
SUBSTITUTES = {
    "INVx1_ASAP7_75t_R": [("NAND2x1_ASAP7_75t_R", {"A": ["A", "B"]}), ("NOR2x1_ASAP7_75t_R", {"A": ["A", "B"]})],
    "NAND2x1_ASAP7_75t_R": [("OAI21x1_ASAP7_75t_R", {"A": ["A1", "A2"], "B": ["B"]}),
                            ("OAI22x1_ASAP7_75t_R", {"A": ["A1", "A2"], "B": ["B1", "B2"]})],
    "NOR2x1_ASAP7_75t_R": [("AOI21x1_ASAP7_75t_R", {"A": ["A1", "A2"], "B": ["B"]}),
                           ("AOI22x1_ASAP7_75t_R", {"A": ["A1", "A2"], "B": ["B1", "B2"]}),
                           ("AOI211x1_ASAP7_75t_R", {"A": ["A1", "A2"], "B": ["B", "C"]})],
    "OAI21x1_ASAP7_75t_R": [("OAI22x1_ASAP7_75t_R", {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"]})],
    "AOI21x1_ASAP7_75t_R": [("AOI22x1_ASAP7_75t_R", {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"]}),
                            ("AOI211x1_ASAP7_75t_R", {"A1": ["A1"], "A2": ["A2"], "B": ["B", "C"]})],
}
# A mux of the blocking trees (instances named u_mux) is an inverting AOI22 with its selects
# on A1 and B1; an OAI22 does the same with the selects swapped.
MUX_SUBSTITUTES = {
    "AOI22x1_ASAP7_75t_R": [("OAI22x1_ASAP7_75t_R", {"A1": ["B1"], "A2": ["A2"], "B1": ["A1"], "B2": ["B2"]})],
}
FLOP = "SDFHx1_ASAP7_75t_R"


def read_def(path):
    """Instances of the COMPONENTS section: name -> (master, x, y) in um."""
    instances = {}
    units = 1000.0
    section = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    instances[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return instances


def read_netlist(path):
    """Ports (name -> direction) and cells (name -> (master, {pin: net}))."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]+)\s*\)", body))
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("metal_map: the logic has assigns, which the plan can't carry")
    return ports, cells


def read_points(path):
    points = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            points.append(words)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--logic", required=True, action="append",
                        help="PART=FILE: the synthesized logic of one part, whose ports are nets of the change")
    parser.add_argument("--points", required=True)
    parser.add_argument("--repeat", type=float, default=70.0, help="net length (um) that gets a buffer")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--critical", action="append", default=[], help="a part whose nets weigh more")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    instances = read_def(args.def_path)
    points = read_points(args.points)

    # Parts: each part's nets other than its ports are its own, and its cells take spares
    # inside its box
    ports = {}
    cells = {}
    part_of = {}
    for item in args.logic:
        part, path = item.split("=", 1)
        part_ports, part_cells = read_netlist(path)
        for port, direction in part_ports.items():
            ports.setdefault(port, direction)
        for name, (master, pins) in part_cells.items():
            pins = {pin: net if net in part_ports else f"{part}/{net}" for pin, net in pins.items()}
            cells[f"{part}/{name}"] = (master, pins)
            part_of[f"{part}/{name}"] = part
    boxes = {words[1]: tuple(map(float, words[2:6])) for words in points if words[0] == "part"}
    top_ports = {}
    for words in points:
        if words[0] in ("tap", "net"):
            top_ports[words[1]] = "input"
        elif words[0] == "cut":
            top_ports[words[1]] = "input"
            top_ports[words[2]] = "output"
        elif words[0] == "drive":
            top_ports[words[1]] = "output"
        elif words[0] == "intercept":
            top_ports[words[1]] = "input"
            top_ports[words[2]] = "output"
        elif words[0] == "register":
            width = int(words[3])
            for bit in range(width):
                suffix = f"[{bit}]" if width > 1 else ""
                top_ports[f"{words[1]}{suffix}"] = "input"
                top_ports[f"{words[2]}{suffix}"] = "output"
    # Nets between parts are not ports of the change
    ports = {port: direction for port, direction in ports.items() if port in top_ports}

    spares = collections.defaultdict(list)
    for name, (master, x, y) in instances.items():
        if re.fullmatch(r"spare_\d+_\d+", name):
            spares[master].append((name, x, y))

    def place_of(instance):
        if instance not in instances:
            sys.exit(f"metal_map: no instance {instance} in the design")
        return instances[instance][1:]

    # Ports of the logic: where each one sits, and what it meets in the design
    anchor = {}      # port -> (x, y) of a design pin
    meets = {}       # port -> ("tap", inst, pin) | ("net", name) | ("cut-in"/"cut-out", inst, pin)
    registers = []
    for words in points:
        kind = words[0]
        if kind == "tap":
            anchor[words[1]] = place_of(words[2])
            meets[words[1]] = ("tap", words[2], words[3])
        elif kind == "net":
            meets[words[1]] = ("net", words[2])
        elif kind == "cut":
            anchor[words[1]] = anchor[words[2]] = place_of(words[3])
            meets[words[1]] = ("cut-in", words[3], words[4])
            meets[words[2]] = ("cut-out", words[3], words[4])
        elif kind == "drive":
            anchor[words[1]] = place_of(words[2])
            meets[words[1]] = ("cut-out", words[2], words[3])
        elif kind == "intercept":
            anchor[words[1]] = anchor[words[2]] = place_of(words[3])
            meets[words[1]] = ("tap", words[3], words[4])
            meets[words[2]] = ("intercept", words[3], words[4])
        elif kind == "register":
            registers.append((words[1], words[2], int(words[3]), words[4], words[5] if len(words) > 5 else None))
        elif kind == "part":
            pass
        else:
            sys.exit(f"metal_map: unknown point kind {kind}")
    flops = {}
    register_names = {}
    for q, d, width, part, rtl_name in registers:
        for bit in range(width):
            suffix = f"[{bit}]" if width > 1 else ""
            name = f"{part}/{q}_flop{suffix}"
            if rtl_name:
                register_names[name] = rtl_name.replace("%d", str(bit))
            flops[name] = (FLOP, {"QN": f"{q}{suffix}", "D": f"{d}{suffix}"})
            part_of[name] = part
            meets[f"{q}{suffix}"] = ("flop-q", bit)
            meets[f"{d}{suffix}"] = ("flop-d", bit)
    for port in ports:
        if port not in meets:
            sys.exit(f"metal_map: port {port} meets nothing in the design")

    movable = dict(cells)
    movable.update(flops)

    def inside(name, spare):
        box = boxes.get(part_of.get(name))
        return box is None or (box[0] <= spare[1] <= box[1] and box[2] <= spare[2] <= box[3])

    # A cell may also take a spare of a kind that stands in for its own (SUBSTITUTES).
    def substitutes(name):
        found = list(SUBSTITUTES.get(movable[name][0], []))
        if "u_mux" in name:
            found += MUX_SUBSTITUTES.get(movable[name][0], [])
        return found

    def kinds_of(name):
        return [movable[name][0]] + [kind for kind, _ in substitutes(name)]

    candidates = {name: [spare for kind in kinds_of(name) for spare in spares[kind] if inside(name, spare)]
                  for name in movable}
    master_of = {}
    for kind, items in spares.items():
        for spare in items:
            master_of[spare[0]] = kind
    for name, found in candidates.items():
        if not found:
            sys.exit(f"metal_map: no spare {movable[name][0]} in the box of {part_of.get(name)}")

    # Nets: net -> [(cell, pin)], and the nets with a design anchor
    nets = collections.defaultdict(list)
    for name, (master, pins) in movable.items():
        for pin, net in pins.items():
            nets[net].append((name, pin))

    # A net named after a port with no anchor (rst) is placed at its users
    position = {}
    for name, (master, pins) in movable.items():
        fixed = [anchor[net] for net in pins.values() if net in anchor]
        if fixed:
            position[name] = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    default = (sum(p[0] for p in anchor.values()) / len(anchor), sum(p[1] for p in anchor.values()) / len(anchor))
    for name in movable:
        position.setdefault(name, default)

    def pull(name, placed):
        xs, ys, weight = 0.0, 0.0, 0.0
        for pin, net in movable[name][1].items():
            others = [anchor[net]] if net in anchor else []
            others += [placed[other] for other, _ in nets[net] if other != name]
            if not others:
                continue
            share = 1.0 / len(others)
            for x, y in others:
                xs += x * share
                ys += y * share
                weight += share
        return (xs / weight, ys / weight) if weight else placed[name]

    for _ in range(200):
        position = {name: pull(name, position) for name in movable}

    # Matching to spares, in rounds: the cells whose nearest free spare is farthest go first
    taken = {}
    for _ in range(4):
        free = {master: list(items) for master, items in spares.items()}
        assignment = {}
        # Substitutes go last: a cell first takes its own kind, where one is left in its box.
        order = sorted(movable, key=lambda name: (len(candidates[name]), -min(
            (abs(x - position[name][0]) + abs(y - position[name][1]) for _, x, y in free.get(movable[name][0], [])),
            default=math.inf)))
        # Every cell first tries its own kind, and only then the kinds that stand in for it.
        left = []
        for phase in (0, 1):
            for name in (order if phase == 0 else left):
                master = movable[name][0]
                best = None
                for kind in (kinds_of(name)[:1] if phase == 0 else kinds_of(name)[1:]):
                    choice = [spare for spare in free.get(kind, []) if inside(name, spare)]
                    if choice:
                        best = min(choice, key=lambda s: abs(s[1] - position[name][0]) + abs(s[2] - position[name][1]))
                        free[kind].remove(best)
                        break
                if best is not None:
                    assignment[name] = best
                elif phase == 0:
                    left.append(name)
                else:
                    sys.exit(f"metal_map: no spare {master} left for {name}")
        taken = assignment
        placed = {name: (spare[1], spare[2]) for name, spare in taken.items()}
        position = {name: pull(name, placed) for name in movable}

    # Annealing of the matching: a cell moves to a free spare of its master, or swaps with
    # a cell of its master, where that shortens the nets (and now and then where it doesn't)
    random = __import__("random").Random(args.seed)
    placed = {name: (spare[1], spare[2]) for name, spare in taken.items()}
    cell_nets = collections.defaultdict(set)
    for net, ends in nets.items():
        for cell, _ in ends:
            cell_nets[cell].add(net)

    # Nets of the parts that --critical names weigh three times as much.
    critical = set(args.critical)

    def weight(net):
        return 3.0 if any(part_of.get(cell) in critical for cell, _ in nets[net]) else 1.0

    weights = {net: weight(net) for net in nets}

    def net_cost(net):
        pts = [placed[cell] for cell, _ in nets[net]]
        if net in anchor:
            pts.append(anchor[net])
        if len(pts) < 2:
            return 0.0
        length = (max(p[0] for p in pts) - min(p[0] for p in pts)) + (max(p[1] for p in pts) - min(p[1] for p in pts))
        return weights[net] * (length + (length / args.repeat) ** 2 * args.repeat)

    cost = {net: net_cost(net) for net in nets}
    users = {}
    for name, spare in taken.items():
        users[spare[0]] = name
    by_master = collections.defaultdict(list)
    for name in movable:
        by_master[movable[name][0]].append(name)
    names = sorted(movable)
    temperature = 20.0
    steps = 200000
    for step in range(steps):
        temperature = 20.0 * (1 - step / steps) + 0.05
        name = random.choice(names)
        master = movable[name][0]
        spare = random.choice(candidates[name])
        if spare == taken[name]:
            continue
        other = users.get(spare[0])
        if other and (not inside(other, taken[name]) or master_of[taken[name][0]] not in kinds_of(other)):
            continue
        moved = [name] + ([other] if other else [])
        touched = set().union(*(cell_nets[cell] for cell in moved))
        before = sum(cost[net] for net in touched)
        old = taken[name]
        taken[name] = spare
        placed[name] = (spare[1], spare[2])
        if other:
            taken[other] = old
            placed[other] = (old[1], old[2])
        after = {net: net_cost(net) for net in touched}
        delta = sum(after.values()) - before
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            cost.update(after)
            users[spare[0]] = name
            if other:
                users[old[0]] = other
            else:
                users.pop(old[0], None)
        else:
            taken[name] = old
            placed[name] = (old[1], old[2])
            if other:
                taken[other] = spare
                placed[other] = (spare[1], spare[2])

    # Repeaters: a load farther than --repeat from its driver gets a chain of spare buffers,
    # a buffer every --repeat um, and loads near each other share a chain. A design pin that
    # the change taps drives nothing far itself, so its own paths keep their timing.
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    used = {spare[0] for spare in taken.values()}
    free = {master: [s for s in items if s[0] not in used] for master, items in spares.items()}
    records = []
    for net in sorted(nets):
        ends = list(nets[net])
        drivers = [(cell, pin) for cell, pin in ends if pin in ("Y", "QN")]
        loads = [(cell, pin) for cell, pin in ends if pin not in ("Y", "QN")]
        records.append({"name": net, "meets": meets.get(net), "driver": drivers[0] if drivers else None,
                        "loads": loads})
    repeater_count = 0
    added = []
    for record in list(records):
        meet = record["meets"]
        if record["driver"]:
            source = placed[record["driver"][0]]
        elif meet and meet[0] in ("tap", "cut-in"):
            source = anchor[record["name"]]
        else:
            continue
        targets = [(placed[cell], (cell, pin)) for cell, pin in record["loads"]]
        if meet and meet[0] in ("cut-out", "intercept"):
            targets.append((anchor[record["name"]], ("design", None)))
        far = sorted([t for t in targets if distance(t[0], source) > args.repeat], key=lambda t: -distance(t[0], source))
        while far:
            seed = far[0][0]
            group = [t for t in far if distance(t[0], seed) <= args.repeat / 2]
            far = [t for t in far if t not in group]
            centre = (sum(t[0][0] for t in group) / len(group), sum(t[0][1] for t in group) / len(group))
            hops = int(distance(source, centre) // args.repeat)
            chain = []
            for hop in range(1, hops + 1):
                share = hop / (hops + 1)
                point = (source[0] + (centre[0] - source[0]) * share, source[1] + (centre[1] - source[1]) * share)
                # A spare buffer near the point, else a pair of spare inverters
                picked = []
                near = sorted(free.get(BUFFER, []), key=lambda s: distance((s[1], s[2]), point))
                if near and distance((near[0][1], near[0][2]), point) <= args.repeat / 2:
                    picked = [(BUFFER, near[0])]
                else:
                    pair = sorted(free.get(INVERTER, []), key=lambda s: distance((s[1], s[2]), point))[:2]
                    if len(pair) == 2 and all(distance((s[1], s[2]), point) <= args.repeat / 2 for s in pair):
                        picked = [(INVERTER, pair[0]), (INVERTER, pair[1])]
                for master, spare in picked:
                    free[master].remove(spare)
                    repeater_count += 1
                    name = f"repeater_{repeater_count}"
                    movable[name] = (master, {})
                    taken[name] = spare
                    placed[name] = (spare[1], spare[2])
                    chain.append(name)
            if not chain:
                print(f"metal_map: no buffer on the way for {record['name']}")
                continue
            # The driver's net now reaches the first buffer; each buffer drives the next, the
            # last one the group.
            moved = [t[1] for t in group]
            record["loads"] = [load for load in record["loads"] if load not in moved] + [(chain[0], "A")]
            previous = chain[0]
            for index, name in enumerate(chain[1:]):
                added.append({"name": f"{record['name']}_hop{len(added)}", "meets": None,
                              "driver": (previous, "Y"), "loads": [(name, "A")]})
                previous = name
            last = {"name": f"{record['name']}_hop{len(added)}", "meets": None, "driver": (previous, "Y"),
                    "loads": [load for load in moved if load[0] != "design"]}
            if ("design", None) in moved:
                last["meets"] = meet
                record["meets"] = None
            added.append(last)
    records += added

    lines = [f"# generated by scripts/metal_map.py from {' '.join(args.logic)}, {args.points} and {args.def_path}"]
    for name in sorted(movable):
        lines.append(f"cell {name} {master_of[taken[name][0]]} {taken[name][0]}")
    for name in sorted(register_names):
        lines.append(f"register {taken[name][0]} {register_names[name]}")

    def pins_of(cell, pin):
        spare_kind = master_of[taken[cell][0]]
        for kind, pins in (substitutes(cell) if cell in cells else []):
            if kind == spare_kind:
                return [f"{taken[cell][0]}/{each}" for each in pins.get(pin, [pin])]
        return [f"{taken[cell][0]}/{pin}"]

    lengths = []
    for record in records:
        ends = ([record["driver"]] if record["driver"] else []) + record["loads"]
        text = " ".join(end for cell, pin in ends for end in pins_of(cell, pin))
        meet = record["meets"]
        if meet is None or meet[0] in ("flop-q", "flop-d"):
            lines.append(f"net {record['name']} new {text}")
        elif meet[0] == "tap":
            lines.append(f"net {record['name']} tap {meet[1]} {meet[2]} {text}")
        elif meet[0] == "net":
            lines.append(f"net {record['name']} named {meet[1]} {text}")
        elif meet[0] == "cut-in":
            lines.append(f"net {record['name']} cutin {meet[1]} {meet[2]} {text}")
        elif meet[0] == "cut-out":
            lines.append(f"net {record['name']} cutout {meet[1]} {meet[2]} {text}")
        elif meet[0] == "intercept":
            lines.append(f"net {record['name']} intercept {meet[1]} {meet[2]} {text}")
        pts = [placed[cell] for cell, _ in ends]
        if meet and meet[0] in ("tap", "cut-in", "cut-out", "intercept"):
            pts.append(anchor[record["name"]] if record["name"] in anchor else anchor[[n for n in anchor if meets.get(n) == meet][0]])
        if len(pts) > 1:
            lengths.append(((max(p[0] for p in pts) - min(p[0] for p in pts)) + (max(p[1] for p in pts) - min(p[1] for p in pts)), record["name"]))
    open(args.output, "w").write("\n".join(lines) + "\n")

    # Report: spares taken by kind, the longest nets
    counts = collections.Counter(master_of[taken[name][0]] for name in movable)
    print("metal_map: spares taken " + ", ".join(f"{count} {kind.split('_')[0]}" for kind, count in sorted(counts.items())))
    substituted = sum(1 for name in movable if master_of[taken[name][0]] != movable[name][0])
    print(f"metal_map: {substituted} cells on a spare of a kind that stands in for theirs")
    print(f"metal_map: {repeater_count} of them buffers on long nets")
    lengths.sort(reverse=True)
    for length, net in lengths[:8]:
        print(f"metal_map: net {net} spans {length:.1f} um")
    print(f"metal_map: {sum(l for l, _ in lengths):.0f} um of net length in all")


if __name__ == "__main__":
    main()
