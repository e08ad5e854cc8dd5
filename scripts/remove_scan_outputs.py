#!/usr/bin/env python3
"""Print a netlist with scan_out turned from a port into a wire, for the equivalence check."""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    header_end = text.index(");") + 2
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    kept = [name for name in names if name != "scan_out"]
    if len(kept) == len(names):
        sys.exit("remove_scan_outputs: the netlist has no port scan_out")
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ");"
    body, count = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r" wire \1scan_out;", text[header_end:], count=1, flags=re.M)
    if count != 1:
        sys.exit("remove_scan_outputs: no declaration of scan_out")
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
