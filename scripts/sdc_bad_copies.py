#!/usr/bin/env python3
"""Bad copies of a delivered SDC for the check's failing case: one that sources sign-off's helper,
one with an input delay made later."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--sourced", required=True, help="copy with the helper sourced ahead of the first command")
    parser.add_argument("--late", required=True, help="copy with the first -max input delay on the clock made later")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--by", type=float, required=True, help="ps added to that input delay")
    args = parser.parse_args()

    lines = pathlib.Path(args.sdc).read_text().splitlines()
    first = next((n for n, line in enumerate(lines) if line.strip() and not line.startswith("#")), None)
    if first is None:
        sys.exit(f"sdc_bad_copies: {args.sdc} holds no command")
    sourced = lines[:first] + ["source /opt/signoff/sdc.tcl"] + lines[first:]
    pathlib.Path(args.sourced).write_text("\n".join(sourced) + "\n")
    print(f"sdc_bad_copies: {args.sourced} sources the helper at line {first + 1}")

    pattern = re.compile(rf"^(set_input_delay -clock {re.escape(args.clock)} -max )(-?[0-9.]+)( .*)$")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            delay = float(match.group(2)) + args.by
            lines[number] = f"{match.group(1)}{delay:.3f}{match.group(3)}"
            break
    else:
        sys.exit(f"sdc_bad_copies: no -max input delay on {args.clock} in {args.sdc}")
    pathlib.Path(args.late).write_text("\n".join(lines) + "\n")
    print(f"sdc_bad_copies: {args.late} line {number + 1}: input delay {match.group(2)} ps made {delay:.3f} ps")


if __name__ == "__main__":
    main()
