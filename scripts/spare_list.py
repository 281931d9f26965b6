#!/usr/bin/env python3
"""Writes the list of spare cells in a placed or final DEF, with their masters and places."""
import argparse
import collections
import csv
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"spare_([a-z]+)_(\d+)_(\w+)")


def read_spares(path):
    units = None
    spares = []
    text = open(path).read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"{path}: no units or no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = COMPONENT.search(statement)
        if not match:
            continue
        name, master, _, x, y, orientation = match.groups()
        spare = SPARE.fullmatch(name)
        if not spare:
            continue
        region, cluster, _ = spare.groups()
        spares.append({"name": name, "master": master, "region": region, "cluster": int(cluster),
                       "x_um": int(x) / units, "y_um": int(y) / units, "orientation": orientation})
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    spares = read_spares(args.def_file)
    if not spares:
        sys.exit(f"{args.def_file}: no spare cells (spare_*)")
    spares.sort(key=lambda spare: (spare["region"], spare["cluster"], len(spare["name"]), spare["name"]))

    with open(args.out, "w", newline="") as out:
        out.write(f"# Spare cells, written by scripts/spare_list.py from {args.def_file}; "
                  "x and y are the lower left corner in um\n")
        writer = csv.DictWriter(out, fieldnames=list(spares[0]), lineterminator="\n")
        writer.writeheader()
        for spare in spares:
            writer.writerow({**spare, "x_um": f"{spare['x_um']:.3f}", "y_um": f"{spare['y_um']:.3f}"})

    by_master = collections.Counter(spare["master"] for spare in spares)
    by_region = collections.Counter(spare["region"] for spare in spares)
    clusters = {(spare["region"], spare["cluster"]) for spare in spares}
    print(f"spares: {len(spares)} cells in {len(clusters)} clusters, written to {args.out}")
    print("  by region: " + ", ".join(f"{region} {count}" for region, count in sorted(by_region.items())))
    print("  by master: " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))


if __name__ == "__main__":
    main()
