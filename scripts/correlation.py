#!/usr/bin/env python3
"""Where the flow's timing and sign-off's part: extraction or timer.

Each case is one endpoint in one mode at one corner. It is timed four ways: by the flow's
timer and by the open timer (OpenSTA, which sign-off runs), each on the flow's extraction
and on sign-off's. The open timer on sign-off's extraction must give sign-off's own slack
for the endpoint (its timing/MODE/CORNER/sta.tsv) within the tolerance, or the comparison
is void and the script fails. The extraction's share is then the open timer's slack on
sign-off's extraction less that on the flow's, and the timer's share the open timer's
slack on the flow's extraction less the flow timer's there.

  correlation.py run   runs the four sessions of each case, then writes the table
  correlation.py table writes the table from session logs that are already there
"""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

KINDS = {"setup": "max", "hold": "min"}
WAYS = [("open", "signoff"), ("open", "flow"), ("flow", "signoff"), ("flow", "flow")]
FIGURE = re.compile(r"^correlation: (?:flow|open) timer (\S+) (max|min) (\S+) (-?[0-9.]+) ps$", re.M)


def read_cases(path):
    cases = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5 or fields[3] not in KINDS:
                sys.exit(f"correlation: {path} line {number}: want NAME MODE CORNER setup|hold ENDPOINT")
            cases.append(dict(zip(("name", "mode", "corner", "kind", "endpoint"), fields)))
    if not cases:
        sys.exit(f"correlation: no case in {path}")
    return cases


def log_path(out, case, timer, spef):
    return os.path.join(out, f"{case['name']}.{timer}_timer.{spef}_spef.txt")


def session_slack(path, case):
    try:
        text = open(path).read()
    except OSError:
        sys.exit(f"correlation: no session log {path}")
    found = FIGURE.findall(text)
    if len(found) != 1:
        sys.exit(f"correlation: {path} holds {len(found)} figures, not one")
    corner, delay, endpoint, slack = found[0]
    if (corner, delay, endpoint) != (case["corner"], KINDS[case["kind"]], case["endpoint"]):
        sys.exit(f"correlation: {path} times {endpoint} {delay} at {corner}, not the case's")
    return float(slack)


def signoff_slack(signoff_out, case):
    """Sign-off's own slack for the endpoint, from its timer's table (ns there)."""
    path = os.path.join(signoff_out, "timing", case["mode"], case["corner"], "sta.tsv")
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError:
        sys.exit(f"correlation: no sign-off timing table {path}")
    slacks = [float(row[4]) * 1000 for row in rows
              if len(row) >= 6 and row[0] == "slack" and row[1] == KINDS[case["kind"]]
              and row[2] == case["kind"] and row[5] == case["endpoint"]]
    if not slacks:
        sys.exit(f"correlation: sign-off's table {path} has no {case['kind']} slack at {case['endpoint']}")
    return min(slacks)


def session(args, case, timer, spef):
    spefs = {"flow": args.flow_spef,
             "signoff": os.path.join(args.signoff_out, "parasitics", f"{case['corner']}.spef")}
    if not os.path.exists(spefs[spef]):
        return f"no extraction {spefs[spef]}"
    env = dict(os.environ, CORRELATION_CORNER=case["corner"], CORRELATION_DELAY=KINDS[case["kind"]],
               CORRELATION_ENDPOINT=case["endpoint"], CORRELATION_SPEF=spefs[spef],
               CORRELATION_SDC=f"{args.sdc_stem}.{case['mode']}.sdc")
    command = args.flow_command if timer == "flow" else args.open_command
    with open(log_path(args.out, case, timer, spef), "w") as log:
        done = subprocess.run(command, shell=True, env=env, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        return (f"the {timer} timer on the {spef} extraction failed for {case['name']} "
                f"({log_path(args.out, case, timer, spef)})")
    return ""


def run_sessions(args, cases):
    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        faults = [fault for fault in pool.map(lambda job: session(args, *job),
                                              [(case, *way) for case in cases for way in WAYS]) if fault]
    if faults:
        sys.exit("correlation: " + "; ".join(faults))


def table(args, cases):
    failed = 0
    print("case              sign-off   open/sign-off  open/flow  flow/sign-off  flow/flow   extraction  timer")
    for case in cases:
        own = signoff_slack(args.signoff_out, case)
        slack = {way: session_slack(log_path(args.out, case, *way), case) for way in WAYS}
        extraction = slack[("open", "signoff")] - slack[("open", "flow")]
        timer = slack[("open", "flow")] - slack[("flow", "flow")]
        print(f"{case['name']:<16}  {own:8.2f}   {slack[('open', 'signoff')]:13.2f}  {slack[('open', 'flow')]:9.2f}"
              f"  {slack[('flow', 'signoff')]:13.2f}  {slack[('flow', 'flow')]:9.2f}   {extraction:+10.2f}  {timer:+5.2f}")
        if abs(slack[("open", "signoff")] - own) > args.tolerance_ps:
            print(f"FAIL  {case['name']}: the open timer on sign-off's extraction reads "
                  f"{slack[('open', 'signoff')]:.2f} ps, sign-off {own:.2f} ps")
            failed += 1
    print("note  slacks in ps; each column is timer/extraction; extraction = open/sign-off - open/flow, "
          "timer = open/flow - flow/flow; a positive share makes the flow read less slack than sign-off, "
          "a negative one more")
    if failed:
        sys.exit(f"correlation: {failed} cases do not reproduce sign-off's slack within {args.tolerance_ps} ps")
    print("correlation: every case reproduces sign-off's slack")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("run", "table"))
    parser.add_argument("--cases", required=True, help="NAME MODE CORNER setup|hold ENDPOINT, one a line")
    parser.add_argument("--signoff-out", required=True, help="a whole sign-off run's folder")
    parser.add_argument("--out", required=True, help="folder of the session logs")
    parser.add_argument("--flow-spef", help="the flow's extraction of the routed database")
    parser.add_argument("--sdc-stem", help="constraints of mode M are STEM.M.sdc")
    parser.add_argument("--flow-command", help="runs flow/endpoint_timing.tcl in the flow's timer")
    parser.add_argument("--open-command", help="runs scripts/sta_endpoint.tcl in the open timer")
    parser.add_argument("--tolerance-ps", type=float, default=0.2)
    parser.add_argument("--jobs", type=int, default=1, help="sessions side by side")
    args = parser.parse_args()
    cases = read_cases(args.cases)
    if args.step == "run":
        missing = [name for name in ("flow_spef", "sdc_stem", "flow_command", "open_command")
                   if getattr(args, name) is None]
        if missing:
            sys.exit("correlation: run needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
        run_sessions(args, cases)
    table(args, cases)


if __name__ == "__main__":
    main()
