#!/usr/bin/env python3
"""Compare the layout tool's hold slack per endpoint with sign-off's, worst first."""
import argparse
import csv
import sys


def read_flow(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return {row["endpoint"]: row for row in rows}


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                slacks[fields[5]] = float(fields[4]) * 1000.0
    if not slacks:
        sys.exit(f"{path}: no hold slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint table of flow/hold_endpoints.tcl")
    parser.add_argument("signoff", help="sign-off timing facts (sta.tsv) of the same corner and mode")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--other", help="a second endpoint table, such as the global routes' estimate")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    other = read_flow(args.other) if args.other else {}
    missing = [name for name in signoff if name not in flow]
    worst = sorted(signoff, key=signoff.get)[:args.count]

    header = f"{'signoff':>8} {'flow':>8} {'diff':>6}"
    if other:
        header += f" {'other':>8}"
    print(header + f" {'hold':>6} {'crpr':>6}  endpoint <- startpoint")
    differences = []
    for name in worst:
        row = flow.get(name)
        if row is None:
            print(f"{signoff[name]:8.2f} {'-':>8}  {name} missing from the flow's table")
            continue
        difference = float(row["slack"]) - signoff[name]
        differences.append(difference)
        line = f"{signoff[name]:8.2f} {float(row['slack']):8.2f} {difference:6.2f}"
        if other:
            line += f" {float(other[name]['slack']):8.2f}" if name in other else f" {'-':>8}"
        print(line + f" {float(row['hold_time']):6.2f} {float(row['crpr']):6.2f}  {name} <- {row['startpoint']}")
    every = [float(flow[name]["slack"]) - signoff[name] for name in signoff if name in flow]
    print(f"worst {len(differences)}: flow minus signoff from {min(differences):.2f} to {max(differences):.2f} ps, "
          f"mean {sum(differences) / len(differences):.2f}")
    print(f"all {len(every)} endpoints: from {min(every):.2f} to {max(every):.2f} ps, mean {sum(every) / len(every):.2f}; "
          f"{len(missing)} of sign-off's endpoints missing")
    return 1 if missing or len(differences) < len(worst) else 0


if __name__ == "__main__":
    sys.exit(main())
