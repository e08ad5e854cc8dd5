#!/usr/bin/env python3
"""Hold a routed DEF's spare cells to the plan (doc/grade_1000.rst, Spare cells).

Spares are the instances named spare_ISLAND_N (cells) and spare_ISLAND_tieN (their ties),
as flow/spares.tcl creates them. The check counts them by kind and by island, and fails on:
- a spare missing, added or of another master than the spare stage gave it (repair must not
  remove or resize one), a master outside the mix, an SLVT or withdrawn master;
- a logic cell farther than the reach (Manhattan, to an island's centroid) from every island;
- a spare in a macro or its halo, in a placement blockage, or not placed;
- a spare input on anything but a tie cell of its island (a flop's clock, scan enable and
  scan input aside), an output of a spare gate or tie that loads anything else, a spare
  flop whose QN does not go on down a chain, or whose clock is not core_clk's tree;
- a share of the placed standard cells outside the plan's range.
--remove-island drops an island before the checks, as a bad input.
--taken names the plan of a metal-only change (scripts/metal_map.py): the spares that it lists
must have left their ties, with every input on the change's nets and their outputs loaded (a
taken flop's QN still going on down its chain), and a tie may then load nothing.
"""
import argparse
import collections
import pathlib
import re
import sys


def read_settings(paths):
    settings = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_library(lef_files):
    """Size, class and pin directions of each master."""
    sizes, kinds, outputs, inputs = {}, {}, collections.defaultdict(set), collections.defaultdict(set)
    for path in lef_files:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master, pin = words[1], None
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and pin is None and len(words) >= 2 and words[0] == "CLASS":
                kinds[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)
            elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[master].add(pin)
    return sizes, kinds, outputs, inputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None
    return [r.strip() for r in match.group(1).split(";") if r.strip().startswith("-")]


def read_def(path, with_nets=True):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    records = section(text, "COMPONENTS")
    if records is None:
        raise SystemExit(f"FAIL {path} has no COMPONENTS section")
    for record in records:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        words = record.split()
        if match:
            name, master, status, x, y = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units)
        else:
            components[words[1].replace("\\", "")] = (words[2], None, None, None)
    blockages = []
    for record in section(text, "BLOCKAGES") or []:
        if "PLACEMENT" in record:
            box = [int(v) / units for v in re.findall(r"-?\d+", record.split("RECT", 1)[1])[:4]]
            blockages.append(box)
    nets = {}
    if with_nets:
        records = section(text, "NETS")
        if records is None:
            raise SystemExit(f"FAIL {path} has no NETS section")
        for record in records:
            name = record.split()[1]
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in
                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+", 1)[0])]
    return components, blockages, nets


SPARE = re.compile(r"^spare_(\d+)_(tie)?(\d+)$")


def short(master):
    return master.split("_ASAP7")[0]


def write_table(path, islands, centres, sizes, source):
    """The islands, each with its place and its cells by kind."""
    rows = []
    for island in sorted(islands):
        kinds = collections.Counter(short(value[0]) for _, value in islands[island])
        x, y = centres.get(island, (float("nan"), float("nan")))
        cells = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        rows.append((f"spare_{island:03d}", f"{x:.1f}, {y:.1f}", str(len(islands[island])), cells))
    header = ("island", "centroid (um)", "cells", "cells by kind")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    title = "Spare islands of the 1.0 GHz grade"
    lines = [".. Generated by scripts/check_spares.py --table (make GRADE=1000 spare-table) from",
             f"   {source}; do not edit.", "", title, "=" * len(title), "",
             f"{sum(len(cells) for cells in islands.values())} spare cells in {len(islands)} islands of the routed design. "
             "The centroid is the mean of the island's cell centres.", "", rule,
             "  ".join(header[i].ljust(widths[i]) for i in range(4)).rstrip(), rule]
    lines += ["  ".join(row[i].ljust(widths[i]) for i in range(4)).rstrip() for row in rows]
    lines += [rule, ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--stage-def", required=True, help="the spare stage's DEF, which gives every spare its master")
    parser.add_argument("--settings", nargs="+", required=True, help="flow/settings.tcl and the grade's settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--withdrawn", help="the kit update's list of withdrawn masters")
    parser.add_argument("--share", nargs=2, type=float, default=(1.3, 1.7), metavar=("MIN", "MAX"),
                        help="range of the spares' share of the placed standard cells, in percent")
    parser.add_argument("--remove-island", type=int, action="append", default=[], help="drop an island (a bad input)")
    parser.add_argument("--table", help="write the islands as a reStructuredText table to this file")
    parser.add_argument("--taken", help="the plan of a metal-only change, whose cell lines name the spares taken")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("spare_mix", "spare_tie", "spare_reach", "macro_halo"):
        if key not in settings:
            raise SystemExit(f"FAIL the settings have no {key}")
    mix = set(settings["spare_mix"]) | set(settings["spare_tie"])
    reach = float(settings["spare_reach"][0])
    halo = float(settings["macro_halo"][0])
    sizes, kinds, outputs, inputs = read_library(args.lef)
    withdrawn = set()
    if args.withdrawn:
        withdrawn = {line.split()[0] for line in pathlib.Path(args.withdrawn).read_text().splitlines() if line.strip()}

    components, blockages, nets = read_def(args.def_file)
    stage, _, _ = read_def(args.stage_def, with_nets=False)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    spares = {name: value for name, value in components.items() if SPARE.match(name)}
    planned = {name: value[0] for name, value in stage.items() if SPARE.match(name)}
    for island in args.remove_island:
        for name in [n for n in spares if int(SPARE.match(n).group(1)) == island]:
            del spares[name]
        print(f"check_spares: island {island} removed from the routed design (a bad input)")
    if not planned:
        fail(f"the spare stage's DEF {args.stage_def} holds no spare")

    # Every planned spare there, as planned
    missing = sorted(set(planned) - set(spares))
    added = sorted(set(spares) - set(planned))
    changed = sorted(n for n in set(planned) & set(spares) if spares[n][0] != planned[n])
    if missing:
        fail(f"{len(missing)} spares of the spare stage are gone, e.g. {missing[:3]}")
    if added:
        fail(f"{len(added)} spares are not the spare stage's, e.g. {added[:3]}")
    if changed:
        fail(f"{len(changed)} spares changed master, e.g. {changed[0]}: {planned[changed[0]]} to {spares[changed[0]][0]}")
    for name, (master, status, x, y) in sorted(spares.items()):
        if master not in mix:
            fail(f"spare {name} is a {master}, which is not in the mix")
        if master.endswith("_SL"):
            fail(f"spare {name} is SLVT ({master})")
        if master in withdrawn:
            fail(f"spare {name} is a withdrawn {master}")
        if status not in ("PLACED", "FIXED"):
            fail(f"spare {name} is not placed ({status})")

    # Counts by kind and by island
    islands = collections.defaultdict(list)
    for name, value in spares.items():
        islands[int(SPARE.match(name).group(1))].append((name, value))
    by_kind = collections.Counter(value[0] for value in spares.values())
    placed = [n for n, v in components.items() if kinds.get(v[0], "").startswith("CORE")
              and not re.match(r"CORE (SPACER|WELLTAP)", kinds.get(v[0], ""))]
    share = 100.0 * len(spares) / len(placed)
    print(f"check_spares: {len(spares)} spare cells in {len(islands)} islands, {share:.2f}% of {len(placed)} placed "
          f"standard cells (fill and taps aside)")
    for master, count in sorted(by_kind.items()):
        print(f"check_spares: {master:26} {count:5}")
    island_sizes = sorted(len(cells) for cells in islands.values())
    print(f"check_spares: island sizes {island_sizes[0]} to {island_sizes[-1]}, median {island_sizes[len(island_sizes) // 2]}")
    if not args.share[0] <= share <= args.share[1]:
        fail(f"spares are {share:.2f}% of the placed standard cells, outside {args.share[0]} to {args.share[1]}%")

    # Places: an island's centroid, and no spare in a macro's halo or a placement blockage
    centres = {}
    for island, cells in islands.items():
        xs, ys = [], []
        for name, (master, _, x, y) in cells:
            if x is None:
                continue
            width, height = sizes[master]
            xs.append(x + width / 2)
            ys.append(y + height / 2)
        if xs:
            centres[island] = (sum(xs) / len(xs), sum(ys) / len(ys))
    keep_out = [b for b in blockages]
    for name, (master, status, x, y) in components.items():
        if kinds.get(master) == "BLOCK" and x is not None:
            width, height = sizes[master]
            keep_out.append([x - halo, y - halo, x + width + halo, y + height + halo])
    inside = 0
    for name, (master, status, x, y) in spares.items():
        if x is None:
            continue
        width, height = sizes[master]
        for box in keep_out:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                inside += 1
                fail(f"spare {name} at ({x:.3f}, {y:.3f}) lies in a macro's halo or a placement blockage")
                break

    # Reach: every logic cell within the reach of an island's centroid
    worst, worst_cell, out = 0.0, None, 0
    centre_list = list(centres.values())
    for name in placed:
        if name in spares or SPARE.match(name):
            continue
        master, status, x, y = components[name]
        if x is None:
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        distance = min(abs(cx - ix) + abs(cy - iy) for ix, iy in centre_list) if centre_list else float("inf")
        if distance > worst:
            worst, worst_cell = distance, name
        if distance > reach:
            out += 1
    print(f"check_spares: farthest logic cell {worst_cell}, {worst:.1f} um from an island (reach {reach:g} um)")
    if out:
        fail(f"{out} logic cells out of reach of every island ({reach:g} um)")

    # Connections
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def clock_root(net):
        """The port that a net's chain of buffers and inverters comes from."""
        for _ in range(40):
            ports = [p for i, p in nets.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            drivers = [i for i, p in nets.get(net, []) if i != "PIN" and p in outputs.get(components.get(i, ("",))[0], ())]
            if len(drivers) != 1 or not components[drivers[0]][0].startswith(("BUF", "INV", "CKINV", "HB")):
                return None
            net = pin_net.get((drivers[0], "A"))
        return None
    def chain_ends(net, depth=0):
        """The loads of a net, through the buffers and inverters that repair put on it."""
        ends = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                ends.append((inst, pin))
                continue
            master = components.get(inst, ("",))[0]
            if pin in outputs.get(master, ()):
                continue
            if master.startswith(("BUF", "INV", "HB")) and depth < 40:
                out = next(iter(outputs[master]))
                ends.extend(chain_ends(pin_net.get((inst, out)), depth + 1))
            else:
                ends.append((inst, pin))
        return ends

    taken = set()
    if args.taken:
        for line in pathlib.Path(args.taken).read_text().splitlines():
            words = line.split()
            if len(words) == 4 and words[0] == "cell":
                taken.add(words[3])
        unknown = sorted(taken - set(spares))
        if unknown:
            fail(f"{len(unknown)} spares that the change takes are not in the design, e.g. {unknown[:3]}")
        kinds_taken = collections.Counter(short(spares[n][0]) for n in taken if n in spares)
        print(f"check_spares: {len(taken)} spares taken by the change: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds_taken.items())))

    for name in sorted(taken & set(spares)):
        master = spares[name][0]
        flop = master.startswith("SDF")
        for pin in sorted(inputs[master]):
            net = pin_net.get((name, pin))
            if flop and pin in ("CLK", "SE", "SI"):
                continue
            if net is None:
                fail(f"taken spare {name} has {pin} open")
                continue
            drivers = [i for i, p in nets[net] if i != "PIN" and p in outputs.get(components.get(i, ("",))[0], ())]
            if any(re.match(r"^spare_\d+_tie\d+$", d) for d in drivers):
                fail(f"taken spare {name} {pin} is still on a tie ({net})")
        for pin in sorted(outputs[master]):
            net = pin_net.get((name, pin))
            loads = [(i, p) for i, p in nets.get(net, []) if (i, p) != (name, pin)]
            if not loads:
                fail(f"taken spare {name} {pin} drives nothing")
            if flop and not any(p == "SI" or (i == "PIN" and p.startswith("scan_out")) or
                                (p == "D" and components[i][0].startswith("DLL")) for i, p in chain_ends(net)):
                fail(f"taken spare flop {name} {pin} no longer goes on down a scan chain")

    for name, (master, status, x, y) in spares.items():
        if name in taken:
            if master.startswith("SDF"):
                net = pin_net.get((name, "CLK"))
                if clock_root(net) != "core_clk":
                    fail(f"taken spare flop {name} CLK is on {net}, which does not come from core_clk")
            continue
        island = SPARE.match(name).group(1)
        flop = master.startswith("SDF")
        for pin in sorted(inputs[master]):
            net = pin_net.get((name, pin))
            if net is None:
                fail(f"spare {name} has {pin} open")
                continue
            if flop and pin in ("CLK", "SE", "SI"):
                continue
            drivers = [(i, p) for i, p in nets[net] if i != "PIN" and p in outputs.get(components.get(i, ("",))[0], ())]
            if len(drivers) != 1 or not re.match(rf"^spare_{island}_tie\d+$", drivers[0][0]):
                fail(f"spare {name} {pin} is on {net}, not on a tie cell of its island")
        for pin in sorted(outputs[master]):
            net = pin_net.get((name, pin))
            loads = [(i, p) for i, p in nets.get(net, []) if (i, p) != (name, pin)]
            if flop:
                ends = chain_ends(net)
                if not ends or not all((i == "PIN" and p.startswith("scan_out")) or p == "SI"
                                       or (p == "D" and components[i][0].startswith("DLL")) for i, p in ends):
                    fail(f"spare flop {name} {pin} does not go on down a scan chain: {ends[:3]}")
            elif master in settings["spare_tie"]:
                if not loads and taken:
                    continue
                if not loads or not all(SPARE.match(i) and i.startswith(f"spare_{island}_") for i, p in loads):
                    fail(f"tie {name} loads more than its island's spares: {loads[:3]}")
            elif loads:
                fail(f"spare {name} {pin} is loaded: {loads[:3]}")
        if flop:
            net = pin_net.get((name, "CLK"))
            drivers = [components.get(i, ("",))[0] for i, p in nets.get(net, []) if i != "PIN"
                       and p in outputs.get(components.get(i, ("",))[0], ())]
            if not drivers or not all(d.startswith(("BUF", "CKINV", "INV")) for d in drivers):
                fail(f"spare flop {name} CLK is on {net}, driven by {drivers or 'a port'}, not by a clock tree buffer")
            elif clock_root(net) != "core_clk":
                fail(f"spare flop {name} CLK is on {net}, which does not come from core_clk")

    if args.table:
        write_table(args.table, islands, centres, sizes, args.def_file)

    if failures:
        print(f"check_spares: FAIL, {len(failures)} problems")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
