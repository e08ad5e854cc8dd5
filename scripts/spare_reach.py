#!/usr/bin/env python3
"""The delay of a metal-only ECO net against its length, for the spare cells' reach.

A spare of the given master drives a net of LENGTH um, routed on the given layers in equal
parts, into one input of the same master. The delay is the driver's Liberty delay (the
worse of rise and fall, at the given input slew) at the net's load, plus the wire's Elmore
delay to its far end, with the layers' resistance and capacitance per um from the layer RC
file (which holds the kit update's capacitance). It prints the delay and what the net adds
to the cell's delay at zero length, for each length, and the longest length that adds no
more than the budget.
"""
import argparse
import gzip
import pathlib
import re
import sys


def read_text(path):
    return gzip.open(path, "rt").read() if str(path).endswith(".gz") else pathlib.Path(path).read_text()


def layer_rc(path, layers):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in layers if layer not in values]
    if missing:
        raise SystemExit(f"FAIL no resistance and capacitance for {missing} in {path}")
    # kOhm/um and pF/um -> ohm/um and fF/um
    resistance = sum(values[layer][0] for layer in layers) / len(layers) * 1e3
    capacitance = sum(values[layer][1] for layer in layers) / len(layers)
    return resistance, capacitance


def cell_tables(path, cell, output):
    text = read_text(path)
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"FAIL no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else None]
    pins = {m.group(1): m.start() for m in re.finditer(r"pin \((\w+)\)", body)}
    if output not in pins:
        raise SystemExit(f"FAIL {cell} has no pin {output}")
    capacitance = {}
    for pin, offset in pins.items():
        match = re.search(r"\bcapacitance : ([\d.]+)", body[offset:])
        if match:
            capacitance[pin] = float(match.group(1))
    tables = []
    for kind in ("cell_rise", "cell_fall"):
        for match in re.finditer(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \(([^;]*)\);",
                                 body[pins[output]:]):
            slews = [float(v) for v in match.group(1).split(",")]
            loads = [float(v) for v in match.group(2).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
            tables.append((slews, loads, rows))
    if not tables:
        raise SystemExit(f"FAIL no delay table on {cell} {output}")
    return tables, capacitance


def interpolate(axis, values, x):
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            t = (x - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + t * (values[i + 1] - values[i])
    return values[0]


def delay(tables, slew, load):
    worst = 0.0
    for slews, loads, rows in tables:
        by_load = [interpolate(loads, row, load) for row in rows]
        worst = max(worst, interpolate(slews, by_load, slew))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", required=True, help="the slow corner's Liberty that holds the master")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--output", default="Y")
    parser.add_argument("--input", default="A", help="the input pin that loads the net")
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4"])
    parser.add_argument("--slew", type=float, default=20.0, help="input slew, ps")
    parser.add_argument("--budget", type=float, required=True, help="delay that the net may add, ps")
    parser.add_argument("--lengths", type=float, nargs="+", default=[0, 10, 20, 25, 30, 35, 40, 50, 60])
    args = parser.parse_args()

    resistance, capacitance = layer_rc(args.layer_rc, args.layers)
    tables, pin_capacitance = cell_tables(args.liberty, args.cell, args.output)
    if args.input not in pin_capacitance:
        raise SystemExit(f"FAIL no capacitance for {args.cell} {args.input}")
    load = pin_capacitance[args.input]

    def net_delay(length):
        wire_c = capacitance * length
        wire = resistance * length * (wire_c / 2 + load) * 1e-3  # ohm x fF = 1e-3 ps
        return delay(tables, args.slew, wire_c + load) + wire

    base = net_delay(0)
    print(f"spare_reach: {args.cell} at {args.slew:g} ps input slew into {args.input} ({load:.3f} fF), "
          f"{' '.join(args.layers)} at {resistance:.1f} ohm/um and {capacitance:.4f} fF/um")
    print(f"{'length um':>10} {'delay ps':>9} {'added ps':>9}")
    for length in args.lengths:
        print(f"{length:10.0f} {net_delay(length):9.1f} {net_delay(length) - base:9.1f}")
    reach = 0.0
    while net_delay(reach + 0.5) - base <= args.budget:
        reach += 0.5
    print(f"spare_reach: the longest net that adds at most {args.budget:g} ps is {reach:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
