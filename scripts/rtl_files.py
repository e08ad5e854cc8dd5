#!/usr/bin/env python3
"""Print the RTL file list, from design.json if it has one, else from rtl/files.f.
With --bench, print the bench's file list from design.json. --design FILE reads another
design description, such as the ECO's copy."""
import json
import pathlib
import sys


def main():
    arguments = sys.argv[1:]
    design = pathlib.Path("design.json")
    if "--design" in arguments:
        design = pathlib.Path(arguments[arguments.index("--design") + 1])
        if not design.exists():
            sys.exit(f"rtl_files: no {design}")
    if "--bench" in arguments:
        if not design.exists():
            sys.exit("rtl_files: the bench's files are listed only in design.json")
        files = json.loads(design.read_text())["bench"]["files"]
    elif design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        listing = pathlib.Path("rtl/files.f")
        if not listing.exists():
            sys.exit("rtl_files: neither design.json nor rtl/files.f lists the RTL")
        files = [line.split("//")[0].strip() for line in listing.read_text().splitlines()]
        files = [name for name in files if name]
    missing = [name for name in files if not pathlib.Path(name).exists()]
    if missing:
        sys.exit("rtl_files: missing " + " ".join(missing))
    print(" ".join(files))


if __name__ == "__main__":
    main()
