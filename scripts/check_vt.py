#!/usr/bin/env python3
"""Count the instances of a DEF by threshold flavour and hold the SLVT share to its limit."""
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
    share = flavours["SL"] / cells
    if share > limit:
        print(f"FAIL  SLVT share {100 * share:.1f}% of the standard cells, above {100 * limit:.0f}%")
        faults += 1
    else:
        print(f"ok    SLVT share {100 * share:.1f}% of the standard cells, at most {100 * limit:.0f}%")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
