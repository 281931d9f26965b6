#!/usr/bin/env python3
"""Short excerpts of a whole sign-off run for the run records: the worst paths, the clock tree
and the global route's use of each layer, as reStructuredText."""
import argparse
import csv
import pathlib
import re
import sys


def slacks(tsv, side):
    rows = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        sys.exit(f"{tsv}: no {side} slacks")
    return sorted(rows)


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(row[i]).ljust(widths[i]) for i in range(len(row))).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def first_path(report):
    text = report.read_text()
    match = re.search(r"^Startpoint:.*?slack \((MET|VIOLATED)\)", text, re.S | re.M)
    if not match:
        sys.exit(f"{report}: no path")
    return match.group(0)


def layer_use(log):
    text = log.read_text()
    blocks = re.findall(r"^Layer\s+Resource\s+Demand\s+Usage.*?\n-+\n(.*?)\n-+\n(Total.*?)\n", text, re.S | re.M)
    if not blocks:
        sys.exit(f"{log}: no table of layer use")
    body, total = blocks[-1]
    rows = []
    for line in body.splitlines() + [total]:
        fields = line.split()
        rows.append((fields[0], f"{int(fields[1]):,}", f"{int(fields[2]):,}", fields[3]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the run's output folder")
    parser.add_argument("--build", type=pathlib.Path, required=True, help="the build folder it judged")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    timing = args.signoff / "timing"
    out = [args.title, "=" * len(args.title), "",
           f"Written by scripts/signoff_excerpts.py from {args.signoff} and {args.build}. Slacks in ps.", ""]

    for title, mode, corner, side in (("Ten worst setup endpoints, functional mode, SS", "func", "SS", "max"),
                                      ("Ten worst hold endpoints, functional mode, FF", "func", "FF", "min")):
        rows = [(f"{slack:+.1f}", end, start) for slack, end, start in slacks(timing / mode / corner / "sta.tsv", side)[:10]]
        out += [title, "-" * len(title), "", table(("Slack", "Endpoint", "Startpoint"), rows)]

    title = "Worst setup path of shift mode, SS"
    out += [title, "-" * len(title), "", "::", ""]
    out += ["    " + line for line in first_path(timing / "shift" / "SS" / "setup.rpt").splitlines()]
    out.append("")

    title = "Clock tree"
    with open(args.build / "clock_report" / "clock_report.csv") as handle:
        clock = list(csv.DictReader(handle))
    if not clock:
        sys.exit("no clock report rows")
    rows = [(row["corner"], row["mode"], row["registers"], f"{row['register_min_ps']} to {row['register_max_ps']}",
             row["register_skew_ps"], row["macro_pins"], row["macro_skew_ps"],
             f"{row['macro_offset_min_ps']} to {row['macro_offset_max_ps']}") for row in clock]
    out += [title, "-" * len(title), "", "Arrival at the clock pins from the ``clk`` pin (``make clock-report``).", "",
            table(("Corner", "Mode", "Registers", "Arrival", "Skew", "Macro pins", "Macro skew", "Macros from mean"), rows)]

    title = "Global route, use of each layer"
    out += [title, "-" * len(title), "", "After the repair on global routes, from the global router's report.", "",
            table(("Layer", "Tracks", "Demand", "Use"), layer_use(args.build / "groute.log"))]

    args.out.write_text("\n".join(out))


if __name__ == "__main__":
    main()
