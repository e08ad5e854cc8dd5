#!/usr/bin/env python3
"""Give the spare flops of a metal-only change the names of the registers that they hold.

Reads a netlist and the change's plan (its "register SPARE NAME" lines, scripts/metal_map.py)
and writes the netlist with each such instance renamed, so that an equivalence check pairs
the flop with the RTL's register by name. The function is unchanged.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    names = {}
    for line in pathlib.Path(args.plan).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "register":
            names[words[1]] = words[2]
    if not names:
        sys.exit("name_registers: the plan names no register")
    text = pathlib.Path(args.netlist).read_text()
    for spare, name in names.items():
        text, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda _: f"\\{name} ", text)
        if count != 1:
            sys.exit(f"name_registers: {spare} found {count} times as an instance")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
