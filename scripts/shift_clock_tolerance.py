#!/usr/bin/env python3
"""How far apart the two clock pins may arrive in scan shift, from the block's own timing."""
import argparse
import csv
import math
import sys

# In shift core_clk and ring_clk are one clock. With core_clk d ps ahead of ring_clk,
# core-to-ring hold and ring-to-core setup lose d; with it d ps behind, core-to-ring setup
# and ring-to-core hold lose d.
PAIRS = [("core_to_ring_setup_ps", "core_clk>ring_clk", "setup"),
         ("core_to_ring_hold_ps", "core_clk>ring_clk", "hold"),
         ("ring_to_core_setup_ps", "ring_clk>core_clk", "setup"),
         ("ring_to_core_hold_ps", "ring_clk>core_clk", "hold")]


def corner_slacks(path):
    found = {}
    with open(path) as channel:
        for row in csv.DictReader(channel):
            if row["mode"] == "shift" and row["credit"] == "on" and row["scope"].startswith("clocks "):
                found[(row["scope"].split()[1], row["check"])] = row["slack_ps"]
    slacks = {}
    for column, pair, check in PAIRS:
        value = found.get((pair, check), "")
        if not value:
            sys.exit(f"shift_clock_tolerance: no shift {check} path from {pair.replace('>', ' to ')} in {path}")
        slacks[column] = float(value)
    return slacks


# The tolerances are rounded down to 0.1 ps, since the SDC header quotes them.
def tolerance_text(column, value):
    if column == "corner":
        return value
    if column in ("ahead_ps", "behind_ps"):
        return f"{math.floor(value * 10) / 10:.1f}"
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "FIGURES"),
                        help="a corner and the block's timing figures in shift there")
    parser.add_argument("--allowance-ps", type=float, default=0.0,
                        help="taken off each tolerance: the most the block's timer has read hold better than sign-off")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    for corner, path in args.corner:
        slacks = corner_slacks(path)
        slacks["ahead_ps"] = min(slacks["core_to_ring_hold_ps"], slacks["ring_to_core_setup_ps"]) - args.allowance_ps
        slacks["behind_ps"] = min(slacks["core_to_ring_setup_ps"], slacks["ring_to_core_hold_ps"]) - args.allowance_ps
        if min(slacks["ahead_ps"], slacks["behind_ps"]) < 0:
            sys.exit(f"shift_clock_tolerance: {corner}: no tolerance left after the {args.allowance_ps} ps allowance")
        rows.append({"corner": corner, **slacks})
    least = {"corner": "minimum"}
    for column in rows[0]:
        if column != "corner":
            least[column] = min(row[column] for row in rows)
    rows.append(least)

    with open(args.output, "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: tolerance_text(key, value) for key, value in row.items()})
    for row in rows:
        print(f"shift_clock_tolerance: {row['corner']}: core_clk may be "
              f"{tolerance_text('ahead_ps', row['ahead_ps'])} ps ahead of ring_clk "
              f"and {tolerance_text('behind_ps', row['behind_ps'])} ps behind it")


if __name__ == "__main__":
    main()
