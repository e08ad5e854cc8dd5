#!/usr/bin/env python3
"""Count the instances of a DEF by threshold flavour and hold the SLVT share to its limit.
With --units, also count them by unit of the RTL. A register, macro or clock gate keeps its
unit's name; any other cell is counted with the unit that most of its loads belong to."""
import argparse
import collections
import pathlib
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = {"FILLER": "fillers", "DECAP": "decaps", "TAPCELL": "taps"}


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_blocks(lef_files):
    blocks = set()
    for path in lef_files:
        master = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
    return blocks


def read_output_pins(lef_files):
    outputs = set()
    for path in lef_files:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((master, pin))
    return outputs


def read_nets(path):
    """Each net as its pins, (instance, pin) or ("PIN", port), without wiring."""
    text = pathlib.Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        return None
    nets = []
    for record in text[start:end].split(";")[1:]:
        record = record.split("+")[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record))
    return nets


# Units of the ports, for cells whose loads are only ports
PORT_UNITS = {"eng_": "u_frontend", "axi_": "u_walker", "hinv_": "u_inval", "ring_": "u_ring_node", "scan_": "scan"}


def units_of(components, nets, outputs):
    """The unit of every instance: its own name's first level, else that of most of its loads.
    Spare cells form a unit of their own."""
    masters = dict(components)
    unit = {name: name.split(".")[0] for name in masters if name.startswith("u_") and "." in name}
    # Spare cells (flow/spares.tcl) are counted apart.
    unit.update({name: "spares" for name in masters if name.startswith("spare_")})
    loads = collections.defaultdict(list)
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst != "PIN" and (masters.get(inst), pin) in outputs]
        if len(drivers) != 1:
            continue
        for inst, pin in pins:
            if inst == "PIN":
                port_unit = next((u for prefix, u in PORT_UNITS.items() if pin.startswith(prefix)), "other")
                loads[drivers[0]].append(("PIN", port_unit))
            elif pin in ("CLK", "GCLK"):
                loads[drivers[0]].append(("PIN", "clock tree"))
            elif inst != drivers[0] and pin != "SI" and not inst.startswith("spare_"):
                loads[drivers[0]].append((inst, None))
    # Labels run back from the registers one level of logic a pass.
    changed = True
    while changed:
        changed = False
        for inst in masters:
            if inst in unit:
                continue
            known = collections.Counter(port_unit if load == "PIN" else unit[load]
                                        for load, port_unit in loads[inst] if load == "PIN" or load in unit)
            if known:
                unit[inst] = known.most_common(1)[0][0]
                changed = True
    return {name: unit.get(name, "other") for name in masters}


def read_components(path):
    lines = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                lines = [line]
            elif lines:
                lines.append(line)
                if line.startswith("END COMPONENTS"):
                    break
    if not lines or not lines[-1].startswith("END COMPONENTS"):
        return None
    records = "".join(lines[1:-1]).split(";")
    return [record.split()[1:3] for record in records if record.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros, to tell them apart")
    parser.add_argument("--units", action="store_true", help="count by unit, from the cells' LEF pins and the DEF's nets")
    args = parser.parse_args()

    limit = float(read_settings(args.settings)["max_slvt_share"])
    blocks = read_blocks(args.lef)
    components = read_components(args.def_file)
    if components is None:
        print(f"FAIL  {args.def_file} has no COMPONENTS section")
        return 1

    flavours = collections.Counter()
    apart = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    for name, master in components:
        physical = next((group for prefix, group in PHYSICAL.items() if master.startswith(prefix)), None)
        flavour = FLAVOUR.search(master)
        if physical:
            apart[physical] += 1
        elif flavour:
            flavours[flavour.group(1)] += 1
        elif master in blocks:
            macros[master] += 1
        else:
            unknown[master] += 1

    # Share of the standard cells
    cells = sum(flavours.values())
    print(f"instances of {args.def_file}: {len(components)}")
    print(f"standard cells, without taps, fillers, decaps and macros: {cells}")
    for flavour in list(FLAVOUR_NAMES) + sorted(set(flavours) - set(FLAVOUR_NAMES)):
        share = 100 * flavours[flavour] / cells if cells else 0.0
        print(f"  {FLAVOUR_NAMES.get(flavour, flavour):5} _{flavour:3} {flavours[flavour]:8} {share:6.1f}%")
    print("counted apart: " + ", ".join(f"{apart[group]} {group}" for group in PHYSICAL.values())
          + f", {sum(macros.values())} macros ("
          + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) + ")")

    faults = 0
    if unknown:
        master, count = unknown.most_common(1)[0]
        print(f"FAIL  {sum(unknown.values())} instances of masters that are neither ASAP7 cells nor macros, such as {count} {master}")
        faults += 1
    if not cells:
        print("FAIL  no standard cells to count")
        return 1
    if args.units:
        nets = read_nets(args.def_file)
        if nets is None:
            print(f"FAIL  {args.def_file} has no NETS section")
            return 1
        unit = units_of(components, nets, read_output_pins(args.lef))
        by_unit = collections.defaultdict(collections.Counter)
        for name, master in components:
            flavour = FLAVOUR.search(master)
            if flavour and not any(master.startswith(prefix) for prefix in PHYSICAL):
                by_unit[unit[name]][flavour.group(1)] += 1
        print(f"{'unit':14} {'cells':>8} {'SLVT':>7} {'share':>7}")
        for name, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
            total = sum(counts.values())
            print(f"{name:14} {total:8} {counts['SL']:7} {100 * counts['SL'] / total:6.1f}%")

    share = flavours["SL"] / cells
    if share > limit:
        print(f"FAIL  SLVT share {100 * share:.1f}% of the standard cells, above {100 * limit:.0f}%")
        faults += 1
    else:
        print(f"ok    SLVT share {100 * share:.1f}% of the standard cells, at most {100 * limit:.0f}%")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
