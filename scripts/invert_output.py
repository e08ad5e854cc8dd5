#!/usr/bin/env python3
"""Print a netlist with the buffer that drives one output port made an inverter, as a bad
input that an equivalence check must refuse."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True, help="the output port bit, as the netlist writes it")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    args = parser.parse_args()
    text = open(args.netlist).read()
    pattern = re.compile(r"(\n\s*)(BUFx\w+)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(" + re.escape(args.port) + r"\)\);)")
    text, count = pattern.subn(lambda m: m.group(1) + args.inverter + m.group(3), text, count=1)
    if count != 1:
        sys.exit(f"invert_output: no buffer drives {args.port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
