#!/usr/bin/env python3
"""Count the instances of a DEF whose master the kit update withdraws, and fail on any."""
import argparse
import collections
import pathlib
import sys


def read_withdrawn(path):
    withdrawn = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unreadable line '{line}'")
        withdrawn[words[0]] = words[1]
    if not withdrawn:
        raise ValueError(f"{path} lists no cell")
    return withdrawn


def read_masters(path):
    """Master of every component, or None if the COMPONENTS section is cut short."""
    masters, inside, record = {}, False, ""
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                record += line
                if ";" in line:
                    words = record.split()
                    if len(words) < 3 or words[0] != "-":
                        raise ValueError(f"{path}: unreadable component '{record.strip()}'")
                    masters[words[1]] = words[2]
                    record = ""
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--withdrawn", required=True, help="withdrawn.txt of the kit update")
    parser.add_argument("--count-only", action="store_true", help="print the counts and pass")
    args = parser.parse_args()

    withdrawn = read_withdrawn(args.withdrawn)
    masters = read_masters(args.def_file)
    if not masters:
        print(f"FAIL  {args.def_file} has no complete COMPONENTS section")
        return 1

    found = collections.Counter(master for master in masters.values() if master in withdrawn)
    by_reason = collections.Counter()
    for master, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        by_reason[withdrawn[master]] += count
        print(f"{count:7}  {master}  ({withdrawn[master]})")
    total = sum(found.values())
    print(f"{total} of {len(masters)} instances are of withdrawn cells"
          + (" (" + ", ".join(f"{reason} {count}" for reason, count in sorted(by_reason.items())) + ")" if total else ""))
    if total and not args.count_only:
        print(f"FAIL  {total} instances of {len(found)} withdrawn cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
