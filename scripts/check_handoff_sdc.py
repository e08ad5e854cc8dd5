#!/usr/bin/env python3
"""Hold the delivered SDC files to plain SDC, and their timing to the block's own."""
import argparse
import csv
import pathlib
import re
import sys

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_groups",
    "set_clock_transition", "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units",
}
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


class Faults:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        print(f"FAIL  {text}")
        self.count += 1


def sdc_lines(path):
    """(line number, text) of each command, with continued lines and open braces joined."""
    pending, start = "", 0
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        if pending.count("{") > pending.count("}") or pending.count("[") > pending.count("]"):
            pending += " "
            continue
        yield start, pending
        pending = ""
    if pending:
        yield start, pending


def scan(path, fault):
    """Plain SDC only: SDC commands and object queries, with no Tcl of their own."""
    commands = 0
    for number, text in sdc_lines(path):
        where = f"{path} line {number}"
        words = text.split()
        if words[0] == "source":
            fault(f"{where} sources a file: {text.strip()}")
            continue
        commands += 1
        if words[0] not in SDC_COMMANDS:
            fault(f"{where}: '{words[0]}' is not an SDC command")
        if "{*}" in text:
            fault(f"{where} expands a Tcl list")
        # Text in braces is taken as it stands, bus indices included.
        bare = text
        while re.search(r"\{[^{}]+\}", bare):
            bare = re.sub(r"\{[^{}]+\}", "{}", bare)
        if "$" in bare:
            fault(f"{where} uses a Tcl variable")
        if ";" in bare:
            fault(f"{where} holds more than one command")
        for query in re.findall(r"\[\s*([^\s\]]*)", bare):
            if query not in OBJECT_COMMANDS:
                fault(f"{where}: '[{query}' is not an object query")
    if not commands:
        fault(f"{path} holds no command")


def read_figures(path, fault, what):
    figures = {}
    try:
        with open(path) as channel:
            for row in csv.DictReader(channel):
                value = float(row["slack_ps"]) if row["slack_ps"] else None
                figures[(row["credit"], row["scope"], row["check"])] = (value, row["endpoint"])
    except FileNotFoundError:
        fault(f"no {what} figures in {path}")
    if not figures and pathlib.Path(path).exists():
        fault(f"the {what} figures in {path} are empty")
    return figures


def read_log(path, mode, corner, warning, fault):
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except FileNotFoundError:
        fault(f"{mode} {corner}: no log of the fresh session in {path}")
        return
    for line in lines:
        if re.search(warning, line):
            fault(f"{mode} {corner}: the fresh session warned: {line.strip()}")
    if not any(line.startswith(f"handoff_sdc_check: {mode} {corner} worst setup") for line in lines):
        fault(f"{mode} {corner}: the fresh session did not finish ({path})")


def compare(mode, corner, block, delivered, tolerance, fault):
    """Largest differences, delivered minus block: with the credit off, and with it on at the ports."""
    for key in sorted(set(block) ^ set(delivered)):
        side = "block" if key in block else "delivered SDC"
        fault(f"{mode} {corner}: {key[1]} {key[2]} (credit {key[0]}) is timed in the {side} only")
    largest_off, largest_loss = (0.0, ""), (0.0, "")
    for key in sorted(set(block) & set(delivered)):
        credit, scope, check = key
        (block_value, block_end), (value, end) = block[key], delivered[key]
        if (block_value is None) != (value is None):
            shown = [f"{v:.3f} ps" if v is not None else "untimed" for v in (value, block_value)]
            fault(f"{mode} {corner}: {scope} {check} is {shown[0]} delivered and {shown[1]} in the block")
            continue
        if value is None:
            continue
        difference = value - block_value
        text = (f"{mode} {corner}: {scope} {check} slack is {value:.3f} ps delivered and {block_value:.3f} ps in "
                f"the block ({difference:+.3f} ps, tolerance {tolerance} ps), reconvergence credit {credit}")
        if credit == "off" or scope == "design":
            if abs(difference) > tolerance:
                fault(text)
        elif difference > tolerance:
            fault(text + ": looser than the block")
        if credit == "off" and abs(difference) > abs(largest_off[0]):
            largest_off = (difference, f"{scope} {check}")
        if credit == "on" and difference < largest_loss[0]:
            largest_loss = (difference, f"{scope} {check}")
    return largest_off, largest_loss


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scan", nargs="+", default=[], metavar="SDC", help="only scan these files for plain SDC")
    parser.add_argument("--case", nargs=6, action="append", default=[],
                        metavar=("MODE", "CORNER", "SDC", "BLOCK", "DELIVERED", "LOG"),
                        help="a delivered SDC, the block's timing figures, the fresh session's figures and log")
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--tolerance-ps", type=float)
    parser.add_argument("--warning", help="regular expression of a warning in the fresh session's log")
    args = parser.parse_args()

    fault = Faults()
    if args.scan:
        for path in args.scan:
            scan(path, fault)
        if fault.count:
            print(f"check_handoff_sdc: {fault.count} faults")
            sys.exit(1)
        print(f"check_handoff_sdc: {len(args.scan)} files are plain SDC")
        return
    if args.tolerance_ps is None or args.warning is None or not args.case:
        parser.error("--case, --tolerance-ps and --warning are needed for the comparison")

    cases = {(mode, corner): rest for mode, corner, *rest in args.case}
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in cases:
                fault(f"no delivered SDC for {mode} at {corner}")
    print(f"      {'mode':5s} {'corner':6s} {'setup block':>12s} {'delivered':>10s} {'hold block':>11s} "
          f"{'delivered':>10s} {'largest, credit off':>20s} {'tightest, credit on':>20s}")
    notes = []
    order = {name: index for index, name in enumerate(args.modes + args.corners)}
    for (mode, corner), (sdc, block_path, delivered_path, log) in sorted(
            cases.items(), key=lambda item: (order.get(item[0][0], 99), order.get(item[0][1], 99))):
        if not pathlib.Path(sdc).exists():
            fault(f"{mode} {corner}: no delivered SDC {sdc}")
            continue
        scan(sdc, fault)
        read_log(log, mode, corner, args.warning, fault)
        block = read_figures(block_path, fault, "block's")
        delivered = read_figures(delivered_path, fault, "delivered SDC's")
        if not block or not delivered:
            continue
        for check in ("setup", "hold"):
            if block.get(("on", "design", check), (None,))[0] is None:
                fault(f"{mode} {corner}: no {check} path in the block")
        largest_off, largest_loss = compare(mode, corner, block, delivered, args.tolerance_ps, fault)
        figures = [block.get(("on", "design", check), (None,))[0] for check in ("setup", "hold")]
        figures += [delivered.get(("on", "design", check), (None,))[0] for check in ("setup", "hold")]
        shown = ["-" if value is None else f"{value:.3f}" for value in figures]
        print(f"      {mode:5s} {corner:6s} {shown[0]:>12s} {shown[2]:>10s} {shown[1]:>11s} {shown[3]:>10s} "
              f"{largest_off[0]:>+20.3f} {largest_loss[0]:>+20.3f}")
        if largest_loss[1]:
            notes.append(f"note  {mode} {corner}: tightest with the credit on at {largest_loss[1]}")
    for note in notes:
        print(note)
    print(f"note  slacks in ps, delivered minus block in the last two columns; tolerance {args.tolerance_ps} ps "
          f"on the design's worst setup and hold, and on every clock pair and port with the reconvergence "
          f"credit off; with it on, no clock pair or port may come out looser than in the block")
    if fault.count:
        print(f"check_handoff_sdc: {fault.count} faults")
        sys.exit(1)
    print("check_handoff_sdc: the delivered SDC files stand alone and time as the block does")


if __name__ == "__main__":
    main()
