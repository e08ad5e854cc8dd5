#!/usr/bin/env python3
"""Apply the kit update to run-time copies of the installed ASAP7 kit."""
import argparse
import collections
import gzip
import pathlib
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIBRARY = re.compile(r"^asap7sc7p5t_(?P<group>[A-Z]+)_(?P<flavour>[A-Z]+)_(?P<corner>[A-Z]+)_nldm_\d+\.lib(\.gz)?$")
CELL = re.compile(r"^(?P<stem>[A-Z0-9]+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<tail>[A-Za-z]*)_ASAP7_75t_(?P<flavour>SL|L|R)$")
LAYER_RC = re.compile(r"^(set_layer_rc -layer (M\d+) -resistance \S+ -capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc -\w+ -resistance \S+ -capacitance )(\S+)(.*)$")
RULES_SECTION = re.compile(r"^Metal (\d+) (\w+)")
NUMBER = re.compile(r"^-?\d")

REASONS = {
    "slvt": "SLVT cell of the smallest drive strength of its function",
    "complex": "AND-OR or OR-AND cell with more than four inputs",
    "clock_gate": "smallest clock-gate cell",
}


def fail(text):
    print(f"kit_update: {text}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as channel:
            return channel.read()
    return path.read_text()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=1) as channel:
            channel.write(text)
    else:
        path.write_text(text)


def closing_brace(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced braces")


def read_cells(text):
    """Each cell group of a Liberty file: name -> (start, end, input pins, clock gate)."""
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        end = closing_brace(text, match.end() - 1)
        body = text[match.end():end]
        inputs = len(re.findall(r"\bpin\s*\(\s*\"?\w+\"?\s*\)\s*\{[^{}]*?direction\s*:\s*input\s*;", body))
        gate = "clock_gating_integrated_cell" in body
        cells[match.group(1)] = (match.start(), end, inputs, gate)
    return cells


def drive(text):
    return float(text.replace("p", ".") if not text.startswith("p") else "0" + text.replace("p", "."))


def choose_withdrawn(libraries):
    """Withdrawn cell -> reason, from the cells of every library that the update touches."""
    withdrawn = {}
    families = collections.defaultdict(dict)
    gates = collections.defaultdict(dict)
    for (group, flavour, corner, _), (_, cells) in libraries.items():
        for name, (_, _, inputs, gate) in cells.items():
            match = CELL.match(name)
            if not match:
                fail(f"cell {name} of {group} {flavour} {corner} has no drive strength in its name")
            size = drive(match.group("drive"))
            if flavour == "SLVT":
                families[match.group("stem")][name] = size
            if group in ("AO", "OA") and inputs > 4:
                withdrawn[name] = "complex"
            if gate:
                gates[flavour][name] = size
    for stem, sizes in families.items():
        smallest = min(sizes.values())
        for name, size in sizes.items():
            if size == smallest:
                withdrawn.setdefault(name, "slvt")
    for flavour, sizes in gates.items():
        smallest = min(sizes.values())
        for name, size in sizes.items():
            if size == smallest:
                withdrawn[name] = "clock_gate"
    return withdrawn


def update_libraries(platform, out, libraries, withdrawn):
    removed = collections.Counter()
    folder = out / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    for (group, flavour, corner, _), (path, cells) in sorted(libraries.items()):
        text = read_text(path)
        spans = sorted((start, end) for name, (start, end, _, _) in cells.items() if name in withdrawn)
        kept, last = [], 0
        for start, end in spans:
            kept.append(text[last:start])
            last = end
        kept.append(text[last:])
        updated = "".join(kept)
        left = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", updated, re.M))
        if left & set(withdrawn) or len(left) != len(cells) - len(spans):
            fail(f"{path.name}: cells left after the update do not add up")
        write_text(folder / path.name, updated)
        removed[(group, flavour)] += len(spans)
        print(f"kit_update: {path.name}: {len(spans)} of {len(cells)} cells withdrawn")
    return removed


def write_start_gates(out, libraries, withdrawn):
    """The withdrawn clock gates alone, from the kit's own sequential Liberty, so that a
    layout made before the update can still be read. Each file is a library of its own name."""
    folder = out / "start"
    folder.mkdir(parents=True, exist_ok=True)
    written = 0
    for (group, flavour, corner, _), (path, cells) in sorted(libraries.items()):
        if group != "SEQ":
            continue
        text = read_text(path)
        gates = [name for name, (_, _, _, gate) in cells.items() if gate and withdrawn.get(name) == "clock_gate"]
        if not gates:
            fail(f"{path.name}: no withdrawn clock gate to keep for the start")
        first = min(start for start, _, _, _ in cells.values())
        header = re.sub(r"^(\s*library\s*\(\s*\"?)(\w+)", rf"\g<1>asap7sc7p5t_start_gates_{flavour}_{corner}",
                        text[:first], count=1, flags=re.M)
        if header == text[:first]:
            fail(f"{path.name}: no library name found")
        body = "".join(text[cells[name][0]:cells[name][1]] + "\n" for name in sorted(gates))
        (folder / f"asap7sc7p5t_start_gates_{flavour}_{corner}.lib").write_text(header + body + "}\n")
        written += len(gates)
    print(f"kit_update: {written} withdrawn clock gates kept for reading the start, in {folder}")


def update_layer_rc(platform, out, layers, factor):
    lines, changed = [], []
    for line in (platform / "setRC.tcl").read_text().splitlines():
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and layer.group(2) in layers:
            line = f"{layer.group(1)}{float(layer.group(3)) * factor:.5E}{layer.group(4)}"
            changed.append(layer.group(2))
        elif wire:
            line = f"{wire.group(1)}{float(wire.group(2)) * factor:.5E}{wire.group(3)}"
            changed.append(line.split()[1])
        lines.append(line)
    if sorted(set(changed) & set(layers)) != sorted(layers):
        fail(f"setRC.tcl sets capacitance on {sorted(set(changed))}, not on every layer of {layers}")
    (out / "setRC.tcl").write_text("\n".join(lines) + "\n")
    print(f"kit_update: setRC.tcl: capacitance of {', '.join(changed)} times {factor}")


def update_rules(platform, out, levels, factor):
    """Scale the coupling and fringe columns of every capacitance table of the given metal levels."""
    lines, scaled, section = [], collections.Counter(), None
    for line in (platform / "rcx_patterns.rules").read_text().splitlines():
        header = RULES_SECTION.match(line)
        words = line.split()
        if header:
            section = (int(header.group(1)), header.group(2))
        elif line.startswith("END DIST"):
            pass
        elif section and section[0] in levels and section[1] != "RESOVER" and words and NUMBER.match(words[0]):
            if len(words) != 4:
                fail(f"rcx_patterns.rules: unexpected table line '{line}'")
            words[1] = f"{float(words[1]) * factor:g}"
            words[2] = f"{float(words[2]) * factor:g}"
            line = " ".join(words)
            scaled[section[0]] += 1
        lines.append(line)
    missing = [level for level in levels if not scaled[level]]
    if missing:
        fail(f"rcx_patterns.rules: no capacitance table found for metal levels {missing}")
    (out / "rcx_patterns.rules").write_text("\n".join(lines) + "\n")
    print("kit_update: rcx_patterns.rules: " + ", ".join(f"M{level} {count} lines" for level, count in sorted(scaled.items()))
          + f" times {factor}")


def write_lists(out, withdrawn, list_file):
    order = sorted(withdrawn, key=lambda name: (list(REASONS).index(withdrawn[name]), name))
    (out / "withdrawn.txt").write_text("".join(f"{name} {withdrawn[name]}\n" for name in order))
    if not list_file:
        return

    # One entry for each cell, with the flavours in which it is withdrawn
    lines = [".. Written by scripts/kit_update.py (make kit-update) from the installed kit.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 30 10 60", "",
             "   * - group", "     - cells", "     - names (flavours)"]
    for reason, text in REASONS.items():
        flavours = collections.defaultdict(list)
        for name in order:
            if withdrawn[name] == reason:
                stem, flavour = name.rsplit("_ASAP7_75t_", 1)
                flavours[stem].append(flavour)
        count = sum(len(value) for value in flavours.values())
        names = ", ".join(f"``{stem}`` ({' '.join(sorted(value, key=len))})" for stem, value in flavours.items())
        lines += [f"   * - {text}", f"     - {count}", f"     - {names}"]
    pathlib.Path(list_file).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, default=1.12, help="capacitance factor of the listed layers")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--list", dest="list_file", help="reStructuredText table of the withdrawn cells")
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Layer RC and extraction rules, the quick part, first
    levels = [int(layer[1:]) for layer in args.layers]
    update_layer_rc(platform, out, args.layers, args.factor)
    update_rules(platform, out, levels, args.factor)

    # Liberty of every group, flavour and corner
    libraries = {}
    for path in sorted((platform / "lib" / "NLDM").iterdir()):
        match = LIBRARY.match(path.name)
        if not match or match.group("group") not in GROUPS or match.group("flavour") not in FLAVOURS:
            continue
        if match.group("corner") not in CORNERS:
            continue
        key = (match.group("group"), match.group("flavour"), match.group("corner"), path.name)
        libraries[key] = (path, read_cells(read_text(path)))
    found = {(group, flavour, corner) for group, flavour, corner, _ in libraries}
    wanted = {(group, flavour, corner) for group in GROUPS for flavour in FLAVOURS for corner in CORNERS}
    if wanted - found:
        fail(f"no Liberty for {sorted(wanted - found)[:3]} in {platform}")

    withdrawn = choose_withdrawn(libraries)
    for reason in REASONS:
        if not any(value == reason for value in withdrawn.values()):
            fail(f"no cell found for the group: {REASONS[reason]}")
    removed = update_libraries(platform, out, libraries, withdrawn)
    for group in ("AO", "OA", "SEQ"):
        for flavour in FLAVOURS:
            if not removed[(group, flavour)]:
                fail(f"nothing withdrawn from the {group} {flavour} Liberty")

    write_start_gates(out, libraries, withdrawn)
    write_lists(out, withdrawn, args.list_file)

    counts = collections.Counter(withdrawn.values())
    print("kit_update: withdrawn " + ", ".join(f"{counts[reason]} ({reason})" for reason in REASONS)
          + f", {len(withdrawn)} cells in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
