#!/usr/bin/env python3
"""Set full hold paths of the same endpoints on several SPEF files side by side.

Each source is a report of scripts/hold_paths.tcl: one report_checks path in full_clock_expanded
form, with input pins, after a line '=== PIN' for each endpoint, in ps. The first source is the
reference of the differences."""
import argparse
import sys

SPECIAL = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library hold time": "hold_time",
    "data arrival time": "arrival",
    "data required time": "required",
}


def parse_path(pin, lines):
    """{'startpoint', 'launch', 'data', 'capture' (lists of (pin, cell, wire, delay, time)), and the figures}"""
    path = {"launch": [], "data": [], "capture": []}
    section = "launch"
    startpoint = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "Startpoint:":
            startpoint = words[1]
            continue
        if len(words) >= 5 and words[-3] in ("^", "v") and words[-1].startswith("("):
            numbers = [float(word) for word in words[:-3]]
            element = (words[-2], words[-1].strip("()"), len(numbers) <= 3, numbers[-2], numbers[-1])
            launch = path["launch"]
            if section == "launch" and startpoint and launch and launch[-1][0].startswith(startpoint + "/"):
                section = "data"
            path[section].append(element)
            continue
        count = 0
        while count < len(words) and words[count].lstrip("-").replace(".", "", 1).isdigit():
            count += 1
        text = " ".join(words[count:])
        key = SPECIAL.get(text)
        if key and key not in path:
            path[key] = float(words[0])
            if key == "arrival":
                section = "capture"
        elif text in ("slack (MET)", "slack (VIOLATED)"):
            path["slack"] = float(words[0])
    for key in ("arrival", "required", "slack", "hold_time"):
        if key not in path:
            raise ValueError(f"{pin}: no {key} in the path")
    if not path["launch"] or not path["data"] or not path["capture"]:
        raise ValueError(f"{pin}: the path has no launch clock, data or capture clock part")
    path["startpoint"] = startpoint
    return path


def read_report(filename):
    paths = {}
    pin = None
    block = []
    with open(filename) as handle:
        for line in list(handle) + ["=== \n"]:
            if line.startswith("=== "):
                if pin is not None:
                    paths[pin] = parse_path(pin, block)
                pin = line[4:].strip() or None
                block = []
            else:
                block.append(line)
    if not paths:
        raise ValueError(f"{filename}: no paths")
    return paths


def summary(path):
    launch = path["launch"][-1][4]
    capture = path["capture"][-1][4]
    return [
        ("launch clock latency", launch),
        ("data path from the clock pin", path["arrival"] - launch),
        ("data arrival", path["arrival"]),
        ("capture clock latency", capture),
        ("clock uncertainty", path.get("uncertainty", 0.0)),
        ("reconvergence credit", path.get("crpr", 0.0)),
        ("library hold time", path["hold_time"]),
        ("data required", path["required"]),
        ("slack", path["slack"]),
    ]


def element_name(element):
    pin, cell, wire = element[:3]
    return f"wire to {pin}" if wire else f"{pin} ({cell})"


def columns(values, width):
    return "".join(f"{value:{width}.2f}" if value is not None else f"{'-':>{width}}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="LABEL=REPORT, the reference first")
    parser.add_argument("--largest", type=int, default=5, help="elements listed by their difference")
    args = parser.parse_args()

    labels, reports = [], []
    for source in args.sources:
        label, _, filename = source.partition("=")
        if not filename:
            sys.exit(f"{source}: give LABEL=REPORT")
        labels.append(label)
        try:
            reports.append(read_report(filename))
        except (OSError, ValueError) as error:
            sys.exit(str(error))

    missing = [(label, pin) for label, report in zip(labels[1:], reports[1:]) for pin in reports[0] if pin not in report]
    if missing:
        sys.exit("; ".join(f"{pin} missing from {label}" for label, pin in missing))

    width = max(10, max(len(label) for label in labels) + 4)
    header = "".join(f"{label:>{width}}" for label in labels) + "".join(f"{'d.' + label:>{width}}" for label in labels[1:])
    print("# python3 scripts/hold_paths.py " + " ".join(sys.argv[1:]))
    print(f"# Paths of scripts/hold_paths.tcl, one column a report. d.X is column X minus column {labels[0]}, in ps.")
    print("# A \"wire to\" line is the net's delay to that pin.")
    for pin, reference in reports[0].items():
        paths = [report[pin] for report in reports]
        print(f"\nEndpoint {pin}\nfrom {reference['startpoint']}\n")
        print(f"{header}  summary")
        rows = [summary(path) for path in paths]
        for index, (name, value) in enumerate(rows[0]):
            values = [row[index][1] for row in rows]
            print(f"{columns(values, width)}{columns([value - values[0] for value in values[1:]], width)}  {name}")

        print(f"\n{header}  element")
        changes = []
        for section in ("launch", "data", "capture"):
            others = [{element[0]: element for element in path[section]} for path in paths[1:]]
            for element in reference[section]:
                values = [element[3]] + [other[element[0]][3] if element[0] in other else None for other in others]
                deltas = [value - values[0] if value is not None else None for value in values[1:]]
                name = element_name(element)
                print(f"{columns(values, width)}{columns(deltas, width)}  {section} {name}")
                if deltas and deltas[0] is not None:
                    changes.append((abs(deltas[0]), deltas[0], section, name))
            for label, other in zip(labels[1:], others):
                extra = sorted(set(other) - {element[0] for element in reference[section]})
                if extra:
                    print(f"{'':>{width * (2 * len(labels) - 1)}}  {section}: only in {label}: {' '.join(extra)}")
        if len(labels) > 1:
            largest = sorted(changes, reverse=True)[:args.largest]
            print(f"\nLargest differences, {labels[1]} minus {labels[0]}:")
            for _, delta, section, name in largest:
                print(f"  {delta:+6.2f}  {section} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
