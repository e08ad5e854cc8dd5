#!/usr/bin/env python3
"""Count what an ECO swapped, resized, added, removed and moved, from the frozen and the ECO DEF."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^(?P<stem>.+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<tail>[A-Za-z]*)_ASAP7_75t_(?P<flavour>SL|L|R)$")
PHYSICAL = ("FILLER", "DECAP")
CLOCK_BUFFERS = ("clkbuf_", "macro_clock_buffer_")
PURPOSES = [
    ("eco_split_", "second cell of a split"),
    ("hold", "hold buffer"),
    ("rebuffer", "setup buffer"),
    ("split", "setup buffer"),
    ("wire", "wire-length buffer"),
    ("max_cap", "capacitance buffer"),
    ("slew", "slew buffer"),
    ("input", "port buffer"),
    ("output", "port buffer"),
]


def read_def(path):
    """Components as name -> (master, x, y, orient), and the loads of each split net."""
    components, nets = {}, collections.defaultdict(list)
    section, record = None, ""
    with open(path) as channel:
        for line in channel:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            record += line
            if ";" not in line:
                continue
            words = record.split()
            record = ""
            if not words or words[0] != "-":
                raise ValueError(f"{path}: unreadable {section} record '{' '.join(words[:6])}'")
            if section == "COMPONENTS":
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                components[words[1]] = (words[2], *(placed.groups() if placed else (None, None, None)))
            elif words[1].startswith("eco_split_"):
                head = " ".join(words).split("+", 1)[0]
                nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not components:
        raise ValueError(f"{path} has no COMPONENTS section")
    return components, nets


def stem(master):
    match = CELL.match(master)
    return (match.group("stem"), match.group("flavour")) if match else (master, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--withdrawn", required=True, help="withdrawn.txt of the kit update")
    args = parser.parse_args()

    withdrawn = {}
    for line in open(args.withdrawn):
        words = line.split()
        if len(words) != 2:
            print(f"FAIL  unreadable line in {args.withdrawn}: '{line.strip()}'")
            return 1
        withdrawn[words[0]] = words[1]
    try:
        frozen, _ = read_def(args.frozen)
        eco, split_nets = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    def logic(components):
        return {name: record for name, record in components.items() if not record[0].startswith(PHYSICAL)}

    frozen, eco = logic(frozen), logic(eco)
    faults = []

    # Inner cells of each split, found through the split nets
    inner = collections.defaultdict(list)
    for net, pins in split_nets.items():
        drivers = [inst for inst, pin in pins if inst.startswith("eco_split_") and pin == "Y"]
        loads = [inst for inst, pin in pins if (inst, pin) not in [(d, "Y") for d in drivers]]
        if len(drivers) == 1 and len(loads) == 1:
            inner[loads[0]].append(drivers[0])

    def tree(name):
        names = [stem(eco[name][0])[0] + re.search(r"x[0-9p]+", eco[name][0]).group()]
        for child in inner.get(name, []):
            names += tree(child)
        return names

    swapped, resized, added, moved = collections.Counter(), collections.Counter(), collections.Counter(), collections.Counter()
    by_reason = collections.Counter()
    missing = []
    for name, (master, x, y, orient) in frozen.items():
        if name not in eco:
            if master in withdrawn:
                missing.append(name)
            continue
        new_master, new_x, new_y, _ = eco[name]
        if master in withdrawn:
            if new_master in withdrawn:
                continue
            swapped[f"{master} -> {' + '.join(tree(name))}"] += 1
            by_reason[withdrawn[master]] += 1
            kind = "swapped"
        elif new_master != master:
            kind = "threshold swap" if stem(master)[0] == stem(new_master)[0] else "size change"
            resized[kind] += 1
        else:
            kind = "unchanged"
        if (x, y) != (new_x, new_y):
            moved[kind] += 1
    removed = [name for name in frozen if name not in eco]
    for name in eco:
        if name not in frozen:
            purpose = next((text for prefix, text in PURPOSES if name.startswith(prefix)), "other")
            added[purpose] += 1

    # The clock trees' buffers stay as they are; only their clock gates are swapped.
    clock_buffers = [name for name in frozen if name.startswith(CLOCK_BUFFERS)]
    clock_changed = [name for name in clock_buffers if eco.get(name) != frozen[name]]

    left = collections.Counter(record[0] for record in eco.values() if record[0] in withdrawn)
    in_frozen = sum(1 for record in frozen.values() if record[0] in withdrawn)

    print(f"{in_frozen} instances of withdrawn cells in the frozen layout, {sum(swapped.values())} swapped "
          + "(" + ", ".join(f"{reason} {count}" for reason, count in sorted(by_reason.items())) + ")")
    for change, count in sorted(swapped.items(), key=lambda item: (-item[1], item[0])):
        print(f"  swapped  {count:6}  {change}")
    for kind, count in sorted(resized.items()):
        print(f"  resized  {count:6}  {kind}")
    for purpose, count in sorted(added.items(), key=lambda item: -item[1]):
        print(f"  added    {count:6}  {purpose}")
    print(f"  removed  {len(removed):6}" + (f"  such as {removed[0]}" if removed else ""))
    for kind, count in sorted(moved.items()):
        print(f"  moved    {count:6}  {kind} cells")
    print(f"{len(clock_changed)} of {len(clock_buffers)} clock buffers changed")

    if left:
        faults.append(f"{sum(left.values())} instances of withdrawn cells left, such as {next(iter(left))}")
    if missing:
        faults.append(f"{len(missing)} withdrawn instances missing from the ECO, such as {missing[0]}")
    if clock_changed:
        faults.append(f"{len(clock_changed)} clock buffers resized, moved or removed, such as {clock_changed[0]}")
    if sum(swapped.values()) + sum(left.values()) + len(missing) != in_frozen:
        faults.append("swaps, leftovers and missing instances do not add up to the frozen count")
    for text in faults:
        print("FAIL  " + text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
