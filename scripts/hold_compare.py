#!/usr/bin/env python3
"""Compare the layout tool's hold slack per endpoint with sign-off's, worst first."""
import argparse
import csv
import statistics
import sys


def read_flow(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return {row["endpoint"]: row for row in rows}


def read_signoff(path):
    slacks = {}
    macro_pins = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                slacks[fields[5]] = float(fields[4]) * 1000.0
            elif fields[0] == "macro_pin":
                macro_pins.add(fields[1])
    if not slacks:
        sys.exit(f"{path}: no hold slacks")
    return slacks, macro_pins


def kind(name, macro_pins):
    if name in macro_pins:
        return "macro inputs"
    if "/" not in name:
        return "outputs"
    return "scan inputs" if name.endswith("/SI") else "other register inputs"


def kinds_table(flow, signoff, macro_pins, below):
    differences = {}
    for name, slack in signoff.items():
        if slack < below and name in flow:
            differences.setdefault(kind(name, macro_pins), []).append(float(flow[name]["slack"]) - slack)
    print(f"endpoints under {below:g} ps in sign-off, flow minus signoff (ps):")
    for name in ("macro inputs", "scan inputs", "other register inputs", "outputs"):
        values = differences.get(name)
        if values:
            print(f"  {name:<22} {len(values):6d}  from {min(values):7.2f} to {max(values):6.2f}, mean {sum(values) / len(values):6.2f}")


def macro_table(flow, other, signoff, macro_pins):
    inputs = {}
    for name in signoff:
        if name in macro_pins and name in flow and name in other:
            inputs.setdefault(name.rsplit("/", 1)[0], []).append(name)
    if not inputs:
        sys.exit("no macro input in all three tables")
    print("by macro: median capture clock latency, flow minus other, and the largest slack, flow minus signoff (ps):")
    print(f"  {'macro':<36} {'inputs':>6} {'clock':>7} {'slack':>7} {'at':<14} {'least signoff':>13}")
    for macro in sorted(inputs):
        names = inputs[macro]
        clock = statistics.median(float(flow[name]["capture_latency"]) - float(other[name]["capture_latency"])
                                  for name in names)
        largest = max(names, key=lambda name: float(flow[name]["slack"]) - signoff[name])
        slack = float(flow[largest]["slack"]) - signoff[largest]
        least = min(signoff[name] for name in names)
        print(f"  {macro:<36} {len(names):6d} {clock:7.2f} {slack:7.2f} {largest.rsplit('/', 1)[1]:<14} {least:13.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint table of flow/hold_endpoints.tcl")
    parser.add_argument("signoff", help="sign-off timing facts (sta.tsv) of the same corner and mode")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--other", help="a second endpoint table, such as the global routes' estimate")
    parser.add_argument("--kinds", type=float, metavar="PS",
                        help="also the differences by kind of endpoint, for those under this sign-off slack")
    parser.add_argument("--by-macro", action="store_true",
                        help="also each macro's capture clock against the second table and its largest difference")
    args = parser.parse_args()
    if args.by_macro and not args.other:
        parser.error("--by-macro needs --other")

    flow = read_flow(args.flow)
    signoff, macro_pins = read_signoff(args.signoff)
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
    if args.kinds is not None:
        kinds_table(flow, signoff, macro_pins, args.kinds)
    if args.by_macro:
        macro_table(flow, other, signoff, macro_pins)
    return 1 if missing or len(differences) < len(worst) else 0


if __name__ == "__main__":
    sys.exit(main())
