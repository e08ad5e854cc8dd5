#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a copy of it for the shift simulation."""
import argparse
import pathlib
import re
import sys

from check_floorplan import read_settings

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+)\s*\((.*?)\);$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]+)\s*\)")
PHYSICAL = re.compile(r"^ (FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n", re.M)
LOW_VT = re.compile(r"^ (\w+_ASAP7_75t_)(?:L|SL) ", re.M)

# Cells a chain may pass through, by input and output pin
INVERTING = {"INV": ("A", "Y"), "CKINV": ("A", "Y")}
NON_INVERTING = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "DLL": ("D", "Q")}


def read_netlist(text):
    pins = {}
    masters = {}
    sinks = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        masters[name] = master
        pins[name] = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins[name].items():
            sinks.setdefault(net, []).append((name, pin))
    return masters, pins, sinks


def pass_through(master):
    for prefix, ends in INVERTING.items():
        if master.startswith(prefix):
            return ends, 1
    for prefix, ends in NON_INVERTING.items():
        if master.startswith(prefix):
            return ends, 0
    return None, 0


def next_stage(net, masters, pins, sinks, end_net):
    """Search the buffers behind a net for the next SI pin or the scan output."""
    frontier = [(net, 0)]
    found = []
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_net:
            found.append((None, inversions))
        for inst, pin in sinks.get(current, []):
            master = masters[inst]
            if master.startswith("SDFH") and pin == "SI":
                found.append((inst, inversions))
                continue
            ends, inverting = pass_through(master)
            if ends and pin == ends[0] and ends[1] in pins[inst]:
                frontier.append((pins[inst][ends[1]], inversions + inverting))
    return found


def trace(chain, masters, pins, sinks):
    net = f"scan_in[{chain}]"
    end_net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    while True:
        found = next_stage(net, masters, pins, sinks, end_net)
        if len(found) != 1:
            where = flops[-1] if flops else net
            return flops, inversions, f"{len(found)} ways on after {where}"
        flop, path_inversions = found[0]
        inversions += path_inversions
        if flop is None:
            return flops, inversions, None if flops else "no flops"
        if flop in flops:
            return flops, inversions, f"loops back to {flop}"
        flops.append(flop)
        inversions += 1
        net = pins[flop].get("QN")


def swap_inputs(text, first, second):
    """Exchange the SI nets of two flops, as a broken stitch would."""
    lines = text.split("\n")
    current = None
    nets = {}
    for index, line in enumerate(lines):
        start = re.match(r"^ \w+ (\\\S+|\S+)\s+\(", line)
        if start:
            current = start.group(1)
        match = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", line)
        if match and current in (first, second):
            nets[current] = (index, match.group(1))
    if len(nets) != 2:
        sys.exit(f"scan_chains: SI of {first} or {second} not found")
    for inst, other in ((first, second), (second, first)):
        index, _ = nets[inst]
        lines[index] = lines[index].replace(f".SI({nets[inst][1]})", f".SI({nets[other][1]})", 1)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True, help="layout settings, for the number of chains")
    parser.add_argument("--package", required=True, help="chain lengths and polarities for the testbench")
    parser.add_argument("--simulation-netlist", required=True, help="copy without physical cells")
    parser.add_argument("--swap", type=int, metavar="CHAIN", help="swap two scan connections of CHAIN in the copy")
    args = parser.parse_args()

    chains = int(read_settings(args.settings)["scan_chains"])
    text = pathlib.Path(args.netlist).read_text()
    masters, pins, sinks = read_netlist(text)

    lengths = []
    polarities = []
    chained = set()
    swapped = None
    for chain in range(chains):
        flops, inversions, fault = trace(chain, masters, pins, sinks)
        chained.update(flops)
        polarity = inversions % 2
        if fault:
            print(f"scan_chains: chain {chain} is broken after {len(flops)} flops: {fault}")
        else:
            print(f"scan_chains: chain {chain}, {len(flops)} flops, {'inverting' if polarity else 'non-inverting'}, "
                  f"{flops[0]} to {flops[-1]}")
        lengths.append(len(flops) if not fault else 0)
        polarities.append(polarity)
        # Two flops apart, so the broken chain keeps its polarity and only its length changes
        if chain == args.swap:
            if len(flops) < 12:
                sys.exit(f"scan_chains: chain {chain} is too short to break")
            swapped = (flops[8], flops[10])

    scan_flops = sum(1 for master in masters.values() if master.startswith("SDFH"))
    print(f"scan_chains: {len(chained)} of {scan_flops} scan flops on the chains")

    # A broken chain gets length 0, which the testbench reports as a failure.
    pathlib.Path(args.package).write_text(
        f"// Scan chains of {args.netlist}\n"
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, polarities))}}};\n"
        "endpackage\n")

    # Fill, taps and decaps have no function, and the kit models only its RVT cells, whose
    # LVT and SLVT twins have the same function.
    copy = LOW_VT.sub(r" \1R ", PHYSICAL.sub("", text))
    if args.swap is not None:
        if swapped is None:
            sys.exit(f"scan_chains: no chain {args.swap} to break")
        copy = swap_inputs(copy, *swapped)
        print(f"scan_chains: SI of {swapped[0]} and {swapped[1]} swapped in chain {args.swap}")
    pathlib.Path(args.simulation_netlist).write_text(copy)


if __name__ == "__main__":
    main()
