#!/usr/bin/env python3
"""Reads the logs and reports of a flow run (synthesis through placement) and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply."""
import pathlib
import re
import sys

STAGES = ["synth", "floorplan", "macros", "pins", "pdn", "scan_swap", "place"]

# Messages of gatesyn and laypnr for a constraint whose object list is empty
UNMATCHED = re.compile(r"\[SDC-002\].*(nothing is named|names nothing)"
                       r"|\[WARNING STA-\d+\].*(not found|does nothing)")
UNCONSTRAINED = re.compile(r"unconstrained endpoints|missing set_(input|output)_delay|no clock", re.I)


def main():
    build = pathlib.Path(sys.argv[1])
    faults = []

    for stage in STAGES:
        log = build / f"{stage}.log"
        if not log.exists():
            faults.append(f"{log}: missing")
            continue
        for line in log.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                faults.append(f"{log}: {line.strip()}")

    setup = build / "place_check_setup.txt"
    if not setup.exists():
        faults.append(f"{setup}: missing")
    else:
        for line in setup.read_text().splitlines():
            if UNCONSTRAINED.search(line):
                faults.append(f"{setup}: {line.strip()}")

    placement = build / "place_check_placement.rpt"
    if placement.exists() and placement.read_text().strip():
        faults.append(f"{placement}: placement is not legal, first line: "
                      f"{placement.read_text().strip().splitlines()[0]}")
    macros = [line for line in (build / "macros.log").read_text().splitlines() if line.startswith("macro ")]
    if len(macros) != 8:
        faults.append(f"{build / 'macros.log'}: {len(macros)} macros placed, expected 8")

    supplies = build / "place_supply.txt"
    if not supplies.exists():
        faults.append(f"{supplies}: missing")
    elif supplies.read_text().strip():
        pins = supplies.read_text().split()
        faults.append(f"{supplies}: {len(pins)} supply pins unconnected, such as {pins[0]}")
    for net in ["VDD", "VSS"]:
        grid = build / f"place_grid_{net}.rpt"
        if grid.exists() and grid.read_text().strip():
            faults.append(f"{grid}: the {net} grid has unconnected parts")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"flow checks passed on {build}")


if __name__ == "__main__":
    main()
